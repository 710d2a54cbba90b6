#!/usr/bin/env bash
# Gate-level run of a bench
set -euo pipefail

top=${1:?top module}
sources=${2:?file of sources, one a line}
shift 2
if [ ! -s "$sources" ]; then
  echo "netlist_sim: FAIL, $sources is missing or empty"
  exit 1
fi

# Simulate in four states from unknown flops, without cell delays
# One thread a run, since the caller runs several at once.
exec poppy sim --threads 1 --build-threads 1 -nospecify --timescale 1ns/1ps --top "$top" --seed 1 -f "$sources" "$@"
