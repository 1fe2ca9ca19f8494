#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHAINS = 16
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


# NETLIST
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    cells = {}
    loads = collections.defaultdict(list)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire"):
            continue
        # A plain assignment joins two nets, so it is traced as a buffer.
        if statement.startswith("assign"):
            target, source = (net_name(side) for side in statement[len("assign"):].split("="))
            cells[f"assign {target}"] = ("BUF_ASSIGN", {"A": source, "Y": target})
            loads[source].append((f"assign {target}", "A"))
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        name = net_name(name)
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net and not net.startswith("{")}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin not in ("Y", "QN", "Q", "H", "L"):
                loads[net].append((name, pin))
    return cells, loads


# TRACING
def next_stage(net, cells, loads):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        port = re.fullmatch(r"scan_out\[(\d+)\]", current)
        if port:
            found.append(("port", int(port.group(1)), inversions))
        for name, pin in loads.get(current, []):
            master, connections = cells[name]
            if PASS_THROUGH.match(master) and pin == "A":
                step = 1 if INVERTING.match(master) else 0
                queue.append((connections.get("Y", ""), inversions + step))
            elif master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions))
    return found


def trace(index, cells, loads):
    net = f"scan_in[{index}]"
    flops = []
    inverters = 0
    members = set()
    while True:
        stages = next_stage(net, cells, loads)
        flop_stages = [stage for stage in stages if stage[0] == "flop"]
        ports = [stage for stage in stages if stage[0] == "port"]
        if ports:
            if len(ports) > 1 or ports[0][1] != index or flop_stages:
                return None, f"reaches {['scan_out[%d]' % port[1] for port in ports]} after {len(flops)} flops"
            inverters += ports[0][2]
            return (flops, inverters), ""
        if len(flop_stages) != 1:
            what = "ends" if not flop_stages else f"forks into {len(flop_stages)} scan inputs"
            return None, f"{what} after {len(flops)} flops"
        _, name, inversions = flop_stages[0]
        if name in members:
            return None, f"loops at {name} after {len(flops)} flops"
        members.add(name)
        flops.append(name)
        inverters += inversions
        net = cells[name][1].get("QN", "")


def flow_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0].isdigit():
                lengths[int(fields[0])] = int(fields[2])
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output", help="table read by the scan testbench")
    parser.add_argument("--chain-list", help="chain table written by the stitching step")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDFH"))
    expected = flow_lengths(args.chain_list) if args.chain_list else {}
    if args.chain_list and sorted(expected) != list(range(CHAINS)):
        sys.exit(f"scan_chains: {args.chain_list} does not list chains 0 to {CHAINS - 1}")

    # Each row: chain, expected length (0 when unknown), traced length (-1 when the trace breaks)
    # and 1 when the chain inverts. The testbench shifts against the expected length, so a chain
    # that was cut or crossed with another one fails in simulation and not only here. Every
    # scan flop inverts, so the polarity follows the expected length and the inverters traced.
    rows = []
    chained = 0
    for index in range(CHAINS):
        result, fault = trace(index, cells, loads)
        if result is None:
            print(f"scan_chains: chain {index} from scan_in[{index}] {fault}")
            traced, inverters = -1, 0
        else:
            flops, inverters = result
            traced = len(flops)
            chained += traced
            print(f"scan_chains: chain {index} traced, {traced} flops and {inverters} inverters, "
                  f"head {flops[0]}")
        length = expected.get(index, max(traced, 0))
        if traced >= 0 and length != traced:
            print(f"scan_chains: chain {index} has {traced} flops in the netlist, {length} in the chain list")
        rows.append((index, length, traced, (length + inverters) % 2))

    with open(args.output, "w") as handle:
        for row in rows:
            handle.write(" ".join(str(value) for value in row) + "\n")
    print(f"scan_chains: {chained} of {scan_flops} scan flops in traced chains, table in {args.output}")


if __name__ == "__main__":
    main()
