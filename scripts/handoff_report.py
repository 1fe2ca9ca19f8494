#!/usr/bin/env python3
import argparse
import hashlib
import math
import pathlib
import re
import sys

# The hand-off's mean arrivals may differ from sign-off's by ARRIVAL_LIMIT, and the worst slack of
# a port group in the model from that in the netlist by GROUP_LIMIT (ps).
ARRIVAL_LIMIT = 2.0
GROUP_LIMIT = 10.0
TROUBLE = re.compile(r"\b(warning|error)\b", re.IGNORECASE)
MARK = re.compile(r"^readback: (begin|end) (\S+)$")


def check_logs(logs):
    failures = []
    for log in logs:
        path = pathlib.Path(log)
        if not path.is_file():
            failures.append(f"{log}: missing")
            continue
        lines = path.read_text(errors="replace").splitlines()
        inside = None
        reads = []
        for number, line in enumerate(lines, 1):
            mark = MARK.match(line)
            if mark:
                kind, name = mark.groups()
                if kind == "begin":
                    if inside:
                        failures.append(f"{log}:{number}: {name} begins inside {inside}")
                    inside = name
                else:
                    if inside != name:
                        failures.append(f"{log}:{number}: {name} ends outside its read")
                    reads.append(name)
                    inside = None
            elif inside and TROUBLE.search(line):
                failures.append(f"{log}:{number}: reading {inside}: {line.strip()}")
        if inside:
            failures.append(f"{log}: {inside} never finished")
        done = [line for line in lines if line.startswith("readback: done ")]
        if not done:
            failures.append(f"{log}: no closing line")
        elif not reads:
            failures.append(f"{log}: read nothing")
        else:
            print(f"readback {done[-1][15:]}: {', '.join(reads)} clean")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def group_of(port, direction):
    name = port.split("[")[0]
    if name.endswith("_rst_n"):
        interface = "reset"
    elif name in ("scan_en", "scan_mode", "scan_clk"):
        interface = "scan control"
    else:
        interface = {"host": "host", "fab": "fabric", "mem": "memory", "scan": "scan"}.get(name.split("_")[0], "other")
    return f"{interface} {'inputs' if direction == 'input' else 'outputs'}"


