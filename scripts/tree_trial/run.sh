#!/bin/bash
# run.sh MODE NAME PLACED [FROM]
#   MODE tree: the tree step's scripts on PLACED (a 3_place.odb and its .sdc beside it),
#   then global route; MODE trim: Q_POST on FROM's q_cts.odb, then global route.
#   Settings come from the environment as in flow/config.mk (CTS_ARGS, RESET_TREE_TCL) and
#   Q_PRE, Q_POST, Q_GRT (lists of scripts). Results go to build/tree_trial/NAME.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
mode=$1
name=$2
placed=$(readlink -f "$3")
work=$root/build/tree_trial/$name
results=$work/results/sky130hd/irc_combiner/base
mkdir -p "$results" "$work/logs/sky130hd/irc_combiner/base"
if [ "$mode" = tree ]; then
  ln -sf "$placed" "$results/3_place.odb"
  script=tree.tcl
else
  ln -sf "$root/build/tree_trial/$4/results/sky130hd/irc_combiner/base/q_cts.odb" "$results/3_place.odb"
  script=trim.tcl
fi
ln -sf "${placed%.odb}.sdc" "$results/3_place.sdc"
cd "$root"
TRIAL_SCRIPTS=$root/scripts/tree_trial timeout 3600 make --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/config.mk" FLOW_HOME="$FLOW_HOME" WORK_HOME="$work" \
  VIEWS_DIR="$root/build/views" NUM_CORES="${TRIAL_CORES:-4}" KLAYOUT_TECH_FILE="$root/build/views/sky130hd.lyt" \
  run RUN_SCRIPT="$root/scripts/tree_trial/$script" RUN_LOG_NAME_STEM=trial
