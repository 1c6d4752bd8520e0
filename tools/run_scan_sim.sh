#!/bin/bash
# Scan shift simulation for tests/scan/run_scan.py: OUT_DIR LEVEL SEED FILE_LIST
set -uo pipefail

out=$1
level=$2
seed=$3
list=$4

command -v poppy > /dev/null || { echo "run_scan_sim: poppy is not installed"; exit 127; }
[ -s "$list" ] || { echo "run_scan_sim: no file list $list"; exit 2; }
[ -f "$out/chains.svh" ] || { echo "run_scan_sim: no $out/chains.svh"; exit 2; }

# The level runs in two states from a random start, the bench in four
timeout "${SIM_TIMEOUT:-1800}" poppy sim -f "$list" --top scan_shift_tb -I "$out" \
    --timescale 1ns/1ps -nospecify --seed "$seed" \
    --two-state=random:"$seed" --two-state-module "$level" \
    --threads 4 --build-threads 4 > "$out/sim.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "run_scan_sim: poppy timed out after ${SIM_TIMEOUT:-1800} s" | tee -a "$out/sim.log"
elif [ $status -ne 0 ]; then
  echo "run_scan_sim: poppy exited with $status"
  grep -m 5 -i "error" "$out/sim.log"
fi
exit $status
