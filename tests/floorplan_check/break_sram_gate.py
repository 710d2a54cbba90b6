#!/usr/bin/env python3
# SRAM clock gate check on broken layouts

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def move_connection(text, pin, to_pin):
    """Move one connection from its net to the net that holds another."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    token = f"( {pin} )"
    statements = list(re.finditer(r"\n\s*- [^;]*?;", nets, re.S))
    held = [match for match in statements if token in match.group(0)]
    target = [match for match in statements if f"( {to_pin} )" in match.group(0)]
    if len(held) != 1 or len(target) != 1:
        sys.exit(f"break_sram_gate: FAIL, {pin} or {to_pin} is not on exactly one net")
    source, destination = held[0], target[0]
    pieces = []
    for match in sorted((source, destination), key=lambda match: match.start()):
        statement = match.group(0)
        if match is source:
            statement = statement.replace(" " + token, "", 1)
        else:
            first_break = statement.index(" ( ")
            statement = statement[:first_break] + " " + token + statement[first_break:]
        pieces.append((match.start(), match.end(), statement))
    for begin, finish, statement in reversed(pieces):
        nets = nets[:begin] + statement + nets[finish:]
    return text[:start] + nets + text[end:]


def cases(bank):
    return [
        ("macro clock on the gate's input", f"{bank}.u_macro clk", f"{bank}.u_gate.u_icg CLK"),
        ("gate test enable on its enable", f"{bank}.u_gate.u_icg SE", f"{bank}.u_gate.u_icg ENA"),
    ]


def main():
    parser = argparse.ArgumentParser(description="Show that the SRAM clock gate check fails on broken layouts.")
    parser.add_argument("layout", help="a layout that passes the check")
    parser.add_argument("--design", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bank", default="g_label_bank[1].u_bank", help="the bank whose gate is broken")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "flow/floorplan.json"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.layout) as source:
        text = source.read()
    broken_cases = cases(arguments.bank)
    for number, (case, pin, to_pin) in enumerate(broken_cases, 1):
        escaped = [re.sub(r"([\[\]])", r"\\\1", name) for name in (pin, to_pin)]
        broken = move_connection(text, *escaped)
        path = os.path.join(arguments.out, f"broken_gate_{number}.def")
        with open(path, "w") as target:
            target.write(broken)
        done = subprocess.run([sys.executable, os.path.join(ROOT, "flow/check_floorplan.py"), "--def", path,
                               "--design", arguments.design, "--floorplan", arguments.floorplan, "--chains-stitched", "--sram-gates", arguments.cell],
                              capture_output=True, text=True)
        failed = [line for line in done.stdout.splitlines() if line.startswith("FAIL sram gates")]
        if done.returncode == 0 or not failed:
            print(f"break_sram_gate: FAIL, case '{case}' passed the check")
            return 1
        print(f"break_sram_gate: case '{case}' failed as it must: {failed[0][:160]}")
    print(f"break_sram_gate: PASS, the check failed on all {len(broken_cases)} broken layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
