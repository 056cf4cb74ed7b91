#!/bin/bash
root=$(cd "$(dirname "$0")/.." && pwd)
run=$1
views=$2
signoff=$3
record=${4:-$root/runs/handoff-readback-$run.rst}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

fail() {
  echo "FAIL handoff_readback $*"
  exit 1
}

[ -n "$run" ] && [ -n "$views" ] && [ -n "$signoff" ] || fail "usage: $0 RUN VIEWS_FOLDER SIGNOFF_FOLDER [RECORD.rst]"
[ -d "$views" ] || fail "$views missing"
[ -f "$signoff/report.json" ] || fail "$signoff/report.json missing"
views=$(realpath -s "$views")
signoff=$(realpath -s "$signoff")
mkdir -p "$(dirname "$record")"
record=$(realpath -s "$record")
work=$views/logs/readback
rm -rf "$work"
mkdir -p "$work"
cd "$root" || exit 1
export READBACK_VIEWS=$views READBACK_WORK=$work
export PLATFORM_TECH_LEF=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
failed=0

# one session for each view or group of views; its last line is its result
session() {
  local label=$1
  shift
  timeout 1800 "$@" >"$work/$label.log" 2>&1
  local status=$?
  local result
  result=$(grep -E '^(PASS|FAIL) handoff_readback' "$work/$label.log" | tail -1)
  if [ $status -ne 0 ] && [ "${result%% *}" != FAIL ]; then
    result="FAIL handoff_readback $label: exit $status, see $work/$label.log"
  fi
  [ -n "$result" ] || result="FAIL handoff_readback $label: no result line, see $work/$label.log"
  echo "$result" | tee -a "$work/results.txt"
  [ "${result%% *}" = PASS ] || failed=$((failed + 1))
}

for file in irc_combiner.gds irc_combiner.lef irc_combiner.v irc_combiner_physical.v logs/source.log \
    $(for corner in $corners; do echo irc_combiner_$corner.lib irc_combiner_$corner.spef irc_combiner_func_$corner.sdc irc_combiner_shift_$corner.sdc; done); do
  [ -f "$views/$file" ] || { echo "FAIL handoff_readback files: $views/$file missing" | tee -a "$work/results.txt"; failed=$((failed + 1)); }
done

session lef openroad -no_init -exit -threads 4 flow/handoff_readback_lef.tcl
size=$(sed -n 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;/\1 \2/p' "$views/irc_combiner.lef")
session gds klayout -b -r scripts/handoff_readback_gds.py -rd gds="$views/irc_combiner.gds" \
  -rd width="${size% *}" -rd height="${size#* }"
READBACK_NETLIST=irc_combiner.v READBACK_SPEFS="" session netlist sta -no_init -exit flow/handoff_readback_netlist.tcl
READBACK_NETLIST=irc_combiner_physical.v READBACK_SPEFS="$(for corner in $corners; do printf '%s ' "$views/irc_combiner_$corner.spef"; done)" \
  session physical sta -no_init -exit flow/handoff_readback_netlist.tcl
for mode in func shift; do
  for corner in $corners; do
    READBACK_MODE=$mode READBACK_CORNER=$corner READBACK_OUT=$work/timing_${mode}_$corner.tsv \
      session timing_${mode}_$corner openroad -no_init -exit -threads 4 flow/handoff_readback.tcl
  done
done

/usr/bin/python3 scripts/handoff_readback.py "$run" "$views" "$signoff" "$work" "$record" || failed=$((failed + 1))
if [ $failed -ne 0 ]; then
  echo "FAIL handoff_readback $failed steps failed, record in $record"
  exit 1
fi
echo "PASS handoff_readback every view read back, record in $record"
