# usid_top: synthesis with gatesyn, layout and flat timing with laypnr

TOP_BUILD := build/usid_top
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_VT ?= RVT LVT
TOP_SDC := constraints/usid_top.sdc
TOP_PACKAGES := rtl/usid_pkg.sv rtl/usid_top_pkg.sv
TOP_RTL := $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(sort $(wildcard rtl/usid_*.sv)))

# Routed partition views, each Liberty written in a session of its own corner
PIPE_ROUTE := build/usid_pipe/route
ECMP_ROUTE := build/usid_ecmp/route
PIPE_LEF ?= build/usid_pipe/abstract/abstract.lef
ECMP_LEF ?= build/usid_ecmp/abstract/abstract.lef
partition_lib = build/usid_$(1)/route/usid_$(1)_$(2).lib

# CI places the top on the partitions' placement views, in a build folder of its own
PARTITION_STAGE ?= route
ifeq ($(PARTITION_STAGE),place)
PIPE_LEF := build/usid_pipe/place/abstract.lef
ECMP_LEF := build/usid_ecmp/place/abstract.lef
placement_corner = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
partition_lib = build/usid_$(1)/place/abstract_$(call placement_corner,$(2)).lib
build/usid_%/place/abstract_typical.lib build/usid_%/place/abstract_fast.lib: build/usid_%/place/abstract_slow.lib ;
endif
PARTITION_GDS := build/usid_pipe/gds/usid_pipe.gds build/usid_ecmp/gds/usid_ecmp.gds

# Copies under the partitions' own names: two LEFs that share a file name clash as libraries
TOP_VIEWS := $(TOP_BUILD)/views
TOP_PARTITION_LEFS := $(TOP_VIEWS)/usid_pipe.lef $(TOP_VIEWS)/usid_ecmp.lef

TOP_VT_TAG = $(patsubst %VT,%,$(1))
top_cell_libs = $(foreach vt,$(TOP_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
    $(firstword $(sort $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
top_libs = $(call top_cell_libs,$(1)) $(call partition_lib,pipe,$(1)) $(call partition_lib,ecmp,$(1))
TOP_CELL_LEFS := $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(call TOP_VT_TAG,$(vt))_1x_220121a.lef)
TOP_CELL_GDS := $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(call TOP_VT_TAG,$(vt))_220121a.gds)
TOP_TECH_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
TOP_DONT_USE := *DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*
TOP_PARTITION_LIBS := $(foreach corner,SS TT FF,$(call partition_lib,pipe,$(corner)) $(call partition_lib,ecmp,$(corner)))

# Placement repairs at SS; the tree and routing repair at SS and FF in one session
TOP_PNR_ENV = TOP_BUILD=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) TOP_SDC=$(TOP_SDC) \
    TOP_NETLIST=$(TOP_BUILD)/synth.v \
    TOP_LIBS_SS="$(call top_libs,SS)" TOP_LIBS_FF="$(call top_libs,FF)" \
    TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PARTITION_LEFS)" \
    TOP_DONT_USE="$(TOP_DONT_USE)" LAYOUT_HOOKS=tools/top_hooks.tcl
TOP_LAYPNR = $(TOP_PNR_ENV) laypnr -exit -no_splash -threads 4

# One stage, its log under logs/. A failed stage leaves no checkpoint, though the final stage's DEF
# and reports stay for a look at what failed.
define top_stage
	@mkdir -p $(TOP_BUILD)/logs
	@rm -f $@
	@echo "laypnr usid_top $(1)"
	@TOP_CORNERS="$(2)" $(TOP_LAYPNR) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(basename $(@F)).log 2>&1 \
	    || { grep -h "FLOW-FAIL" $(TOP_BUILD)/logs/$(basename $(@F)).log || tail -20 $(TOP_BUILD)/logs/$(basename $(@F)).log; \
	         rm -f $@; exit 1; }
	@grep -h "^$(1):" $(TOP_BUILD)/logs/$(basename $(@F)).log || true
endef

.PHONY: synth-top floorplan-top pdn-top place-top cts-top route-top final-top gds-top picture-top views-top \
    signoff-top flat-timing clean-top

synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
pdn-top: $(TOP_BUILD)/2_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb
cts-top: $(TOP_BUILD)/4_cts.odb
route-top: $(TOP_BUILD)/5_route.odb
final-top: $(TOP_BUILD)/6_final.odb
gds-top: $(TOP_BUILD)/6_final.gds
views-top: $(TOP_BUILD)/handoff/views.txt
picture-top: $(TOP_BUILD)/6_final.png

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/top.mk
	mkdir -p $(TOP_BUILD)/synth $(TOP_BUILD)/logs
	gatesyn tools/synth.tcl usid_top $(TOP_BUILD)/synth $(TOP_SDC) "$(TOP_VT)" \
	    -blackbox usid_pipe -blackbox usid_ecmp $(TOP_RTL) > $(TOP_BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	grep -h "FLOW-040" $(TOP_BUILD)/logs/synth.log
	cp $(TOP_BUILD)/synth/netlist.v $@

$(TOP_VIEWS)/usid_pipe.lef: $(PIPE_LEF)
	mkdir -p $(TOP_VIEWS)
	cp $< $@

$(TOP_VIEWS)/usid_ecmp.lef: $(ECMP_LEF)
	mkdir -p $(TOP_VIEWS)
	cp $< $@

TOP_SHARED := flow/top/load.tcl tools/top_hooks.tcl $(TOP_SDC)
TOP_CLOCK := flow/top/clock.tcl

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/scan.tcl $(TOP_SHARED) \
    $(TOP_PARTITION_LEFS) $(TOP_PARTITION_LIBS)
	$(call top_stage,floorplan,SS)

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/1_floorplan.odb flow/top/pdn.tcl $(TOP_SHARED)
	$(call top_stage,pdn,SS)

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_pdn.odb flow/top/place.tcl flow/top/scan.tcl flow/spares.tcl $(TOP_SHARED)
	$(call top_stage,place,SS)

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb flow/top/cts.tcl $(TOP_CLOCK) $(TOP_SHARED)
	$(call top_stage,cts,SS FF)

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/4_cts.odb flow/top/route.tcl $(TOP_CLOCK) flow/rcx.tcl $(TOP_SHARED)
	$(call top_stage,route,SS FF)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/5_route.odb flow/top/finish.tcl $(TOP_CLOCK) flow/rcx.tcl $(TOP_SHARED)
	$(call top_stage,finish,SS FF)

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb ;

# Views of the block for chip integration: its abstract, and a Liberty view for each corner, each
# written in a session that has only that corner loaded
TOP_HANDOFF_LIBS := $(foreach corner,SS TT FF,$(TOP_BUILD)/handoff/usid_top_$(corner).lib)

$(TOP_BUILD)/handoff/views.txt: $(TOP_BUILD)/6_final.odb flow/top/views.tcl $(TOP_SHARED)
	@mkdir -p $(TOP_BUILD)/handoff
	@rm -f $@ $(TOP_HANDOFF_LIBS)
	@for corner in SS TT FF; do \
	  echo "laypnr usid_top views $$corner"; \
	  TOP_CORNERS=$$corner TOP_LIBS_TT="$(call top_libs,TT)" $(TOP_LAYPNR) flow/top/views.tcl \
	      > $(TOP_BUILD)/logs/views_$$corner.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	@ls $(TOP_HANDOFF_LIBS) $(TOP_BUILD)/handoff/usid_top.lef > $@

# GDS: the kit's cells and the partitions' own GDS, streamed by KLayout with the platform's layer map.
# The partitions' GDS are read as they stand: as prerequisites they would pull in the partitions' flow.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def flow/top/gds.py
	@rm -f $@
	@for gds in $(PARTITION_GDS); do test -s $$gds || { echo "missing $$gds"; exit 1; }; done
	@echo "klayout usid_top gds"
	@klayout -zz -r flow/top/gds.py -rd layout_def=$< -rd out=$@ -rd design=usid_top \
	    -rd lyt=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(abspath $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PARTITION_LEFS))" \
	    -rd gds="$(PARTITION_GDS) $(TOP_CELL_GDS)" > $(TOP_BUILD)/logs/gds.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@grep -h "^GDS " $(TOP_BUILD)/logs/gds.log

# Picture of the routed top, drawn by OpenROAD
$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.def flow/top/picture.tcl
	@echo "openroad usid_top picture"
	@QT_QPA_PLATFORM=offscreen TOP_DEF=$< TOP_PNG=$@ TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PARTITION_LEFS)" \
	    openroad -no_splash -exit flow/top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1 \
	    || { tail -5 $(TOP_BUILD)/logs/picture.log; exit 1; }

