#!/usr/bin/env bash
# Four-state reset simulation of the netlist
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/3_stitch.v}
out=${2:-build/xcheck}
if [ ! -s "$netlist" ]; then
  echo "xcheck: FAIL, $netlist is missing"
  exit 1
fi
mkdir -p "$out"

# Copy the netlist with every threshold flavor on the kit's models
# The kit ships simulation models of the RVT cells only, and the three flavors share their logic.
sed -E 's/\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b/\1_R/g' "$netlist" > "$out/netlist.v"
echo "xcheck: copied $netlist with its cells on the RVT models"

# List the kit's cell models and the project's SRAM model
# dff.v is left out, since it defines the kit's plain flops a second time for another simulator.
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=("$models"/asap7sc7p5t_*_RVT_TT_*.v "$models/empty.v" tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv "$out/netlist.v"
  tests/xcheck/xcheck_tb.sv)

# Simulate in four states from unknown flops, without cell delays
echo "xcheck: simulating $netlist"
start=$SECONDS
status=0
poppy sim --threads 4 -nospecify --timescale 1ns/1ps --top xcheck_tb --seed 1 "${sources[@]}" \
  2>&1 | tee "$out/sim.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^xcheck: PASS" "$out/sim.log"; then
  echo "xcheck: FAIL after $((SECONDS - start)) s; see $out/sim.log"
  exit 1
fi
echo "xcheck: PASS after $((SECONDS - start)) s"
