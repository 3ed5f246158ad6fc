#!/bin/sh
# Utilization over the L-shaped core

stage=$1
folder=$2
mkdir -p "$folder"
def=$folder/$stage.unrouted.def
log=$folder/check_floorplan.log

# The floorplan check owns the figure but walks every wire, which it can't do on a routed layout,
# so it is given the stage's cells and blockages without the signal wires.
echo "utilization: writing the $stage layout without wires"
env CHECK_STAGE="$stage" UNROUTED_DEF="$def" $CHECK_RUN scripts/unrouted_def.tcl > "$folder/unrouted_def.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$def" ]; then
  echo "utilization: FAIL, no unrouted DEF of the $stage stage (see $folder/unrouted_def.log)"
  exit 1
fi
grep "^utilization:" "$folder/unrouted_def.log"

echo "utilization: running the floorplan check on $def"
env CHECK_DEF="$def" $CHECK_RUN scripts/check_floorplan.tcl > "$log" 2>&1
line=$(grep -E "^check: (PASS|FAIL) +utilization " "$log")
if [ -z "$line" ]; then
  echo "utilization: FAIL, no utilization line in $log"
  tail -3 "$log"
  exit 1
fi
echo "utilization: ${line#check: }"
case "$line" in
  "check: PASS"*) echo "utilization: PASS" ;;
  *) echo "utilization: FAIL, the utilization is off its target"; exit 1 ;;
esac
