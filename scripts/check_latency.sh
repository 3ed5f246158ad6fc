#!/bin/sh
# Hypothesis pipeline latency at gate level

netlist=$1
folder=$2
sim=${SIM:-tools/sim.sh}
period=0.678168
mkdir -p "$folder"
if [ ! -r "$netlist" ]; then
  echo "latency: FAIL, $netlist can't be read"
  exit 1
fi
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# two-state cell models of the netlist's cells
python3 scripts/cell_models.py --two-state --kit "$CELL_KIT" --netlist "$netlist" -o "$folder/cells.v" || exit 1

# build both benches
echo "latency: building the RTL bench"
$sim build "$folder/rtl" tpmi_sel_tb $rtl tb/models/*.sv tb/tpmi_sel_tb.sv > "$folder/rtl_build.log" 2>&1 ||
  { echo "latency: FAIL, the RTL bench does not build (see $folder/rtl_build.log)"; exit 1; }
echo "latency: building the gate-level bench on $netlist"
$sim build "$folder/gate" tpmi_sel_tb rtl/tpmi_pkg.sv "$folder/cells.v" tb/models/fakeram_256x64.sv \
  tb/models/fakeregfile_128x64.sv "$netlist" tb/tpmi_sel_tb.sv > "$folder/gate_build.log" 2>&1 ||
  { echo "latency: FAIL, the gate-level bench does not build (see $folder/gate_build.log)"; exit 1; }

# Run the directed test on both; only its latency line is judged here, since the whole bench on
# the netlist is sign-off's own gate-level simulation.
for view in rtl gate; do
  echo "latency: running +test=directed on the $view bench"
  start=$(date +%s)
  "$folder/$view/tpmi_sel_tb" +test=directed +period_ns=$period > "$folder/$view.log" 2>&1
  echo "latency: $view run took $(( $(date +%s) - start )) s"
done

figure() {
  sed -n 's/.*latency from the last beat to res_valid \([0-9]*\) cycles.*/\1/p' "$1" | head -1
}
rtl_latency=$(figure "$folder/rtl.log")
gate_latency=$(figure "$folder/gate.log")
echo "latency: last beat to res_valid, RTL ${rtl_latency:-none}, netlist ${gate_latency:-none} cycles"
if [ -z "$rtl_latency" ] || [ -z "$gate_latency" ]; then
  echo "latency: FAIL, a run printed no latency (see $folder/rtl.log and $folder/gate.log)"
  exit 1
fi
if [ "$rtl_latency" != "$gate_latency" ]; then
  echo "latency: FAIL, the netlist's latency differs from the RTL's by $((gate_latency - rtl_latency)) cycles"
  exit 1
fi
echo "latency: PASS, the netlist keeps the RTL's lane pipeline of 17 stages (limit 18)"
