#!/usr/bin/env bash
# Synthesis counts by lane count
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

out=${1:-build/lanes_synth}
mkdir -p "$out"
table=$out/lanes.txt
: > "$table"

for lanes in 3 4 5 6; do
  folder=$out/lanes_$lanes
  rm -rf "$folder"
  echo "lanes $lanes: synthesizing into $folder"

  # Synthesize the top with its lane count overridden
  # The parameter given to read_rtl before the script's own call holds for the files that the script reads.
  start=$SECONDS
  if ! gatesyn -e "set argv [list design.json $folder]" "read_rtl -parameter LANES=$lanes" \
      "source tools/synth.tcl" > "$folder.log" 2>&1; then
    echo "lanes $lanes: FAIL, synthesis stopped; see $folder.log"
    tail -20 "$folder.log"
    exit 1
  fi

  # Check that the netlist holds exactly the lanes asked for
  built=$(grep -o 'g_lane\\\?\[[0-9]*\]' "$folder/hessian_tsa.v" | sort -u | wc -l)
  if [ "$built" -ne "$lanes" ]; then
    echo "lanes $lanes: FAIL, the netlist holds $built lanes"
    exit 1
  fi

  # Read the counts from the cell report
  # The report's area is that of the Liberty views, in which the SRAMs are smaller than in their LEF.
  read -r cells area < <(awk '$3 == "cells" { print $1, $2 }' "$folder/cells.rpt")
  flops=$(awk '$3 ~ /^(DFF|SDF)/ { sum += $1 } END { print sum + 0 }' "$folder/cells.rpt")
  read -r srams sram_area < <(awk '$3 ~ /^fakeram/ { print $1, $2 }' "$folder/cells.rpt")
  if [ -z "$cells" ] || [ "$flops" -eq 0 ] || [ "${srams:-0}" -ne 18 ]; then
    echo "lanes $lanes: FAIL, cannot read the counts of $folder/cells.rpt"
    exit 1
  fi
  logic_area=$(awk -v total="$area" -v sram="$sram_area" 'BEGIN { printf "%.1f", total - sram }')

  # Read the slack of the core clock by the estimate of the layout
  estimate=$(grep -m1 '\[FLOW-040\]' "$folder.log" || true)
  if [[ $estimate =~ missed\ by\ ([0-9]+)\ ps ]]; then
    slack=-${BASH_REMATCH[1]}
  elif [[ $estimate =~ met\ with\ ([0-9]+)\ ps ]]; then
    slack=${BASH_REMATCH[1]}
  else
    slack=none
  fi
  echo "lanes $lanes: $cells cells, $flops flops, standard cell area $logic_area um2, total $area um2," \
    "estimated slack $slack ps, $((SECONDS - start)) s"
  echo "$lanes $cells $flops $logic_area $area $slack" >> "$table"
done

# Print the table
echo
printf '%-6s %-8s %-8s %-22s %-20s %s\n' lanes cells flops "standard cells (um2)" "with SRAMs (um2)" \
  "estimated slack (ps)"
while read -r lanes cells flops logic_area area slack; do
  printf '%-6s %-8s %-8s %-22s %-20s %s\n' "$lanes" "$cells" "$flops" "$logic_area" "$area" "$slack"
done < "$table"
echo "count_lanes: wrote $table"
