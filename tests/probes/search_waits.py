#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import threading
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from seg_model import Config  # noqa: E402

OUT = ROOT / "build" / "probe_waits"
gen_cases.CASES = OUT / "cases"
gen_cases.print = lambda *args, **kwargs: None

COLUMNS = 2560
PITCH = 3584

RTL = ["rtl/seg_pkg.sv"] + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv")
                                  if path.name != "seg_pkg.sv")
SUPPORT = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
           "tb/seg_tb_sink.sv", "tests/benches/seg_bench_pkg.sv", "tests/benches/seg_bench_harness.sv",
           "tests/benches/g9_odd_pages_tb.sv"]


# PAGE FAMILIES
# Each returns a cell array and the row whose waits it aims at. Two background rows follow the target,
# so the line after the target row's pair is inside the page.
def blank(target):
    return np.zeros((target + 3, COLUMNS), bool)


def comb(pitch=4, target=4, start=0, under="teeth"):
    """A bar over teeth every pitch columns, met in the target row under each tooth or by one run."""
    cells = blank(target)
    cells[0, start:] = True
    teeth = np.arange(start, COLUMNS, pitch)
    cells[1:target, teeth] = True
    if under == "teeth":
        cells[target, teeth] = True
    elif under == "run":
        cells[target, start:] = True
    elif under == "pairs":
        cells[target, teeth] = True
        cells[target, np.minimum(teeth + 1, COLUMNS - 1)] = True
    return cells, target


def upcomb(pitch=6, target=2, start=0, width=1, offset=0):
    """Teeth of their own labels, every pitch columns, joined by one run of the target row."""
    cells = blank(target)
    for column in range(start, COLUMNS, pitch):
        cells[0:target, column:column + width] = True
    cells[target, start + offset:] = True
    return cells, target


