#!/usr/bin/env python3
# View comparison on broken copies

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "flow/compare_views.py")


class Broken(Exception):
    pass


def group_end(text, start):
    # Return the offset just past the brace that closes the group opened after start
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise Broken("a group in the model is not closed")


def pin_span(text, pattern):
    match = re.search(r'^\s*pin\("(' + pattern + r')"\) \{', text, re.M)
    if not match:
        raise Broken(f"the model has no pin matching {pattern}")
    return match.start(), group_end(text, match.start()), match.group(1)


def arc_span(text, pin_pattern, timing_type):
    # Find the arc of that type without an sdf_cond in the first pin that matches
    start, end, name = pin_span(text, pin_pattern)
    for match in re.finditer(r"^\s*timing\(\) \{", text[start:end], re.M):
        arc_start = start + match.start()
        arc_end = group_end(text, arc_start)
        arc = text[arc_start:arc_end]
        if f"timing_type : {timing_type};" in arc and "sdf_cond" not in arc:
            return arc_start, arc_end, name
    raise Broken(f"pin {name} has no {timing_type} arc")


def shift_table(text, pin_pattern, timing_type, table, delta):
    # Add delta to every value of one table
    start, end, name = arc_span(text, pin_pattern, timing_type)
    match = re.search(rf"^\s*{table}\([^)]*\) \{{", text[start:end], re.M)
    if not match:
        raise Broken(f"the {timing_type} arc of {name} has no {table}")
    table_start = start + match.start()
    table_end = group_end(text, table_start)
    body = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group()) + delta:.2f}",
                  text[table_start:table_end].split("{", 1)[1])
    head = text[table_start:table_end].split("{", 1)[0]
    return text[:table_start] + head + "{" + body + text[table_end:], name


def rename_macro(text, name):
    old = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    for keyword in ("MACRO", "FOREIGN", "END"):
        text = re.sub(rf"^(\s*{keyword} ){re.escape(old)}\b", rf"\g<1>{name}", text, flags=re.M)
    return text


def move_pin(text):
    # Move the first pin's first shape up by one M4 track
    match = re.search(r"^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", text, re.M)
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    moved = f"{match.group(1)}{x0:g} {y0 + 0.048:g} {x1:g} {y1 + 0.048:g} ;"
    return text[:match.start()] + moved + text[match.end():], moved.strip()


def remove_arc(text, pin_pattern, timing_type):
    start, end, name = arc_span(text, pin_pattern, timing_type)
    line_start = text.rindex("\n", 0, start) + 1
    return text[:line_start] + text[end:].split("\n", 1)[1], name


def remove_pin(text, pin_pattern):
    start, end, name = pin_span(text, pin_pattern)
    line_start = text.rindex("\n", 0, start) + 1
    return text[:line_start] + text[end:].split("\n", 1)[1], name


def cut_row(text, pin_pattern, timing_type, table):
    # Drop the last value of a table's first row
    start, end, name = arc_span(text, pin_pattern, timing_type)
    match = re.search(rf"{table}\([^)]*\) \{{\s*values\(\"([^\"]*),[^,\"]*\"", text[start:end])
    if not match:
        raise Broken(f"the {timing_type} arc of {name} has no {table} with a row")
    row_end = start + match.end()
    return text[:start + match.start(1)] + match.group(1) + '"' + text[row_end:], name


# Cases edit the copy's files and return whether the comparison must pass and a text that its report must hold
def case_unchanged(files):
    return True, "0 failures, 0 changes reported"


def case_pin_moved(files):
    files["lef"], moved = move_pin(files["lef"])
    return False, moved


def case_capture_6ps(files):
    files["func_ss"], name = shift_table(files["func_ss"], r"cap_data\[\d+\]", "setup_rising", "rise_constraint", 6.0)
    return False, f"func ss: {name} core_clk setup_rising rise_constraint"


def case_capture_4ps(files):
    files["func_tt"], name = shift_table(files["func_tt"], r"cap_valid", "hold_rising", "fall_constraint", 4.0)
    return True, f"func tt: {name} core_clk hold_rising fall_constraint"


def case_label_arc_removed(files):
    files["func_tt"], name = remove_arc(files["func_tt"], r"lbl_valid", "hold_rising")
    return False, f"arc core_clk hold_rising of pin {name} is only in the base's model"


def case_pin_removed(files):
    files["func_ff"], name = remove_pin(files["func_ff"], r"lbl_data\[15\]")
    return False, f"pin {name} (label) is only in the base's model"


def case_table_cut(files):
    files["shift_ff"], name = cut_row(files["shift_ff"], r"cap_data\[\d+\]", "hold_rising", "fall_constraint")
    return False, f"fall_constraint of {name} core_clk hold_rising does not hold 8 by 8 values"


