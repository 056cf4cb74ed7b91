#!/bin/bash
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/checks}/scan_shift
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
liberty=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
design=${1:-$root/build/flow/results/sky130hd/irc_combiner/base/6_final.odb}

fail() {
  echo "FAIL scan_shift $*"
  exit 1
}

rm -rf "$build"
mkdir -p "$build"
[ -f "$design" ] || fail "$design missing"

# netlist
netlist=$design
if [ "${design##*.}" = odb ]; then
  netlist=$build/netlist.v
  echo "read_db $design
write_verilog $netlist" | timeout 600 openroad -no_init -exit >"$build/write.log" 2>&1
  [ -s "$netlist" ] || fail "write_verilog failed, see $build/write.log"
fi

# chains
plusargs=$(/usr/bin/python3 "$root/scripts/scan_chains.py" "$netlist" "$liberty" 2>"$build/chains.log")
status=$?
cat "$build/chains.log"
message=${plusargs#FAIL scan_chains }
[ $status -eq 0 ] || fail "${message:-scan_chains.py exit $status, see $build/chains.log}"
echo "$plusargs" >"$build/plusargs.txt"

# shift
# flops take the kit's unit delay while clock buffers and gates stay at zero; with zero delay
# a flop on a shallower clock branch updates before its successor samples, and the chain skips a stage
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s irc_scan_shift_tb -o "$build/shift.vvp" \
  "$root/tb/irc_scan_shift_tb.sv" "$netlist" "$root/tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" >"$build/build.log" 2>&1 \
  || fail "iverilog failed, see $build/build.log"
timeout 1200 vvp -n "$build/shift.vvp" $plusargs >"$build/run.log" 2>&1
status=$?
grep -v "^SCAN " "$build/run.log" | grep -v '\$finish' | head -40
result=$(grep "^SCAN " "$build/run.log" | tail -1)
[ $status -eq 0 ] || fail "vvp exit $status, see $build/run.log"
case "$result" in
  "SCAN PASS "*) echo "PASS scan_shift ${result#SCAN PASS }, lengths $(sed -n 's/^chains \([0-9 ]*\),.*/\1/p' "$build/chains.log")" ;;
  "SCAN FAIL "*) fail "${result#SCAN FAIL }" ;;
  *) fail "no result line in $build/run.log" ;;
esac
