#!/bin/bash
# Workload activity for the IR estimate: the bench's workload run on the RTL
set -euo pipefail

out=${LEX_BUILD:-build/lex_engine}
work=$out/ir_activity
mkdir -p "$work"

# Sources in the order of design.json, the bench's own list
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
verilator --binary --timing --trace-saif --timescale 1ns/1ps --top-module lex_tb \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -Itb -Irtl -j "${LEX_JOBS:-4}" --Mdir "$work/obj" -o bench \
  $sources rtl/sram_models/*.v flow/lex_engine/ir_activity.sv > "$work/build.log" 2>&1

# The first run gives the power window, the second dumps it
"$work/obj/bench" +seed=1 +test=workload +period_ns=1 > "$work/workload.log"
grep -q "^BENCH PASS" "$work/workload.log"
from=$(awk '/^FIGURE power_from_ns/ {print $3}' "$work/workload.log")
to=$(awk '/^FIGURE power_to_ns/ {print $3}' "$work/workload.log")
"$work/obj/bench" +seed=1 +test=workload +period_ns=1 +ir_from_ns="$from" +ir_to_ns="$to" \
  +ir_saif="$work/workload.saif" > "$work/window.log"

python3 flow/lex_engine/ir_activity.py "$work/workload.saif" --log "$work/workload.log" --out "$out/ir_activity.txt"
