# Yellowwood-USID: each partition from synthesis to GDS with its views, the
# top on the partitions' views, sign-off, and the project's own checks. The
# tools behind each step are listed in tools/README.rst.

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

# Clock tree, routing with the LEF and Liberty views for the top, GDS and
# the picture of the routed layout
.PHONY: cts-$(1) route-$(1) gds-$(1) signoff-$(1)
cts-$(1): $(BUILD)/usid_$(1)/cts/cts.odb
route-$(1): $(BUILD)/usid_$(1)/route/route.odb $(BUILD)/usid_$(1)/route/views.txt $(BUILD)/usid_$(1)/abstract/abstract.lef
gds-$(1): $(BUILD)/usid_$(1)/gds/usid_$(1).gds $(BUILD)/usid_$(1)/route/route.png

$(BUILD)/usid_$(1)/gds/usid_$(1).gds: $(BUILD)/usid_$(1)/route/route.def flow/gds.py
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "gds usid_$(1)"
	@klayout -zz -r flow/gds.py -rd layout_def=$$< -rd out=$$@ -rd design=usid_$(1) \
	    -rd lyt=$(ASAP7_PLATFORM)/KLayout/asap7.lyt -rd allow_empty='fakeram.*' \
	    -rd lefs="$(call asap7_lefs,usid_$(1))" -rd gds="$(call asap7_gds,usid_$(1))" \
	    > $$(@D)/log.txt 2>&1 || { tail -5 $$(@D)/log.txt; exit 1; }
	@grep -h "^GDS " $$(@D)/log.txt

$(BUILD)/usid_$(1)/route/route.png: $(BUILD)/usid_$(1)/route/route.def flow/picture.tcl
	@echo "picture usid_$(1) routed"
	@QT_QPA_PLATFORM=offscreen DEF=$$< PNG=$$@ RESOLUTION=0.12 MACROS="$(call design_macros,usid_$(1))" \
	    openroad -no_splash -exit flow/picture.tcl > $$(@D)/picture.log 2>&1 || { tail -5 $$(@D)/picture.log; exit 1; }

# Sign-off of the routed partition, one whole run at a time
signoff-$(1): $(BUILD)/usid_$(1)/gds/usid_$(1).gds $(BUILD)/usid_$(1)/route/views.txt
	signoff run signoff/usid_$(1).toml
endef

# Kit views of a level's thresholds and macros, for the GDS
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
vt_tag = $(patsubst %VT,%,$(1))
asap7_lefs = $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(VT_$(1)),$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
    $(foreach macro,$(call design_macros,$(1)),$(ASAP7_PLATFORM)/lef/$(macro).lef)
asap7_gds = $(foreach vt,$(VT_$(1)),$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
$(foreach partition,$(PARTITIONS),$(eval $(call partition_targets,$(partition))))

$(BUILD)/%/place/place.png: $(BUILD)/%/place/place.def flow/picture.tcl
	@echo "picture $*"
	@QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ MACROS="$(call design_macros,$*)" \
	    openroad -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -5 $(@D)/picture.log; exit 1; }

.PHONY: partitions
partitions: place-pipe place-ecmp views-pipe views-ecmp

# ---------------------------------------------------------------------------
# Floorplan and scan targets of the placed levels, and the check's self-test.
# Each damage is written to a copy under build/ and must fail its own item.

TARGET_LEVELS := usid_pipe usid_ecmp usid_top
TARGET_DIR := $(BUILD)/check_targets
TARGET_OPENROAD := TARGET_TOP_BUILD=$(TOP_BUILD) openroad -exit -no_splash -no_init
TARGET_DAMAGES := \
    pipe_die:usid_pipe:utilization_floorplan \
    pipe_halo:usid_pipe:keepout \
    pipe_pin_edge:usid_pipe:pin_sides \
    pipe_pin_layer:usid_pipe:pin_layer \
    pipe_routing:usid_pipe:routing_layer \
    pipe_macro_orient:usid_pipe:macro_orientation \
    pipe_macro_face:usid_pipe:macro_pin_edges \
    pipe_chain_merge:usid_pipe:scan_length \
    pipe_chain_drop:usid_pipe:scan_coverage \
    pipe_slvt:usid_pipe:slvt \
    ecmp_chain_merge:usid_ecmp:scan_chains \
    ecmp_macro_orient:usid_ecmp:macro_orientation \
    top_aspect:usid_top:aspect \
    top_channel:usid_top:channel \
    top_pipe_orient:usid_top:partitions \
    top_scan_domain:usid_top:scan_domains \
    top_reset_in_chain:usid_top:scan_reset_sync \
    pipe_hold_in_chain:usid_pipe:scan_macro_hold \
    top_sync_end:usid_top:scan_sync_ends

