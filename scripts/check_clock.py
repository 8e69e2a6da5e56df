#!/usr/bin/env python3
# Tarifa-SM clock tree check
import argparse
import concurrent.futures
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
RCX_RULES = pathlib.Path("/opt/orfs/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules")
MACROS = ("RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")
# Libraries and the capacitance factor of each corner's RC, as sign-off extracts it (maximum RC at slow,
# minimum RC at fast, on nominal resistance)
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C", 1.12),
    "typical": ("sg13g2_stdcell_typ_1p20V_25C", "typ_1p20V_25C", 1.0),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C", 0.88),
}
CLOCKS = ("clk", "ctrl_clk")
FANOUT_LIMIT = 8

# Each corner runs in a session of its own, so that no corner's delays leak into another's.
TCL = r"""
set_thread_count 1
read_lef {tech_lef}
read_lef {cell_lef}
foreach lef {{{macro_lefs}}} {{ read_lef $lef }}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]

# Measure the tree alone, without the source latency the chip adds
set_clock_latency -source 0.0 [all_clocks]

# Pick the parasitics, with the flow's wire model where the database is not routed
source {setup}
set_wire_model
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {{
    if {{[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"}} {{ set routed 1; break }}
}}
if {{$routed}} {{
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file {rcx}
    adjust_rc -res_factor 1.0 -cc_factor {cap} -gndc_factor {cap}
    write_spef {spef}
    read_spef {spef}
    puts "PARASITICS extracted, capacitance times {cap}"
}} else {{
    estimate_parasitics -placement
    puts "PARASITICS placement"
}}
report_wns

# Walk each tree through buffers, inverters and clock gates
proc walk {{port}} {{
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {{$bterm eq "NULL"}} {{ puts "MISSING $port"; return }}
    set pending [list [$bterm getNet]]
    set buffers 0
    while {{[llength $pending]}} {{
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {{$net eq "NULL"}} continue
        set loads 0
        foreach iterm [$net getITerms] {{
            if {{![$iterm isInputSignal]}} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]

            # Skip antenna diodes, which load the net but clock nothing
            if {{$master eq "sg13g2_antennanp"}} continue
            incr loads
            if {{[regexp {{^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1)$}} $master]}} {{
                incr buffers
                foreach out [$inst getITerms] {{
                    if {{[$out isOutputSignal]}} {{ lappend pending [$out getNet] }}
                }}
            }} elseif {{$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"}} {{
                lappend pending [[$inst findITerm GCLK] getNet]
            }} else {{
                set name "[$inst getName]/[[$iterm getMTerm] getName]"
                set kind [expr {{[[$inst getMaster] isBlock] ? "macro" : "register"}}]
                set pin [get_pins -quiet $name]
                if {{$pin eq ""}} {{ puts "UNTIMED $port $name"; continue }}
                puts "SINK $port $kind [get_property $pin arrival_max_rise] $name"
            }}
        }}
        puts "NET $port $loads [$net getName]"
    }}
    puts "BUFFERS $port $buffers"
}}
foreach port {{{clocks}}} {{ walk $port }}
puts "DONE"
"""


def corner_script(corner, odb, sdc, spef):
    cell_lib, macro_suffix, cap = CORNERS[corner]
    libs = [KIT / "sg13g2_stdcell" / "lib" / f"{cell_lib}.lib"]
    libs += [KIT / "sg13g2_sram" / "lib" / f"{name}_{macro_suffix}.lib" for name in MACROS]
    return TCL.format(
        tech_lef=KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef",
        cell_lef=KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
        macro_lefs=" ".join(str(KIT / "sg13g2_sram" / "lef" / f"{name}.lef") for name in MACROS),
        libs=" ".join(str(path) for path in libs),
        odb=odb, sdc=sdc, rcx=RCX_RULES, cap=cap, clocks=" ".join(CLOCKS), setup=ROOT / "flow" / "setup.tcl", spef=spef)


