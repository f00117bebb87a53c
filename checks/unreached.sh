#!/bin/bash
set -uo pipefail

work=$1
rtl_patch=${2:-}
seeds="1 2 3"
mkdir -p "$work"

# SOURCES
# A patch, if given, is applied to the copy of the RTL that both parts read.
rm -rf "$work/source"
mkdir -p "$work/source"
cp -r rtl "$work/source/"
if [ -n "$rtl_patch" ]; then
  patch -s -d "$work/source" -p1 < "$rtl_patch" || { echo "UNREACHED FAIL $rtl_patch does not apply"; exit 1; }
fi
status=0

# PROOF: THE READ-SHAPE FIFO NEVER FILLS
cp checks/shape_fifo.sby checks/shape_fifo_check.sv checks/sram_free.v "$work/"
(cd "$work" && timeout 1800 sby -f shape_fifo.sby > shape_fifo.log 2>&1)
if grep -q 'DONE (PASS' "$work/shape_fifo.log"; then
  echo "UNREACHED PASS shape_fifo: proved"
else
  echo "UNREACHED FAIL shape_fifo: $(grep -o 'DONE ([A-Z]*' "$work/shape_fifo.log" | tail -1)"
  status=1
fi

# PROBE: NO TAG ALLOCATION MEETS A CANCEL OR RESET CUT OF THAT TAG
CHECKS_BUILD=$work yosys -q -c checks/cell_models.tcl
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module nsb_tb -o bench --Mdir "$work/obj" -j 3 \
  "$work/cell_models.v" tb/models/*.v $(for file in $files; do echo "$work/source/$file"; done) $bench \
  checks/poster_cut_probe.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "UNREACHED FAIL poster_cut: the bench does not build"; exit 1; }
for seed in $seeds; do
  # An entry can carry more plusargs after its test name.
  for run in "${runs[@]}"; do
    name=${run%% *}
    name=${name#+test=}
    log=$work/poster_cut_${name}_$seed.log
    timeout 600 "$work/obj/bench" +verilator+seed+$seed $run +period_ns=1.111 > "$log" 2>&1
    # The probe judges every allocation of a run that reached its end, whatever
    # the bench's own verdict, which is shown beside it.
    probe=$(grep '^POSTER PROBE' "$log" || true)
    verdict=$(grep -o '^BENCH [A-Z]*' "$log" | tail -n 1)
    if grep -q 'poster: allocation' "$log"; then
      echo "UNREACHED FAIL poster_cut: $name seed $seed: $(grep -m1 'poster: allocation' "$log")"
      status=1
    elif [ -z "$probe" ] || [ -z "$verdict" ]; then
      echo "UNREACHED FAIL poster_cut: $name seed $seed did not reach its end"
      status=1
    else
      echo "UNREACHED PASS poster_cut: $name seed $seed: ${probe#POSTER PROBE } ($verdict)"
    fi
  done
done
exit $status
