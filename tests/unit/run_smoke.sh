#!/bin/sh
# Builds and runs the smoke test. Usage: tests/unit/run_smoke.sh [build folder]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-/tmp/top_work/smoke}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")

mkdir -p "$build"
cd "$root"
verilator --binary -j 2 --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MODDUP -Wno-TIMESCALEMOD --Mdir "$build/obj" --top-module int_issue_smoke_tb \
  "$cells" sim/fakeregfile_32x46.sv $files tests/unit/int_issue_smoke_tb.sv > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "SMOKE FAIL: build"; exit 1; }

status=0
timeout 120 "$build/obj/Vint_issue_smoke_tb" > "$build/run.log" 2>&1 || status=$?
cat "$build/run.log"
if [ "$status" -ne 0 ]; then
  echo "SMOKE FAIL: simulator exit status $status"
  exit 1
fi
grep -v '^- ' "$build/run.log" | tail -1 | grep -qx 'SMOKE PASS' || { echo "SMOKE FAIL: no pass line"; exit 1; }
