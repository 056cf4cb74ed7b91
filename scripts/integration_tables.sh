#!/bin/bash
root=$(cd "$(dirname "$0")/.." && pwd)
database=$1
signoff=$2
clock=$3
layout_run=$4
signoff_run=$5
out=${6:-$root/doc}

fail() {
  echo "FAIL integration_tables $*"
  exit 1
}

[ $# -ge 5 ] || fail "usage: $0 DATABASE.odb SIGNOFF_FOLDER CLOCK_REPORT_FOLDER LAYOUT_RUN SIGNOFF_RUN [OUT_FOLDER]"
for file in "$database" "$signoff/report.json" "$clock/clock_report.tsv"; do
  [ -f "$file" ] || fail "$file missing"
done

# inputs below the checkout
# the generated headers name these paths; symlinks stay unresolved, so that a build folder
# linked in from another disk still reads as build/...
below_root() {
  local path
  path=$(realpath -s -m --relative-to="$root" "$1") || return 1
  case "$path" in
    ..|../*) return 1 ;;
  esac
  echo "$path"
}
relative=$(below_root "$database") || fail "$database is outside $root"
database=$relative
relative=$(below_root "$signoff") || fail "$signoff is outside $root"
signoff=$relative
relative=$(below_root "$clock") || fail "$clock is outside $root"
clock=$relative
mkdir -p "$out"
out=$(readlink -f "$out")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root" || exit 1

# pins, outline and netlist
PIN_DB=$database PIN_OUT=$out PIN_RUN=$layout_run PIN_WORK=$work \
  timeout 900 openroad -no_init -exit -threads 4 scripts/pin_table.tcl >"$work/pins.log" 2>&1
grep -q '^PASS pin_table' "$work/pins.log" || { tail -n 20 "$work/pins.log"; fail "pin table, see above"; }
grep '^PASS pin_table' "$work/pins.log"

# chain lengths
/usr/bin/python3 scripts/scan_chains.py "$work/netlist.v" \
  "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib" >/dev/null 2>"$work/chains.log" \
  || fail "scan_chains.py: $(cat "$work/chains.log")"

# clock pins on sign-off's parasitics, one session a corner
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
  TABLE_DB=$database TABLE_CORNER=$corner TABLE_SPEF=$signoff/parasitics/$corner.spef \
    TABLE_SDC=$root/constraints/irc_combiner.sdc TABLE_OUT=$work/clock_pins_$corner.tsv \
    timeout 1200 openroad -no_init -exit -threads 4 scripts/integration_tables.tcl >"$work/clock_pins_$corner.log" 2>&1
  result=$(grep -E '^(PASS|FAIL) integration_tables' "$work/clock_pins_$corner.log" | tail -1)
  [ "${result%% *}" = PASS ] || { tail -n 20 "$work/clock_pins_$corner.log"; fail "clock pins at $corner: ${result:-no result line}"; }
done

/usr/bin/python3 scripts/integration_tables.py "$signoff" "$clock" "$work" "$layout_run" "$signoff_run" "$out" "$root" || exit 1
