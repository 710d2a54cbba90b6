#!/usr/bin/env python3
# Intent run of the bench

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECKS = "tsa_intent_checks.sv"
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]

# The mutants that survived the draws, as edits of the RTL, with the check that states their intent
# Lane 2 of 6 carried the lane mutants, so the edits name it through the lane's parameter.
SURVIVORS = [
    {"name": "default 91", "file": "tsa_lane.sv", "check": "lane_idle_in_reset",
     "edits": [("      select_valid <= 1'b0;\n", "      select_valid <= 1'(LANE == 2);\n")]},
    {"name": "default 97", "file": "tsa_sequencer.sv", "check": "power_enable_in_pass",
     "edits": [("(state == RUN || state == DRAIN) && !abort", "(state == RUN || 1'b1) && !abort")]},
    {"name": "default 100", "file": "tsa_sequencer.sv", "check": "acknowledge_low_in_reset",
     "edits": [("start_acknowledge <= request && !fabric_reset_in_core;", "start_acknowledge <= request && 1'b1;")]},
    {"name": "default 108", "file": "tsa_sequencer.sv", "check": "configuration_at_start",
     "edits": [("      step_shift     <= cfg_step_shift;\n", ""),
               ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    if (!start) begin\n"
                               "      step_shift <= cfg_step_shift;\n    end\n  end\n\nendmodule")]},
    {"name": "seed 2, 110", "file": "tsa_phase.sv", "check": "fold_x_at_pilot",
     "edits": [("      real_negative_x  <= average_x_real < 0;\n", ""),
               ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    if (!(step[4] && participating)) begin\n"
                               "      real_negative_x <= average_x_real < 0;\n    end\n  end\n\nendmodule")]},
    {"name": "seed 3, 102", "file": "tsa_phase.sv", "check": "fold_y_at_pilot",
     "edits": [("      real_negative_y  <= average_y_real < 0;\n", ""),
               ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    if (!(step[4] && participating)) begin\n"
                               "      real_negative_y <= average_y_real < 0;\n    end\n  end\n\nendmodule")]},
    {"name": "seed 3, 96", "file": "tsa_phase.sv", "check": "divide_x_at_pilot",
     "edits": [("      equal_x          <= small_x == large_x;\n", ""),
               ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    if (!(step[6] && participating)) begin\n"
                               "      equal_x <= small_x == large_x;\n    end\n  end\n\nendmodule")]},
    {"name": "seed 3, 28", "file": "tsa_lane.sv", "check": "lane_idle_in_reset",
     "edits": [("      write_valid <= 1'b0;\n", "      write_valid <= 1'(LANE == 2);\n")]},
    {"name": "seed 3, 30", "file": "tsa_phase.sv", "check": "table_after_division",
     "edits": [("      count_valid   <= division_done;\n", "      count_valid   <= !division_done;\n")]},
]

# The low-power revision's SRAM clock gates, whose checks bind into tsa_sram
# A gate held open changes only power, so it stands as a survivor with a check of its intent.
GATE_CHECKS = "tests/intent/tsa_sram_intent_checks.sv"
GATE_SURVIVORS = [
    {"name": "gate held open", "file": "tsa_sram.sv", "check": "macro_clock_on_access",
     "edits": [("    .enable      (enable),\n", "    .enable      (1'b1),\n")]},
    {"name": "gate test enable held high", "file": "tsa_sram.sv", "check": "macro_clock_on_access",
     "edits": [("    .test_enable (test_mode),\n", "    .test_enable (1'b1),\n")]},
    {"name": "default 12 of the 256x256 derivative, gate clock inverted", "file": "tsa_sram.sv",
     "check": "macro_clock_on_access", "edits": [("    .clk         (clk),\n", "    .clk         (!clk),\n")]},
]

# Edits that the bench itself may catch, run to see the gate check fail the other way, on an edge that is missing
GATE_PROBES = [
    {"name": "gate shut on writes", "file": "tsa_sram.sv", "check": "macro_clock_on_access",
     "edits": [("    .enable      (enable),\n", "    .enable      (enable && !write),\n")]},
]