def read_slacks(path):
    slacks = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise SystemExit(f"FAIL {path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise SystemExit(f"FAIL {path}:{number}: unparsed line {line!r}")
        values = []
        for field in fields[2:]:
            try:
                value = float(field)
            except ValueError:
                raise SystemExit(f"FAIL {path}:{number}: unparsed slack {field!r}")
            values.append(None if math.isinf(value) or abs(value) >= 1e29 else value)
        slacks[fields[0]] = (fields[1], values[0], values[1])
    if not slacks:
        raise SystemExit(f"FAIL {path}: no ports")
    return slacks


def compare(work, corners, differences):
    rows = []
    table = {}
    one_sided = []
    for corner in corners:
        netlist = read_slacks(work / f"ports_netlist_{corner}.txt")
        model = read_slacks(work / f"ports_model_{corner}.txt")
        if set(netlist) != set(model):
            only = sorted(set(netlist) ^ set(model))
            raise SystemExit(f"FAIL {corner}: port lists differ, e.g. {only[:5]}")
        for port in sorted(netlist):
            direction = netlist[port][0]
            if model[port][0] != direction:
                raise SystemExit(f"FAIL {corner} {port}: {direction} in the netlist, {model[port][0]} in the model")
            group = group_of(port, direction)
            for index, check in ((1, "setup"), (2, "hold")):
                ours, theirs = netlist[port][index], model[port][index]
                if ours is None and theirs is None:
                    continue
                if ours is None or theirs is None:
                    one_sided.append((corner, port, group, check, ours, theirs))
                    continue
                difference = theirs - ours
                rows.append((corner, port, group, check, ours, theirs, difference))
                entry = table.setdefault((corner, group, check), {"ports": 0, "netlist": math.inf, "model": math.inf,
                                                                   "largest": 0.0, "at": ""})
                entry["ports"] += 1
                entry["netlist"] = min(entry["netlist"], ours)
                entry["model"] = min(entry["model"], theirs)
                if abs(difference) > abs(entry["largest"]):
                    entry["largest"], entry["at"] = difference, port
    if not rows:
        raise SystemExit("FAIL no port is timed on both sides")

    def show(value):
        return "-" if value is None else f"{value:.1f}"

    with open(differences, "w") as output:
        output.write("# Port slack of the Liberty model against the routed netlist with its SPEF, in ps.\n")
        output.write("# difference = model - netlist; a positive difference means the model is optimistic.\n")
        output.write(f"{'corner':6} {'check':5} {'group':22} {'port':26} {'netlist':>9} {'model':>9} {'difference':>10}\n")
        for corner, port, group, check, ours, theirs, difference in rows:
            output.write(f"{corner:6} {check:5} {group:22} {port:26} {ours:9.1f} {theirs:9.1f} {difference:10.1f}\n")
        for corner, port, group, check, ours, theirs in one_sided:
            output.write(f"{corner:6} {check:5} {group:22} {port:26} {show(ours):>9} {show(theirs):>9} {'one side':>10}\n")

    lines = ["Liberty model against the routed netlist, worst port slack by group (ps)", ""]
    header = f"{'corner':6} {'check':5} {'group':22} {'ports':>5} {'netlist':>8} {'model':>8} {'largest':>8}  at port"
    lines += [header, "-" * len(header)]
    failures = []
    for (corner, group, check), entry in sorted(table.items(), key=lambda item: (corners.index(item[0][0]), item[0][2], item[0][1])):
        gap = entry["model"] - entry["netlist"]
        verdict = "" if abs(gap) <= GROUP_LIMIT else "  FAIL"
        lines.append(f"{corner:6} {check:5} {group:22} {entry['ports']:5d} {entry['netlist']:8.1f} {entry['model']:8.1f} "
                     f"{entry['largest']:8.1f}  {entry['at']}{verdict}")
        if verdict:
            failures.append(f"{corner} {check} {group}: model {entry['model']:.1f} ps against netlist "
                            f"{entry['netlist']:.1f} ps, {gap:+.1f} ps beyond {GROUP_LIMIT:.0f} ps")
    lines.append("")
    lines.append(f"{len(rows)} port checks compared, {len(one_sided)} timed on one side only.")
    for corner, port, group, check, ours, theirs in one_sided[:20]:
        lines.append(f"  {corner} {check} {port}: netlist {show(ours)}, model {show(theirs)}")
    return lines, failures


# The date line is left out, because it is all that two extractions of one layout differ in.
def spef_digest(path):
    digest = hashlib.md5()
    with open(path, "rb") as spef:
        for number, line in enumerate(spef):
            if not line.startswith(b"*DATE"):
                digest.update(line)
            if number >= 20:
                break
        for block in iter(lambda: spef.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def read_means(path, pattern):
    if not path.is_file():
        return None, f"{path}: missing"
    found = re.findall(pattern, path.read_text(), re.MULTILINE)
    if not found:
        return None, f"{path}: no mean arrival"
    return {clock: float(value) for clock, value in found}, None


def arrival_check(work, handoff, signoff, corners):
    lines = ["Mean clock arrival of the hand-off constraints against sign-off's extraction (ps)", ""]
    header = f"{'mode':5} {'clock':9} {'corner':6} {'hand-off':>9} {'sign-off':>9} {'difference':>10}"
    lines += [header, "-" * len(header)]
    failures = []
    for mode in ("func", "shift"):
        rows = {}
        for corner in corners:
            ours, failure = read_means(handoff / f"kdir_{mode}_{corner}.sdc",
                                       r"^# Mean arrival of (\S+) at its registers: ([-0-9.]+) ps\.$")
            if failure:
                failures.append(failure)
                continue
            spef = signoff / "parasitics" / f"{corner}.spef"
            path = work / f"signoff_arrival_{mode}_{corner}.txt"
            if not spef.is_file():
                failures.append(f"{spef}: missing, so {mode} {corner} has no sign-off figure")
                continue
            if path.is_file() and path.stat().st_mtime < spef.stat().st_mtime:
                failures.append(f"{path}: older than {spef}")
                continue
            theirs, failure = read_means(path, r"^(\S+) ([-0-9.]+)$")
            if failure:
                failures.append(failure)
                continue
            lines_read = path.read_text().splitlines()
            unparsed = [line for line in lines_read[1:] if not re.match(r"^\S+ -?[0-9]+\.[0-9]+$", line)]
            if unparsed:
                failures.append(f"{path}: unparsed line {unparsed[0]!r}")
                continue
            source = re.match(r"^# .* on (\S+)$", lines_read[0])
            if not source or pathlib.Path(source.group(1)).resolve() != spef.resolve():
                failures.append(f"{path}: not measured on {spef}")
                continue
            if set(ours) != set(theirs):
                failures.append(f"{mode} {corner}: clocks {sorted(ours)} in the constraints, {sorted(theirs)} at sign-off")
                continue
            # The procedure gives 0 where it finds no register of the clock on a built tree.
            empty = sorted(clock for clock in ours if ours[clock] == 0.0 or theirs[clock] == 0.0)
            if empty:
                failures.append(f"{mode} {corner}: no register measured for {', '.join(empty)}")
                continue
            for clock in ours:
                rows.setdefault(clock, []).append((corner, ours[clock], theirs[clock]))
        for clock, entries in rows.items():
            for corner, ours, theirs in entries:
                difference = ours - theirs
                verdict = "" if abs(difference) <= ARRIVAL_LIMIT else "  FAIL"
                lines.append(f"{mode:5} {clock:9} {corner:6} {ours:9.1f} {theirs:9.1f} {difference:10.1f}{verdict}")
                if verdict:
                    failures.append(f"{mode} {clock} {corner}: hand-off {ours:.1f} ps, sign-off {theirs:.1f} ps, "
                                    f"{difference:+.1f} ps beyond {ARRIVAL_LIMIT:.0f} ps")
    lines.append("")
    lines.append(f"Sign-off's figures are taken on {signoff}/parasitics/CORNER.spef in a session like that of the")
    lines.append(f"constraints. A difference beyond {ARRIVAL_LIMIT:.0f} ps fails.")
    return lines, failures


def summary(work, handoff, signoff, corners, differences, target, stamp):
    lines = [f"kdir hand-off, written by make handoff ({stamp})", ""]

    lines += ["Run time and peak memory of each step", ""]
    times = sorted((work / "times").glob("*"))
    if not times:
        raise SystemExit(f"FAIL {work}/times holds no run time")
    for path in times:
        lines.append(f"  {path.name:24} {path.read_text().strip()}")

    lines += ["", "Read-back in the open timer", ""]
    logs = sorted(work.glob("readback_*.log"))
    if len(logs) != 3 * len(corners):
        raise SystemExit(f"FAIL {work}: {len(logs)} read-back logs, not {3 * len(corners)}")
    for log in logs:
        text = log.read_text(errors="replace").splitlines()
        reads = [MARK.match(line).group(2) for line in text if MARK.match(line) and line.startswith("readback: end")]
        notes = [line[10:] for line in text if line.startswith("readback: ") and not MARK.match(line)
                 and not line.startswith("readback: done")]
        lines.append(f"  {log.stem[9:]:12} read clean: {', '.join(reads)}")
        lines += [f"  {'':12} {note}" for note in notes]

    lines += [""]
    arrival_lines, failures = arrival_check(work, handoff, signoff, corners)
    lines += arrival_lines

    lines += ["", "Skew schedule, routed offset of the scheduled macro clock pins from the mean arrival (ps)", ""]
    for corner in corners:
        path = work / f"skew_routed_{corner}.txt"
        groups = {}
        for line in path.read_text().splitlines()[1:]:
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"FAIL {path}: unparsed line {line!r}")
            groups.setdefault(fields[3], []).append(float(fields[4]))
        if not groups:
            raise SystemExit(f"FAIL {path}: no scheduled pin")
        for intended, offsets in sorted(groups.items()):
            lines.append(f"  {corner}  intended {intended:>4}: {len(offsets):2d} pins, {min(offsets):.1f} to {max(offsets):.1f}")

    digests = {corner: spef_digest(handoff / f"kdir_{corner}.spef") for corner in corners}
    lines += ["", "Parasitics", ""]
    if len(set(digests.values())) == 1:
        lines.append("  The rules file holds one extraction model, and the SPEF files of all corners are identical.")
    else:
        lines.append(f"  The SPEF files of the corners differ ({len(set(digests.values()))} distinct).")
    for corner in corners:
        theirs = signoff / "parasitics" / f"{corner}.spef"
        if theirs.is_file():
            same = "equals" if spef_digest(theirs) == digests[corner] else "differs from"
            lines.append(f"  kdir_{corner}.spef {same} sign-off's {theirs}.")

    compare_lines, compare_failures = compare(work, corners, differences)
    lines += [""] + compare_lines
    failures += compare_failures
    print("\n".join(lines))
    if failures:
        for path in (differences, target):
            path.unlink(missing_ok=True)
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    target.write_text("\n".join(lines) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    logs = commands.add_parser("logs")
    logs.add_argument("logs", nargs="+")
    report = commands.add_parser("summary")
    report.add_argument("--work", type=pathlib.Path, required=True)
    report.add_argument("--handoff", type=pathlib.Path, required=True)
    report.add_argument("--signoff", type=pathlib.Path, required=True)
    report.add_argument("--corners", nargs="+", required=True)
    report.add_argument("--differences", type=pathlib.Path, required=True)
    report.add_argument("--summary", type=pathlib.Path, required=True)
    report.add_argument("--stamp", required=True)
    arguments = parser.parse_args()
    if arguments.command == "logs":
        return check_logs(arguments.logs)
    return summary(arguments.work, arguments.handoff, arguments.signoff, arguments.corners, arguments.differences,
                   arguments.summary, arguments.stamp)


if __name__ == "__main__":
    sys.exit(main())
