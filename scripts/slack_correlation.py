#!/usr/bin/env python3
"""Sets the flow's worst endpoints beside sign-off's slack for the same endpoints.

Reads the flow's ten worst setup endpoints per clock at SS and ten worst hold endpoints per mode
at FF (reports/6_final_worst_setup.tsv and 6_final_worst_hold.tsv of the final stage), and the
sign-off timer's endpoint tables (timing/MODE/CORNER/sta.tsv of a sign-off run). Prints a
reStructuredText table and fails when a row is more than 3 ps apart or has no sign-off slack,
unless the gaps file explains that row. An explanation that matches no row over 3 ps fails too.
"""
import sys
from pathlib import Path

GAP_PS = 3.0


def read_flow(path, kind):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"slack correlation: unreadable line in {path}: {line!r}")
        rows.append((kind, fields[0], fields[1], float(fields[2])))
    if not rows:
        sys.exit(f"slack correlation: {path} lists no endpoint")
    return rows


def read_signoff(path, check):
    delay = "max" if check == "setup" else "min"
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == delay and fields[2] == check:
            slack = float(fields[4]) * 1000.0
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        sys.exit(f"slack correlation: {path} holds no {check} slack")
    return slacks


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: slack_correlation.py FLOW_SETUP_TSV FLOW_HOLD_TSV SIGNOFF_TIMING_DIR [GAPS_TSV]")
    setup_file, hold_file, timing_dir = (Path(name) for name in sys.argv[1:4])
    explained = {}
    if len(sys.argv) == 5:
        gaps_file = Path(sys.argv[4])
        if not gaps_file.is_file():
            sys.exit(f"slack correlation: {gaps_file} is missing")
        for line in gaps_file.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 4 or not fields[3].strip():
                sys.exit(f"slack correlation: unreadable line in {gaps_file}: {line!r}")
            explained[(fields[0], fields[1], fields[2])] = fields[3].strip()
    tables = {
        ("setup", "func"): timing_dir / "func" / "SS" / "sta.tsv",
        ("hold", "func"): timing_dir / "func" / "FF" / "sta.tsv",
        ("hold", "shift"): timing_dir / "shift" / "FF" / "sta.tsv",
    }
    for path in [setup_file, hold_file, *tables.values()]:
        if not path.is_file():
            sys.exit(f"slack correlation: {path} is missing")

    flow = read_flow(setup_file, "setup SS") + read_flow(hold_file, "hold FF")
    signoff = {key: read_signoff(path, key[0]) for key, path in tables.items()}

    rows = []
    failures = 0
    for kind, group, endpoint, slack in flow:
        check = kind.split()[0]
        mode = group if check == "hold" else "func"
        if (check, mode) not in signoff:
            sys.exit(f"slack correlation: no sign-off table for {check} in mode {mode}")
        table = signoff[(check, mode)]
        if endpoint not in table:
            failures += 1
            rows.append((kind, group, endpoint, f"{slack:.1f}", "not reported", "", "no sign-off slack"))
            continue
        gap = table[endpoint] - slack
        over = abs(gap) > GAP_PS
        key = (kind, group, endpoint)
        note = f"over {GAP_PS:.0f} ps" if over else ""
        if over and key in explained:
            note = "explained"
            explained.pop(key)
        else:
            failures += over
        rows.append((kind, group, endpoint, f"{slack:.1f}", f"{table[endpoint]:.1f}", f"{gap:+.1f}", note))

    header = ("Check", "Group", "Endpoint", "Flow (ps)", "Sign-off (ps)", "Gap (ps)", "Note")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    for kind, group, endpoint in explained:
        print(f"stale explanation: {kind} {group} {endpoint} is no row over {GAP_PS:.0f} ps")
        failures += 1
    if failures:
        sys.exit(f"slack correlation: {failures} of {len(rows)} rows over {GAP_PS:.0f} ps or without sign-off slack")
    noted = sum(1 for row in rows if row[-1] == "explained")
    print(f"slack correlation: {len(rows) - noted} of {len(rows)} rows within {GAP_PS:.0f} ps, "
          f"{noted} over it and explained")


if __name__ == "__main__":
    main()
