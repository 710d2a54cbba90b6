#!/usr/bin/env python3
# Model check on broken copies of a timing model

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow/model_check.py")
REVISION = "hessian_tsa"
CASE = f"{REVISION}_func_ss"


def pin_span(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"model_check test: FAIL, the model has no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    return start, end if end > 0 else len(text)


def later_output(model, log, views):
    # Make every clock-to-output delay of cap_ready 10 ps longer
    start, end = pin_span(model, "cap_ready")

    def shift(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + 10:g}", match.group(2))
        return match.group(1) + values

    pin = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", shift, model[start:end])
    return model[:start] + pin + model[end:], log


def dropped_arcs(model, log, views):
    # Take every timing group off lbl_ready
    start, end = pin_span(model, "lbl_ready")
    pin = model[start:end]
    while "timing() {" in pin:
        first = pin.index("timing() {")
        depth = 0
        for position in range(first, len(pin)):
            depth += {"{": 1, "}": -1}.get(pin[position], 0)
            if pin[position] == "}" and depth == 0:
                break
        pin = pin[:first] + pin[position + 1:]
    return model[:start] + pin + model[end:], log


def fast_model(model, log, views):
    # Put the fast corner's model in place of the slow one
    with open(os.path.join(views, f"{REVISION}_func_ff.lib")) as stream:
        return stream.read(), log


def no_share(model, log, views):
    # Drop the reset shares from the model's log
    return model, "\n".join(line for line in log.splitlines() if " which leaves " not in line) + "\n"


# Each broken copy with the table row or message that must name it
CASES = [
    ("cap_ready 10 ps later", later_output, r"^hessian_tsa +func +ss +capture_out +setup .* FAIL$"),
    ("lbl_ready without arcs", dropped_arcs, r"^hessian_tsa +func +ss +label_out +setup .* FAIL missing$"),
    ("fast model against the slow block", fast_model, r"^hessian_tsa +func +ss +core_clk_tree +max latency .* FAIL$"),
    ("log without reset shares", no_share, r"FAIL no reset share for core_rst_n, fabric_rst_n"),
]


def check(arguments, name, folder):
    # Run the model check on one copy of the slow functional model
    command = [sys.executable, SCRIPT, "--revision", REVISION, arguments.database, folder, "--cases", "func:ss",
               "--jobs", "1", "--work", os.path.join(folder, "work"), "--router", arguments.router,
               "--sta", arguments.sta]
    run = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    output = run.stdout + run.stderr
    with open(os.path.join(folder, "check.log"), "w") as stream:
        stream.write(output)
    return name, run.returncode, output


def main():
    parser = argparse.ArgumentParser(description="Show that the model check fails on broken copies of a model.")
    parser.add_argument("--database", required=True, help="routed database of the base revision")
    parser.add_argument("--views", required=True, help="folder of the base revision's timing models and logs")
    parser.add_argument("--router", required=True, help="command that runs a Tcl script in the router")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl script in OpenSTA")
    parser.add_argument("--scratch", required=True, help="folder for the copies")
    arguments = parser.parse_args()

    # Read the slow functional model and its log
    with open(os.path.join(arguments.views, f"{CASE}.lib")) as stream:
        model = stream.read()
    with open(os.path.join(arguments.views, f"{CASE}.log")) as stream:
        log = stream.read()
    shutil.rmtree(arguments.scratch, ignore_errors=True)

    # Write the unchanged copy and each broken one
    copies = [("unchanged copy", model, log)]
    failures = 0
    for name, damage, _ in CASES:
        broken_model, broken_log = damage(model, log, arguments.views)
        if (broken_model, broken_log) == (model, log):
            print(f"model_check test: FAIL, case '{name}' changed nothing")
            failures += 1
        copies.append((name, broken_model, broken_log))
    folders = {}
    for number, (name, text, log_text) in enumerate(copies):
        folder = os.path.join(arguments.scratch, f"copy_{number}")
        os.makedirs(folder)
        with open(os.path.join(folder, f"{CASE}.lib"), "w") as stream:
            stream.write(text)
        with open(os.path.join(folder, f"{CASE}.log"), "w") as stream:
            stream.write(log_text)
        folders[name] = folder
        print(f"model_check test: case '{name}' in {folder}", flush=True)

    # Check the copies four at a time
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        results = {name: (status, output) for name, status, output in
                   pool.map(lambda item: check(arguments, *item), folders.items())}

    # Expect the unchanged copy to pass and each broken copy to fail on its own row
    status, output = results["unchanged copy"]
    if status != 0 or "model check: PASS" not in output:
        print(f"model_check test: FAIL, the unchanged copy gave exit {status}\n{output}")
        failures += 1
    else:
        print("model_check test: unchanged copy passed")
    for name, _, row in CASES:
        status, output = results[name]
        named = [line for line in output.splitlines() if re.search(row, line)]
        if status == 0 or not named:
            print(f"model_check test: FAIL, case '{name}' gave exit {status} without a line like '{row}'\n{output}")
            failures += 1
        else:
            print(f"model_check test: case '{name}' failed as it should: {named[0]}")

    total = len(CASES) + 1
    if failures:
        print(f"model_check test: FAIL, {failures} of {total} cases went wrong")
        sys.exit(1)
    print(f"model_check test: PASS, the unchanged copy passed and all {total - 1} broken copies failed")


if __name__ == "__main__":
    main()
