#!/bin/sh
# Builds and runs the lane bypass unit test. Usage: tests/unit/run_lane_bypass.sh [build folder]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-/tmp/lane_work/unit}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
cd "$root"
verilator --binary -j 2 --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MODDUP -Wno-TIMESCALEMOD --Mdir "$build/obj" --top-module lane_bypass_tb \
  "$cells" rtl/int_issue_pkg.sv rtl/clock_gate.sv rtl/scoreboard.sv rtl/ready_check.sv rtl/lane.sv \
  tests/unit/lane_bypass_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "LANE BYPASS FAIL: build"; exit 1; }

status=0
timeout 600 "$build/obj/Vlane_bypass_tb" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ]; then
  echo "LANE BYPASS FAIL: simulator exit status $status"
  exit 1
fi
grep -v '^- ' "$build/run.log" | tail -1 | grep -qx 'lane_bypass_tb: PASS' \
  || { echo "LANE BYPASS FAIL: no pass line"; exit 1; }
