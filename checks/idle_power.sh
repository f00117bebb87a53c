#!/bin/bash
set -euo pipefail

database=$1
netlist=$2
work=$3
wrong_activity=${4:-}
period_ns=1.111

fail() {
  echo "IDLE POWER FAIL $*"
  exit 1
}

for file in "$database" "$netlist"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work"

# GATE-LEVEL BENCH
# The bench runs on the netlist with cells from their Liberty functions.
# Its activity is kept until the netlist or the bench changes, because the
# build takes over half an hour. A case always reuses it.
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
stamp=$work/activity.stamp
fresh=1
for file in "$netlist" $bench_files checks/power_tb.v checks/cell_models.tcl checks/flatten.tcl; do
  [ -f "$stamp" ] && [ "$stamp" -nt "$file" ] || fresh=0
done
if [ -n "$wrong_activity" ] && [ $fresh -eq 0 ]; then
  fail "no current activity in $work for the case"
fi
if [ $fresh -eq 0 ]; then
  rm -f "$stamp"
  CHECKS_BUILD=$work yosys -q -c checks/cell_models.tcl

  # NET NAMES
  # Verilator traces no signal whose name begins with an underscore, which
  # is most of the netlist's nets (_012345_, and the gate copies'
  # _300608__copy_37_gclk), so a run-time copy gives them an n prefix.
  # Instance names stay as they are.
  if grep -qE '^ wire n_[A-Za-z0-9_]+;|[(]n_[A-Za-z0-9_]+[)]' "$netlist"; then
    fail "$netlist already has net names that begin with n_"
  fi
  sed -e 's/(_\([A-Za-z0-9_]*\))/(n_\1)/g' -e 's/^ wire _\([A-Za-z0-9_]*\);$/ wire n_\1;/' "$netlist" > "$work/nsb_named.v"
  if grep -qE '^ wire _|[(]_[A-Za-z0-9_]+[)]' "$work/nsb_named.v"; then
    fail "nets with a leading underscore are left in $work/nsb_named.v"
  fi
  CHECKS_BUILD=$work NETLIST=$work/nsb_named.v yosys -q -c checks/flatten.tcl > "$work/flatten.log" 2>&1 \
    || { tail -5 "$work/flatten.log"; fail "the netlist does not flatten"; }

  # BUILD
  # Only the design's nets are traced, to keep the trace code small. A
  # file-wide tracing_off on the bench would also drop the design below it.
  cat > "$work/trace.vlt" <<'EOF_VLT'
`verilator_config
tracing_off -scope "power_tb*"
tracing_on -scope "power_tb.bench.dut*"
EOF_VLT
  rm -rf "$work/obj"
  # Verilator's DFG pass did not finish on this netlist within 15 minutes,
  # and its trace code compiles in minutes at -O0 but not in 15 at -O1.
  verilator --binary --timing --trace-saif -Wno-fatal -Wno-lint -Wno-style -fno-dfg --timescale 1ns/1ps \
    --top-module power_tb -Mdir "$work/obj" --build-jobs 4 -CFLAGS -O0 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$work/trace.vlt" checks/power_tb.v $bench_files tb/models/*.v "$work/nsb_flat.v" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the bench does not build on the netlist"; }

  # ACTIVITY OF EACH RUN
  # A first run finds the bench's measurement window, and a second one
  # records the activity inside it. The workload run may fail the bench on
  # its figures, which leaves its activity valid, so the bench's verdict is
  # printed and not judged here.
  for run in idle workload; do
    "$work/obj/Vpower_tb" +test=$run +period_ns=$period_ns +window_only > "$work/$run.window.log" 2>&1 || true
    from_ns=$(sed -n 's/^FIGURE window_start_ns //p' "$work/$run.window.log")
    to_ns=$(sed -n 's/^FIGURE window_end_ns //p' "$work/$run.window.log")
    [ -n "$from_ns" ] && [ -n "$to_ns" ] || fail "the $run run printed no window (see $work/$run.window.log)"
    grep -E '^(FIGURE|ERROR|BENCH)' "$work/$run.window.log" | grep -v window_ | sed "s/^/$run run: /" | head -20 || true
    "$work/obj/Vpower_tb" +test=$run +period_ns=$period_ns +from_ns=$from_ns +to_ns=$to_ns \
      +saif=$work/$run.full.saif > "$work/$run.activity.log" 2>&1 || true
    grep -q '^ACTIVITY' "$work/$run.activity.log" || fail "the $run run stopped before its window ended"
    grep -q "^FIGURE window_start_ns $from_ns\$" "$work/$run.activity.log" \
      || fail "the $run run's window moved between the two runs (see $work/$run.activity.log)"
    python3 checks/saif_window.py "$work/$run.full.saif" "$work/$run.net.saif" $((from_ns * 1000)) $((to_ns * 1000))
    rm -f "$work/$run.full.saif"
    echo "$run window: $from_ns to $to_ns ns"
  done
  touch "$stamp"
fi

# ACTIVITY BY PIN
for run in idle workload; do
  python3 checks/saif_pins.py "$work/nsb_named.v" "$work/$run.net.saif" "$work/$run.saif" || fail "no pin activity for the $run run"
done

# POWER OF EACH RUN
runs="idle workload"
[ -n "$wrong_activity" ] && runs=idle
for run in $runs; do
  [ -f "$work/$run.saif" ] || fail "no activity for the $run run in $work"
  POWER_DB=$database SAIF=$work/$run.saif SAIF_SCOPE=power_tb/bench/dut POWER_CASE_TCL=$wrong_activity \
    BUILD_DIR=$work FLOW_DIR=flow THREADS=4 RTL_FILES= FUNC_SDC=constraints/func.sdc \
    openroad -no_init -no_splash -exit checks/power.tcl > "$work/$run.power.log" 2>&1 \
    || { tail -5 "$work/$run.power.log"; fail "no power for the $run run"; }
  grep -E '^(annotated_pins_pct|total_power_mw|macro_power_mw|standard_cell_power_mw|config_ram_power_mw) ' "$work/$run.power.log" \
    | sed "s/^/$run /"
done

# RATIO
idle_mw=$(sed -n 's/^standard_cell_power_mw //p' "$work/idle.power.log")
workload_mw=$(sed -n 's/^standard_cell_power_mw //p' "$work/workload.power.log")
config_mw=$(sed -n 's/^config_ram_power_mw //p' "$work/idle.power.log")
[ -n "$idle_mw" ] && [ -n "$workload_mw" ] && [ -n "$config_mw" ] || fail "a power figure is missing"
python3 - "$idle_mw" "$workload_mw" "$IDLE_POWER_LIMIT_PCT" "$config_mw" <<'EOF'
import sys
idle, workload, limit, config = (float(value) for value in sys.argv[1:])
ratio = 100.0 * idle / workload
print(f"idle_power_ratio_pct {ratio:.2f}")
# The configuration RAM's clock runs while idle; its share is recorded, and
# the target counts standard cells alone.
print(f"idle_config_ram_mw {config:.4f}")
print(f"idle_power_ratio_with_config_ram_pct {100.0 * (idle + config) / workload:.2f}")
if ratio > limit:
    sys.exit(f"IDLE POWER FAIL idle standard-cell power is {ratio:.2f}% of the workload's, over {limit:g}%")
print("IDLE POWER PASS")
EOF
