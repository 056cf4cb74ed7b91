#!/bin/bash
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/checks}/xcheck
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
override=$1

fail() {
  echo "FAIL xcheck $*"
  exit 1
}

# sources
rm -rf "$build"
mkdir -p "$build"
[ -f "$root/rtl/irc_combiner.sv" ] || fail "rtl/irc_combiner.sv missing"
[ -f "$root/rtl/irc_rls.sv" ] || [ -f "$override/irc_rls.sv" ] || fail "rtl/irc_rls.sv missing"
if [ -n "$override" ]; then
  [ -d "$override" ] || fail "$override is not a folder"
  sources=("$override"/*.sv)
fi
for file in "$root"/rtl/*.sv; do
  [ -n "$override" ] && [ -f "$override/$(basename "$file")" ] || sources+=("$file")
done

# build
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s irc_xcheck_tb -o "$build/xcheck.vvp" \
  "$root/tb/irc_xcheck_tb.sv" "${sources[@]}" "$root/tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" >"$build/build.log" 2>&1
status=$?
grep -iE ": error|^error" "$build/build.log" | head -5
[ $status -eq 0 ] || fail "iverilog failed, see $build/build.log"

# run
timeout 600 vvp -n "$build/xcheck.vvp" >"$build/run.log" 2>&1
status=$?
grep -v -e "^XCHECK" -e "\$finish called" "$build/run.log" | head -20
result=$(grep "^XCHECK " "$build/run.log" | tail -1)
[ $status -eq 0 ] || fail "vvp exit $status, see $build/run.log"
case "$result" in
  "XCHECK PASS "*) echo "PASS xcheck ${result#XCHECK PASS }" ;;
  "XCHECK FAIL "*) fail "${result#XCHECK FAIL }" ;;
  *) fail "no result line in $build/run.log" ;;
esac
