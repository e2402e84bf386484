#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from seg_model import Config  # noqa: E402

OUT = ROOT / "build" / "probe_lateness"
gen_cases.CASES = OUT / "cases"
gen_cases.print = lambda *args, **kwargs: None

COLUMNS = 2560
PITCH = 3584
START = 12                      # cycles from a row's second line to its first cell when nothing is late

RTL = ["rtl/seg_pkg.sv"] + sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv")
                                  if path.name != "seg_pkg.sv")
SUPPORT = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv", "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
           "tb/seg_tb_sink.sv", "tests/benches/seg_bench_pkg.sv", "tests/benches/seg_bench_harness.sv",
           "tests/benches/g9_odd_pages_tb.sv"]

# The merge tile of the wait probe, written as that probe writes tiles: rows of # and ., the target last.
MERGE_TILE = "#####.#/.###.##/..##.../.#....#/##.##.#"

# ROW MONITOR
# A wrapper around the G9 bench that prints, for every cell row, when it started after its second
# line's first beat, its waits, when its last cell was taken and the cycles of the pass after it.
MONITOR = """module row_lateness_tb;

  g9_odd_pages_tb bench ();

  longint cycle = 0;
  longint second_starts [$];
  longint second_start = -1;
  longint begin_at = -1;
  longint end_at = -1;
  longint pass_from = -1;
  longint waits = 0;
  int     row = -1;

  always @(posedge bench.u_env.dut.u_labeler.clk) begin
    cycle++;
    if (bench.u_env.dut.u_cells.feat_valid && bench.u_env.dut.u_cells.second_line
        && bench.u_env.dut.u_cells.feat_first) begin
      second_starts.push_back(cycle);
    end
    if (bench.u_env.dut.u_labeler.row_begin) begin
      row++;
      waits = 0;
      begin_at = cycle;
      second_start = second_starts.size() != 0 ? second_starts.pop_front() : -1;
    end
    if (bench.u_env.dut.u_labeler.state == 2'd1 && bench.u_env.dut.u_labeler.head_valid
        && !bench.u_env.dut.u_labeler.take) begin
      waits++;
    end
    if (bench.u_env.dut.u_labeler.state == 2'd1 && bench.u_env.dut.u_labeler.take
        && bench.u_env.dut.u_labeler.head_last) begin
      end_at = cycle;
    end
    if (bench.u_env.dut.u_labeler.lr_pass_req) begin
      pass_from = cycle;
    end
    if (bench.u_env.dut.u_resolver.rl_pass_done && pass_from >= 0) begin
      $display("ROW %0d start %0d waits %0d taken %0d pass %0d page_end %0d", row, begin_at - second_start, waits,
               end_at - second_start, cycle - pass_from, bench.u_env.dut.u_labeler.lr_pass_page_end);
      pass_from = -1;
    end
  end

endmodule
"""


# CASES AND RUNS
def write_page(name, cells):
    height = 2 * cells.shape[0]
    config = Config(width=5120, height=height, band_lines=255, background_init=240)
    gen_cases.write_case(name, "row_lateness probe page", config,
                         gen_cases.page_beats(gen_cases.solid_cells(cells, height)), pitch=PITCH)


