#!/usr/bin/env bash
# make signoff: every level to GDS with its views, a whole sign-off run of
# each, then the project's own checks. Runs everything, then fails if anything
# failed; a check whose log or verdict is missing counts as failed.

set -u
cd "$(dirname "$0")/.."

make=${MAKE:-make}
args=${SIGNOFF_ARGS:-}
out=build/signoff_all
rm -rf "$out"
mkdir -p "$out"
: > "$out/status"

# name, then the command; its log is $out/name.log
run() {
  local name=$1
  shift
  local start=$SECONDS
  echo "start $name: $*"
  "$@" > "$out/$name.log" 2>&1
  local rc=$?
  echo "$name $rc $((SECONDS - start))" >> "$out/status"
  echo "end $name: exit $rc after $((SECONDS - start)) s"
  return $rc
}

level_run() {
  run "signoff_$1" signoff run "signoff/$1.toml" -j "$2" $args
}

# Partitions to GDS, with the views and abstracts that the top reads
run layout_partitions $make -j 2 gds-pipe route-pipe gds-ecmp route-ecmp

# Partition sign-off beside the top's layout. The top's sign-off counts
# each partition's power from the partition's own run, so it waits for them.
level_run usid_pipe 4 &
level_run usid_ecmp 4 &
run layout_top $make final-top gds-top views-top picture-top
wait

# The top signed off beside the scan, reset and target checks, the latter
# with the spare cells read from each level's routed database
level_run usid_top 8 &
run scan_sim $make scan-sim
run xprop $make xprop
run check_targets $make TARGET_STAGE=route check-targets check-spares-selftest
wait

# Flat timing reads the parasitics of the sign-off runs
run flat_timing $make flat-timing

# Summary: each level's verdict line and each own check's result
echo
echo "make signoff summary ($(git rev-parse --short HEAD 2>/dev/null || echo 'no commit'))"
failed=0
for level in usid_pipe usid_ecmp usid_top; do
  log=$out/signoff_$level.log
  verdict=$(grep -h "^SIGNOFF " "$log" 2>/dev/null | tail -1)
  case "$verdict" in
    "SIGNOFF PASS "*) ;;
    "") verdict="no verdict line in $log"; failed=1 ;;
    *) failed=1 ;;
  esac
  printf '  %-12s %s\n' "$level" "$verdict"
done
for check in layout_partitions layout_top scan_sim xprop check_targets flat_timing; do
  rc=$(awk -v name=$check '$1 == name { print $2 }' "$out/status")
  if [ "$rc" = "0" ]; then
    result=PASS
  else
    result="FAIL (exit ${rc:-missing}, log $out/$check.log)"
    failed=1
  fi
  printf '  %-18s %s\n' "$check" "$result"
done
grep -h "^flat .*\(PASS\|FAIL\)" "$out/flat_timing.log" 2>/dev/null | sed 's/^/    /'
if [ $failed -ne 0 ]; then
  echo "make signoff: FAIL"
  exit 1
fi
echo "make signoff: PASS"
