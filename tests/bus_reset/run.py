#!/usr/bin/env python3
# Bus responses cut by a fabric reset

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH = HERE / "bus_reset_tb.sv"
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
RUN_SECONDS = 60

# Accesses under test, each after an analysis start has set BUSY
ACCESSES = {
    "step_shift": "word write of 9 to STEP_SHIFT, refused for BUSY after its wait state",
    "pass_count": "word write of 0 to PASS_COUNT, refused for its value after its wait state",
    "byte_write": "byte write to STEP_SHIFT, refused at once",
    "byte_read": "byte read of STEP_SHIFT, refused at once",
}

# The fabric pin falls in the cycle after fabric edge A + RESET_AT, at each offset into that cycle (period 2500 ps).
# 1500 ps after A - 1 is 1 ns before A. Odd offsets hold the reset for 11 fabric cycles, even ones for the
# specification's minimum of 20 ns.
RESET_AT = range(-4, 2)
OFFSETS_PS = (150, 450, 800, 1150, 1500, 1850, 2200, 2450)
LENGTHS_PS = (20000, 27500)


def say(message):
    print(f"bus-reset: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def scenarios():
    """List every scenario as (name, access, plusargs)."""
    chosen = []
    for access in ACCESSES:
        for reset_at in RESET_AT:
            for index, offset in enumerate(OFFSETS_PS):
                length = LENGTHS_PS[index % 2]
                name = f"{access}_r{reset_at}_{offset}ps"
                plusargs = [f"+access={access}", f"+reset_at={reset_at}", f"+reset_offset_ps={offset}",
                            f"+reset_length_ps={length}", f"+verilator+seed+{index + 1}"]
                chosen.append((name, access, reset_at, plusargs))
    return chosen


def cell_models():
    cells = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    models = [cells / cell for cell in CELL_MODELS] + sorted((ROOT / "tb" / "models").glob("*.sv"))
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        fail(f"missing simulation models: {' '.join(missing)}")
    return models


def rtl_sources(folder):
    sources = sorted(folder.glob("*.sv"))
    if not sources:
        fail(f"the RTL folder {folder} holds no .sv file")
    if not any(re.search(r"^module hessian_tsa\b", path.read_text(), re.M) for path in sources):
        fail(f"no file in {folder} holds module hessian_tsa")
    return sources


def build(sources, folder, jobs, lanes):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    argv = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "-DUNIT_DELAY=",
            "--x-initial", "unique", "--x-assign", "unique", "--top-module", "bus_reset_tb",
            "--Mdir", str(folder / "obj"), f"-GLANES={lanes}", *map(str, sources)]
    try:
        with open(folder / "build.log", "w") as log:
            done = subprocess.run(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"the simulator cannot start: {error}")
    program = folder / "obj" / "Vbus_reset_tb"
    if done.returncode or not program.is_file():
        fail(f"the bench did not build; see {folder / 'build.log'}")
    return program


