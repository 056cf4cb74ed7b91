#!/bin/sh
# ECO stage between detailed routing and fill.
#   eco_stage.sh RESULTS new    the router's 5_2_route.odb is saved as eco/routed.odb, unless
#                               the stage has already patched it (eco/done newer than it)
#   eco_stage.sh RESULTS saved  the ECO again from the saved eco/routed.odb (make eco)
# The rest of the command line is the flow's make command, which runs flow/eco_stage.tcl.
set -e
results=$1
mode=$2
shift 2
eco=$results/eco
if [ "$mode" = new ]; then
  if [ -f "$eco/done" ] && [ ! "$results/5_2_route.odb" -nt "$eco/done" ]; then
    echo "eco stage: 5_2_route.odb is already patched"
    exit 0
  fi
  rm -rf "$eco"
  mkdir -p "$eco"
  cp "$results/5_2_route.odb" "$eco/routed.odb"
elif [ "$mode" = saved ]; then
  if [ ! -f "$eco/routed.odb" ]; then
    echo "FAIL eco stage: no saved routed database $eco/routed.odb"
    exit 1
  fi
  find "$eco" -mindepth 1 ! -name routed.odb -exec rm -rf {} +
else
  echo "FAIL eco stage: mode $mode is neither new nor saved"
  exit 1
fi
rm -f "$eco/stage_ok" "$eco/done"
"$@"
if [ ! -f "$eco/stage_ok" ]; then
  echo "FAIL eco stage: flow/eco_stage.tcl did not end (see the log 5_2_eco.log)"
  exit 1
fi
touch "$eco/done"
echo "eco stage: patched database written as 5_2_route.odb"
