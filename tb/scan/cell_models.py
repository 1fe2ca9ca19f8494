#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
MASTER = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:R|L|SL))\s+\S")
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def kit_blocks(model_dir):
    modules = {}
    primitives = {}
    for path in sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v"))):
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def used_masters(netlist):
    masters = set()
    with open(netlist) as handle:
        for line in handle:
            match = MASTER.match(line)
            if match:
                masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--skip", action="append", default=[],
                        help="master modelled elsewhere, such as a project cell model")
    parser.add_argument("--clock-to-output-ns", default="0.01")
    args = parser.parse_args()

    modules, primitives = kit_blocks(args.kit)
    if not modules:
        sys.exit(f"cell_models: no cell models under {args.kit}")

    masters = used_masters(args.netlist)
    if not masters:
        sys.exit(f"cell_models: no kit cells found in {args.netlist}")

    missing = []
    out = ["`timescale 1ns/10ps", ""]
    out.extend(primitives.values())
    out.append("")
    for master in sorted(masters):
        if master in args.skip:
            continue
        base, flavor = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", master).groups()
        if base in modules:
            # The kit has models of the regular threshold voltage only. The other flavors
            # have the same function, so they take these models under their own names.
            body = modules[base].replace(f"{base}_ASAP7_75t_R", master, 1)
            # The cells have no delay, so a flop output could change before a flop further down
            # a deeper clock branch has seen the same edge. A small clock-to-output delay on
            # every flop keeps shift and functional paths free of these races.
            if "altos_dff" in body:
                body, count = FLOP_OUTPUT.subn(rf"\1buf #({args.clock_to_output_ns}) (\2, \3);", body)
                if count != 1:
                    sys.exit(f"cell_models: no single output buffer in the flop model {master}")
            out.extend(["`celldefine", body, "`endcelldefine", ""])
        elif PHYSICAL_ONLY.match(base):
            out.extend([f"module {master};", "endmodule", ""])
        else:
            missing.append(master)
    if missing:
        sys.exit("cell_models: no model for " + ", ".join(missing))

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"cell_models: {len(masters) - len(args.skip)} cell models written to {args.output}")


if __name__ == "__main__":
    main()
