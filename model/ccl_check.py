import argparse
import sys

import numpy as np

import seg_model
from seg_model import Config, Labeler, Record, OVERFLOW

CONFIG = Config()


# PLAIN TWO-PASS LABELER
def reference_components(fg):
    rows, columns = fg.shape
    labels = np.zeros(fg.shape, np.int64)
    parent = [0]

    def find(label):
        while parent[label] != label:
            parent[label] = parent[parent[label]]
            label = parent[label]
        return label

    for y in range(rows):
        for x in range(columns):
            if not fg[y, x]:
                continue
            neighbours = []
            for dy, dx in ((0, -1), (-1, -1), (-1, 0), (-1, 1)):
                ny, nx = y + dy, x + dx
                if 0 <= ny and 0 <= nx < columns and labels[ny, nx]:
                    neighbours.append(find(labels[ny, nx]))
            if not neighbours:
                parent.append(len(parent))
                labels[y, x] = len(parent) - 1
                continue
            root = min(neighbours)
            for other in neighbours:
                parent[other] = root
            labels[y, x] = root
    for y in range(rows):
        for x in range(columns):
            if labels[y, x]:
                labels[y, x] = find(labels[y, x])
    return labels


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        self.parent.setdefault(item, item)
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def union(self, a, b):
        self.parent[self.find(a)] = self.find(b)


# RUNNING THE LABELER ON A CELL IMAGE
def label_image(fg, edges, halftone, live_labels, labeler_class=Labeler):
    rows, columns = fg.shape
    labeler = labeler_class(live_labels, trace=True)
    labeler.start_page(columns)
    overflow = np.zeros(fg.shape, bool)
    closed = []
    for cy in range(rows):
        labeler.label_row(cy, fg[cy], edges[cy], halftone[cy])
        overflow[cy] = np.array(labeler.row_store) == OVERFLOW
        closed += labeler.resolve_row(cy, CONFIG)
    cell_serials = dict(labeler.cell_serials)
    links = list(labeler.links)
    closed += labeler.end_page()
    return closed, cell_serials, links, overflow, labeler.overflow_cells


def check_image(fg, edges, halftone, live_labels=512, labeler_class=Labeler):
    """Return a list of failures, empty when the model agrees with the plain labeler."""
    failures = []
    rows, columns = fg.shape
    try:
        closed, cell_serials, links, overflow, overflow_count = label_image(
            fg, edges, halftone, live_labels, labeler_class)
    except AssertionError as error:
        return [f"model assertion: {error}"]

    if overflow_count != int(overflow.sum()):
        failures.append("overflow cell count differs from the cells written as overflow")
    labeled = fg & ~overflow
    pieces = reference_components(labeled)
    whole = reference_components(fg)

    # partition
    union = UnionFind()
    for child, parent in links:
        union.union(child, parent)
    piece_of_component = {}
    component_of_piece = {}
    for (cx, cy), serial in cell_serials.items():
        component = union.find(serial)
        piece = int(pieces[cy, cx])
        if piece_of_component.setdefault(component, piece) != piece:
            failures.append(f"model component at ({cx},{cy}) spans two reference components")
            break
        if component_of_piece.setdefault(piece, component) != component:
            failures.append(f"reference component at ({cx},{cy}) split by the model")
            break
    if len(cell_serials) != int(labeled.sum()):
        failures.append("labeled cell count differs")

    # records against exact statistics
    expected = {}
    padded = np.pad(overflow, 1)
    near_overflow = np.zeros(fg.shape, bool)
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            near_overflow |= padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
    for piece in np.unique(pieces[pieces > 0]):
        ys, xs = np.nonzero(pieces == piece)
        record = Record(int(xs.min()), int(xs.max()), int(ys.min()), int(ys.max()), 0, len(xs),
                        int(halftone[ys, xs].sum()), int(edges[ys, xs].sum()))
        incomplete = bool(near_overflow[ys, xs].any())
        expected[int(piece)] = (record, incomplete)
    seen = set()
    last_order = {}
    for item in closed:
        component = union.find(item.serial)
        piece = piece_of_component.get(component)
        if piece is None or piece in seen:
            failures.append(f"record of label {item.label} matches no component, or one twice")
            continue
        seen.add(piece)
        record, incomplete = expected[piece]
        got = item.record
        if (got.x_min, got.x_max, got.y_min, got.y_max) != (record.x_min, record.x_max, record.y_min,
                                                             record.y_max):
            failures.append(f"label {item.label}: box {got} expected {record}")
        if got.exponent == 0 and got != record:
            failures.append(f"label {item.label}: counts {got} expected {record}")
        if item.incomplete != incomplete:
            failures.append(f"label {item.label}: incomplete {item.incomplete} expected {incomplete}")
        closes = -1 if record.y_max == rows - 1 else record.y_max + 1
        if item.row != closes:
            failures.append(f"label {item.label}: closed after row {item.row}, expected {closes}")
        if item.page_end != (closes == -1):
            failures.append(f"label {item.label}: page-end flag wrong")
        if last_order.get(item.row, 0) >= item.label:
            failures.append(f"label {item.label}: records not in ascending label order")
        last_order[item.row] = item.label
    if len(seen) != len(expected):
        failures.append(f"{len(expected) - len(seen)} components left no record")
    if not overflow.any() and whole.max() and len(np.unique(whole[whole > 0])) != len(expected):
        failures.append("component count differs without overflow")
    return failures


