"""Root searches through anchors, checked against the model's labeling."""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import seg_model  # noqa: E402
from seg_model import BACKGROUND, OVERFLOW  # noqa: E402

LOOKAHEAD = 8                 # slots ahead of the cell, and one behind
MAX_FIELDS = 4


class SearchError(Exception):
    pass


class AnchorLabeler(seg_model.Labeler):
    """The model's labeler with the labeler's search fields kept beside the parents.

    field[l] is the parent field of the equivalence memory and anchored[l] its bit 15. The run's
    anchor and the anchor left by a crossing below 256 answer with the run's root while the run
    goes on, and are written when it ends. With broken set, the run's end writes no anchor, which
    the check must catch.
    """

    def __init__(self, live_labels=512, broken=False):
        super().__init__(live_labels)
        self.broken = broken
        self.worst = 0
        self.searches = 0

    def row_start(self):
        self.field = list(self.parent)
        self.anchored = [False] * self.size
        self.current = None           # (anchor, its field)
        self.old = None               # (anchor, target)

    def root_of(self, label):
        return self.field[label] == label or self.anchored[label]

    def search(self, label, run):
        held = [entry[0] for entry in (self.current, self.old) if entry is not None]
        fields = 0
        while True:
            if label in held:
                return run, fields
            if self.root_of(label):
                return label, fields
            label = self.field[label]
            fields += 1
            if fields > 2 * self.size:
                raise SearchError("a search runs in a loop")

    def check(self, label, run, where):
        found, fields = self.search(label, run)
        if found != self.find(label):
            raise SearchError(f"{where}: label {label} found {found}, its root is {self.find(label)}")
        if fields > MAX_FIELDS:
            raise SearchError(f"{where}: label {label} passed {fields} fields")
        self.worst = max(self.worst, fields)
        self.searches += 1

    def release(self, run):
        if self.broken:
            self.current = None
            self.old = None
            return
        if self.current is not None:
            anchor, field = self.current
            if field >> 8 != run >> 8:
                raise SearchError(f"anchor {anchor} would move across 256 to {run}")
            self.field[anchor] = run
        if self.old is not None:
            self.field[self.old[0]] = self.old[1]
        self.current = None
        self.old = None

    def link(self, run, other):
        gone, keep = max(run, other), min(run, other)
        other_anchor = self.field[other] if self.anchored[other] else None
        if self.current is not None:
            run_anchor, run_field = self.current
        elif self.anchored[run]:
            run_anchor, run_field = self.field[run], run
        else:
            run_anchor = None
        if other_anchor is not None:
            merged, merged_field = other_anchor, other
            self.old = None
        elif run_anchor is not None:
            merged, merged_field = run_anchor, run_field
        else:
            merged = None
        self.parent[gone] = keep
        self.linked[gone] = True
        if merged is None or keep >> 8 != merged_field >> 8:
            if merged is not None:
                self.old = (merged, gone)
            self.field[gone] = keep
            self.current = (gone, keep)
            merged = gone
        else:
            self.field[gone] = merged
            self.current = (merged, merged_field)
        self.anchored[gone] = False
        self.field[keep] = merged
        self.anchored[keep] = True

    def label_row(self, cy, fg, edges, halftone):
        self.row_start()
        above = self.row_store
        columns = self.columns
        row = [BACKGROUND] * columns
        run = None
        for cx in range(columns):
            live_run = run if run not in (None, OVERFLOW) else None
            for k in range(max(0, cx - 1), min(columns, cx + LOOKAHEAD)):
                if above[k] > 0:
                    self.check(above[k], live_run, f"row {cy} cell {cx}")
            if not fg[cx]:
                if live_run is not None:
                    self.release(live_run)
                run = None
                continue
            upper = (above[cx - 1] if cx > 0 else BACKGROUND, above[cx],
                     above[cx + 1] if cx + 1 < columns else BACKGROUND)
            if run is None:
                first = next((value for value in upper if value > 0), None)
                if first is not None:
                    run = self.find(first)
                else:
                    run = self.pop()
                    if run is None:
                        run = OVERFLOW
                    else:
                        self.field[run] = run
                        self.anchored[run] = False
            if run == OVERFLOW:
                for value in upper:
                    if value > 0:
                        self.incomplete[self.find(value)] = True
                row[cx] = OVERFLOW
                continue
            for value in upper:
                if value > 0:
                    other = self.find(value)
                    if other != run:
                        self.link(run, other)
                        run = min(run, other)
            if OVERFLOW in upper:
                self.incomplete[run] = True
            row[cx] = run
            self.active[run] = True
            self.records[run].add_cell(cx, cy, int(edges[cx]), bool(halftone[cx]))
        if run not in (None, OVERFLOW):
            self.release(run)
        self.row_store = row