def case_table_garbled(files):
    text = files["shift_ss"]
    start, end, name = arc_span(text, r"lbl_data\[\d+\]", "setup_rising")
    at = text.index("values(", start) + len('values("')
    files["shift_ss"] = text[:at] + "1.2.3" + text[text.index(",", at):]
    return False, "is not a list of numbers"


def case_ahb_changed(files):
    files["func_ss"], name = shift_table(files["func_ss"], r"hrdata\[\d+\]", "rising_edge", "cell_rise", 20.0)
    return True, f"func ss: {name} fabric_clk rising_edge cell_rise"


def case_model_missing(files):
    del files["shift_tt"]
    return False, "shift tt: there is no model"


CASES = [
    ("unchanged, macro renamed", case_unchanged),
    ("abstract pin moved by one track", case_pin_moved),
    ("capture arc 6 ps later", case_capture_6ps),
    ("capture arc 4 ps later", case_capture_4ps),
    ("label arc removed", case_label_arc_removed),
    ("label pin removed", case_pin_removed),
    ("table row cut short", case_table_cut),
    ("table value garbled", case_table_garbled),
    ("AHB arc 20 ps later", case_ahb_changed),
    ("model missing", case_model_missing),
]


def run_case(number, title, build, views, base, scratch):
    # Write the copy, run the comparison on it and judge the outcome
    files = {}
    with open(os.path.join(views, f"{base}.lef")) as stream:
        files["lef"] = rename_macro(stream.read(), "hessian_tsa_copy")
    for mode in ("func", "shift"):
        for corner in ("ss", "tt", "ff"):
            with open(os.path.join(views, f"{base}_{mode}_{corner}.lib")) as stream:
                files[f"{mode}_{corner}"] = stream.read()
    try:
        must_pass, expected = build(files)
    except Broken as error:
        return False, f"{title}: cannot build the copy, {error}"
    folder = os.path.join(scratch, f"case{number}", f"{base}_copy")
    shutil.rmtree(os.path.dirname(folder), ignore_errors=True)
    os.makedirs(folder)
    for key, text in files.items():
        name = f"{base}_copy.lef" if key == "lef" else f"{base}_copy_{key}.lib"
        with open(os.path.join(folder, name), "w") as stream:
            stream.write(text)
    report = os.path.join(scratch, f"case{number}", "report.txt")
    run = subprocess.run([sys.executable, SCRIPT, "--base", views, "--revision", folder, "--output", report],
                         capture_output=True, text=True, timeout=900)
    with open(os.path.join(scratch, f"case{number}", "run.log"), "w") as stream:
        stream.write(run.stdout + run.stderr)
    written = open(report).read() if os.path.isfile(report) else ""
    if run.returncode not in (0, 1):
        return False, f"{title}: the comparison crashed (exit {run.returncode}), see case{number}/run.log"
    passed = run.returncode == 0
    if passed != must_pass:
        outcome = "passed" if passed else "failed"
        return False, f"{title}: the comparison {outcome}, see case{number}/run.log"
    if expected not in written:
        return False, f"{title}: the report does not say '{expected}', see case{number}/report.txt"
    line = next(line.strip() for line in written.splitlines() if expected in line)
    return True, f"{title}: {'passes' if passed else 'fails'} as it must, '{line[:200]}'"


def main():
    parser = argparse.ArgumentParser(description="Show the view comparison passing on a copy of a revision's views "
                                     "and failing on broken copies.")
    parser.add_argument("--views", required=True, help="folder of a revision's committed abstract and models")
    parser.add_argument("--scratch", default=os.path.join(ROOT, "build/compare_views_test"),
                        help="folder for the copies")
    parser.add_argument("--jobs", type=int, default=2, help="comparisons run side by side")
    arguments = parser.parse_args()

    views = os.path.normpath(arguments.views)
    base = os.path.basename(views)
    if not os.path.isfile(os.path.join(views, f"{base}.lef")):
        print(f"compare_views test: FAIL, there is no abstract {base}.lef in {views}")
        sys.exit(1)
    os.makedirs(arguments.scratch, exist_ok=True)

    # Run the cases side by side
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_case, number, title, build, views, base, arguments.scratch)
                   for number, (title, build) in enumerate(CASES, 1)]
        for future in futures:
            good, message = future.result()
            print(f"compare_views test: {'ok' if good else 'WRONG'}, {message}", flush=True)
            failures += not good

    if failures:
        print(f"compare_views test: FAIL, {failures} of {len(CASES)} cases went wrong")
        sys.exit(1)
    print(f"compare_views test: PASS, all {len(CASES)} cases")


if __name__ == "__main__":
    main()
