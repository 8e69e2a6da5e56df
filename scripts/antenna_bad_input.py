#!/usr/bin/env python3
# Antenna test layouts around one SRAM macro
import argparse
import os
import pathlib
import re
import sys

import klayout.db as kdb

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
MACRO_GDS = KIT / "libs.ref" / "sg13g2_sram" / "gds" / f"{MACRO}.gds"
MACRO_LEF = KIT / "libs.ref" / "sg13g2_sram" / "lef" / f"{MACRO}.lef"
CELL_GDS = KIT / "libs.ref" / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds"
CELL_LEF = KIT / "libs.ref" / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
LAYER_MAP = KIT / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
DIODE = "sg13g2_antennanp"
CUT = 0.19
CASES = ("bad", "good", "late-diode")


def log(text):
    print(f"antenna_bad_input: {text}", flush=True)


def drawing_layer(name, purpose):
    for line in LAYER_MAP.read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == name and purpose in words[1].split(","):
            return kdb.LayerInfo(int(words[2]), int(words[3]))
    raise SystemExit(f"antenna_bad_input: no {purpose} layer for {name} in {LAYER_MAP}")


def pin_shape(lef, macro, pin):
    text = lef.read_text()
    body = re.search(rf"MACRO {re.escape(macro)}\b(.*?)\nEND {re.escape(macro)}\b", text, re.S)
    if body is None:
        raise SystemExit(f"antenna_bad_input: no macro {macro} in {lef}")
    block = re.search(rf"PIN {re.escape(pin)}\s(.*?)END {re.escape(pin)}\s", body.group(1), re.S)
    if block is None:
        raise SystemExit(f"antenna_bad_input: no pin {pin} of {macro} in {lef}")
    layer = re.search(r"LAYER (\w+) ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", block.group(1))
    if layer is None:
        raise SystemExit(f"antenna_bad_input: pin {pin} of {macro} has no rectangle in {lef}")
    gate = re.search(r"ANTENNAGATEAREA ([\d.]+)", block.group(1))
    metal = re.search(r"ANTENNAPARTIALMETALAREA ([\d.]+)", block.group(1))
    box = kdb.DBox(*(float(value) for value in layer.group(2, 3, 4, 5)))
    return (layer.group(1), box, float(gate.group(1)) if gate else None,
            float(metal.group(1)) if metal else None)


def snap(value):
    return round(value / 0.005) * 0.005


def main():
    parser = argparse.ArgumentParser(description="Write a layout with a long wire on an SRAM input pin.")
    parser.add_argument("gds", help="layout to write, its name without the suffix naming the top cell")
    parser.add_argument("--case", choices=CASES, default="bad",
                        help="bad: no diode; good: a diode joined on Metal1 and Metal2; "
                             "late-diode: a diode joined only through Metal3")
    parser.add_argument("--pin", default="A_BIST_ADDR[5]", help="macro input pin on the bottom edge")
    parser.add_argument("--length", type=float, default=300.0, help="wire length below the macro in um")
    args = parser.parse_args()

    for path in (MACRO_GDS, MACRO_LEF, CELL_GDS, CELL_LEF, LAYER_MAP):
        if not path.is_file():
            log(f"missing {path}")
            return 1

    # Look up layers and pins in the kit
    metal1 = drawing_layer("Metal1", "NET")
    metal2 = drawing_layer("Metal2", "NET")
    metal3 = drawing_layer("Metal3", "NET")
    via1 = drawing_layer("Via1", "VIA")
    via2 = drawing_layer("Via2", "VIA")
    pin_layer, pin_box, gate_area, pin_metal = pin_shape(MACRO_LEF, MACRO, args.pin)
    if pin_layer != "Metal2" or pin_box.bottom != 0:
        log(f"{args.pin} is a {pin_layer} shape at {pin_box}, not a Metal2 pin on the bottom edge")
        return 1
    diode_layer, diode_box, _, _ = pin_shape(CELL_LEF, DIODE, "A")
    log(f"{args.pin} at {pin_box}, Metal1 {metal1}, Via1 {via1}, Metal2 {metal2}, Via2 {via2}, Metal3 {metal3}")

    # Read the macro and the diode cell
    layout = kdb.Layout()
    layout.read(str(MACRO_GDS))
    macro = layout.cell(MACRO)
    if macro is None:
        log(f"no cell {MACRO} in {MACRO_GDS}")
        return 1
    top = layout.create_cell(pathlib.Path(args.gds).stem)
    top.insert(kdb.DCellInstArray(macro.cell_index(), kdb.DTrans()))

    # Draw the wire down from the pin
    strip = kdb.DBox(pin_box.left, -args.length, pin_box.right, pin_box.top)
    top.shapes(layout.layer(metal2)).insert(strip)
    centre = snap(strip.center().x)
    end = -args.length + 0.05 + CUT / 2
    log(f"{args.case}: Metal2 wire {strip.width():.2f} x {strip.height():.2f} um, {strip.area():.2f} um2")
    if gate_area:
        ratio = ((pin_metal or 0.0) + strip.area()) / gate_area
        log(f"the LEF puts the cumulative Metal2 ratio near {ratio:.0f} without a diode "
            f"(gate {gate_area} um2, {pin_metal} um2 of Metal2 inside the macro)")

    def cut(layer, x, y):
        top.shapes(layout.layer(layer)).insert(kdb.DBox(x - CUT / 2, y - CUT / 2, x + CUT / 2, y + CUT / 2))

    def add_diode(x, y):
        library = kdb.Layout()
        library.read(str(CELL_GDS))
        source = library.cell(DIODE)
        if source is None:
            raise SystemExit(f"antenna_bad_input: no cell {DIODE} in {CELL_GDS}")
        diode = layout.create_cell(DIODE)
        diode.copy_tree(source)
        offset = kdb.DPoint(snap(diode_box.center().x), snap(diode_box.center().y))
        top.insert(kdb.DCellInstArray(diode.cell_index(), kdb.DTrans(x - offset.x, y - offset.y)))
        cut(via1, x, y)
        log(f"{DIODE} placed with its {diode_layer} pin under a Via1 at ({x:.3f}, {y:.3f})")

    # Join a diode at the wire end on Metal1 and Metal2
    if args.case == "good":
        add_diode(centre, end)

    # Join a diode through a Metal3 bridge, so that the wire is etched before the diode reaches it
    if args.case == "late-diode":
        far = centre + 5.0
        cut(via2, centre, end)
        bridge = kdb.DBox(centre - 0.15, end - 0.15, far + 0.15, end + 0.15)
        top.shapes(layout.layer(metal3)).insert(bridge)
        cut(via2, far, end)
        top.shapes(layout.layer(metal2)).insert(kdb.DBox(far - 0.13, end - 0.3, far + 0.13, end + 0.3))
        add_diode(far, end)

    # Write only the new top and what it holds
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.delete()
    pathlib.Path(args.gds).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.gds)
    box = top.dbbox()
    log(f"wrote {args.gds}, top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, dbu {layout.dbu}")
    return 0


sys.exit(main())