def run_one(program, folder, name, plusargs):
    """Run one scenario and return (passed, reason, outcome, allowed outcomes)."""
    log = folder / f"{name}.log"
    argv = [str(program), "+verilator+rand+reset+2", *plusargs]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(argv, cwd=folder, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    except OSError as error:
        code = f"no start ({error})"
    text = log.read_text(errors="replace")
    failures = re.findall(r"^.*(?:%Error|FAIL).*$", text, re.M)
    outcome = re.search(r"^bus_reset_tb: outcome ([^,]+),.*the interface allows (.*)$", text, re.M)
    passed = (code == 0 and not failures and outcome is not None
              and re.search(r"^bus_reset_tb: PASS$", text, re.M) is not None)
    if passed:
        reason = ""
    elif failures:
        reason = "; ".join(line.split("FAIL, ", 1)[-1].strip() for line in failures[:3])
    else:
        reason = f"exit {code} without a PASS and an outcome line"
    return passed, reason, outcome[1] if outcome else "none", outcome[2] if outcome else "unknown"


def main():
    parser = argparse.ArgumentParser(description="Cut refused accesses with a fabric reset in each cycle around "
                                                 "their address phase and check every bus response and the "
                                                 "register behind it.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder to test (default rtl/)")
    parser.add_argument("--out", default="/tmp/bus_reset_run", help="folder for the build and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--only", default=None, help="run only the scenarios whose name contains this text")
    arguments = parser.parse_args()
    started = time.monotonic()
    jobs = max(1, arguments.jobs)
    rtl = Path(arguments.rtl).resolve()
    out = Path(arguments.out).resolve()
    if shutil.which("verilator") is None:
        fail("the simulator is not on the path")
    if not BENCH.is_file():
        fail(f"{BENCH} is missing")
    if arguments.lanes not in (3, 4, 5, 6):
        fail(f"the lane count must be 3 to 6, not {arguments.lanes}")

    # Build the bench on the RTL
    sources = [*cell_models(), *rtl_sources(rtl), BENCH]
    out.mkdir(parents=True, exist_ok=True)
    say(f"building the bench on {rtl} at {arguments.lanes} lanes")
    program = build(sources, out / "build", jobs, arguments.lanes)
    say(f"built in {time.monotonic() - started:.0f} s")
    runs = out / "runs"
    if runs.exists():
        shutil.rmtree(runs)
    runs.mkdir()

    # Run the scenarios
    chosen = [entry for entry in scenarios() if not arguments.only or arguments.only in entry[0]]
    if not chosen:
        fail("no scenario chosen")
    say(f"running {len(chosen)} scenarios with {jobs} jobs: {len(RESET_AT)} reset cycles from A{RESET_AT[0]:+d} "
        f"to A{RESET_AT[-1]:+d} at {len(OFFSETS_PS)} offsets for each access")

    def one(entry):
        name, _, _, plusargs = entry
        return entry, *run_one(program, runs, name, plusargs)

    outcomes = []
    with ThreadPoolExecutor(jobs) as pool:
        for count, (entry, passed, reason, outcome, allowed) in enumerate(pool.map(one, chosen), 1):
            outcomes.append((entry, passed, reason, outcome, allowed))
            if not passed:
                say(f"  {entry[0]}: FAIL, {reason}")
            if count % 20 == 0 or count == len(chosen):
                say(f"  {count} of {len(chosen)} done, {sum(not item[1] for item in outcomes)} failed, "
                    f"{time.monotonic() - started:.0f} s")

    # Give each access's outcomes by reset cycle
    for access, text in ACCESSES.items():
        mine = [item for item in outcomes if item[0][1] == access]
        if not mine:
            continue
        say(f"{access} ({text}): {sum(item[1] for item in mine)} of {len(mine)} pass")
        for reset_at in RESET_AT:
            cycle = [item for item in mine if item[0][2] == reset_at]
            if not cycle:
                continue
            seen = {}
            for _, passed, _, outcome, _ in cycle:
                key = outcome if passed else f"{outcome} (failed)"
                seen[key] = seen.get(key, 0) + 1
            counts = ", ".join(f"{count} x {key}" for key, count in seen.items())
            say(f"    reset falls after A{reset_at:+d}: {counts}")

    # Write the outcome of every scenario
    lines = [f"{entry[0]:<24} {'pass' if passed else 'FAIL':<5} {outcome:<16} allowed: {allowed}\n"
             for entry, passed, _, outcome, allowed in outcomes]
    (out / "outcomes.txt").write_text("".join(lines))
    say(f"outcomes of every scenario in {out / 'outcomes.txt'}")

    failed = [item[0][0] for item in outcomes if not item[1]]
    elapsed = time.monotonic() - started
    if failed:
        shown = " ".join(failed[:12]) + (f" and {len(failed) - 12} more" if len(failed) > 12 else "")
        say(f"FAIL, {len(failed)} of {len(chosen)} scenarios failed in {elapsed:.0f} s ({shown}); logs in {runs}")
        return 1
    say(f"PASS, {len(chosen)} of {len(chosen)} scenarios in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"FAIL, the run broke off: {error!r}")
        sys.exit(1)
