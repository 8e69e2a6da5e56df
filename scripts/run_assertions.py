#!/usr/bin/env python3
# Bench runs with RTL assertions
import argparse
import collections
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
ACTIVITY = ROOT / "tests/assertions/tsm_assert_activity.sv"
CLOCK_GATE = ROOT / "tests/fourstate/sg13g2_slgcp_1.v"
SRAM_MODELS = (
    "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
)
CASE_FILES = ("window.hex", "template.hex", "params.hex", "results.hex")
COUNTERS = (
    ("tsm_sram_256x48", "bist_en_changes"),
    ("tsm_sram_256x64", "bist_en_changes"),
    ("tsm_tstore", "writes"),
    ("tsm_tstore", "reads"),
    ("tsm_tstore", "writes_while_reading"),
    ("tsm_sched", "next_pass_takes"),
    ("tsm_sched", "buffer_full"),
)

ASSERTION = re.compile(r"^\s*(?:\w+\s*:\s*)?assert\s+(?:property\b|\()")
FAILED_AT = re.compile(r"([\w./-]+\.s?v):(\d+)")
ACTIVITY_LINE = re.compile(r"^ACTIVITY (\w+) (\S+) (\w+) (\d+)$")

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def fail(message):
    say(f"FAIL assertions: {message}")
    sys.exit(1)


def find_assertions(files):
    found = []
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            if ASSERTION.match(line.split("//", 1)[0]):
                found.append((path, number))
    return found


