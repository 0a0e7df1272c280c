#!/bin/bash
set -euo pipefail

database=$1
folder=$2
timeout_seconds=${CHECK_TIMEOUT:-3600}
mkdir -p "$folder"
rm -f "$folder"/scan.v "$folder"/scan_chains.txt "$folder"/scan_shift.vvp "$folder"/*.log

# chains traced on the database, and its netlist
# A chain that the trace can't follow is still simulated, so that the log shows both views.
traced=0
CHECK_DATABASE=$database CHECK_NETLIST=$folder/scan.v CHECK_CHAINS=$folder/scan_chains.txt \
  timeout "$timeout_seconds" $OPENROAD checks/scan_chains.tcl 2>&1 | tee "$folder"/scan_chains.log || traced=$?
test -s "$folder"/scan.v
test -s "$folder"/scan_chains.txt

models=$(checks/cell_models.sh "$folder")
iverilog -g2012 -o "$folder"/scan_shift.vvp -s scan_shift_tb \
  checks/scan_shift_tb.sv "$folder"/scan.v sim/fakeregfile_32x46.sv $models 2>&1 \
  | { grep -v "sorry: ifnone with an edge-sensitive path" || true; } | tee "$folder"/scan_shift_compile.log
test -s "$folder"/scan_shift.vvp

# Icarus 12 and older leave the delayed signals of the models' timing checks undriven.
if grep -q "delayed signal .* will not be driven" "$folder"/scan_shift_compile.log; then
  echo "$(iverilog -V 2>&1 | head -n 1) can't run the kit's register models"
  exit 1
fi

timeout "$timeout_seconds" vvp -n "$folder"/scan_shift.vvp +chains="$folder"/scan_chains.txt 2>&1 \
  | tee "$folder"/scan_shift.log
grep -q "^PASS" "$folder"/scan_shift.log
if [ "$traced" -ne 0 ]; then
  echo "scan_shift: the chains do not trace on $database"
  exit 1
fi
echo "scan_shift: every chain shifts on $database"