# CELL IMAGES
def random_image(rng, rows, columns, density):
    return rng.random((rows, columns)) < density


def staircase(rows, columns, rising=True):
    image = np.zeros((rows, columns), bool)
    for step in range(0, min(rows, columns) - 1, 2):
        y = rows - 1 - step if rising else step
        image[y, step:step + 2] = True
        if 0 <= y - 1 < rows and rising:
            image[y - 1, step + 2 if step + 2 < columns else step] = True
    for offset in range(0, columns, 6):
        for k in range(rows):
            x = offset + k if rising else offset - k
            if 0 <= x < columns:
                image[rows - 1 - k, x] = True
    return image


def spiral(size):
    image = np.zeros((size, size), bool)
    top, left, bottom, right = 0, 0, size - 1, size - 1
    while top <= bottom and left <= right:
        image[top, left:right + 1] = True
        image[top:bottom + 1, right] = True
        if bottom - top >= 2:
            image[bottom, left:right + 1] = True
        if right - left >= 2 and bottom - top >= 4:
            image[top + 2:bottom + 1, left] = True
        top, left, bottom, right = top + 2, left + 2, bottom - 2, right - 2
        if top <= bottom:
            image[top - 1, left - 2] = False
        if left - 2 >= 0 and top <= bottom:
            image[top, left - 2:left] = True
    return image


def nested_u(depth, joined=False):
    size = 4 * depth + 2
    image = np.zeros((size, size), bool)
    for level in range(depth):
        top = 2 * level
        left, right, bottom = 2 * level, size - 1 - 2 * level, size - 1 - 2 * level
        image[depth * 0 + (depth - level) - 1:bottom + 1, left] = True
        image[depth * 0 + (depth - level) - 1:bottom + 1, right] = True
        image[bottom, left:right + 1] = True
        if joined and level:
            image[bottom + 1, left + 1 if level % 2 else right - 1] = True
    return image


def comb(rows, teeth, gap=1, down=False):
    columns = teeth * (gap + 1)
    image = np.zeros((rows, columns), bool)
    image[:, ::gap + 1] = True
    image[0 if down else rows - 1, :] = True
    return image


