#!/bin/bash
set -euo pipefail

netlist=$1
chain_list=$2
work=$3

for file in "$netlist" "$chain_list"; do
  [ -f "$file" ] || { echo "SCAN FAIL missing $file"; exit 1; }
done
mkdir -p "$work"

# CELL MODELS AND FLAT NETLIST
CHECKS_BUILD=$work yosys -q -c checks/cell_models.tcl
CHECKS_BUILD=$work NETLIST=$netlist yosys -q -c checks/flatten.tcl > "$work/flatten.log" 2>&1 \
  || { tail -5 "$work/flatten.log"; echo "SCAN FAIL the netlist does not flatten"; exit 1; }

# CHAIN LENGTHS
# The stitcher's list gives each chain's flops in order. Lockup latches,
# if the flow adds any, pass data in the same cycle and add no length.
lengths=$(awk '$1 == "chain" { printf "+length_%d=%d ", $2, $4 }' "$chain_list")
chains=$(wc -w <<< "$lengths")
if [ "$chains" -ne 16 ]; then
  echo "SCAN FAIL $chain_list lists $chains chains, not 16"
  exit 1
fi

# BUILD
# Verilator's DFG pass did not finish on this netlist within 15 minutes,
# so it is switched off.
rm -rf "$work/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -fno-dfg \
  --top-module scan_shift_tb -Mdir "$work/obj" --build-jobs 4 -CFLAGS -O1 \
  checks/scan_shift_tb.v tb/models/*.v "$work/nsb_flat.v" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "SCAN FAIL netlist does not build"; exit 1; }

# SHIFT
"$work/obj/Vscan_shift_tb" $lengths 2>&1 | tee "$work/scan_shift.log"
if grep -q '^SCAN FAIL' "$work/scan_shift.log" || ! grep -q '^SCAN PASS' "$work/scan_shift.log"; then
  exit 1
fi
