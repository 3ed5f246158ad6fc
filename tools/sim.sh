#!/bin/sh
# Simulator commands

threads=${SIM_THREADS:-6}
mode=$1
shift
case "$mode" in
  # compile and run at once in four states; exit 1 on $error or a failed assertion
  run)
    exec poppy sim --threads "$threads" --build-threads "$threads" "$@"
    ;;
  # two-state executable FOLDER/TOP, built from Verilator's options
  build)
    folder=$1
    top=$2
    shift 2
    exec poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      --top-module "$top" --Mdir "$folder" -o "$top" "$@"
    ;;
  *)
    echo "sim.sh: give run or build" >&2
    exit 2
    ;;
esac