.PHONY: check-targets check-targets-selftest

# The spare items read each level's database as the layout flow wrote it:
# the placed one by default, the routed one with TARGET_STAGE=route.
TARGET_STAGE ?= place
ifeq ($(TARGET_STAGE),route)
SPARE_DB_usid_pipe := $(BUILD)/usid_pipe/route/route.odb
SPARE_DB_usid_ecmp := $(BUILD)/usid_ecmp/route/route.odb
SPARE_DB_usid_top := $(TOP_BUILD)/6_final.odb
SPARE_LAYOUTS := route-pipe route-ecmp final-top
else
SPARE_DB_usid_pipe := $(BUILD)/usid_pipe/place/place.odb
SPARE_DB_usid_ecmp := $(BUILD)/usid_ecmp/place/place.odb
SPARE_DB_usid_top := $(TOP_BUILD)/3_place.odb
SPARE_LAYOUTS := place-pipe place-ecmp place-top
endif

check-targets: place-pipe place-ecmp place-top $(SPARE_LAYOUTS)
	@mkdir -p $(TARGET_DIR)
	@status=0; \
	for level in $(TARGET_LEVELS); do \
	  log=$(TARGET_DIR)/$$level.log; \
	  LEVEL=$$level $(TARGET_OPENROAD) flow/check_targets.tcl > $$log 2>&1; rc=$$?; \
	  grep -E "^(TARGET|RESULT) |^  $$level " $$log; \
	  if [ $$rc -ne 0 ] || ! grep -q "^RESULT $$level PASS" $$log; then \
	    echo "check-targets: $$level did not pass (exit $$rc, log $$log)"; status=1; \
	  fi; \
	done; \
	for level in $(TARGET_LEVELS); do \
	  case $$level in usid_pipe) db=$(SPARE_DB_usid_pipe);; usid_ecmp) db=$(SPARE_DB_usid_ecmp);; \
	    *) db=$(SPARE_DB_usid_top);; esac; \
	  log=$(TARGET_DIR)/$${level}_spares.log; \
	  LEVEL=$$level SPARE_DB=$$db SPARE_STAGE=$(TARGET_STAGE) SPARE_TABLE=$(TARGET_DIR)/$${level}_spares_$(TARGET_STAGE).csv \
	      $(LAYOUT_SHELL) flow/check_spares.tcl > $$log 2>&1; rc=$$?; \
	  echo "spares of $$level from $$db"; \
	  grep -E "^(TARGET|RESULT) |^  $$level " $$log; \
	  if [ $$rc -ne 0 ] || ! grep -q "^RESULT $$level PASS" $$log; then \
	    echo "check-targets: spares of $$level did not pass (exit $$rc, log $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# The tables of spare cells in doc/spares, copied from the check's run on
# the routed levels (make TARGET_STAGE=route check-targets)
.PHONY: spare-tables
spare-tables:
	@for level in $(TARGET_LEVELS); do \
	  table=$(TARGET_DIR)/$${level}_spares_route.csv; \
	  test -s $$table || { echo "no $$table: run make TARGET_STAGE=route check-targets"; exit 1; }; \
	  mkdir -p doc/spares; cp $$table doc/spares/$$level.csv; \
	done

