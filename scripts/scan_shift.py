#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts" / "scan_shift_tb.sv"
MACROS = ROOT / "scripts" / "scan_shift_macros.sv"
CHAINS = 8
CLOCKS = {"clk_pix", "clk_reg"}
LINE = re.compile(r"chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)")

# Cells without pins carry no logic and only slow the build.
PHYSICAL = re.compile(r"^\s*sky130_fd_sc_hd__(decap|fill|tapvpwrvgnd)_\d+\s+\S+\s*\(\);\s*$")

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")
PASSING = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|inv|clkinv|clkinvlp|bufinv)_\d+")
OUTPUTS = ("X", "Y", "Q", "Q_N", "HI", "LO", "GCLK")
FAULTS = ("reset_in_shift",)


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chains(report):
    if not report.is_file():
        fail(f"no chain report {report}")
    lengths = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        match = LINE.fullmatch(line.strip())
        if not match:
            fail(f"{report}:{number}: unparsed line '{line}'")
        chain, clock, flops, first, last = match.groups()
        chain = int(chain)
        if chain in lengths:
            fail(f"{report}:{number}: chain {chain} listed twice")
        if clock not in CLOCKS:
            fail(f"{report}:{number}: unknown clock {clock}")
        if int(flops) < 1:
            fail(f"{report}:{number}: chain {chain} is empty")
        lengths[chain] = (int(flops), first.replace("\\", ""), last.replace("\\", ""))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# The flops named in the report must stand in the netlist, so a report of another layout
# fails here rather than as a mismatch in simulation.
def filter_netlist(netlist, target, chains):
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    text = netlist.read_text()
    kept = [line for line in text.splitlines() if not PHYSICAL.match(line)]
    target.write_text("\n".join(kept) + "\n")
    names = set(re.findall(r"^\s*sky130_fd_sc_hd__sdf\w+\s+\\?(\S+)", text, re.M))
    for chain, (_, first, last) in sorted(chains.items()):
        for flop in (first, last):
            if flop not in names:
                fail(f"chain {chain} flop {flop} is not a scan flop of {netlist}")
    return text


# The cell or port behind a net, past buffers and inverters.
def trace_source(net, drivers):
    for _ in range(1000):
        if net not in drivers:
            return None, net
        cell, name, pins = drivers[net]
        if not PASSING.fullmatch(cell):
            return (cell, name, pins), net
        net = pins["A"]
    fail(f"net {net} passes through 1,000 buffers")


# Each chain is traced from its scan output back to its scan input through the flops' SCD pins. A
# flop whose reset or set pin comes from a tie cell or a constant never resets, and every other flop
# with such a pin must take the port resets in scan mode.
def reset_flops(text, chains):
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        for pin in OUTPUTS:
            if pin in pins:
                drivers[pins[pin]] = (cell, name.strip(), pins)
    counts = {}
    for chain in sorted(chains):
        count = 0
        seen = set()
        source, net = trace_source(f"scan_out[{chain}]", drivers)
        while source is not None:
            cell, name, pins = source
            if "SCD" not in pins or name in seen:
                fail(f"chain {chain} reaches {name} ({cell}), not a scan flop or its scan input")
            seen.add(name)
            for pin in ("RESET_B", "SET_B"):
                if pin in pins:
                    tie, level = trace_source(pins[pin], drivers)
                    constant = re.fullmatch(r"1'[bh][01]", level) or (tie is not None and "__conb_" in tie[0])
                    count += not constant
            source, net = trace_source(pins["SCD"], drivers)
        if net != f"scan_in[{chain}]":
            fail(f"chain {chain} starts at {net}, not at scan_in[{chain}]")
        print(f"chain {chain} traced through {len(seen)} flops, {count} with a reset or set")
        counts[chain] = count
    return counts


def build(netlist, work, threads):
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    if not shutil.which("verilator"):
        fail("verilator is not on PATH")
    cells = Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    sources = [BENCH, MACROS, netlist, cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    for source in sources:
        if not source.is_file():
            fail(f"missing {source}")
    # At -Os the C++ build of the netlist takes ten minutes, against about one at -O0, and
    # the run takes seconds either way.
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "scan_shift",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-assign", "unique", "--x-initial", "unique",
               "-j", str(threads), "--build-jobs", str(threads),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1"] + [str(source) for source in sources]

    # Rebuild only when the sources or the command change.
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    stamp = work / "build.sha256"
    binary = work / "obj" / "scan_shift"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"build of {netlist.name} is up to date")
        return binary

    start = time.time()
    with open(work / "build.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=1800)
        except subprocess.TimeoutExpired:
            fail("build ran past 1800 s")
    if result.returncode != 0 or not binary.is_file():
        print((work / "build.log").read_text()[-3000:])
        fail(f"build failed, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"built in {time.time() - start:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--report", type=Path, default=ROOT / "build/seg/reports/scan_chains.rpt")
    parser.add_argument("--work", type=Path, default=ROOT / "build/dft/scan")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--fault", choices=FAULTS, help="break the scan protocol on purpose, for the self-test")
    args = parser.parse_args()

    chains = read_chains(args.report)
    work = (args.work / args.netlist.stem).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    text = filter_netlist(args.netlist, netlist, chains)
    resets = reset_flops(text, chains)
    binary = build(netlist, work, args.threads)

    plusargs = [f"+chain_length{chain}={chains[chain][0]}" for chain in range(CHAINS)]
    plusargs += [f"+reset_flops{chain}={resets[chain]}" for chain in range(CHAINS)]
    if args.fault:
        plusargs.append(f"+fault={args.fault}")
    start = time.time()
    try:
        result = subprocess.run([str(binary), "+verilator+rand+reset+2", "+verilator+seed+7"] + plusargs,
                                capture_output=True, text=True, timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    output = result.stdout + result.stderr
    (work / "run.log").write_text(output)
    print(output.strip())
    print(f"simulated in {time.time() - start:.0f} s")
    lines = output.splitlines()
    if result.returncode != 0 or "SCAN SHIFT PASS" not in lines or any("SCAN SHIFT FAIL" in line for line in lines):
        fail(f"{args.netlist} against {args.report}")


if __name__ == "__main__":
    main()