def label_page(labeler, cells):
    labeler.start_page(cells.shape[1])
    zeros = np.zeros(cells.shape[1], int)
    flags = np.zeros(cells.shape[1], bool)
    config = seg_model.Config()
    for cy in range(cells.shape[0]):
        labeler.label_row(cy, cells[cy], zeros, flags)
        labeler.resolve_row(cy, config)


def pages(quick, seed):
    yield "search_chain", gen_cases.search_chain_cells(1023, 500, 2030), 512
    yield "deep_chain", gen_cases.search_chain_cells(1022, 510, 2044), 512
    yield "search_teeth_130", gen_cases.search_teeth_cells(130), 512
    yield "evict", gen_cases.evict_spread_cells(), 512
    yield "evict deep", gen_cases.evict_deep_cells(), 512
    yield "arches", gen_cases.arches_cells(), 512
    yield "deep arches", gen_cases.deep_arches_cells(), 512
    yield "lineages", gen_cases.lineage_cells()[0], 512
    yield "extended", gen_cases.extended_cells(), 512
    yield "comb", gen_cases.comb_cells(((1,), (2,), (3,), (4,), (5,)))[0], 512
    yield "comb patterns", gen_cases.comb_cells(((1, 2), (3, 1), (1, 1, 2), (2, 1), (1, 3)))[0], 512
    yield "ladder", gen_cases.ladder_cells(505, (1,), False)[0], 512
    yield "mixed", gen_cases.mixed_cells((1, 2, 2), 11, 3, 4)[0], 512
    yield "zipper", gen_cases.zipper_cells()[0], 512
    yield "rung", gen_cases.rung_cells()[0], 512
    rng = np.random.default_rng(seed)
    for trial in range(40 if quick else 400):
        height, width = int(rng.integers(4, 24)), int(rng.integers(64, 600 if quick else 1200))
        kind = trial % 3
        if kind == 0:
            cells = rng.random((height, width)) < rng.uniform(0.3, 0.7)
        elif kind == 1:
            noise = rng.random((height + 4, width + 4))
            for _ in range(int(rng.integers(1, 4))):
                noise = (noise[:-1, :-1] + noise[1:, :-1] + noise[:-1, 1:] + noise[1:, 1:]) / 4
            cells = noise[:height, :width] > rng.uniform(0.45, 0.55)
        else:
            cells = np.zeros((height, width), bool)
            cells[:, ::2] = rng.random((height, (width + 1) // 2)) < 0.85
            cells[rng.random((height, width)) < 0.15] = True
        yield f"random {trial}", cells, int(rng.choice([512, 384, int(rng.integers(16, 513))]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="40 random pages of up to 600 columns")
    parser.add_argument("--seed", type=int, default=29)
    parser.add_argument("--broken", action="store_true", help="write no anchor at the end of a run")
    arguments = parser.parse_args()
    worst = 0
    searches = 0
    for name, cells, live_labels in pages(arguments.quick, arguments.seed):
        labeler = AnchorLabeler(live_labels, arguments.broken)
        try:
            label_page(labeler, cells)
        except SearchError as error:
            print(f"SEARCH CHECK FAIL: {name}: {error}")
            return 1
        worst = max(worst, labeler.worst)
        searches += labeler.searches
    print(f"SEARCH CHECK PASS: {searches} searches, at most {worst} fields past the first label")
    return 0


if __name__ == "__main__":
    sys.exit(main())
