#!/usr/bin/env python3
# Timing model check against the flat block

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
CLOCKS = ("core_clk", "fabric_clk")
RESETS = ("core_rst_n", "fabric_rst_n")
SESSION_TIMEOUT = 900

# Port groups that must have a setup (max) and a hold (min) path in each mode. The resets have only their bound in
# the functional mode. The scan inputs are held at 0 in the functional mode and the resets at 1 in scan shift, so
# those groups must have no path at all.
BOTH = ("capture_in", "capture_out", "label_in", "label_out", "ahb_in", "ahb_out", "scan_out_core",
        "scan_out_fabric")
EXPECTED = {
    "func": [(group, delay) for group in BOTH for delay in ("max", "min")]
    + [("core_rst_n", "max"), ("fabric_rst_n", "max")],
    "shift": [(group, delay) for group in BOTH + ("scan_in_core", "scan_in_fabric") for delay in ("max", "min")],
}
GROUPS = BOTH + ("scan_in_core", "scan_in_fabric") + RESETS

SLACK = re.compile(r"^model check: slack (\w+) (max|min) (none|-?\d+(?:\.\d+)?)\b", re.M)
LATENCY = re.compile(r"^model check: latency (\w+) min (-?\d+(?:\.\d+)?) max (-?\d+(?:\.\d+)?)$", re.M)
SHARE = re.compile(r"^views: (\w+) \w+ reaches (\S+) in (-?\d+(?:\.\d+)?) ps, which leaves (-?\d+(?:\.\d+)?) ps "
                   r"of the (\d+(?:\.\d+)?) ps outside the block$", re.M)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError:
        return None


def run_session(command, script, environment, log):
    # Run one tool session from the repository, with its output in a log
    merged = dict(os.environ, **environment)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(shlex.split(command) + [script], cwd=ROOT, env=merged, stdout=stream,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL, timeout=SESSION_TIMEOUT)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    except OSError as error:
        status = error.strerror
    text = read(log) or ""
    if status == 0 and "model check: done" not in text:
        status = "no end"
    return status, text


def slacks(text):
    return {(group, delay): None if value == "none" else float(value)
            for group, delay, value in SLACK.findall(text)}


def model_latency(path):
    # Take the clock tree paths of each clock pin at a sharp input slew, rising edge
    text = read(path)
    if text is None:
        return {}, [f"no model {path}"]
    templates = {name: index.split(",")[0].strip() for name, index in
                 re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]*)\"", text)}
    found = {}
    problems = []
    for clock in CLOCKS:
        start = text.find(f'pin("{clock}")')
        end = text.find("\n    pin(", start + 1)
        pin = text[start:end if end > 0 else len(text)] if start >= 0 else ""
        for bound in ("min", "max"):
            pattern = rf"timing_type : {bound}_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{{\s*values\(\"([^,\"]+)"
            match = re.search(pattern, pin)
            if not match:
                problems.append(f"{clock} has no {bound}_clock_tree_path rise in {path}")
                continue
            if templates.get(match.group(1)) not in ("0", "0.0"):
                problems.append(f"{clock} {bound}_clock_tree_path does not start at zero slew in {path}")
                continue
            found[(clock, bound)] = float(match.group(2))
    return found, problems


def reset_shares(path):
    text = read(path)
    if text is None:
        return {}
    return {port: (float(share), float(allowance), endpoint, float(bound))
            for port, endpoint, share, allowance, bound in SHARE.findall(text)}


def check_model(arguments, revision, database, views, mode, corner, settings):
    # Time the flat block, then the model under the small top, and collect both
    case = f"{revision}_{mode}_{corner}"
    folder = os.path.abspath(os.path.join(arguments.work, case))
    os.makedirs(folder, exist_ok=True)
    model = os.path.abspath(os.path.join(views, f"{case}.lib"))
    result = {"case": (revision, mode, corner), "problems": [], "flat": {}, "top": {}, "latency": {}, "model": {},
              "shares": {}}

    # Take the reset shares that the model's functional session logged
    shares = reset_shares(os.path.join(views, f"{revision}_func_{corner}.log"))
    result["shares"] = shares
    allowance = " ".join(f"{port} {shares[port][1]}" for port in RESETS if port in shares)
    if mode == "func" and len(shares) != len(RESETS):
        result["problems"].append(f"no reset share for {', '.join(sorted(set(RESETS) - set(shares)))} in "
                                  f"{revision}_func_{corner}.log")

    # Time the flat block
    environment = {"MODEL_CHECK_DB": os.path.abspath(database), "MODEL_CHECK_MODE": mode, "MODEL_CHECK_CORNER": corner,
                   "MODEL_CHECK_DIR": folder, **settings}
    status, text = run_session(arguments.router, "flow/model_check_flat.tcl", environment,
                               os.path.join(folder, "flat.log"))
    if status != 0:
        result["problems"].append(f"flat session ended with {status}, see {folder}/flat.log")
        return result
    result["flat"] = slacks(text)
    result["latency"] = {(clock, bound): float(value)
                         for clock, early, late in LATENCY.findall(text)
                         for bound, value in (("min", early), ("max", late))}

    # Time the model under the small top
    result["model"], problems = model_latency(model)
    result["problems"] += problems
    if not os.path.isfile(model):
        return result
    environment = {"MODEL_CHECK_LIB": model, "MODEL_CHECK_MODE": mode, "MODEL_CHECK_CORNER": corner,
                   "MODEL_CHECK_DIR": folder, "MODEL_CHECK_RESET_ALLOWANCE": allowance, **settings}
    status, text = run_session(arguments.sta, "flow/model_check_top.tcl", environment, os.path.join(folder, "top.log"))
    if status != 0:
        result["problems"].append(f"top session ended with {status}, see {folder}/top.log")
        return result
    result["top"] = slacks(text)
    return result


