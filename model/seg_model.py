from dataclasses import dataclass, field

import numpy as np

# ERROR EVENTS
ERR_SHORT_LINE = 0
ERR_LONG_LINE = 1
ERR_LINE_START = 2
ERR_PAGE_CUT = 3
ERR_OUTSIDE_PAGE = 4
ERR_LABEL_OVERFLOW = 5

# CLASSES AND TAGS
CLASS_BACKGROUND = 0
CLASS_TEXT = 1
CLASS_HALFTONE = 2
CLASS_PHOTO = 3

# ROW STORE CODES
BACKGROUND = 0
OVERFLOW = -1

# REGISTER ADDRESSES
ADDR_PAGE_SIZE = 0x01
ADDR_BACKGROUND = 0x02
ADDR_PIXEL = 0x03
ADDR_CLASS_SIZE = 0x04
ADDR_CLASS_SHARE = 0x05
ADDR_TAG = 0x06
ADDR_COMMIT = 0x07

MAX_WIDTH = 5120
MAX_HEIGHT = 6600
CELL_LIMIT = 1 << 14
EDGE_LIMIT = 1 << 16
MAX_EXPONENT = 15


@dataclass(frozen=True)
class Config:
    width: int = 5120
    height: int = 6600
    band_lines: int = 32
    background_init: int = 240
    fg_threshold: int = 48
    edge_threshold: int = 40
    halftone_transitions: int = 3
    text_max_height: int = 200
    text_max_width: int = 1024
    text_edge: int = 64
    halftone_share: int = 64
    tag_background: int = 8
    tag_halftone: int = 48
    tag_text: int = 24

    def page_width(self):
        return min(max(self.width & ~1, 16), MAX_WIDTH)

    def page_height(self):
        return min(max(self.height, 1), MAX_HEIGHT)


# Register fields as (address, low bit, width, config field). The packing follows config_t order
# within each register, every field starting on a byte boundary.
REGISTER_FIELDS = (
    (ADDR_PAGE_SIZE, 0, 13, "width"),
    (ADDR_PAGE_SIZE, 16, 13, "height"),
    (ADDR_BACKGROUND, 0, 8, "band_lines"),
    (ADDR_BACKGROUND, 8, 8, "background_init"),
    (ADDR_PIXEL, 0, 8, "fg_threshold"),
    (ADDR_PIXEL, 8, 8, "edge_threshold"),
    (ADDR_PIXEL, 16, 3, "halftone_transitions"),
    (ADDR_CLASS_SIZE, 0, 12, "text_max_height"),
    (ADDR_CLASS_SIZE, 16, 12, "text_max_width"),
    (ADDR_CLASS_SHARE, 0, 8, "text_edge"),
    (ADDR_CLASS_SHARE, 8, 8, "halftone_share"),
    (ADDR_TAG, 0, 8, "tag_background"),
    (ADDR_TAG, 8, 8, "tag_halftone"),
    (ADDR_TAG, 16, 8, "tag_text"),
)


def register_writes(config):
    words = {}
    for address, low, width, name in REGISTER_FIELDS:
        value = getattr(config, name)
        if value < 0 or value >= 1 << width:
            raise ValueError(f"{name}={value} does not fit {width} bits")
        words[address] = words.get(address, 0) | value << low
    return sorted(words.items())


# STATISTICS RECORD
SAMPLE_WEIGHT_X = 0x2F1D
SAMPLE_WEIGHT_Y = 0x9B75


def position_hash(cx, cy):
    return (cx * SAMPLE_WEIGHT_X + cy * SAMPLE_WEIGHT_Y) & 0xFFFF


def sample_key(cx, cy):
    """A cell is counted at exponent e when the top e bits of its 16-bit hash are zero.

    The hash's bits are returned reversed, so the callers test the low e bits of the key.
    """
    hashed = position_hash(cx, cy)
    key = 0
    for bit in range(16):
        key |= ((hashed >> bit) & 1) << (15 - bit)
    return key


