#!/usr/bin/env python3
# Tarifa-SM antenna check on the layout
import argparse
import collections
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import threading
import time
import traceback
import xml.etree.ElementTree as ElementTree

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
DECKS = KIT / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"

# The kit's deck lets a diode or driver protect every layer of a net, even one etched before the layer that joins
# it. These edits clear a layer's ratio only when a diode or driver is already joined at that layer, and judge
# every net against the rule without diode. Each must match exactly once, so that a new deck is noticed.
EDITS = (
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
)
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)

METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}
RATIO_KEYS = {f"Ant.{rule}_{layer}": key for rules, layers in (("be", METALS), ("df", VIAS))
              for rule in rules for layer, key in layers.items()}
CATEGORIES = set(RATIO_KEYS) | {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
GEOMETRY = {"polygon", "box", "edge", "edge-pair", "path"}
VALUE = re.compile(r"^(?:\[(?P<tag>[^\]]*)\] )?(?P<kind>[a-z-]+): (?P<body>.*)$", re.S)
NUMBER = r"-?\d+(?:\.\d*)?(?:e[-+]?\d+)?"
POINT = re.compile(rf"({NUMBER}),({NUMBER})")
LOG_LINE = re.compile(r"^\S+ \S+ \S+: Memory Usage \((\d+)K\) : (.*)$")

# Instance boxes from the database, for naming the cell under each marker
INSTANCES_TCL = r"""
read_db {odb}
set block [ord::get_db_block]
puts "DBU [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {{
    set box [$inst getBBox]
    puts "INST [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts "END"
"""
TILE = 50.0


def say(text):
    print(text, flush=True)


def fail(text):
    say(f"FAIL  antenna: {text}")
    return 2


def strict_deck(folder):
    source = DECKS / "antenna.drc"
    if not source.is_file():
        raise ValueError(f"{source} is missing")
    text = source.read_text()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            raise ValueError(f"the kit's deck holds '{old}' {count} times, not once")
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn(f"script_dir = '{DECKS}'", text)
    if count != 1:
        raise ValueError(f"the kit's deck sets script_dir {count} times, not once")
    deck = folder / "strict_antenna.drc"
    deck.write_text(text)
    return deck


def run_deck(command, log_path, timeout):
    start = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    expired = threading.Event()

    def stop():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    watchdog = threading.Timer(timeout, stop)
    watchdog.start()
    messages = []
    try:
        with open(log_path, "w") as log:
            for line in process.stdout:
                log.write(line)
                match = LOG_LINE.match(line.rstrip())
                text = f"{match.group(2)} ({int(match.group(1)) // 1024} MB)" if match else line.rstrip()
                messages.append(text)
                say(f"      [{time.monotonic() - start:7.0f} s] {text}")
        code = process.wait()
    finally:
        watchdog.cancel()
    return code, expired.is_set(), time.monotonic() - start, messages


def read_report(path):
    root = ElementTree.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"root element {root.tag}")

    # Collect the rule categories
    categories = set()
    pending = [("", node) for node in root.findall("categories/category")]
    while pending:
        prefix, node = pending.pop()
        name = prefix + (node.findtext("name") or "")
        categories.add(name)
        pending += [(name + ".", child) for child in node.findall("categories/category")]
    unknown = categories - CATEGORIES
    missing = CATEGORIES - categories
    if unknown or missing:
        raise ValueError(f"categories not known: {sorted(unknown)}, not reported: {sorted(missing)}")

    # Read every marker
    markers = []
    for number, item in enumerate(root.findall("items/item"), 1):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in CATEGORIES:
            raise ValueError(f"item {number} has category '{category}'")
        points = []
        properties = {}
        for value in item.findall("values/value"):
            match = VALUE.match(value.text or "")
            if match is None:
                raise ValueError(f"item {number} has a value '{value.text}'")
            kind, body, tag = match.group("kind"), match.group("body"), match.group("tag")
            if kind in GEOMETRY:
                points += [(float(x), float(y)) for x, y in POINT.findall(body)]
            elif kind == "float" and tag and tag.startswith("#"):
                properties[tag[1:]] = float(body)
            elif kind != "text":
                raise ValueError(f"item {number} has a value of kind {kind}")
        if not points:
            raise ValueError(f"item {number} ({category}) has no shape")
        key = RATIO_KEYS.get(category)
        if key and key not in properties:
            raise ValueError(f"item {number} ({category}) carries no {key}")
        box = (min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points),
               max(y for _, y in points))
        markers.append({"category": category, "cell": item.findtext("cell") or "", "box": box,
                        "count": int(item.findtext("multiplicity") or 1), "ratio": properties.get(key),
                        "properties": properties})
    return categories, markers


