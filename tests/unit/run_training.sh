#!/bin/sh
# usage: tests/unit/run_training.sh [BUILD_DIR]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit_training}
mkdir -p "$build"
status=0
for unit in training st_filter; do
  verilator --binary --timing --assert -j 8 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    --top-module irc_${unit}_tb -Mdir "$build/obj_$unit" -o irc_${unit}_tb \
    "$root/tests/unit/irc_${unit}_tb.sv" "$root/rtl/irc_$unit.sv" >"$build/build_$unit.log" 2>&1 || {
    tail -40 "$build/build_$unit.log"
    exit 1
  }
done
"$build/obj_training/irc_training_tb" +verilator+rand+reset+2 +vectors="$root/tests/cases/unit_training/vectors.txt" | tee "$build/run_training.log"
"$build/obj_st_filter/irc_st_filter_tb" +verilator+rand+reset+2 +vectors="$root/tests/cases/unit_filter/vectors.txt" | tee "$build/run_st_filter.log"
grep -q '^PASS' "$build/run_training.log" || status=1
grep -q '^PASS' "$build/run_st_filter.log" || status=1
exit $status
