#!/bin/bash
set -euo pipefail

netlist=$1
folder=$2
timeout_seconds=${CHECK_TIMEOUT:-1800}
mkdir -p "$folder"
rm -f "$folder"/reset_xstate.vvp "$folder"/*.log
test -s "$netlist"

# Icarus keeps four states but can't compile part selects of the RTL's two-dimensional packed
# arrays, so the synthesized netlist stands in for the RTL.
models=$(checks/cell_models.sh "$folder")
iverilog -g2012 -o "$folder"/reset_xstate.vvp -s reset_xstate_tb \
  checks/reset_xstate_tb.sv "$netlist" sim/fakeregfile_32x46.sv $models 2>&1 \
  | { grep -v "sorry: ifnone with an edge-sensitive path" || true; } | tee "$folder"/reset_xstate_compile.log
test -s "$folder"/reset_xstate.vvp

# Icarus 12 and older leave the delayed signals of the models' timing checks undriven.
if grep -q "delayed signal .* will not be driven" "$folder"/reset_xstate_compile.log; then
  echo "$(iverilog -V 2>&1 | head -n 1) can't run the kit's register models"
  exit 1
fi

options=()
if grep -qE '^\s*output\s.*\brt_flush_cause\b' "$netlist"; then
  options+=(+flush_cause)
fi
timeout "$timeout_seconds" vvp -n "$folder"/reset_xstate.vvp "${options[@]}" 2>&1 | tee "$folder"/reset_xstate.log
grep -q "^PASS" "$folder"/reset_xstate.log
echo "reset_xstate: every control output is known after reset in $netlist"
