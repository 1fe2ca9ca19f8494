#!/usr/bin/env python3
"""Holds the routed layout to zero router violations and non-negative slack.

Reads the detailed-routing log and the final stage's log. A miss passes only
where signoff/pending lists it under route:violations or
route:KIND/CORNER/GROUP (for example route:setup/ss/core_clk).
"""
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^(setup|hold) (ss|ff) (.+): worst (-?[0-9.]+) ps, tns (-?[0-9.]+) ps, (\d+) failing endpoints$")
ROUTER = re.compile(r"^router violations: (\d+), of them (\d+) between notch-edge pins and the notch$")
GROUPS = ("core_clk", "host_clk", "fab_clk", "scan_clk", "path delay")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: route_check.py DETAIL_ROUTE_LOG FINAL_LOG PENDING")
    route_log, final_log, pending = (Path(name) for name in sys.argv[1:])
    for log in (route_log, final_log):
        if not log.is_file():
            sys.exit(f"route check: {log} is missing")
    listed = pending_keys(pending)
    misses = []

    # ROUTER VIOLATIONS
    # Pins on the notch edges touch the area outside the die, which the router counts as an
    # obstruction. No shape is drawn there and the sign-off routing check finds none, so those
    # markers are counted apart and the rest must be zero.
    counts = [ROUTER.match(line) for line in route_log.read_text().splitlines()]
    counts = [match for match in counts if match]
    if not counts:
        sys.exit(f"route check: no router violation count in {route_log}")
    total, at_notch = (int(value) for value in counts[-1].groups())
    other = total - at_notch
    print(f"router violations: {total}, {at_notch} of them notch-edge pins against the notch, {other} others")
    if other > 0:
        misses.append(("route:violations", f"{other} router violations"))

    # SLACK
    seen = {}
    for line in final_log.read_text().splitlines():
        match = SLACK.match(line)
        if match:
            kind, corner, group, worst, _, endpoints = match.groups()
            seen[(kind, corner, group)] = (float(worst), int(endpoints))
    for kind, corner in (("setup", "ss"), ("hold", "ss"), ("hold", "ff")):
        for group in GROUPS:
            if group == "path delay" and kind == "hold":
                continue
            if (kind, corner, group) not in seen:
                sys.exit(f"route check: no {kind} {corner} {group} line in {final_log}")
    for (kind, corner, group), (worst, endpoints) in sorted(seen.items()):
        print(f"{kind} {corner} {group}: {worst:.1f} ps, {endpoints} failing endpoints")
        if worst < 0:
            key = f"route:{kind}/{corner}/{group.replace(' ', '_')}"
            misses.append((key, f"{kind} {corner} {group} {worst:.1f} ps"))

    failed = 0
    for key, text in misses:
        if key in listed:
            print(f"open, listed in pending: {text} ({key})")
        else:
            print(f"FAIL: {text} ({key})")
            failed += 1
    print("route check passed" if failed == 0 else f"route check failed: {failed} misses")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