def r1_shape(variant=False, filler=3):
    """Bar starting left of its arms: new label, linked under a middle label, then under a low one."""
    arms = (("high", 4), ("low", 10)) if not variant else (("a", 4), ("b", 8), ("c", 12), ("b", 16))
    rows, columns = 12, 24 + filler * 2
    image = np.zeros((rows, columns), bool)
    starts = {"low": 0, "high": 3, "a": 3, "b": 0, "c": 1}
    for name, column in arms:
        image[starts[name]:8, column] = True
    if variant:
        image[0, 8:17] = True
    for k in range(filler):
        image[1:rows, 20 + 2 * k] = True
        image[2, 20 + 2 * k] = False
    image[8, 0:arms[-1][1] + 1] = True
    image[9:11, 0:2] = True
    image[10, 5:8] = True
    image[11, 3] = True
    return image


def arms_and_bars(rng, rows, columns):
    image = np.zeros((rows, columns), bool)
    for column in range(1, columns - 1, 2):
        if rng.random() < 0.6:
            top = rng.integers(0, rows)
            bottom = rng.integers(top, rows)
            image[top:bottom + 1, column] = True
    for _ in range(rng.integers(1, 6)):
        y = rng.integers(0, rows)
        start = rng.integers(0, columns)
        end = rng.integers(start, columns)
        image[y, start:end + 1] = True
    return image


def adversarial_images(rng):
    images = {
        "staircase rising": staircase(24, 40),
        "staircase falling": staircase(24, 40, rising=False),
        "spiral": spiral(31),
        "spiral small": spiral(9),
        "nested U": nested_u(6),
        "nested U joined": nested_u(6, joined=True),
        "comb up": comb(10, 20),
        "comb down": comb(10, 20, down=True),
        "comb wide": comb(7, 12, gap=2),
        "R1": r1_shape(),
        "R1 A.B.C.B": r1_shape(variant=True),
        "R1 mirrored": r1_shape()[:, ::-1],
        "R1 A.B.C.B mirrored": r1_shape(variant=True)[:, ::-1],
    }
    for index in range(40):
        images[f"arms and bars {index}"] = arms_and_bars(rng, 14, 40)
    return images


def cell_features(rng, fg):
    edges = np.where(fg, rng.integers(0, 5, fg.shape), 0)
    halftone = fg & (rng.random(fg.shape) < 0.3)
    return edges, halftone


# LABELING CHECKS
def check_labeling(rng, labeler_class=Labeler, quick=False):
    failures = []
    cases = list(adversarial_images(rng).items())
    for index in range(30 if quick else 150):
        rows = int(rng.integers(1, 40))
        columns = int(rng.integers(8, 64))
        density = float(rng.choice([0.2, 0.4, 0.5, 0.6, 0.8]))
        cases.append((f"random {index}", random_image(rng, rows, columns, density)))
    for index in range(10 if quick else 40):
        live = int(rng.integers(3, 24))
        cases.append((f"exhaust {index} live {live}", random_image(rng, 24, 48, 0.45), live))
    for case in cases:
        name, image = case[0], case[1]
        live = case[2] if len(case) > 2 else 512
        edges, halftone = cell_features(rng, image)
        problems = check_image(image, edges, halftone, live, labeler_class)
        failures += [f"{name}: {problem}" for problem in problems[:3]]
    return failures, len(cases)