def tiled(segments):
    """Tiles side by side, each repeated over its width and aligned on its last row, the target."""
    target = max(tile.shape[0] for tile, _ in segments) - 1
    cells = blank(target)
    column = 0
    for tile, width in segments:
        rows, period = tile.shape
        width = min(width, COLUMNS - column)
        cells[target + 1 - rows:target + 1, column:column + width] = np.tile(tile, (1, -(-width // period)))[:, :width]
        column += width
    return cells, target


# The best single tile of the first searches: a bar of new labels merged every seven columns under the
# set of the column-1 cells, and a run of a fresh label between merges while the free stack lasts.
MERGE_TILE = "2560:#####.#/.###.##/..##.../.#....#/##.##.#"


def merge_tile():
    return tiled(genome_from_text(MERGE_TILE))


def project_page(page="evict_deep", **params):
    """The project's worst-search pages, with their own target row."""
    makers = {"evict_spread": (gen_cases.evict_spread_cells, 8), "evict_deep": (gen_cases.evict_deep_cells, 8),
              "arches": (gen_cases.arches_cells, 18), "deep_arches": (gen_cases.deep_arches_cells, 18),
              "lineage": (lambda **extra: gen_cases.lineage_cells(**extra)[0], 18),
              "extended": (gen_cases.extended_cells, 18)}
    maker, target = makers[page]
    return maker(**params), target


def chain_tile(chain=200, teeth=8, pieces=4, text=MERGE_TILE):
    """A bar linked under a chain and met under teeth with pieces, then a tile to the end of the row."""
    cells, target = project_page("evict_deep", chain=chain, teeth=teeth, pieces=pieces)
    last = np.flatnonzero(cells[target - 1])[-1] + 3
    tile, _ = genome_from_text(text)[0]
    rows, period = tile.shape
    width = COLUMNS - last
    cells[target + 1 - rows:target + 1, last:] = np.tile(tile, (1, -(-width // period)))[:, :width]
    return cells, target


def tile_then_chain(width=1200, chain=150, text=MERGE_TILE):
    """A tile over the first columns, then a bar linked under a chain of fresh labels and teeth without pieces."""
    target = 8
    cells = blank(target)
    tile, _ = genome_from_text(text)[0]
    rows, period = tile.shape
    cells[target + 1 - rows:target + 1, :width] = np.tile(tile, (1, -(-width // period)))[:, :width]
    left = width + 2
    cells[1:target, left] = True
    singles = left + 3 + 2 * np.arange(chain)
    cells[2:target, singles] = True
    cells[target, left:singles[-1] + 1] = True
    teeth = np.arange(singles[-1] + 4, COLUMNS, 7)
    cells[1:target + 1, teeth] = True
    cells[0, left:teeth[-1] + 1] = True
    return cells, target


def zipper(singles=510, start=1, gap=2, run=0):
    """Single cells of descending labels at odd columns, joined pairwise by single cells of the target row.

    Row 0's single cells close in row 1's pass, so row 2's take the freed labels from the top down. Every
    cell of row 3 starts a run that links its upper-left and upper-right labels, and the background cell
    after it writes the run's anchor back. With run set, row 3 is one run instead.
    """
    target = 3
    cells = blank(target)
    cells[0, 0:1020:2] = True
    columns = start + gap * np.arange(singles)
    columns = columns[columns < COLUMNS]
    cells[2, columns] = True
    if run:
        cells[target, columns[0]:columns[-1] + 1] = True
    else:
        for offset in range(1, gap):
            cells[target, columns[:-1] + offset] = True
    return cells, target


def zipper_tile(singles=250, text=MERGE_TILE, freed=510):
    """A zipper of fewer single cells on the left, then tiles to the end of the row."""
    segments = genome_from_text(text)
    rows = max(tile.shape[0] for tile, _ in segments)
    target = max(3, rows - 1)
    cells = blank(target)
    shift = target - 3
    cells[shift, 0:2 * freed:2] = True
    columns = 1 + 2 * np.arange(singles)
    cells[shift + 2, columns] = True
    cells[target, columns[:-1] + 1] = True
    column = columns[-1] + 3
    for tile, width in segments:
        height, period = tile.shape
        width = min(width, COLUMNS - column)
        if width <= 0:
            break
        repeated = np.tile(tile, (1, -(-width // period)))[:, :width]
        cells[target + 1 - height:target + 1, column:column + width] = repeated
        column += width
    return cells, target


# The worst page found: 500 zipper links, which use all but a few labels, and then tiles whose runs
# belong to a few large sets, so that their waits need no new labels and no run overflows. The tiles
# come from a search with a zipper of 300 links, and the zipper length was then raised. One link more
# or less moves the tiles by two columns and can halve their waits.
WORST_ZIPPER = 500
WORST_TILES = ("16:.#.##/###.#/#####/...##/...../...#./#.... + "
               "1860:.##../.####/#####/...#./...##/#####/.#.##/..#.# + "
               "541:.#.#./.##../..###/##..#/#####/.##../.##.#/#.##. + "
               "143:##.#./.#.##/...../....#/###.#/....#/###.#/##.#.")
WORST_EDITS = []

# The worst page that runs out of labels: 505 zipper links and the tiles of the zipper search.
OVERFLOW_ZIPPER = 505
OVERFLOW_TILES = ("883:.##.#.#/#######/####.#./..###../.##.#.#/####..# + "
                  "975:.##.#.#/#######/####.#./..###../..#.#.#/####..# + "
                  "1466:..#.##.#/.#..##../##.##..#/###.##../.##....#/.###..../...#.#.#")


def worst_page():
    cells, target = zipper_tile(WORST_ZIPPER, WORST_TILES)
    return apply_edits(cells, WORST_EDITS), target


def overflow_worst_page():
    return zipper_tile(OVERFLOW_ZIPPER, OVERFLOW_TILES)


FAMILIES = {
    "worst_page": worst_page,
    "overflow_worst_page": overflow_worst_page,
    "zipper": zipper,
    "zipper_tile": zipper_tile,
    "comb": comb,
    "upcomb": upcomb,
    "merge_tile": merge_tile,
    "project_page": project_page,
    "chain_tile": chain_tile,
    "tile_then_chain": tile_then_chain,
}

# Every family and setting measured by the families command, with a note of what it combines.
TRIED = [
    ("comb", {"pitch": 2}, "bar over teeth two columns apart, met under each tooth"),
    ("comb", {"pitch": 4}, "the same, teeth four apart"),
    ("comb", {"pitch": 6, "under": "run"}, "teeth six apart met by one run"),
    ("comb", {"pitch": 3, "under": "pairs"}, "teeth three apart met by two-cell runs"),
    ("upcomb", {"pitch": 5}, "teeth of their own labels five apart joined by one run, 512 teeth"),
    ("upcomb", {"pitch": 6}, "the same six apart: read-ahead put off every other word"),
    ("upcomb", {"pitch": 7}, "the same seven apart"),
    ("upcomb", {"pitch": 8}, "the same eight apart"),
    ("upcomb", {"pitch": 6, "width": 2}, "two-column teeth six apart"),
    ("upcomb", {"pitch": 6, "target": 6}, "six-apart teeth five rows tall"),
    ("merge_tile", {}, "the best single tile of the tile search"),
    ("project_page", {"page": "evict_deep"}, "project page: bar under 384 consecutive roots, 13 teeth, 5 pieces"),
    ("project_page", {"page": "evict_spread"}, "project page: bar under 254 spread roots, 26 teeth, 5 pieces"),
    ("project_page", {"page": "arches"}, "project page: 63 sets of 8 nested arches"),
    ("project_page", {"page": "deep_arches"}, "project page: 7 arches over a chain of 440"),
    ("project_page", {"page": "lineage"}, "project page: 7 nested bars under chains of 70"),
    ("project_page", {"page": "extended"}, "project page: one bar under 6 groups of 58"),
    ("project_page", {"page": "evict_deep", "chain": 384, "teeth": 30, "pieces": 4},
     "bar under 384 roots met under 30 teeth with four pieces, the fewest that flush the memo"),
    ("project_page", {"page": "evict_deep", "chain": 200, "teeth": 50, "pieces": 4},
     "bar under 200 roots met under 50 teeth with four pieces"),
    ("project_page", {"page": "evict_deep", "chain": 100, "teeth": 190, "pieces": 1},
     "bar under 100 roots met under 190 teeth seven apart with one piece"),
    ("chain_tile", {"chain": 200, "teeth": 8, "pieces": 4}, "deep searches, then the merge tile"),
    ("chain_tile", {"chain": 60, "teeth": 4, "pieces": 4}, "a short chain, then the merge tile"),
    ("tile_then_chain", {"width": 1200, "chain": 150}, "the merge tile, then a chain met under teeth"),
    ("tile_then_chain", {"width": 700, "chain": 250}, "the same with a longer chain"),
    ("zipper", {}, "510 single cells of descending labels linked pairwise: three table writes every two cells"),
    ("zipper", {"run": 1}, "the same single cells joined by one run"),
    ("zipper", {"singles": 255, "gap": 4}, "the zipper with three-cell runs between links"),
    ("zipper_tile", {"singles": 150}, "150 zipper links, then the merge tile"),
    ("zipper_tile", {"singles": 350}, "350 zipper links, then the merge tile"),
    ("zipper_tile", {"singles": 450}, "450 zipper links, then the merge tile"),
    ("zipper_tile", {"singles": 510}, "510 zipper links, then the merge tile"),
    ("zipper_tile", {"singles": 300, "text": WORST_TILES}, "300 zipper links, then the tiles of the worst page"),
    ("zipper_tile", {"singles": 400, "text": WORST_TILES}, "400 zipper links, the same tiles at another column phase"),
    ("zipper_tile", {"singles": 499, "text": WORST_TILES}, "499 zipper links, the same tiles two columns to the left"),
    ("worst_page", {}, "500 zipper links, then the tiles of the search without overflow"),
    ("overflow_worst_page", {}, "505 zipper links, then tiles whose runs overflow"),
]


# WAIT CAUSES
# A wrapper around the G9 bench that sorts every wait cycle of a cell row by the first term of the
# labeler's take condition that fails, and counts the row store's reads put off by its own writes.
MONITOR = """module probe_waits_tb;

  g9_odd_pages_tb bench ();

  localparam int KINDS = 17;
  localparam string NAMES [KINDS] = '{"waits", "prime", "empty", "starved", "read", "search", "queue", "merge",
                                      "free", "put_off", "deny_chase", "deny_search", "deny_free", "deny_word",
                                      "slots_full", "steps", "free_reads"};
  int row = -1;
  longint counts [KINDS];
  longint spread [10];
  int trace_row = -1;
  int trace_cycles = 300;
  int cycle = 0;

  initial begin
    void'($value$plusargs("trace_row=%d", trace_row));
    void'($value$plusargs("trace_cycles=%d", trace_cycles));
  end

  task automatic report();
    string line;
    if (row >= 0 && counts[0] > 0) begin
      line = $sformatf("PROBE row %0d", row);
      foreach (counts[i]) line = {line, $sformatf(" %s %0d", NAMES[i], counts[i])};
      line = {line, " by_256_columns"};
      foreach (spread[i]) line = {line, $sformatf(" %0d", spread[i])};
      $display("%s", line);
    end
  endtask

  always @(posedge bench.u_env.dut.u_labeler.clk) begin
    automatic logic [2:0] head_state = bench.u_env.dut.u_labeler.slot_state[bench.u_env.dut.u_labeler.slot_shift];
    automatic logic row_on = bench.u_env.dut.u_labeler.state == 2'd1;
    automatic logic upper_wants = bench.u_env.dut.u_labeler.upper_room && bench.u_env.dut.u_labeler.upper_read;
    if (bench.u_env.dut.u_labeler.row_begin) begin
      report();
      row++;
      cycle = 0;
      foreach (counts[i]) counts[i] = 0;
      foreach (spread[i]) spread[i] = 0;
    end
    cycle++;
    if (trace_row >= 0 && row == trace_row && cycle <= trace_cycles) begin
      $write("TRACE %4d take %0d x %4d head %0d slots %0d upper %0d:%3h go %0d | rd %0d w%0d wr %0d w%0d",
             cycle, bench.u_env.dut.u_labeler.take, bench.u_env.dut.u_labeler.head_x, head_state,
             bench.u_env.dut.u_labeler.slot_count, bench.u_env.dut.u_labeler.upper_valid,
             bench.u_env.dut.u_labeler.upper_value, bench.u_env.dut.u_labeler.upper_go,
             bench.u_env.dut.u_labeler.u_rows.read_issue, bench.u_env.dut.u_labeler.u_rows.read_word,
             bench.u_env.dut.u_labeler.u_rows.write_valid, bench.u_env.dut.u_labeler.u_rows.write_word);
      $display(" | q %0d%0d%0d k%0d | p1 %0d %0d %3h | free %b",
               bench.u_env.dut.u_labeler.queue[0].valid, bench.u_env.dut.u_labeler.queue[1].valid,
               bench.u_env.dut.u_labeler.queue[2].valid, bench.u_env.dut.u_labeler.queue[0].key,
               bench.u_env.dut.u_labeler.eq1_enable, bench.u_env.dut.u_labeler.read1_kind,
               bench.u_env.dut.u_labeler.read1_label, bench.u_env.dut.u_labeler.free_known);
    end

    // row store reads put off by a write to the same RAM
    if (bench.u_env.dut.u_labeler.u_rows.write_valid && !bench.u_env.dut.u_labeler.u_rows.first_q
        && bench.u_env.dut.u_labeler.u_rows.read_column < bench.u_env.dut.u_labeler.u_rows.columns
        && bench.u_env.dut.u_labeler.u_rows.outstanding < 2
        && bench.u_env.dut.u_labeler.u_rows.write_word[0] == bench.u_env.dut.u_labeler.u_rows.read_word[0]) begin
      counts[9]++;
    end

    // upper labels refused a table read
    if (upper_wants && !bench.u_env.dut.u_labeler.upper_go) begin
      if (bench.u_env.dut.u_labeler.chase_go) counts[10]++;
      else if (bench.u_env.dut.u_labeler.search_found) counts[11]++;
      else if (bench.u_env.dut.u_labeler.free_want) counts[12]++;
      else counts[13]++;
    end
    if (row_on && bench.u_env.dut.u_labeler.upper_valid && bench.u_env.dut.u_labeler.slot_count == 3'd7) counts[14]++;
    if (row_on && bench.u_env.dut.u_labeler.eq1_enable) begin
      if (bench.u_env.dut.u_labeler.read1_kind == 2'd1) counts[15]++;
      if (bench.u_env.dut.u_labeler.read1_kind == 2'd2) counts[16]++;
    end

    // waits by the first failing term of the take condition
    if (row_on && bench.u_env.dut.u_labeler.head_valid && !bench.u_env.dut.u_labeler.take) begin
      counts[0]++;
      spread[bench.u_env.dut.u_labeler.head_x / 256]++;
      if (bench.u_env.dut.u_labeler.prime != 2'd2) begin
        counts[1]++;
      end else if (!bench.u_env.dut.u_labeler.head_last && head_state != 3'd4) begin
        if (head_state != 3'd0) begin
          counts[head_state == 3'd1 ? 4 : 5]++;
        end else if (bench.u_env.dut.u_labeler.upper_valid) begin
          counts[3]++;
        end else begin
          counts[2]++;
        end
      end else if (bench.u_env.dut.u_labeler.queue[2].valid) begin
        counts[6]++;
      end else if (!bench.u_env.dut.u_labeler.merge_room) begin
        counts[7]++;
      end else begin
        counts[8]++;
      end
    end
  end

  final report();

endmodule
"""


# CASES AND RUNS
def write_page(name, cells, config_height=None):
    height = config_height or 2 * cells.shape[0]
    config = Config(width=5120, height=height, band_lines=255, background_init=240)
    result = gen_cases.write_case(name, "search_waits probe page", config,
                                  gen_cases.page_beats(gen_cases.solid_cells(cells, height)), pitch=PITCH)
    return result.overflow_cells


def run_bench(name, period="12.5", causes=False, extra=()):
    """Worst row waits, its row, held lines and errors of one case on the simulator."""
    work = OUT / "runs" / name
    env = dict(os.environ, BENCH_SIM_THREADS="1")
    top, files = "g9_odd_pages_tb", RTL + SUPPORT
    if causes:
        # One file for each version of the wrapper, written whole before it is named, since several
        # searches may share the folder.
        monitor = OUT / f"probe_waits_tb_{hashlib.sha1(MONITOR.encode()).hexdigest()[:10]}.sv"
        if not monitor.exists():
            partial = monitor.with_suffix(f".{os.getpid()}.{threading.get_ident()}")
            partial.write_text(MONITOR)
            partial.replace(monitor)
        top, files = "probe_waits_tb", files + [str(monitor)]
    command = ["tools/bench_sim.sh", str(work), top] + files + [
        f"+cases={gen_cases.CASES}", f"+case={name}", f"+period_ns={period}"] + list(extra)
    subprocess.run(command, cwd=ROOT, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = (work / "run.log").read_text() if (work / "run.log").exists() else ""
    match = re.search(r"^FIGURE labeler_row_waits_worst (\d+) \(cell row (-?\d+)\)", log, re.M)
    if not match:
        raise RuntimeError(f"no wait figure in {work / 'run.log'}")
    held = re.findall(r"^ERROR line (\d+) of page (\d+) held (\d+) cycles", log, re.M)
    errors = [line for line in log.splitlines() if line.startswith("ERROR") and " held " not in line]
    result = {"waits": int(match.group(1)), "row": int(match.group(2)),
              "held": [tuple(int(value) for value in entry) for entry in held], "errors": errors[:5],
              "passed": "BENCH PASS" in log}
    if causes:
        result["causes"] = [line[6:] for line in log.splitlines() if line.startswith("PROBE row")]
        result["trace"] = [line[6:] for line in log.splitlines() if line.startswith("TRACE")]
    return result


def measure(name, cells, period="12.5", causes=False):
    overflow = write_page(name, cells)
    result = run_bench(name, period, causes)
    result["overflow"] = overflow
    return result


def measure_all(jobs, workers=8):
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        futures = {pool.submit(measure, name, cells, "12.5", True): name for name, cells in jobs}
        return {futures[future]: future.result() for future in concurrent.futures.as_completed(futures)}


# SEARCH
# Hill climbing on a small population of tiles. Every batch mutates the best tiles so far, runs the
# children side by side and keeps the best distinct ones. Results come back in submission order, so a
# seed gives the same search every time.
def mutate_tile(rng, tile):
    rows, period = tile.shape
    kind = rng.integers(0, 8)
    if kind <= 2:
        tile[rng.integers(0, rows), rng.integers(0, period)] ^= True
    elif kind == 3:
        column = rng.integers(0, period)
        top, bottom = sorted(rng.integers(0, rows, 2))
        tile[top:bottom + 1, column] ^= True
    elif kind == 4:
        tile[rng.integers(0, rows)] = rng.random() < 0.5
    elif kind == 5 and (period < 48 and rng.random() < 0.5 or period <= 2):
        column = rng.integers(0, period + 1)
        tile = np.insert(tile, column, tile[:, rng.integers(0, period)], axis=1)
    elif kind == 5:
        tile = np.delete(tile, rng.integers(0, period), axis=1)
    elif kind == 6 and (rows < 10 and rng.random() < 0.5 or rows <= 2):
        tile = np.vstack([rng.random((1, period)) < 0.5, tile])
    elif kind == 6:
        tile = tile[1:]
    else:
        source, target = rng.integers(0, rows, 2)
        tile[target] = np.roll(tile[source], rng.integers(-1, 2))
    return tile


def mutate(rng, segments):
    segments = [(tile.copy(), width) for tile, width in segments]
    index = rng.integers(0, len(segments))
    kind = rng.integers(0, 10)
    if kind <= 6:
        segments[index] = (mutate_tile(rng, segments[index][0]), segments[index][1])
    elif kind == 7 and len(segments) > 1:
        # move a boundary
        left = min(index, len(segments) - 2)
        shift = int(rng.integers(-256, 257))
        shift = int(np.clip(shift, 16 - segments[left][1], segments[left + 1][1] - 16))
        segments[left] = (segments[left][0], segments[left][1] + shift)
        segments[left + 1] = (segments[left + 1][0], segments[left + 1][1] - shift)
    elif kind <= 8 and len(segments) < 4 and segments[index][1] >= 64:
        # split a segment, the new part a fresh tile or a copy
        tile, width = segments[index]
        part = int(rng.integers(16, width - 15))
        fresh = rng.random(tile.shape) < 0.5 if rng.random() < 0.5 else mutate_tile(rng, tile.copy())
        segments[index:index + 1] = [(tile, part), (fresh, width - part)]
    elif len(segments) > 1:
        # drop a segment, its width to a neighbour
        tile, width = segments.pop(index)
        neighbour = index - 1 if index > 0 else 0
        segments[neighbour] = (segments[neighbour][0], segments[neighbour][1] + width)
    else:
        segments[index] = (mutate_tile(rng, segments[index][0]), segments[index][1])
    return segments


def genome_text(segments):
    return " + ".join(f"{width}:" + "/".join("".join("#" if bit else "." for bit in row) for row in tile)
                      for tile, width in segments)


def genome_from_text(text):
    segments = []
    for part in text.split(" + "):
        width, rows = part.strip().split(":")
        segments.append((np.array([[char == "#" for char in row] for row in rows.split("/")], bool), int(width)))
    return segments


def random_genome(rng):
    rows, period = rng.integers(3, 7), rng.integers(3, 13)
    return [(rng.random((rows, period)) < rng.uniform(0.3, 0.7), COLUMNS)]


def search(seed, minutes, seeds, workers=8, keep=12, randoms=0, log_name=None, zipper_singles=0, no_overflow=False):
    rng = np.random.default_rng(seed)
    log_path = OUT / (log_name or f"search_{seed}.log")
    population = []
    seen = set()
    deadline = time.time() + 60 * minutes
    batch = [genome_from_text(text) for text in seeds] + [random_genome(rng) for _ in range(randoms)]
    evaluations = 0
    with open(log_path, "w") as log, concurrent.futures.ThreadPoolExecutor(workers) as pool:
        while batch and time.time() < deadline:
            jobs = []
            for slot, genome in enumerate(batch):
                if zipper_singles:
                    cells, _ = zipper_tile(zipper_singles, genome_text(genome))
                else:
                    cells, _ = tiled(genome)
                jobs.append(pool.submit(measure, f"search{seed}_{slot}", cells, "12.5", True))
            for genome, job in zip(batch, jobs):
                text = genome_text(genome)
                try:
                    result = job.result()
                except RuntimeError as error:
                    log.write(f"FAILED {text}: {error}\n")
                    continue
                evaluations += 1
                held = sum(entry[2] for entry in result["held"])
                log.write(f"{result['waits']} row {result['row']} held {held} errors {len(result['errors'])} "
                          f"overflow {result['overflow']} {text}\n")
                if result["errors"]:
                    log.write("  " + " | ".join(result["errors"]) + "\n")
                score = -1 if no_overflow and result["overflow"] else result["waits"]
                population.append((score, text, genome, result))
            log.flush()
            seen.update(genome_text(genome) for genome in batch)

            # the best distinct tiles, at most three of one period and height
            population.sort(key=lambda entry: -entry[0])
            kept = []
            shapes = {}
            for entry in population:
                shape = tuple(tile.shape for tile, _ in entry[2])
                if entry[1] in {other[1] for other in kept} or shapes.get(shape, 0) >= 3:
                    continue
                shapes[shape] = shapes.get(shape, 0) + 1
                kept.append(entry)
            population = kept[:keep]

            batch = []
            while len(batch) < workers:
                rank = min(rng.geometric(0.35) - 1, len(population) - 1)
                child = mutate(rng, population[rank][2])
                for _ in range(rng.integers(0, 3)):
                    child = mutate(rng, child)
                if genome_text(child) not in seen:
                    batch.append(child)
                    seen.add(genome_text(child))
        best = population[0]
        log.write(f"BEST {best[0]} after {evaluations} runs: {best[1]}\n")
        for line in best[3].get("causes", []):
            log.write("  " + line + "\n")
    return population


# FREE-FORM REFINEMENT
# The same climb on a whole page, for pages that no tile describes. Edits stay in the target row and
# the rows above it.
def draw_edit(rng, target):
    """One edit as plain numbers: kind, row, left, height, width, and a source column or a value."""
    kind = int(rng.integers(0, 5))
    row = int(rng.integers(max(0, target - 4), target + 1) if rng.random() < 0.8 else rng.integers(0, target + 1))
    if kind <= 1:
        return ("flip", row, int(rng.integers(0, COLUMNS)), 1, 1, 0)
    if kind == 3:
        width = int(rng.integers(4, 65))
        source, place = (int(value) for value in rng.integers(0, COLUMNS - width, 2))
        return ("copy", 0, place, target + 1, width, source)
    height = int(rng.integers(1, 4))
    width = int(rng.integers(1, 9) if kind == 2 else rng.integers(1, 17))
    left = int(rng.integers(0, COLUMNS - width))
    top = max(0, min(row, target + 1 - height))
    if kind == 2:
        return ("flip", top, left, height, width, 0)
    return ("set", top, left, height, width, int(rng.random() < 0.5))


def apply_edits(cells, edits):
    cells = cells.copy()
    for kind, top, left, height, width, extra in edits:
        if kind == "flip":
            cells[top:top + height, left:left + width] ^= True
        elif kind == "copy":
            cells[top:top + height, left:left + width] = cells[top:top + height, extra:extra + width].copy()
        else:
            cells[top:top + height, left:left + width] = bool(extra)
    return cells


def refine(seed, batches, start, target, workers=8, keep=4, log_name=None):
    """Climb from a start page for a number of batches; returns the best page's waits, edits and result."""
    rng = np.random.default_rng(seed)
    log_path = OUT / (log_name or f"refine_{seed}.log")
    population = []
    batch = [[]]
    evaluations = 0
    with open(log_path, "w") as log, concurrent.futures.ThreadPoolExecutor(workers) as pool:
        for _ in range(batches):
            jobs = [pool.submit(measure, f"refine{seed}_{slot}", apply_edits(start, edits), "12.5", True)
                    for slot, edits in enumerate(batch)]
            for edits, job in zip(batch, jobs):
                try:
                    result = job.result()
                except RuntimeError as error:
                    log.write(f"FAILED edits {json.dumps(edits)}: {error}\n")
                    continue
                evaluations += 1
                log.write(f"{result['waits']} row {result['row']} held {len(result['held'])} "
                          f"errors {len(result['errors'])} edits {json.dumps(edits)}\n")
                population.append((result["waits"], evaluations, edits, result))
            log.flush()
            population.sort(key=lambda entry: (-entry[0], entry[1]))
            population = population[:keep]
            batch = []
            for _ in range(workers):
                rank = min(rng.geometric(0.5) - 1, len(population) - 1)
                edits = list(population[rank][2])
                for _ in range(rng.integers(1, 4)):
                    edits.append(draw_edit(rng, target))
                batch.append(edits)
        best = population[0]
        log.write(f"BEST {best[0]} after {evaluations} runs, edits {json.dumps(best[2])}\n")
        for line in best[3].get("causes", []):
            log.write("  " + line + "\n")
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["try", "families", "search", "refine"])
    parser.add_argument("family", nargs="?")
    parser.add_argument("params", nargs="*", help="name=value")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log", help="log name under build/probe_waits")
    parser.add_argument("--minutes", type=float, default=10)
    parser.add_argument("--batches", type=int, default=100, help="batches of a refinement")
    parser.add_argument("--workers", type=int, default=8)
    parser.add_argument("--period", default="12.5", help="pixel clock period of a try, in ns")
    parser.add_argument("--plain", action="store_true", help="run a try on the G9 bench alone")
    parser.add_argument("--start", action="append", default=[], help="a tile as the search log writes it")
    parser.add_argument("--random", type=int, default=0, help="random tiles in the first batch")
    parser.add_argument("--zipper", type=int, default=0, help="put a zipper of this many single cells before the tiles")
    parser.add_argument("--no-overflow", action="store_true", help="keep only pages that never run out of labels")
    args = parser.parse_args()
    if args.command == "families":
        jobs = []
        for index, (family, params, note) in enumerate(TRIED):
            cells, _ = FAMILIES[family](**params)
            jobs.append((f"family{index:02d}", cells))
        results = measure_all(jobs, args.workers)
        with open(OUT / "families.log", "w") as log:
            for index, (family, params, note) in enumerate(TRIED):
                result = results[f"family{index:02d}"]
                held = sum(entry[2] for entry in result["held"])
                line = (f"{result['waits']:5d} row {result['row']:2d} held {held} errors {len(result['errors'])} "
                        f"overflow {result['overflow']:4d} {family} {json.dumps(params)}: {note}")
                print(line)
                log.write(line + "\n")
        return
    if args.command == "refine":
        params = dict(word.split("=", 1) for word in args.params)
        params = {key: int(value) if value.lstrip("-").isdigit() else value for key, value in params.items()}
        if args.family == "tiled":
            cells, target = tiled(genome_from_text(args.start[0]))
        else:
            cells, target = FAMILIES[args.family](**params)
        best = refine(args.seed, args.batches, cells, target, args.workers, log_name=args.log)
        print(best[0], best[3]["row"], json.dumps(best[2]))
        return
    if args.command == "search":
        population = search(args.seed, args.minutes, args.start, args.workers, randoms=args.random,
                            log_name=args.log, zipper_singles=args.zipper, no_overflow=args.no_overflow)
        for waits, text, _, result in population:
            print(waits, result["row"], text)
        return
    params = {}
    for word in args.params:
        key, value = word.split("=", 1)
        params[key] = int(value) if value.lstrip("-").isdigit() else value
    cells, target = FAMILIES[args.family](**params)
    name = args.family + "".join(f"_{key}{value}" for key, value in params.items() if key != "text")
    name += f"_pix{args.period}" + ("_plain" if args.plain else "")
    start = time.time()
    result = measure(name, cells, args.period, causes=not args.plain)
    causes = result.pop("causes", [])
    result.pop("trace", None)
    print(name, target, json.dumps(result), f"{time.time() - start:.1f} s")
    for line in causes:
        print("  " + line)


if __name__ == "__main__":
    main()
