#!/usr/bin/env python3
# Stopped capture comparison of two RTL revisions

import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH = HERE / "abort_tb.sv"
COVERAGE = HERE / "select_coverage.sv"
ROUTED_SHELL = HERE / "routed_shell.sv"
NETLIST_SIMULATION = ROOT / "tools" / "netlist_sim.sh"
CELL_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
               "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
LOCKED_BENCH = ["build/eco1/tb/tsa_ahb_master.sv", "build/eco1/tb/tsa_stream_source.sv",
                "build/eco1/tb/hessian_tsa_tb.sv"]
COVERAGE_TESTS = "workload,seam,full"
CORE_PERIOD_NS = 0.91428
RUN_SECONDS = 300
RESULT_ADDRESSES = range(0x040, 0x0C0, 4)
NETLIST_LANES = 6

# Seed s gives patterns A, B and C the seeds s, s + 1 and s + 2
# Scenarios at the first lane count and seed keep their plain names, and the others take a suffix.
LANE_COUNTS = (6, 4)
SEEDS = (1, 17)


def say(message):
    print(f"w256_abort: {message}", flush=True)


def fail(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def scenarios():
    """List every scenario as (name, plusargs)."""
    holds = [0, 1, 2, 5]
    phases = [100, 450, 800]
    chosen = []

    def add(name, **settings):
        index = len(chosen)
        settings.setdefault("hold", holds[index % len(holds)])
        settings.setdefault("phase_ps", phases[index % len(phases)])
        chosen.append((name, [f"+{key}={value}" for key, value in settings.items()]))

    for reset in ("core", "fabric", "both"):
        # Sweep the sample beats with no label beat
        for samples in [*range(0, 10), 15, 16, 17, 63, 64, 65, 126, 127, 128]:
            add(f"{reset}_s{samples}", reset=reset, samples=samples, labels=0)
        for samples in range(1, 6):
            add(f"{reset}_s{samples}_pairstall", reset=reset, samples=samples, labels=0, sample_gaps=2)
        for samples in (3, 4, 9):
            add(f"{reset}_s{samples}_random", reset=reset, samples=samples, labels=0, sample_gaps=1)

        # Sweep the label beats with no sample beat
        for labels in range(0, 34):
            add(f"{reset}_l{labels}", reset=reset, samples=0, labels=labels)
        for labels in range(0, 18):
            add(f"{reset}_l{labels}_random", reset=reset, samples=0, labels=labels, label_gaps=1)

        # Stop both streams part way
        for samples, labels in ((3, 11), (5, 13), (7, 9), (6, 15), (65, 120), (127, 127)):
            add(f"{reset}_s{samples}_l{labels}", reset=reset, samples=samples, labels=labels, sample_gaps=1,
                label_gaps=1)

        # Reset while both streams still send
        for cycles in (*range(3, 13), 20, 37, 60):
            add(f"{reset}_live{cycles}", reset=reset, live=cycles)
        for cycles in (5, 9, 14, 23):
            add(f"{reset}_live{cycles}_random", reset=reset, live=cycles, sample_gaps=1, label_gaps=1)
        for cycles in (6, 7, 11, 16, 19):
            add(f"{reset}_live{cycles}_pairstall", reset=reset, live=cycles, sample_gaps=2, label_gaps=3)

        # Take a longer pattern, whose even beats fall mid-pattern
        for samples, labels in ((1, 9), (2, 12), (3, 15), (5, 24), (6, 0), (0, 40)):
            add(f"{reset}_b4_s{samples}_l{labels}", reset=reset, blocks=4, samples=samples, labels=labels,
                label_offset=37, pilot_offset=(4 + 37) % 64)

    # Start pattern C at once after the reset that stops pattern B
    # A full C of the same length overwrites every beat, so only its shorter or stopped forms leave B's flushed
    # beats and merged label groups where the analysis reads them.
    kinds = ("core", "fabric", "both")
    for reset in kinds:
        other = kinds[(kinds.index(reset) + 1) % len(kinds)]
        for samples, labels in ((1, 0), (3, 5), (0, 13), (9, 15)):
            add(f"{reset}_s{samples}_l{labels}_new_full", reset=reset, samples=samples, labels=labels,
                restart=1)
        for samples, labels in ((65, 71), (67, 75), (99, 100), (127, 127)):
            add(f"{reset}_s{samples}_l{labels}_new_b1", reset=reset, samples=samples, labels=labels, restart=1,
                restart_blocks=1)
        for samples, labels, restart_blocks in ((67, 75, 1), (131, 139, 2), (193, 201, 2)):
            add(f"{reset}_b4_s{samples}_l{labels}_new_b{restart_blocks}", reset=reset, blocks=4, samples=samples,
                labels=labels, label_offset=37, pilot_offset=(4 + 37) % 64, restart=1,
                restart_blocks=restart_blocks)

        # Stop pattern C too, over words and groups that pattern B left
        for samples, labels, new_samples, new_labels in ((9, 11, 7, 13), (10, 17, 9, 9), (3, 9, 5, 15),
                                                         (7, 7, 1, 8), (8, 16, 3, 3), (0, 0, 5, 9),
                                                         (65, 73, 63, 65)):
            add(f"{reset}_s{samples}_l{labels}_new_s{new_samples}_l{new_labels}", reset=reset, samples=samples,
                labels=labels, restart=1, restart_samples=new_samples, restart_labels=new_labels)
        for samples, labels, new_samples, new_labels in ((11, 13, 5, 9), (6, 10, 9, 17)):
            add(f"{reset}_s{samples}_l{labels}_new_s{new_samples}_l{new_labels}_random", reset=reset,
                samples=samples, labels=labels, sample_gaps=1, label_gaps=1, restart=1,
                restart_samples=new_samples, restart_labels=new_labels)
        add(f"{reset}_s5_l9_new_s3_l11_pairstall", reset=reset, samples=5, labels=9, sample_gaps=2, label_gaps=3,
            restart=1, restart_samples=3, restart_labels=11)
        add(f"{reset}_s9_l13_new_s7_l5_{other}", reset=reset, samples=9, labels=13, restart=1, restart_samples=7,
            restart_labels=5, restart_reset=other)

        # Stop both captures while their streams still send
        for cycles, new_cycles in ((7, 5), (12, 9), (20, 14), (37, 23)):
            add(f"{reset}_live{cycles}_new_live{new_cycles}", reset=reset, live=cycles, restart=1,
                restart_live=new_cycles, sample_gaps=1, label_gaps=1)
        add(f"{reset}_live11_new_full", reset=reset, live=11, restart=1, sample_gaps=2, label_gaps=3)
        add(f"{reset}_live16_new_live6_{other}", reset=reset, live=16, restart=1, restart_live=6,
            restart_reset=other)
    return chosen


def scenario_passes(lane_counts, seeds):
    """List the lane count, seed and name suffix of each pass over the scenarios."""
    chosen = []
    for lanes in lane_counts:
        for seed in seeds:
            suffix = "".join([f"_lanes{lanes}" if lanes != LANE_COUNTS[0] else "",
                              f"_seed{seed}" if seed != SEEDS[0] else ""])
            chosen.append((lanes, seed, suffix))
    return chosen


def cell_models():
    cells = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    models = [cells / cell for cell in CELL_MODELS] + sorted((ROOT / "tb" / "models").glob("*.sv"))
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        fail(f"missing simulation models: {' '.join(missing)}")
    return models


def netlist_models():
    cells = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    models = sorted(cells.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [cells / "empty.v"]
    models += sorted((ROOT / "tb" / "models").glob("*.sv"))
    missing = [str(path) for path in models if not path.is_file()]
    if len(models) < 8 or missing:
        fail(f"missing simulation models in {cells}: {' '.join(missing) or 'no RVT cell file'}")
    return models


def netlist_sources(netlist, folder):
    """Copy a routed netlist onto the RVT models under its own name, and put the RTL's parameter shell on it."""
    netlist = Path(netlist).resolve()
    if not netlist.is_file() or netlist.stat().st_size == 0:
        fail(f"the netlist {netlist} is missing or empty")
    text = netlist.read_text()

    # Map every threshold flavor on the RVT models
    # The kit ships simulation models of the RVT cells only, and the three flavors share their logic.
    text = re.sub(r"\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)

    # Rename the top, which the shell takes over with the bench's LANES parameter
    text, renamed = re.subn(r"^module hessian_tsa\b", "module hessian_tsa_routed", text, flags=re.M)
    if renamed != 1:
        fail(f"{netlist} holds module hessian_tsa {renamed} times, not once")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "netlist.v"
    copy.write_text(text)
    if not ROUTED_SHELL.is_file():
        fail(f"{ROUTED_SHELL} is missing")
    return [copy, ROUTED_SHELL]


def functional(lines):
    """Keep what a routed netlist and an RTL must share: the trace from the first reset's release, without scan_out,
    and hrdata only from the first read on."""
    kept = []
    last_ports = None
    read_seen = False
    started = False
    for line in lines:
        started = started or " note scenario " in line
        if not started:
            continue
        read_seen = read_seen or " read " in line
        if " ports " in line:
            ports = re.sub(r" scan_out=\S+", "", line.split(" ", 1)[1])
            if not read_seen:
                ports = re.sub(r"hrdata=\S+", "hrdata=-", ports)
            if ports == last_ports:
                continue
            last_ports = ports
            line = f"{line.split(' ', 1)[0]} {ports}"
        kept.append(line)
    return kept


def rtl_sources(folder, label):
    folder = Path(folder).resolve()
    sources = sorted(folder.glob("*.sv"))
    if not sources:
        fail(f"the {label} folder {folder} holds no .sv file")
    if not any(re.search(r"^module hessian_tsa\b", path.read_text(), re.M) for path in sources):
        fail(f"no file in {folder} holds module hessian_tsa")
    return sources


def build(sources, top, folder, jobs, parameters=()):
    """Build a bench with the simulator and return the program."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    argv = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "--timescale", "1ns/1ps",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-DFUNCTIONAL", "-DUNIT_DELAY=",
            "--x-initial", "unique", "--x-assign", "unique", "--top-module", top, "--Mdir", str(folder / "obj"),
            *[f"-G{name}={value}" for name, value in parameters], *map(str, sources)]
    try:
        with open(folder / "build.log", "w") as log:
            done = subprocess.run(argv, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    except OSError as error:
        fail(f"the simulator cannot start: {error}")
    program = folder / "obj" / f"V{top}"
    if done.returncode or not program.is_file():
        fail(f"the bench did not build; see {folder / 'build.log'}")
    return program


def run_scenario(command, folder, name, plusargs):
    """Run one scenario and return (passed, the failure line, the trace lines)."""
    trace = folder / f"{name}.trace"
    log = folder / f"{name}.log"
    trace.unlink(missing_ok=True)
    try:
        with open(log, "w") as stream:
            done = subprocess.run([*command, *plusargs, f"+trace={trace}"], cwd=folder,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        code = done.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    text = log.read_text(errors="replace")
    failure = re.search(r"^.*(?:%Error|FAIL|FATAL).*$", text, re.M)
    lines = trace.read_text().splitlines() if trace.is_file() else []
    complete = any(line.endswith(" note analysis complete") for line in lines)
    passed = code == 0 and not failure and "abort_tb: PASS" in text and complete
    reason = failure[0].strip() if failure else ("" if passed else f"exit {code}, analysis complete: {complete}")
    return passed, reason, lines


def results(lines):
    """Read the result registers from the final reads of a trace."""
    found = {}
    for line in lines:
        match = re.match(r"^\d+ +read ([0-9a-f]{3}) data=([0-9a-f]{8})", line)
        if match and int(match[1], 16) in RESULT_ADDRESSES:
            found[int(match[1], 16)] = match[2]
    return found


def first_difference(left, right):
    for index in range(max(len(left), len(right))):
        one = left[index] if index < len(left) else "(trace ends)"
        two = right[index] if index < len(right) else "(trace ends)"
        if one != two:
            return index + 1, one, two
    return None


def compare(arguments, jobs):
    passes = scenario_passes(arguments.lane_counts, arguments.seeds)
    chosen = []
    pass_of = {}
    for lanes, seed, suffix in passes:
        seeds = [f"+seed_a={seed}", f"+seed_b={seed + 1}", f"+seed_c={seed + 2}"]
        for name, plusargs in scenarios():
            chosen.append((name + suffix, lanes, [*plusargs, *seeds]))
            pass_of[name + suffix] = (lanes, seed)
    if arguments.stopped_every > 1:
        stopped = [entry for entry in chosen if "+restart=1" not in entry[2]]
        kept = {entry[0] for entry in stopped[::arguments.stopped_every]}
        chosen = [entry for entry in chosen if "+restart=1" in entry[2] or entry[0] in kept]
    if arguments.only:
        chosen = [entry for entry in chosen if arguments.only in entry[0]]
    if not chosen:
        fail("no scenario chosen")
    sides = {"lp": rtl_sources(arguments.lp, "low-power")}
    models = {"lp": cell_models()}
    if arguments.netlist:
        sides["derivative"] = netlist_sources(arguments.netlist, arguments.out / "derivative")
        models["derivative"] = netlist_models()
    else:
        sides["derivative"] = rtl_sources(arguments.derivative, "derivative")
        models["derivative"] = models["lp"]
    form = {"lp": "RTL", "derivative": "netlist" if arguments.netlist else "RTL"}

    # Build each RTL in its own simulation, since both name their modules alike
    # The lane count is a parameter of the top, so each lane count gets its own build.
    lane_counts = sorted({lanes for _, lanes, _ in chosen}, key=arguments.lane_counts.index)
    programs = {}
    targets = [(side, lanes) for side in sides for lanes in lane_counts if form[side] == "RTL"]
    with ThreadPoolExecutor(len(targets)) as pool:
        builds = {(side, lanes): pool.submit(build, [*models[side], *sides[side], BENCH], "abort_tb",
                                             arguments.out / side / f"build_lanes{lanes}",
                                             max(1, jobs // len(targets)), [("LANES", lanes)])
                  for side, lanes in targets}
        for (side, lanes), future in builds.items():
            programs[(side, lanes)] = [str(future.result()), "+verilator+seed+1"]
            say(f"built the {side} RTL at {lanes} lanes from {sides[side][0].parent}")
    say(f"all {len(targets)} builds done")

    # Run the netlist in the four-state gate-level simulator instead
    # The two-state build takes the kit's flop tables as if they were combinational, so data races through
    # every flop on a clock edge. The netlist's own lane count takes the bench's default of LANES.
    if form["derivative"] == "netlist":
        if not os.access(NETLIST_SIMULATION, os.X_OK):
            fail(f"{NETLIST_SIMULATION} is missing or cannot run")
        listing = arguments.out / "derivative" / "sources.f"
        listing.write_text("".join(f"{path}\n" for path in [*models["derivative"], *sides["derivative"], BENCH]))
        for lanes in lane_counts:
            programs[("derivative", lanes)] = [str(NETLIST_SIMULATION), "abort_tb", str(listing)]
        say(f"listed the netlist {arguments.netlist} and {len(models['derivative'])} models in {listing}")

    # Run every scenario on both
    restarted = sum("+restart=1" in plusargs for _, _, plusargs in chosen)
    say(f"running {len(chosen)} scenarios ({len(chosen) - restarted} stopped, {restarted} restarted at once) "
        f"over lanes {' and '.join(map(str, lane_counts))} and seeds "
        f"{' and '.join(map(str, arguments.seeds))} on the lp RTL and the derivative {form['derivative']} with "
        f"{jobs} jobs")
    work = [(side, name, lanes, plusargs) for name, lanes, plusargs in chosen for side in sides]
    for side in sides:
        (arguments.out / side / "runs").mkdir(parents=True, exist_ok=True)
    outcomes = {}

    def one(entry):
        side, name, lanes, plusargs = entry
        return (side, name), run_scenario(programs[(side, lanes)], arguments.out / side / "runs", name, plusargs)

    with ThreadPoolExecutor(jobs) as pool:
        for count, (key, outcome) in enumerate(pool.map(one, work), 1):
            outcomes[key] = outcome
            if count % 200 == 0 or count == len(work):
                say(f"  {count} of {len(work)} runs done")

    # Compare the traces
    broken = []
    differing = []
    for name, _, plusargs in chosen:
        lp_passed, lp_reason, lp_lines = outcomes[("lp", name)]
        derivative_passed, derivative_reason, derivative_lines = outcomes[("derivative", name)]
        if arguments.netlist:
            lp_lines = functional(lp_lines)
            derivative_lines = functional(derivative_lines)
        if not lp_passed or not derivative_passed:
            broken.append(name)
            say(f"  {name}: FAIL, lp: {lp_reason or 'pass'}; derivative: {derivative_reason or 'pass'}")
            continue
        difference = first_difference(lp_lines, derivative_lines)
        if difference:
            differing.append(name)
            line, one, two = difference
            changed = [f"{address:03x}" for address in RESULT_ADDRESSES
                       if results(lp_lines).get(address) != results(derivative_lines).get(address)]
            say(f"  {name}: DIFFERS at trace line {line} ({' '.join(plusargs)})")
            say(f"      lp:         {one}")
            say(f"      derivative: {two}")
            say(f"      result registers that differ: {' '.join(changed) or 'none'}")

    # Show where one more beat changes the results on the lp RTL
    # A beat that no active symbol reads cannot show a difference, so this tells how much the sweeps can see.
    for lanes, seed, suffix in passes:
        for reset in ("core", "fabric", "both"):
            for stream, letter in (("sample", "s"), ("label", "l")):
                sweep = []
                for count in range(0, 200):
                    outcome = outcomes.get(("lp", f"{reset}_{letter}{count}{suffix}"))
                    if outcome and outcome[0]:
                        sweep.append((count, results(outcome[2])))
                changes = [str(count) for (_, before), (count, after) in zip(sweep, sweep[1:]) if before != after]
                if sweep:
                    say(f"lp, lanes {lanes}, seed {seed}, {reset} reset, {stream} sweep over "
                        f"{' '.join(str(count) for count, _ in sweep)} beats: the results change at "
                        f"{' '.join(changes) or 'no step'}")

    # Count the outcomes of each pass and of the restarted scenarios
    for lanes, seed, suffix in passes:
        for label, restart in (("stopped", False), ("restarted", True)):
            names = [name for name, _, plusargs in chosen
                     if pass_of[name] == (lanes, seed) and ("+restart=1" in plusargs) == restart]
            if names:
                bad = [name for name in names if name in broken or name in differing]
                say(f"lanes {lanes}, seed {seed}: {len(names) - len(bad)} of {len(names)} {label} scenarios match")
    same = len(chosen) - len(broken) - len(differing)
    say(f"{same} of {len(chosen)} scenarios match, {len(differing)} differ, {len(broken)} did not run to the end")
    if differing:
        say(f"differing: {' '.join(differing)}")
    return not broken and not differing


def coverage(arguments, jobs):
    """Run the locked bench on the derivative with the select coverage bound in, and count the selects."""
    models = cell_models()
    sources = rtl_sources(arguments.derivative, "derivative")
    bench = [ROOT / path for path in LOCKED_BENCH]
    missing = [str(path) for path in bench if not path.is_file()]
    if missing:
        fail(f"missing bench files: {' '.join(missing)}")
    folder = arguments.out / "coverage"
    say(f"coverage: building the locked bench with {COVERAGE.name} on {sources[0].parent}")
    program = build([*models, *sources, *bench, COVERAGE], "hessian_tsa_tb", folder / "build", jobs)

    # Run the bench's cases from the project root, where it finds its inputs
    tests = [test for test in arguments.coverage_tests.split(",") if test]
    if not tests:
        fail("no coverage test named")
    def one(test):
        log = folder / f"{test}.log"
        try:
            with open(log, "w") as stream:
                done = subprocess.run([str(program), "+verilator+seed+1", f"+test={test}",
                                       f"+period_ns={CORE_PERIOD_NS:g}"], cwd=ROOT, stdout=stream,
                                      stderr=subprocess.STDOUT, timeout=RUN_SECONDS * 4)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        text = log.read_text(errors="replace")
        lines = [line for line in text.split("\n") if line.strip() and not line.startswith("- ")
                 and not line.startswith("select coverage:")]
        passed = code == 0 and lines[-1:] == ["BENCH PASS"] and not re.search(r"%Error|BENCH FAIL", text)
        return test, passed, text

    totals = {}
    failed = []
    with ThreadPoolExecutor(min(jobs, len(tests))) as pool:
        for test, passed, text in pool.map(one, tests):
            counted = re.findall(r"^select coverage: (sample bank \d+ quarter \d+|label slot \d+ half \d+) "
                                 r"hits (\d+)$", text, re.M)
            say(f"coverage: +test={test}: {'pass' if passed else 'FAIL'}, {len(counted)} counts")
            if not passed or len(counted) != 64:
                failed.append(test)
            for value, hits in counted:
                totals[value] = totals.get(value, 0) + int(hits)
    if failed:
        say(f"coverage: FAIL, the bench fails or gives no counts in {' '.join(failed)}; see {folder}")
        return False

    # Report every select value
    expected = [f"sample bank {bank} quarter {quarter}" for bank in range(8) for quarter in range(4)]
    expected += [f"label slot {slot} half {half}" for slot in range(16) for half in range(2)]
    for bank in range(8):
        counts = " ".join(f"{totals.get(f'sample bank {bank} quarter {quarter}', 0):>8}" for quarter in range(4))
        say(f"coverage: sample bank {bank}, quarters 0 to 3: {counts}")
    for half in range(2):
        counts = " ".join(f"{totals.get(f'label slot {slot} half {half}', 0)}" for slot in range(16))
        say(f"coverage: label half {half}, slots 0 to 15: {counts}")
    missed = [value for value in expected if totals.get(value, 0) == 0]
    if missed:
        say(f"coverage: FAIL, {len(missed)} of {len(expected)} select values never hit: {', '.join(missed)}")
        return False
    say(f"coverage: every one of {len(expected)} select values hit, over +test={',+test='.join(tests)}")
    return True


def main():
    parser = argparse.ArgumentParser(description="Capture a pattern, stop a second capture by a reset part way, "
                                                 "in some scenarios start a third at once, analyze, and compare "
                                                 "every port of the low-power RTL with a derivative's RTL or routed "
                                                 "netlist.")
    parser.add_argument("--lp", help="folder of the low-power revision's RTL")
    parser.add_argument("--derivative", help="folder of the derivative's RTL")
    parser.add_argument("--netlist", help="routed gate netlist of the derivative, simulated in its place with "
                                          "scan_en and test_mode low")
    parser.add_argument("--out", required=True, help="folder for builds, traces and logs")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default=None, help="scenarios whose name contains this text")
    parser.add_argument("--lanes", default=None,
                        help="lane counts to build, separated by commas; a netlist takes its own count alone")
    parser.add_argument("--seeds", default=",".join(map(str, SEEDS)), help="pattern seeds, separated by commas")
    parser.add_argument("--stopped-every", type=int, default=1,
                        help="keep every this many stopped scenarios, and every restarted one")
    parser.add_argument("--coverage", action="store_true",
                        help="also count the derivative's read selects over the locked bench's workload, seam "
                             "and full cases")
    parser.add_argument("--coverage-tests", default=COVERAGE_TESTS,
                        help="the locked bench's cases for the coverage, separated by commas")
    arguments = parser.parse_args()
    arguments.out = Path(arguments.out).resolve()
    jobs = max(1, arguments.jobs)
    if bool(arguments.derivative) == bool(arguments.netlist):
        fail("name the derivative by exactly one of --derivative and --netlist")
    if arguments.netlist and arguments.coverage:
        fail("--coverage reads the RTL and takes --derivative")
    if arguments.lanes is None:
        arguments.lanes = str(NETLIST_LANES) if arguments.netlist else ",".join(map(str, LANE_COUNTS))
    try:
        arguments.lane_counts = [int(value) for value in arguments.lanes.split(",") if value]
        arguments.seeds = [int(value) for value in arguments.seeds.split(",") if value]
    except ValueError:
        fail(f"unreadable --lanes {arguments.lanes} or --seeds {arguments.seeds}")
    if not arguments.lane_counts or not arguments.seeds:
        fail("no lane count or seed named")
    if any(lanes not in (3, 4, 5, 6) for lanes in arguments.lane_counts):
        fail(f"the lane count must be 3 to 6, not {arguments.lanes}")
    if arguments.netlist and arguments.lane_counts != [NETLIST_LANES]:
        fail(f"the netlist is built at {NETLIST_LANES} lanes alone, not {arguments.lanes}")
    if arguments.stopped_every < 1:
        fail(f"--stopped-every must be 1 or more, not {arguments.stopped_every}")
    if not arguments.lp and not arguments.coverage:
        fail("--lp is needed for the comparison")
    if shutil.which("verilator") is None:
        fail("the simulator is not on the path")
    for path in (BENCH, COVERAGE):
        if not path.is_file():
            fail(f"{path} is missing")
    arguments.out.mkdir(parents=True, exist_ok=True)

    passed = True
    if arguments.lp:
        passed = compare(arguments, jobs) and passed
    if arguments.coverage:
        passed = coverage(arguments, jobs) and passed
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        say(f"FAIL, the run broke off: {error!r}")
        sys.exit(1)
