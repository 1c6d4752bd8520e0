#!/bin/bash
# The scan check must fail on a chain with one link cut and on a missing netlist
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-usid_ecmp}
source=${2:-build/$level/place/netlist.v}
dir=build/scan_sim/selftest
status=0
rm -rf "$dir"
mkdir -p "$dir"
[ -f "$source" ] || { echo "selftest: missing $source"; exit 1; }

# One flop's scan input tied low, a thousand flops into the netlist
awk '/\.SI\(_/ && ++count == 1000 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = $0 } { print } END { if (!cut) exit 1 }' \
    "$source" > "$dir/cut.v" || { echo "selftest: no link to cut in $source"; exit 1; }
changed=$(diff "$source" "$dir/cut.v" | grep -c '^>')
[ "$changed" -eq 1 ] || { echo "selftest: $changed lines changed, expected 1"; exit 1; }

python3 tests/scan/run_scan.py "$level" "$dir/cut.v" --out "$dir/cut" --chain-list "build/$level/global/scan_chains.txt" \
    > "$dir/cut.log" 2>&1
rc=$?
broken=$(grep -cE '^ +[0-9]+ clk_\w+( +[0-9]+){3} +none +- +FAIL$' "$dir/cut.log")
if [ $rc -ne 0 ] && [ "$broken" -eq 1 ] && grep -q "^FAIL chain [0-9]*: tied to" "$dir/cut.log"; then
  echo "selftest cut link: caught, $(grep -E 'FAIL chain [0-9]+: (tied|measured)' "$dir/cut.log" | head -2 | tr '\n' ';')"
else
  echo "selftest cut link: NOT caught (exit $rc, $broken chains without a match, $dir/cut.log)"
  status=1
fi

python3 tests/scan/run_scan.py "$level" "$dir/absent.v" --out "$dir/absent" > "$dir/absent.log" 2>&1
rc=$?
if [ $rc -ne 0 ] && grep -q "missing file" "$dir/absent.log"; then
  echo "selftest missing netlist: caught"
else
  echo "selftest missing netlist: NOT caught (exit $rc)"
  status=1
fi
exit $status