@dataclass
class Record:
    x_min: int = 4095
    x_max: int = 0
    y_min: int = 4095
    y_max: int = 0
    exponent: int = 0
    cells: int = 0
    halftone: int = 0
    edges: int = 0

    def is_empty(self):
        return self == Record()

    def pack(self):
        return (self.x_min | self.x_max << 12 | self.y_min << 24 | self.y_max << 36
                | self.exponent << 48 | self.cells << 52 | self.halftone << 66 | self.edges << 80)

    def add_cell(self, cx, cy, edges, halftone):
        self.x_min = min(self.x_min, cx)
        self.x_max = max(self.x_max, cx)
        self.y_min = min(self.y_min, cy)
        self.y_max = max(self.y_max, cy)
        if sample_key(cx, cy) & ((1 << self.exponent) - 1):
            return
        cells = self.cells + 1
        halftone_cells = self.halftone + (1 if halftone else 0)
        edge_pixels = self.edges + edges
        if cells >= CELL_LIMIT or edge_pixels >= EDGE_LIMIT:
            if self.exponent == MAX_EXPONENT:
                return
            cells >>= 1
            halftone_cells >>= 1
            edge_pixels >>= 1
            self.exponent += 1
        self.cells = cells
        self.halftone = halftone_cells
        self.edges = edge_pixels

    def merge(self, other):
        # The counts of the lower-exponent record are rounded up when the bits shifted out exceed the
        # top bits of the hash of the merged record's far corner, so that a small record adds its share
        # on average rather than nothing.
        threshold_hash = position_hash(other.x_max, other.y_max)
        self.x_min = min(self.x_min, other.x_min)
        self.x_max = max(self.x_max, other.x_max)
        self.y_min = min(self.y_min, other.y_min)
        self.y_max = max(self.y_max, other.y_max)
        exponent = max(self.exponent, other.exponent)

        def aligned(count, own_exponent):
            shift = exponent - own_exponent
            if shift == 0:
                return count
            dropped = count & ((1 << shift) - 1)
            return (count >> shift) + (1 if dropped > threshold_hash >> (16 - shift) else 0)

        cells = aligned(self.cells, self.exponent) + aligned(other.cells, other.exponent)
        halftone_cells = aligned(self.halftone, self.exponent) + aligned(other.halftone, other.exponent)
        edge_pixels = aligned(self.edges, self.exponent) + aligned(other.edges, other.exponent)
        if cells >= CELL_LIMIT or edge_pixels >= EDGE_LIMIT:
            if exponent == MAX_EXPONENT:
                cells = min(cells, CELL_LIMIT - 1)
                halftone_cells = min(halftone_cells, CELL_LIMIT - 1)
                edge_pixels = min(edge_pixels, EDGE_LIMIT - 1)
            else:
                cells >>= 1
                halftone_cells >>= 1
                edge_pixels >>= 1
                exponent += 1
        self.exponent = exponent
        self.cells = cells
        self.halftone = halftone_cells
        self.edges = edge_pixels


def classify(record, config):
    height = record.y_max - record.y_min + 1
    width = record.x_max - record.x_min + 1
    text_like = (height <= config.text_max_height and width <= config.text_max_width
                 and 64 * record.edges >= config.text_edge * record.cells)
    if text_like:
        return CLASS_TEXT
    if 256 * record.halftone >= config.halftone_share * record.cells:
        return CLASS_HALFTONE
    return CLASS_PHOTO


def record_beats(label, record, incomplete, page_end, config):
    header = (label | classify(record, config) << 9 | record.exponent << 11
              | int(incomplete) << 15 | int(page_end) << 16)
    packed = record.pack()
    words = [header, packed & 0xFFFFFFFF, packed >> 32 & 0xFFFFFFFF, packed >> 64 & 0xFFFFFFFF]
    return [(int(index == 3), word) for index, word in enumerate(words)]


@dataclass
class Closed:
    label: int
    record: Record
    incomplete: bool
    page_end: bool
    row: int                  # cell row whose pass closed it, -1 for the page-end pass
    serial: int               # allocation number of the root, for checks


