#!/usr/bin/env python3
"""GDS of a routed level."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def say(text):
    print(f"gds_merge: {text}", flush=True)


def fail(text):
    sys.exit(f"gds_merge: FAIL {text}")


def read_list(path):
    return [line.strip() for line in Path(path).read_text().splitlines()
            if line.strip() and not line.strip().startswith("#")]


def def_header(path):
    """Design name and die box in microns from the head of a DEF."""
    design, units, points = None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(number) for number in re.findall(r"-?\d+", line)]
            elif words[:1] in (["COMPONENTS"], ["NETS"]):
                break
    if design is None or units is None or not points:
        fail(f"{path} has no DESIGN, UNITS or DIEAREA line ahead of its components")
    xs, ys = points[0::2], points[1::2]
    return design, db.DBox(min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)


def def_vias(path):
    """Names of the vias that the routing of a DEF uses."""
    point_then_name = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)")
    names, routing = set(), False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] in (["NETS"], ["SPECIALNETS"]):
                routing = True
            elif words[:2] in (["END", "NETS"], ["END", "SPECIALNETS"]):
                routing = False
            elif routing and ")" in line:
                names.update(point_then_name.findall(line))
    return names - {"NEW", "RECT", "MASK", "VIRTUAL", "DO", "STEP", "BY"}


def probe(path):
    """Names of the cells in a GDS, its database unit, the boxes of its top cells and its layers."""
    layout = db.Layout()
    layout.read(str(path))
    boxes = {cell.name: cell.dbbox() for cell in layout.top_cells()}
    layers = {(info.layer, info.datatype) for info in layout.layer_infos()}
    return {cell.name for cell in layout.each_cell()}, layout.dbu, boxes, layers


def existing(paths, kind):
    found = []
    for name in paths:
        path = Path(name).resolve()
        if not path.is_file():
            fail(f"{kind} {name} does not exist")
        found.append(str(path))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed and filled DEF")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file (.lyt)")
    parser.add_argument("--lef-list", required=True, help="list of the technology and cell LEFs, technology first")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs of the macros and hardened blocks")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--block", nargs="*", default=[], help="layouts of hardened blocks that the DEF places")
    parser.add_argument("--allow-empty", default="", help="pattern of the cells that ship no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def_file = existing([args.def_file], "DEF")[0]
    design, die = def_header(def_file)
    lefs = existing(read_list(args.lef_list) + args.lef, "LEF")
    kit_gds = existing(args.gds, "GDS")
    blocks = existing(args.block, "block GDS")
    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None

    # Take the layer map and reader settings from the kit's technology file
    technology = db.Technology()
    technology.load(str(Path(args.tech).resolve()))
    options = technology.load_layout_options
    config = options.lefdef_config

    # Give every LEF by its full path
    # The technology file names its LEF relative to the DEF's folder, and a DEF read from another
    # folder then loses every via with only a warning.
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Build each macro from its LEF for now, and name the vias after the design
    # The names keep this level's vias apart from those inside a block's layout.
    config.macro_resolution_mode = 1
    via_prefix = f"{design}_VIA_"
    config.via_cellname_prefix = via_prefix

    # Leave out regions and placement blockages, which the map gives no layer
    config.produce_regions = False
    config.produce_placement_blockages = False
    mapped = {tuple(map(int, pair)) for pair in re.findall(r"(\d+)/(\d+)", config.layer_map.to_string())}
    options.lefdef_config = config

    say(f"reading {def_file} with {len(lefs)} LEFs")
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(design)
    if top is None:
        fail(f"no cell {design} after reading {def_file}")

    # Count the vias, and fail on any that the DEF routes with and the reader left out
    # A technology LEF that the reader missed leaves out its vias with only a warning.
    vias = 0
    macros = set()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith(via_prefix):
            vias += instance.cell_inst.size()
        else:
            macros.add(name)
    if vias == 0:
        fail(f"{def_file} gave no vias: check that the technology LEF comes first in {args.lef_list}")
    lost = []
    for name in sorted(def_vias(def_file)):
        cell = layout.cell(via_prefix + name)
        if cell is None or cell.is_empty():
            lost.append(name)
    if lost:
        fail(f"{len(lost)} vias of the DEF have no layout, such as {lost[0]}: check the technology LEF in {args.lef_list}")
    say(f"{design}: {len(macros)} cell masters, {vias} vias")

    # Keep the outlines of the LEF views, then empty them
    outlines = {name: layout.cell(name).dbbox() for name in macros}
    for name in macros:
        layout.cell(name).clear()

    # Check each layout's names against this level's vias
    for path in blocks + kit_gds:
        names, dbu, boxes, layers = probe(path)
        mapped |= layers
        if abs(dbu - layout.dbu) > 1e-12:
            fail(f"{path} has a database unit of {dbu} um, the DEF {layout.dbu} um")
        clashes = sorted(name for name in names if name.startswith(via_prefix))
        if clashes:
            fail(f"{path} has cells named as this level's vias, such as {clashes[0]}")
        if path not in blocks:
            continue

        # Hold a block's layout to the outline of the LEF that the DEF was placed with
        placed = [name for name in boxes if name in macros]
        if not placed:
            fail(f"the DEF places no top cell of the block layout {path}")
        for name in placed:
            if boxes[name].to_itype(dbu) != outlines[name].to_itype(dbu):
                fail(f"block {name} spans {boxes[name]} um in {path}, its LEF {outlines[name]} um")

    # Read the blocks, then the kit's cells, each replacing the empty master of its name
    # The kit is read last, and its cells replace the copies inside a block.
    overwrite = db.LoadLayoutOptions()
    overwrite.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in blocks + kit_gds:
        say(f"reading {path}")
        layout.read(path, overwrite)

    # Fail on any cell of the design without layout, except those allowed to stay empty
    missing, left_empty = [], []
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.is_empty():
            continue
        if allow_empty and allow_empty.fullmatch(cell.name):
            left_empty.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:10])}")
    say(f"left empty, as they ship no layout: {' '.join(sorted(left_empty)) or 'none'}")

    # Fail on shapes on a layer that neither the map nor a cell layout numbers
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in mapped and not top.bbox_per_layer(index).empty():
            fail(f"shapes on {info}, a layer that neither {args.tech} nor any layout numbers")

    # Write the design's tree only
    save = technology.save_layout_options
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out, save)

    # Read the written file back and compare it with the DEF, removing it on a mismatch
    written = db.Layout()
    written.read(args.out)
    tops = [cell.name for cell in written.top_cells()]
    if tops != [design]:
        Path(args.out).unlink()
        fail(f"{args.out} has top cells {tops}, not {design}")
    box = written.top_cell().dbbox()
    if box.to_itype(written.dbu) != die.to_itype(written.dbu):
        Path(args.out).unlink()
        fail(f"{args.out} spans {box} um, the DEF's die {die} um")
    layers = sorted((info.layer, info.datatype) for info in written.layer_infos()
                    if not written.top_cell().bbox_per_layer(written.layer(info)).empty())
    say(f"wrote {args.out}: top cell {design}, {written.cells()} cells, box {box} um equal to the die")
    say(f"layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")


if __name__ == "__main__":
    main()