def read_listed(path):
    # Read the listed misses: revision, mode, corner, group and check, then the reason
    listed = {}
    if path is None:
        return listed
    with open(path) as rows:
        for number, row in enumerate(rows, 1):
            row = row.strip()
            if not row or row.startswith("#"):
                continue
            words = row.split(None, 5)
            if len(words) < 6 or words[1] not in MODES or words[2] not in CORNERS or words[4] not in ("setup", "hold"):
                sys.exit(f"model check: FAIL, {path} line {number} is not 'revision mode corner group check reason'")
            listed[tuple(words[:5])] = words[5]
    return listed


listed_seen = set()


def compare(result, limit, listed):
    # Turn one model's results into table rows and count the failures, apart from the listed misses
    revision, mode, corner = result["case"]
    rows = []
    failed = 0
    expected = EXPECTED[mode]
    for group in GROUPS:
        for delay in ("max", "min"):
            key = (group, delay)
            flat = result["flat"].get(key, "unparsed")
            top = result["top"].get(key, "unparsed")
            if "unparsed" in (flat, top):
                verdict = "FAIL unparsed"
            elif key in expected:
                if isinstance(flat, float) and isinstance(top, float):
                    verdict = "ok" if abs(top - flat) <= limit else "FAIL"
                else:
                    verdict = "FAIL missing"
            elif flat is None and top is None:
                continue
            else:
                verdict = "FAIL unexpected"
            rows.append((group, "setup" if delay == "max" else "hold", flat, top, verdict))
    for clock in CLOCKS:
        for bound in ("min", "max"):
            flat = result["latency"].get((clock, bound), "unparsed")
            model = result["model"].get((clock, bound), "unparsed")
            if isinstance(flat, float) and isinstance(model, float):
                verdict = "ok" if abs(model - flat) <= limit else "FAIL"
            else:
                verdict = "FAIL unparsed"
            rows.append((f"{clock}_tree", f"{bound} latency", flat, model, verdict))
    lines = []
    misses = 0
    for group, check, flat, top, verdict in rows:
        difference = f"{top - flat:+8.2f}" if isinstance(flat, float) and isinstance(top, float) else ""
        if (revision, mode, corner, group, check) in listed:
            listed_seen.add((revision, mode, corner, group, check))
            if verdict == "FAIL":
                verdict = "MISS, listed"
                misses += 1
            else:
                verdict = "FAIL, listed as a miss but " + ("passes" if verdict == "ok" else verdict)
        failed += verdict not in ("ok", "MISS, listed")
        lines.append(f"{revision:20} {mode:6} {corner:6} {group:16} {check:12} {show(flat):>9} {show(top):>9} "
                     f"{difference:>10}  {verdict}")
    for problem in result["problems"]:
        failed += 1
        lines.append(f"{revision:20} {mode:6} {corner:6} FAIL {problem}")
    return lines, len(rows) + len(result["problems"]) - failed - misses, failed, misses


def show(value):
    if isinstance(value, float):
        return f"{value:.2f}"
    return "none" if value is None else value


