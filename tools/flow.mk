# Rules that run gatesyn, laypnr and eqcheck for the partitions

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
cell_libs = $(foreach vt,$(1),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
    $(firstword $(sort $(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))
level_libs = $(call cell_libs,$(VT_$(1))) $(foreach macro,$(call design_macros,$(1)),$(ASAP7_LIBS)/$(macro).lib)

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma) ,$(foreach item,$(1),'$(item)'))

LAYPNR := BUILD=$(BUILD) LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -threads 4 -no_splash -exit

# A session that reads the layout tool's own databases, for the project's
# checks of what only the database holds (lock status, dont_touch)
LAYOUT_SHELL := laypnr -threads 4 -no_splash -exit

# laypnr stage: the script writes the checkpoint last, so a failed run leaves none
define run_layout
	@rm -f $@
	@echo "laypnr $* $(1)"
	@DESIGN=$* VT="$(VT_$*)" $(LAYPNR) flow/$(1).tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
endef

# Synthesis
$(BUILD)/%/synth/inputs.sha256: FORCE
	$(call content_hash,$(RTL_$*) constraints/$*.sdc tools/synth.tcl,$(VT_$*) $(SYNTH_VERSION))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth/inputs.sha256
	@rm -f $@
	@echo "gatesyn $*"
	@gatesyn tools/synth.tcl $* $(@D) constraints/$*.sdc "$(VT_$*)" $(RTL_$*) > $(@D)/log.txt 2>&1 \
	    || { tail -20 $(@D)/log.txt; exit 1; }
	@grep -h "FLOW-040" $(@D)/log.txt

