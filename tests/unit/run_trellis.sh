#!/bin/bash
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-${BUILD:-$root/build/unit/trellis}}
mkdir -p "$build"
verilator --binary --timing --assert -j 8 --x-initial unique --x-assign unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top irc_trellis_tb -Mdir "$build/obj" -o irc_trellis_tb \
  "$root/tests/unit/irc_trellis_tb.sv" "$root/rtl/irc_trellis.sv" "$root/rtl/irc_regenerator.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
"$build/obj/irc_trellis_tb" +cases="$root/tests/cases/unit_trellis" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} | tee "$build/run.log"
grep -q '^1 passed, 0 failed' "$build/run.log"
