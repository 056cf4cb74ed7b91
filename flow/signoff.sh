#!/bin/sh
results=$1
build=$2
run=${RUN:-$(git rev-parse --short HEAD)}
make=${MAKE:-make}
summary=""
failed=""

step() {
  name=$1
  shift
  echo "== $name"
  if "$@"; then
    summary="${summary}PASS $name
"
  else
    summary="${summary}FAIL $name
"
    failed="$failed $name"
  fi
}

# a release compares its figures with runs/signoff.csv, which only a run of its own may write
if [ "${SIGNOFF_FLOW:-1}" = 1 ]; then
  step final $make --no-print-directory final
else
  echo "== final skipped: sign-off of the results already in $results"
  summary="${summary}SKIP final (results of an earlier run)
"
fi
step signoff signoff run signoff/irc_combiner.toml -j "${SIGNOFF_JOBS:-14}" --release
step check-floorplan $make --no-print-directory check-floorplan
step xcheck env BUILD="$build/checks" scripts/xcheck.sh
step scan_shift $make --no-print-directory scan-shift

# clock checks on signoff's own parasitics, else on the hand-off extraction
spef=$build/signoff/irc_combiner/parasitics
if [ -f "$spef/ss_100C_1v60.spef" ] && [ -f "$spef/tt_025C_1v80.spef" ] && [ -f "$spef/ff_n40C_1v95.spef" ]; then
  spef="$spef/{corner}.spef"
else
  step spef $make --no-print-directory spef
  spef="$build/handoff/irc_combiner_{corner}.spef"
fi
step clock_report $make --no-print-directory clock-report "CHECK_SPEF=$spef"
step clock_power $make --no-print-directory clock-power "CHECK_SPEF=$spef"
step clock_slew $make --no-print-directory clock-slew "CHECK_SPEF=$spef"
step sram_slew $make --no-print-directory sram-slew "CHECK_SPEF=$spef"
step cell_classes $make --no-print-directory cell-classes
step own-checks-bad-final $make --no-print-directory own-checks-bad-final
step handoff $make --no-print-directory handoff HANDOFF_RUN="$run"
step handoff-lib-bad $make --no-print-directory handoff-lib-bad HANDOFF_RUN="$run"
step handoff-reports-bad $make --no-print-directory handoff-reports-bad HANDOFF_RUN="$run"
step handoff-readback $make --no-print-directory handoff-readback HANDOFF_RUN="$run"

echo
printf "%s" "$summary"
if [ -n "$failed" ]; then
  echo "FAIL signoff:$failed"
  exit 1
fi
echo "PASS signoff: every step"
