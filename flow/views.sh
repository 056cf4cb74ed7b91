#!/bin/sh
set -e

sram=sky130_sram_1kbyte_1rw1r_32x256_8
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
out=$1
mkdir -p "$out"

# the 0.04 ns pin limit is below any cell's output slew, so the sdc's design limit holds these pins instead
sed '/max_transition *: *0\.04 *;/d' "$kit/lib/${sram}_TT_1p8V_25C.lib" >"$out/$sram.lib"

# the kit's abstract has no antenna data; a gate area on every input lets the router protect its nets
sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' \
    -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' \
    "$kit/lef/$sram.lef" >"$out/$sram.lef"
