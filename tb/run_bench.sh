#!/bin/sh
# Bench runs in Verilator
set -e

cd "$(dirname "$0")/.."
build=${BUILD:-build/tb}
period=${PERIOD_NS:-0.678168}
threads=${THREADS:-4}

# sources: the package first, then every other module the top can reach
if [ -z "$FILES" ]; then
  FILES="rtl/tpmi_pkg.sv $(ls rtl/generated/*.sv rtl/*.sv tb/models/*.sv | grep -v tpmi_pkg.sv)"
fi

# unit benches
UNITS=${UNITS:-rotator reciprocal shift_saturate sum_of_squares axil_order}

# runs, one plusargs entry a line
if [ -z "$RUNS" ]; then
  RUNS="+test=directed
+test=random +seed=1
+test=random +seed=2
+test=workload
+test=core_reset
+test=cfg_reset
+test=min_reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3
+test=malformed
+test=backpressure
+test=masks
+test=handover
+test=ties"
fi

# build the top bench, with the lane, buffer, bank copy and SRAM clock assertions bound in, and the unit benches
mkdir -p "$build"
echo "building in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --top-module tpmi_sel_tb --Mdir "$build/top" -o tpmi_sel_tb $FILES \
  tb/tpmi_sel_tb.sv tb/lane_checks.sv tb/buffer_checks.sv tb/pbuf_checks.sv tb/macro_clock_checks.sv tb/column_terms_checks.sv \
  > "$build/build_top.log" 2>&1 || { grep -A4 %Error "$build/build_top.log" | head -40; exit 1; }
for unit in $UNITS; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --top-module "${unit}_tb" --Mdir "$build/$unit" -o "${unit}_tb" $FILES "tb/${unit}_tb.sv" \
    > "$build/build_$unit.log" 2>&1 || { grep -A4 %Error "$build/build_$unit.log" | head -40; exit 1; }
done

# judge a run by its last line of its own, after the simulator's closing report
judge() {
  last=$(grep -v '^- ' "$1" | tail -1)
  [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$1"
}

# run each entry with the clock period last, as sign-off does
status=0
start_all=$(date +%s.%N)
echo "$RUNS" | while read -r args; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  start=$(date +%s.%N)
  "$build/top/tpmi_sel_tb" $args +period_ns=$period > "$build/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if judge "$build/$name.log"; then
    printf '%-60s pass %6.2f s\n' "$name" "$seconds"
  else
    printf '%-60s FAIL %6.2f s  %s\n' "$name" "$seconds" "$build/$name.log"
    touch "$build/failed"
  fi
done
printf 'top bench, all runs %.2f s\n' "$(echo "$(date +%s.%N) - $start_all" | bc)"

for unit in $UNITS; do
  "$build/$unit/${unit}_tb" "+test=$unit" +period_ns=$period > "$build/$unit.log" 2>&1 || true
  if judge "$build/$unit.log"; then echo "$unit pass"; else echo "$unit FAIL  $build/$unit.log"; touch "$build/failed"; fi
done

if [ -e "$build/failed" ]; then
  rm -f "$build/failed"
  exit 1
fi
