#!/usr/bin/env python3
import argparse
import re
import sys

import scan_chains


def place(text):
    chain, position = text.split(":")
    return int(chain), int(position)


def statement_span(netlist, flop):
    match = re.search(rf"^\s*SDFH\w+\s+\\?{re.escape(flop)}\s", netlist, re.M)
    if not match:
        sys.exit(f"break_chain: no scan flop {flop}")
    return match.start(), netlist.index(";", match.start())


def scan_input(netlist, flop):
    start, end = statement_span(netlist, flop)
    return re.search(r"\.SI\(([^()]*)\)", netlist[start:end]).group(1)


def set_scan_input(netlist, flop, net):
    start, end = statement_span(netlist, flop)
    statement, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({net})", netlist[start:end])
    if count != 1:
        sys.exit(f"break_chain: no SI pin on {flop}")
    return netlist[:start] + statement + netlist[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--cut", type=place, metavar="CHAIN:POSITION",
                        help="leave the scan input of that flop unconnected")
    action.add_argument("--swap", type=place, nargs=2, metavar="CHAIN:POSITION",
                        help="exchange the scan inputs of two flops")
    args = parser.parse_args()

    cells, loads = scan_chains.read_netlist(args.netlist)
    wanted = [args.cut] if args.cut else args.swap
    flops = []
    for chain, position in wanted:
        result, fault = scan_chains.trace(chain, cells, loads)
        if result is None:
            sys.exit(f"break_chain: chain {chain} {fault}")
        flops.append(result[0][position])

    netlist = open(args.netlist).read()
    if args.cut:
        netlist = set_scan_input(netlist, flops[0], "")
        print(f"break_chain: scan input of {flops[0]} (chain {args.cut[0]}, flop {args.cut[1]}) left open")
    else:
        first, second = (scan_input(netlist, flop) for flop in flops)
        netlist = set_scan_input(netlist, flops[0], second)
        netlist = set_scan_input(netlist, flops[1], first)
        print(f"break_chain: scan inputs of {flops[0]} and {flops[1]} exchanged")
    with open(args.output, "w") as handle:
        handle.write(netlist)


if __name__ == "__main__":
    main()
