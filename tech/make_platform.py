#!/usr/bin/env python3
"""Run-time ASAP7 platform for Arklow-TRA."""

import argparse
import csv
import os
import re
import sys
from pathlib import Path

VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")
LIBERTY_GROUPS = {
    "AO": "211120",
    "INVBUF": "220122",
    "OA": "211120",
    "SEQ": "220123",
    "SIMPLE": "211120",
}
MACROS = ("fakeregfile_64x64", "fakeram7_64x256", "fakeram_256x128")
LEVEL_LAYERS = {
    "tra_part": {"signal": ("M1", "M6"), "supply": ("M1", "M6")},
    "tra_top": {"signal": ("M1", "M7"), "supply": ("M1", "M9")},
}
GLOBAL_ROUTE_BOTTOM = "M2"
CLOCK_ROUTE_BOTTOM = "M4"
METALS = [f"M{n}" for n in range(1, 10)]
VIAS = [f"V{n}" for n in range(1, 9)]

# Resistance of one cut in ohm, as the kit's RC script gives it and as sign-off's extraction uses it
KIT_VIA_OHM = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2, "V8": 6.3}


def fail(message):
    print(f"make_platform: {message}", file=sys.stderr)
    sys.exit(1)


def cell_names(lef):
    names = re.findall(r"^MACRO\s+(\S+)", lef.read_text(), re.MULTILINE)
    if not names:
        fail(f"no MACRO in {lef}")
    return names


def drive(name):
    match = re.match(r"^(?:BUF|INV|CKINVDC)x(\d+)(?:p(\d+))?f?_", name)
    if not match:
        return None
    whole, fraction = match.groups()
    return float(f"{whole}.{fraction or 0}")


def is_dont_use(name):
    # xp33 drive strength and the hold (delay) buffers HB1..HB4
    # The DC clock gates (ICGx2p67DC to ICGx8DC) ask for 58 to 72 ps of enable setup at SS with
    # fast slews, against 34 to 41 ps for ICGx1 to ICGx5 (the kit's SLVT SS Liberty); the resizer
    # chose ICGx8DC for the top's trace slices, whose enables come from ready inputs.
    return ("xp33_" in name or re.match(r"^(HB\d|DLY)", name) is not None
            or re.match(r"^ICGx\d+(p\d+)?DC_", name) is not None)


def is_clock_cell(name):
    if name.startswith("ICG") and not is_dont_use(name):
        return True
    strength = drive(name)
    return strength is not None and strength >= 4


def liberty_files(lib_dir, vts):
    files = {}
    for corner in CORNERS:
        listed = []
        for vt in vts:
            for group, stamp in LIBERTY_GROUPS.items():
                stem = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{stamp}.lib"
                found = [lib_dir / stem, lib_dir / f"{stem}.gz"]
                found = [path for path in found if path.exists()]
                if not found:
                    fail(f"missing Liberty {stem} in {lib_dir}")
                listed.append(found[0])
        files[corner] = listed
    return files


def rcx_tables(rules):
    """{(layer, pattern): [(dist, coupling, fringe, res)]} and {layer: width} from OpenRCX rules."""
    tables = {}
    widths = {}
    key = None
    for line in rules.read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "Metal" and words[2] in ("RESOVER", "OVER", "UNDER"):
            key = (int(words[1]), " ".join(words[2:]))
            tables[key] = []
        elif key and words[:2] == ["DIST", "count"]:
            widths[key[0]] = float(words[4])
        elif words[:1] == ["END"]:
            key = None
        elif key and words and re.match(r"^[0-9.e+-]+$", words[0]) and len(words) == 4:
            tables[key].append(tuple(float(word) for word in words))
    return tables, widths


