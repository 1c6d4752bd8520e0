#!/bin/bash
# The reset check must fail on an RTL copy whose sequencer has lost the reset of its request flag
set -uo pipefail
cd "$(dirname "$0")/../.."

dir=build/xprop/selftest
status=0
rm -rf "$dir"
mkdir -p "$dir"
cp -r rtl "$dir/rtl"

sed -i "/^      pending <= 1'b0;$/d" "$dir/rtl/usid_sequencer.sv"
changed=$(diff rtl/usid_sequencer.sv "$dir/rtl/usid_sequencer.sv" | grep -c '^<')
[ "$changed" -eq 1 ] || { echo "selftest: $changed lines removed from usid_sequencer.sv, expected 1"; exit 1; }

python3 tests/xprop/run_xprop.py --rtl "$dir/rtl" --out "$dir/no_reset" > "$dir/no_reset.log" 2>&1
rc=$?
if [ $rc -ne 0 ] && grep -q "^unknown: res[0-3]_valid" "$dir/no_reset.log"; then
  echo "selftest reset removed: caught, $(grep -m 1 '^unknown: res[0-3]_valid' "$dir/no_reset.log")"
else
  echo "selftest reset removed: NOT caught (exit $rc, $dir/no_reset.log)"
  status=1
fi

python3 tests/xprop/run_xprop.py --rtl "$dir/absent" --out "$dir/absent" > "$dir/absent.log" 2>&1
rc=$?
if [ $rc -ne 0 ] && grep -q "missing file" "$dir/absent.log"; then
  echo "selftest missing RTL: caught"
else
  echo "selftest missing RTL: NOT caught (exit $rc)"
  status=1
fi
exit $status