# STATISTICS ON LARGE COMPONENTS
def accumulate(record, xs, ys, edges, halftone):
    """Raster updates of one record, equal to Record.add_cell cell by cell, but vectorized."""
    start = 0
    while start < len(xs):
        mask = (seg_model.sample_key(xs[start:], ys[start:]) & ((1 << record.exponent) - 1)) == 0
        cells = record.cells + np.cumsum(mask)
        halftone_cells = record.halftone + np.cumsum(mask & halftone[start:])
        edge_pixels = record.edges + np.cumsum(np.where(mask, edges[start:], 0))
        over = np.flatnonzero((cells >= seg_model.CELL_LIMIT) | (edge_pixels >= seg_model.EDGE_LIMIT))
        if not len(over):
            record.cells, record.halftone, record.edges = int(cells[-1]), int(halftone_cells[-1]), \
                int(edge_pixels[-1])
            break
        if record.exponent == seg_model.MAX_EXPONENT:
            raise ValueError("exponent limit not covered by the vectorized update")
        at = over[0]
        record.cells, record.halftone, record.edges = int(cells[at]) >> 1, int(halftone_cells[at]) >> 1, \
            int(edge_pixels[at]) >> 1
        record.exponent += 1
        start += at + 1
    if len(xs):
        record.x_min = min(record.x_min, int(xs.min()))
        record.x_max = max(record.x_max, int(xs.max()))
        record.y_min = min(record.y_min, int(ys.min()))
        record.y_max = max(record.y_max, int(ys.max()))
    return record


def page_pattern(name, rng, ys, xs):
    """Halftone flags and edge counts of every cell for a content pattern."""
    if name == "random 10%":
        halftone = rng.random(xs.shape) < 0.10
        edges = rng.integers(0, 3, xs.shape)
    elif name == "random 60%":
        halftone = rng.random(xs.shape) < 0.60
        edges = rng.integers(0, 5, xs.shape)
    elif name == "screen 0 deg, 3 cells":
        halftone = (xs % 3 == 0) | (ys % 3 == 0)
        edges = np.where(halftone, 2, 0)
    elif name == "screen 45 deg, 3 cells":
        halftone = ((xs + ys) % 3 == 0) | ((xs - ys) % 3 == 0)
        edges = np.where(halftone, 3, 1)
    elif name == "screen 45 deg, 5 cells":
        halftone = ((xs + ys) % 5 < 2) & ((xs - ys) % 5 < 2)
        edges = np.where(halftone, 4, 0)
    elif name == "screen 45 deg, 4 cells":
        halftone = ((xs + ys) % 4 == 0) & ((xs - ys) % 4 == 0)
        edges = np.where(halftone, 4, 0)
    elif name == "screen 0 deg, 2 cells":
        halftone = (xs % 2 == 0) & (ys % 2 == 0)
        edges = np.where(halftone, 4, 1)
    elif name == "smooth photo":
        halftone = rng.random(xs.shape) < 0.02
        edges = (rng.random(xs.shape) < 0.05).astype(np.int64)
    else:
        raise ValueError(name)
    return halftone, edges.astype(np.int64)


SHARE_PATTERNS = ("random 10%", "random 60%", "screen 0 deg, 3 cells", "screen 45 deg, 3 cells",
                  "screen 45 deg, 5 cells", "smooth photo", "screen 0 deg, 2 cells", "screen 45 deg, 4 cells")


def share_error(record, halftone, edges):
    exact_halftone = halftone.sum() / halftone.size
    exact_edges = edges.sum() / (4 * edges.size)
    return (abs(record.halftone / record.cells - exact_halftone),
            abs(record.edges / (4 * record.cells) - exact_edges))