# LABELER AND RESOLVER
class Labeler:
    def __init__(self, live_labels=512, trace=False):
        if not 2 <= live_labels <= 512:
            raise ValueError("LIVE_LABELS out of range")
        self.size = live_labels
        self.trace = trace
        self.overflow_cells = 0
        self.overflow_event = False
        self.serials = 0
        self.peak_live = 0
        self.start_page(16)

    def start_page(self, columns):
        size = self.size
        self.columns = columns
        self.live = [False] * size
        self.parent = [0] * size
        self.active = [False] * size
        self.incomplete = [False] * size
        self.held = [False] * size
        self.linked = [False] * size
        self.records = [Record() for _ in range(size)]
        self.stack_top = 0
        for label in range(size - 1, 0, -1):
            self.push(label)
        self.live_count = 0
        self.row_store = [BACKGROUND] * columns
        self.serial = [0] * size
        self.links = []                   # (child serial, parent serial) when traced
        self.cell_serials = {}            # (cx, cy) -> serial when traced

    # The free stack is threaded through the parent entries, as in the equivalence memory.
    def push(self, label):
        if self.live[label]:
            self.live_count -= 1
        self.live[label] = False
        self.parent[label] = self.stack_top
        self.active[label] = self.incomplete[label] = self.held[label] = self.linked[label] = False
        self.records[label] = Record()
        self.stack_top = label

    def pop(self):
        label = self.stack_top
        if label == 0:
            return None
        assert not self.live[label]
        self.stack_top = self.parent[label]
        self.live[label] = True
        self.parent[label] = label
        assert self.records[label].is_empty(), "recycled label with a stale record"
        self.serials += 1
        self.serial[label] = self.serials
        self.live_count += 1
        self.peak_live = max(self.peak_live, self.live_count)
        return label

    def find(self, label):
        while True:
            assert self.live[label], f"parent entry of free label {label} read"
            parent = self.parent[label]
            if parent == label:
                return label
            label = parent

    def label_row(self, cy, fg, edges, halftone):
        above = self.row_store
        columns = self.columns
        row = [BACKGROUND] * columns
        run = None
        for cx in range(columns):
            if not fg[cx]:
                run = None
                continue
            upper = (above[cx - 1] if cx > 0 else BACKGROUND,
                     above[cx],
                     above[cx + 1] if cx + 1 < columns else BACKGROUND)

            # run start
            if run is None:
                first = next((value for value in upper if value > 0), None)
                if first is not None:
                    run = self.find(first)
                else:
                    run = self.pop()
                    if run is None:
                        run = OVERFLOW
                        self.overflow_event = True

            if run == OVERFLOW:
                for value in upper:
                    if value > 0:
                        self.incomplete[self.find(value)] = True
                row[cx] = OVERFLOW
                self.overflow_cells += 1
                continue

            # merges
            merges = 0
            for value in upper:
                if value > 0:
                    root = self.find(value)
                    if root != run:
                        low, high = min(root, run), max(root, run)
                        self.parent[high] = low
                        self.linked[high] = True
                        if self.trace:
                            self.links.append((self.serial[high], self.serial[low]))
                        run = low
                        merges += 1
            assert merges <= 1

            if OVERFLOW in upper:
                self.incomplete[run] = True
            row[cx] = run
            self.active[run] = True
            self.records[run].add_cell(cx, cy, int(edges[cx]), bool(halftone[cx]))
            if self.trace:
                self.cell_serials[(cx, cy)] = self.serial[run]
        self.row_store = row

    def resolve_row(self, cy, config):
        closed = []

        # descending pass
        for label in range(self.size - 1, 0, -1):
            if not self.live[label]:
                continue
            parent = self.parent[label]
            if (self.active[label] or self.held[label]) and parent != label:
                self.held[parent] = True
            if self.linked[label]:
                self.records[parent].merge(self.records[label])
                self.records[label] = Record()
                self.active[parent] |= self.active[label]
                self.incomplete[parent] |= self.incomplete[label]
                self.linked[label] = False

        # ascending pass
        for label in range(1, self.size):
            if not self.live[label]:
                continue
            held = self.active[label] or self.held[label]
            parent = self.parent[label]
            if parent == label and held:
                self.active[label] = self.held[label] = False
            elif parent == label:
                closed.append(Closed(label, self.records[label], self.incomplete[label], False, cy,
                                     self.serial[label]))
                self.push(label)
            elif held:
                assert self.live[parent]
                root = self.parent[parent]
                assert self.live[root] and self.parent[root] == root
                self.parent[label] = root
                self.active[label] = self.incomplete[label] = self.held[label] = False
            else:
                self.push(label)
        return closed

    def end_page(self):
        closed = []
        for label in range(1, self.size):
            if self.live[label] and self.parent[label] == label:
                closed.append(Closed(label, self.records[label], self.incomplete[label], True, -1,
                                     self.serial[label]))
        self.start_page(self.columns)
        return closed