def main():
    parser = argparse.ArgumentParser(description="Compare each timing model under a small top with the routed block "
                                                 "timed flat, port group by port group.")
    parser.add_argument("--revision", nargs=3, action="append", required=True, metavar=("NAME", "DATABASE", "VIEWS"),
                        help="revision name, its routed database and the folder of its timing models and their logs")
    parser.add_argument("--environment", nargs=2, action="append", default=[], metavar=("NAME", "SETTINGS"),
                        help="settings such as 'CORE_PERIOD=853.33 CROSSING_BOUND=850' for both sessions of a "
                             "revision's models")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl script in OpenSTA")
    parser.add_argument("--work", required=True, help="folder for the sessions' files and logs")
    parser.add_argument("--cases", nargs="+", metavar="MODE:CORNER",
                        help="check only these models, such as func:ss (all six by default)")
    parser.add_argument("--jobs", type=int, default=4, help="sessions run side by side")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference in ps that passes")
    parser.add_argument("--listed", default=None,
                        help="file of listed misses, which are printed as such; a listed row that passes fails")
    arguments = parser.parse_args()
    listed = read_listed(arguments.listed)

    cases = [(mode, corner) for mode in MODES for corner in CORNERS]
    if arguments.cases:
        cases = [tuple(case.split(":")) for case in arguments.cases]
        if any(len(case) != 2 or case[0] not in MODES or case[1] not in CORNERS for case in cases):
            parser.error(f"cases must be MODE:CORNER with a mode of {MODES} and a corner of {CORNERS}")

    # Take each revision's own settings
    names = [name for name, _, _ in arguments.revision]
    settings = {name: {} for name in names}
    for name, text in arguments.environment:
        if name not in settings:
            parser.error(f"--environment names {name}, which no --revision gives")
        for setting in shlex.split(text):
            variable, equals, value = setting.partition("=")
            if not equals or not re.fullmatch(r"[A-Z_][A-Z0-9_]*", variable):
                parser.error(f"--environment {name}: {setting!r} is not VARIABLE=VALUE")
            settings[name][variable] = value
    for name in names:
        if settings[name]:
            shown = " ".join(f"{variable}={value}" for variable, value in settings[name].items())
            print(f"model check: {name} with {shown}", flush=True)
    os.makedirs(arguments.work, exist_ok=True)
    started = time.time()

    # Run the sessions side by side
    jobs = [(name, database, views, mode, corner) for name, database, views in arguments.revision
            for mode, corner in cases]
    print(f"model check: {len(jobs)} models, {arguments.jobs} at a time, in {arguments.work}", flush=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pool.submit(check_model, arguments, *job, settings[job[0]]): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            job = futures[future]
            results[job] = future.result()
            print(f"model check: {job[0]} {job[3]} {job[4]} timed ({time.time() - started:.0f} s)", flush=True)

    # Print the comparison
    print()
    print(f"Worst slack of each port group and clock latency, flat block against model, limit {arguments.limit:g} ps")
    print(f"{'revision':20} {'mode':6} {'corner':6} {'group':16} {'check':12} {'flat':>9} {'model':>9} "
          f"{'difference':>10}  verdict")
    passed = failed = missed = 0
    for job in jobs:
        lines, good, bad, misses = compare(results[job], arguments.limit, listed)
        print("\n".join(lines))
        passed += good
        failed += bad
        missed += misses
    checked = {(job[0], job[3], job[4]) for job in jobs}
    for key, reason in listed.items():
        if key[:3] in checked:
            print(f"model check: listed miss {' '.join(key)}: {reason}")
            if key not in listed_seen:
                print(f"model check: FAIL, the listed miss {' '.join(key)} names no row")
                failed += 1

    # Print the clock latency of each model
    print()
    print("Clock latency from the clock pin to the registers as the model gives it, rising edge, sharp input slew, "
          "without derate (ps)")
    print(f"{'revision':20} {'mode':6} {'corner':6} {'core_clk':>16} {'fabric_clk':>16}")
    for job in jobs:
        result = results[job]
        spans = []
        for clock in CLOCKS:
            early = result["model"].get((clock, "min"))
            late = result["model"].get((clock, "max"))
            spans.append(f"{early:.1f} to {late:.1f}" if early is not None and late is not None else "unparsed")
        print(f"{job[0]:20} {job[3]:6} {job[4]:6} {spans[0]:>16} {spans[1]:>16}")

    # Print the reset shares from the views logs
    print()
    print("Block's share of each reset's bound, from the functional models' logs (ps)")
    print(f"{'revision':20} {'corner':6} {'reset':13} {'bound':>6} {'share':>6} {'outside':>8}  first stage")
    shown = set()
    for job in jobs:
        for port in RESETS:
            key = (job[0], job[4], port)
            if key in shown:
                continue
            shown.add(key)
            share = results[job]["shares"].get(port)
            if share:
                print(f"{job[0]:20} {job[4]:6} {port:13} {share[3]:6g} {share[0]:6.1f} {share[1]:8.1f}  {share[2]}")
            else:
                print(f"{job[0]:20} {job[4]:6} {port:13} {'none':>6}")

    print()
    print(f"model check: {time.time() - started:.0f} s")
    print(f"model check: {passed} passed, {missed} listed misses, {failed} failed")
    if failed:
        print("model check: FAIL")
        sys.exit(1)
    print("model check: PASS")


if __name__ == "__main__":
    main()