# The spare items' self-test: each damage is written to a copy of the
# level's database and must fail its own item
SPARE_DAMAGES := \
    group_removed:usid_pipe:spare_reach_logic \
    output_loaded:usid_pipe:spare_outputs_open \
    input_floating:usid_pipe:spare_inputs_tied \
    unlocked:usid_pipe:spare_lock \
    dont_touch_off:usid_pipe:spare_dont_touch \
    flop_bypassed:usid_pipe:spare_flop_chains \
    group_removed:usid_ecmp:spare_reach_logic \
    output_loaded:usid_top:spare_outputs_open \
    ahb_flops_on_core:usid_top:spare_reach_flop

.PHONY: check-spares-selftest
check-spares-selftest: $(SPARE_LAYOUTS)
	@rm -rf $(TARGET_DIR)/spares_selftest
	@mkdir -p $(TARGET_DIR)/spares_selftest
	@status=0; dir=$(TARGET_DIR)/spares_selftest; \
	for entry in $(SPARE_DAMAGES); do \
	  damage=$${entry%%:*}; rest=$${entry#*:}; level=$${rest%%:*}; item=$${rest#*:}; \
	  case $$level in usid_pipe) db=$(SPARE_DB_usid_pipe);; usid_ecmp) db=$(SPARE_DB_usid_ecmp);; \
	    *) db=$(SPARE_DB_usid_top);; esac; \
	  copy=$$dir/$${damage}_$$level.odb; \
	  if ! LEVEL=$$level DAMAGE=$$damage SPARE_DB=$$db OUT=$$copy $(LAYOUT_SHELL) tests/cases/damage_spares.tcl \
	      > $$dir/$${damage}_$$level.damage.log 2>&1 || [ ! -s $$copy ]; then \
	    echo "selftest $$damage on $$level: no damaged copy written ($$dir/$${damage}_$$level.damage.log)"; status=1; continue; \
	  fi; \
	  log=$$dir/$${damage}_$$level.log; \
	  LEVEL=$$level SPARE_DB=$$copy SPARE_STAGE=$(TARGET_STAGE) $(LAYOUT_SHELL) flow/check_spares.tcl > $$log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -q "^TARGET $$level $$item .* FAIL$$" $$log && grep -q "^RESULT $$level FAIL" $$log; then \
	    echo "selftest $$damage on $$level ($(TARGET_STAGE)): caught by $$item"; \
	  else \
	    echo "selftest $$damage on $$level ($(TARGET_STAGE)): NOT caught by $$item (exit $$rc, log $$log)"; status=1; \
	  fi; \
	  rm -f $$copy; \
	done; \
	exit $$status

check-targets-selftest: place-pipe place-ecmp place-top
	@rm -rf $(TARGET_DIR)/selftest
	@mkdir -p $(TARGET_DIR)/selftest
	@status=0; dir=$(TARGET_DIR)/selftest; \
	for entry in $(TARGET_DAMAGES); do \
	  damage=$${entry%%:*}; rest=$${entry#*:}; level=$${rest%%:*}; item=$${rest#*:}; \
	  if ! LEVEL=$$level DAMAGE=$$damage OUT_DIR=$$dir $(TARGET_OPENROAD) tests/cases/damage_targets.tcl \
	      > $$dir/$$damage.damage.log 2>&1 || [ ! -s $$dir/$$damage.def ]; then \
	    echo "selftest $$damage: no damaged copy written ($$dir/$$damage.damage.log)"; status=1; continue; \
	  fi; \
	  routing=; \
	  if [ -f $$dir/$$damage.place.tcl ]; then routing="flow/global.tcl $$dir/$$damage.place.tcl"; fi; \
	  LEVEL=$$level TARGET_DEF=$$dir/$$damage.def TARGET_ROUTING_SCRIPTS="$$routing" \
	      $(TARGET_OPENROAD) flow/check_targets.tcl > $$dir/$$damage.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && grep -q "^TARGET $$level $$item .* FAIL$$" $$dir/$$damage.log \
	      && grep -q "^RESULT $$level FAIL" $$dir/$$damage.log; then \
	    echo "selftest $$damage: caught by $$item"; \
	  else \
	    echo "selftest $$damage: NOT caught by $$item (exit $$rc, log $$dir/$$damage.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# The pictures in doc/pictures, copied from the routed levels' builds, and
# the spare groups of each routed level highlighted, which takes OpenROAD's
# GUI, drawn offscreen

.PHONY: pictures spare-pictures
SPARE_PICTURES := $(BUILD)/usid_pipe/route/spares.png $(BUILD)/usid_ecmp/route/spares.png $(TOP_BUILD)/spares.png
spare-pictures: $(SPARE_PICTURES)

$(BUILD)/usid_%/route/spares.png: $(BUILD)/usid_%/route/route.def flow/spares_picture.tcl
	@echo "picture usid_$* spares"
	@QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ LEFS="$(call asap7_lefs,usid_$*)" \
	    openroad -no_splash -exit -gui flow/spares_picture.tcl > $(@D)/spares_picture.log 2>&1 \
	    || { tail -5 $(@D)/spares_picture.log; exit 1; }
	@grep -h "^picture:" $(@D)/spares_picture.log

$(TOP_BUILD)/spares.png: $(TOP_BUILD)/6_final.def flow/spares_picture.tcl
	@echo "picture usid_top spares"
	@QT_QPA_PLATFORM=offscreen DEF=$< PNG=$@ LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PARTITION_LEFS)" \
	    openroad -no_splash -exit -gui flow/spares_picture.tcl > $(TOP_BUILD)/logs/spares_picture.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/logs/spares_picture.log; exit 1; }
	@grep -h "^picture:" $(TOP_BUILD)/logs/spares_picture.log

