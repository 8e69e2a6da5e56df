#!/usr/bin/env python3
# Tarifa-SM hand-off view check
import argparse
import concurrent.futures
import importlib.util
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
DESIGN = "tarifa_sm"
MACROS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C", 1.08, 125.0),
    "typ": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C", 1.2, 25.0),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C", 1.32, -40.0),
}
MODES = ("func", "shift")

# Scale of the slow and fast parasitics against typical, as sign-off extracts them: resistance, and the range of a
# net's capacitance
RC_SCALE = {"slow": (1.0, 1.12, 1.12), "fast": (1.0, 0.88, 0.88)}
SPEF_ROUNDING = 0.002
CLOCKS = {"clk": {"func": 7.143, "shift": 40.0}, "ctrl_clk": {"func": 14.286, "shift": 40.0}}
OBSTRUCTED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TAPS = 5
PHYSICAL = re.compile(r"^sg13g2_(fill|decap)_\d+$")

# The model is timed as the top will use it, in a small netlist that holds only the block's cell, and the
# block itself flat with its parasitics. Both come from the same timer, netlist, parasitics and cells, so they
# differ only by rounding and by the linear load table of an output arc (0.3 ps at 20 fF). A driving cell on
# ctrl_clk, the smallest fault that the check looks for, moves every arc by 18 ps at the slow corner.
TOLERANCE_NS = 0.005

# Compared ports: a pixel input, an AXI input and output, and a result output
INPUTS = ("pix_data[0]", "s_axi_wdata[0]")
OUTPUTS = ("s_axi_rdata[0]", "res_data[0]")


def view_files(views):
    files = {"gds": views / f"{DESIGN}.gds", "lef": views / f"{DESIGN}.lef",
             "netlist": views / f"{DESIGN}.v", "netlist_pg": views / f"{DESIGN}_pg.v"}
    for corner in CORNERS:
        files[f"lib_{corner}"] = views / f"{DESIGN}_{corner}.lib"
        files[f"spef_{corner}"] = views / f"{DESIGN}_{corner}.spef"
    for mode in MODES:
        files[f"sdc_{mode}"] = views / f"{DESIGN}_{mode}.sdc"
    return files


def kit_libs(corner):
    cell, suffix = CORNERS[corner][:2]
    return [KIT / "sg13g2_stdcell" / "lib" / f"{cell}.lib"] + \
        [KIT / "sg13g2_sram" / "lib" / f"{name}_{suffix}.lib" for name in MACROS]


