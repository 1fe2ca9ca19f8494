#!/usr/bin/env python3
"""Holds the routed layout to zero router violations and non-negative slack.

Reads the final stage's log and the logs of the routing stages in their order; the
last router count found is that of the final route. A miss passes only
where signoff/pending lists it under route:violations or
route:KIND/CORNER/GROUP (for example route:setup/ss/core_clk).
"""
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^(setup|hold) (ss|ff) (.+): worst (-?[0-9.]+) ps, tns (-?[0-9.]+) ps, (\d+) failing endpoints$")
ROUTER = re.compile(r"^router violations: (\d+)$")
GROUPS = ("core_clk", "host_clk", "fab_clk", "scan_clk", "path delay")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: route_check.py FINAL_LOG PENDING ROUTE_LOG...")
    final_log, pending, *route_logs = (Path(name) for name in sys.argv[1:])
    for log in (final_log, *route_logs):
        if not log.is_file():
            sys.exit(f"route check: {log} is missing")
    listed = pending_keys(pending)
    misses = []

    # ROUTER VIOLATIONS
    counts = [ROUTER.match(line) for log in route_logs for line in log.read_text().splitlines()]
    counts = [match for match in counts if match]
    if not counts:
        sys.exit(f"route check: no router violation count in {', '.join(map(str, route_logs))}")
    total = int(counts[-1].group(1))
    print(f"router violations: {total}")
    if total > 0:
        misses.append(("route:violations", f"{total} router violations"))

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