# PAGE PROCESSING
def pixel_features(pixels, valid, level, config):
    values = pixels.astype(np.int32)
    fg = ((level - values) > config.fg_threshold) & valid
    edge = np.zeros_like(fg)
    edge[1:] = (np.abs(values[1:] - values[:-1]) > config.edge_threshold) & valid[1:]
    transition = np.zeros_like(fg)
    transition[1:] = (fg[1:] != fg[:-1]) & valid[1:]
    return fg, edge, transition


def histogram_mode(counts):
    return int(np.argmax(counts))


@dataclass
class Line:
    pixels: np.ndarray      # W pixels, pads included
    beats: int              # beats received, at most W/2


@dataclass
class PageResult:
    config: Config
    width: int
    height: int
    cut: bool
    levels: list            # background level of each band
    records: list           # Closed, in leaving order
    tags: np.ndarray        # voted tags, block rows x block columns
    raw_tags: np.ndarray
    cells: list             # (fg, edges, halftone) of every cell row


def process_page(config, lines, labeler, cut=False):
    width = config.page_width()
    height = len(lines)
    band = config.band_lines or 1
    columns = width // 2
    rows = (height + 1) // 2

    # background and pixel features
    levels = []
    histograms = []
    fg = np.zeros((height, width), bool)
    edge = np.zeros((height, width), bool)
    transition = np.zeros((height, width), bool)
    for y, line in enumerate(lines):
        b = y // band
        if b == len(levels):
            if b < 2:
                levels.append(config.background_init)
            elif histograms[b - 2].sum() > 0:
                levels.append(histogram_mode(histograms[b - 2]))
            else:
                levels.append(levels[b - 1])
            histograms.append(np.zeros(256, np.int64))
        valid = np.arange(width) < 2 * line.beats
        histograms[b] += np.bincount(line.pixels[0:2 * line.beats:2], minlength=256)
        fg[y], edge[y], transition[y] = pixel_features(line.pixels, valid, levels[b], config)

    # cells and labeling
    labeler.start_page(columns)
    closed = []
    cells = []
    for cy in range(rows):
        pair = slice(2 * cy, min(2 * cy + 2, height))
        cell_fg = fg[pair].reshape(-1, columns, 2).any(axis=(0, 2))
        cell_edges = edge[pair].reshape(-1, columns, 2).sum(axis=(0, 2))
        cell_transitions = transition[pair].reshape(-1, columns, 2).sum(axis=(0, 2))
        cell_halftone = cell_fg & (cell_transitions >= config.halftone_transitions)
        labeler.label_row(cy, cell_fg, cell_edges, cell_halftone)
        cells.append((cell_fg, cell_edges, cell_halftone))
        closed += labeler.resolve_row(cy, config)
    closed += labeler.end_page()

    # block tags
    block_rows = (height + 15) // 16
    block_columns = (width + 15) // 16
    raw = np.zeros((block_rows, block_columns), np.int64)
    for by in range(block_rows):
        for bx in range(block_columns):
            area = (slice(16 * by, min(16 * by + 16, height)), slice(16 * bx, min(16 * bx + 16, width)))
            count = fg[area].size
            fg_count = int(fg[area].sum())
            edge_count = int(edge[area].sum())
            transition_count = int(transition[area].sum())
            if 256 * fg_count < config.tag_background * count:
                raw[by, bx] = CLASS_BACKGROUND
            elif 256 * transition_count >= config.tag_halftone * count:
                raw[by, bx] = CLASS_HALFTONE
            elif 256 * edge_count >= config.tag_text * count:
                raw[by, bx] = CLASS_TEXT
            else:
                raw[by, bx] = CLASS_PHOTO
    voted = vote(raw)
    return PageResult(config, width, height, cut, levels, closed, voted, raw, cells)


