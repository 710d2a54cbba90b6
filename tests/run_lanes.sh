#!/usr/bin/env bash
# Short case at 3 and 5 lanes
set -euo pipefail

cd "$(dirname "$0")/.."
root=$PWD
jobs=4

# read the design's and the testbench's sources from design.json
mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
model_files=(tb/models/*.sv)

# take the kit's cells that the RTL instantiates from the platform, as it stands on this machine
stdcell=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
cell_models=("$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

failed=0
for lanes in 3 5; do
  folder=$root/build/lanes/lanes_$lanes
  rm -rf "$folder"
  mkdir -p "$folder"
  echo "lanes $lanes: building in $folder"

  # The testbench sets no parameter of the design, so a copy of it gives the design instance the lane count.
  sources=()
  for file in "${bench_files[@]}"; do
    if grep -q "^  hessian_tsa dut (" "$file"; then
      sed "s/^  hessian_tsa dut (/  hessian_tsa #(.LANES($lanes)) dut (/" "$file" > "$folder/$(basename "$file")"
      sources+=("$folder/$(basename "$file")")
    else
      sources+=("$file")
    fi
  done
  if ! grep -q "hessian_tsa #(.LANES($lanes)) dut (" "${sources[@]}"; then
    echo "lanes $lanes: FAIL, no design instance found in ${bench_files[*]}"
    exit 1
  fi

  verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$bench_top" --Mdir "$folder/obj" \
    "${cell_models[@]}" "${model_files[@]}" "${rtl_files[@]}" "${sources[@]}" > "$folder/build.log" 2>&1 || {
    echo "lanes $lanes: FAIL, the build stopped; see $folder/build.log"
    tail -20 "$folder/build.log"
    exit 1
  }

  echo "lanes $lanes: running the short case"
  "$folder/obj/V$bench_top" +test=short +seed=1 | tee "$folder/run.log" | grep -E "lanes|matches|FAIL|model" || true
  if ! grep -q "^$lanes lanes\$" <(sed -E 's/^\[[^]]*\] //' "$folder/run.log"); then
    echo "lanes $lanes: FAIL, the design did not report $lanes lanes in CAPS"
    failed=1
  elif [ "$(grep -E '^(BENCH PASS|BENCH FAIL)' "$folder/run.log" | tail -1)" != "BENCH PASS" ]; then
    echo "lanes $lanes: FAIL, the power figures or another check differ; see $folder/run.log"
    failed=1
  else
    echo "lanes $lanes: power figures equal the model's"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "run_lanes: FAIL"
  exit 1
fi
echo "run_lanes: PASS"
