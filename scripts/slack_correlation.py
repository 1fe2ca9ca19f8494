#!/usr/bin/env python3
"""Sets the flow's ten worst setup endpoints per clock at SS beside sign-off's slack.

Reads the flow's list (reports/6_final_worst_setup.tsv of the final stage) and the
sign-off timer's endpoint table (timing/func/SS/sta.tsv of a sign-off run), and
prints a reStructuredText table. Gaps over 10 ps are marked for explanation.
"""
import sys
from pathlib import Path

GAP_PS = 10.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: slack_correlation.py FLOW_WORST_TSV SIGNOFF_STA_TSV")
    flow_file, signoff_file = (Path(name) for name in sys.argv[1:])
    for path in (flow_file, signoff_file):
        if not path.is_file():
            sys.exit(f"slack correlation: {path} is missing")

    flow = []
    for line in flow_file.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3:
            sys.exit(f"slack correlation: unreadable line in {flow_file}: {line!r}")
        flow.append((fields[0], fields[1], float(fields[2])))
    if not flow:
        sys.exit(f"slack correlation: {flow_file} lists no endpoint")

    signoff = {}
    for line in signoff_file.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 6 and fields[0] == "slack" and fields[1] == "max":
            slack = float(fields[4]) * 1000.0
            endpoint = fields[5]
            signoff[endpoint] = min(slack, signoff.get(endpoint, slack))
    if not signoff:
        sys.exit(f"slack correlation: {signoff_file} holds no setup slack")

    rows = []
    missing = 0
    for clock, endpoint, slack in flow:
        if endpoint not in signoff:
            missing += 1
            rows.append((clock, endpoint, f"{slack:.1f}", "not reported", "", ""))
            continue
        gap = signoff[endpoint] - slack
        rows.append((clock, endpoint, f"{slack:.1f}", f"{signoff[endpoint]:.1f}", f"{gap:+.1f}",
                     "over 10 ps" if abs(gap) > GAP_PS else ""))
    header = ("Clock", "Endpoint", "Flow (ps)", "Sign-off (ps)", "Gap (ps)", "Note")
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    if missing:
        sys.exit(f"slack correlation: {missing} endpoints have no sign-off slack")


if __name__ == "__main__":
    main()