def vote(raw):
    rows, columns = raw.shape
    voted = raw.copy()
    for by in range(rows):
        for bx in range(columns):
            votes = np.bincount(raw[max(by - 1, 0):by + 2, max(bx - 1, 0):bx + 2].ravel(), minlength=4)
            best = int(np.argmax(votes))
            if (votes == votes[best]).sum() == 1:
                voted[by, bx] = best
    return voted


def tag_beats(tags):
    beats = []
    rows, columns = tags.shape
    per_row = (columns + 15) // 16
    for by in range(rows):
        for k in range(per_row):
            word = 0
            for i in range(16):
                if 16 * k + i < columns:
                    word |= int(tags[by, 16 * k + i]) << 2 * i
            beats.append((int(k == per_row - 1), word))
    return beats


# STREAM FRAMING
@dataclass
class Result:
    records: list = field(default_factory=list)      # (tlast, data) beats
    tags: list = field(default_factory=list)         # (tlast, data) beats
    pages: list = field(default_factory=list)        # PageResult
    errors: int = 0
    overflow_cells: int = 0
    beats: int = 0
    labeler: object = None

    @property
    def page_count(self):
        return len(self.pages)

    @property
    def last_level(self):
        return self.pages[-1].levels[-1] if self.pages else 0


def beat(data=0, first_line=False, first_page=False, last=False):
    return int(last) << 18 | int(first_line) << 17 | int(first_page) << 16 | data & 0xFFFF


def run(beats, config=Config(), live_labels=512, later_config=None, trace=False):
    """Run a beat stream; later_config, when given, applies from the second page on."""
    result = Result(beats=len(beats))
    labeler = Labeler(live_labels, trace)
    result.labeler = labeler
    state = {"config": None, "lines": None, "beats": 0, "open": False, "long": False, "pixels": None,
             "started": 0}

    def start_page():
        page_config = config if state["started"] == 0 else (later_config or config)
        state["started"] += 1
        state["config"] = page_config
        state["lines"] = []
        state["height"] = page_config.page_height()

    def end_page(cut):
        page = process_page(state["config"], state["lines"], labeler, cut)
        result.pages.append(page)
        for closed in page.records:
            result.records += record_beats(closed.label, closed.record, closed.incomplete, closed.page_end,
                                           page.config)
        result.tags += tag_beats(page.tags)
        state["lines"] = None

    for word in beats:
        last = word >> 18 & 1
        user = word >> 16 & 3
        data = word & 0xFFFF
        if state["lines"] is None:
            if not user & 1:
                result.errors |= 1 << ERR_OUTSIDE_PAGE
                continue
            start_page()
            state["open"] = False
        if not state["open"]:
            if user & 1 and state["lines"]:
                result.errors |= 1 << ERR_PAGE_CUT
                end_page(cut=True)
                start_page()
            elif not user & 3:
                result.errors |= 1 << ERR_LINE_START
            width = state["config"].page_width()
            state["pixels"] = np.zeros(width, np.uint8)
            state["beats"] = 0
            state["open"] = True
            state["long"] = False
        if state["beats"] < len(state["pixels"]) // 2:
            j = state["beats"]
            state["pixels"][2 * j] = data & 0xFF
            state["pixels"][2 * j + 1] = data >> 8
            state["beats"] += 1
        elif not state["long"]:
            result.errors |= 1 << ERR_LONG_LINE
            state["long"] = True
        if last:
            if state["beats"] < len(state["pixels"]) // 2:
                result.errors |= 1 << ERR_SHORT_LINE
            state["lines"].append(Line(state["pixels"], state["beats"]))
            state["open"] = False
            if len(state["lines"]) == state["height"]:
                end_page(cut=False)
    if state["lines"] is not None:
        raise ValueError("stream ends inside a page")

    if labeler.overflow_event:
        result.errors |= 1 << ERR_LABEL_OVERFLOW
    result.overflow_cells = labeler.overflow_cells
    return result