def run_one(executable, name, plusargs, logs, timeout):
    log = logs / f"run.{name}.log"
    say(f"Starting {name}")
    (logs / f"run.{name}.cmd").write_text(f"cd {ROOT} && " + " ".join(map(str, [executable, *plusargs])) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run([str(executable), *plusargs], capture_output=True, text=True, timeout=timeout,
                                cwd=ROOT)
        text = result.stdout + result.stderr
        code = result.returncode
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (
            expired.stdout or "")
        code = None
        timed_out = True
    seconds = time.monotonic() - start
    log.write_text(text)
    return name, text.splitlines(), code, timed_out, seconds


def judge(lines, code, timed_out, timeout):
    problems = []
    failures = [line for line in lines if "Assertion failed" in line or line.lstrip().startswith(("%Error", "%Fatal"))
                or "] %Error" in line or "] %Fatal" in line]
    if timed_out:
        problems.append(f"time-out after {timeout:.0f} s")
    elif code != 0:
        problems.append(f"exit {code}")
    if failures:
        problems.append(f"{len(failures)} error lines")
    if any(line.startswith("BENCH FAIL") for line in lines):
        problems.append("BENCH FAIL")
    verdict = [line for line in lines if line.strip() and not line.startswith(("- ", "ACTIVITY "))]
    if not verdict or verdict[-1] != "BENCH PASS":
        problems.append("last line is not BENCH PASS")
    activity = []
    for line in lines:
        match = ACTIVITY_LINE.match(line)
        if match:
            activity.append((match.group(1), match.group(3), int(match.group(4))))
    if not timed_out and not activity:
        problems.append("no activity counts")
    return problems, failures, activity


def main():
    parser = argparse.ArgumentParser(description="Every bench run of design.json with the RTL assertions on")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the design file RTL (rtl/NAME.sv)")
    parser.add_argument("--only", default="",
                        help="run names, plusargs entries or test names (+test=NAME), separated by semicolons")
    parser.add_argument("--lanes", type=int, default=0, help="simulate the top with this LANES in place of its own")
    parser.add_argument("--jobs", type=int, default=4, help="parallel runs and build jobs")
    parser.add_argument("--seed", type=int, default=1, help="Verilator seed of every run")
    parser.add_argument("--build", default="", help="build folder (build/checks/assertions, with _lanesN for --lanes)")
    parser.add_argument("--build-timeout", type=float, default=900.0, help="seconds for the build")
    parser.add_argument("--run-timeout", type=float, default=300.0, help="seconds for each run")
    args = parser.parse_args()
    started = time.monotonic()

    # Find the tools, the kit models and the bench
    if shutil.which("verilator") is None:
        fail("verilator is not on PATH")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    say(f"Simulator: {version or 'verilator, unknown version'}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    sram_dir = pathlib.Path(pdk_root) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = [sram_dir / name for name in SRAM_MODELS] + [CLOCK_GATE, ACTIVITY]

    design = json.loads((ROOT / "design.json").read_text())
    bench = design.get("bench") or {}
    if not bench.get("top") or not bench.get("files") or not bench.get("plusargs"):
        fail("design.json has no bench top, files or plusargs")
    bench_files = [ROOT / name for name in bench["files"]]
    rtl = [ROOT / name for name in design["files"]]

    # Put copies in place of design files
    for item in args.replace:
        original, _, copy = item.partition("=")
        target = (ROOT / original).resolve()
        if target not in rtl or not pathlib.Path(copy).is_file():
            fail(f"--replace {item}: the first path must be a design file and the second an existing file")
        rtl[rtl.index(target)] = pathlib.Path(copy).resolve()
        say(f"Replacing {original} by {copy}")

    for path in models + rtl + bench_files:
        if not path.is_file():
            fail(f"missing {path}")

    # Check the bench data, case by case where a list names them
    for folder in bench.get("data") or []:
        path = ROOT / folder
        if not path.is_dir() or not any(path.iterdir()):
            fail(f"missing or empty bench data {folder}")
        listing = path / "list.txt"
        if listing.is_file():
            names = [line.strip() for line in listing.read_text().splitlines()
                     if line.strip() and not line.startswith("//")]
            missing = [f"{name}/{file}" for name in names for file in CASE_FILES if not (path / name / file).is_file()]
            if missing:
                fail(f"{len(missing)} case files missing under {folder}, the first {missing[0]}")
            say(f"Bench data: {len(names)} cases under {folder}")

    # List the assertions in the RTL
    assertions = find_assertions(rtl)
    if not assertions:
        fail("no assertion found in the RTL")
    say(f"Assertions: {len(assertions)} in the RTL")
    for path, number in assertions:
        say(f"  {path.name}:{number}")

    # Choose the runs
    period = design["clocks"][0]["period_ns"]
    runs = {}
    for entry in bench["plusargs"]:
        words = entry.split()
        runs[",".join(word.lstrip("+") for word in words)] = (entry, words)
    if args.only:
        wanted = [item.strip() for item in args.only.split(";") if item.strip()]
        tests = {name: [word[len("+test="):] for word in words if word.startswith("+test=")]
                 for name, (_, words) in runs.items()}
        matches = {item: [name for name in runs if item in (name, runs[name][0], *tests[name])] for item in wanted}
        if not all(matches.values()):
            fail(f"--only {args.only}: not every item names a run of design.json")
        runs = {name: runs[name] for name in runs if any(name in found for found in matches.values())}

    build = pathlib.Path(args.build or ROOT / ("build/checks/assertions" + (f"_lanes{args.lanes}" if args.lanes else "")))
    build = build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    for old in list(build.glob("run.*")):
        old.unlink()

    # Put a copy of the top with another LANES in its place
    if args.lanes:
        index = next((i for i, name in enumerate(design["files"]) if pathlib.Path(name).name == f"{design['top']}.sv"), None)
        if index is None:
            fail(f"--lanes: no design file {design['top']}.sv")
        top_file = rtl[index]
        text, count = re.subn(r"(parameter\s+int\s+LANES\s*=\s*)\d+", rf"\g<1>{args.lanes}", top_file.read_text(), count=1)
        if count != 1:
            fail(f"--lanes: no LANES parameter in {top_file.name}")
        copy = build / f"{design['top']}.sv"
        copy.write_text(text)
        rtl[index] = copy
        say(f"Simulating {top_file.name} with LANES = {args.lanes}")

    objects = build / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    executable = objects / f"V{bench['top']}"

    # Build with assertions on
    # The C++ is compiled at -O0, because the runs are short and -Os adds about three minutes of build.
    defines = [f"-D{name}" if value is None else f"-D{name}={value}"
               for name, value in {**(design.get("defines") or {}), **(bench.get("defines") or {})}.items()]
    includes = [f"-I{ROOT / name}" for name in (design.get("inc") or []) + (bench.get("inc") or [])]
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", *defines, *includes,
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               "--Mdir", str(objects), "--top-module", bench["top"], *map(str, models + rtl + bench_files)]
    (build / "build.cmd").write_text(" ".join(command) + "\n")
    say(f"Building {bench['top']} with --assert, {len(rtl)} design files, {args.jobs} jobs")
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.build_timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"build took more than {args.build_timeout:.0f} s")
    (build / "build.log").write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.startswith("%Error") or ": error:" in line]
    for line in errors[:20]:
        say(f"  {line}")
    if result.returncode != 0 or errors or not executable.is_file():
        fail(f"build failed (exit {result.returncode}), see {build / 'build.log'}")
    say(f"Built in {time.monotonic() - start:.1f} s")

    # Check that every assertion reached the model
    generated = "\n".join(path.read_text(errors="replace") for path in objects.glob("*.cpp"))
    missing = [f"{path.name}:{number}" for path, number in assertions
               if not re.search(rf'VL_STOP_MT\("{re.escape(str(path))}", {number},', generated)]
    if missing:
        fail(f"{len(missing)} assertions are not in the built model: {', '.join(missing)}")
    say(f"All {len(assertions)} assertions are in the built model")

    # Run the bench in parallel
    # Raise the error limit so that a run goes on past a failed assertion and its log shows every one that fails.
    say(f"Running {len(runs)} runs, {args.jobs} at a time, +period_ns={period}")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = []
        for name, (entry, words) in runs.items():
            plusargs = [f"+verilator+seed+{args.seed}", *words, f"+period_ns={period}", "+verilator+error+limit+50"]
            futures.append(pool.submit(run_one, executable, name, plusargs, build, args.run_timeout))
        for future in concurrent.futures.as_completed(futures):
            name, lines, code, timed_out, seconds = future.result()
            problems, failures, activity = judge(lines, code, timed_out, args.run_timeout)
            results[name] = (problems, failures, activity, seconds)
            status = "pass" if not problems else "FAIL (" + ", ".join(problems) + ")"
            say(f"[{len(results)}/{len(runs)}] {name}: {status} in {seconds:.1f} s")
            for line in failures[:5]:
                say(f"    {line.strip()}")
            if len(failures) > 5:
                say(f"    ... {len(failures) - 5} more, see {build / f'run.{name}.log'}")

    # Count the failures of each assertion
    by_line = collections.Counter()
    for problems, failures, _, _ in results.values():
        for line in failures:
            match = FAILED_AT.search(line)
            if match and "Assertion failed" in line:
                by_line[f"{pathlib.Path(match.group(1)).name}:{match.group(2)}"] += 1

    # Sum the activity under each assertion over all runs
    totals = dict.fromkeys(COUNTERS, 0)
    seen_in = collections.defaultdict(set)
    for name, (_, _, activity, _) in results.items():
        for module, event, count in activity:
            key = (module, event)
            totals[key] = totals.get(key, 0) + count
            if count:
                seen_in[key].add(name.split(",")[0])
    say("")
    say(f"{'run':36} {'result':6} {'seconds':>7}")
    for name in runs:
        problems, _, _, seconds = results[name]
        say(f"{name:36} {'pass' if not problems else 'FAIL':6} {seconds:7.1f}")
    say("")
    say(f"{'counter':42} {'total':>9}  runs")
    for key in sorted(totals):
        say(f"{key[0] + ' ' + key[1]:42} {totals[key]:9}  {' '.join(sorted(seen_in[key])) or '-'}")
    if by_line:
        say("")
        say("Assertion failures by line")
        for place, count in sorted(by_line.items()):
            say(f"  {place}: {count}")

    # Sum up
    failed = [name for name in runs if results[name][0]]
    quiet = [f"{module} {event}" for (module, event), total in totals.items() if total == 0]
    if args.only and quiet:
        say(f"Not judged with --only: {', '.join(quiet)} had no activity in these runs")
        quiet = []
    say("")
    say(f"assertions: {len(runs) - len(failed)} passed, {len(failed)} failed")
    minutes = (time.monotonic() - started) / 60.0
    if failed:
        fail(f"{len(failed)} of {len(runs)} runs failed: {', '.join(failed)} ({minutes:.1f} min)")
    if quiet:
        fail(f"no run exercised {', '.join(quiet)}, so its assertion checked nothing ({minutes:.1f} min)")
    say(f"PASS assertions: {len(runs)} runs with {len(assertions)} assertions on, none failed ({minutes:.1f} min)")


if __name__ == "__main__":
    main()