# Sign-off of the routed top, one whole run at a time on the machine
signoff-top: $(TOP_BUILD)/6_final.gds
	signoff run signoff/usid_top.toml

# Flat timing of the whole block: each level's routed netlist and parasitics, one session a corner
FLAT_DIR := $(TOP_BUILD)/flat
FLAT_SPEF_PIPE ?= build/signoff/usid_pipe/parasitics
FLAT_SPEF_ECMP ?= build/signoff/usid_ecmp/parasitics
FLAT_SPEF_TOP ?= build/signoff/usid_top/parasitics

flat-timing: $(TOP_BUILD)/6_final.v
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for corner in SS FF; do \
	  echo "laypnr flat timing $$corner"; \
	  FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_DIR) PLATFORM_DIR=$(TOP_PLATFORM) \
	      FLAT_LIBS_SS="$(call top_cell_libs,SS)" FLAT_LIBS_FF="$(call top_cell_libs,FF)" \
	      FLAT_MACRO_LIBS="$(TOP_PLATFORM)/lib/NLDM/fakeram7_256x34.lib $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x32.lib" \
	      FLAT_NETLISTS="$(TOP_BUILD)/6_final.v $(PIPE_ROUTE)/netlist.v $(ECMP_ROUTE)/netlist.v" \
	      FLAT_SPEF_TOP=$(FLAT_SPEF_TOP)/$$corner.spef \
	      FLAT_SPEF_PIPE=$(FLAT_SPEF_PIPE)/$$corner.spef FLAT_SPEF_ECMP=$(FLAT_SPEF_ECMP)/$$corner.spef \
	      TOP_SDC=$(TOP_SDC) \
	      laypnr -exit -no_splash -threads 4 flow/flat_timing.tcl > $(FLAT_DIR)/$$corner.log 2>&1; rc=$$?; \
	  grep -h "^flat" $(FLAT_DIR)/$$corner.log; \
	  if [ $$rc -ne 0 ] || ! grep -q "^flat $$corner PASS" $(FLAT_DIR)/$$corner.log; then \
	    echo "flat timing $$corner did not pass (exit $$rc, log $(FLAT_DIR)/$$corner.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

clean-top:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_VIEWS) $(FLAT_DIR) \
	    $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/*.gds $(TOP_BUILD)/*.png $(TOP_BUILD)/*.v $(TOP_BUILD)/*.spef

# Clock arrival at the partitions' port registers, alone, on the views and flat, each corner in a session of its own
.PHONY: clock-compare
COMPARE_SPEF_PIPE ?= $(FLAT_SPEF_PIPE)
COMPARE_SPEF_ECMP ?= $(FLAT_SPEF_ECMP)
COMPARE_SPEF_TOP ?= $(FLAT_SPEF_TOP)

clock-compare: $(TOP_BUILD)/6_final.v
	@COMPARE_DIR=$(TOP_BUILD)/compare COMPARE_CORNERS="SS TT FF" TOP_BUILD=$(TOP_BUILD) TOP_PLATFORM=$(TOP_PLATFORM) \
	    TOP_SDC=$(TOP_SDC) PIPE_ROUTE=$(PIPE_ROUTE) ECMP_ROUTE=$(ECMP_ROUTE) \
	    COMPARE_CELL_LIBS_SS="$(call top_cell_libs,SS)" COMPARE_CELL_LIBS_TT="$(call top_cell_libs,TT)" \
	    COMPARE_CELL_LIBS_FF="$(call top_cell_libs,FF)" \
	    COMPARE_VIEWS_SS="$(call partition_lib,pipe,SS) $(call partition_lib,ecmp,SS)" \
	    COMPARE_VIEWS_TT="$(call partition_lib,pipe,TT) $(call partition_lib,ecmp,TT)" \
	    COMPARE_VIEWS_FF="$(call partition_lib,pipe,FF) $(call partition_lib,ecmp,FF)" \
	    COMPARE_VIEW_DIR='build/{master}/route' \
	    COMPARE_MACRO_LIBS="$(TOP_PLATFORM)/lib/NLDM/fakeram7_256x34.lib $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x32.lib" \
	    COMPARE_SPEF_TOP=$(COMPARE_SPEF_TOP) COMPARE_SPEF_PIPE=$(COMPARE_SPEF_PIPE) COMPARE_SPEF_ECMP=$(COMPARE_SPEF_ECMP) \
	    sh tools/clock_compare.sh
