#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_\d+")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_\d+")


def fail(message):
    sys.exit(f"scan_break: {message}")


# Chain order from the netlist: each scan input is traced back through buffers and pairs of
# inverters to the flop or port that feeds it.
def chain_order(text, chain):
    output = {}
    scan_input = {}
    buffered = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if "SCD" in pins and "Q" in pins:
            output[name] = pins["Q"]
            scan_input[name] = (pins["SCD"], match.start(3) + body.index(".SCD("))
        elif BUFFERS.fullmatch(cell) and "X" in pins:
            buffered[pins["X"]] = (pins["A"], 0)
        elif INVERTERS.fullmatch(cell) and "Y" in pins:
            buffered[pins["Y"]] = (pins["A"], 1)

    def source(net):
        inversions = 0
        while net in buffered:
            net, inverted = buffered[net]
            inversions += inverted
        return net, inversions % 2

    following = {}
    for name, (net, _) in scan_input.items():
        driver, inverted = source(net)
        if not inverted:
            following[driver] = name
    order = []
    net = f"scan_in[{chain}]"
    while net in following:
        flop = following.pop(net)
        order.append(flop)
        net = output[flop]
    return order, scan_input


def break_netlist(source, target, chain, position):
    text = source.read_text()
    order, scan_input = chain_order(text, chain)
    if len(order) <= position:
        fail(f"chain {chain} of {source} has {len(order)} flops, too few to break at {position}")

    # The flop at the position takes the scan input of the flop before it, which drops
    # that flop from the chain and shortens it by one.
    skipped = order[position - 1]
    taker = order[position]
    old_net, offset = scan_input[taker]
    new_net = scan_input[skipped][0]
    old = f".SCD({old_net}" if not old_net.startswith("\\") else f".SCD({old_net} "
    if not text.startswith(old, offset):
        fail(f"SCD pin of {taker} not found")
    new = f".SCD({new_net} " if new_net.startswith("\\") else f".SCD({new_net}"
    target.write_text(text[:offset] + new + text[offset + len(old):])
    print(f"{target}: chain {chain} of {len(order)} flops now skips {skipped}")


def break_report(source, target, chain):
    lines = source.read_text().splitlines()
    pattern = re.compile(rf"^(chain {chain} clock \S+ flops )(\d+)( .*)$")
    changed = [pattern.sub(lambda m: f"{m[1]}{int(m[2]) + 1}{m[3]}", line) for line in lines]
    if changed == lines:
        fail(f"chain {chain} not in {source}")
    target.write_text("\n".join(changed) + "\n")
    print(f"{target}: chain {chain} listed one flop longer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--netlist-chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=400)
    parser.add_argument("--report-chain", type=int, default=7)
    args = parser.parse_args()

    args.target.mkdir(parents=True, exist_ok=True)
    break_netlist(args.netlist, args.target / "skip.v", args.netlist_chain, args.position)
    break_report(args.report, args.target / "long.rpt", args.report_chain)


if __name__ == "__main__":
    main()
