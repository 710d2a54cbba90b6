#!/usr/bin/env bash
# Equivalence of the placed netlist and the RTL
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
root=$PWD

netlist=${1:-build/flow/3_place.v}
synthesis=${2:-build/synth}
out=${3:-build/eqcheck}
for input in "$netlist" "$synthesis/stages"; do
  if [ ! -e "$input" ]; then
    echo "eqcheck: FAIL, $input is missing"
    exit 1
  fi
done

# Work in the real folder, with the inputs one folder below
# The checker refuses a path through a symbolic link, and build/ is one.
mkdir -p "$out"
work=$(realpath "$out")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "eqcheck: working in $work"

# Copy the slow corner's libraries that the netlist uses
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
      SIMPLE_${vt}_SS_nldm_211120; do
    zcat "$nldm/asap7sc7p5t_$group.lib.gz" > "$work/in/$group.lib"
    libraries+=("in/$group.lib")
  done
  cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$work/in/SEQ_${vt}_SS_nldm_220123.lib"
  libraries+=("in/SEQ_${vt}_SS_nldm_220123.lib")
done
cp "$nldm/fakeram_256x128.lib" "$work/in/fakeram_256x128.lib"
libraries+=("in/fakeram_256x128.lib")
echo "eqcheck: copied ${#libraries[@]} libraries"

# Write the RTL as the reference, without the scan outputs
# The RTL ties scan_out low and the chains drive it, so the port is compared in neither design.
mapfile -t sources < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
echo "eqcheck: writing the reference of $top from ${#sources[@]} files"
# The RTL's own wrappers instantiate the SRAM and the clock gate cell, which stay boxes compared at their pins.
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$work/$library")
done
gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || {
  echo "eqcheck: FAIL, the reference was not written; see $work/ref.log"
  tail -20 "$work/ref.log"
  exit 1
}

# Show the findings beyond the names in use
# Under golden_x: free the netlist has to agree whatever an x of the reference holds, so x needs no setting.
grep -Ev '^(wire|memory|module|file) ' "$work/in/findings.txt" | sed 's/^/eqcheck: finding: /' || true

# Copy the netlist with scan_out turned into a wire
# The net stays, since the last flop of a stitched chain may drive it and its own logic.
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")] if header else []
if "scan_out" not in ports:
    sys.exit(f"eqcheck: {sys.argv[1]} has no port scan_out")
ports.remove("scan_out")
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, declarations = re.subn(r"^(\s*)output(\s+\[7:0\]\s+scan_out\s*;)", r"\1wire\2", text, count=1, flags=re.M)
if declarations != 1:
    sys.exit(f"eqcheck: cannot take scan_out off {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
print("eqcheck: copied the netlist with scan_out as a wire")
EOF

# Copy the synthesis stages as hints
cp -r "$synthesis/stages" "$work/in/stages"

# Write the job, with every clock and scan held off
# The two clocks are asynchronous, so the rule against pulses and crossings is off. The tap cells have no logic
# and no timing view.
clocks=$(python3 -c 'import json; print(", ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
list=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R]
hints: ['in/stages']
threads: 8
budget_wall_s: 900
report_json: report.json
log_file: eqcheck.log
EOF
echo "eqcheck: clocks $clocks, scan_en held at 0"

# Prove the netlist equal to the reference
# Only exit 0 is a proof. Exit 2 is no answer and may hide a real fault.
echo "eqcheck: proving $netlist against the RTL"
start=$SECONDS
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
cd "$root"
if [ "$status" -ne 0 ]; then
  echo "eqcheck: FAIL, exit $status after $((SECONDS - start)) s; see $work/run.log"
  exit 1
fi
echo "eqcheck: PASS after $((SECONDS - start)) s"
