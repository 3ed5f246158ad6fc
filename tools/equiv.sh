#!/bin/bash
# Equivalence proofs
set -euo pipefail

usage() { echo "usage: tools/equiv.sh rtl NETLIST.v WORK_DIR | gates GOLDEN.v NETLIST.v WORK_DIR" >&2; exit 5; }
kind=${1:-}
case $kind in
  rtl) [ $# -eq 3 ] || usage; golden=""; netlist=$(realpath "$2"); work=$3 ;;
  gates) [ $# -eq 4 ] || usage; golden=$(realpath "$2"); netlist=$(realpath "$3"); work=$4 ;;
  *) usage ;;
esac
root=$(pwd)
# eqcheck refuses paths through symbolic links, and build/ may be one
work=$(realpath -m "$work")
threads=${THREADS:-8}
wall=${EQUIV_WALL:-1800}
rm -rf "$work"
mkdir -p "$work/in" "$work/out"

quoted() { local item out=""; for item in "$@"; do out="$out${out:+, }'$item'"; done; echo "$out"; }
mapping() { local pair out=""; for pair in "$@"; do out="$out${out:+, }${pair%%=*}: ${pair#*=}"; done; echo "$out"; }
against="the RTL"

if [ "$kind" = rtl ]; then
  # synthesize again for the stages, which guide the proof
  echo "equiv: synthesis with stages into $work/in/stages"
  SYNTH_NETLIST="$work/synth.v" SYNTH_REPORT_DIR="$work/out" EQUIV_STAGES="$work/in/stages" \
    gatesyn tools/equiv_synth.tcl > "$work/out/synth.log" 2>&1 || { tail -20 "$work/out/synth.log"; exit 5; }
  if [ -n "${FLOW_NETLIST:-}" ] && [ -f "$FLOW_NETLIST" ]; then
    if cmp -s <(grep -v generated-by "$work/synth.v") <(grep -v generated-by "$FLOW_NETLIST"); then
      echo "equiv: the stages belong to the flow's own netlist $FLOW_NETLIST"
    else
      echo "equiv: note: this synthesis differs from $FLOW_NETLIST, so the stages may guide the proof less"
    fi
  fi

  # write the reference from the RTL
  libs=()
  for lib in $SLOW_LIBS; do libs+=(--lib "$lib"); done
  removals=()
  for port in ${EQUIV_REMOVE_PORTS:-}; do removals+=(--remove-port "$port"); done
  parameters=()
  if [ -n "${LANES:-}" ]; then parameters=(-G "LANES=$LANES"); fi
  echo "equiv: reference from the RTL, without ${EQUIV_REMOVE_PORTS:-no ports}"
  gatesyn ref --top "$DESIGN" "${libs[@]}" -I rtl "${parameters[@]}" "${removals[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" $RTL_FILES > "$work/out/ref.log" 2>&1 \
    || { tail -20 "$work/out/ref.log"; exit 5; }

  # X stays free, so an x that reaches a compared point fails the proof rather than passing
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    echo "equiv: note: the reference holds $(grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | paste -sd ';')"
  fi
else
  against=$(basename "$golden")
  cp "$golden" "$work/in/golden.v"
fi
cp "$netlist" "$work/in/netlist.v"

# fill in the job
sed -e "s|@TOP@|$DESIGN|g" -e "s|@LIBERTY@|$(quoted $SLOW_LIBS)|" \
    -e "s|@CLOCKS@|$(quoted ${EQUIV_CLOCKS:-clk})|" -e "s|@CONSTANTS@|$(mapping ${EQUIV_HOLD:-})|" \
    -e "s|@RESET@|$(mapping ${EQUIV_RESET:-})|" -e "s|@RESET_CYCLES@|${EQUIV_RESET_CYCLES:-4}|" \
    -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" "$root/tools/equiv_$kind.yaml.in" > "$work/job.yaml"

# prove
echo "equiv: eqcheck --config job.yaml in $work, at most $wall s"
cd "$work"
start=$(date +%s)
status=0
eqcheck --config job.yaml > out/eqcheck.out 2>&1 || status=$?
grep -v "is at work" out/eqcheck.out | tail -12
echo "equiv: eqcheck exit $status after $(( $(date +%s) - start )) s"
case $status in
  0) echo "equiv: PASSED, $(basename "$netlist") is equivalent to $against" ;;
  1) echo "equiv: FAILED, not equivalent (see $work/out)" ;;
  2) echo "equiv: FAILED, no answer within the budget (see $work/out)" ;;
  *) echo "equiv: FAILED, the checker refused the job or could not run (see $work/out)" ;;
esac
exit $status
