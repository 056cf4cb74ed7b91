#!/bin/bash
root=$(cd "$(dirname "$0")/.." && pwd)
database=$1
out=$2
spef=$3

if [ -z "$database" ] || [ -z "$out" ]; then
  echo "FAIL clock_report usage: $0 DATABASE.odb OUT_FOLDER [SPEF, {corner} for the corner name]"
  exit 1
fi
mkdir -p "$out"
database=$(readlink -f "$database")
out=$(readlink -f "$out")
cd "$root" || exit 1
rm -f "$out"/*.tsv "$out"/*.log
failed=0
sessions=0
printf "mode\tcorner\titem\tclock\tsinks\tcount\tmin_ns\tmean_ns\tmax_ns\tskew_ns\n" >"$out/clock_report.tsv"

# one session for each mode and corner; CLOCK_MODES="name:file.sdc ..." replaces the modes
for mode in ${CLOCK_MODES:-func:constraints/irc_combiner.sdc shift:constraints/irc_combiner_shift.sdc}; do
  sdc=${mode#*:}
  [ "${sdc#/}" != "$sdc" ] || sdc=$root/$sdc
  for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    sessions=$((sessions + 1))
    log=$out/${mode%%:*}_$corner.log
    CLOCK_DB=$database CLOCK_SDC=$sdc CLOCK_MODE=${mode%%:*} CLOCK_CORNER=$corner \
      CLOCK_OUT=$out CLOCK_SPEF=${spef//\{corner\}/$corner} \
      timeout 1200 openroad -no_init -exit -threads 4 "$root/scripts/clock_report.tcl" >"$log" 2>&1
    status=$?
    sed -n "/^${mode%%:*} $corner, /,\$p" "$log" | grep -v -e "^PASS" -e "^FAIL"
    result=$(grep -E "^(PASS|FAIL) clock_report" "$log" | tail -1)
    if [ $status -ne 0 ] && [ -z "$result" ]; then
      result="FAIL clock_report ${mode%%:*} $corner: openroad exit $status, see $log"
    fi
    if [ $status -ne 0 ] && [ "${result%% *}" = PASS ]; then
      result="FAIL clock_report ${mode%%:*} $corner: openroad exit $status after the report, see $log"
    fi
    [ -n "$result" ] || result="FAIL clock_report ${mode%%:*} $corner: no result line, see $log"
    echo "$result"
    echo
    [ "${result%% *}" = PASS ] || failed=$((failed + 1))
    if [ -f "$out/${mode%%:*}_$corner.tsv" ]; then
      tail -n +2 "$out/${mode%%:*}_$corner.tsv" | sed "s/^/${mode%%:*}\t$corner\t/" >>"$out/clock_report.tsv"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL clock_report $failed of $sessions mode and corner sessions failed"
  exit 1
fi
echo "PASS clock_report $sessions mode and corner sessions, table in $out/clock_report.tsv"
