#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("instance", help="start of the instance name, without the escape")
    parser.add_argument("pin")
    parser.add_argument("value", choices=["0", "1"])
    args = parser.parse_args()

    netlist = open(args.netlist).read()
    matches = list(re.finditer(rf"^\s*\w+\s+\\?({re.escape(args.instance)}\S*)\s", netlist, re.M))
    if len(matches) != 1:
        sys.exit(f"tie_pin: {len(matches)} instances named {args.instance}* in {args.netlist}")
    match = matches[0]
    end = netlist.index(";", match.start())
    statement, count = re.subn(rf"\.{args.pin}\([^()]*\)", f".{args.pin}(1'b{args.value})",
                               netlist[match.start():end])
    if count != 1:
        sys.exit(f"tie_pin: no pin {args.pin} on {args.instance}")
    with open(args.output, "w") as handle:
        handle.write(netlist[:match.start()] + statement + netlist[end:])
    print(f"tie_pin: {match.group(1)}/{args.pin} tied to {args.value}")


if __name__ == "__main__":
    main()