pictures: gds-pipe gds-ecmp picture-top spare-pictures
	cp $(BUILD)/usid_pipe/route/route.png doc/pictures/usid_pipe_route.png
	cp $(BUILD)/usid_ecmp/route/route.png doc/pictures/usid_ecmp_route.png
	cp $(BUILD)/usid_top/6_final.png doc/pictures/usid_top_route.png
	cp $(BUILD)/usid_pipe/route/spares.png doc/pictures/usid_pipe_spares.png
	cp $(BUILD)/usid_ecmp/route/spares.png doc/pictures/usid_ecmp_spares.png
	cp $(TOP_BUILD)/spares.png doc/pictures/usid_top_spares.png

# ---------------------------------------------------------------------------
# Scan shift simulation through every chain of the routed levels, and the
# four-state reset check on the RTL and on the routed top. See
# tests/scan/README.rst and tests/xprop/README.rst.

PIPE_NETLIST := $(BUILD)/usid_pipe/route/netlist.v
ECMP_NETLIST := $(BUILD)/usid_ecmp/route/netlist.v
TOP_NETLIST := $(BUILD)/usid_top/6_final.v

.PHONY: scan-sim xprop scan-sim-selftest xprop-selftest
scan-sim: route-pipe route-ecmp final-top
	tests/scan/run_scan.py usid_pipe $(PIPE_NETLIST)
	tests/scan/run_scan.py usid_ecmp $(ECMP_NETLIST)
	tests/scan/run_scan.py usid_top $(TOP_NETLIST) --pipe $(PIPE_NETLIST) --ecmp $(ECMP_NETLIST)

# Each check must fail on a damaged input: a chain with one link cut, a
# reset removed from the RTL, and missing files
scan-sim-selftest: place-ecmp
	tests/scan/selftest.sh

xprop-selftest:
	tests/xprop/selftest.sh

xprop: route-pipe route-ecmp final-top
	tests/xprop/run_xprop.py
	tests/xprop/run_xprop.py --netlist $(TOP_NETLIST) --pipe $(PIPE_NETLIST) --ecmp $(ECMP_NETLIST)

# The whole sign-off from a clean build: every level to GDS with its views,
# a whole sign-off run of each level, then scan shift simulation, the
# four-state reset check, the floorplan and scan targets and flat timing.
# SIGNOFF_ARGS goes to each sign-off run, for example --release or --record.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	@MAKE="$(MAKE)" SIGNOFF_ARGS="$(SIGNOFF_ARGS)" flow/signoff.sh

# Views, budgets and pin orders handed to chip integration
-include handoff.mk

-include ci.mk