def run_bench(name, period="12.5"):
    """Per-row figures, held lines and errors of one case on the simulator."""
    work = OUT / "runs" / name
    monitor = OUT / "row_lateness_tb.sv"
    if not monitor.exists() or monitor.read_text() != MONITOR:
        monitor.write_text(MONITOR)
    env = dict(os.environ, BENCH_SIM_THREADS="1")
    command = ["tools/bench_sim.sh", str(work), "row_lateness_tb"] + RTL + SUPPORT + [
        str(monitor), f"+cases={gen_cases.CASES}", f"+case={name}", f"+period_ns={period}"]
    subprocess.run(command, cwd=ROOT, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    log = (work / "run.log").read_text() if (work / "run.log").exists() else ""
    rows = []
    for match in re.finditer(r"^ROW (\d+) start (-?\d+) waits (\d+) taken (-?\d+) pass (\d+) page_end (\d)", log, re.M):
        row, start, waits, taken, cycles, page_end = (int(value) for value in match.groups())
        if page_end:
            continue
        rows.append({"row": row, "late": start - START, "waits": waits, "taken": taken, "pass": cycles,
                     "combined": start - START + waits})
    if not rows:
        raise RuntimeError(f"no row figures in {work / 'run.log'}")
    margin = re.search(r"^FIGURE labeler_row_margin_worst (\d+) \(cell row (\d+)\)", log, re.M)
    held = re.findall(r"^ERROR line (\d+) of page (\d+) held (\d+) cycles", log, re.M)
    errors = [line for line in log.splitlines() if line.startswith("ERROR") and " held " not in line]
    worst = max(rows, key=lambda entry: entry["combined"])
    return {"combined": worst["combined"], "row": worst["row"], "rows": rows,
            "margin": int(margin.group(1)) if margin else None,
            "held": [tuple(int(value) for value in entry) for entry in held], "errors": errors[:5],
            "passed": "BENCH PASS" in log}


def measure(name, cells, period="12.5"):
    write_page(name, cells)
    return run_bench(name, period)


def row_table(result):
    lines = [" row  late  waits  combined  taken   pass"]
    for entry in result["rows"]:
        lines.append(f"{entry['row']:4d} {entry['late']:5d} {entry['waits']:6d} {entry['combined']:9d} "
                     f"{entry['taken']:6d} {entry['pass']:6d}")
    return "\n".join(lines)


# PAGE FAMILIES
# Every page is a ladder of vertical lines on the right whose rung row links them all, so the pass
# after the rung row is the longest one, beside wait patterns in the columns to its left.
def ladder_page(lines=505, gaps=(1,), rung=4, rows=10, teeth_below=1, ladder_below=1, second_bar=False,
                tile=None, tile_width=0):
    """The ladder page of gen_cases with the teeth and lines carried further down, a second bar linked
    in the row under the rung, or a tile over the left columns aligned on the row under the rung."""
    cells, ladder, teeth = gen_cases.ladder_cells(lines, gaps, False, rung, rows)
    cells[rung + 1:rung + 1 + ladder_below, ladder] = True
    cells[rung + 2:, ladder] = False
    cells[rung + 2:rung + 1 + ladder_below, ladder] = True
    cells[rung + 2:, teeth] = False
    cells[rung + 1:rung + 1 + teeth_below, teeth] = True
    cells[:, 0] = True
    if second_bar:
        # a second comb whose bar is linked at the left end of the row under the rung
        cells[rung - 1, 4:teeth[-1] + 1] = True
        cells[rung + 1, 0:5] = True
    if tile is not None:
        pattern = np.array([[char == "#" for char in row] for row in tile.split("/")], bool)
        height, period = pattern.shape
        target = rung + 1
        width = tile_width or ladder[0] - 3
        block = np.tile(pattern, (1, -(-width // period)))[:, :width]
        cells[target + 1 - height:target + 1, 2:2 + width] = block
        cells[:, 0] = True
    return cells


def split_page(lines=505, gaps=(2,), comb_rung=4, ladder_rung=5, teeth_end=5, ladder_end=6, rows=10, stagger=1,
               spacing=2, width=1, readback="lines", rung=True, bar_joined=False, second_rung=None,
               dots_rows=(), dots_from=None, dots_step=2):
    """A comb linked at the left end of one row and a ladder joined in a later row, so that the rows
    that wait most after the comb's link are the ladder's rung row and the row after it.

    The comb's teeth keep the row store's read-ahead meeting its own writes in every row after the
    link. A run under the rung (readback "run") reads every line's label back as a label of one set
    that is not its root, which costs a table read and a search step every two columns. With
    bar_joined the bar starts on the pillar and takes no label of its own. With stagger above 1, line
    k starts in row 2 + k % stagger, so neighbouring lines take labels far apart. With second_rung the
    right half of the ladder is joined in that row instead, which splits the merges over two passes.
    """
    cells = np.zeros((rows, COLUMNS), bool)
    cells[:, 0] = True
    ladder = COLUMNS - spacing * lines + spacing * np.arange(lines) - (width - 1)
    cells[0, ladder] = True
    for phase in range(stagger):
        for column in range(width):
            cells[2 + phase:ladder_end + 1, ladder[phase::stagger] + column] = True
    if rung and second_rung is None:
        cells[ladder_rung, ladder[0]:ladder[-1] + width] = True
    elif rung:
        # the left half of the ladder joined in its rung row, the right half a row later
        half = ladder[lines // 2]
        cells[ladder_rung, ladder[0]:half - 1] = True
        cells[ladder_rung + 1:second_rung, half:] = False
        cells[ladder_rung + 1:second_rung, ladder[lines // 2:]] = True
        cells[second_rung, half:ladder[-1] + width] = True
    # what the row under the rung holds over the ladder
    below = ladder_rung + 1
    if readback == "run":
        cells[below, ladder[0]:ladder[-1] + width] = True
    elif readback == "gaps":
        cells[below, ladder[0]:ladder[-1] + width] = True
        cells[below, ladder] = False
    elif readback == "pairs":
        cells[below, ladder] = True
        cells[below, ladder[::2] + 1] = True
    elif readback == "none":
        cells[below:, ladder[0]:] = False
    right = ladder[0] - 3 if dots_from is None else dots_from - 3
    teeth = gen_cases.comb_teeth(4, right, gaps)
    cells[0, 2:teeth[-1] + 1] = True
    cells[1:comb_rung, 2] = True
    cells[1:teeth_end + 1, teeth] = True
    cells[comb_rung, 0:3] = True
    if bar_joined:
        # the bar starts on the pillar, which leaves one more label for the ladder
        cells[0, 0:3] = True
    if dots_from is not None:
        # single cells that need new labels when the free stack is empty
        for row in dots_rows:
            cells[row, dots_from:ladder[0] - 3:dots_step] = True
    return cells


# The tile of the wait probe's best page over its first 1,780 columns, 652 waits at full width.
BEST_TILE = ".##.#.#/#######/##.#.#./..##.../.#....#/##.#..#"


def tile_page(lines=505, tile=BEST_TILE, tile_row=5, ladder_rung=5, ladder_end=6, rows=10, second_row=None,
              comb_rung=None):
    """A wait probe tile over the columns left of the ladder, aligned on tile_row, and a second copy of
    the tile aligned on second_row when one is given; a pillar in column 0 stands the whole page."""
    cells = np.zeros((rows, COLUMNS), bool)
    ladder = COLUMNS - 2 * lines + 2 * np.arange(lines)
    cells[0, ladder] = True
    cells[2:ladder_end + 1, ladder] = True
    cells[ladder_rung, ladder[0]:ladder[-1] + 1] = True
    pattern = np.array([[char == "#" for char in row] for row in tile.split("/")], bool)
    height, period = pattern.shape
    width = ladder[0] - 6
    block = np.tile(pattern, (1, -(-width // period)))[:, :width]
    for target in (tile_row, second_row):
        if target is not None:
            top = max(0, target + 1 - height)
            cells[top:target + 1, 3:3 + width] |= block[height - (target + 1 - top):]
    if comb_rung is not None:
        # the tile's left end joined to the pillar in one row, linking whatever runs reach column 3
        cells[comb_rung, 0:4] = True
    cells[:, 0] = True
    return cells


FAMILIES = {"ladder_page": ladder_page, "split_page": split_page, "tile_page": tile_page}

# The worst page found: 942 of the 1,008 cycles in cell row 6.
WORST = {"family": "split_page", "gaps": [2], "comb_rung": 4, "ladder_rung": 5, "teeth_end": 5, "ladder_end": 6,
         "lines": 510, "readback": "run", "bar_joined": True}

# Settings measured by the families command, with what each tries.
SPLIT = {"family": "split_page", "gaps": [2], "comb_rung": 4, "ladder_rung": 5, "teeth_end": 5, "ladder_end": 6}
TRIED = [
    ({"gaps": [1]}, "the ladder case's third page: comb and ladder joined in one row"),
    ({"gaps": [2]}, "the same with teeth two columns apart"),
    ({"gaps": [1], "second_bar": True}, "a second bar linked in the row under the rung"),
    ({"gaps": [1], "tile": MERGE_TILE}, "the merge tile left of the ladder"),
    ({**SPLIT, "lines": 505}, "comb linked a row before the rung"),
    ({**SPLIT, "lines": 509}, "the same with 509 lines, every label in use"),
    ({**SPLIT, "lines": 509, "stagger": 2}, "neighbouring lines on labels far apart"),
    ({**SPLIT, "lines": 509, "spacing": 3}, "lines three columns apart"),
    ({**SPLIT, "lines": 509, "readback": "run"}, "a run under the rung reads every line back"),
    ({**SPLIT, "lines": 510, "readback": "run", "bar_joined": True}, "the worst page: the bar on the pillar"),
    ({**SPLIT, "lines": 510, "readback": "run", "bar_joined": True, "spacing": 3}, "the same, lines three apart"),
    ({**SPLIT, "lines": 510, "readback": "run", "bar_joined": True, "second_rung": 6, "ladder_end": 7},
     "the ladder joined half in one row, half in the next"),
    ({**SPLIT, "lines": 510, "readback": "run", "bar_joined": True, "dots_from": 1000, "dots_rows": [5, 6]},
     "single cells that overflow in place of the comb's right part"),
    ({"family": "tile_page", "tile_row": 6, "ladder_rung": 5, "ladder_end": 6}, "the wait probe's best tile"),
]


def page_from(params):
    params = dict(params)
    family = FAMILIES[params.pop("family", "ladder_page")]
    if "gaps" in params:
        params["gaps"] = tuple(params["gaps"])
    return family(**params)


# SEARCH
# Hill climbing on whole pages with the probe's cell edits, kept to the columns left of the ladder so
# the rung row's pass stays as long. Results are taken in submission order, so a seed repeats a climb.
def edit_left(rng, cells, target, right):
    cells = cells.copy()
    kind = rng.integers(0, 5)
    row = rng.integers(max(0, target - 4), target + 1) if rng.random() < 0.8 else rng.integers(0, target + 1)
    if kind <= 1:
        cells[row, rng.integers(1, right)] ^= True
    elif kind == 2:
        height, width = rng.integers(1, 4), rng.integers(1, 9)
        left = rng.integers(1, right - width)
        top = max(0, min(row, target + 1 - height))
        cells[top:top + height, left:left + width] ^= True
    elif kind == 3:
        # copy a stretch of columns elsewhere
        width = rng.integers(4, 65)
        source, place = rng.integers(1, right - width, 2)
        cells[:target + 1, place:place + width] = cells[:target + 1, source:source + width].copy()
    else:
        height, width = rng.integers(1, 4), rng.integers(1, 17)
        left = rng.integers(1, right - width)
        top = max(0, min(row, target + 1 - height))
        cells[top:top + height, left:left + width] = rng.random() < 0.5
    return cells


def climb(seed, minutes, params, workers=6, keep=4, log_name=None):
    rng = np.random.default_rng(seed)
    start_page = page_from(params)
    rung = params.get("ladder_rung", params.get("rung", 4))
    right = COLUMNS - 2 * params.get("lines", 505) - 2
    log_path = OUT / (log_name or f"climb_{seed}.log")
    deadline = time.time() + 60 * minutes
    population = []
    batch = [(start_page, [])]
    evaluations = 0
    with open(log_path, "w") as log, concurrent.futures.ThreadPoolExecutor(workers) as pool:
        log.write(f"start {json.dumps(params)} seed {seed}\n")
        while batch and time.time() < deadline:
            jobs = [pool.submit(measure, f"climb{seed}_{slot}", page) for slot, (page, _) in enumerate(batch)]
            for (page, edits), job in zip(batch, jobs):
                try:
                    result = job.result()
                except RuntimeError as error:
                    log.write(f"failed {error}\n")
                    continue
                evaluations += 1
                held = sum(entry[2] for entry in result["held"])
                figures = " ".join(f"{entry['late']}+{entry['waits']}/{entry['pass']}" for entry in result["rows"])
                log.write(f"{result['combined']} row {result['row']} held {held} errors {len(result['errors'])} "
                          f"edits {len(edits)} | {figures}\n")
                population.append((result["combined"], evaluations, page, edits, result))
            log.flush()
            population.sort(key=lambda entry: (-entry[0], entry[1]))
            population = population[:keep]
            np.save(OUT / f"climb_{seed}_best.npy", population[0][2])
            batch = []
            for _ in range(workers):
                rank = min(rng.geometric(0.5) - 1, len(population) - 1)
                page = population[rank][2]
                for _ in range(rng.integers(1, 4)):
                    page = edit_left(rng, page, rung + 1, right)
                batch.append((page, population[rank][3] + [evaluations]))
        best = population[0]
        log.write(f"BEST {best[0]} after {evaluations} runs\n")
        log.write(row_table(best[4]) + "\n")
    np.save(OUT / f"climb_{seed}_best.npy", best[2])
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["try", "families", "grid", "climb", "replay"])
    parser.add_argument("params", nargs="*", help="page settings as JSON, or saved pages")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--minutes", type=float, default=10)
    parser.add_argument("--workers", type=int, default=6)
    parser.add_argument("--period", default="12.5", help="clk_pix period in ns")
    args = parser.parse_args()
    (OUT / "cases").mkdir(parents=True, exist_ok=True)

    if args.command == "families":
        with concurrent.futures.ThreadPoolExecutor(args.workers) as pool:
            jobs = [pool.submit(measure, f"family{index:02d}", page_from(params))
                    for index, (params, _) in enumerate(TRIED)]
            results = [job.result() for job in jobs]
        with open(OUT / "families.log", "w") as log:
            for (params, note), result in zip(TRIED, results):
                held = sum(entry[2] for entry in result["held"])
                line = (f"{result['combined']:5d} row {result['row']:2d} held {held} margin {result['margin']} "
                        f"errors {len(result['errors'])} {json.dumps(params)}: {note}")
                print(line)
                log.write(line + "\n" + row_table(result) + "\n")
        return

    if args.command == "grid":
        grid = []
        for gaps in ([1], [2], [3], [2, 1], [1, 2, 2]):
            for comb_rung in (3, 4):
                for offset in (0, 1, 2):
                    for teeth_below in (0, 1, 2):
                        grid.append({"family": "split_page", "gaps": gaps, "comb_rung": comb_rung,
                                     "ladder_rung": comb_rung + offset, "teeth_end": comb_rung + teeth_below,
                                     "ladder_end": comb_rung + offset + 1})
        with concurrent.futures.ThreadPoolExecutor(args.workers) as pool:
            jobs = [pool.submit(measure, f"grid{index % args.workers}_{index}", page_from(params))
                    for index, params in enumerate(grid)]
            results = [job.result() for job in jobs]
        with open(OUT / "grid.log", "w") as log:
            for params, result in sorted(zip(grid, results), key=lambda pair: -pair[1]["combined"]):
                held = sum(entry[2] for entry in result["held"])
                figures = " ".join(f"{entry['late']}+{entry['waits']}/{entry['pass']}" for entry in result["rows"])
                line = f"{result['combined']:5d} row {result['row']:2d} held {held} {json.dumps(params)} | {figures}"
                log.write(line + "\n")
        print((OUT / "grid.log").read_text()[:4000])
        return

    if args.command == "climb":
        best = climb(args.seed, args.minutes, json.loads(args.params[0]), args.workers)
        print(best[0], best[4]["row"], best[4]["held"])
        print(row_table(best[4]))
        return

    if args.command == "replay":
        pages = [(pathlib.Path(path).stem, path, np.load(path)) for path in args.params]
    else:
        texts = args.params or [json.dumps(WORST)]
        pages = [(f"try{index}", text, page_from(json.loads(text))) for index, text in enumerate(texts)]
    with concurrent.futures.ThreadPoolExecutor(args.workers) as pool:
        jobs = [pool.submit(measure, f"{name}_pix{args.period}", cells, args.period) for name, _, cells in pages]
        results = [job.result() for job in jobs]
    for (name, text, _), result in zip(pages, results):
        print(name, text, f"clk_pix {args.period} ns")
        print(json.dumps({key: result[key] for key in ("combined", "row", "margin", "held", "errors", "passed")}))
        print(row_table(result))


if __name__ == "__main__":
    main()
