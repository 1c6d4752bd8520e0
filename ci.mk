# Checks run on every landing: the function checks of the top with
# coverage, the pipe's flow through global placement with its checks and the
# equivalence of its last netlist, early sign-off of every placed level, the
# floorplan and scan targets, and on the routed levels the scan shift
# simulation and the four-state reset check, each check with its self-test

.PHONY: ci ci-function early-top

ci: ci-function ci-pipe equiv-global-pipe early-pipe early-ecmp early-top check-targets check-targets-selftest \
    scan-sim scan-sim-selftest xprop xprop-selftest

ci-function:
	signoff run signoff/usid_top.toml --only lock,design,bench,coverage,mutants

# The top is placed on the routed partitions' views, so CI routes them first
early-top: route-pipe route-ecmp place-top
	signoff run signoff/usid_top.toml --early $(BUILD)/usid_top/3_place.def
