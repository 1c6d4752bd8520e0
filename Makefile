# Yellowwood-USID partitions: synthesis to placement, equivalence and early
# sign-off. The tools behind each step are listed in tools/README.rst.

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build
PARTITIONS := pipe ecmp

# RTL and macros of each level, as its design file lists them
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
design_macros = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["macros"]))')
RTL_usid_pipe := $(call design_files,usid_pipe)
RTL_usid_ecmp := $(call design_files,usid_ecmp)
$(if $(RTL_usid_pipe),,$(error designs/usid_pipe.json lists no RTL))
$(if $(RTL_usid_ecmp),,$(error designs/usid_ecmp.json lists no RTL))

# Threshold flavours for each level
VT_usid_pipe := RVT LVT
VT_usid_ecmp := RVT LVT

# Scripts that every layout stage sources
FLOW_SHARED = flow/common.tcl flow/$(1).tcl constraints/$(1).sdc

# A stage is redone only when the content of its inputs changes: its hash
# file is rewritten only then, and the stage's outputs depend on that file.
# Arguments: input files, then words such as settings and tool versions.
define content_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) || echo missing; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Checkpoints and hashes are kept, though only other stages name them
.SECONDARY:

include tools/flow.mk
-include tools/top.mk

define partition_targets
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) global-$(1) place-$(1) views-$(1) early-$(1) ci-$(1)
synth-$(1): $(BUILD)/usid_$(1)/synth/netlist.v
floorplan-$(1): $(BUILD)/usid_$(1)/floorplan/floorplan.odb
pdn-$(1): $(BUILD)/usid_$(1)/pdn/pdn.odb
scan-$(1): $(BUILD)/usid_$(1)/scan/scan.odb
global-$(1): $(BUILD)/usid_$(1)/global/global.odb
place-$(1): $(BUILD)/usid_$(1)/place/place.odb
views-$(1): $(BUILD)/usid_$(1)/place/abstract_slow.lib
ci-$(1): $(BUILD)/usid_$(1)/global/checks.pass

# Early sign-off of the placed layout: constraints, exceptions and taps
early-$(1): $(BUILD)/usid_$(1)/place/place.def
	signoff run signoff/usid_$(1).toml --early $$<

# Picture of the placement
.PHONY: picture-$(1)
picture-$(1): $(BUILD)/usid_$(1)/place/place.png
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_targets,$(partition))))

$(BUILD)/%/place/place.png: $(BUILD)/%/place/place.def flow/picture.tcl
	@echo "picture $*"
	@QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ MACROS="$(call design_macros,$*)" \
	    openroad -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

.PHONY: partitions
partitions: place-pipe place-ecmp views-pipe views-ecmp
