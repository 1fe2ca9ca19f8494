#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)  # V1 to V9 in the platform's layer map
PIN_DATATYPE = 251
ROUTE_WORDS = {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "BY", "STEP", "SHAPE", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def fail(message):
    print(f"gds_merge: error: {message}", file=sys.stderr)
    sys.exit(1)


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} {path} is missing or empty")
    return os.path.abspath(path)


def lef_macros(path):
    with open(path) as lef:
        return set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))


def read_def_summary(path):
    """The design's name, its component masters with their counts, its pin count and the vias its wires place."""
    design, masters, pins, vias = None, {}, 0, 0
    section = None
    via_word = re.compile(r"\)\s+([A-Za-z_]\S*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?")
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                if section == "PINS":
                    pins = int(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2:
                masters[words[2]] = masters.get(words[2], 0) + 1
            elif section in ("NETS", "SPECIALNETS") and ")" in line:
                for name, columns, rows in via_word.findall(line):
                    if name not in ROUTE_WORDS:
                        vias += int(columns or 1) * int(rows or 1)
    return design, masters, pins, vias


def main():
    parser = argparse.ArgumentParser(description="Stream a placed or routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds_file", metavar="GDS", help="output")
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", required=True, help="cell or macro layout")
    parser.add_argument("--allow-empty", default="", help="regular expression for masters that have no layout")
    args = parser.parse_args()

    # INPUTS
    def_path = need(args.def_file, "DEF")
    tech_path = need(args.tech, "technology")
    lef_paths = [need(path, "LEF") for path in args.lef]
    gds_paths = [need(path, "GDS") for path in args.gds]
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None

    design, masters, pin_count, via_count = read_def_summary(def_path)
    if design is None or not masters:
        fail(f"{def_path} has no DESIGN or no COMPONENTS")
    known = set().union(*(lef_macros(path) for path in lef_paths))
    if unknown := sorted(set(masters) - known):
        fail(f"{len(unknown)} masters of the DEF are in no LEF: {' '.join(unknown[:10])}")

    # LEF AND DEF
    # The LEF files are passed by absolute path. The platform's .lyt names its technology LEF relative to
    # the DEF's folder, and a DEF read from elsewhere then loses every via with only a warning.
    technology = db.Technology()
    technology.load(tech_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    if not config.layer_map.is_mapped(db.LayerInfo("M1.PIN")):
        fail(f"{tech_path} gives no LEF/DEF layer map for pins")
    config.lef_files = lef_paths
    config.read_lef_with_def = False

    layout = db.Layout()
    try:
        layout.read(def_path, options)
    except RuntimeError as error:
        fail(f"{def_path} could not be read: {error}")
    if not layout.has_cell(design):
        fail(f"{def_path} gave no cell {design}")
    top = layout.cell(design)
    print(f"gds_merge: {def_path}: {sum(masters.values())} components of {len(masters)} masters, "
          f"{pin_count} pins, {via_count} vias")

    # CELL LAYOUTS
    # Each master's LEF abstract is replaced by its GDS cell. Via cells stay as the DEF reader made them.
    libraries, found = [], {}
    for path in gds_paths:
        library = db.Layout()
        try:
            library.read(path)
        except RuntimeError as error:
            fail(f"{path} could not be read: {error}")
        libraries.append(library)
        for cell in library.each_cell():
            if cell.name in masters:
                found.setdefault(cell.name, cell)
    missing = []
    for name in sorted(masters):
        if not layout.has_cell(name):
            fail(f"the DEF reader made no cell for master {name}")
        target = layout.cell(name)
        target.clear()
        if name in found:
            target.copy_tree(found[name])
        if target.is_empty() and not (allow_empty and allow_empty.fullmatch(name)):
            missing.append(name)
    if missing:
        fail(f"{len(missing)} masters have no layout: {' '.join(missing[:10])}")
    if empty := sorted(name for name in masters if layout.cell(name).is_empty()):
        print(f"gds_merge: masters without layout, as allowed: {' '.join(empty)}")

    # VIAS AND PINS
    placed_vias, hollow = 0, set()
    cut_indexes = [index for index in layout.layer_indexes()
                   if layout.get_info(index).layer in CUT_LAYERS and layout.get_info(index).datatype == 0]
    for instance in top.each_inst():
        if instance.cell.name in masters:
            continue
        placed_vias += instance.na * instance.nb if instance.is_regular_array() else 1
        if not any(instance.cell.shapes(index).size() for index in cut_indexes):
            hollow.add(instance.cell.name)
    if hollow:
        fail(f"via cells without a cut, so the technology LEF's vias were not read: {' '.join(sorted(hollow)[:10])}")
    if placed_vias < via_count:
        fail(f"the DEF places {via_count} vias and the layout {placed_vias}")
    pin_shapes = labels = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == PIN_DATATYPE:
            pin_shapes += top.shapes(index).size()
        labels += sum(1 for _ in top.shapes(index).each(db.Shapes.STexts))
    if pin_count and (pin_shapes < pin_count or labels < pin_count):
        fail(f"{pin_count} pins in the DEF, but {pin_shapes} shapes on datatype {PIN_DATATYPE} and {labels} labels")
    print(f"gds_merge: {placed_vias} vias, {pin_shapes} pin shapes, {labels} labels")

    # OUTPUT
    # Only the design's own tree is written, so unused library cells stay out.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(design).copy_tree(top)
    os.makedirs(os.path.dirname(os.path.abspath(args.gds_file)), exist_ok=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    output.write(args.gds_file, save)
    print(f"gds_merge: wrote {args.gds_file}, {output.cells()} cells")


if __name__ == "__main__":
    main()
