#!/bin/bash
# Four-state reset simulation for tests/xprop/run_xprop.py: OUT_DIR SEED FILE_LIST
set -uo pipefail

out=$1
seed=$2
list=$3

command -v poppy > /dev/null || { echo "run_xprop: poppy is not installed"; exit 127; }
[ -s "$list" ] || { echo "run_xprop: no file list $list"; exit 2; }

timeout "${SIM_TIMEOUT:-1800}" poppy sim -f "$list" --top xprop_tb \
    --timescale 1ns/1ps -nospecify --seed "$seed" \
    --threads 4 --build-threads 4 > "$out/sim.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "run_xprop: poppy timed out after ${SIM_TIMEOUT:-1800} s" | tee -a "$out/sim.log"
elif [ $status -ne 0 ]; then
  echo "run_xprop: poppy exited with $status"
  grep -m 5 -i "error" "$out/sim.log"
fi
exit $status