def estimate_rc(rules, out):
    """Per-layer R and C of a minimum-width wire with neighbours at minimum spacing."""
    tables, widths = rcx_tables(rules)
    rows = []
    for number in range(1, 10):
        resistance_rows = tables.get((number, "RESOVER 0"))
        if not resistance_rows:
            fail(f"no RESOVER table for M{number} in {rules}")
        below, above = number - 1, number + 1
        for pattern in (f"OVER {below} UNDER {above}", f"UNDER {above}", f"OVER {below}"):
            cap_rows = tables.get((number, pattern))
            if cap_rows:
                break
        else:
            fail(f"no capacitance table for M{number} in {rules}")

        # Take dense routing: both neighbours one wire width away, layers above and below.
        dist, coupling, fringe, _ = min(cap_rows, key=lambda row: abs(row[0] - widths[number]))
        capacitance = fringe + 2 * coupling
        rows.append({
            "layer": f"M{number}",
            "resistance_ohm_per_um": f"{resistance_rows[0][3] * 1000:.2f}",
            "capacitance_ff_per_um": f"{capacitance * 1000:.4f}",
            "basis": f"rcx {pattern} at {dist} um",
        })

    for via in VIAS:
        rows.append({"layer": via, "resistance_ohm_per_um": f"{KIT_VIA_OHM[via]:.2f}", "capacitance_ff_per_um": "0",
                     "basis": "kit RC script, ohm a cut"})
    mean = {key: sum(float(row[key]) for row in rows[1:3]) / 2 for key in ("resistance_ohm_per_um", "capacitance_ff_per_um")}
    rows.append({"layer": "signal", "resistance_ohm_per_um": f"{mean['resistance_ohm_per_um']:.2f}",
                 "capacitance_ff_per_um": f"{mean['capacitance_ff_per_um']:.4f}", "basis": "mean of M2 and M3"})

    with out.open("w", newline="") as handle:
        handle.write("# Generated by tech/make_platform.py --estimate-rc from the kit's extraction rules.\n")
        handle.write("# Provisional: replace by the fit to sign-off extraction after the first full pass.\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]), lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"make_platform: wrote {out} ({len(rows)} layers)")


def read_rc(table):
    rows = [line for line in table.read_text().splitlines() if line and not line.startswith("#")]
    reader = csv.DictReader(rows)
    layers = {row["layer"]: row for row in reader}
    missing = [layer for layer in METALS + VIAS + ["signal"] if layer not in layers]
    if missing:
        fail(f"{table} lacks {' '.join(missing)}")
    return layers


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def write(path, text):
    path.write_text(text)
    print(f"make_platform: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/platform", help="output folder")
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"], choices=list(VT_SUFFIX))
    parser.add_argument("--rc", default=str(Path(__file__).with_name("layer_rc.csv")))
    parser.add_argument("--estimate-rc", action="store_true",
                        help="write the provisional RC table from the kit's extraction rules and stop")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit = Path(flow_home) / "platforms" / "asap7"
    lef_dir = kit / "lef"
    lib_dir = kit / "lib" / "NLDM"
    if not lef_dir.is_dir() or not lib_dir.is_dir():
        fail(f"no ASAP7 platform under {kit}")

    if args.estimate_rc:
        estimate_rc(kit / "rcx_patterns.rules", Path(args.rc))
        return

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    print(f"make_platform: kit {kit}, Vt {' '.join(args.vt)}")

    # Collect cells of each Vt
    tech_lef = lef_dir / "asap7_tech_1x_201209.lef"
    cell_lefs = [lef_dir / f"asap7sc7p5t_28_{VT_SUFFIX[vt]}_1x_220121a.lef" for vt in args.vt]
    cell_gds = [kit / "gds" / f"asap7sc7p5t_28_{VT_SUFFIX[vt]}_220121a.gds" for vt in args.vt]
    for path in [tech_lef, *cell_lefs, *cell_gds]:
        if not path.exists():
            fail(f"missing {path}")
    cells = [name for lef in cell_lefs for name in cell_names(lef)]

    # Select removed and clock cells
    dont_use = sorted(name for name in cells if is_dont_use(name))
    clock_cells = sorted(name for name in cells if is_clock_cell(name))
    for vt in args.vt:
        tag = f"_ASAP7_75t_{VT_SUFFIX[vt]}"
        if not any(name.endswith(tag) and name.startswith("HB") for name in dont_use):
            fail(f"no delay cell found for {vt}: check the kit's cell names")
        if not any(name.endswith(tag) and name.startswith("ICG") for name in clock_cells):
            fail(f"no clock gate found for {vt}")
    write(out / "dont_use.txt", "\n".join(dont_use) + "\n")
    write(out / "clock_cells.txt", "\n".join(clock_cells) + "\n")

    # Locate Liberty and macro views
    libs = liberty_files(lib_dir, args.vt)
    macro_lef = {name: lef_dir / f"{name}.lef" for name in MACROS}
    macro_lib = {name: lib_dir / f"{name}.lib" for name in MACROS}
    for path in [*macro_lef.values(), *macro_lib.values()]:
        if not path.exists():
            fail(f"missing {path}")

    # Write plain lists, one file a line
    write(out / "lef.txt", "\n".join(map(str, [tech_lef, *cell_lefs])) + "\n")
    for corner in CORNERS:
        write(out / f"lib_{corner}.txt", "\n".join(map(str, libs[corner])) + "\n")
    write(out / "macro_lef.txt", "\n".join(map(str, macro_lef.values())) + "\n")
    write(out / "macro_lib.txt", "\n".join(map(str, macro_lib.values())) + "\n")

    # Write per-layer RC
    rc = read_rc(Path(args.rc))
    lines = ["# Generated by tech/make_platform.py from tech/layer_rc.csv"]
    for layer in METALS:
        row = rc[layer]
        resistance = float(row["resistance_ohm_per_um"]) / 1000
        capacitance = float(row["capacitance_ff_per_um"])
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
    for via in VIAS:
        lines.append(f"set_layer_rc -via {via} -resistance {float(rc[via]['resistance_ohm_per_um']) / 1000:.6g}")

    # The placement estimate has no vias and only Steiner length, so signal wires take values per Steiner micron
    signal = rc["signal"]
    lines.append(f"set_wire_rc -signal -resistance {float(signal['resistance_ohm_per_um']) / 1000:.6g} "
                 f"-capacitance {float(signal['capacitance_ff_per_um']):.6g}")
    lines.append(f"set_wire_rc -clock -layers {{{CLOCK_ROUTE_BOTTOM} M5}}")
    write(out / "layer_rc.tcl", "\n".join(lines) + "\n")

    # Write Tcl settings
    tcl = ["# Generated by tech/make_platform.py; do not edit"]
    tcl.append(f"set platform(kit) {kit}")
    tcl.append(f"set platform(vt) {tcl_list(args.vt)}")
    tcl.append(f"set platform(tech_lef) {tech_lef}")
    tcl.append(f"set platform(cell_lef) {tcl_list(cell_lefs)}")
    tcl.append(f"set platform(cell_gds) {tcl_list(cell_gds)}")
    for corner in CORNERS:
        tcl.append(f"set platform(lib,{corner}) {tcl_list(libs[corner])}")
    for name in MACROS:
        tcl.append(f"set platform(macro_lef,{name}) {macro_lef[name]}")
        tcl.append(f"set platform(macro_lib,{name}) {macro_lib[name]}")
    tcl.append(f"set platform(dont_use) {tcl_list(dont_use)}")
    tcl.append(f"set platform(clock_cells) {tcl_list(clock_cells)}")
    tcl.append(f"set platform(route_bottom) {GLOBAL_ROUTE_BOTTOM}")
    tcl.append(f"set platform(clock_route_bottom) {CLOCK_ROUTE_BOTTOM}")
    for level, layers in LEVEL_LAYERS.items():
        tcl.append(f"set platform(signal_layers,{level}) {tcl_list(layers['signal'])}")
        tcl.append(f"set platform(supply_layers,{level}) {tcl_list(layers['supply'])}")
    tcl.append(f"set platform(layer_rc) {out.resolve() / 'layer_rc.tcl'}")
    write(out / "platform.tcl", "\n".join(tcl) + "\n")

    # Write make settings
    mk = ["# Generated by tech/make_platform.py; do not edit"]
    mk.append(f"PLATFORM_TECH_LEF := {tech_lef}")
    mk.append(f"PLATFORM_CELL_LEF := {' '.join(map(str, cell_lefs))}")
    mk.append(f"PLATFORM_CELL_GDS := {' '.join(map(str, cell_gds))}")
    for corner in CORNERS:
        mk.append(f"PLATFORM_LIB_{corner} := {' '.join(map(str, libs[corner]))}")
    for name in MACROS:
        mk.append(f"PLATFORM_MACRO_LEF_{name} := {macro_lef[name]}")
        mk.append(f"PLATFORM_MACRO_LIB_{name} := {macro_lib[name]}")
    mk.append(f"PLATFORM_DONT_USE := {' '.join(dont_use)}")
    mk.append(f"PLATFORM_CLOCK_CELLS := {' '.join(clock_cells)}")
    for level, layers in LEVEL_LAYERS.items():
        mk.append(f"PLATFORM_SIGNAL_LAYERS_{level} := {' '.join(layers['signal'])}")
        mk.append(f"PLATFORM_SUPPLY_LAYERS_{level} := {' '.join(layers['supply'])}")
    write(out / "platform.mk", "\n".join(mk) + "\n")

    print(f"make_platform: {len(dont_use)} cells removed, {len(clock_cells)} clock cells, "
          f"{len(libs['SS'])} Liberty files a corner")


if __name__ == "__main__":
    main()
