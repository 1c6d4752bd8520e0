# Views, constraints, budgets and pin orders handed to chip integration

HANDOFF ?= $(BUILD)/handoff
# The run named in the manifest: make handoff HANDOFF_RUN=NAME
HANDOFF_RUN ?= local
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_SIGNOFF := $(BUILD)/signoff
HANDOFF_LEVELS := usid_pipe usid_ecmp usid_top
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDCS := constraints/usid_pipe.sdc constraints/usid_ecmp.sdc constraints/usid_top.sdc

# Kit views
HANDOFF_KIT := $(FLOW_HOME)/platforms/asap7
HANDOFF_VT := RVT LVT
handoff_vt_tag = $(patsubst %VT,%,$(1))
handoff_cell_libs = $(foreach vt,$(HANDOFF_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
    $(firstword $(sort $(wildcard $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))))
HANDOFF_CELL_LEFS := $(HANDOFF_KIT)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(HANDOFF_VT),$(HANDOFF_KIT)/lef/asap7sc7p5t_28_$(call handoff_vt_tag,$(vt))_1x_220121a.lef)
HANDOFF_MACRO_LIBS := $(HANDOFF_KIT)/lib/NLDM/fakeram7_256x34.lib $(HANDOFF_KIT)/lib/NLDM/fakeram7_256x32.lib

# Built files of each level. HANDOFF_TOP names another build of the top, such as an ECO's.
HANDOFF_TOP ?= $(BUILD)/usid_top
handoff_is_top = $(filter usid_top,$(1))
handoff_gds = $(if $(call handoff_is_top,$(1)),$(HANDOFF_TOP)/6_final.gds,$(BUILD)/$(1)/gds/$(1).gds)
handoff_lef = $(if $(call handoff_is_top,$(1)),$(HANDOFF_TOP)/handoff/usid_top.lef,$(BUILD)/$(1)/abstract/abstract.lef)
handoff_netlist = $(if $(call handoff_is_top,$(1)),$(HANDOFF_TOP)/6_final.v,$(BUILD)/$(1)/route/netlist.v)
handoff_def = $(if $(call handoff_is_top,$(1)),$(HANDOFF_TOP)/6_final.def,$(BUILD)/$(1)/route/route.def)
handoff_lib = $(if $(call handoff_is_top,$(1)),$(HANDOFF_TOP)/handoff/usid_top_$(2).lib,$(BUILD)/$(1)/route/$(1)_$(2).lib)
handoff_views = $(if $(call handoff_is_top,$(1)),$(HANDOFF_TOP)/handoff/views.txt,\
    $(BUILD)/$(1)/route/views.txt $(BUILD)/$(1)/abstract/abstract.lef)
handoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(2).spef
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner)))

# Views that the layout of each level is read with: the top takes the partitions' own
handoff_layout_lefs = $(HANDOFF_CELL_LEFS) $(if $(call handoff_is_top,$(1)),\
    $(BUILD)/usid_top/views/usid_pipe.lef $(BUILD)/usid_top/views/usid_ecmp.lef,\
    $(foreach macro,$(call design_macros,$(1)),$(HANDOFF_KIT)/lef/$(macro).lef))
handoff_layout_libs = $(call handoff_cell_libs,$(2)) $(if $(call handoff_is_top,$(1)),\
    $(call handoff_lib,usid_pipe,$(2)) $(call handoff_lib,usid_ecmp,$(2)),\
    $(foreach macro,$(call design_macros,$(1)),$(HANDOFF_KIT)/lib/NLDM/$(macro).lib))
handoff_layout_inputs = $(call handoff_def,$(1)) $(call handoff_spefs,$(1)) $(call handoff_views,$(1)) \
    $(if $(call handoff_is_top,$(1)),$(BUILD)/usid_top/views/usid_pipe.lef $(BUILD)/usid_top/views/usid_ecmp.lef \
    $(call handoff_views,usid_pipe) $(call handoff_views,usid_ecmp))

# Files copied as they are, LEVEL:KIND:CORNER:FILE
handoff_copies = $(1):gds:-:$(call handoff_gds,$(1)) $(1):lef:-:$(call handoff_lef,$(1)) \
    $(1):netlist:-:$(call handoff_netlist,$(1)) $(1):def:-:$(call handoff_def,$(1)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(1):liberty:$(corner):$(call handoff_lib,$(1),$(corner)) \
        $(1):spef:$(corner):$(call handoff_spef,$(1),$(corner)))

# Standalone constraints of one level, mode and corner, LEVEL.MODE.CORNER.sdc, with the notes
# for the README beside each. They are written in OpenROAD, on the level's DEF, because the
# budgets' reference register must be the one that sign-off's timer picked. The router's own
# timer picks another register near the mean and counts an output's reference differently.
HANDOFF_CONSTRAINTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/constraints/$(level).$(mode).$(corner).sdc)))
handoff_stem_word = $(word $(2),$(subst ., ,$(1)))

