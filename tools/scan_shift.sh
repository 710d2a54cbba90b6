#!/usr/bin/env bash
# Scan shift simulation of the stitched netlist
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/3_stitch.v}
chains=${2:-build/flow/scan_chains.txt}
out=${3:-build/scan_shift}
for input in "$netlist" "$chains"; do
  if [ ! -s "$input" ]; then
    echo "scan_shift: FAIL, $input is missing"
    exit 1
  fi
done
mkdir -p "$out"

# Copy the netlist with every threshold flavor on the kit's models
# The kit ships simulation models of the RVT cells only, and the three flavors share their logic.
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$out/netlist.v"
echo "scan_shift: copied $netlist with its cells on the RVT models"

# Read each chain's length and inversion
mapfile -t plusargs < <(awk '$1 == "summary" {
  print "+length" $2 "=" $4
  print "+inverted" $2 "=" ($5 == "yes" ? 1 : 0)
}' "$chains")
if [ "${#plusargs[@]}" -ne 16 ]; then
  echo "scan_shift: FAIL, $chains describes $((${#plusargs[@]} / 2)) chains, not 8"
  exit 1
fi
echo "scan_shift: chains from $chains: ${plusargs[*]}"

# List the kit's cell models and the project's SRAM model
# dff.v is left out, since it defines the kit's plain flops a second time for another simulator.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=("$models"/asap7sc7p5t_*_RVT_TT_*.v "$models/empty.v" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv "$out/netlist.v"
  tests/scan_shift/scan_shift_tb.sv)

# Simulate in four states from unknown flops, without cell delays
echo "scan_shift: simulating $netlist"
start=$SECONDS
status=0
poppy sim --threads 4 -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed 1 "${sources[@]}" "${plusargs[@]}" \
  2>&1 | tee "$out/sim.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^scan_shift: 8 passed, 0 failed" "$out/sim.log"; then
  echo "scan_shift: FAIL after $((SECONDS - start)) s; see $out/sim.log"
  exit 1
fi
echo "scan_shift: PASS after $((SECONDS - start)) s"
