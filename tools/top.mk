# usid_top: synthesis with gatesyn, floorplan to placement with laypnr

TOP_BUILD := build/usid_top
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_VT ?= RVT LVT
TOP_SDC := constraints/usid_top.sdc
TOP_PACKAGES := rtl/usid_pkg.sv rtl/usid_top_pkg.sv
TOP_RTL := $(TOP_PACKAGES) $(filter-out $(TOP_PACKAGES),$(sort $(wildcard rtl/usid_*.sv)))

# Partition views from the partition flow; a missing Liberty leaves that partition a black box
PIPE_LEF ?= build/usid_pipe/place/abstract.lef
ECMP_LEF ?= build/usid_ecmp/place/abstract.lef
PIPE_LIB ?= $(wildcard build/usid_pipe/place/abstract_slow.lib)
ECMP_LIB ?= $(wildcard build/usid_ecmp/place/abstract_slow.lib)

# Copies under the partitions' own names: two LEFs that share a file name clash as libraries
TOP_VIEWS := $(TOP_BUILD)/views
TOP_PARTITION_LEFS := $(TOP_VIEWS)/usid_pipe.lef $(TOP_VIEWS)/usid_ecmp.lef

TOP_VT_TAG = $(patsubst %VT,%,$(1))
TOP_CELL_LIBS := $(foreach vt,$(TOP_VT),$(foreach group,AO INVBUF OA SIMPLE SEQ,\
    $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
TOP_CELL_LEFS := $(foreach vt,$(TOP_VT),$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(call TOP_VT_TAG,$(vt))_1x_220121a.lef)
TOP_DONT_USE := *DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* SDFL* *x1p*_ASAP7* *xp*_ASAP7*

TOP_PNR_ENV = TOP_BUILD=$(TOP_BUILD) PLATFORM_DIR=$(TOP_PLATFORM) TOP_SDC=$(TOP_SDC) \
    TOP_NETLIST=$(TOP_BUILD)/synth.v \
    TOP_LIBS="$(TOP_CELL_LIBS) $(PIPE_LIB) $(ECMP_LIB)" \
    TOP_LEFS="$(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(TOP_CELL_LEFS) $(TOP_PARTITION_LEFS)" \
    TOP_DONT_USE="$(TOP_DONT_USE)"
TOP_LAYPNR = $(TOP_PNR_ENV) laypnr -exit -no_splash -threads 4

.PHONY: synth-top floorplan-top pdn-top place-top clean-top

synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/1_floorplan.odb
pdn-top: $(TOP_BUILD)/2_pdn.odb
place-top: $(TOP_BUILD)/3_place.odb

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

$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/scan.tcl flow/top/load.tcl $(TOP_SDC) \
    $(TOP_PARTITION_LEFS)
	$(TOP_LAYPNR) flow/top/floorplan.tcl > $(TOP_BUILD)/logs/1_floorplan.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/1_floorplan.log; exit 1; }
	grep -h "^floorplan:" $(TOP_BUILD)/logs/1_floorplan.log

$(TOP_BUILD)/2_pdn.odb: $(TOP_BUILD)/1_floorplan.odb flow/top/pdn.tcl flow/top/load.tcl
	$(TOP_LAYPNR) flow/top/pdn.tcl > $(TOP_BUILD)/logs/2_pdn.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/2_pdn.log; exit 1; }

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/2_pdn.odb flow/top/place.tcl flow/top/scan.tcl flow/top/load.tcl $(TOP_SDC) \
    $(PIPE_LIB) $(ECMP_LIB)
	$(TOP_LAYPNR) flow/top/place.tcl > $(TOP_BUILD)/logs/3_place.log 2>&1 \
	    || { tail -20 $(TOP_BUILD)/logs/3_place.log; exit 1; }
	grep -h "^place:" $(TOP_BUILD)/logs/3_place.log

clean-top:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_VIEWS) $(TOP_BUILD)/*.odb $(TOP_BUILD)/*.def $(TOP_BUILD)/synth.v
