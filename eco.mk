# Functional ECOs on the released top. Each ECO is a folder under eco/ whose
# patches apply to a copy of the released RTL, model and testbench under
# build/eco/NAME/src; the released sources stay as they are, so make still
# rebuilds the release from them. The tools behind each step are listed in
# tools/README.rst.

ECO_NAMES := saturate
ECO_BUILD = $(BUILD)/eco/$(1)
ECO_SRC = $(BUILD)/eco/$(1)/src

# The released sources that the patches apply to
ECO_RELEASED := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv))

# The patched copy: made afresh whenever a released source or a patch changes in content
define eco_targets
.PHONY: eco-src-$(1)
eco-src-$(1): $(call ECO_SRC,$(1))/applied

$(call ECO_BUILD,$(1))/src.sha256: FORCE
	$$(call content_hash,$(ECO_RELEASED) $(sort $(wildcard eco/$(1)/*.patch)),)

$(call ECO_SRC,$(1))/applied: $(call ECO_BUILD,$(1))/src.sha256
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@cp -r rtl model tb $$(@D)/
	@for patch in $(sort $(wildcard eco/$(1)/*.patch)); do \
	  echo "patch $$$$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $$(@D) < $$$$patch || exit 1; \
	done
	@cp $$< $$@
endef
$(foreach eco,$(ECO_NAMES),$(eval $(call eco_targets,$(eco))))

# The plan: registers whose next state moved, their cones in the routed release, and the new cones
ECO_CONE_LIBS = $(call top_cell_libs,SS) $(call partition_lib,pipe,SS) $(call partition_lib,ecmp,SS)

define eco_plan_targets
.PHONY: eco-plan-$(1)
eco-plan-$(1): $(call ECO_BUILD,$(1))/usid_top/plan.tcl

$(call ECO_BUILD,$(1))/usid_top/plan.sha256: $(call ECO_BUILD,$(1))/usid_top/synth.v $(TOP_BUILD)/synth.v \
    $(TOP_BUILD)/6_final.v FORCE
	$$(call content_hash,$(call ECO_BUILD,$(1))/usid_top/synth.v $(TOP_BUILD)/synth.v $(TOP_BUILD)/6_final.v \
	    flow/eco/cones.py $(ECO_CONE_LIBS),)

$(call ECO_BUILD,$(1))/usid_top/plan.tcl: $(call ECO_BUILD,$(1))/usid_top/plan.sha256
	@echo "cones usid_top, ECO $(1)"
	@python3 flow/eco/cones.py --liberty $(ECO_CONE_LIBS) --released $(TOP_BUILD)/synth.v \
	    --patched $(call ECO_BUILD,$(1))/usid_top/synth.v --routed $(TOP_BUILD)/6_final.v \
	    --plan $$(@D)/plan.json --tcl $$@.new --report $$(@D)/cones.txt \
	    --frozen $$(@D)/frozen.toml --frozen-start $(TOP_BUILD)/6_final.def > $$(@D)/logs/cones.log 2>&1 \
	    || { cat $$(@D)/logs/cones.log; rm -f $$@.new; exit 1; }
	@cat $$(@D)/cones.txt
	@mv $$@.new $$@
endef
$(foreach eco,$(ECO_NAMES),$(eval $(call eco_plan_targets,$(eco))))

# The committed [frozen] table must be the one that the plan makes
define eco_frozen_targets
.PHONY: eco-frozen-$(1)
eco-frozen-$(1): $(call ECO_BUILD,$(1))/usid_top/plan.tcl
	@if cmp -s eco/$(1)/frozen.toml $(call ECO_BUILD,$(1))/usid_top/frozen.toml; then \
	  echo "eco/$(1)/frozen.toml: equal to the plan's"; \
	else \
	  diff eco/$(1)/frozen.toml $(call ECO_BUILD,$(1))/usid_top/frozen.toml | head -20; \
	  echo "eco/$(1)/frozen.toml differs from the plan's $(call ECO_BUILD,$(1))/usid_top/frozen.toml"; exit 1; \
	fi
endef
$(foreach eco,$(ECO_NAMES),$(eval $(call eco_frozen_targets,$(eco))))

# Checksums of the release's databases and views, and of each ECO's top, for the run record. The
# GDS writer stamps the date into the top's GDS, so its checksum is also given with the dates zeroed.
ECO_RELEASE_FILES := $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.odb \
    $(BUILD)/usid_pipe/route/route.def $(BUILD)/usid_ecmp/route/route.def \
    $(BUILD)/usid_pipe/abstract/abstract.lef $(BUILD)/usid_ecmp/abstract/abstract.lef \
    $(foreach corner,SS TT FF,$(BUILD)/usid_pipe/route/usid_pipe_$(corner).lib $(BUILD)/usid_ecmp/route/usid_ecmp_$(corner).lib)
ECO_RELEASE_GDS := $(TOP_BUILD)/6_final.gds $(PARTITION_GDS)

.PHONY: eco-checksums
eco-checksums:
	@sha256sum $(ECO_RELEASE_FILES) $(foreach eco,$(ECO_NAMES),$(call ECO_BUILD,$(eco))/usid_top/6_final.def)
	@python3 flow/gds_checksum.py $(ECO_RELEASE_GDS) $(foreach eco,$(ECO_NAMES),$(call ECO_BUILD,$(eco))/usid_top/6_final.gds)

# The ECO's bench on the release's RTL, whose saturation run must fail while every other run passes
ECO_RELEASED_BENCH := $(call ECO_BUILD,saturate)/released_bench

.PHONY: eco-bench-released-saturate
eco-bench-released-saturate: eco-src-saturate
	@echo "bench of ECO saturate on the release's RTL"
	@signoff run signoff/usid_top_eco_released_rtl.toml --only design,bench --out $(ECO_RELEASED_BENCH) \
	    > $(call ECO_BUILD,saturate)/released_bench.log 2>&1; \
	grep -h "^SIGNOFF" $(call ECO_BUILD,saturate)/released_bench.log; \
	python3 flow/eco/expect_bench.py $(ECO_RELEASED_BENCH)/report.json --fail test=saturate

# Scan shift simulation and the four-state reset check on the ECO's top and patched RTL
define eco_check_targets
.PHONY: eco-scan-sim-$(1) eco-xprop-$(1)
eco-scan-sim-$(1): $(call ECO_BUILD,$(1))/usid_top/6_final.v route-pipe route-ecmp
	tests/scan/run_scan.py usid_top $(call ECO_BUILD,$(1))/usid_top/6_final.v --pipe $(PIPE_NETLIST) \
	    --ecmp $(ECMP_NETLIST) --out $(call ECO_BUILD,$(1))/scan_sim

eco-xprop-$(1): $(call ECO_SRC,$(1))/applied $(call ECO_BUILD,$(1))/usid_top/6_final.v route-pipe route-ecmp
	tests/xprop/run_xprop.py --rtl $(call ECO_SRC,$(1))/rtl --out $(call ECO_BUILD,$(1))/xprop/rtl
	tests/xprop/run_xprop.py --netlist $(call ECO_BUILD,$(1))/usid_top/6_final.v --pipe $(PIPE_NETLIST) \
	    --ecmp $(ECMP_NETLIST) --out $(call ECO_BUILD,$(1))/xprop/netlist
endef
$(foreach eco,$(ECO_NAMES),$(eval $(call eco_check_targets,$(eco))))

# Hand-off of the block with the ECO's top: the top's files from the ECO's build, its parasitics
# from its own sign-off, and the partitions' as released. eco-handoff-check times its views alone.
eco_handoff_vars = HANDOFF=$(call ECO_BUILD,$(1))/handoff HANDOFF_WORK=$(call ECO_BUILD,$(1))/handoff_work \
    HANDOFF_TOP=$(call ECO_BUILD,$(1))/usid_top HANDOFF_SIGNOFF=$(call ECO_BUILD,$(1))/handoff_signoff \
    HANDOFF_FLAT=$(call ECO_BUILD,$(1))/flat

define eco_handoff_targets
.PHONY: eco-handoff-$(1) eco-handoff-check-$(1)
eco-handoff-$(1): eco-views-$(1)
	@rm -rf $(call ECO_BUILD,$(1))/handoff_signoff
	@mkdir -p $(call ECO_BUILD,$(1))/handoff_signoff
	@ln -s $(abspath $(BUILD)/signoff/usid_pipe) $(call ECO_BUILD,$(1))/handoff_signoff/usid_pipe
	@ln -s $(abspath $(BUILD)/signoff/usid_ecmp) $(call ECO_BUILD,$(1))/handoff_signoff/usid_ecmp
	@ln -s $(abspath $(BUILD)/signoff/usid_top_eco) $(call ECO_BUILD,$(1))/handoff_signoff/usid_top
	$(MAKE) handoff $(call eco_handoff_vars,$(1))

eco-handoff-check-$(1): eco-handoff-$(1)
	$(MAKE) handoff-check $(call eco_handoff_vars,$(1))
endef
$(foreach eco,$(ECO_NAMES),$(eval $(call eco_handoff_targets,$(eco))))