def check_shares(rng, quick=False, patterns=SHARE_PATTERNS, tolerance=0.02):
    failures = []
    report = []
    sizes = [(200, 300), (1100, 1700), (2560, 3300)] if not quick else [(200, 300), (1100, 1700)]
    for columns, rows in sizes:
        ys, xs = np.divmod(np.arange(rows * columns, dtype=np.int64), columns)
        for name in patterns:
            halftone, edges = page_pattern(name, rng, ys, xs)

            # one record in raster order
            whole = accumulate(Record(), xs, ys, edges, halftone)
            results = [("raster", whole)]

            # comb of 64 teeth merged at the bottom row, then two halves merged
            teeth = []
            width = columns // 64
            for tooth in range(64):
                inside = (xs // width == tooth) if tooth < 63 else (xs >= 63 * width)
                teeth.append(accumulate(Record(), xs[inside], ys[inside], edges[inside], halftone[inside]))
            merged = teeth[0]
            for tooth in teeth[1:]:
                merged.merge(tooth)
            results.append(("comb", merged))
            left = xs < columns // 2
            halves = accumulate(Record(), xs[left], ys[left], edges[left], halftone[left])
            halves.merge(accumulate(Record(), xs[~left], ys[~left], edges[~left], halftone[~left]))
            results.append(("halves", halves))

            for how, record in results:
                halftone_error, edge_error = share_error(record, halftone, edges)
                report.append((columns, rows, name, how, record.exponent, halftone_error, edge_error))
                if max(halftone_error, edge_error) > tolerance:
                    failures.append(f"{columns}x{rows} cells, {name}, {how}: share errors "
                                    f"{halftone_error:.4f} {edge_error:.4f} at exponent {record.exponent}")
    return failures, report


def check_piece_merges(quick=False, tolerance=0.02):
    """Many small halftone pieces merged one at a time into a large solid record."""
    columns, rows = (1000, 640) if not quick else (1000, 40)
    ys, xs = np.divmod(np.arange(rows * columns, dtype=np.int64), columns)
    solid = accumulate(Record(), xs, ys, np.zeros(xs.shape, np.int64), np.zeros(xs.shape, bool))
    total = rows * columns
    halftone_total = 0
    edge_total = 0
    merged = solid
    piece_rows, size = (2500, 60) if not quick else (1000, 6)
    for row in range(piece_rows):
        y = rows + row
        for piece in range(4):
            x = 10 + piece * 240 + (row * 7) % 100
            merged.merge(Record(x_min=x, x_max=x + size - 1, y_min=y, y_max=y, exponent=0, cells=size,
                                halftone=size, edges=2 * size))
            total += size
            halftone_total += size
            edge_total += 2 * size
    halftone_error = abs(merged.halftone / merged.cells - halftone_total / total)
    edge_error = abs(merged.edges / (4 * merged.cells) - edge_total / (4 * total))
    print(f"pieces: {piece_rows * 4} pieces of {size} halftone cells into {rows * columns} solid cells, "
          f"e={merged.exponent}, halftone {halftone_error:.4f} edges {edge_error:.4f}")
    if max(halftone_error, edge_error) > tolerance:
        return [f"piece merges: share errors {halftone_error:.4f} {edge_error:.4f} at exponent {merged.exponent}"]
    return []


def check_vectorized_update(rng):
    """The vectorized update must equal the cell-by-cell one."""
    failures = []
    for columns, rows in ((300, 200), (97, 900)):
        ys, xs = np.divmod(np.arange(rows * columns, dtype=np.int64), columns)
        halftone = rng.random(xs.shape) < 0.3
        edges = rng.integers(0, 5, xs.shape)
        fast = accumulate(Record(), xs, ys, edges, halftone)
        slow = Record()
        for x, y, edge, flag in zip(xs.tolist(), ys.tolist(), edges.tolist(), halftone.tolist()):
            slow.add_cell(x, y, edge, flag)
        if fast != slow:
            failures.append(f"vectorized update {fast} differs from {slow}")
    return failures


def check_recycled_record():
    """A label closed in one row and taken again in the next starts from an empty record."""
    image = np.zeros((4, 12), bool)
    image[0, 0:6] = True
    image[2, 8:11] = True
    image[3, 0:2] = True
    edges = image.astype(np.int64)
    halftone = np.zeros_like(image)
    closed, _, _, _, _ = label_image(image, edges, halftone, 512)
    labels = [item.label for item in closed]
    failures = []
    if labels.count(1) < 2:
        failures.append(f"label 1 not recycled: {labels}")
    for item in closed:
        if item.record.cells != item.record.x_max - item.record.x_min + 1:
            failures.append(f"label {item.label}: recycled record {item.record}")
    return failures


# PIXEL FEATURES, CELLS AND TAGS, ONE PIXEL AT A TIME
def slow_page(config, lines):
    width = config.page_width()
    height = len(lines)
    band = config.band_lines or 1
    levels, histograms = [], []
    fg = [[0] * width for _ in range(height)]
    edge = [[0] * width for _ in range(height)]
    transition = [[0] * width for _ in range(height)]
    for y, line in enumerate(lines):
        b = y // band
        if b == len(levels):
            if b < 2:
                levels.append(config.background_init)
            elif sum(histograms[b - 2]):
                counts = histograms[b - 2]
                levels.append(counts.index(max(counts)))
            else:
                levels.append(levels[b - 1])
            histograms.append([0] * 256)
        for j in range(line.beats):
            histograms[b][int(line.pixels[2 * j])] += 1
        for x in range(2 * line.beats):
            value = int(line.pixels[x])
            fg[y][x] = int(levels[b] - value > config.fg_threshold)
            if x > 0:
                edge[y][x] = int(abs(value - int(line.pixels[x - 1])) > config.edge_threshold)
                transition[y][x] = int(fg[y][x] != fg[y][x - 1])

    cells = []
    for cy in range((height + 1) // 2):
        row_fg, row_edges, row_halftone = [], [], []
        for cx in range(width // 2):
            pixels = [(y, x) for y in (2 * cy, 2 * cy + 1) for x in (2 * cx, 2 * cx + 1) if y < height]
            cell_fg = any(fg[y][x] for y, x in pixels)
            row_fg.append(cell_fg)
            row_edges.append(sum(edge[y][x] for y, x in pixels))
            row_halftone.append(cell_fg and sum(transition[y][x] for y, x in pixels)
                                >= config.halftone_transitions)
        cells.append((row_fg, row_edges, row_halftone))

    block_rows, block_columns = (height + 15) // 16, (width + 15) // 16
    raw = [[0] * block_columns for _ in range(block_rows)]
    for by in range(block_rows):
        for bx in range(block_columns):
            pixels = [(y, x) for y in range(16 * by, min(16 * by + 16, height))
                      for x in range(16 * bx, min(16 * bx + 16, width))]
            count = len(pixels)
            fg_count = sum(fg[y][x] for y, x in pixels)
            edge_count = sum(edge[y][x] for y, x in pixels)
            transition_count = sum(transition[y][x] for y, x in pixels)
            if 256 * fg_count < config.tag_background * count:
                raw[by][bx] = 0
            elif 256 * transition_count >= config.tag_halftone * count:
                raw[by][bx] = 2
            elif 256 * edge_count >= config.tag_text * count:
                raw[by][bx] = 1
            else:
                raw[by][bx] = 3
    voted = [row[:] for row in raw]
    for by in range(block_rows):
        for bx in range(block_columns):
            votes = [0] * 4
            for ny in range(by - 1, by + 2):
                for nx in range(bx - 1, bx + 2):
                    if 0 <= ny < block_rows and 0 <= nx < block_columns:
                        votes[raw[ny][nx]] += 1
            best = max(votes)
            if votes.count(best) == 1:
                voted[by][bx] = votes.index(best)
    return levels, cells, raw, voted


def check_pages(rng, count):
    failures = []
    for index in range(count):
        width = int(rng.integers(8, 90)) * 2 + int(rng.integers(0, 2))
        config = Config(width=width, height=int(rng.integers(1, 60)), band_lines=int(rng.integers(0, 9)),
                        background_init=int(rng.integers(150, 256)), fg_threshold=int(rng.integers(0, 120)),
                        edge_threshold=int(rng.integers(0, 120)), halftone_transitions=int(rng.integers(0, 8)),
                        tag_background=int(rng.integers(0, 256)), tag_halftone=int(rng.integers(0, 256)),
                        tag_text=int(rng.integers(0, 256)))
        width = config.page_width()
        lines = []
        level = int(rng.integers(120, 256))
        for y in range(config.page_height()):
            pixels = np.clip(level + rng.integers(-6, 7, width), 0, 255)
            dark = rng.random(width) < rng.choice([0.05, 0.3, 0.6])
            pixels = np.where(dark, rng.integers(0, 200, width), pixels).astype(np.uint8)
            beats = width // 2 if rng.random() < 0.8 else int(rng.integers(1, width // 2 + 1))
            pixels[2 * beats:] = 0
            lines.append(seg_model.Line(pixels, beats))
        page = seg_model.process_page(config, lines, Labeler(512))
        levels, cells, raw, voted = slow_page(config, lines)
        name = f"page {index} ({width} x {len(lines)})"
        if page.levels != levels:
            failures.append(f"{name}: levels {page.levels} expected {levels}")
        for cy, (fast, slow) in enumerate(zip(page.cells, cells)):
            if any(list(map(int, a)) != list(map(int, b)) for a, b in zip(fast, slow)):
                failures.append(f"{name}: cell row {cy} differs")
                break
        if page.raw_tags.tolist() != raw or page.tags.tolist() != voted:
            failures.append(f"{name}: tags differ")
    return failures


# FAULTY VARIANTS FOR THE SELF-TEST
class FreeLinked(Labeler):
    """Frees every label linked during the row once its record is merged, even one that cells still hold."""

    def resolve_row(self, cy, config):
        linked = [label for label in range(1, self.size) if self.live[label] and self.linked[label]]
        closed = super().resolve_row(cy, config)
        for label in linked:
            if self.live[label]:
                self.push(label)
        return closed

    def find(self, label):
        for _ in range(self.size):
            parent = self.parent[label]
            if parent == label or parent == 0:
                return label
            label = parent
        return label


class StaleRecord(Labeler):
    """Keeps the closed record of a freed label."""

    def push(self, label):
        record = self.records[label]
        super().push(label)
        self.records[label] = record

    def pop(self):
        label = self.stack_top
        if label == 0:
            return None
        self.stack_top = self.parent[label]
        self.live[label] = True
        self.parent[label] = label
        self.serials += 1
        self.serial[label] = self.serials
        return label


def self_test(rng):
    """Each faulty variant must be caught by the labeling checks."""
    failures = []
    for variant in (FreeLinked, StaleRecord):
        caught, _ = check_labeling(rng, variant, quick=True)
        if not caught:
            failures.append(f"faulty labeler {variant.__name__} not caught")
        else:
            print(f"faulty labeler {variant.__name__} caught: {caught[0]}")
    caught = [name for name in ("R1", "R1 A.B.C.B") if check_image(
        *(lambda image: (image, *cell_features(rng, image)))(adversarial_images(rng)[name]),
        512, FreeLinked)]
    print(f"R1 shapes that catch {FreeLinked.__name__}: {caught}")
    if not caught:
        failures.append("the R1 shapes do not catch a labeler that frees linked labels")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--quick", action="store_true", help="smaller sets, no full-page shares")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)

    failures = []
    labeling, count = check_labeling(rng, quick=arguments.quick)
    print(f"labeling: {count} images, {len(labeling)} failures")
    failures += labeling
    failures += check_recycled_record()
    pages = check_pages(rng, 20 if arguments.quick else 80)
    print(f"pages: features, cells and tags one pixel at a time, {len(pages)} failures")
    failures += pages
    failures += check_vectorized_update(rng)
    shares, report = check_shares(rng, quick=arguments.quick)
    for columns, rows, name, how, exponent, halftone_error, edge_error in report:
        print(f"shares {columns:5d}x{rows:<5d} {name:24s} {how:7s} e={exponent:2d} "
              f"halftone {halftone_error:.4f} edges {edge_error:.4f}")
    failures += shares
    failures += check_piece_merges(quick=arguments.quick)
    failures += self_test(rng)

    for failure in failures:
        print("FAIL", failure)
    print("PASS" if not failures else f"FAIL: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
