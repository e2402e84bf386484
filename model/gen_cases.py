import argparse
import pathlib
import sys
from dataclasses import replace

import numpy as np

import ccl_check
import seg_model
from seg_model import Config, beat

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
PAPER = 238


# PIXEL STREAMS
def page_beats(image, beats_per_line=None, first_page=True):
    """Beats of one page image, one line after the other, with the usual framing."""
    height, width = image.shape
    words = []
    for y in range(height):
        count = beats_per_line[y] if beats_per_line is not None else width // 2
        for j in range(count):
            data = int(image[y, 2 * j]) | int(image[y, 2 * j + 1]) << 8 if 2 * j + 1 < width else 0
            words.append(beat(data, first_line=j == 0, first_page=first_page and y == 0 and j == 0,
                              last=j == count - 1))
    return words


def paper(rng, height, width, level=PAPER, noise=3):
    return np.clip(level + rng.integers(-noise, noise + 1, (height, width)), 0, 255).astype(np.uint8)


def cells_to_pixels(rng, cells, dark=30, level=PAPER, partial=True):
    """Each foreground cell darkens one to four of its pixels."""
    rows, columns = cells.shape
    image = paper(rng, 2 * rows, 2 * columns, level)
    for cy, cx in zip(*np.nonzero(cells)):
        count = int(rng.integers(1, 5)) if partial else 4
        for index in rng.permutation(4)[:count]:
            image[2 * cy + index // 2, 2 * cx + index % 2] = dark + int(rng.integers(0, 20))
    return image


# CONTENT
def draw_line(image, x0, y0, x1, y1, value, thickness=2):
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        x = round(x0 + (x1 - x0) * step / steps)
        y = round(y0 + (y1 - y0) * step / steps)
        image[max(y, 0):y + thickness, max(x, 0):x + thickness] = value


def glyph(rng, height, width):
    """A letter-like mark of one to three strokes."""
    cell = np.zeros((height, width), bool)
    shape = rng.integers(0, 6)
    h, w = height - 2, width - 2
    strokes = {
        0: [(0, 0, 0, h), (0, h, w, h)],                    # L
        1: [(0, 0, w, 0), (w // 2, 0, w // 2, h)],          # T
        2: [(0, h, w // 2, 0), (w // 2, 0, w, h), (w // 4, h // 2, 3 * w // 4, h // 2)],
        3: [(0, 0, 0, h), (w, 0, w, h), (0, h // 2, w, h // 2)],
        4: [(0, 0, w, h)],                                  # slash
        5: [(0, 0, w, 0), (w, 0, w, h), (w, h, 0, h), (0, h, 0, 0)],
    }[int(shape)]
    for x0, y0, x1, y1 in strokes:
        draw_line(cell, x0, y0, x1, y1, True)
    if rng.random() < 0.3:
        cell[:, :] &= rng.random(cell.shape) < 0.95
    return cell


def text_block(rng, image, top, left, right, size=12, pitch=14, dark=25):
    x = left
    while x + size <= right:
        if rng.random() < 0.15:
            x += pitch
            continue
        height = int(rng.integers(size - 4, size + 1))
        width = int(rng.integers(5, size - 3))
        mark = glyph(rng, height, width)
        y = top + size - height
        area = image[y:y + height, x:x + width]
        area[mark] = dark + rng.integers(0, 30, int(mark.sum()))
        x += pitch + int(rng.integers(-2, 3))


def dot_screen(image, top, left, height, width, period=6.0, angle=45, radius=1.2, dark=20):
    ys, xs = np.mgrid[top:top + height, left:left + width]
    theta = np.deg2rad(angle)
    u = (xs * np.cos(theta) + ys * np.sin(theta)) / period
    v = (-xs * np.sin(theta) + ys * np.cos(theta)) / period
    distance = np.hypot(u - np.round(u), v - np.round(v)) * period
    area = image[top:top + height, left:left + width]
    area[distance <= radius] = dark


def soft_screen(image, top, left, height, width, low=182, high=197, period=3):
    """Luminance just either side of the foreground threshold: transitions without edges."""
    ys, xs = np.mgrid[top:top + height, left:left + width]
    dots = ((xs % period) == 0) | ((ys + xs // period) % period == 0)
    image[top:top + height, left:left + width] = np.where(dots, high, low)


def photo(rng, image, top, left, height, width, low=60, high=150):
    ys, xs = np.mgrid[0:height, 0:width]
    shade = low + (high - low) * (0.5 + 0.5 * np.sin(xs / 37.0 + ys / 23.0))
    shade += rng.normal(0, 3, shade.shape)
    image[top:top + height, left:left + width] = np.clip(shade, 0, 255).astype(np.uint8)


# CASE FILES
def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


MISMATCHES = []


def write_case(name, summary, config, beats, pitch=0, later_config=None, live_labels=512):
    result = seg_model.run(beats, config, live_labels, later_config)
    files = {
        "regs.hex": hex_lines([address << 32 | data for address, data in seg_model.register_writes(config)], 10),
        "beats.hex": hex_lines(beats, 5),
        "rec.hex": hex_lines([last << 32 | data for last, data in result.records], 9),
        "tag.hex": hex_lines([last << 32 | data for last, data in result.tags], 9),
        "meta.hex": hex_lines([len(beats), len(result.records), len(result.tags), result.page_count,
                               result.overflow_cells, result.errors, result.last_level, pitch, live_labels,
                               config.page_width() // 2, 0], 8),
        "levels.hex": hex_lines([level for page in result.pages for level in page.levels], 2),
        "README": f"Generated by model/gen_cases.py ({name}): {summary}\n",
    }
    if later_config is not None:
        files["regs_next.hex"] = hex_lines(
            [address << 32 | data for address, data in seg_model.register_writes(later_config)], 10)
    folder = CASES / name

    # Compare only, for a check that the committed cases match the model.
    if CHECK_ONLY:
        present = {path.name for path in folder.glob("*")} if folder.exists() else set()
        for file_name in sorted(present | set(files)):
            path = folder / file_name
            if file_name not in files or not path.exists() or path.read_text() != files[file_name]:
                MISMATCHES.append(f"{name}/{file_name}")
        return result

    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*"):
        if stale.name not in files:
            stale.unlink()
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    peak = result.labeler.peak_live
    levels = sorted({level for page in result.pages for level in page.levels})
    print(f"{name:12s} beats {len(beats):7d} records {len(result.records) // 4:5d} tags {len(result.tags):5d} "
          f"pages {result.page_count} errors {result.errors:02x} overflow {result.overflow_cells} "
          f"peak live {peak} levels {levels}")
    return result


# CASES
def case_workload():
    rng = np.random.default_rng(101)
    width, height = 5120, 32
    image = paper(rng, height, width)
    text_block(rng, image, 2, 8, 1500)
    text_block(rng, image, 18, 8, 1500)
    dot_screen(image, 0, 1536, height, 1024, period=6.0, angle=45, radius=1.3)
    photo(rng, image, 0, 2600, 32, 400)
    photo(rng, image, 4, 3072, 22, 300, low=40, high=120)
    text_block(rng, image, 3, 3400, 5100, size=10, pitch=12)
    text_block(rng, image, 17, 3400, 4500, size=13, pitch=15)
    dot_screen(image, 16, 4560, 16, 540, period=5.0, angle=15, radius=1.0)
    soft_screen(image, 2, 4580, 12, 400)
    soft_screen(image, 6, 1200, 20, 250, period=4)
    config = Config(width=width, height=height, band_lines=8)
    write_case("workload", "one 5120 x 32 page of text, halftone and photo content at the full-width pitch",
               config, page_beats(image), pitch=3584)


def case_pages():
    rng = np.random.default_rng(202)
    pages = []
    for index, (width, height) in enumerate(((146, 37), (202, 45), (202, 45))):
        level = 236 - 12 * index
        image = paper(rng, height, width, level, noise=1)
        for band in range(0, height, 3):
            image[band:band + 3] = np.clip(image[band:band + 3].astype(int) - band // 3 * 4 + 8, 0, 255)
        text_block(rng, image, 2, 3, width - 20, size=10, pitch=13)
        dot_screen(image, 16, 10, min(14, height - 16), width - 30, period=5.0, radius=1.1)
        image[height - 6:height, width - 40:width - 5] = 70
        image[:, width - 1] = 20
        pages.append(image)
    first = Config(width=146, height=37, band_lines=3, background_init=226)
    later = Config(width=202, height=45, band_lines=3, background_init=232, tag_text=16)
    beats = page_beats(pages[0]) + page_beats(pages[1]) + page_beats(pages[2])
    write_case("pages", "a 146 x 37 page, then two 202 x 45 pages on the configuration of regs_next.hex, "
               "three-line bands on shading paper", first, beats, later_config=later)

    rng = np.random.default_rng(203)
    beats = []
    for index in range(6):
        line = paper(rng, 1, 16, 240 - 5 * index)
        line[0, int(rng.integers(0, 12)):][:4] = 30 + 20 * index
        beats += page_beats(line)
    write_case("pages_tiny", "six 16 x 1 pages back to back", Config(width=16, height=1, band_lines=1), beats)


def case_page_turn():
    rng = np.random.default_rng(212)
    width, height = 128, 24
    white, tinted = 240, 180

    # Page 1 on white paper: a dark border along the bottom cell row, and a separate blob right
    # of it that also reaches the bottom edge.
    first = paper(rng, height, width, white)
    text_block(rng, first, 2, 4, width - 8, size=10, pitch=12)
    text_block(rng, first, 12, 4, width - 8, size=9, pitch=11)
    first[height - 2:, 0:96] = 40
    first[height - 5:, 104:120] = 50

    # Page 2 on tinted paper, six bands tall: a blob in its first cell row under the border,
    # nothing under the blob.
    second = paper(rng, height, width, tinted)
    second[0:2, 20:40] = 35 + rng.integers(0, 30, (2, 20))
    text_block(rng, second, 4, 4, width - 8, size=10, pitch=12)
    text_block(rng, second, 14, 4, width - 8, size=9, pitch=11)

    # Page 3 on tinted paper, cut after seven lines, with a bar and a dot in the first line of
    # its last cell row, which is never paired.
    third = paper(rng, height, width, tinted)
    text_block(rng, third, 0, 4, 60, size=9, pitch=11)
    third[6, 10:90] = 30
    third[6, 100:101] = 30

    # Page 4 on white paper, with cells in its first cell row under the cut page's bar.
    fourth = paper(rng, height, width, white)
    fourth[0, 0:2] = 30
    fourth[0:3, 16:60] = 45 + rng.integers(0, 30, (3, 44))
    fourth[1, 96:104] = 45
    text_block(rng, fourth, 8, 4, width - 8, size=10, pitch=12)
    beats = page_beats(first) + page_beats(second) + page_beats(third[:7]) + page_beats(fourth)
    config = Config(width=width, height=height, band_lines=4, background_init=tinted, fg_threshold=40)
    write_case("page_turn", f"four {width} x {height} pages back to back, white and tinted paper on one starting "
               "background level: a border and a blob in the last cell row followed by a blob under the border, "
               "and a page cut after seven lines with cells in its last line followed by cells at the top",
               config, beats)


def case_odd_pages():
    rng = np.random.default_rng(222)
    width = 5120
    heights = (17, 5, 5, 5)
    beats = []
    for index, height in enumerate(heights):
        # Content is drawn on a taller sheet and cut at the page's last line, so that marks, screens
        # and a photo run into the unpaired last line, which also holds a row of dots.
        sheet = paper(rng, 24, width)
        text_block(rng, sheet, 1, 8, 2000, size=12, pitch=14)
        text_block(rng, sheet, 11, 8, 2000, size=10, pitch=12)
        dot_screen(sheet, 0, 2048, 24, 900, period=6.0, angle=45, radius=1.3)
        photo(rng, sheet, 2, 3000, 22, 500)
        soft_screen(sheet, 0, 3560, 24, 500)
        image = sheet[:height].copy()
        image[height - 1, 4100:5100:12] = 30 + 10 * index
        image[height - 1, 8:2000:48] = 40
        beats += page_beats(image)
    first = Config(width=width, height=heights[0], band_lines=4)
    later = Config(width=width, height=heights[1], band_lines=2, background_init=236)
    write_case("odd_pages", "a 5120 x 17 page, then three 5120 x 5 pages on the configuration of regs_next.hex, "
               "at the full-width pitch, with marks in every page's unpaired last line", first, beats,
               pitch=3584, later_config=later)


def case_shapes():
    rng = np.random.default_rng(303)
    images = ccl_check.adversarial_images(np.random.default_rng(7))
    names = ["staircase rising", "staircase falling", "spiral", "spiral small", "nested U", "nested U joined",
             "comb up", "comb down", "comb wide", "R1", "R1 A.B.C.B", "R1 mirrored", "R1 A.B.C.B mirrored",
             "arms and bars 0", "arms and bars 1"]
    rows, columns = 32, 40
    beats = []
    for name in names:
        cells = np.zeros((rows, columns), bool)
        shape = images[name][:rows, :columns]
        cells[:shape.shape[0], :shape.shape[1]] = shape
        beats += page_beats(cells_to_pixels(rng, cells))
    config = Config(width=2 * columns, height=2 * rows, band_lines=16)
    write_case("shapes", "one 80 x 64 page per shape: " + ", ".join(names), config, beats)


def case_path_compress():
    rng = np.random.default_rng(313)
    rows, columns = 8, 64
    beats = []
    for start in (40, 30, 24):
        cells = np.zeros((rows, columns), bool)

        # An arch takes label 2 and a run between its legs label 3, which row 2 links under 2.
        # Row 3 links 2 under the pillar's label 1 on the left, then takes new labels until that
        # write has left the labeler's log, so label 3 is read with a two-step path and its
        # entry is pointed straight at 1. A second run reads 3 again, and row 6 takes labels
        # through the free stack, past any entry written by mistake.
        cells[0:4, 0:2] = True
        cells[0, 5:start + 13] = True
        cells[1:3, 5:7] = True
        cells[1:3, start + 11:start + 13] = True
        cells[2, start:start + 11] = True
        cells[3, 0:5] = True
        cells[3, 9:start - 2:3] = True
        cells[3, start:start + 3] = True
        cells[3, start + 6:start + 9] = True
        cells[4, start + 1] = True
        cells[6, 0:columns:3] = True
        beats += page_beats(cells_to_pixels(rng, cells, partial=False))
    config = Config(width=2 * columns, height=2 * rows, band_lines=16)
    write_case("path_compress", "three 128 x 16 pages where an upper label is found two links from its root "
               "and read again after its entry has been pointed at the root", config, beats)


def case_framing():
    rng = np.random.default_rng(404)
    config = Config(width=64, height=12, band_lines=4)
    half = 32

    def line(image, y, count=half, first_line=True, first_page=False, last=True, user_inside=False):
        row = image[y % image.shape[0]]
        words = []
        for j in range(count):
            data = int(row[2 * j % 64]) | int(row[(2 * j + 1) % 64]) << 8
            line_mark = first_line and j == 0 or user_inside and j == 5
            page_mark = first_page and j == 0 or user_inside and j == 7
            words.append(beat(data, first_line=line_mark, first_page=page_mark, last=last and j == count - 1))
        return words

    image = paper(rng, 12, 64)
    text_block(rng, image, 1, 2, 60, size=10, pitch=12)
    image[6:12, 10:50] = 60
    beats = []

    # beats outside a page
    beats += [beat(0x1010), beat(0x2020, first_line=True), beat(0x3030, last=True)]

    # first page, cut after seven lines
    beats += line(image, 0, first_page=True)
    beats += line(image, 1, count=20)                               # short line
    beats += line(image, 2, count=40, user_inside=True)             # long line, tuser inside ignored
    beats += line(image, 3, first_line=False)                       # missing line start
    beats += line(image, 4, last=False) + line(image, 5, first_line=False, count=6)   # missing tlast
    beats += line(image, 6, count=1)                                # one-beat line
    beats += line(image, 7)

    # second page, complete
    for y in range(12):
        beats += line(image, y + 3, first_page=y == 0)

    # outside again, then a one-line page cut by a full page
    beats += [beat(0x4444), beat(0x5555, last=True)]
    beats += line(image, 2, first_page=True)
    for y in range(12):
        beats += line(image, y, first_page=y == 0, count=half if y != 11 else 33)
    write_case("framing", "short, long and one-beat lines, a missing line start and tlast, pages cut by a new "
               "page start, beats outside a page", config, beats)


def case_exhaust():
    rng = np.random.default_rng(505)
    columns, rows = 1100, 18
    cells = np.zeros((rows, columns), bool)

    # first wave: 550 bars, the last 39 overflow and a bar joins labeled and overflow ones
    cells[0:4, 0::2] = True
    cells[4, 900:1000] = True
    cells[4:6, 900::2] = True

    # U with an overflow top bar: legs get fresh labels two rows down
    cells[2, 1040:1060] = True
    cells[3:9, 1040] = True
    cells[3:9, 1059] = True

    # recycling right after the bars close
    cells[5:7, 3:600:6] = True
    cells[7, 10:14] = True

    # second wave on odd columns with one record spanning overflow rows
    cells[10:14, 1::2] = True
    cells[14, 1:41] = True
    cells[15:17, 1:1100:50] = True
    image = cells_to_pixels(rng, cells, partial=False)
    config = Config(width=2 * columns, height=2 * rows, band_lines=64)
    write_case("exhaust", "over 511 live components at once, overflow runs, incomplete records and labels "
               "recycled in the next rows", config, page_beats(image))


def cell_pattern(rows):
    return np.array([[mark == "#" for mark in row] for row in rows])


def case_exhaust_upper():
    rng = np.random.default_rng(515)
    rows = 4

    # Row 2 has one free label, which its first run takes. Each block gives rows 0 to 2: live
    # components, then overflow runs that pass under them and labeled runs that take them up
    # again a few cells on.
    blocks = [
        ("...", "...", ".#."),                                        # takes the label freed below
        ("....######..", "....######..", "#####.##...."),             # upper-right, then upper
        ("....####..", "....####..", "####.###.."),                   # upper-right only
        ("...##.##########..", "...##.##.......#..", "######......#.##.."),   # two roots at one cell
        ("...##...##...", "...########..", "#####.....##."),           # two marks joined in row 1
        ("....#####", "....#####", "#####..##"),                      # two-cell gap
        ("....######################", "....######################", "######...............###.."),
    ]
    patterns = np.concatenate([np.pad(cell_pattern(block), ((0, 0), (0, 2))) for block in blocks], axis=1)
    width = patterns.shape[1]

    # bars take every label that the blocks leave after row 1, less the one for the first block
    labeler = seg_model.Labeler()
    labeler.start_page(width)
    for cy in range(2):
        labeler.label_row(cy, patterns[cy], np.zeros(width, int), np.zeros(width, bool))
        labeler.resolve_row(cy, Config())
    bars = 511 - labeler.live_count - 1
    columns = 2 * bars + 1 + width + 1
    cells = np.zeros((rows, columns), bool)
    cells[0:3, 0:2 * bars:2] = True
    cells[0:3, 2 * bars + 1:2 * bars + 1 + width] = patterns
    image = cells_to_pixels(rng, cells, partial=False)
    config = Config(width=2 * columns, height=2 * rows, band_lines=64)
    write_case("exhaust_upper", "overflow runs under live components at upper-left, upper and upper-right, "
               "and labeled runs that take those components again in the same row", config, page_beats(image))


def case_exhaust_chain():
    rng = np.random.default_rng(525)
    columns, rows = 1028, 8
    cells = np.zeros((rows, columns), bool)

    # Row 0 gives labels 1 to 511 in order and then overflows. Label 511 turns incomplete in
    # row 1, beside the overflow cells.
    cells[0:6, 0:1020:2] = True
    cells[1:6, 1000] = False
    cells[1:6, 1004] = False
    cells[0:6, 1022] = True
    cells[0, 1024:1026] = True
    cells[1, 1023] = True

    # Labels 501 and 503 close after row 1 and come back in row 2, 503 left of label 511 and
    # 501 right of it. Row 3 links 511 under 503 and then 503 under 501, so the descending
    # pass must carry the incomplete flag from 511 through 503, whose word it reads a few
    # cycles after the pass starts.
    cells[2, 1020] = True
    cells[2, 1026] = True
    cells[3:5, 1020:1027] = True
    image = cells_to_pixels(rng, cells, partial=False)
    config = Config(width=2 * columns, height=2 * rows, band_lines=64)
    write_case("exhaust_chain", "labels recycled in reverse order after exhaustion, linked in a chain of two "
               "in one row so that an incomplete flag passes through a linked label", config,
               page_beats(image))


def case_exhaust_pair():
    rng = np.random.default_rng(535)
    columns, rows = 1036, 5
    cells = np.zeros((rows, columns), bool)

    # Row 0 gives labels 1 to 511 in order. Labels 100 and 356 close after row 1, so row 2 takes
    # 356 and then 100 for two cells two columns apart, which fill the table again.
    cells[0:4, 0:1022:2] = True
    cells[1:4, 198] = False
    cells[1:4, 710] = False
    cells[2, 1030] = True
    cells[2, 1032] = True

    # An overflow run under both: 356 is upper-left of the cell whose upper-right is 100, and the
    # two labels differ only in bit 8, so both must be flagged incomplete.
    cells[3, 1028:1034] = True
    image = cells_to_pixels(rng, cells, partial=False)
    config = Config(width=2 * columns, height=2 * rows, band_lines=64)
    write_case("exhaust_pair", "an overflow run under labels 356 and 100, one at upper-left and the other at "
               "upper-right of one cell", config, page_beats(image))


def case_exhaust_close():
    rng = np.random.default_rng(545)
    columns, rows = 1040, 7
    cells = np.zeros((rows, columns), bool)

    # Row 0 gives labels 1 to 510 to bars and 511 to a short bar R, which ends in row 1.
    cells[0:5, 0:1020:2] = True
    cells[0:2, 1030] = True

    # An overflow run starts in row 2 with nothing labeled above, and its eighth cell has R at
    # upper-right. R has no other cell in that row, so it closes in that pass, and the part
    # below the run takes R's label again.
    cells[2, 1022:1030] = True
    cells[3:6, 1022:1026] = True
    image = cells_to_pixels(rng, cells, partial=False)
    config = Config(width=2 * columns, height=2 * rows, band_lines=64)
    write_case("exhaust_close", "an overflow run that reaches a live component with no other cell in its row, "
               "which closes incomplete, and the part below the run under the recycled label", config,
               page_beats(image))


def case_big():
    rng = np.random.default_rng(606)
    width, height = 1024, 272
    image = paper(rng, height, width)
    photo(rng, image, 4, 4, height - 8, width - 8, low=80, high=170)
    for index in range(25):
        top = int(rng.integers(4, height - 52))
        left = int(rng.integers(4, width - 100))
        soft_screen(image, top, left, 48, 96)
    config = Config(width=width, height=height, band_lines=255)
    write_case("big", "one component of about 67,000 cells with about 7% halftone cells, counted at "
               "exponent 3", config, page_beats(image))


def case_merge():
    rng = np.random.default_rng(611)
    columns, rows = 512, 154
    arm_rows = 150
    small, large, right = 145, 235, 112
    large_left = small + 1
    right_left = large_left + large + 1
    cells = np.zeros((rows, columns), bool)

    # A small left arm (label 1, exponent 1) takes a large middle arm (label 2, exponent 2) at its
    # first bar, so the child has the larger exponent. The joined part (exponent 2) then takes the
    # right arm (label 3, exponent 1) at a second bar, and the aligned sum passes 16,383 cells.
    cells[0:arm_rows, 0:small] = True
    cells[0:arm_rows, large_left:large_left + large] = True
    cells[0:rows - 1, right_left:right_left + right] = True
    cells[arm_rows, 0:large_left + large] = True
    cells[arm_rows:rows - 1, large_left + large - 1] = True
    cells[rows - 1, large_left + large - 1:right_left + right] = True
    image = cells_to_pixels(rng, cells)
    config = Config(width=2 * columns, height=2 * rows, band_lines=255)
    write_case("merge", "three arms of 16,000 to 36,000 cells joined by two bars, merged at exponents 1 "
               "and 2 in both orders, the second sum over the cell limit", config, page_beats(image))


def case_merge_pieces():
    rng = np.random.default_rng(616)
    columns, block_rows, joins = 256, 66, 20
    rows = block_rows + 2 * joins + 1
    dark, light = 30, PAPER
    image = paper(rng, 2 * rows, 2 * columns)

    # A solid block of 16,896 cells reaches exponent 1, and bars carry it down at cx = 4m+3.
    image[0:2 * block_rows, :] = dark + rng.integers(0, 10, (2 * block_rows, 2 * columns))
    bars = np.zeros(2 * columns, bool)
    bars[6::8] = True
    bars[7::8] = True
    image[2 * block_rows:, bars] = dark

    # In every other row a run from cx = 4m+1 to 4m+3 starts with nothing labeled above, so its
    # first cell is counted in a record of its own, which the pass merges into the block's at
    # exponent 0. Its first two cells alternate dark and light pixels, a pixel apart on the two
    # lines, so the first cell is halftone with three edges and every count has a remainder.
    for join in range(joins):
        y = 2 * (block_rows + 1 + 2 * join)
        for m in range(columns // 4):
            x = 8 * m + 2
            image[y, x:x + 4] = [dark, light, dark, light]
            image[y + 1, x:x + 4] = [light, dark, light, dark]
    config = Config(width=2 * columns, height=2 * rows, band_lines=255)
    write_case("merge_pieces", f"a block at exponent 1 joined by {joins * columns // 4} halftone pieces of one cell "
               "each, whose records are merged into it at exponent 0", config, page_beats(image))


def case_many():
    rng = np.random.default_rng(707)
    columns, rows = 1024, 10
    cells = np.zeros((rows, columns), bool)
    for top in (1, 4, 7):
        for left in range(int(top % 2), columns - 1, 3):
            cells[top:top + 2, left:left + 2] = True
    image = cells_to_pixels(rng, cells)
    config = Config(width=2 * columns, height=2 * rows, band_lines=64)
    write_case("many", "three rows of 2 x 2-cell marks, each closing about 340 components in one cell row",
               config, page_beats(image))


def case_pass_wait():
    rng = np.random.default_rng(717)
    columns, rows = 64, 24
    cells = np.zeros((rows, columns), bool)

    # Six bars, each taking a fresh mark into its component every third row, two bars to a phase,
    # so every row from row 2 on leaves two merges for its pass.
    for group in range(6):
        bar = 2 + 8 * group
        cells[:, bar] = True
        for row in range(group % 3, rows - 1, 3):
            cells[row, bar + 4] = True
            cells[row + 1, bar:bar + 5] = True

    # one dot a row, each closing in the next row's pass
    for row in range(rows):
        cells[row, 56 + 3 * (row % 2)] = True
    image = cells_to_pixels(rng, cells)
    config = Config(width=2 * columns, height=2 * rows, band_lines=8)
    write_case("pass_wait", "a 128 x 48 page where every pass merges two labels and closes one dot",
               config, page_beats(image))


def case_labeler_lag():
    rng = np.random.default_rng(727)
    columns, depth, dots = 1024, 10, 16
    spread = 4 * depth + 2
    sets = (columns - 2 - 3 * dots) // spread
    top = 3
    row = top + 2 * depth                     # the row whose searches stall
    rows = row + 4
    cells = np.zeros((rows, columns), bool)

    # A comb in rows 0 and 1 links its teeth under label 1, and the pass frees them without a
    # record, so the free stack then hands out labels in descending order.
    teeth = sets * depth + dots + 4
    cells[0, 0:2 * teeth:2] = True
    cells[1, 0:2 * teeth] = True
    cells[1:row, 0] = True

    # Nested arches, the outer ones taken first and so with the higher labels. The run under
    # each set links every arch under the next one in, so the right legs are read back along
    # chains of up to depth - 1 links.
    for group in range(sets):
        left = 2 + group * spread
        for arch in range(depth):
            x0 = left + 2 * arch
            x1 = left + 4 * depth - 2 - 2 * arch
            y = top + 2 * arch
            cells[y, x0:x1 + 1] = True
            cells[y:row, x0] = True
            cells[y:row, x1] = True
        cells[row, left:left + 4 * depth - 1] = True

    # dots that close in the pass before that row, to fill the stopped record output
    cells[row - 2, columns - 2 * dots - 1:columns - 1:2] = True
    image = cells_to_pixels(rng, cells, partial=False)
    config = Config(width=2 * columns, height=2 * rows, band_lines=64)
    write_case("labeler_lag", f"a {2 * columns} x {2 * rows} page whose cell row {row} reads the right legs of "
               f"{sets} sets of {depth} nested arches along chains of up to {depth - 1} links, after a pass "
               f"that closes {dots} dots", config, page_beats(image), pitch=1434)


def case_shortlines():
    rng = np.random.default_rng(808)
    pages = []
    for index in range(2):
        image = paper(rng, 48, 64, noise=1)
        for band in range(0, 48, 2):
            image[band:band + 2] = np.clip(image[band:band + 2].astype(int) + (band // 2 % 5) * 3 - 6, 0, 255)
        text_block(rng, image, 3, 2, 60, size=9, pitch=10)
        text_block(rng, image, 20, 2, 60, size=12, pitch=13)
        soft_screen(image, 36, 8, 10, 40)
        pages.append(image)
    config = Config(width=64, height=48, band_lines=2, background_init=230)
    write_case("shortlines", "two 64 x 48 pages of back-to-back lines in two-line bands", config,
               page_beats(pages[0]) + page_beats(pages[1]))


# PAGE TIMING
def solid_cells(cells, height, paper_level=240, dark=20):
    """Pixels of a cell image cut to height lines, every pixel of a marked cell dark."""
    image = np.full((2 * cells.shape[0], 2 * cells.shape[1]), paper_level, np.uint8)
    image[np.repeat(np.repeat(cells, 2, axis=0), 2, axis=1)] = dark
    return image[:height]


def search_chain_cells(singles_left, singles, right_leg):
    """A bar whose legs frame a row of single cells that take freed labels in descending order.

    Row 0 uses every label: single cells at cx = 0, 2, ..., 1,018 and the bar from cx = 1,020. Those
    cells close in row 1, so row 2's single cells from singles_left take the freed labels from the top
    down. The run in row 3 links each under the next, and single cells under the right leg then
    search the bar's label along the whole chain.
    """
    columns = 2560
    cells = np.zeros((5, columns), bool)
    cells[0, 0:1020:2] = True
    cells[0, 1020:] = True
    cells[1:3, 1020] = True
    cells[1:3, right_leg:] = True
    last_single = singles_left + 2 * (singles - 1)
    assert 1020 + 2 <= singles_left and last_single + 2 < right_leg
    cells[2, singles_left:last_single + 1:2] = True
    cells[3, 1020:last_single + 1] = True
    cells[3, right_leg:columns:2] = True
    return cells


def chain_depth(cells):
    """Links from the bar's label to its root after row 3 is labeled."""
    labeler = seg_model.Labeler()
    labeler.start_page(cells.shape[1])
    for cy in range(4):
        labeler.label_row(cy, cells[cy], np.zeros(cells.shape[1], int), np.zeros(cells.shape[1], bool))
        if cy < 3:
            labeler.resolve_row(cy, Config())
    label = 511
    depth = 0
    while labeler.parent[label] != label:
        label = labeler.parent[label]
        depth += 1
    return depth


def case_search_chain():
    config = Config(width=5120, height=10, band_lines=255, background_init=240)
    cells = search_chain_cells(1023, 500, 2030)
    assert chain_depth(cells) == 500
    write_case("search_chain", "one 5120 x 10 page whose cell row 3 links 500 roots into one chain and searches "
               "it from 265 cells, at the full-width pitch", config, page_beats(solid_cells(cells, 10)), pitch=3584)

    # The deepest chain that 511 labels allow: all 510 freed labels in row 2.
    cells = search_chain_cells(1022, 510, 2044)
    assert chain_depth(cells) == 510
    write_case("deep_chain", "one 5120 x 10 page whose cell row 3 links 510 roots, every label but the "
               "bar's, into one chain and searches it from 258 cells, at the full-width pitch", config,
               page_beats(solid_cells(cells, 10)), pitch=3584)


def search_teeth_cells(teeth):
    """The bar of search_chain with a toothed right leg, one tooth every four cell columns.

    Row 3's run links the bar's label 511 under the 500 single cells' labels, and the cell under each
    tooth then needs the root of 511 again, with background between one tooth and the next.
    """
    columns = 2560
    cells = np.zeros((5, columns), bool)
    cells[0, 0:1020:2] = True
    cells[0, 1020:] = True
    cells[1:3, 1020] = True
    tooth_columns = 2030 + 4 * np.arange(teeth)
    assert tooth_columns[-1] < columns
    cells[1:4, tooth_columns] = True
    cells[2, 1023:2022:2] = True
    cells[3, 1020:2022] = True
    return cells


def case_search_teeth():
    config = Config(width=5120, height=10, band_lines=255, background_init=240)
    for teeth in (8, 32, 130):
        cells = search_teeth_cells(teeth)
        assert chain_depth(cells) == 500
        write_case(f"search_teeth_{teeth}", f"one 5120 x 10 page whose cell row 3 links the bar's label under a "
                   f"chain of 500 roots and then meets it again under each of {teeth} teeth, at the full-width "
                   "pitch", config, page_beats(solid_cells(cells, 10)), pitch=3584)


def case_odd_last_row():
    cells = np.zeros((3, 2560), bool)
    cells[2, 0:1022:2] = True
    first = Config(width=5120, height=5, band_lines=255, background_init=240)
    later = Config(width=5120, height=4, band_lines=255, background_init=240)
    blank = np.full((4, 5120), 240, np.uint8)
    write_case("odd_last_row", "a 5120 x 5 page with 511 single cells in its unpaired last line, then a blank "
               "5120 x 4 page on the configuration of regs_next.hex, at the full-width pitch", first,
               page_beats(solid_cells(cells, 5)) + page_beats(blank), pitch=3584, later_config=later)


def case_close_pass():
    later = Config(width=5120, height=4, band_lines=255, background_init=240)
    blank = np.full((4, 5120), 240, np.uint8)
    for name, height, rows, what in (("close_pass_odd", 5, (0, 2), "its unpaired last line"),
                                     ("close_pass_even", 6, (0, 2), "its last cell row")):
        cells = np.zeros((3, 2560), bool)
        for row in rows:
            cells[row, 0:1022:2] = True
        config = Config(width=5120, height=height, band_lines=255, background_init=240)
        write_case(name, f"a 5120 x {height} page whose cell row 0 closes 511 single cells in the pass before "
                   f"{what}, which holds 511 more, then a blank 5120 x 4 page on the configuration of "
                   "regs_next.hex, at the full-width pitch", config,
                   page_beats(solid_cells(cells, height)) + page_beats(blank), pitch=3584, later_config=later)


def case_odd_random():
    rng = np.random.default_rng(232)
    config = Config(width=5120, height=5, band_lines=255, background_init=240)
    beats = []
    for _ in range(5):
        cells = np.zeros((3, 2560), bool)
        cells[0:2] = rng.random((2, 2560)) < 0.03
        cells[2] = rng.random(2560) < 0.2
        beats += page_beats(cells_to_pixels(rng, cells, dark=20, level=240, partial=False)[:5])
    result = write_case("odd_random", "five 5120 x 5 pages with 3% random cells in cell rows 0 and 1 and 20% in "
                        "the unpaired last line, at the full-width pitch", config, beats, pitch=3584)
    assert result.errors == 0


# WORST-CASE ROOT SEARCHES
class SearchLog(seg_model.Labeler):
    """The model's labeler, keeping the steps and table words of every find."""

    def __init__(self, live_labels=512):
        self.finds = []
        super().__init__(live_labels)

    def find(self, label):
        root = super().find(label)
        words = {label >> 1}
        steps = 0
        while label != root:
            label = self.parent[label]
            words.add(label >> 1)
            steps += 1
        self.finds.append((steps, len(words)))
        return root


def label_depth(labeler, label):
    steps = 0
    while labeler.parent[label] != label:
        label = labeler.parent[label]
        steps += 1
    return steps


def row_searches(cells, row):
    """Searches of one cell row that start a run under a label that is not a root.

    Returns (steps, words) for each such search and the labeler as the row leaves it, before the
    row's pass. The model calls find once at a run start and once for every labeled upper neighbour,
    so the calls are matched to the cells that made them.
    """
    columns = cells.shape[1]
    labeler = SearchLog()
    labeler.start_page(columns)
    edges = np.zeros(columns, int)
    halftone = np.zeros(columns, bool)
    for cy in range(row):
        labeler.label_row(cy, cells[cy], edges, halftone)
        labeler.resolve_row(cy, Config())
    above = labeler.row_store
    labeler.finds = []
    labeler.label_row(row, cells[row], edges, halftone)
    searches = []
    index = 0
    for cx in np.flatnonzero(cells[row]):
        labeled = sum(above[x] > 0 for x in (cx - 1, cx, cx + 1) if 0 <= x < columns)
        if labeled and (cx == 0 or not cells[row, cx - 1]):
            searches.append(labeler.finds[index])
            index += 1
        index += labeled
    assert index == len(labeler.finds)
    return [search for search in searches if search[0] > 0], labeler


def search_summary(name, searches):
    steps = [search[0] for search in searches]
    words = [search[1] for search in searches]
    return (f"{name}: {len(searches)} searches from labels that are not roots, deepest {max(steps)}, "
            f"{sum(steps)} steps and {sum(words)} table words in all")


def teeth_with_pieces(cells, left, teeth, pieces, top, target):
    """Teeth from row top down to the target row, and pieces between one tooth and the next.

    A piece is two cells of row target - 2 that row target - 1 joins from the left, so that the left
    cell's label is linked under the right cell's in that row. The target row meets the piece under
    its left cell alone, from a label that is not its root.
    """
    pitch = 5 * pieces + 2
    columns = left + pitch * np.arange(teeth)
    assert columns[-1] < cells.shape[1]
    for index, tooth in enumerate(columns):
        cells[top:target + 1, tooth] = True
        if index + 1 == teeth:
            break
        for piece in range(pieces):
            x = tooth + 3 + 5 * piece
            cells[target - 2, [x, x + 2]] = True
            cells[target - 1, x:x + 3] = True
            cells[target, x - 1] = True
    return columns


def evict_spread_cells(chain=254, teeth=26, pieces=5):
    """A bar linked under a chain whose every link leaves its table word, then teeth with pieces.

    Row 0's 510 single cells close in row 1's pass. Row 2 carries the bar from its right leg to
    a left leg at cx = 0 under a label taken there, so the bar's row 0 label is freed, and row 4
    takes the freed labels in descending order, alternately for a cell that closes in row 5's
    pass and for a single cell that stays. Those single cells hold every other label, and row 8
    links the bar under them in one run. The pieces of rows 6 and 7 take the labels freed in
    row 5's pass.
    """
    target = 8
    cells = np.zeros((target + 2, 2560), bool)
    cells[0, 0:1020:2] = True
    cells[1:3, 1020] = True
    cells[2, 0:1021] = True
    cells[3:target, 0] = True
    singles = 4 + 4 * np.arange(chain)
    cells[4, singles - 2] = True
    cells[4:target, singles] = True
    cells[target, 0:singles[-1] + 1] = True
    columns = teeth_with_pieces(cells, 1030, teeth, pieces, 1, target)
    cells[0, 1020:columns[-1] + 1] = True
    return cells


def evict_deep_cells(chain=384, teeth=13, pieces=5):
    """The bar of search_teeth linked under a chain of consecutive labels, then teeth with pieces."""
    target = 8
    cells = np.zeros((target + 2, 2560), bool)
    cells[0, 0:1020:2] = True
    cells[1:target, 1020] = True
    singles = 1023 + 2 * np.arange(chain)
    cells[2:target, singles] = True
    cells[target, 1020:singles[-1] + 1] = True
    columns = teeth_with_pieces(cells, singles[-1] + 8, teeth, pieces, 1, target)
    cells[0, 1020:columns[-1] + 1] = True
    return cells


def case_search_worst_evict():
    config = Config(width=5120, height=20, band_lines=255, background_init=240)

    # cells, the bar's label, chain depth, the chain's root, table words, teeth
    pages = [(evict_spread_cells(), 510, 254, 3, 255, 26), (evict_deep_cells(), 511, 384, 127, 193, 13)]
    notes = []
    for cells, bar, chain, root, words, teeth in pages:
        searches, labeler = row_searches(cells, 8)
        assert label_depth(labeler, bar) == chain and labeler.find(bar) == root
        assert sorted(searches) == sorted([(chain, words)] * teeth + [(1, 2)] * 5 * (teeth - 1))
        notes.append(search_summary(f"bar {bar} under {chain} roots", searches))
    beats = page_beats(solid_cells(pages[0][0], 20)) + page_beats(solid_cells(pages[1][0], 20))
    result = write_case("search_worst_evict", "two 5120 x 20 pages whose cell row 8 links the bar's label under a "
                        "chain of 254 roots in as many table words, or of 384 consecutive roots, and then meets it "
                        "under 26 or 13 teeth with five two-label pieces between one tooth and the next, at the "
                        "full-width pitch", config, beats, pitch=3584)
    assert result.errors == 0
    if not CHECK_ONLY:
        print("  " + "\n  ".join(notes))


def arches_cells(sets=63, depth=8):
    """Sets of nested arches whose left legs one run joins and whose right legs follow one by one.

    Row 0's 511 single cells close in row 1's pass, so the arch tops take labels in descending
    order, the outer arches of every set first. Each set's run in row 18 then meets its arches
    from the highest label down and links them into a chain, and the right legs come innermost
    first, each one step deeper than the one before.
    """
    target = 18
    width = 4 * depth - 1
    cells = np.zeros((target + 2, 2560), bool)
    cells[0, 0:1022:2] = True
    for group in range(sets):
        base = group * (width + 1)
        for arch in range(depth):
            top = target - 1 - 2 * (depth - 1 - arch)
            left = base + 2 * arch
            right = base + width - 1 - 2 * arch
            cells[top, left:right + 1] = True
            cells[top:target, [left, right]] = True
            cells[target, right] = True
        cells[target, base:base + 2 * depth - 1] = True
    assert base + width <= cells.shape[1]
    return cells


def deep_arches_cells(depth=7, chain=440, pieces=5):
    """Nested arches whose innermost holds a chain of single cells, with pieces between right legs.

    The run of row 18 links the arches as in arches_cells and then the innermost arch's label
    under the single cells, which take their labels after the pieces. Each right leg is then met
    from a label one link further from the root than the one before, with the pieces' searches
    between them.
    """
    target = 18
    pitch = 5 * pieces + 2
    cells = np.zeros((target + 2, 2560), bool)
    cells[0, 0:1022:2] = True
    lefts = 4 + 2 * np.arange(depth)
    singles = lefts[-1] + 2 + 2 * np.arange(chain)
    rights = singles[-1] + 2 + pitch * np.arange(depth)[::-1]
    for arch in range(depth):
        top = target - 3 - 2 * (depth - 1 - arch)
        cells[top, lefts[arch]:rights[arch] + 1] = True
        cells[top:target + 1, rights[arch]] = True
        cells[top:target, lefts[arch]] = True
    cells[target - 1, singles] = True
    cells[target, lefts[0]:singles[-1] + 1] = True

    # pieces between the right legs
    teeth_with_pieces(cells, rights[-1], depth, pieces, target, target)
    return cells


def case_search_worst_arches():
    sets, depth = 63, 8
    cells = arches_cells(sets, depth)
    searches, labeler = row_searches(cells, 18)
    assert sorted(searches) == sorted((steps, steps + 1) for steps in range(1, depth) for _ in range(sets))
    for group in range(sets):
        outer = labeler.row_store[group * 4 * depth]
        assert label_depth(labeler, outer) == depth - 1
    notes = [search_summary(f"{sets} sets of {depth} arches", searches)]

    inner, chain, pieces = 7, 440, 5
    deep = deep_arches_cells(inner, chain, pieces)
    searches, labeler = row_searches(deep, 18)
    assert [label_depth(labeler, 511 - arch) for arch in range(inner)] == [chain + inner - 1 - arch
                                                                          for arch in range(inner)]
    legs = sorted(search[0] for search in searches if search[0] > 1)
    assert legs == list(range(chain, chain + inner)) and len(searches) == inner + pieces * (inner - 1)
    notes.append(search_summary(f"{inner} arches over a chain of {chain}", searches))

    config = Config(width=5120, height=40, band_lines=255, background_init=240)
    beats = page_beats(solid_cells(cells, 40)) + page_beats(solid_cells(deep, 40))
    result = write_case("search_worst_arches", f"two 5120 x 40 pages: cell row 18 of the first joins the left legs of "
                        f"{sets} sets of {depth} nested arches in one run each, linking each set into a chain, and "
                        f"then meets the right legs innermost first, 0 to {depth - 1} links from the root; the second "
                        f"links {inner} nested arches and then a chain of {chain} roots inside the innermost in one "
                        f"run, and meets the right legs {chain} to {chain + inner - 1} links from the root with "
                        f"{pieces} two-label pieces between one leg and the next, at the full-width pitch", config,
                        beats, pitch=3584)
    assert result.errors == 0
    if not CHECK_ONLY:
        print("  " + "\n  ".join(notes))


def lineage_cells(bars=7, chain=70, pitch=4):
    """Nested bars, each linked under a chain of its own in its own run, then met under teeth.

    Bar j's top is in row 2 + 2j and its chain's single cells start two rows lower, left of the
    next bar's top, so every bar's label is above those of its chain. Row 18 has one run for
    each bar and chain, outermost first, and then the teeth of the innermost bar first.
    """
    target = 18
    cells = np.zeros((target + 2, 2560), bool)
    cells[0, 0:1022:2] = True
    lefts = (2 * chain + 2) * np.arange(bars)
    first = lefts[-1] + 2 * chain + 4
    per_bar = (cells.shape[1] - first) // (pitch * bars)
    right = first - pitch
    for bar in reversed(range(bars)):
        top = 2 + 2 * bar
        teeth = right + pitch * np.arange(1, per_bar + 1)
        right = teeth[-1]
        left = lefts[bar]
        cells[top, left:right + 1] = True
        cells[top:target, left] = True
        cells[top + 1:target + 1, teeth] = True
        singles = left + 2 + 2 * np.arange(chain)
        cells[top + 2:target, singles] = True
        cells[target, left:singles[-1] + 1] = True
    return cells, per_bar


def extended_cells(groups=6, chain=58, teeth=16, pieces=5):
    """A bar whose chain each later run of row 18 meets again and extends with fresh labels.

    Row 4 gives the bar's single cells descending labels, group after group. The run of each
    group starts under a leg of the bar, so it searches the chain that the runs before it built
    and then links its root under the group's labels. The teeth follow the last group, with
    pieces between them.
    """
    target = 18
    cells = np.zeros((target + 2, 2560), bool)
    cells[0, 0:1022:2] = True
    legs = (2 * chain + 2) * np.arange(groups)
    cells[2:target, legs] = True
    for leg in legs:
        singles = leg + 2 + 2 * np.arange(chain)
        cells[4:target, singles] = True
        cells[target, leg:singles[-1] + 1] = True
    columns = teeth_with_pieces(cells, legs[-1] + 2 * chain + 4, teeth, pieces, 3, target)
    cells[2, 0:columns[-1] + 1] = True
    return cells


def case_search_worst_lineages():
    bars, chain = 7, 70
    nested, per_bar = lineage_cells(bars, chain)
    searches, labeler = row_searches(nested, 18)
    heads = [labeler.row_store[(2 * chain + 2) * bar] for bar in range(bars)]
    assert heads == [511 - (chain + 1) * bar for bar in range(bars)]
    assert all(label_depth(labeler, head) == chain for head in heads)
    assert sorted(searches) == sorted([(chain, chain // 2 + 1)] * bars * per_bar)
    notes = [search_summary(f"{bars} bars under chains of {chain}", searches)]

    groups, group_chain, teeth, pieces = 6, 58, 16, 5
    extended = extended_cells(groups, group_chain, teeth, pieces)
    searches, labeler = row_searches(extended, 18)
    assert label_depth(labeler, 511) == groups * group_chain
    runs = [(group_chain * group, group_chain * group // 2 + 1) for group in range(1, groups)]
    teeth_searches = [(groups * group_chain, groups * group_chain // 2 + 1)] * teeth
    assert sorted(searches) == sorted(runs + teeth_searches + [(1, 2)] * pieces * (teeth - 1))
    notes.append(search_summary(f"one bar under {groups} groups of {group_chain}", searches))

    config = Config(width=5120, height=40, band_lines=255, background_init=240)
    beats = page_beats(solid_cells(nested, 40)) + page_beats(solid_cells(extended, 40))
    result = write_case("search_worst_lineages", f"two 5120 x 40 pages: cell row 18 of the first links each of {bars} "
                        f"nested bars under a chain of {chain} roots in a run of its own and then meets the bars under "
                        f"{per_bar} teeth each, innermost first; in the second, each of {groups} runs meets one bar's "
                        f"chain again and extends it by {group_chain} roots, and {teeth} teeth then meet the "
                        f"{groups * group_chain}-deep chain with {pieces} two-label pieces between one tooth and the "
                        "next, at the full-width pitch", config, beats, pitch=3584)
    assert result.errors == 0
    if not CHECK_ONLY:
        print("  " + "\n  ".join(notes))


def random_blobs(rng, rows, columns, count):
    """Filled, ringed and sprayed ellipses at random places, many of them overlapping."""
    cells = np.zeros((rows, columns), bool)
    ys, xs = np.mgrid[0:rows, 0:columns]
    for _ in range(count):
        y, x = rng.uniform(-2, rows + 2), rng.uniform(0, columns)
        height, width = rng.uniform(1, rows / 2), rng.uniform(1, 40)
        distance = ((ys - y) / height) ** 2 + ((xs - x) / width) ** 2
        kind = rng.integers(0, 3)
        if kind == 0:
            cells |= (distance <= 1) & (rng.random(cells.shape) < 0.9)
        elif kind == 1:
            cells |= (distance <= 1) & (distance >= 0.45)
        else:
            cells |= (distance <= 1) & (rng.random(cells.shape) < 0.45)
    return cells


def case_search_worst_random():
    rng = np.random.default_rng(1207)
    first = Config(width=5120, height=40, band_lines=255, background_init=240)
    later = replace(first, height=24)

    # Dense cells leave a few hundred runs a row, most of which join one large component.
    dense = rng.random((20, 2560)) < 0.78
    blobs = random_blobs(rng, 12, 2560, 420)
    density = np.repeat(rng.uniform(0.3, 0.95, 2560 // 64), 64)
    mixed = (rng.random((12, 2560)) < density) | random_blobs(rng, 12, 2560, 120)
    beats = []
    notes = []
    for index, (cells, height) in enumerate(((dense, 40), (blobs, 24), (mixed, 24))):
        beats += page_beats(cells_to_pixels(rng, cells, dark=20, level=238)[:height])
        deepest = max(max((search[0] for search in row_searches(cells, row)[0]), default=0)
                      for row in range(cells.shape[0]))
        notes.append(f"page {index}: {int(cells.sum())} cells, deepest search {deepest}")
    result = write_case("search_worst_random", "a 5120 x 40 page of 78% random cells, then two 5120 x 24 pages on "
                        "the configuration of regs_next.hex, of random filled, ringed and sprayed blobs and of random "
                        "cells at a density that changes every 64 cell columns under more blobs, at the full-width "
                        "pitch", first, beats, pitch=3584, later_config=later)
    assert result.errors == 0
    if not CHECK_ONLY:
        print("  " + "\n  ".join(notes))


def comb_teeth(left, right, gaps):
    """Tooth columns from left up to right, taking the background columns between teeth from gaps in turn."""
    columns = [left]
    while columns[-1] + gaps[(len(columns) - 1) % len(gaps)] + 1 <= right:
        columns.append(columns[-1] + gaps[(len(columns) - 1) % len(gaps)] + 1)
    return np.array(columns)


def comb_cells(patterns, rows=20):
    """Combs four cell rows apart, whose bars are linked at the left end of the row under their teeth.

    A pillar in column 0 takes label 1 and stands the whole page. Comb k has its bar in row 4k, a
    left leg in column 2 and teeth to the end of the row, and in row 4k + 2 a run joins the leg to
    the pillar, so the bar's label is linked under 1 and every tooth right of the run meets it as a
    linked label.
    """
    cells = np.zeros((rows, 2560), bool)
    cells[:, 0] = True
    targets = []
    for index, gaps in enumerate(patterns):
        top = 4 * index
        target = top + 2
        teeth = comb_teeth(4, cells.shape[1] - 1, gaps)
        cells[top, 2:teeth[-1] + 1] = True
        cells[top + 1:target, 2] = True
        cells[top + 1:target + 1, teeth] = True
        cells[target, 0:3] = True
        targets.append((target, len(teeth)))
    return cells, targets


def case_search_worst_comb():
    pages = [((1,), (2,), (3,), (4,), (5,)), ((1, 2), (3, 1), (1, 1, 2), (2, 1), (1, 3))]
    beats = []
    notes = []
    for patterns in pages:
        cells, targets = comb_cells(patterns)
        for gaps, (target, teeth) in zip(patterns, targets):
            searches, labeler = row_searches(cells, target)
            assert sorted(searches) == [(1, 2)] * teeth and sum(labeler.linked) == 1
            notes.append(search_summary(f"row {target}, gaps {'-'.join(map(str, gaps))}", searches))
        beats += page_beats(solid_cells(cells, 40))
    config = Config(width=5120, height=40, band_lines=255, background_init=240)
    result = write_case("search_worst_comb", "two 5120 x 40 pages of five combs each, with teeth one to five columns "
                        "apart in the first and in 1-2, 3-1, 1-1-2, 2-1 and 1-3 patterns in the second; in the cell "
                        "row under its teeth each comb's bar is linked at the left end to a pillar that stands the "
                        "whole page, and every tooth then meets the bar's label as a linked label, at the full-width "
                        "pitch", config, beats, pitch=3584)
    assert result.errors == 0
    if not CHECK_ONLY:
        print("  " + "\n  ".join(notes))


def ladder_cells(lines, gaps, ladder_left, rung=4, rows=10):
    """A ladder of vertical lines joined in one cell row, beside a comb whose bar that row links.

    Row 0 holds a single cell at every ladder column, and these close in row 1's pass, so the lines
    take the freed labels in descending order from row 2 on. The rung of row rung runs along the
    ladder, linking every line's label under the next one's, and the row store keeps each line's
    label for row rung + 1, where the lines go on. With the ladder on the left the rung goes on to
    the comb's leg and links the bar; with the ladder on the right the bar is linked to a pillar at
    the left end of the row, as in comb_cells.
    """
    columns = 2560
    cells = np.zeros((rows, columns), bool)
    if ladder_left:
        ladder = 2 * np.arange(lines)
        leg = 2 * lines
        teeth = comb_teeth(leg + 2, columns - 1, gaps)
        cells[rung, 0:leg + 1] = True
    else:
        ladder = columns - 2 * lines + 2 * np.arange(lines)
        leg = 2
        teeth = comb_teeth(leg + 2, ladder[0] - 3, gaps)
        cells[0:rung + 2, 0] = True
        cells[rung, 0:leg + 1] = True
        cells[rung, ladder[0]:ladder[-1] + 1] = True
    cells[0, ladder] = True
    cells[2:rung + 2, ladder] = True
    cells[0, leg:teeth[-1] + 1] = True
    cells[1:rung, leg] = True
    cells[1:rung + 2, teeth] = True
    return cells, ladder, teeth


def case_search_worst_ladder():
    # lines, tooth gaps, ladder on the left
    pages = [(500, (1,), True), (505, (3, 1), True), (505, (1,), False), (505, (2,), False)]
    rung = 4
    beats = []
    notes = []
    for lines, gaps, ladder_left in pages:
        cells, ladder, teeth = ladder_cells(lines, gaps, ladder_left, rung)
        searches, labeler = row_searches(cells, rung)
        labels = [labeler.row_store[column] for column in ladder]
        assert sum(labeler.linked) == lines and len(set(labels)) == lines
        assert len({labeler.find(label) for label in labels}) == 1
        assert sorted(searches) == [(1, 2)] * len(teeth)
        searches, labeler = row_searches(cells, rung + 1)
        assert sorted(searches) == [(1, 2)] * (lines - 1)
        notes.append(search_summary(f"{lines} lines, row {rung + 1}", searches))
        beats += page_beats(solid_cells(cells, 20))
    config = Config(width=5120, height=20, band_lines=255, background_init=240)
    result = write_case("search_worst_ladder", f"four 5120 x 20 pages, each a ladder of 500 or 505 vertical lines on "
                        f"descending labels beside a comb: cell row {rung} joins the lines in one run, linking each "
                        "line's label under the next one's, and links the comb's bar, at the ladder's end in the first "
                        "two pages and to a pillar at the row's left end in the other two, so that the row's pass "
                        f"merges 500 or 505 labels; row {rung + 1} reads the lines back as 499 or 504 labels of one "
                        "set that are not its root, beside the teeth, at the full-width pitch", config, beats,
                        pitch=3584)
    assert result.errors == 0
    if not CHECK_ONLY:
        print("  " + "\n  ".join(notes))


def mixed_cells(gaps, teeth, pieces, singles, rows=10, budget=509):
    """A comb whose teeth come in stretches, with two-label pieces and single cells between them.

    A pillar in column 0 takes label 1, and row 6 links the bar of row 2 to it at the row's left
    end, as in comb_cells. Row 0's single cells close in row 1's pass, so the pieces of rows 4 and 5
    take freed labels in descending order and each piece's left label is linked under its right
    one in row 5. Row 6 meets each piece under its left cell alone, and its single cells take new
    labels. Pieces and single cells that would take more than budget labels are left out, so the
    row ends in teeth.
    """
    target = 6
    columns = 2560
    cells = np.zeros((rows, columns), bool)
    cells[:, 0] = True
    cells[0, 2:1001:2] = True
    cells[3:target, 2] = True
    cells[target, 0:3] = True

    def elements():
        while True:
            for index in range(teeth):
                yield "tooth", gaps[(index - 1) % len(gaps)] if index else 1
            for _ in range(pieces):
                yield "piece", 1
            for _ in range(singles):
                yield "single", 1

    # elements in row order, gap background columns apart
    right = 2
    used = 0
    counts = {"tooth": 0, "piece": 0, "single": 0}
    for kind, gap in elements():
        left = right + 1 + gap
        end = left + 3 if kind == "piece" else left
        if end >= columns:
            break
        cost = {"tooth": 0, "piece": 2, "single": 1}[kind]
        if used + cost > budget:
            continue
        if kind == "tooth":
            cells[3:target + 1, left] = True
        elif kind == "piece":
            cells[target - 2, [left + 1, left + 3]] = True
            cells[target - 1, left + 1:left + 4] = True
            cells[target, left] = True
        else:
            cells[target, left] = True
        used += cost
        counts[kind] += 1
        right = end
    cells[2, 2:np.flatnonzero(cells[3])[-1] + 1] = True
    return cells, counts


def case_search_worst_mixed():
    # tooth gaps, teeth a stretch, then pieces and single cells
    pages = [((1, 2, 2), 11, 3, 4), ((1, 2), 16, 2, 4), ((2,), 6, 1, 6), ((3, 1), 8, 4, 2)]
    beats = []
    notes = []
    for gaps, teeth, pieces, singles in pages:
        cells, counts = mixed_cells(gaps, teeth, pieces, singles)
        searches, labeler = row_searches(cells, 6)
        assert sorted(search[0] for search in searches) == [1] * (counts["tooth"] + counts["piece"])
        assert sum(labeler.linked) == 1
        assert labeler.live_count == 2 + 2 * counts["piece"] + counts["single"]
        notes.append(search_summary(f"{counts['tooth']} teeth, {counts['piece']} pieces and {counts['single']} "
                                    "single cells", searches))
        beats += page_beats(solid_cells(cells, 20))
    config = Config(width=5120, height=20, band_lines=255, background_init=240)
    result = write_case("search_worst_mixed", "four 5120 x 20 pages whose cell row 6 links a comb's bar at the row's "
                        "left end and meets it under stretches of 6 to 16 teeth, 1-2-2, 1-2, 2 or 3-1 columns apart, "
                        "with one to four two-label pieces, each a label linked under its right neighbour in the row "
                        "above, and two to six single cells that take new labels between one stretch and the next, "
                        "at the full-width pitch", config, beats, pitch=3584)
    assert result.errors == 0
    if not CHECK_ONLY:
        print("  " + "\n  ".join(notes))


# tiles of the zipper page, top row first
NARROW_TILE = (".#.##", "###.#", "#####", "...##", ".....", "...#.", "#....")
WIDE_TILE = (".##..", ".####", "#####", "...#.", "...##", "#####", ".#.##", "..#.#")


def zipper_cells(links=500, narrow=16):
    """A zipper of single cells linked pairwise, then tiles whose runs belong to a few large sets.

    Row 4 holds a single cell at every even column left of the tiles. These close in row 5's pass,
    so the zipper's single cells in row 6 take the freed labels in descending order, and every cell
    of row 7 between two of them links its upper-left and upper-right labels. The tiles start two
    columns after the zipper, each repeated over its width and aligned on row 7: the narrow one over
    narrow columns, the wide one to the end of the row. The solid rows 2 and 5 of the wide tile put
    all its cells in one set, so its runs in row 7 need table reads but no new labels. One link more
    or less moves the tiles by two columns, which can halve their waits in the RTL.
    """
    target = 7
    columns = 2560
    cells = np.zeros((target + 3, columns), bool)
    zipper = 1 + 2 * np.arange(links)
    left = zipper[-1] + 3
    wide = left + narrow
    cells[target - 3, 0:left - 1:2] = True
    cells[target - 1, zipper] = True
    cells[target, zipper[:-1] + 1] = True

    # tiles
    for tile, start, end in ((NARROW_TILE, left, wide), (WIDE_TILE, wide, columns)):
        pattern = np.array([[char == "#" for char in row] for row in tile], bool)
        height, period = pattern.shape
        block = np.tile(pattern, (1, -(-(end - start) // period)))[:, :end - start]
        cells[target + 1 - height:target + 1, start:end] = block
    return cells, zipper, wide


def case_search_worst_zipper():
    cells, zipper, wide = zipper_cells()
    links = len(zipper)

    # row 6 takes the freed labels from the top down
    searches, labeler = row_searches(cells, 6)
    labels = [labeler.row_store[column] for column in zipper]
    assert len(set(labels)) == links and labels == sorted(labels, reverse=True)

    # row 7 closes the zipper into one set and meets one other set under the wide tile
    searches, labeler = row_searches(cells, 7)
    assert sum(labeler.linked) == links - 1 and len({labeler.find(label) for label in labels}) == 1
    row = cells[7]
    starts = [column for column in range(wide, row.size) if row[column] and not row[column - 1]]
    assert len({labeler.find(labeler.row_store[column]) for column in starts}) == 1
    note = (f"row 7 links {links - 1} zipper labels and meets one set from the {len(starts)} runs of the wide "
            f"tile, {labeler.live_count} labels live")

    config = Config(width=5120, height=20, band_lines=255, background_init=240)
    result = write_case("search_worst_zipper", f"one 5120 x 20 page whose cell row 7 links {links} single cells on "
                        "descending labels pairwise, a zipper, and then meets a few large sets in the runs of two "
                        "tiles to the end of the row, without running out of labels, at the full-width pitch",
                        config, page_beats(solid_cells(cells, 20)), pitch=3584)
    assert result.errors == 0 and result.overflow_cells == 0
    if not CHECK_ONLY:
        print("  " + note)


def rung_cells(lines=510, gaps=(2,), rows=10):
    """A comb on a pillar beside a ladder whose lines a rung joins in row 5, read back in row 6.

    A pillar in column 0 stands the whole page, and the comb's bar starts on it, so the comb shares
    the pillar's label and row 0's single cells at the ladder columns take all the others. The
    leg joins the pillar again in row 4, and the teeth go down to row 5, which keeps the row store's
    read-ahead meeting its own writes. The single cells close in row 1's pass, and the lines take
    the freed labels in descending order from row 2 on. The rung of row 5 links every line's label
    under the next one's, so its pass merges all lines but one and runs past the next line start.
    Row 6 then starts late, and its run over the ladder reads every line back as a label of one set
    that is not its root, a table read and a search step every two columns.
    """
    columns = 2560
    cells = np.zeros((rows, columns), bool)
    cells[:, 0] = True
    ladder = columns - 2 * lines + 2 * np.arange(lines)
    cells[0, ladder] = True
    cells[2:7, ladder] = True
    cells[5:7, ladder[0]:ladder[-1] + 1] = True

    # comb
    teeth = comb_teeth(4, ladder[0] - 3, gaps)
    cells[0, 0:teeth[-1] + 1] = True
    cells[1:4, 2] = True
    cells[1:6, teeth] = True
    cells[4, 0:3] = True
    return cells, ladder


def case_search_worst_rung():
    lines, rung = 510, 5
    cells, ladder = rung_cells(lines)

    # every label in use after row 0
    searches, labeler = row_searches(cells, 0)
    assert labeler.live_count == 511 and labeler.overflow_cells == 0

    # the rung links the lines, on labels 511 down to 2, into one set
    searches, labeler = row_searches(cells, rung)
    labels = [labeler.row_store[column] for column in ladder]
    assert labels == list(range(511, 511 - lines, -1))
    assert sum(labeler.linked) == lines - 1 and len({labeler.find(label) for label in labels}) == 1

    # row 6 takes a search step for its run start and every upper label, the root's two columns aside
    searches, labeler = row_searches(cells, rung + 1)
    steps = [search[0] for search in labeler.finds]
    assert searches == [(1, 2)] and max(steps) == 1 and sum(steps) == 3 * (2 * lines - 1) - 6
    note = f"{lines} lines, row {rung} links {lines - 1} labels, row {rung + 1} takes {sum(steps)} search steps"

    config = Config(width=5120, height=20, band_lines=255, background_init=240)
    result = write_case("search_worst_rung", f"one 5120 x 20 page whose cell row {rung} joins a ladder of {lines} "
                        "lines on descending labels in one run, beside a comb on a pillar, so that the row's pass "
                        f"merges {lines - 1} labels, and whose row {rung + 1} reads every line back in one run as a "
                        "label of that set that is not its root, at the full-width pitch", config,
                        page_beats(solid_cells(cells, 20)), pitch=3584)
    assert result.errors == 0
    if not CHECK_ONLY:
        print("  " + note)


def outcome(beats, config):
    """What the testbench sees of a page: a page that never ends shows as no page."""
    try:
        result = seg_model.run(beats, config)
    except ValueError:
        return None
    return (result.records, result.tags, result.errors, result.overflow_cells, result.page_count,
            result.last_level)


def mixed_config(sources, choice):
    """A configuration whose register i comes from sources[choice[i]]."""
    words = [dict(seg_model.register_writes(source)) for source in sources]
    fields = {}
    for address, low, width, name in seg_model.REGISTER_FIELDS:
        word = words[choice[address - 1]][address]
        fields[name] = word >> low & ((1 << width) - 1)
    return Config(**fields)


def case_reset_sweep():
    rng = np.random.default_rng(919)
    width, lines = 128, 24
    image = paper(rng, lines, width)
    text_block(rng, image, 2, 2, 80, size=10, pitch=12, dark=140)
    text_block(rng, image, 12, 2, 80, size=10, pitch=12)
    soft_screen(image, 15, 88, 8, 32)
    image[18:24, 8:60] = 150

    # A striped bar at an edge share of 32/64 and a grey block with a soft screen at 73/256
    # halftone cells, which only the class shares decide.
    image[2:8, 86:110] = 30 + rng.integers(0, 20, (6, 24))
    image[2:8, 86:110:12] = PAPER
    image[2:12, 112:126] = 150
    image[2:12, 112:117] = np.where(np.arange(5) % 2 == 0, 182, 197)

    # A thin stroke six cell rows tall, text only under the first size limits, and a split block
    # at an edge share of 60/64, small enough for both.
    image[12:24, 84:86] = 25
    image[14:22, 64:76] = 30
    image[14:22, 70] = PAPER
    beats = page_beats(image)

    # Every register differs between the two, and the page shows each difference: the narrower
    # width gives long lines, the lower height leaves four lines outside the page.
    first = Config(width=128, height=20, band_lines=8)
    second = Config(width=112, height=24, band_lines=4, background_init=210, fg_threshold=90,
                    edge_threshold=70, halftone_transitions=2, text_max_height=4, text_max_width=6,
                    text_edge=32, halftone_share=100, tag_background=20, tag_halftone=30, tag_text=40)

    # Any bundle built from registers of two of first, second and the reset values must give
    # outputs unlike both, so that the testbench can tell a mix from either whole bundle.
    pure = [outcome(beats, config) for config in (first, second)]
    for sources in ((first, second), (first, Config()), (second, Config())):
        for mask in range(64):
            choice = [mask >> register & 1 for register in range(6)]
            config = mixed_config(sources, choice)
            if config in (first, second):
                continue
            if outcome(beats, config) in pure:
                raise SystemExit(f"reset_sweep: a mixed configuration looks whole: {config}")
    write_case("reset_sweep_a", "one 128-pixel page of 24 lines on the first of two configurations that differ "
               "in every register, with reset_sweep_b", first, beats)
    write_case("reset_sweep_b", "the page of reset_sweep_a on the second configuration", second, beats)


def case_commit():
    rng = np.random.default_rng(909)
    images = []
    for index in range(2):
        image = paper(rng, 40, 160)
        text_block(rng, image, 2, 2, 150, size=12, pitch=14, dark=140)
        text_block(rng, image, 18, 2, 150, size=12, pitch=14)
        soft_screen(image, 30, 10, 8, 60)
        image[30:38, 90:150] = 150
        images.append(image)
    first = Config(width=160, height=40, band_lines=8)
    later = Config(width=160, height=40, band_lines=5, background_init=236, fg_threshold=100,
                   edge_threshold=60, halftone_transitions=2, text_max_height=4, text_max_width=6,
                   text_edge=32, halftone_share=100, tag_background=20, tag_halftone=30, tag_text=40)
    write_case("commit", "two 160 x 40 pages, the second on the configuration of regs_next.hex", first,
               page_beats(images[0]) + page_beats(images[1]), later_config=later)


def page_outputs(page):
    records = []
    for closed in page.records:
        records += seg_model.record_beats(closed.label, closed.record, closed.incomplete, closed.page_end, page.config)
    return records, seg_model.tag_beats(page.tags)


def case_cut_commit():
    rng = np.random.default_rng(929)
    width, height, cut_lines = 64, 12, 5
    images = []
    for index in range(2):
        image = paper(rng, height, width)
        text_block(rng, image, 1, 2, 30, size=9, pitch=11, dark=25 + 60 * index)
        dot_screen(image, 0, 34, height, 14, period=4.0, radius=1.0)
        image[2:10, 50:62] = 150 - 20 * index
        image[7:11, 4:28] = 120
        images.append(image)

    # A page cut after five lines by the start of a second page, which the block takes and holds.
    # Bundle B is committed during the hold and differs from A in one group of fields.
    first = Config(width=width, height=height, band_lines=4, tag_background=3, tag_halftone=20, tag_text=20)
    variants = {
        "tag": ("TAG 200/250/250", replace(first, tag_background=200, tag_halftone=250, tag_text=250)),
        "share": ("CLASS_SHARE 255/255", replace(first, text_edge=255, halftone_share=255)),
        "pixel": ("fg_threshold 100 and background_init 200", replace(first, fg_threshold=100, background_init=200)),
        "height": ("height 10", replace(first, height=10)),
    }
    beats = page_beats(images[0][:cut_lines]) + page_beats(images[1])
    write_case("cut_commit", f"a {width} x {height} page cut after {cut_lines} lines by the start of a second page, "
               "which is held, then the whole second page, both on bundle A of the cut_commit_* cases", first, beats)
    for name, (change, later) in variants.items():
        # The bench tells the two bundles apart on the new page, and on the cut page where B's
        # fields reach its lines.
        on_first = seg_model.run(beats, first)
        on_later = seg_model.run(beats, later)
        for index, page in enumerate(("cut", "new")):
            same = page_outputs(on_first.pages[index]) == page_outputs(on_later.pages[index])
            if same and (page == "new" or name != "height"):
                raise SystemExit(f"cut_commit_{name}: the {page} page gives the same outputs on both bundles")
        write_case(f"cut_commit_{name}", f"the second page of cut_commit on a bundle B that differs from A in {change}",
                   later, page_beats(images[1][:later.page_height()]))


CASE_LIST = {
    "workload": case_workload,
    "pages": case_pages,
    "page_turn": case_page_turn,
    "odd_pages": case_odd_pages,
    "shapes": case_shapes,
    "path_compress": case_path_compress,
    "framing": case_framing,
    "reset_sweep": case_reset_sweep,
    "exhaust": case_exhaust,
    "exhaust_upper": case_exhaust_upper,
    "exhaust_chain": case_exhaust_chain,
    "exhaust_pair": case_exhaust_pair,
    "exhaust_close": case_exhaust_close,
    "big": case_big,
    "merge": case_merge,
    "merge_pieces": case_merge_pieces,
    "many": case_many,
    "pass_wait": case_pass_wait,
    "labeler_lag": case_labeler_lag,
    "shortlines": case_shortlines,
    "commit": case_commit,
    "cut_commit": case_cut_commit,
    "search_chain": case_search_chain,
    "search_teeth": case_search_teeth,
    "odd_last_row": case_odd_last_row,
    "odd_random": case_odd_random,
    "close_pass": case_close_pass,
    "search_worst_evict": case_search_worst_evict,
    "search_worst_arches": case_search_worst_arches,
    "search_worst_lineages": case_search_worst_lineages,
    "search_worst_random": case_search_worst_random,
    "search_worst_comb": case_search_worst_comb,
    "search_worst_ladder": case_search_worst_ladder,
    "search_worst_mixed": case_search_worst_mixed,
    "search_worst_zipper": case_search_worst_zipper,
    "search_worst_rung": case_search_worst_rung,
}


CHECK_ONLY = False


def main():
    global CHECK_ONLY
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    parser.add_argument("--check", action="store_true", help="compare with the files present, write nothing")
    arguments = parser.parse_args()
    CHECK_ONLY = arguments.check
    for name in arguments.cases or CASE_LIST:
        CASE_LIST[name]()
    for mismatch in MISMATCHES:
        print("differs from the model:", mismatch)
    if CHECK_ONLY:
        print("cases match the model" if not MISMATCHES else f"{len(MISMATCHES)} files differ")
    return 1 if MISMATCHES else 0


if __name__ == "__main__":
    sys.exit(main())
