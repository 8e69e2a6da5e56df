#!/usr/bin/env python3
# Pin table by edge
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_DEF = ROOT / "build" / "flow" / "final" / "tarifa_sm.def"
DEFAULT_OUT = ROOT / "doc" / "integration_pins.rst"
REGENERATE = "python3 scripts/pin_table.py build/flow/final/tarifa_sm.def"
EDGES = ("north", "south", "west", "east")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

# Orientation transforms of a pin shape about its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


def fail(message):
    print(f"FAIL pin table: {message}", flush=True)
    sys.exit(1)


def section(text, keyword):
    """Return the statements between KEYWORD n ; and END KEYWORD, with the declared count."""
    match = re.search(rf"^\s*{keyword}\s+(\d+)\s*;(.*?)^\s*END\s+{keyword}\b", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise DefError(f"no {keyword} section")
    return int(match.group(1)), match.group(2)


def read_point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    for value in tokens[index + 1:index + 3]:
        if not NUMBER.match(value):
            raise DefError(f"not a coordinate: {value}")
    return (int(tokens[index + 1]), int(tokens[index + 2])), index + 4


def parse_pin(statement):
    """Parse one pin statement into its name, direction, use and placed shapes."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"pin statement does not start with '- name': {statement[:60]!r}")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "shapes": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token == "NET":
            index += 2
        elif token == "SPECIAL":
            index += 1
        elif token == "DIRECTION":
            pin["direction"] = tokens[index + 1].lower()
            index += 2
        elif token == "USE":
            pin["use"] = tokens[index + 1]
            index += 2
        elif token == "PORT":
            port = {"rects": [], "place": None}
            pin.setdefault("ports", []).append(port)
            index += 1
        elif token == "LAYER":
            if port is None:
                port = {"rects": [], "place": None}
                pin.setdefault("ports", []).append(port)
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            low, index = read_point(tokens, index)
            high, index = read_point(tokens, index)
            port["rects"].append((layer, low, high))
        elif token in ("FIXED", "PLACED", "COVER"):
            if port is None:
                raise DefError(f"{pin['name']}: placement before any shape")
            point, index = read_point(tokens, index + 1)
            orientation = tokens[index]
            if orientation not in ORIENTATIONS:
                raise DefError(f"{pin['name']}: unknown orientation {orientation}")
            port["place"] = (point, orientation)
            index += 1
        else:
            raise DefError(f"{pin['name']}: cannot read '{token}' (only rectangular, placed pins are read)")

    # Place every shape
    for port in pin.get("ports", []):
        if port["place"] is None:
            raise DefError(f"{pin['name']}: a port is not placed")
        if not port["rects"]:
            raise DefError(f"{pin['name']}: a port has no shape")
        (origin_x, origin_y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, low, high in port["rects"]:
            corners = [turn(*low), turn(*high)]
            xs = [origin_x + corner[0] for corner in corners]
            ys = [origin_y + corner[1] for corner in corners]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    if not pin["shapes"]:
        raise DefError(f"{pin['name']}: no placed shape")
    if not pin["direction"]:
        raise DefError(f"{pin['name']}: no direction")
    return pin


def read_def(path):
    text = path.read_text()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.MULTILINE)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    if not design or not units:
        raise DefError("no DESIGN or UNITS statement")
    if not die:
        raise DefError("no rectangular DIEAREA")
    declared, body = section(text, "PINS")
    statements = [part.strip() for part in body.split(";") if part.strip()]
    pins = [parse_pin(statement) for statement in statements]
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} were read")
    return {
        "design": design.group(1),
        "units": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "pins": pins,
    }


def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    left, bottom, right, top = die
    if y1 == top:
        return "north"
    if y0 == bottom:
        return "south"
    if x0 == left:
        return "west"
    if x1 == right:
        return "east"
    return "area"


def microns(value, units):
    exact = value * 100 % units == 0
    return f"{value / units:,.2f}" if exact else f"{value / units:,.3f}"


def collapse(pins, units):
    """Merge neighbouring bits of one bus with one direction, layer, shape and pitch into a row."""
    rows = []
    for pin in pins:
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        row = rows[-1] if rows else None
        if row and bit is not None and row["base"] == base and row["kind"] == pin["kind"]:
            step = bit - row["bits"][-1]
            pitch = pin["position"] - row["positions"][-1]
            if abs(step) == 1 and (len(row["bits"]) == 1 or (step == row["step"] and pitch == row["pitch"])):
                row["bits"].append(bit)
                row["positions"].append(pin["position"])
                row["step"] = step
                row["pitch"] = pitch
                continue
        rows.append({"base": base, "kind": pin["kind"], "bits": [bit], "positions": [pin["position"]],
                     "step": None, "pitch": None})

    # Name and place each row
    lines = []
    for row in rows:
        direction, layer, width, height = row["kind"]
        first, last = row["bits"][0], row["bits"][-1]
        if first is None:
            name = f"``{row['base']}``"
        elif len(row["bits"]) == 1:
            name = f"``{row['base']}[{first}]``"
        else:
            name = f"``{row['base']}[{max(first, last)}:{min(first, last)}]``"
        if len(row["positions"]) == 1:
            position = microns(row["positions"][0], units)
            pitch = ""
        else:
            position = (f"{microns(row['positions'][0], units)} (bit {first}) to "
                        f"{microns(row['positions'][-1], units)} (bit {last})")
            pitch = microns(abs(row["pitch"]), units)
        shape = f"{microns(width, units)} x {microns(height, units)}"
        lines.append((name, direction, layer, position, pitch, shape))
    return lines


def list_table(title, header, rows):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}" if row[0] else "   * -")
        for cell in row[1:]:
            text.append(f"     - {cell}" if cell else "     -")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the pin table by edge from the final DEF as an RST include")
    parser.add_argument("def_file", nargs="?", default=str(DEFAULT_DEF), help="DEF written by the final stage")
    parser.add_argument("-o", "--out", default=str(DEFAULT_OUT), help="RST file to write")
    args = parser.parse_args()

    # Read the pins
    path = pathlib.Path(args.def_file)
    if not path.is_file():
        fail(f"{path} does not exist")
    print(f"Reading {path}", flush=True)
    try:
        layout = read_def(path)
    except DefError as error:
        fail(f"{path}: {error}")
    units = layout["units"]
    die = layout["die"]
    print(f"Design {layout['design']}: die {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um,"
          f" {len(layout['pins'])} pins", flush=True)

    # Sort pins to their edges
    by_edge = {edge: [] for edge in EDGES}
    pads = []
    for pin in layout["pins"]:
        for shape in pin["shapes"]:
            edge = edge_of(shape, die)
            layer, x0, y0, x1, y1 = shape
            if edge == "area":
                pads.append((pin["name"], pin["use"].lower(), layer, (x0 + x1) // 2, (y0 + y1) // 2, x1 - x0, y1 - y0))
                continue
            along = (x0 + x1) // 2 if edge in ("north", "south") else (y0 + y1) // 2
            by_edge[edge].append({"name": pin["name"], "position": along,
                                  "kind": (pin["direction"], layer, x1 - x0, y1 - y0)})
        if len(pin["shapes"]) > 1 and pin["use"] not in ("POWER", "GROUND"):
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")

    # Write the tables
    # A shape column is kept only where the pins of an edge differ in size.
    header = ("Pins", "Direction", "Layer", "Position (um)", "Pitch (um)", "Shape (um)")
    axis = {"north": "x", "south": "x", "west": "y", "east": "y"}
    source = path.absolute()
    source = source.relative_to(ROOT) if source.is_relative_to(ROOT) else path.name
    parts = [f".. Generated by scripts/pin_table.py from {source} ({layout['design']}, {len(layout['pins'])} pins)."
             f" Regenerate with: {REGENERATE}", ""]
    for edge in EDGES:
        pins = sorted(by_edge[edge], key=lambda pin: pin["position"])
        if not pins:
            continue
        rows = collapse(pins, units)
        print(f"{edge}: {len(pins)} pins in {len(rows)} rows", flush=True)
        title = f"{edge.capitalize()} edge, {len(pins)} pins, {axis[edge]} of the pin centre"
        shapes = {row[-1] for row in rows}
        if len(shapes) == 1:
            title += f", every pin {shapes.pop()} um"
            parts.append(list_table(title, header[:-1], [list(row[:-1]) for row in rows]))
        else:
            parts.append(list_table(title, header, [list(row) for row in rows]))
    if pads:
        pads.sort(key=lambda pad: (pad[3], pad[0]))
        rows = [[f"``{name}``", use, layer, microns(x, units), microns(y, units), f"{microns(width, units)} x {microns(height, units)}"]
                for name, use, layer, x, y, width, height in pads]
        print(f"area: {len(pads)} pads", flush=True)
        parts.append(list_table(f"Supply tap pads, {len(pads)} pads, centre from the die's south-west corner",
                                ("Pin", "Use", "Layer", "x (um)", "y (um)", "Shape (um)"), rows))
    out = pathlib.Path(args.out)
    out.write_text("\n".join(parts))
    print(f"Wrote {out}", flush=True)


if __name__ == "__main__":
    main()
