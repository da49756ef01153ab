#!/bin/bash
# Runs of the top-level testbench on one copy of the sources
#
# usage: bench_runs.sh DESIGN_JSON OUT_DIR JOBS
# Writes OUT_DIR/RUN.log for each run of the design file's bench and
# OUT_DIR/verdicts.txt with one line a run. A run that gives no verdict
# stops the script with an error.
set -eu

design=$1
out=$2
jobs=$3
root=$(cd "$(dirname "$0")/.." && pwd)

# read the sources and runs from the design file
mapfile -t files < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$design")
incdir=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["inc"][0])' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(a.split("=", 1)[1] for a in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
mkdir -p "$out"

# simulate the runs side by side, the cell models first
export root incdir out
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} sh -c \
  'poppy sim --timescale 1ns/1ps --top rtp_tb -I "$incdir" "$root/tb/unit/icg_model.sv" "$root/macros/fakeregfile_128x64.sv" '"${files[*]}"' +test={} > "$out/{}.log" 2>&1; echo "  run {} finished"'

# one verdict a run
: > "$out/verdicts.txt"
for run in "${runs[@]}"; do
  if grep -qx "BENCH PASS" "$out/$run.log"; then
    echo "$run PASS" >> "$out/verdicts.txt"
  elif grep -qx "BENCH FAIL" "$out/$run.log"; then
    echo "$run FAIL $(grep -m1 '^ERROR' "$out/$run.log" | cut -c1-120)" >> "$out/verdicts.txt"
  else
    echo "bench_runs: run $run gave no verdict, see $out/$run.log" >&2
    exit 1
  fi
done