# A capture and an analysis of the bench's own with test_mode high, in which every SRAM clock gate must pass every
# edge. The locked bench never raises test_mode while the banks are in use, so the test mode check fires only here.
TEST_MODE_BENCH = "tests/intent/tsa_test_mode_tb.sv"
TEST_MODE_TOP = "tsa_test_mode_tb"
TEST_MODE_EDITS = [
    {"name": "gate test enable held low", "file": "tsa_sram.sv", "check": "macro_clock_in_test",
     "edits": [("    .test_enable (test_mode),\n", "    .test_enable (1'b0),\n")]},
]


def say(message):
    print(f"intent: {message}", flush=True)


def build(sources, top, folder, jobs):
    """Build the bench with Verilator, as sign-off does, and return the program."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    argv = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "-DUNIT_DELAY=",
            "--x-initial", "unique", "--x-assign", "unique", "--top-module", top, "--Mdir", str(folder / "obj"),
            *map(str, sources)]
    with open(folder / "build.log", "w") as log:
        done = subprocess.run(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        sys.exit(f"intent: FAIL, the bench did not build; see {folder / 'build.log'}")
    return folder / "obj" / f"V{top}"


def run_one(program, name, args, folder):
    """One run from the project's root: (name, passed, the first failure line, processor seconds)."""
    log = folder / (re.sub(r"[^\w=,.-]", "_", name) + ".log")
    with open(log, "w") as stream:
        done = subprocess.run([str(program), "+verilator+seed+1", *args], cwd=ROOT, stdout=stream,
                              stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    seconds = re.search(r"^- Verilator: cpu ([\d.]+) s", text, re.M)
    failure = re.search(r"^.*(?:%Error|intent \w+:|BENCH FAIL|FAIL ).*$", text, re.M)
    lines = [line for line in text.split("\n") if line.strip() and not line.startswith("- ")]
    passed = done.returncode == 0 and not failure and lines[-1:] == ["BENCH PASS"]
    return name, passed, failure[0].strip() if failure else "", float(seconds[1]) if seconds else 0.0


def run_all(program, runs, folder, jobs):
    with ThreadPoolExecutor(jobs) as pool:
        return list(pool.map(lambda run: run_one(program, run[0], run[1], folder), runs))


def edited_rtl(entry, rtl, folder):
    """Write the entry's edited file into the folder and return the sources with it in place."""
    source = next(path for path in rtl if path.name == entry["file"])
    text = source.read_text()
    for old, new in entry["edits"]:
        if text.count(old) != 1:
            sys.exit(f"intent: FAIL, {entry['name']}: {old.strip()!r} is not found once in {source}")
        text = text.replace(old, new)
    changed = folder / "rtl" / entry["file"]
    changed.parent.mkdir(parents=True, exist_ok=True)
    changed.write_text(text)
    return [changed if path == source else path for path in rtl]


def sram_banks(rtl, top):
    """Name every SRAM bank of the top, as generate block and instance, from its RTL."""
    source = next((path for path in rtl if re.search(rf"^module {top}\b", path.read_text(), re.M)), None)
    if source is None:
        sys.exit(f"intent: FAIL, no source holds module {top}")
    text = source.read_text()
    loop = (r"for \(genvar (\w+) = (\d+); \1 < (\d+); \1\+\+\) begin : (\w+)\s*\n(?:\s*//.*\n)*"
            r"\s*tsa_sram\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(")
    loops = re.findall(loop, text)
    if len(loops) != len(re.findall(r"^\s*tsa_sram\b", text, re.M)):
        sys.exit(f"intent: FAIL, {source} has an SRAM bank outside a generate loop, which the run cannot name")
    return [f"{block}[{index}].{instance}" for _, first, last, block, instance in loops
            for index in range(int(first), int(last))]


def test_mode_counts(log):
    """Read the test mode check's counts per bank from a run's log."""
    pattern = r"^test mode counts: \S*?\.dut\.(\S+)\.u_sram_intent checks (\d+) edges (\d+) writes (\d+) reads (\d+)$"
    return {match[1]: tuple(map(int, match.groups()[1:])) for match in re.finditer(pattern, log.read_text(), re.M)}


def run_test_mode(design, models, rtl, out, jobs):
    """Run the capture and analysis in test mode and in functional mode, then each test mode edit."""
    banks = sram_banks(rtl, design["top"])
    periods = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    if not {"core_clk", "fabric_clk"} <= periods.keys():
        sys.exit("intent: FAIL, the design lists no core_clk or fabric_clk period")
    clocks = [f"+core_period_ns={periods['core_clk']:g}", f"+fabric_period_ns={periods['fabric_clk']:g}"]
    runs = [(f"test_mode={mode}", [f"+test_mode={mode}", *clocks]) for mode in (1, 0)]
    sources = [ROOT / GATE_CHECKS, ROOT / TEST_MODE_BENCH]

    # Run the capture and analysis on the design as it stands
    say(f"test mode: building {TEST_MODE_BENCH} for {len(banks)} SRAM banks")
    folder = out / "test_mode" / "design"
    program = build([*models, *rtl, *sources], TEST_MODE_TOP, folder, jobs)
    outcomes = run_all(program, runs, folder, jobs)
    failed = 0
    for run, passed, failure, seconds in outcomes:
        say(f"  {run}: {'pass' if passed else 'FAIL, ' + failure} ({seconds:.1f} s)")
        failed += not passed
    counts = test_mode_counts(folder / "test_mode=1.log")
    missing = [bank for bank in banks if bank not in counts]
    unknown = [bank for bank in counts if bank not in banks]
    silent = [bank for bank in banks if bank in counts and min(counts[bank][0], counts[bank][2], counts[bank][3]) == 0]
    totals = [sum(values[index] for values in counts.values()) for index in range(4)]
    say(f"test mode: macro_clock_in_test fired {totals[0]} times over {len(counts)} banks, with {totals[1]} edges, "
        f"{totals[2]} writes and {totals[3]} reads")
    if missing or unknown or silent or totals[0] == 0 or totals[1] != totals[0]:
        for label, names in (("no counts", missing), ("not in the RTL", unknown),
                             ("not checked, written and read in test mode", silent)):
            if names:
                say(f"  {label}: {', '.join(names)}")
        say("test mode: FAIL, the test mode check did not fire and pass on every bank")
        return False
    if failed:
        say("test mode: FAIL, a run fails on the design as it stands")
        return False

    # Run each edit that only test mode shows, which its check must catch
    missed = []
    for entry in TEST_MODE_EDITS:
        folder = out / "test_mode" / re.sub(r"\W+", "_", entry["name"])
        say(f"test mode: {entry['name']}: building with {entry['file']} changed")
        program = build([*models, *edited_rtl(entry, rtl, folder), *sources], TEST_MODE_TOP, folder / "build", jobs)
        outcomes = run_all(program, runs, folder / "build", jobs)
        for run, passed, failure, _ in outcomes:
            say(f"  {run}: {'pass' if passed else failure}")
        named = [run for run, passed, failure, _ in outcomes if not passed and f"intent {entry['check']}:" in failure]
        if "test_mode=1" in named:
            say(f"test mode: {entry['name']}: caught by {entry['check']}")
        else:
            say(f"test mode: {entry['name']}: MISSED, {entry['check']} did not fail the test mode run")
            missed.append(entry["name"])
    if missed:
        say(f"test mode: FAIL, {len(missed)} of {len(TEST_MODE_EDITS)} edits missed")
        return False
    say(f"test mode: PASS, every one of {len(TEST_MODE_EDITS)} edits caught")
    return True


def main():
    parser = argparse.ArgumentParser(description="Run the bench with the intent checks bound into the design, "
                                                 "then each surviving mutant, which a check must catch.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default=None)
    parser.add_argument("--survivors", action="store_true", help="also run the surviving mutants")
    parser.add_argument("--only", default=None, help="survivors whose name contains this text")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--gates", action="store_true",
                        help="bind the SRAM clock gate checks and run the gate survivors too")
    parser.add_argument("--test-mode", action="store_true",
                        help="also run a capture and an analysis with test_mode high, and the edits only it shows")
    arguments = parser.parse_args()

    # Read the sources and runs of the bench
    design = json.loads((ROOT / arguments.design).read_text())
    name = Path(arguments.design).stem
    out = Path(arguments.out) if arguments.out else ROOT / "build" / "intent" / name
    rtl = [ROOT / path for path in design["files"]]
    bench = [ROOT / path for path in design["bench"]["files"]]
    checks = [bench[-1].parent / CHECKS]
    survivors = SURVIVORS
    if arguments.gates:
        checks.append(ROOT / GATE_CHECKS)
        survivors = SURVIVORS + GATE_SURVIVORS + GATE_PROBES
    for path in checks:
        if not path.is_file():
            sys.exit(f"intent: FAIL, {path} is missing")
    cells = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    models = [cells / cell for cell in CELL_MODELS] + sorted((ROOT / "tb" / "models").glob("*.sv"))
    missing = [str(path) for path in models + rtl + bench if not path.is_file()]
    if missing:
        sys.exit(f"intent: FAIL, missing sources: {' '.join(missing)}")
    period = f"+period_ns={design['clocks'][0]['period_ns']:g}"
    runs = [(",".join(word[1:] for word in entry.split()), [*entry.split(), period])
            for entry in design["bench"]["plusargs"]]
    top = design["bench"]["top"]

    # Run the bench with the checks on the design as it stands
    say(f"building {name} with {' '.join(str(path.relative_to(ROOT)) for path in checks)}")
    program = build([*models, *rtl, *bench, *checks], top, out / "design", arguments.jobs)
    say(f"running {len(runs)} runs")
    outcomes = run_all(program, runs, out / "design", arguments.jobs)
    failed = 0
    for run, passed, failure, seconds in outcomes:
        say(f"  {run}: {'pass' if passed else 'FAIL, ' + failure} ({seconds:.1f} s)")
        failed += not passed
    say(f"{len(runs) - failed} of {len(runs)} runs pass, {sum(outcome[3] for outcome in outcomes):.1f} s in all")
    if failed:
        say("FAIL, a check or run fails on the design as it stands")
        return 1
    if arguments.test_mode and not run_test_mode(design, models, rtl, out, arguments.jobs):
        say("FAIL, the test mode run fails")
        return 1
    if not arguments.survivors:
        say("PASS")
        return 0

    # Run each surviving mutant, which its intent check must catch
    missed = []
    chosen = [entry for entry in survivors if not arguments.only or arguments.only in entry["name"]]
    for entry in chosen:
        folder = out / re.sub(r"\W+", "_", entry["name"])
        say(f"{entry['name']}: building with {entry['file']} changed")
        program = build([*models, *edited_rtl(entry, rtl, folder), *bench, *checks], top, folder / "build",
                        arguments.jobs)
        outcomes = run_all(program, runs, folder / "build", arguments.jobs)
        caught = [(run, failure) for run, passed, failure, _ in outcomes if not passed]
        named = [run for run, failure in caught if f"intent {entry['check']}:" in failure]
        for run, failure in caught:
            say(f"  {run}: {failure}")
        if named:
            say(f"{entry['name']}: caught by {entry['check']} in {len(named)} of {len(runs)} runs ({', '.join(named)})")
        else:
            say(f"{entry['name']}: MISSED, {entry['check']} fired in no run")
            missed.append(entry["name"])

    if missed:
        say(f"FAIL, {len(missed)} of {len(chosen)} survivors missed: {', '.join(missed)}")
        return 1
    say(f"PASS, every one of {len(chosen)} survivors caught by its check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
