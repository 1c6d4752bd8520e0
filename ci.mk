# Checks run on every landing: the function checks of the top with
# coverage and mutants, the pipe's flow through
# global placement with its checks and the equivalence of its last netlist,
# early sign-off of every placed level, and the floorplan, scan and spare
# targets on the placed levels with the self-tests of the project's own checks. The routed levels'
# checks are in make signoff.

.PHONY: ci ci-function ci-top early-top

# The top is placed on the partitions' placement views, in a folder of its
# own, so that CI routes nothing
CI_TOP := TOP_BUILD=build/usid_top_placed PARTITION_STAGE=place

ci: ci-function ci-pipe equiv-global-pipe early-pipe early-ecmp ci-top scan-sim-selftest xprop-selftest

ci-function:
	signoff run signoff/usid_top.toml --only lock,design,bench,coverage,mutants

ci-top: place-pipe place-ecmp views-pipe views-ecmp
	$(MAKE) $(CI_TOP) early-top check-targets check-targets-selftest check-spares-selftest

early-top: place-top
	signoff run signoff/usid_top.toml --early $(TOP_BUILD)/3_place.def
