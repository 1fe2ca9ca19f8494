#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

# The scan chain tracer of the scan shift testbench is reused, so both read the chains alike.
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tb" / "scan"))
import scan_chains  # noqa: E402

BEGIN = re.compile(r"^\.\. generated table: (\S+) \(make pin_tables\)\s*$")
END = re.compile(r"^\.\. end of generated table\s*$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
ROUTER = re.compile(r"^router violations: (\d+)$")
# An ECO stage whose mode already passes copies the routed design unchanged and runs no router.
PASSES_THROUGH = re.compile(r"^eco: \w+ mode passes, the routed design passes through$")
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
EDGE_REACH = Decimal("0.2")  # largest gap in um between a pin and its die edge

FUNCTIONAL_CLOCKS = ("core_clk", "host_clk", "fab_clk")
SHIFT_CLOCK = "scan_clk"
SCAN_ENABLE = "scan_en"
INTERFACES = ("host link", "fabric link", "memory port", "clocks", "resets", "scan")


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the {what} {path}: {error.strerror}")


def um(value, places=2):
    step = Decimal(1).scaleb(-places)
    return str(value.quantize(step, rounding=ROUND_HALF_UP))


def exact(value):
    return format(value.normalize(), "f")


def span(values, places=2):
    low, high = um(min(values), places), um(max(values), places)
    return low if low == high else f"{low} to {high}"


def runs(values):
    found = []
    for value in sorted(values):
        if found and value == found[-1][1] + 1:
            found[-1][1] = value
        else:
            found.append([value, value])
    return found


def numbers(indices):
    """Numbers as runs, such as '0, 1' or '3, 4, 6 to 11'."""
    parts = []
    for low, high in runs(indices):
        if high - low >= 2:
            parts.append(f"{low} to {high}")
        else:
            parts.extend(str(value) for value in range(low, high + 1))
    return ", ".join(parts)


def bus_of(name):
    match = BIT.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def layer_key(layer):
    match = re.search(r"\d+", layer)
    return (int(match.group()) if match else 0, layer)


# DEF
Pin = collections.namedtuple("Pin", "name direction use layers box shapes")


def read_def(path):
    # Only the head of the file is parsed, so a copy cut short is caught by its last line.
    try:
        with open(path, "rb") as handle:
            handle.seek(max(0, os.path.getsize(path) - 64))
            tail = handle.read().split()
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the DEF {path}: {error.strerror}")
    if tail[-2:] != [b"END", b"DESIGN"]:
        fail(f"{path} does not end with END DESIGN, so it is cut short")
    units = None
    die = None
    statements = None
    declared = None
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = Decimal(words[3])
            elif words[0] == "DIEAREA":
                die = [(Decimal(x), Decimal(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif words[0] == "PINS" and statements is None:
                declared = int(words[1])
                statements = []
                text = []
                for line in handle:
                    if line.split()[:2] == ["END", "PINS"]:
                        break
                    text.append(line)
                else:
                    fail(f"{path} ends inside its PINS section, before END PINS")
                statements = [part for part in " ".join(text).split(";") if part.strip()]
                break
    if statements is None:
        fail(f"{path} has no PINS section")
    if units is None or not die:
        fail(f"{path} gives no UNITS or no DIEAREA before its PINS")
    if len(statements) != declared:
        fail(f"{path} declares {declared} pins and holds {len(statements)}")
    die = [(x / units, y / units) for x, y in die]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    pins = [read_pin(statement, units, path) for statement in statements]
    return die, pins


def read_pin(statement, units, path):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        fail(f"{path} has a PINS entry that does not start with '-': {statement.strip()[:80]}")
    name = tokens[1]
    direction, use = "INPUT", "SIGNAL"
    pending = []
    shapes = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word == "DIRECTION":
            direction = tokens[index + 1]
        elif word == "USE":
            use = tokens[index + 1]
        elif word == "LAYER":
            corners = [Decimal(value) for value in tokens[index + 2:index + 12] if re.fullmatch(r"-?\d+", value)]
            if len(corners) < 4:
                fail(f"pin {name} in {path} has a LAYER shape without two corners")
            pending.append((tokens[index + 1], corners[:4]))
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y, orientation = Decimal(tokens[index + 2]), Decimal(tokens[index + 3]), tokens[index + 5]
            turn = ORIENTATIONS.get(orientation)
            if turn is None:
                fail(f"pin {name} in {path} has the unknown orientation {orientation}")
            for layer, (x0, y0, x1, y1) in pending:
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                shapes.append((layer, (x + min(ax, bx)) / units, (y + min(ay, by)) / units,
                               (x + max(ax, bx)) / units, (y + max(ay, by)) / units))
            pending = []
        index += 1
    if pending or not shapes:
        fail(f"pin {name} in {path} is not placed")
    box = (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
           max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))
    layers = sorted({shape[0] for shape in shapes}, key=layer_key)
    return Pin(name, direction, use, layers, box, shapes)


# EDGES
Edge = collections.namedtuple("Edge", "name vertical fixed low high")


def die_edges(die):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    edges = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        vertical = x0 == x1
        if vertical:
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch vertical"
            edges.append(Edge(name, True, x0, min(y0, y1), max(y0, y1)))
        else:
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch horizontal"
            edges.append(Edge(name, False, y0, min(x0, x1), max(x0, x1)))
    return edges


def place(pin, edges):
    x0, y0, x1, y1 = pin.box
    best = None
    for edge in edges:
        if edge.vertical:
            along, near, far = (y0 + y1) / 2, x0, x1
        else:
            along, near, far = (x0 + x1) / 2, y0, y1
        if not edge.low <= along <= edge.high:
            continue
        gap = Decimal(0) if near <= edge.fixed <= far else min(abs(near - edge.fixed), abs(far - edge.fixed))
        if gap <= EDGE_REACH and (best is None or gap < best[1]):
            best = (edge, gap, along)
    if best is None:
        fail(f"pin {pin.name} at x {exact(x0)} to {exact(x1)}, y {exact(y0)} to {exact(y1)} "
             f"lies on no die edge")
    return best


def interface(name):
    if name.endswith("_clk"):
        return "clocks"
    if name.endswith("_rst_n"):
        return "resets"
    for prefix, label in (("scan_", "scan"), ("host_", "host link"), ("fab_", "fabric link"),
                          ("mem_", "memory port")):
        if name.startswith(prefix):
            return label
    fail(f"port {name} belongs to no interface of the pin tables")


# LIST TABLES
def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lead = "   * - " if column == 0 else "     - "
            lines.append(lead.rstrip() if cell == "" else lead + cell)
    return lines


def direction(pin):
    return {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[pin.direction]


def groups_along(placed):
    """Consecutive pins of one bus form a group. Two buses whose bits alternate share one."""
    groups = []
    for index, (pin, along) in enumerate(placed):
        bus = bus_of(pin.name)[0]
        current = groups[-1] if groups else None
        following = bus_of(placed[index + 1][0].name)[0] if index + 1 < len(placed) else None
        if current and bus in current["buses"]:
            pass
        elif current and following in current["buses"] and bus_of(pin.name)[1] is not None:
            current["buses"].append(bus)
        else:
            current = {"buses": [bus], "pins": []}
            groups.append(current)
        current["pins"].append((pin, along))
    return groups


def port_cell(bus, pins):
    bits = sorted(bus_of(pin.name)[1] for pin in pins if bus_of(pin.name)[0] == bus)
    if bits[0] is None:
        return f"``{bus}``"
    if len(bits) == 1:
        return f"``{bus}[{bits[0]}]``"
    return f"``{bus}[{', '.join(f'{low}:{high}' for low, high in runs(bits))}]``"


def group_row(group):
    pins = [pin for pin, _ in group["pins"]]
    ports = ", ".join(port_cell(bus, pins) for bus in group["buses"])
    directions = []
    for bus in group["buses"]:
        for pin in pins:
            if bus_of(pin.name)[0] == bus and direction(pin) not in directions:
                directions.append(direction(pin))
                break
    layers = sorted({layer for pin in pins for layer in pin.layers}, key=layer_key)
    return [ports, ", ".join(directions), ", ".join(layers), span([along for _, along in group["pins"]])]


def edge_label(edge):
    axis = "x" if edge.vertical else "y"
    if edge.name.startswith("notch"):
        return f"notch, {edge.name.split()[1]} edge, {axis} {exact(edge.fixed)}"
    return f"{edge.name}, {axis} {exact(edge.fixed)}"


def pins_by_edge(edges, placed, caption):
    rows = []
    for name in ("west", "notch horizontal", "notch vertical", "south"):
        edge = next((edge for edge in edges if edge.name == name), None)
        if edge is None or not placed.get(name):
            fail(f"the layout has no pin on a {name} edge")
        pins = placed[name]
        found = {interface(pin.name) for pin, _ in pins}
        positions = [along for _, along in pins]
        pitch = (max(positions) - min(positions)) / (len(pins) - 1) if len(pins) > 1 else None
        rows.append([edge_label(edge), ", ".join(label for label in INTERFACES if label in found),
                     str(len(pins)), f"{'y' if edge.vertical else 'x'} {span(positions)}",
                     um(pitch) if pitch is not None else ""])
    header = ["edge", "interface", "pins", "span along the edge (um)", "mean pitch (um)"]
    return list_table(caption, header, rows)


def edge_table(placed, names, caption, with_edge):
    rows = []
    listed = set()
    for name, descending in names:
        pins = sorted(placed.get(name, []), key=lambda item: item[1], reverse=descending)
        if not pins:
            fail(f"the layout has no pin on the {name} edge")
        label = f"{name.split()[-1]}, {'y' if 'vertical' in name else 'x'}"
        for group in groups_along(pins):
            rows.append(([label] if with_edge else []) + group_row(group))
        listed.update(pin.name for pin, _ in pins)
    header = (["edge"] if with_edge else []) + ["port", "dir", "layers", "span"]
    return list_table(caption, header, rows), listed


# SUPPLY
def supply_table(supplies, caption):
    rows = []
    legs_header = None
    for pin in sorted(supplies, key=lambda pin: (pin.use != "POWER", pin.name)):
        straps = sorted((shape for shape in pin.shapes if shape[0] == "M7"), key=lambda shape: shape[1])
        if not straps:
            fail(f"supply pin {pin.name} has no M7 strap")
        centres = [(shape[1] + shape[3]) / 2 for shape in straps]
        steps = {b - a for a, b in zip(centres, centres[1:])}
        if len(steps) > 1:
            pitches = ", ".join(sorted(map(exact, steps)))
            fail(f"the M7 straps of {pin.name} are not at one pitch ({pitches} um)")
        legs = []
        for index, shape in enumerate(straps):
            if legs and (shape[2], shape[4]) == legs[-1][2]:
                legs[-1][1] = index
            else:
                legs.append([index, index, (shape[2], shape[4])])
        if len(legs) != 2:
            fail(f"the M7 straps of {pin.name} form {len(legs)} legs, the table has two")
        header = [f"strap centres (k from 0 to {len(straps) - 1})",
                  f"west leg, k {legs[0][0]} to {legs[0][1]}", f"east leg, k {legs[1][0]} to {legs[1][1]}"]
        if legs_header and header != legs_header:
            fail(f"the M7 straps of {pin.name} are split unlike those of the other supply")
        legs_header = header
        pitch = steps.pop() if steps else Decimal(0)
        rows.append([f"``{pin.name}``", f"x {um(centres[0], 3)} + {exact(pitch)} k",
                     f"y {span(legs[0][2], 3)}", f"y {span(legs[1][2], 3)}"])
    if not rows:
        fail("the layout has no supply pin")
    return list_table(caption, ["net"] + legs_header, rows), {pin.name for pin in supplies}


# NETLIST
def netlist_ports(path, text):
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        _, high, low, names = match.groups()
        for name in (scan_chains.net_name(part) for part in names.split(",")):
            if high is None:
                ports.add(name)
            else:
                low, high = sorted((int(low), int(high)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    if not ports:
        fail(f"the netlist {path} declares no port")
    return ports


def read_netlist(path):
    text = read_text(path, "netlist")
    if "module" not in text or "endmodule" not in text:
        fail(f"the netlist {path} holds no complete module")
    ports = netlist_ports(path, text)
    try:
        cells, loads = scan_chains.read_netlist(path)
    except ValueError as error:
        fail(f"cannot parse the netlist {path}: {error}")
    on_net = collections.defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            on_net[net].append((name, pin))
    return ports, cells, loads, on_net


def cells_on(port, cells, on_net):
    """Cells on a port net. Assignments join nets, so they are looked through."""
    found = []
    nets = [port]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in on_net.get(net, []):
            master, connections = cells[name]
            if master == "BUF_ASSIGN":
                nets.extend(connections.values())
            elif name not in found:
                found.append(name)
    return found


def drive(master):
    match = re.search(r"x(\d+)(?:p(\d+))?", master)
    return (int(match.group(1)) + int(match.group(2) or 0) / 100 if match else 0, master)


def is_buffer(master):
    return bool(scan_chains.PASS_THROUGH.match(master)) and not scan_chains.INVERTING.match(master)


def masters_text(masters):
    if len(set(masters)) == 1:
        return f"``{masters[0]}``"
    bases = sorted({re.sub(r"_ASAP7_75t_\w+$", "", master) for master in masters}, key=drive)
    return f"``{bases[0]}``" if len(bases) == 1 else f"``{bases[0]}`` to ``{bases[-1]}``"


def buffer_table(pins, cells, on_net, caption):
    by_name = {pin.name: pin for pin in pins}
    special = FUNCTIONAL_CLOCKS + (SHIFT_CLOCK, SCAN_ENABLE)
    for name in special:
        if name not in by_name:
            fail(f"port {name} of the port buffer table is not in the layout")
    inputs = [pin.name for pin in pins if pin.direction == "INPUT" and pin.name not in special]
    outputs = [pin.name for pin in pins if pin.direction != "INPUT"]
    rows = [
        ("data and control inputs, ``scan_in``, ``scan_mode``, resets", inputs, "one buffer, {}"),
        ("outputs", outputs, "one buffer, {}"),
        (", ".join(f"``{name}``" for name in FUNCTIONAL_CLOCKS), list(FUNCTIONAL_CLOCKS),
         "the root buffer of the clock's tree, {}"),
        (f"``{SHIFT_CLOCK}``", [SHIFT_CLOCK], "one {}, the root of the shift clock"),
        (f"``{SCAN_ENABLE}``", [SCAN_ENABLE], "one {}, which feeds the scan-enable tree"),
    ]
    table = []
    for label, ports, sentence in rows:
        masters = []
        counts = set()
        for port in ports:
            found = cells_on(port, cells, on_net)
            counts.add(len(found))
            masters.extend(cells[name][0] for name in found)
            if len(found) != 1 or not is_buffer(cells[found[0]][0]):
                met = ", ".join(f"{name} ({cells[name][0]})" for name in found) or "no cell"
                print(f"pin_tables: warning, port {port} meets {met}", file=sys.stderr)
        if not masters:
            fail(f"no cell in the netlist connects to {label}")
        if counts == {1} and all(map(is_buffer, masters)):
            text = sentence.format(masters_text(masters))
        else:
            text = f"{min(counts)} to {max(counts)} cells a pin, {masters_text(masters)}"
        table.append([label, text])
    return list_table(caption, ["pins", "cell"], table)


# SCAN CHAINS
def read_chain_list(path):
    chains = []
    for number, line in enumerate(read_text(path, "scan chain list").splitlines(), 1):
        fields = line.split("\t")
        if not fields[0].isdigit():
            continue
        if len(fields) < 3 or not fields[2].isdigit():
            fail(f"line {number} of the scan chain list {path} gives no length")
        chains.append((int(fields[0]), fields[1], int(fields[2])))
    if not chains:
        fail(f"the scan chain list {path} lists no chain")
    return chains


def chain_table(chains, cells, loads, caption):
    rows = collections.OrderedDict()
    total = 0
    for index, clock, length in chains:
        result, fault = scan_chains.trace(index, cells, loads)
        if result is None:
            fail(f"chain {index} of the chain list is not found in the netlist: from scan_in[{index}] it {fault}")
        flops, inverters = result
        if len(flops) != length:
            fail(f"chain {index} holds {len(flops)} flops in the netlist and {length} in the chain list")
        inverting = (length + inverters) % 2 == 1
        rows.setdefault((clock, length, inverting), []).append(index)
        total += length
    table = [[numbers(indices), clock, f"{length:,}", "inverting" if inverting else "not inverting"]
             for (clock, length, inverting), indices in rows.items()]
    table.append([numbers(index for index, _, _ in chains), "all", f"{total:,} in total", ""])
    return list_table(caption, ["chains", "clock", "flops a chain", "end to end"], table)


# NOTCH INSETS
def abstract_obstructions(path):
    text = read_text(path, "abstract view")
    section = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.S | re.M)
    if not section:
        fail(f"the abstract view {path} has no obstructions")
    rects = []
    for match in re.finditer(r"RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;",
                             section.group(1)):
        x0, y0, x1, y1 = (Decimal(value) for value in match.groups())
        rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if not rects:
        fail(f"the obstructions of {path} hold no rectangle")
    return rects


def inset_text(insets):
    values = {name: value if isinstance(value, str) else exact(value) for name, value in insets.items()}
    if len(set(values.values())) == 1:
        return f"{next(iter(values.values()))} um"
    return ", ".join(f"{value} um on the {name} edge" for name, value in values.items())


def router_counts(paths):
    counts = []
    for path in paths:
        lines = read_text(path, "router log").splitlines()
        found = [int(match.group(1)) for match in map(ROUTER.match, lines) if match]
        if found:
            counts.append(found[-1])
        elif counts and any(map(PASSES_THROUGH.match, lines)):
            counts.append(counts[-1])
        else:
            fail(f"the router log {path} gives no router violation count")
    return counts


def notch_table(edges, placed, abstract, router_logs, caption):
    pin_insets = {}
    obstruction_insets = {}
    rects = abstract_obstructions(abstract)
    for edge in edges:
        if not edge.name.startswith("notch"):
            continue
        short = edge.name.split()[1]
        gaps = sorted({gap for _, _, gap in placed.get(edge.name, [])})
        if not gaps:
            fail(f"the layout has no pin on the {edge.name} edge")
        pin_insets[short] = gaps[0] if len(gaps) == 1 else f"{exact(gaps[0])} to {exact(gaps[-1])}"
        reach = []
        for x0, y0, x1, y1 in rects:
            if edge.vertical and y0 < edge.high and y1 > edge.low:
                reach.append(edge.fixed - x1)
            elif not edge.vertical and x0 < edge.high and x1 > edge.low:
                reach.append(edge.fixed - y1)
        if not reach:
            fail(f"no obstruction of {abstract} faces the {edge.name} edge")
        obstruction_insets[short] = min(reach)
    if not pin_insets:
        fail("the die has no notch")
    counts = router_counts(router_logs)
    routed, final = counts[0], counts[-1]
    violations = str(routed) if set(counts) == {routed} else f"{routed} after routing, {final} after the ECO"
    rows = [["inset of the notch pins from the notch edge", inset_text(pin_insets)],
            ["inset of the abstract's obstructions from the notch edge", inset_text(obstruction_insets)],
            ["router violations after routing and after the ECO", violations]]
    return list_table(caption, ["figure", "value"], rows)


# DOCUMENT
def rewrite(document, tables):
    lines = read_text(document, "document").splitlines()
    output = []
    seen = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        output.append(line)
        index += 1
        match = BEGIN.match(line)
        if not match:
            if END.match(line):
                fail(f"line {index} of {document} ends a generated table that never began")
            continue
        name = match.group(1)
        if name not in tables:
            fail(f"line {index} of {document} names the unknown table {name} "
                 f"(known: {', '.join(sorted(tables))})")
        if name in seen:
            fail(f"{document} holds the table {name} twice")
        seen.add(name)
        end = index
        while end < len(lines) and not END.match(lines[end]):
            if BEGIN.match(lines[end]):
                fail(f"table {name} in {document} has no end marker before the next table")
            end += 1
        if end == len(lines):
            fail(f"table {name} in {document} has no end marker")
        output.extend([""] + tables[name] + ["", lines[end]])
        index = end + 1
    missing = sorted(set(tables) - seen)
    if missing:
        fail(f"{document} has no marker for the table{'s' if len(missing) > 1 else ''} {', '.join(missing)}")
    scratch = f"{document}.new.{os.getpid()}"
    Path(scratch).write_text("\n".join(output) + "\n")
    os.replace(scratch, document)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document", help="reStructuredText document holding the marked tables")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--chain-list", required=True, help="chain table written by the stitching step")
    parser.add_argument("--abstract", required=True, help="abstract view (LEF) of the hand-off")
    parser.add_argument("--router-log", action="append", required=True,
                        help="log of the detail route, then of each ECO round, in order")
    parser.add_argument("--commit", required=True, help="commit of the routed layout, named in each caption")
    args = parser.parse_args()

    for path in [args.layout, args.netlist, args.chain_list, args.abstract, args.document] + args.router_log:
        if not os.path.exists(path):
            fail(f"input {path} does not exist")
        if not os.path.isfile(path) or not os.access(path, os.R_OK):
            fail(f"input {path} is not a readable file")

    # PINS AND EDGES
    die, pins = read_def(args.layout)
    edges = die_edges(die)
    signals = [pin for pin in pins if pin.use not in ("POWER", "GROUND")]
    supplies = [pin for pin in pins if pin.use in ("POWER", "GROUND")]
    placed = collections.defaultdict(list)
    for pin in signals:
        edge, gap, along = place(pin, edges)
        placed[edge.name].append((pin, along, gap))
    along_edge = {name: [(pin, along) for pin, along, _ in items] for name, items in placed.items()}

    # NETLIST AND CHAINS
    ports, cells, loads, on_net = read_netlist(args.netlist)
    layout_ports = {pin.name for pin in signals}
    for name in sorted(ports - layout_ports - {pin.name for pin in supplies}):
        fail(f"port {name} of the netlist has no pin in {args.layout}")
    for name in sorted(layout_ports - ports):
        fail(f"pin {name} of {args.layout} is no port of the netlist")
    chains = read_chain_list(args.chain_list)

    # TABLES
    caption = f"(routed layout of {args.commit})"
    tables = {}
    listed = set()
    tables["pins_by_edge"] = pins_by_edge(edges, along_edge, f"Pins by edge {caption}")
    tables["west_edge"], names = edge_table(along_edge, [("west", False)], f"West edge, y in um {caption}", False)
    listed |= names
    tables["notch_pins"], names = edge_table(along_edge, [("notch horizontal", True), ("notch vertical", False)],
                                             f"Notch edges, position in um {caption}", True)
    listed |= names
    tables["south_edge"], names = edge_table(along_edge, [("south", False)],
                                             f"South edge, x in um {caption}", False)
    listed |= names
    tables["port_buffers"] = buffer_table(signals, cells, on_net, f"First cell behind each pin {caption}")
    tables["scan_chains"] = chain_table(chains, cells, loads, f"Scan chains {caption}")
    tables["supply_pins"], names = supply_table(supplies, f"Supply pins, um {caption}")
    listed |= names
    tables["notch_insets"] = notch_table(edges, placed, args.abstract, args.router_log, f"Notch edges {caption}")

    unlisted = sorted({pin.name for pin in pins} - listed)
    if unlisted:
        edge_of = {pin.name: name for name, items in placed.items() for pin, _, _ in items}
        named = [f"{name} ({edge_of[name]} edge)" if name in edge_of else name for name in unlisted[:5]]
        fail(f"{len(unlisted)} of the layout's ports are in no table: {', '.join(named)}"
             f"{', ...' if len(unlisted) > 5 else ''}")

    rewrite(args.document, tables)
    print(f"pin_tables: {len(tables)} tables of {len(pins)} pins and {len(chains)} chains "
          f"written to {args.document}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"pin_tables: FAIL {failure}")
