#!/bin/bash
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-${BUILD:-$root/build/unit/buffer}}
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
mkdir -p "$build"
verilator --binary --timing --assert -j 8 --x-initial unique --x-assign unique --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top irc_buffer_tb -Mdir "$build/obj" -o irc_buffer_tb \
  "$root/tests/unit/irc_buffer_tb.sv" "$root/rtl/irc_sequencer.sv" "$root/rtl/irc_burst_buffer.sv" \
  "$root/rtl/irc_buffer_pair.sv" "$root/rtl/irc_softbit_out.sv" "$root/rtl/irc_sram.sv" "$sram" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
# the macro model prints every access
"$build/obj/irc_buffer_tb" +case="$root/tests/cases/unit_buffer" +verilator+rand+reset+2 +verilator+seed+${SEED:-7} | grep -v -E ' (Reading|Writing) ' | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"
