#!/usr/bin/env python3
# Start handshake and resets around the end of an operation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH = HERE / "handshake_tb.sv"
STREAM_SOURCE = ROOT / "tb" / "tsa_stream_source.sv"
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
RUN_SECONDS = 120
RESULT_WORDS = 9

# Pattern of one block, as the bench configures it
BLOCK = 128
BEATS = 64
LABEL_OFFSET = 37
PATTERN_SEED = 2026

# Clock setups: the time of fabric_clk's first edge and the seed of the random power-up state
# Setup a runs every reset at four offsets across a core_clk period (914 ps), b and c at one offset each.
SETUPS = {"a": (300, 1), "b": (1130, 2), "c": (1910, 3)}
OFFSETS_PS = (150, 380, 610, 840)
SINGLE_OFFSET_PS = {"b": 265, "c": 725}


def say(message):
    print(f"handshake: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def write_pattern(folder):
    """Write the sample and label beats of one block: random labels, and samples at 32 times each level plus a
    little noise, so that the equalizer converges."""
    generator = random.Random(PATTERN_SEED)
    labels = [generator.randrange(256) for _ in range(BLOCK)]

    def level(label, quadrature):
        return 2 * ((label >> 2) & 3) - 3 if quadrature else 2 * (label & 3) - 3

    sample_lines = []
    label_lines = []
    for beat in range(BEATS):
        position = 2 * beat
        word = 0
        for slot in range(4):
            label = labels[((2 * position + slot) // 2 + LABEL_OFFSET) % BLOCK]
            packed = 0
            for part in range(4):
                nibble = label & 15 if part < 2 else label >> 4
                value = level(nibble, part % 2) * 32 + generator.randrange(8) - 4
                packed |= (value & 255) << (8 * part)
            word |= packed << (32 * slot)
        sample_lines.append(f"{word:032x}\n")
        label_lines.append(f"{labels[position + 1]:02x}{labels[position]:02x}\n")
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "samples.hex").write_text("".join(sample_lines))
    (folder / "labels.hex").write_text("".join(label_lines))


def scenarios():
    """List every scenario as (sweep, name, setup, prefix, plusargs, result tags)."""
    chosen = []
    for setup in SETUPS:
        # Start at each address phase around E0
        for start_kind in ("analyze", "capture"):
            for at in range(-1, 6):
                chosen.append(("start", f"start_{start_kind}_k{at}_{setup}", setup, "plain",
                               ["+kind=start", f"+start_kind={start_kind}", f"+start_at={at}"], ["A"]))

        # Configuration write, then a start and a refused write
        for at in (-1, 0, 1):
            chosen.append(("config", f"config_k{at}_{setup}", setup, "plain", ["+kind=config", f"+config_at={at}"],
                           ["A" if at < 0 else "B"]))

        # Each reset while a start waits or has just been taken
        # A reset acts two or three edges after its pin falls, so the pin must fall before the start's edge to meet
        # the start while it waits. A core reset goes from the cycle in which it refuses the start, or from E0 - 2,
        # where its CORE_RESET sets at E0 and aborts nothing. A fabric reset goes from the cycle before the start's
        # address phase, which the register file still answers before it resets. Start kind and access alternate
        # over the offsets, so that each pair meets every reset cycle once.
        for kind in ("core", "fabric", "both"):
            for start_edge in (1, 2, 3):
                first = max(start_edge - 3, -2) if kind == "core" else start_edge - 2
                for reset_at in range(first, 7):
                    if setup == "a":
                        offsets = list(enumerate(OFFSETS_PS))
                    else:
                        offsets = [((reset_at + start_edge) % 4, SINGLE_OFFSET_PS[setup])]
                    for index, offset in offsets:
                        start_kind = ("analyze", "capture", "capture", "analyze")[index % 4]
                        access = ("first", "held", "first", "held")[index % 4]
                        name = f"{kind}_s{start_edge}_r{reset_at}_{offset}ps_{start_kind}"
                        plusargs = [f"+kind={kind}", f"+start_kind={start_kind}", f"+start_at={start_edge - 1}",
                                    f"+reset_at={reset_at}", f"+reset_offset_ps={offset}"]
                        if kind != "core":
                            name += f"_{access}"
                            plusargs.append(f"+access={access}")
                        chosen.append((kind, f"{name}_{setup}", setup, "primed", plusargs, ["A", "B"]))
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


def build(sources, folder, jobs, lanes, state):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    argv = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "-DUNIT_DELAY=",
            "--x-initial", "unique", "--x-assign", "unique", "--top-module", "handshake_tb",
            "--Mdir", str(folder / "obj"), f"-GLANES={lanes}", *(["-DHANDSHAKE_STATE"] if state else []),
            *map(str, sources)]
    try:
        with open(folder / "build.log", "w") as log:
            done = subprocess.run(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"the simulator cannot start: {error}")
    program = folder / "obj" / "Vhandshake_tb"
    if done.returncode or not program.is_file():
        fail(f"the bench did not build; see {folder / 'build.log'}")
    return program


def run_one(program, data, folder, name, setup, plusargs):
    """Run one scenario and return (passed, reason, log text)."""
    offset_ps, seed = SETUPS[setup]
    log = folder / f"{name}.log"
    argv = [str(program), f"+verilator+seed+{seed}", "+verilator+rand+reset+2", f"+fabric_offset_ps={offset_ps}",
            f"+samples={data / 'samples.hex'}", f"+labels={data / 'labels.hex'}", *plusargs]
    try:
        with open(log, "w") as stream:
            done = subprocess.run(argv, cwd=folder, stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    text = log.read_text(errors="replace")
    failure = re.search(r"^.*(?:%Error|FAIL).*$", text, re.M)
    passed = code == 0 and not failure and re.search(r"^handshake_tb: PASS$", text, re.M) is not None
    reason = "" if passed else (failure[0].strip() if failure else f"exit {code} without a PASS line")
    return passed, reason, text


def reason_kind(reason):
    """Give a failure without its scenario and edges, so that alike failures count together."""
    found = re.findall(r"FAIL, (.*)", reason)
    text = found[-1] if found else reason
    text = text.split(": ", 1)[1] if ": " in text and " at E0" in text.split(": ", 1)[0] else text
    return re.sub(r"-?\d+ ps", "n ps", re.sub(r"E0[+-]\d+", "E0+n", text))


def results(text):
    """Give the result lines of a log as (tag, words) in order."""
    return re.findall(r"^handshake_tb: results ([AB])((?: [0-9a-f]{8}){%d})$" % RESULT_WORDS, text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Start an operation at each edge around the end of the one before, "
                                                 "put each reset into the start's waiting state, and compare "
                                                 "every analysis with one started long after DONE.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder to test (default rtl/)")
    parser.add_argument("--out", default="/tmp/handshake_run", help="folder for the build, data and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--only", default=None, help="run only the scenarios whose name contains this text")
    parser.add_argument("--black-box", action="store_true",
                        help="leave out the record of the register file's handshake state, for an RTL whose "
                             "internal names differ")
    arguments = parser.parse_args()
    started = time.monotonic()
    jobs = max(1, arguments.jobs)
    rtl = Path(arguments.rtl).resolve()
    out = Path(arguments.out).resolve()
    if shutil.which("verilator") is None:
        fail("the simulator is not on the path")
    for path in (BENCH, STREAM_SOURCE):
        if not path.is_file():
            fail(f"{path} is missing")
    if arguments.lanes not in (3, 4, 5, 6):
        fail(f"the lane count must be 3 to 6, not {arguments.lanes}")

    # Build the bench on the RTL
    sources = [*cell_models(), *rtl_sources(rtl), STREAM_SOURCE, BENCH]
    out.mkdir(parents=True, exist_ok=True)
    data = out / "data"
    write_pattern(data)
    say(f"building the bench on {rtl} at {arguments.lanes} lanes")
    program = build(sources, out / "build", jobs, arguments.lanes, not arguments.black_box)
    say(f"built in {time.monotonic() - started:.0f} s")
    runs = out / "runs"
    runs.mkdir(exist_ok=True)

    # Find E0 and the reference results of each setup
    # E0 depends only on what comes before it, which every scenario of a prefix shares with the calibration.
    done_edges = {}
    references = {}
    with ThreadPoolExecutor(min(jobs, len(SETUPS))) as pool:
        calibrations = {setup: pool.submit(run_one, program, data, runs, f"calibrate_{setup}", setup,
                                           ["+kind=calibrate"]) for setup in SETUPS}
        for setup, future in calibrations.items():
            passed, reason, text = future.result()
            plain = re.search(r"^handshake_tb: done_edge plain (\d+)$", text, re.M)
            primed = re.search(r"^handshake_tb: done_edge primed (\d+)$", text, re.M)
            found = dict(results(text))
            if not passed or not plain or not primed or set(found) != {"A", "B"}:
                fail(f"the calibration of setup {setup} did not run through: {reason or 'unparsed output'}; "
                     f"see {runs / f'calibrate_{setup}.log'}")
            done_edges[setup] = {"plain": int(plain[1]), "primed": int(primed[1])}
            references[setup] = found
            say(f"setup {setup} (fabric_clk from {SETUPS[setup][0]} ps, seed {SETUPS[setup][1]}): E0 at fabric edge "
                f"{plain[1]} after a capture, {primed[1]} after the primed prefix; results A{found['A']}, "
                f"B{found['B']}")

    # Hold the references to each other
    if len({references[setup]["A"] for setup in SETUPS}) != 1 or len({references[setup]["B"] for setup in SETUPS}) != 1:
        fail("the reference results differ between the clock setups")
    reference = references["a"]
    if reference["A"] == reference["B"] or int(reference["A"].split()[-1], 16) == 0:
        fail("the reference analyses count no symbol or do not tell NOISE_POWER A from B")

    # Run the scenarios
    chosen = [entry for entry in scenarios() if not arguments.only or arguments.only in entry[1]]
    if not chosen:
        fail("no scenario chosen")
    sweeps = list(dict.fromkeys(entry[0] for entry in chosen))
    say(f"running {len(chosen)} scenarios with {jobs} jobs: "
        + ", ".join(f"{sum(entry[0] == sweep for entry in chosen)} {sweep}" for sweep in sweeps))

    def one(entry):
        sweep, name, setup, prefix, plusargs, tags = entry
        passed, reason, text = run_one(program, data, runs, name, setup,
                                       [*plusargs, f"+done_edge={done_edges[setup][prefix]}"])
        found = results(text)
        if passed and [tag for tag, _ in found] != tags:
            passed, reason = False, f"result lines {[tag for tag, _ in found]}, not {tags}"
        for tag, words in found:
            if passed and words != reference[tag]:
                passed, reason = False, f"results {tag}{words} differ from the reference{reference[tag]}"
        state = re.search(r"the reset meets state (\w+)", text)
        return entry, passed, reason, state[1] if state else None

    outcomes = []
    with ThreadPoolExecutor(jobs) as pool:
        for count, (entry, passed, reason, state) in enumerate(pool.map(one, chosen), 1):
            outcomes.append((entry, passed, reason, state))
            if not passed:
                say(f"  {entry[1]}: FAIL, {reason}")
            if count % 25 == 0 or count == len(chosen):
                say(f"  {count} of {len(chosen)} done, {sum(not outcome[1] for outcome in outcomes)} failed, "
                    f"{time.monotonic() - started:.0f} s")

    # Sum up each sweep, with its failures counted by kind
    for sweep in sweeps:
        mine = [outcome for outcome in outcomes if outcome[0][0] == sweep]
        states = {}
        kinds = {}
        for _, passed, reason, state in mine:
            if state and state != "unrecorded":
                states[state] = states.get(state, 0) + 1
            if not passed:
                kinds[reason_kind(reason)] = kinds.get(reason_kind(reason), 0) + 1
        met = ", reset met " + ", ".join(f"{count} {state}" for state, count in sorted(states.items())) if states else ""
        say(f"{sweep}: {sum(outcome[1] for outcome in mine)} of {len(mine)} pass{met}")
        for kind, count in sorted(kinds.items(), key=lambda item: -item[1]):
            say(f"    {count} x {kind}")
    failed = [outcome[0][1] for outcome in outcomes if not outcome[1]]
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
