# ECO stages on the released top: synthesis of the patched RTL with gatesyn, and the layout
# change on the routed top with laypnr. eco.mk makes the patched copy.

ECO_TOP_PACKAGES = $(call ECO_SRC,$(1))/rtl/usid_pkg.sv $(call ECO_SRC,$(1))/rtl/usid_top_pkg.sv
eco_top_rtl = $(call ECO_TOP_PACKAGES,$(1)) \
    $(filter-out $(call ECO_TOP_PACKAGES,$(1)),$(patsubst rtl/%,$(call ECO_SRC,$(1))/rtl/%,$(TOP_RTL)))

define eco_tool_targets
.PHONY: eco-synth-$(1)
eco-synth-$(1): $(call ECO_BUILD,$(1))/usid_top/synth.v

# The top's synthesis as released, on the patched copy
$(call ECO_BUILD,$(1))/usid_top/synth.sha256: FORCE $(call ECO_SRC,$(1))/applied
	$$(call content_hash,$(call ECO_SRC,$(1))/applied $(TOP_SDC) tools/synth.tcl,$(TOP_VT))

$(call ECO_BUILD,$(1))/usid_top/synth.v: $(call ECO_BUILD,$(1))/usid_top/synth.sha256 $(call ECO_SRC,$(1))/applied
	@rm -rf $$(@D)/synth $$@
	@mkdir -p $$(@D)/synth $$(@D)/logs
	@echo "gatesyn usid_top, ECO $(1)"
	@gatesyn tools/synth.tcl usid_top $$(@D)/synth $(TOP_SDC) "$(TOP_VT)" \
	    -blackbox usid_pipe -blackbox usid_ecmp $(call eco_top_rtl,$(1)) > $$(@D)/logs/synth.log 2>&1 \
	    || { tail -20 $$(@D)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/logs/synth.log
	@cp $$(@D)/synth/netlist.v $$@
endef
$(foreach eco,$(ECO_NAMES),$(eval $(call eco_tool_targets,$(eco))))

# The layout change on release's routed top, with its GDS and picture
define eco_layout_targets
.PHONY: eco-layout-$(1)
eco-layout-$(1): $(call ECO_BUILD,$(1))/usid_top/6_final.gds $(call ECO_BUILD,$(1))/usid_top/6_final.png

$(call ECO_BUILD,$(1))/usid_top/6_final.odb: $(call ECO_BUILD,$(1))/usid_top/plan.tcl $(TOP_BUILD)/6_final.odb \
    flow/eco/eco.tcl $(TOP_CLOCK) $(TOP_SHARED)
	@rm -f $$@
	@echo "laypnr usid_top ECO $(1)"
	@TOP_CORNERS="SS FF" ECO_START=$(TOP_BUILD)/6_final.odb ECO_PLAN=$$< $(TOP_PNR_ENV) TOP_BUILD=$$(@D) \
	    laypnr -exit -no_splash -threads 4 flow/eco/eco.tcl > $$(@D)/logs/eco.log 2>&1 \
	    || { grep -h "FLOW-FAIL" $$(@D)/logs/eco.log || tail -20 $$(@D)/logs/eco.log; rm -f $$@; exit 1; }
	@grep -h "^eco:" $$(@D)/logs/eco.log

$(call ECO_BUILD,$(1))/usid_top/6_final.def $(call ECO_BUILD,$(1))/usid_top/6_final.v: $(call ECO_BUILD,$(1))/usid_top/6_final.odb ;

$(call ECO_BUILD,$(1))/usid_top/6_final.gds: $(call ECO_BUILD,$(1))/usid_top/6_final.def flow/top/gds.py
	@rm -f $$@
	@for gds in $(PARTITION_GDS); do test -s $$$$gds || { echo "missing $$$$gds"; exit 1; }; done
	@echo "klayout usid_top gds, ECO $(1)"
	@klayout -zz -r flow/top/gds.py -rd layout_def=$$< -rd out=$$@ -rd design=usid_top \
	    -rd lyt=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(abspath $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PARTITION_LEFS))" \
	    -rd gds="$(PARTITION_GDS) $(TOP_CELL_GDS)" > $$(@D)/logs/gds.log 2>&1 \
	    || { tail -5 $$(@D)/logs/gds.log; exit 1; }
	@grep -h "^GDS " $$(@D)/logs/gds.log