def kit_lefs():
    return [KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"] + \
        [KIT / "sg13g2_sram" / "lef" / f"{name}.lef" for name in MACROS]


def tcl_list(paths):
    return " ".join("{%s}" % path for path in paths)


def run_session(label, command, script, suffix, timeout):
    """Run a tool on a script; return (output lines, error text or None)."""
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / f"session{suffix}"
        path.write_text(script)
        try:
            result = subprocess.run(command + [str(path)], cwd=ROOT, capture_output=True, text=True,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            return [], f"{label}: timed out after {timeout} s"
    lines = (result.stdout + result.stderr).splitlines()
    trouble = [line for line in lines if re.match(r"^(Warning|Error|ERROR|\[ERROR|\[WARNING)", line)]
    if result.returncode != 0 or "DONE" not in lines:
        return lines, f"{label}: exit {result.returncode}\n" + "\n".join(lines[-8:])
    if trouble:
        return lines, f"{label}: {len(trouble)} warnings or errors\n" + "\n".join(trouble[:8])
    return lines, None


def sta_session(label, script, timeout):
    return run_session(label, ["sta", "-no_splash", "-exit"], script + "\nputs DONE\n", ".tcl", timeout)


# Liberty reader for the views' own files
LIBERTY_TOKEN = re.compile(r"""\s*(?:
    (?P<comment>/\*.*?\*/)
  | (?P<close>\})
  | (?P<group>[A-Za-z_][\w.]*)\s*\((?P<args>[^)]*)\)\s*(?P<end>\{|;)
  | (?P<name>[A-Za-z_][\w.]*)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*(?:;|\n)
)""", re.S | re.X)


def read_liberty(path):
    """Parse a Liberty file into nested (kind, args, attributes, children); fail on text it can't place."""
    text = path.read_text()
    root = ("file", "", {}, [])
    stack = [root]
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path.name} line {line}: cannot parse {text[position:position + 40]!r}")
        position = match.end()
        if match["close"]:
            if len(stack) == 1:
                raise ValueError(f"{path.name}: unbalanced brace")
            stack.pop()
        elif match["group"]:
            args = match["args"].strip().strip('"')
            if match["end"] == "{":
                group = (match["group"], args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2][match["group"]] = args
        elif match["name"]:
            stack[-1][2][match["name"]] = match["value"].strip('"')
    if len(stack) != 1:
        raise ValueError(f"{path.name}: {len(stack) - 1} groups left open")
    return root


def groups(node, kind):
    for child in node[3]:
        if child[0] == kind:
            yield child
        yield from groups(child, kind)


def liberty_arcs(library, port):
    """{(timing_type, related pin): [table kinds]} of one pin of the model."""
    arcs = {}
    for pin in groups(library, "pin"):
        if pin[1] == port:
            for timing in groups(pin, "timing"):
                key = (timing[2].get("timing_type", "combinational"), timing[2].get("related_pin", ""))
                arcs.setdefault(key, []).extend(table[0] for table in timing[3])
    return arcs


# Sessions
LEF_TCL = """
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster {design}]
if {{$master eq "NULL"}} {{ puts "NOMASTER"; exit 1 }}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "SIZE [expr {{double([$master getWidth]) / $dbu}}] [expr {{double([$master getHeight]) / $dbu}}]"
foreach mterm [$master getMTerms] {{
    foreach mpin [$mterm getMPins] {{
        foreach box [$mpin getGeometry] {{
            set layer [$box getTechLayer]
            set name [expr {{$layer eq "NULL" ? "none" : [$layer getName]}}]
            puts "PIN [$mterm getName] [$mterm getSigType] [$mterm getIoType] $name\
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }}
    }}
}}
foreach box [$master getObstructions] {{
    set layer [$box getTechLayer]
    puts "OBS [expr {{$layer eq "NULL" ? "none" : [$layer getName]}}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
puts "DBU $dbu"
puts DONE
"""

FLAT_TCL = """
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {design}
read_spef {spef}
"""

MODEL_TCL = """
read_liberty {liberty}
read_verilog {netlist}
link_design {design}
"""

# Loads go in ahead of the first timing query, because a later set_load is timed on parasitics that were reduced
# for the earlier load.
TIMING_TCL = """
read_sdc {sdc}
foreach {{port clock load}} {{{outputs}}} {{
    set_output_delay 0.0 -clock $clock [get_ports $port]
    set_load $load [get_ports $port]
}}
proc margin {{clock args}} {{
    set path [find_timing_paths -path_delay max {{*}}$args]
    if {{$path eq ""}} {{ return "none" }}
    return [expr {{[get_property [get_clocks $clock] period] - [get_property $path slack]}}]
}}
foreach {{port clock}} {{{inputs}}} {{
    set_input_delay 0.0 -clock $clock [get_ports $port]
    foreach edge {{rise fall}} {{
        puts "SETUP $port $clock $edge [margin $clock -${{edge}}_from [get_ports $port] -to [get_clocks $clock]]"
    }}
}}
foreach {{port clock load}} {{{outputs}}} {{
    foreach edge {{rise fall}} {{
        puts "OUTPUT $port $clock $edge [margin $clock -from [get_clocks $clock] -${{edge}}_to [get_ports $port]]"
    }}
}}
"""

ANNOTATION_TCL = """
# Count loaded drivers without parasitics
with_output_to_variable annotation {{ report_parasitic_annotation -report_unannotated }}
set loaded 0
set idle 0
foreach line [split $annotation "\\n"] {{
    set name [string trim $line]
    if {{$name eq "" || [string match "Found *" $name]}} {{
        if {{[regexp {{^Found (\\d+) (partially )?unannotated}} $name -> count partly]}} {{
            puts "[expr {{$partly eq "" ? "TOTAL" : "PARTIAL"}}] $count"
        }}
        continue
    }}
    set pin [get_pins -quiet $name]
    set net [expr {{$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}}]
    set count 0
    if {{$net ne "" && $net ne "NULL"}} {{
        foreach load [get_pins -quiet -of_objects $net] {{
            if {{[get_property $load direction] eq "input"}} {{ incr count }}
        }}
        foreach port [get_ports -quiet -of_objects $net] {{
            if {{[get_property $port direction] eq "output"}} {{ incr count }}
        }}
    }}
    if {{$count}} {{ incr loaded; puts "UNANNOTATED $name $count" }} else {{ incr idle }}
}}
puts "ANNOTATION $loaded $idle"
"""


def model_socket(netlist):
    """A netlist that holds one instance of the block's model, its ports wired straight to the top's."""
    text = netlist.read_text()
    declarations = re.findall(r"^ (input|output|inout) (\[\d+:\d+\] )?([^;]+);", text, re.M)
    names = [name.strip() for _, _, group in declarations for name in group.split(",")]
    lines = [f"module {DESIGN}_socket ({', '.join(names)});"]
    lines += [f" {direction} {bus}{group};" for direction, bus, group in declarations]
    lines.append(f" {DESIGN} block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def bare_constraints(sdc_text):
    """The mode's constraints without what lies outside the block (drivers, port delays and loads, source
    latency, derates and uncertainty), readable on the block and on its model alike."""
    commands = re.sub(r"\\\n\s*", " ", sdc_text).splitlines()
    dropped = re.compile(r"^(current_design|set_driving_cell|set_input_delay|set_output_delay|set_load|"
                         r"set_timing_derate|set_clock_uncertainty|set_clock_latency -source)\b")
    return "\n".join(line for line in commands if not dropped.match(line)) + "\n"


def lef_stubs():
    """Black-box modules with every pin of the kit's cells and macros, supplies included."""
    modules = []
    for lef in kit_lefs():
        macro = None
        pins = {}
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pins, pin = words[1], {}, None
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[pin] = "inout"
            elif words[0] == "DIRECTION" and macro and pin:
                pins[pin] = {"INPUT": "input", "OUTPUT": "output"}.get(words[1], "inout")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                buses = {}
                for name, direction in pins.items():
                    found = re.match(r"^(.+)\[(\d+)\]$", name)
                    base, bit = (found[1], int(found[2])) if found else (name, None)
                    entry = buses.setdefault(base, [direction, []])
                    if bit is not None:
                        entry[1].append(bit)
                ports = []
                for base, (direction, bits) in buses.items():
                    label = base if re.match(r"^[A-Za-z_]\w*$", base) else f"\\{base} "
                    width = f"[{max(bits)}:{min(bits)}] " if bits else ""
                    ports.append(f"  {direction} {width}{label};")
                names = ", ".join(base if re.match(r"^[A-Za-z_]\w*$", base) else f"\\{base} " for base in buses)
                modules.append(f"(* blackbox *)\nmodule {macro} ({names});\n" + "\n".join(ports) + "\nendmodule\n")
                macro = None
    return "\n".join(modules)


def yosys_netlist(label, netlist, stubs, timeout):
    with tempfile.TemporaryDirectory() as folder:
        stub_path = pathlib.Path(folder) / "cells.v"
        stub_path.write_text(stubs)
        stats = pathlib.Path(folder) / "stat.json"
        script = (f"read_verilog -lib {stub_path}\nread_verilog {netlist}\nhierarchy -check -top {DESIGN}\n"
                  f"tee -q -o {stats} stat -json\n")
        try:
            result = subprocess.run(["yosys", "-q", "-p", script.replace("\n", "; ")], cwd=ROOT,
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, f"{label}: timed out after {timeout} s"
        lines = (result.stdout + result.stderr).splitlines()
        trouble = [line for line in lines if re.search(r"(?i)warning|error", line)]
        if result.returncode != 0 or trouble or not stats.is_file():
            return None, f"{label}: exit {result.returncode}\n" + "\n".join((trouble or lines)[-8:])
        report = json.loads(stats.read_text())
    module = report["modules"].get(f"\\{DESIGN}") or report["modules"].get(DESIGN)
    if module is None:
        return None, f"{label}: no statistics for {DESIGN}"
    return module["num_cells_by_type"], None


def supply_pins(netlist):
    """Instances of the netlist, and those missing a VDD or VSS connection."""
    text = netlist.read_text()
    instances = set()
    missing = []
    for match in re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", text, re.M | re.S):
        master, name, body = match[1], match[2].strip(), match[3]
        instances.add(name)
        if not re.search(r"\.(VDD|\\VDD! )\(VDD\)", body) or not re.search(r"\.(VSS|\\VSS! )\(VSS\)", body):
            missing.append(f"{master} {name}")
    return instances, missing


def spef_sample(path, count=500):
    """Design name, and the total capacitance and resistance of the first nets of a SPEF file."""
    design = None
    nets = {}
    net = None
    section = None
    with path.open() as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*D_NET":
                if len(nets) >= count:
                    break
                net = words[1]
                nets[net] = [float(words[2]), 0.0]
            elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = words[0]
            elif section == "*RES" and net and len(words) == 4:
                nets[net][1] += float(words[3])
    return design, nets


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back and hold the timing models to "
                                                 "the block's own timing at each corner.")
    parser.add_argument("--views", default=str(ROOT / "build" / "views"), help="folder of the views")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a tool session may take")
    parser.add_argument("--jobs", type=int, default=3, help="tool sessions side by side")
    args = parser.parse_args()
    views = pathlib.Path(args.views).resolve()
    failures = []

    def judge(ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)
        if not ok:
            failures.append(text)

    def note(text):
        print(f"      {text}", flush=True)

    print(f"Checking the hand-off views in {views}", flush=True)

    # Find every view and tool
    files = view_files(views)
    for path in files.values():
        judge(path.is_file() and path.stat().st_size > 0, f"{path.name} present")
    for tool in ("openroad", "sta", "yosys"):
        judge(shutil.which(tool) is not None, f"{tool} on PATH")
    judge(importlib.util.find_spec("klayout") is not None, "klayout module for Python")
    if failures:
        print(f"View check failed: {len(failures)} item(s)")
        return 1
    import klayout.db

    # Parse the constraints and the models
    sdc_text = {mode: files[f"sdc_{mode}"].read_text() for mode in MODES}
    for mode in MODES:
        sources = [line for line in sdc_text[mode].splitlines() if re.match(r"^\s*source\b", line)]
        judge(not sources, f"{mode} SDC stands alone ({len(sources)} source commands)")
    loads = {}
    for match in re.finditer(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", sdc_text["func"], re.M):
        loads[match[2]] = float(match[1])
    libraries = {}
    for corner in CORNERS:
        try:
            libraries[corner] = read_liberty(files[f"lib_{corner}"])
        except ValueError as error:
            judge(False, f"{corner} Liberty parsed: {error}")
    for corner, library in libraries.items():
        head = next(groups(library, "library"), None)
        cell = next((group for group in groups(library, "cell") if group[1] == DESIGN), None)
        judge(head is not None and cell is not None, f"{corner} Liberty holds cell {DESIGN}")
        if head is None:
            continue
        voltage, temperature = CORNERS[corner][2:]
        judge(abs(float(head[2].get("nom_voltage", "nan")) - voltage) < 1e-6 and
              abs(float(head[2].get("nom_temperature", "nan")) - temperature) < 1e-6,
              f"{corner} Liberty at {head[2].get('nom_voltage')} V, {head[2].get('nom_temperature')} C")

    # Compare the parasitic corners
    samples = {}
    for corner in CORNERS:
        design, samples[corner] = spef_sample(files[f"spef_{corner}"])
        judge(design == DESIGN and samples[corner], f"{corner} SPEF of {design}, {len(samples[corner])} nets sampled")
    for corner, (resistance, low, high) in RC_SCALE.items():
        pairs = [(samples[corner][net], typical) for net, typical in samples["typ"].items()
                 if net in samples[corner] and typical[0] > 0 and typical[1] > 0]
        capacitance = [other[0] / typical[0] for other, typical in pairs]
        ohms = [other[1] / typical[1] for other, typical in pairs]
        judge(pairs and all(low * (1 - SPEF_ROUNDING) <= ratio <= high * (1 + SPEF_ROUNDING) for ratio in capacitance)
              and all(abs(ratio / resistance - 1) <= SPEF_ROUNDING for ratio in ohms),
              f"{corner} SPEF against typical over {len(pairs)} nets: capacitance {min(capacitance, default=0):.3f}"
              f" to {max(capacitance, default=0):.3f} times (want {low} to {high}), resistance"
              f" {min(ohms, default=0):.3f} to {max(ohms, default=0):.3f} times (want {resistance})")

    # Start the tool sessions
    timeout = args.timeout
    tech = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
    port_clocks = {}
    for port in INPUTS + OUTPUTS:
        arcs = liberty_arcs(libraries["typ"], port) if "typ" in libraries else {}
        wanted = "setup_rising" if port in INPUTS else "rising_edge"
        related = sorted(clock for kind, clock in arcs if kind == wanted)
        judge(bool(related), f"{port}: {wanted} arcs related to {', '.join(related) or 'no clock'}")
        port_clocks[port] = related
    inputs = " ".join(f"{{{port}}} {clock}" for port in INPUTS for clock in port_clocks[port])
    outputs = " ".join(f"{{{port}}} {clock} {loads.get(port, 0.0)}"
                       for port in OUTPUTS for clock in port_clocks[port])
    stubs = lef_stubs()
    scratch = tempfile.TemporaryDirectory()
    bare = pathlib.Path(scratch.name) / "bare.sdc"
    bare.write_text(bare_constraints(sdc_text["func"]))
    socket = pathlib.Path(scratch.name) / "socket.v"
    socket.write_text(model_socket(files["netlist"]))
    timing = TIMING_TCL.format(sdc=bare, inputs=inputs, outputs=outputs)
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs["lef"] = pool.submit(run_session, "LEF in openroad", ["openroad", "-exit", "-no_splash"],
                                  LEF_TCL.format(tech=tech, lef=files["lef"], design=DESIGN), ".tcl", timeout)
        for corner in CORNERS:
            flat = FLAT_TCL.format(libs=tcl_list(kit_libs(corner)), netlist=files["netlist"], design=DESIGN,
                                   spef=files[f"spef_{corner}"])
            jobs[corner] = pool.submit(sta_session, f"{corner} block in sta",
                                       flat + timing + ANNOTATION_TCL.format(), timeout)
            model = MODEL_TCL.format(liberty=files[f"lib_{corner}"], netlist=socket, design=f"{DESIGN}_socket")
            jobs[f"model_{corner}"] = pool.submit(sta_session, f"{corner} model in sta", model + timing, timeout)
        for mode in MODES:
            script = (f"foreach lib {{{tcl_list(kit_libs('typ'))}}} {{ read_liberty $lib }}\n"
                      f"read_verilog {files['netlist']}\nlink_design {DESIGN}\nread_sdc {files[f'sdc_{mode}']}\n"
                      "foreach clock [all_clocks] { puts \"CLOCK [get_name $clock] [get_property $clock period]\" }")
            jobs[mode] = pool.submit(sta_session, f"{mode} SDC in sta", script, timeout)
        jobs["netlist"] = pool.submit(yosys_netlist, "netlist in yosys", files["netlist"], stubs, timeout)
        jobs["netlist_pg"] = pool.submit(yosys_netlist, "netlist with supplies in yosys", files["netlist_pg"],
                                         stubs, timeout)

        # Read the GDS meanwhile
        layout = klayout.db.Layout()
        try:
            layout.read(str(files["gds"]))
            tops = [cell.name for cell in layout.top_cells()]
        except RuntimeError as error:
            tops = []
            judge(False, f"GDS read by klayout: {error}")
        judge(tops == [DESIGN], f"GDS read by klayout, top cell {', '.join(tops) or 'none'}")
        gds_box = layout.top_cell().dbbox() if tops == [DESIGN] else None
        empty = {cell.name for cell in layout.each_cell() if cell.bbox().empty()}
        gds_cells = {cell.name for cell in layout.each_cell()}
    scratch.cleanup()

    # Judge the abstract against the GDS
    lines, error = jobs["lef"].result()
    judge(error is None, "LEF read by openroad" + (f": {error}" if error else ""))
    if error is None:
        dbu = float(next(line.split()[1] for line in lines if line.startswith("DBU ")))
        width, height = (float(value) for value in next(line.split()[1:] for line in lines if line.startswith("SIZE ")))
        note(f"abstract {width} x {height} um")
        if gds_box is not None:
            judge(abs(gds_box.left) < 1e-3 and abs(gds_box.bottom) < 1e-3 and abs(gds_box.right - width) < 1e-3
                  and abs(gds_box.top - height) < 1e-3, f"GDS outline {gds_box} matches the abstract")
        pins = {}
        for line in lines:
            if line.startswith("PIN "):
                _, name, signal, direction, layer, *box = line.split()
                pins.setdefault(name, []).append((signal, direction, layer, [int(value) / dbu for value in box]))
        for supply, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
            shapes = pins.get(supply, [])
            judge(len(shapes) == TAPS and all(shape[0] == kind and shape[2] == "TopMetal1" for shape in shapes),
                  f"{supply}: {len(shapes)} {kind} pins on TopMetal1 (want {TAPS})")
        netlist_text = files["netlist"].read_text()
        declared = {}
        for direction, bus, names in re.findall(r"^ (input|output|inout) (\[\d+:\d+\] )?([^;]+);", netlist_text, re.M):
            for name in names.split(","):
                name = name.strip()
                if bus:
                    high, low = (int(value) for value in bus.strip("[] ").split(":"))
                    for bit in range(min(high, low), max(high, low) + 1):
                        declared[f"{name}[{bit}]"] = direction
                else:
                    declared[name] = direction
        signal_pins = {name for name in pins if name not in ("VDD", "VSS")}
        judge(bool(declared) and signal_pins == set(declared),
              f"abstract pins match the netlist's {len(declared)} ports"
              f" ({len(signal_pins - set(declared))} extra, {len(set(declared) - signal_pins)} missing)")
        obstructions = {}
        for line in lines:
            if line.startswith("OBS "):
                _, layer, *box = line.split()
                obstructions.setdefault(layer, []).append([int(value) / dbu for value in box])
        for layer in OBSTRUCTED:
            judge(any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height
                      for box in obstructions.get(layer, [])), f"{layer} obstructed over the whole block")
        antenna = {}
        for block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", files["lef"].read_text(), re.M | re.S):
            antenna[block[0]] = set(re.findall(r"^    (ANTENNA\w+) ", block[1], re.M))
        outputs = [name for name, direction in declared.items() if direction == "output"]
        inputs = [name for name, direction in declared.items() if direction == "input"]
        diffusion = sum("ANTENNADIFFAREA" in antenna.get(name, set()) for name in outputs)
        gate = sum("ANTENNAGATEAREA" in antenna.get(name, set()) for name in inputs)
        judge(diffusion == len(outputs), f"abstract antenna areas: diffusion on {diffusion} of {len(outputs)} outputs,"
                                         f" gate on {gate} of {len(inputs)} inputs")
        taps = [shape[3] for supply in ("VDD", "VSS") for shape in pins.get(supply, [])]
        covered = [tap for tap in taps for box in obstructions.get("TopMetal1", [])
                   if box[0] < tap[2] and box[2] > tap[0] and box[1] < tap[3] and box[3] > tap[1]]
        judge(obstructions.get("TopMetal1") and not covered,
              f"TopMetal1 obstructed along {len(obstructions.get('TopMetal1', []))} strap pieces, tap pads free")

    # Judge the netlists
    counts = {}
    for key in ("netlist", "netlist_pg"):
        cells, error = jobs[key].result()
        judge(error is None,
              f"{files[key].name} read by yosys against the kit's pins" + (f": {error}" if error else ""))
        if cells is not None:
            counts[key] = {name.lstrip("\\"): int(count) for name, count in cells.items()}
            physical = sum(count for name, count in counts[key].items() if PHYSICAL.match(name))
            judge(physical == 0, f"{files[key].name}: {sum(counts[key].values())} cells, {physical} fill or decap")
    if len(counts) == 2:
        judge(counts["netlist"] == counts["netlist_pg"], "both netlists hold the same cells")
    instances, missing = supply_pins(files["netlist_pg"])
    judge(instances and not missing, f"{files['netlist_pg'].name}: {len(instances)} instances, "
                                     f"{len(missing)} without VDD and VSS" + (f" ({missing[0]})" if missing else ""))
    if counts.get("netlist"):
        absent = sorted(name for name in counts["netlist"] if name not in gds_cells or name in empty)
        judge(not absent, f"GDS has a layout for each of {len(counts['netlist'])} masters"
                          + (f" (missing {', '.join(absent[:4])})" if absent else ""))

    # Judge the constraints
    for mode in MODES:
        lines, error = jobs[mode].result()
        clocks = {line.split()[1]: float(line.split()[2]) for line in lines if line.startswith("CLOCK ")}
        judge(error is None, f"{mode} SDC read by sta on the netlist" + (f": {error}" if error else ""))
        for clock, periods in CLOCKS.items():
            judge(clock in clocks and abs(clocks[clock] - periods[mode]) < 1e-6,
                  f"{mode} SDC: {clock} period {clocks.get(clock, 'missing')} ns (want {periods[mode]})")

    # Hold each model to the block's own timing
    def figures(lines):
        found = {}
        for line in lines:
            words = line.split()
            if words and words[0] in ("SETUP", "OUTPUT"):
                found[tuple(words[:4])] = words[4]
        return found

    for corner in CORNERS:
        lines, error = jobs[corner].result()
        judge(error is None, f"{corner}: netlist, SPEF and constraints read by sta" + (f": {error}" if error else ""))
        if error is not None:
            continue
        annotation = next((line.split()[1:] for line in lines if line.startswith("ANNOTATION ")), None)
        partial = next((int(line.split()[1]) for line in lines if line.startswith("PARTIAL ")), None)
        total = next((int(line.split()[1]) for line in lines if line.startswith("TOTAL ")), None)
        judge(annotation is not None and annotation[0] == "0" and partial == 0
              and total == sum(int(count) for count in annotation),
              f"{corner} SPEF annotates every loaded net ({annotation[0] if annotation else '?'} loaded drivers"
              f" without parasitics, {partial} partly, {annotation[1] if annotation else '?'} unloaded)")
        for line in lines:
            if line.startswith("UNANNOTATED "):
                note(line)
        own = figures(lines)
        model_lines, error = jobs[f"model_{corner}"].result()
        judge(error is None, f"{corner}: model read by sta in a netlist of its own" + (f": {error}" if error else ""))
        if error is not None:
            continue
        view = figures(model_lines)
        judge(len(own) == 2 * sum(len(clocks) for clocks in port_clocks.values()) and set(own) == set(view),
              f"{corner}: {len(own)} arcs timed on the block, {len(view)} on the model")
        for key in sorted(own):
            kind, port, clock, edge = key
            load = loads.get(port, 0.0)
            label = f"{corner} {'setup' if kind == 'SETUP' else 'clock to output'} {port} {edge} from {clock}" + \
                (f" at {load * 1000:.0f} fF" if kind == "OUTPUT" else "")
            if "none" in (own[key], view.get(key, "none")):
                judge(False, f"{label}: block {own[key]}, model {view.get(key, 'none')}")
                continue
            difference = float(view[key]) - float(own[key])
            judge(abs(difference) <= TOLERANCE_NS,
                  f"{label}: model {float(view[key]):.5f} ns, block {float(own[key]):.5f} ns"
                  f" ({difference * 1000:+.1f} ps, tolerance {TOLERANCE_NS * 1000:.0f})")
        for port in INPUTS + OUTPUTS:
            arcs = liberty_arcs(libraries[corner], port) if corner in libraries else {}
            wanted = ("setup_rising", "hold_rising") if port in INPUTS else ("rising_edge",)
            present = sorted(f"{kind} {clock}" for kind, clock in arcs if kind in wanted)
            judge(len(present) == len(wanted) * len(port_clocks[port]),
                  f"{corner} Liberty {port}: {', '.join(present) or 'no arcs'}")

    if failures:
        print(f"View check failed: {len(failures)} item(s)")
        return 1
    print("View check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
