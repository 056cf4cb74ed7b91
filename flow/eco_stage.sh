#!/bin/sh
# ECO stage between detailed routing and fill, in rounds of one session each.
#   eco_stage.sh RESULTS new    the router's 5_2_route.odb is saved as eco/routed.odb, unless
#                               the stage has already patched it (eco/done newer than it)
#   eco_stage.sh RESULTS saved  the ECO again from the saved eco/routed.odb (make eco)
# The rest of the command line is the flow's make command, which runs flow/eco_stage.tcl.
# A round that leaves nothing to repair and no clock change ends the stage; ECO_ROUNDS (2)
# bounds the rounds, because a third round stopped in repair_design with RSZ-0074 (r16) and
# in repair_timing with signal 11 (r14c).
set -e
results=$1
mode=$2
shift 2
eco=$results/eco
rounds=${ECO_ROUNDS:-2}
here=$(cd "$(dirname "$0")" && pwd)

# the last round's database becomes 5_2_route.odb
finish() {
  cp "$results/$1" "$results/5_2_route.odb"
  touch "$eco/done"
  echo "eco stage: $1 written as 5_2_route.odb"
}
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
input=eco/routed.odb
parasitics=
round=1
while [ "$round" -le "$rounds" ]; do
  mkdir -p "$eco/round$round"
  ECO_ROUND=$round ECO_ROUNDS=$rounds ECO_INPUT=$input ECO_PARASITICS=$parasitics "$@" RUN_LOG_NAME_STEM=5_2_eco_$round
  if [ ! -f "$eco/round$round/ok" ] || [ ! -f "$eco/round$round/misses" ]; then
    echo "FAIL eco stage: round $round did not end (see the log 5_2_eco_$round.log)"
    exit 1
  fi
  misses=$(cat "$eco/round$round/misses")
  echo "eco stage: round $round leaves (setup, hold, slew, capacitance endpoints) $misses"
  input=eco/round$round/patched.odb
  parasitics=$eco/round$round/after
  if [ "$misses" = "0 0 0 0" ] && [ ! -s "$eco/round$round/clock_changes.txt" ]; then
    break
  fi
  round=$((round + 1))
done
finish "$input"