# The new cells highlighted, which takes OpenROAD's GUI, drawn offscreen
$(call ECO_BUILD,$(1))/usid_top/6_final.png: $(call ECO_BUILD,$(1))/usid_top/6_final.def flow/eco/picture.tcl
	@echo "openroad usid_top picture, ECO $(1)"
	@QT_QPA_PLATFORM=offscreen TOP_DEF=$$< TOP_PNG=$$@ TOP_LEFS="$(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PARTITION_LEFS)" \
	    openroad -no_splash -exit -gui flow/eco/picture.tcl > $$(@D)/logs/picture.log 2>&1 \
	    || { tail -5 $$(@D)/logs/picture.log; exit 1; }
	@grep -h "^picture:" $$(@D)/logs/picture.log
endef
$(foreach eco,$(ECO_NAMES),$(eval $(call eco_layout_targets,$(eco))))

# Flat timing of the block with the ECO's top, on the parasitics of its own sign-off run
define eco_flat_targets
.PHONY: eco-flat-timing-$(1)
eco-flat-timing-$(1): $(call ECO_BUILD,$(1))/usid_top/6_final.v
	@mkdir -p $(call ECO_BUILD,$(1))/flat
	@status=0; \
	for corner in SS FF; do \
	  echo "laypnr flat timing $$$$corner, ECO $(1)"; \
	  FLAT_CORNER=$$$$corner FLAT_OUT=$(call ECO_BUILD,$(1))/flat PLATFORM_DIR=$(TOP_PLATFORM) \
	      FLAT_LIBS_SS="$(call top_cell_libs,SS)" FLAT_LIBS_FF="$(call top_cell_libs,FF)" \
	      FLAT_MACRO_LIBS="$(TOP_PLATFORM)/lib/NLDM/fakeram7_256x34.lib $(TOP_PLATFORM)/lib/NLDM/fakeram7_256x32.lib" \
	      FLAT_NETLISTS="$(call ECO_BUILD,$(1))/usid_top/6_final.v $(PIPE_ROUTE)/netlist.v $(ECMP_ROUTE)/netlist.v" \
	      FLAT_SPEF_TOP=$(BUILD)/signoff/usid_top_eco/parasitics/$$$$corner.spef \
	      FLAT_SPEF_PIPE=$(FLAT_SPEF_PIPE)/$$$$corner.spef FLAT_SPEF_ECMP=$(FLAT_SPEF_ECMP)/$$$$corner.spef \
	      TOP_SDC=$(TOP_SDC) \
	      laypnr -exit -no_splash -threads 4 flow/flat_timing.tcl > $(call ECO_BUILD,$(1))/flat/$$$$corner.log 2>&1; rc=$$$$?; \
	  grep -h "^flat" $(call ECO_BUILD,$(1))/flat/$$$$corner.log; \
	  if [ $$$$rc -ne 0 ] || ! grep -q "^flat $$$$corner PASS" $(call ECO_BUILD,$(1))/flat/$$$$corner.log; then \
	    echo "flat timing $$$$corner did not pass (exit $$$$rc, log $(call ECO_BUILD,$(1))/flat/$$$$corner.log)"; status=1; \
	  fi; \
	done; \
	exit $$$$status
endef
$(foreach eco,$(ECO_NAMES),$(eval $(call eco_flat_targets,$(eco))))

# Views of the ECO's top for hand-off, each Liberty view in a session of its own corner
define eco_views_targets
.PHONY: eco-views-$(1)
eco-views-$(1): $(call ECO_BUILD,$(1))/usid_top/handoff/views.txt

$(call ECO_BUILD,$(1))/usid_top/handoff/views.txt: $(call ECO_BUILD,$(1))/usid_top/6_final.odb flow/top/views.tcl $(TOP_SHARED)
	@mkdir -p $$(@D)
	@rm -f $$@ $(foreach corner,SS TT FF,$$(@D)/usid_top_$(corner).lib)
	@for corner in SS TT FF; do \
	  echo "laypnr usid_top views $$$$corner, ECO $(1)"; \
	  TOP_CORNERS=$$$$corner TOP_LIBS_TT="$(call top_libs,TT)" $(TOP_PNR_ENV) TOP_BUILD=$(call ECO_BUILD,$(1))/usid_top \
	      laypnr -exit -no_splash -threads 4 flow/top/views.tcl \
	      > $(call ECO_BUILD,$(1))/usid_top/logs/views_$$$$corner.log 2>&1 \
	      || { tail -20 $(call ECO_BUILD,$(1))/usid_top/logs/views_$$$$corner.log; exit 1; }; \
	done
	@ls $(foreach corner,SS TT FF,$$(@D)/usid_top_$(corner).lib) $$(@D)/usid_top.lef > $$@
endef
$(foreach eco,$(ECO_NAMES),$(eval $(call eco_views_targets,$(eco))))
