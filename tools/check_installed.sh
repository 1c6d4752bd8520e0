#!/bin/bash
# The team's synthesis, layout, simulation and equivalence tools come with
# the machine image; CI stops at once when one is missing
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "CI: $tool is not installed"
    status=1
  fi
done
exit $status