# Floorplan, power grid, scan swap, global placement, placement
$(BUILD)/%/floorplan/inputs.sha256: $(BUILD)/%/synth/netlist.v FORCE
	$(call content_hash,$< flow/pins.tcl flow/floorplan.tcl $(call FLOW_SHARED,$*) tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/floorplan/floorplan.odb: $(BUILD)/%/floorplan/inputs.sha256
	$(call run_layout,floorplan)
	@cat $(@D)/floorplan.txt

$(BUILD)/%/pdn/inputs.sha256: $(BUILD)/%/floorplan/floorplan.odb FORCE
	$(call content_hash,$< flow/pdn.tcl $(call FLOW_SHARED,$*) tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/pdn/pdn.odb: $(BUILD)/%/pdn/inputs.sha256
	$(call run_layout,pdn)

$(BUILD)/%/scan/inputs.sha256: $(BUILD)/%/pdn/pdn.odb FORCE
	$(call content_hash,$< flow/scan_swap.tcl $(call FLOW_SHARED,$*) tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/scan/scan.odb: $(BUILD)/%/scan/inputs.sha256
	$(call run_layout,scan_swap)
	@cat $(@D)/scan.txt

$(BUILD)/%/global/inputs.sha256: $(BUILD)/%/scan/scan.odb FORCE
	$(call content_hash,$< flow/scan_stitch.tcl flow/spares.tcl flow/port_registers.tcl flow/global.tcl \
	    $(call FLOW_SHARED,$*) tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/global/global.odb: $(BUILD)/%/global/inputs.sha256
	$(call run_layout,global)
	@grep -h "^chain" $(@D)/scan_chains.txt
	@cat $(@D)/slack.txt

$(BUILD)/%/global/netlist.v: $(BUILD)/%/global/global.odb ;

$(BUILD)/%/place/inputs.sha256: $(BUILD)/%/global/global.odb FORCE
	$(call content_hash,$< flow/place.tcl $(call FLOW_SHARED,$*) tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/place/place.odb: $(BUILD)/%/place/inputs.sha256
	$(call run_layout,place)
	@cat $(@D)/slack.txt $(@D)/area.txt $(@D)/vt.txt

$(BUILD)/%/place/place.def $(BUILD)/%/place/abstract.lef: $(BUILD)/%/place/place.odb ;

# Clock tree with setup and hold repair at SS and FF
$(BUILD)/%/cts/inputs.sha256: $(BUILD)/%/place/place.odb FORCE
	$(call content_hash,$< flow/cts.tcl $(call FLOW_SHARED,$*) tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/cts/cts.odb: $(BUILD)/%/cts/inputs.sha256
	$(call run_layout,cts)
	@cat $(@D)/clock.txt $(@D)/slack.txt

# Routing, fill and the abstract for the top
$(BUILD)/%/route/inputs.sha256: $(BUILD)/%/cts/cts.odb FORCE
	$(call content_hash,$< flow/route.tcl flow/port_balance.tcl flow/port_registers.tcl $(call FLOW_SHARED,$*) tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/route/route.odb: $(BUILD)/%/route/inputs.sha256
	$(call run_layout,route)
	@cat $(@D)/overflow.txt $(@D)/drc.txt $(@D)/clock.txt $(@D)/slack.txt

$(BUILD)/%/route/route.def $(BUILD)/%/route/route.spef $(BUILD)/%/route/netlist.v: $(BUILD)/%/route/route.odb ;

# LEF abstract of the routed partition: exact shapes along the edges, and
# each signal pin over its own wire there
$(BUILD)/%/abstract/inputs.sha256: $(BUILD)/%/route/route.odb FORCE
	$(call content_hash,$< flow/abstract.tcl flow/abstract.py $(call FLOW_SHARED,$*) tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/abstract/abstract.lef: $(BUILD)/%/abstract/inputs.sha256
	@rm -f $@
	@echo "laypnr $* abstract"
	@DESIGN=$* VT="$(VT_$*)" $(LAYPNR) flow/abstract.tcl > $(@D)/log.txt 2>&1 || { tail -20 $(@D)/log.txt; exit 1; }
	@python3 flow/abstract.py $(@D)/compact.lef $(@D)/exact.lef $@.new > $(@D)/abstract.txt
	@cat $(@D)/abstract.txt
	@mv $@.new $@

# Liberty views of the routed partition, one session a corner, on wires
# extracted by OpenRCX as sign-off extracts them
$(BUILD)/%/route/views.sha256: $(BUILD)/%/route/route.odb FORCE
	$(call content_hash,$< flow/views.tcl flow/port_registers.tcl flow/rcx.tcl $(call FLOW_SHARED,$*) \
	    tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/route/views.txt: $(BUILD)/%/route/views.sha256
	@rm -f $@ $(@D)/$*_FF.lib $(@D)/$*_TT.lib $(@D)/$*_SS.lib $(@D)/rcx.spef
	@echo "openroad $* extraction for the views"
	@RCX_LEFS="$(call asap7_lefs,$*)" RCX_DEF=$(@D)/route.def RCX_SPEF=$(@D)/rcx.spef \
	    RCX_SET_RC=$(ASAP7_PLATFORM)/setRC.tcl RCX_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules \
	    openroad -exit -no_splash flow/rcx.tcl > $(@D)/rcx.log 2>&1 || { tail -5 $(@D)/rcx.log; exit 1; }
	@grep -h "^rcx" $(@D)/rcx.log
	@echo "laypnr $* routed views"
	@for corner in FF TT SS; do \
	  STAGE=route CORNER=$$corner DESIGN=$* VT="$(VT_$*)" VIEW_SPEF=$(@D)/rcx.spef $(LAYPNR) flow/views.tcl \
	      > $(@D)/views_$$corner.log 2>&1 || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	  grep -h "^views:" $(@D)/views_$$corner.log; \
	  test -s $(@D)/$*_$$corner.lib || { echo "no $(@D)/$*_$$corner.lib"; exit 1; }; \
	done
	@ls $(@D)/$*_FF.lib $(@D)/$*_TT.lib $(@D)/$*_SS.lib > $@

# Timing views for the top, one session a corner
$(BUILD)/%/place/views.sha256: $(BUILD)/%/place/place.odb FORCE
	$(call content_hash,$< flow/views.tcl $(call FLOW_SHARED,$*) tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/place/abstract_slow.lib: $(BUILD)/%/place/views.sha256
	@rm -f $@
	@echo "laypnr $* views"
	@for corner in FF TT SS; do \
	  CORNER=$$corner DESIGN=$* VT="$(VT_$*)" $(LAYPNR) flow/views.tcl > $(@D)/views_$$corner.log 2>&1 \
	      || { tail -20 $(@D)/views_$$corner.log; exit 1; }; \
	done

# Checks after global placement. Constraints that match nothing show up
# as laypnr's warnings while the SDC is read, between the script's marks.
$(BUILD)/%/global/checks.sha256: $(BUILD)/%/global/global.odb FORCE
	$(call content_hash,$< flow/checks.tcl $(call FLOW_SHARED,$*) tools/layout_hooks.tcl,$(LAYOUT_VERSION))

$(BUILD)/%/global/checks.pass: $(BUILD)/%/global/checks.sha256
	@rm -f $@
	@echo "laypnr $* checks"
	@STAGE=global DESIGN=$* VT="$(VT_$*)" $(LAYPNR) flow/checks.tcl > $(@D)/checks.log 2>&1 \
	    || { grep -h "FLOW-FAIL" $(@D)/checks.log || tail -20 $(@D)/checks.log; exit 1; }
	@grep -q "^SDC-END" $(@D)/checks.log || { echo "constraints were not read"; exit 1; }
	@awk '/^SDC-BEGIN/ {on = 1} /^SDC-END/ {on = 0} on && /WARNING STA-/' $(@D)/checks.log > $(@D)/sdc_warnings.txt
	@if [ -s $(@D)/sdc_warnings.txt ]; then cat $(@D)/sdc_warnings.txt; exit 1; fi
	@grep -h "^checked" $(@D)/checks.log
	@touch $@

# Equivalence of the synthesized netlist with the RTL, make eqcheck-pipe and
# eqcheck-ecmp. eqcheck refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down.
$(BUILD)/%/eqcheck/inputs.sha256: $(BUILD)/%/synth/netlist.v FORCE
	$(call content_hash,$< $(RTL_$*) tools/eqcheck.yaml,$(VT_$*) $(EQUIV_VERSION) $(SYNTH_VERSION))

$(BUILD)/%/eqcheck/pass: $(BUILD)/%/eqcheck/inputs.sha256
	@rm -rf $@ $(@D)/in
	@mkdir -p $(@D)/in
	@echo "eqcheck $*"
	@gatesyn ref --top $* $(foreach lib,$(call level_libs,$*),--lib $(lib)) \
	    -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(RTL_$*) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }
	@cp $(BUILD)/$*/synth/netlist.v $(@D)/in/netlist.v
	@cp -r $(BUILD)/$*/synth/stages $(@D)/in/stages
	@sed -e 's|@TOP@|$*|g' \
	    -e "s|@LIBS@|$(call quoted_list,$(call level_libs,$*))|" \
	    tools/eqcheck.yaml > $(@D)/job.yaml
	@cd $$(realpath $(@D)) && eqcheck --config job.yaml > log.txt 2>&1 \
	    || { tail -5 log.txt; exit 1; }
	@grep -h "Verdict" $(@D)/log.txt
	@touch $@

.PHONY: $(PARTITIONS:%=eqcheck-%)
$(foreach partition,$(PARTITIONS),$(eval eqcheck-$(partition): $(BUILD)/usid_$(partition)/eqcheck/pass))

# Equivalence of the netlist after global placement with the RTL, make
# eqcheck-global-pipe and eqcheck-global-ecmp. The chains make scan_out differ
# from the RTL's constant, so both sides lose that output: the reference by
# --remove-port, the netlist copy by turning the port into a wire.
# scan_en is held at 0 in the job.
$(BUILD)/%/eqcheck_global/inputs.sha256: $(BUILD)/%/global/netlist.v FORCE
	$(call content_hash,$< $(BUILD)/$*/synth/netlist.v $(RTL_$*) tools/eqcheck_layout.yaml,$(VT_$*) $(EQUIV_VERSION) $(SYNTH_VERSION))

$(BUILD)/%/eqcheck_global/pass: $(BUILD)/%/eqcheck_global/inputs.sha256
	@rm -rf $@ $(@D)/in
	@mkdir -p $(@D)/in
	@echo "eqcheck $* global"
	@gatesyn ref --top $* $(foreach lib,$(call level_libs,$*),--lib $(lib)) --remove-port scan_out \
	    -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(RTL_$*) > $(@D)/ref.log 2>&1 \
	    || { tail -20 $(@D)/ref.log; exit 1; }
	@sed -e '/^    scan_out,$$/d' -e 's/^ output \(\[[0-9]*:0\] \)\{0,1\}scan_out;$$/ wire \1scan_out;/' \
	    $(BUILD)/$*/global/netlist.v > $(@D)/in/netlist.v
	@if grep -q '^ *scan_out[,)]\|^ *output.*\<scan_out\>' $(@D)/in/netlist.v \
	    || ! grep -q '^ wire .*\<scan_out;' $(@D)/in/netlist.v; then \
	  echo "scan_out was not taken off the netlist"; exit 1; fi
	@cp -r $(BUILD)/$*/synth/stages $(@D)/in/stages
	@sed -e 's|@TOP@|$*|g' \
	    -e "s|@LIBS@|$(call quoted_list,$(call level_libs,$*))|" \
	    tools/eqcheck_layout.yaml > $(@D)/job.yaml
	@cd $$(realpath $(@D)) && eqcheck --config job.yaml > log.txt 2>&1 \
	    || { tail -5 log.txt; exit 1; }
	@grep -h "Verdict" $(@D)/log.txt
	@touch $@

.PHONY: $(PARTITIONS:%=eqcheck-global-%)
$(foreach partition,$(PARTITIONS),$(eval eqcheck-global-$(partition): $(BUILD)/usid_$(partition)/eqcheck_global/pass))

# Tool-neutral names for the equivalence targets, which the rest of the
# project uses
.PHONY: $(PARTITIONS:%=equiv-%) $(PARTITIONS:%=equiv-global-%)
$(foreach partition,$(PARTITIONS),$(eval equiv-$(partition): eqcheck-$(partition)))
$(foreach partition,$(PARTITIONS),$(eval equiv-global-$(partition): eqcheck-global-$(partition)))