def measure(corner, odb, sdc, timeout):
    """Run one corner and return its parsed figures, or an error text."""
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / f"clock_{corner}.tcl"
        script.write_text(corner_script(corner, odb, sdc, pathlib.Path(folder) / f"clock_{corner}.spef"))
        try:
            result = subprocess.run(["openroad", "-exit", "-no_splash", str(script)], cwd=ROOT,
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return corner, None, f"timed out after {timeout} s"
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-8:])
        return corner, None, f"openroad exit {result.returncode}\n{tail}"
    figures = {clock: {"sinks": [], "nets": [], "buffers": 0, "untimed": []} for clock in CLOCKS}
    parasitics = "?"
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SINK":
            _, clock, kind, arrival, name = words
            try:
                value = float(arrival)
            except ValueError:
                figures[clock]["untimed"].append(name)
                continue
            figures[clock]["sinks"].append((value, kind, name))
        elif words[0] == "NET":
            figures[words[1]]["nets"].append((int(words[2]), words[3]))
        elif words[0] == "BUFFERS":
            figures[words[1]]["buffers"] = int(words[2])
        elif words[0] == "UNTIMED":
            figures[words[1]]["untimed"].append(words[2])
        elif words[0] == "MISSING":
            return corner, None, f"clock port {words[1]} is missing"
        elif words[0] == "PARASITICS":
            parasitics = " ".join(words[1:])
    return corner, (parasitics, figures), None


def main():
    parser = argparse.ArgumentParser(
        description="Measure clock insertion and skew over all sinks, SRAM clock pins included, at each corner.")
    parser.add_argument("odb", nargs="?", default=str(ROOT / "build" / "flow" / "final" / "tarifa_sm.odb"),
                        help="database with a clock tree (default: the final database)")
    parser.add_argument("--insertion", type=float, default=3.0, help="most insertion at the slow corner, ns")
    parser.add_argument("--skew", type=float, default=0.6, help="most skew over the sinks of a clock, ns")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "tarifa_sm_func.sdc"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds a corner may take")
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        print("FAIL  openroad is not on PATH")
        return 1
    for path in (args.odb, args.sdc):
        if not pathlib.Path(path).is_file():
            print(f"FAIL  {path} is missing")
            return 1
    print(f"Checking the clock trees of {args.odb} at {', '.join(args.corners)}", flush=True)

    # Run the corners side by side
    failures = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        jobs = [pool.submit(measure, corner, args.odb, args.sdc, args.timeout) for corner in args.corners]
        for job in concurrent.futures.as_completed(jobs):
            corner, result, error = job.result()
            if error:
                print(f"FAIL  {corner}: could not measure: {error}", flush=True)
                failures.append(f"{corner} measurement")
            else:
                print(f"      {corner}: parasitics {result[0]}", flush=True)
                results[corner] = result[1]

    # Judge each corner and clock
    def judge(ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)
        if not ok:
            failures.append(text)

    means = {}
    for corner in args.corners:
        if corner not in results:
            continue
        for clock in CLOCKS:
            figures = results[corner][clock]
            sinks = figures["sinks"]
            label = f"{corner} {clock}"
            judge(not figures["untimed"], f"{label}: every sink timed ({len(figures['untimed'])} not)")
            if not sinks:
                judge(False, f"{label}: no sinks found")
                continue
            latest = max(sinks)
            earliest = min(sinks)
            macros = [sink for sink in sinks if sink[1] == "macro"]
            means[corner, clock] = sum(sink[0] for sink in sinks) / len(sinks)
            widest = max(figures["nets"])
            print(f"      {label}: {len(sinks)} sinks ({len(macros)} SRAM clock pins), {figures['buffers']} tree cells,"
                  f" arrival {earliest[0]:.3f} to {latest[0]:.3f} ns, mean {means[corner, clock]:.3f} ns", flush=True)
            print(f"      {label}: earliest {earliest[2]}, latest {latest[2]}", flush=True)
            if macros:
                print(f"      {label}: SRAM clock pins {min(macros)[0]:.3f} to {max(macros)[0]:.3f} ns", flush=True)
            judge(widest[0] <= FANOUT_LIMIT, f"{label}: largest tree fanout {widest[0]} on {widest[1]} (limit {FANOUT_LIMIT})")
            if corner == "slow":
                judge(latest[0] <= args.insertion, f"{label}: insertion {latest[0]:.3f} ns (limit {args.insertion:.3f})")
            else:
                print(f"      {label}: insertion {latest[0]:.3f} ns", flush=True)
            skew = latest[0] - earliest[0]
            judge(skew <= args.skew, f"{label}: skew {skew:.3f} ns over all sinks (limit {args.skew:.3f})")
        if (corner, "clk") in means and (corner, "ctrl_clk") in means:
            print(f"      {corner}: ctrl_clk mean insertion {means[corner, 'ctrl_clk'] - means[corner, 'clk']:+.3f} ns"
                  f" from clk's", flush=True)

    if failures:
        print(f"Clock check failed: {len(failures)} item(s)")
        return 1
    print("Clock check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