def read_instances(odb, timeout):
    if shutil.which("openroad") is None:
        raise ValueError("openroad is not on PATH")
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "instances.tcl"
        script.write_text(INSTANCES_TCL.format(odb=odb))
        result = subprocess.run(["openroad", "-exit", "-no_splash", str(script)], capture_output=True, text=True,
                                timeout=timeout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "END" not in lines:
        raise ValueError(f"openroad ended with {result.returncode}: {result.stderr.strip()[-300:]}")
    scale = None
    tiles = collections.defaultdict(list)
    for line in lines:
        if line.startswith("DBU "):
            scale = float(line.split()[1])
        elif line.startswith("INST "):
            name, master, *box = line[5:].rsplit(" ", 5)
            box = [float(value) / scale for value in box]
            for column in range(int(box[0] // TILE), int(box[2] // TILE) + 1):
                for row in range(int(box[1] // TILE), int(box[3] // TILE) + 1):
                    tiles[column, row].append((name, master, box))
    return tiles


def instance_at(tiles, x, y):
    """The smallest instance whose box holds the point, as (database name, master), or None"""
    found = [(name, master, box) for name, master, box in tiles.get((int(x // TILE), int(y // TILE)), [])
             if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if not found:
        return None
    name, master, box = min(found, key=lambda entry: (entry[2][2] - entry[2][0]) * (entry[2][3] - entry[2][1]))
    return name, master


def write_markers(path, markers, top, tiles):
    """One tab-separated row a marker, with the instance under it when a database was given"""
    with open(path, "w") as table:
        table.write("category\tx_um\ty_um\tratio\tcell\tinstance\tmaster\n")
        for marker in markers:
            left, bottom, right, top_edge = marker["box"]
            x, y = (left + right) / 2, (bottom + top_edge) / 2
            ratio = "" if marker["ratio"] is None else f"{marker['ratio']:.1f}"
            found = instance_at(tiles, x, y) if tiles is not None and marker["cell"] == top else None
            name, master = found if found else ("", "")
            table.write(f"{marker['category']}\t{x:.3f}\t{y:.3f}\t{ratio}\t{marker['cell']}\t{name}\t{master}\n")


def main():
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck, made strict, on a GDS.",
                                     epilog="Exit status 1 means markers, 2 that the check could not run.")
    parser.add_argument("gds")
    parser.add_argument("top", help="top cell")
    parser.add_argument("out", nargs="?", help="output folder (build/checks/antenna/<GDS name>)")
    parser.add_argument("--threads", type=int, default=3, help="threads of the deck")
    parser.add_argument("--run-mode", choices=("deep", "flat"), default="deep", help="run mode of the deck")
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds the deck may take")
    parser.add_argument("--odb", help="database of the same layout, to name the instance at each marker")
    parser.add_argument("--markers", help="write the markers to this tab-separated table, a header alone when none")
    args = parser.parse_args()

    gds = pathlib.Path(args.gds).resolve()
    out = pathlib.Path(args.out or ROOT / "build" / "checks" / "antenna" / gds.stem).resolve()
    if shutil.which("klayout") is None:
        return fail("klayout is not on PATH")
    if not gds.is_file():
        return fail(f"{gds} is missing")
    if args.odb and not pathlib.Path(args.odb).is_file():
        return fail(f"{args.odb} is missing")

    # Make the strict deck from the kit's
    out.mkdir(parents=True, exist_ok=True)
    try:
        deck = strict_deck(out)
    except ValueError as error:
        return fail(f"cannot make the strict deck: {error}")
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    if args.markers:
        pathlib.Path(args.markers).unlink(missing_ok=True)
    say(f"Checking antennas of {args.top} in {gds} with {deck}")

    # Run it
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"run_mode={args.run_mode}"]
    code, expired, elapsed, messages = run_deck(command, out / "klayout.log", args.timeout)
    say(f"      klayout ended with {code} after {elapsed:.0f} s, log in {out / 'klayout.log'}")
    if expired:
        return fail(f"the deck took more than {args.timeout} s and was stopped")
    if code != 0:
        return fail(f"klayout ended with {code}")
    if not report.is_file() or report.stat().st_size == 0:
        return fail(f"the deck wrote no report {report}")

    # Refuse a layout without transistors
    # A cell streamed as an abstract has no gates, and a net without gates never breaks a ratio.
    polygons = {}
    for text in messages:
        match = re.match(r"(activ_drw|gatpoly_drw) has (\d+) polygons", text)
        if match:
            polygons[match.group(1)] = int(match.group(2))
    if not polygons.get("activ_drw") or not polygons.get("gatpoly_drw"):
        return fail(f"the deck found no transistors in {args.top} ({polygons or 'no polygon counts'})")

    # Read the markers
    try:
        categories, markers = read_report(report)
    except (ValueError, ElementTree.ParseError) as error:
        return fail(f"cannot read {report}: {error}")
    tiles = None
    if args.odb and markers:
        try:
            tiles = read_instances(args.odb, 1800)
        except (ValueError, subprocess.TimeoutExpired) as error:
            return fail(f"cannot read the instances of {args.odb}: {error}")

    if args.markers:
        write_markers(args.markers, markers, args.top, tiles)

    # List every marker
    if markers:
        say(f"      {len(markers)} markers, at the gates of the failing nets, in um from the origin of {args.top}")
    for marker in markers:
        left, bottom, right, top = marker["box"]
        x, y = (left + right) / 2, (bottom + top) / 2
        text = f"      {marker['category']:16} at ({x:.3f}, {y:.3f}) um, {right - left:.2f} x {top - bottom:.2f} um"
        if marker["cell"] != args.top:
            text += f" in cell {marker['cell']} (its own coordinates)"
        if marker["count"] != 1:
            text += f" x{marker['count']}"
        if marker["ratio"] is not None:
            kind = "v" if marker["category"][4] in "df" else "m"
            layers = [f"{key[:-6]} {value:.1f}" for key, value in sorted(marker["properties"].items())
                      if key.endswith("_ratio") and key.lstrip("t").startswith(kind) and value > 0]
            text += f", ratio {marker['ratio']:.1f} ({', '.join(layers) or 'no layer'})"
        if tiles is not None:
            found = instance_at(tiles, x, y)
            text += f", in {found[0].replace(chr(92), '')} ({found[1]})" if found else ", no instance"
        say(text)

    # Give the verdict
    counts = collections.Counter()
    for marker in markers:
        counts[marker["category"]] += marker["count"]
    shapes = len({marker["box"] for marker in markers})
    if counts:
        listing = ", ".join(f"{name} {count}" for name, count in sorted(counts.items()))
        say(f"FAIL  antenna: {sum(counts.values())} markers on {shapes} shapes of {args.top} ({listing}), "
            f"{elapsed:.0f} s")
        return 1
    say(f"PASS  antenna: no marker on {args.top} in {len(categories)} rule categories, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        # Keep status 1 for markers alone
        traceback.print_exc()
        sys.exit(fail("the check stopped on an error"))
