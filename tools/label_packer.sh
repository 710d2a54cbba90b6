#!/usr/bin/env bash
# Label packer comparison in the simulator
set -euo pipefail
cd "$(dirname "$0")/.."

codings=${1:?the folder of the candidate codings}
out=${2:-build/label_packer/run}
seed=${3:-1}
mkdir -p "$out"

# List the kit's clock gate model, the current units and the candidates
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=("$models/asap7sc7p5t_SEQ_RVT_TT_220101.v" rtl/tsa_clock_gate.sv rtl/tsa_capture.sv rtl/tsa_window.sv
  "$codings/tsa_capture_candidate.sv" "$codings/tsa_window_candidate.sv" tests/label_packer/label_packer_tb.sv)
for source in "${sources[@]}"; do
  if [ ! -s "$source" ]; then
    echo "label_packer: FAIL, $source is missing"
    exit 1
  fi
done

# Simulate both codings side by side on random inputs
echo "label_packer: comparing the current coding with $codings"
status=0
poppy sim --timescale 1ns/1ps --top label_packer_tb --seed "$seed" "${sources[@]}" +seed="$seed" \
  2>&1 | tee "$out/sim.log" || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^label_packer: PASS" "$out/sim.log"; then
  echo "label_packer: FAIL; see $out/sim.log"
  exit 1
fi