define handoff_constraints_rule
$(HANDOFF_WORK)/constraints/$(1).%.sdc: $(call handoff_layout_inputs,$(1)) constraints/$(1).sdc flow/handoff/write_sdc.tcl
	@mkdir -p $$(@D)
	@rm -f $$@ $$(basename $$@).facts
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$$(call handoff_stem_word,$$*,1) HANDOFF_CORNER=$$(call handoff_stem_word,$$*,2) \
	    HANDOFF_SDC=constraints/$(1).sdc HANDOFF_OUT=$$@ HANDOFF_FACTS=$$(basename $$@).facts \
	    HANDOFF_DEF=$(call handoff_def,$(1)) HANDOFF_SPEF=$$(call handoff_spef,$(1),$$(call handoff_stem_word,$$*,2)) \
	    HANDOFF_LEFS="$(call handoff_layout_lefs,$(1))" \
	    HANDOFF_LIBS="$$(call handoff_layout_libs,$(1),$$(call handoff_stem_word,$$*,2))" \
	    openroad -exit -no_splash -threads 4 flow/handoff/write_sdc.tcl > $$(basename $$@).log 2>&1 \
	    || { grep -h "FAIL" $$(basename $$@).log || tail -5 $$(basename $$@).log; exit 1; }
	@grep -h "^handoff sdc" $$(basename $$@).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_constraints_rule,$(level))))

# Port budgets: the table in the hand-off, and the page in doc/ with make budgets
HANDOFF_BUDGETS := python3 flow/handoff/budgets.py
HANDOFF_BUDGET_SCRIPTS := flow/handoff/budgets.py flow/handoff/sdc_calls.tcl

$(HANDOFF_WORK)/budgets.csv: $(HANDOFF_SDCS) $(HANDOFF_BUDGET_SCRIPTS)
	@mkdir -p $(@D)
	@$(HANDOFF_BUDGETS) --csv $@.new $(HANDOFF_SDCS)
	@mv $@.new $@

.PHONY: budgets
budgets: $(HANDOFF_SDCS) $(HANDOFF_BUDGET_SCRIPTS)
	@mkdir -p $(HANDOFF_WORK)
	@$(HANDOFF_BUDGETS) --rst doc/budgets.rst --csv $(HANDOFF_WORK)/budgets.csv $(HANDOFF_SDCS)

# Pin orders: each level's table in the hand-off, and the page in doc/ with make pin-orders
HANDOFF_PIN_DEFS := $(foreach level,$(HANDOFF_LEVELS),$(level)=$(call handoff_def,$(level)))
HANDOFF_PIN_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_def,$(level))) flow/handoff/pin_orders.py

$(HANDOFF_WORK)/pins/pin_orders.txt: $(HANDOFF_PIN_INPUTS)
	@mkdir -p $(@D)
	@python3 flow/handoff/pin_orders.py --out $(@D) $(HANDOFF_PIN_DEFS) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: pin-orders
pin-orders: $(HANDOFF_PIN_INPUTS)
	@python3 flow/handoff/pin_orders.py --rst doc/pin_orders.rst --out $(HANDOFF_WORK)/pins $(HANDOFF_PIN_DEFS)

# Flat timing reports of the last flat timing run, at SS and FF in both modes
HANDOFF_FLAT := $(BUILD)/usid_top/flat
HANDOFF_FLAT_FILES := $(foreach corner,SS FF,$(HANDOFF_FLAT)/$(corner).log \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_FLAT)/$(mode)_$(corner).rpt))

# The hand-off is gathered in a folder of its own and takes its place only when complete
HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_gds,$(level)) $(call handoff_views,$(level)) \
    $(call handoff_netlist,$(level)) $(call handoff_def,$(level)) $(call handoff_spefs,$(level))) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_SIGNOFF)/$(level)/report.json) \
    $(HANDOFF_CONSTRAINTS) $(HANDOFF_WORK)/budgets.csv $(HANDOFF_WORK)/pins/pin_orders.txt $(HANDOFF_FLAT_FILES) \
    flow/handoff/gather.py $(HANDOFF_WORK)/run.sha256

# The run's name goes into the manifest, so a new name gathers again
$(HANDOFF_WORK)/run.sha256: FORCE
	$(call content_hash,flow/handoff/gather.py,$(HANDOFF_RUN))

$(HANDOFF)/MANIFEST: $(HANDOFF_INPUTS)
	@python3 flow/handoff/gather.py --out $(HANDOFF).new --run $(HANDOFF_RUN) \
	    --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	    --copy $(foreach level,$(HANDOFF_LEVELS),$(call handoff_copies,$(level))) \
	    --constraints $(HANDOFF_WORK)/constraints --pins $(HANDOFF_WORK)/pins \
	    --budgets $(HANDOFF_WORK)/budgets.csv --flat $(HANDOFF_FLAT) --signoff $(HANDOFF_SIGNOFF)
	@rm -rf $(HANDOFF)
	@mv $(HANDOFF).new $(HANDOFF)

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

include tools/handoff.mk
