#!/bin/sh
# Clock arrival at the partitions' port registers: laypnr sessions for each
# corner (the top on the views, each partition alone at the slew that the top
# gives its pin and with sign-off's own constraints, and the block flat), then
# the comparison. Called by make clock-compare with the paths in the environment.
set -u
out=$COMPARE_DIR
mkdir -p "$out"
platform=$TOP_PLATFORM

session() {
  name=$1
  shift
  env "$@" COMPARE_OUT="$out/$name.tsv" laypnr -exit -no_splash -threads 4 flow/clock_compare.tcl \
      > "$out/$name.log" 2>&1
  rc=$?
  grep -h "^compare " "$out/$name.log"
  if [ $rc -ne 0 ] || ! grep -q "^compare .* PASS$" "$out/$name.log"; then
    echo "clock compare: session $name failed (exit $rc, log $out/$name.log)"
    exit 1
  fi
}

for corner in $COMPARE_CORNERS; do
  eval cells=\"\$COMPARE_CELL_LIBS_$corner\"
  eval views=\"\$COMPARE_VIEWS_$corner\"

  session "top_$corner" COMPARE_SESSION=top COMPARE_CORNER=$corner COMPARE_TOP=usid_top \
      COMPARE_LIBS="$cells $views" COMPARE_NETLISTS="$TOP_BUILD/6_final.v" COMPARE_SDC="$TOP_SDC" \
      COMPARE_SPEFS="- $COMPARE_SPEF_TOP/$corner.spef"

  session "flat_$corner" COMPARE_SESSION=flat COMPARE_CORNER=$corner COMPARE_TOP=usid_top \
      COMPARE_LIBS="$cells $COMPARE_MACRO_LIBS" \
      COMPARE_NETLISTS="$TOP_BUILD/6_final.v $PIPE_ROUTE/netlist.v $ECMP_ROUTE/netlist.v" \
      COMPARE_SDC="$TOP_SDC" \
      COMPARE_SPEFS="- $COMPARE_SPEF_TOP/$corner.spef u_pipe0 $COMPARE_SPEF_PIPE/$corner.spef u_pipe1 $COMPARE_SPEF_PIPE/$corner.spef u_pipe2 $COMPARE_SPEF_PIPE/$corner.spef u_pipe3 $COMPARE_SPEF_PIPE/$corner.spef u_ecmp $COMPARE_SPEF_ECMP/$corner.spef"

  for level in pipe ecmp; do
    eval spef=\"\$COMPARE_SPEF_$(echo $level | tr a-z A-Z)/$corner.spef\"
    eval route=\"\$$(echo $level | tr a-z A-Z)_ROUTE\"
    macro=$platform/lib/NLDM/fakeram7_256x34.lib
    [ $level = ecmp ] && macro=$platform/lib/NLDM/fakeram7_256x32.lib
    session "alone_usid_${level}_signoff_$corner" COMPARE_SESSION=alone COMPARE_CORNER=$corner \
        COMPARE_TOP=usid_$level COMPARE_LIBS="$cells $macro" COMPARE_NETLISTS="$route/netlist.v" \
        COMPARE_SDC=constraints/usid_$level.sdc COMPARE_SPEFS="- $spef"
    instances=u_ecmp
    [ $level = pipe ] && instances="u_pipe0 u_pipe1 u_pipe2 u_pipe3"
    for instance in $instances; do
      slew=$(awk -F'\t' -v name=$instance '$1 == "pin" && $2 == name { print $6 }' "$out/top_$corner.tsv")
      if [ -z "$slew" ]; then
        echo "clock compare: no slew at $instance/clk_core in $out/top_$corner.tsv"
        exit 1
      fi
      session "alone_${instance}_$corner" COMPARE_SESSION=alone COMPARE_CORNER=$corner COMPARE_TOP=usid_$level \
          COMPARE_LIBS="$cells $macro" COMPARE_NETLISTS="$route/netlist.v" COMPARE_SDC=constraints/usid_$level.sdc \
          COMPARE_SPEFS="- $spef" COMPARE_CLOCK_SLEW=$slew
    done
  done
done

python3 flow/clock_compare.py --sessions "$out" --views "$COMPARE_VIEW_DIR" --corners $COMPARE_CORNERS \
    --registers "$out/registers.tsv" > "$out/report.txt" || { cat "$out/report.txt"; exit 1; }
cat "$out/report.txt"
