#!/bin/bash
set -euo pipefail

work=$1
rtl_patch=${2:-}
mkdir -p "$work"

# SOURCES
# A patch, if given, is applied to a copy of the RTL in the work folder.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -n "$rtl_patch" ]; then
  rm -rf "$work/source"
  mkdir -p "$work/source"
  cp -r rtl "$work/source/"
  patch -s -d "$work/source" -p1 < "$rtl_patch" || { echo "RESET X FAIL $rtl_patch does not apply"; exit 1; }
  files=$(for file in $files; do echo "$work/source/$file"; done)
fi

# CELL MODELS
CHECKS_BUILD=$work yosys -q -c checks/cell_models.tcl

# SIMULATION
iverilog -g2005 -o "$work/reset_x.vvp" -s reset_x_tb \
  checks/reset_x_tb.v "$work/cell_models.v" tb/models/*.v $files \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "RESET X FAIL the RTL does not build"; exit 1; }
timeout 600 vvp -n "$work/reset_x.vvp" 2>&1 | tee "$work/reset_x.log"
if grep -q '^RESET X FAIL' "$work/reset_x.log" || ! grep -q '^RESET X PASS' "$work/reset_x.log"; then
  exit 1
fi
