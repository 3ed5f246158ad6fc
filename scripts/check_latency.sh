#!/bin/sh
# Hypothesis pipeline latency at gate level

netlist=$1
folder=$2
sim=${SIM:-tools/sim.sh}
# the bench's clock period in ns, from the grade's core period in ps
period=$(awk -v ps="${CORE_PERIOD:-678.168}" 'BEGIN { printf "%.6f", ps / 1000 }')
limit=18
mkdir -p "$folder"
if [ ! -r "$netlist" ]; then
  echo "latency: FAIL, $netlist can't be read"
  exit 1
fi
rtl=${RTL_FILES:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')} || exit 1
bench=${BENCH_FILE:-tb/tpmi_sel_tb.sv}
lanes=$(sed -n 's/^ *parameter int LANES = \([0-9]*\).*/\1/p' rtl/tpmi_sel.sv)

# two-state cell models of the netlist's cells
python3 scripts/cell_models.py --two-state --kit "$CELL_KIT" --netlist "$netlist" -o "$folder/cells.v" || exit 1

# pipeline probes, by hierarchy in the RTL and by the netlist's own connections
python3 scripts/pipeline_probes.py --lanes "$lanes" -o "$folder/rtl_probe.sv" ||
  { echo "latency: FAIL, the RTL's pipeline can't be probed"; exit 1; }
python3 scripts/pipeline_probes.py --netlist "$netlist" -o "$folder/gate_probe.sv" ||
  { echo "latency: FAIL, the pipeline can't be probed in $netlist"; exit 1; }

# build both benches
echo "latency: building the RTL bench"
$sim build "$folder/rtl" tpmi_sel_tb $rtl tb/models/*.sv "$bench" "$folder/rtl_probe.sv" \
  > "$folder/rtl_build.log" 2>&1 ||
  { echo "latency: FAIL, the RTL bench does not build (see $folder/rtl_build.log)"; exit 1; }
echo "latency: building the gate-level bench on $netlist"
$sim build "$folder/gate" tpmi_sel_tb rtl/tpmi_pkg.sv "$folder/cells.v" tb/models/fakeram_256x64.sv \
  tb/models/fakeregfile_128x64.sv "$netlist" "$bench" "$folder/gate_probe.sv" \
  > "$folder/gate_build.log" 2>&1 ||
  { echo "latency: FAIL, the gate-level bench does not build (see $folder/gate_build.log)"; exit 1; }

# Run the directed test on both; only its latency lines are judged here, since the whole bench on
# the netlist is sign-off's own gate-level simulation.
for view in rtl gate; do
  echo "latency: running +test=directed on the $view bench"
  start=$(date +%s)
  "$folder/$view/tpmi_sel_tb" +test=directed +period_ns=$period > "$folder/$view.log" 2>&1
  echo "latency: $view run took $(( $(date +%s) - start )) s"
done
status=0

# last beat to res_valid
figure() {
  sed -n 's/.*latency from the last beat to res_valid \([0-9]*\) cycles.*/\1/p' "$1" | head -1
}
rtl_latency=$(figure "$folder/rtl.log")
gate_latency=$(figure "$folder/gate.log")
echo "latency: last beat to res_valid, RTL ${rtl_latency:-none}, netlist ${gate_latency:-none} cycles"
if [ -z "$rtl_latency" ] || [ -z "$gate_latency" ]; then
  echo "latency: FAIL, a run printed no latency (see $folder/rtl.log and $folder/gate.log)"
  status=1
elif [ "$rtl_latency" != "$gate_latency" ]; then
  echo "latency: FAIL, the netlist's latency differs from the RTL's by $((gate_latency - rtl_latency)) cycles"
  status=1
fi

# broadcast register to score write, every lane and every burst of pairs
for view in rtl gate; do
  grep '^PIPELINE' "$folder/$view.log" | sed 's/^PIPELINE //' | sort > "$folder/$view.pipeline"
  sed "s/^/latency: $view /" "$folder/$view.pipeline"
done
pipeline() {
  if [ ! -s "$1" ] || grep -q unmeasured "$1"; then
    return
  fi
  awk '{ for (i = 1; i < NF; i++) if ($(i + 1) == "cycles" && $i + 0 > most) most = $i + 0 } END { print most }' "$1"
}
rtl_pipeline=$(pipeline "$folder/rtl.pipeline")
gate_pipeline=$(pipeline "$folder/gate.pipeline")
echo "latency: broadcast register to score write, RTL ${rtl_pipeline:-unmeasured}, netlist ${gate_pipeline:-unmeasured} cycles, limit $limit"
if [ -z "$rtl_pipeline" ] || [ -z "$gate_pipeline" ]; then
  echo "latency: FAIL, the pipeline could not be measured on every lane (see $folder/rtl.log and $folder/gate.log)"
  status=1
else
  for view in rtl gate; do
    if grep -v 'first pair [0-9]* cycles at word 0,' "$folder/$view.pipeline"; then
      echo "latency: FAIL, a first write in the $view run is not at word 0, so it is not the first pair's"
      status=1
    fi
  done
  if ! cmp -s "$folder/rtl.pipeline" "$folder/gate.pipeline"; then
    echo "latency: FAIL, the netlist's pipeline differs from the RTL's:"
    diff "$folder/rtl.pipeline" "$folder/gate.pipeline" | sed -n 's/^> /latency:   netlist /p'
    status=1
  fi
  for figure in $rtl_pipeline $gate_pipeline; do
    if [ "$figure" -gt $limit ]; then
      echo "latency: FAIL, a pipeline of $figure cycles is over the limit of $limit"
      status=1
    fi
  done
fi

if [ $status -ne 0 ]; then
  exit 1
fi
echo "latency: PASS, the netlist keeps the RTL's pipeline of $gate_pipeline cycles (limit $limit) and its latency"
