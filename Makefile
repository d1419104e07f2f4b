# Darningneedle-HTE physical flow

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

ROOT := $(CURDIR)
STAGE := $(PYTHON) $(ROOT)/flow/scripts/stage.py
export NUM_CORES
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) FLOW_VARIANT=base

.PHONY: synth-channel synth-top place-channel place-top global-place-channel ci-flow early check-floorplan

# Synthesis

CHANNEL_RTL ?= $(shell flow/scripts/design_files.py designs/hte_channel.json)
CHANNEL_SDC ?= constraints/hte_channel.func.sdc
CHANNEL_ORFS := $(ROOT)/build/hte_channel/orfs/results/asap7/hte_channel/base
CHANNEL_SYNTH_ARGS = DESIGN_CONFIG=$(ROOT)/flow/hte_channel/config.mk WORK_HOME=$(ROOT)/build/hte_channel/orfs \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(CHANNEL_RTL))" SDC_FILE=$(ROOT)/$(CHANNEL_SDC)
CHANNEL_SYNTH_INPUTS = $(CHANNEL_RTL) $(CHANNEL_SDC) flow/hte_channel/config.mk

synth-channel:
	$(STAGE) --out build/hte_channel/results/1_2_yosys.v $(addprefix --in ,$(CHANNEL_SYNTH_INPUTS)) \
	  --log build/hte_channel/logs/1_2_yosys.log -- \
	  sh -c '$(ORFS) $(CHANNEL_SYNTH_ARGS) clean_synth && $(ORFS) $(CHANNEL_SYNTH_ARGS) $(CHANNEL_ORFS)/1_2_yosys.v && \
	  cp $(CHANNEL_ORFS)/1_2_yosys.v build/hte_channel/results/1_2_yosys.v && \
	  cp $(ROOT)/build/hte_channel/orfs/reports/asap7/hte_channel/base/synth_stat.txt build/hte_channel/results/1_synth_stat.txt'

TOP_RTL ?= $(shell flow/scripts/design_files.py designs/hte_top.json)
TOP_SDC ?= constraints/hte_top.func.sdc
TOP_ORFS := $(ROOT)/build/hte_top/orfs/results/asap7/hte_top/base
TOP_SYNTH_ARGS = DESIGN_CONFIG=$(ROOT)/flow/hte_top/config.mk WORK_HOME=$(ROOT)/build/hte_top/orfs \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(TOP_RTL))" SDC_FILE=$(ROOT)/$(TOP_SDC)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) flow/hte_top/config.mk

synth-top:
	$(STAGE) --out build/hte_top/results/1_2_yosys.v $(addprefix --in ,$(TOP_SYNTH_INPUTS)) \
	  --log build/hte_top/logs/1_2_yosys.log -- \
	  sh -c '$(ORFS) $(TOP_SYNTH_ARGS) clean_synth && $(ORFS) $(TOP_SYNTH_ARGS) $(TOP_ORFS)/1_2_yosys.v && \
	  cp $(TOP_ORFS)/1_2_yosys.v build/hte_top/results/1_2_yosys.v && \
	  cp $(ROOT)/build/hte_top/orfs/reports/asap7/hte_top/base/synth_stat.txt build/hte_top/results/1_synth_stat.txt'

# Placement stages in openroad, each rerun only when its inputs change

LOAD = flow/scripts/load.tcl
OUTLINE_INPUTS = flow/scripts/outline.tcl build/hte_channel/results/1_synth_stat.txt build/hte_top/results/1_synth_stat.txt

# $(call openroad_stage,LEVEL,SDC,OUTPUT,SCRIPT,INPUTS)
openroad_stage = $(STAGE) --out build/$(1)/results/$(3).odb $(addprefix --in ,$(4) $(5) $(LOAD) flow/$(1)/settings.tcl $(2)) \
	--set FLOW_LEVEL=$(1) --set RESULTS_DIR=build/$(1)/results --set SDC_FILE=$(2) --env FLOW_HOME=$(FLOW_HOME) \
	--env NUM_CORES=$(NUM_CORES) --log build/$(1)/logs/$(3).log -- $(OPENROAD) -no_splash -exit $(4)

CHANNEL_RESULTS = build/hte_channel/results

floorplan-channel: synth-channel synth-top
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),2_floorplan,flow/hte_channel/floorplan.tcl,$(CHANNEL_RESULTS)/1_2_yosys.v $(OUTLINE_INPUTS))
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),2_pins,flow/hte_channel/pins.tcl,$(CHANNEL_RESULTS)/2_floorplan.odb)
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),2_pdn,flow/hte_channel/pdn.tcl,$(CHANNEL_RESULTS)/2_pins.odb)

global-place-channel: floorplan-channel
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),2_scan,flow/scripts/scan.tcl,$(CHANNEL_RESULTS)/2_pdn.odb)
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),3_1_global_place,flow/scripts/global_place.tcl,$(CHANNEL_RESULTS)/2_scan.odb flow/scripts/timing.tcl)

place-channel: global-place-channel
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),3_place,flow/scripts/place.tcl,$(CHANNEL_RESULTS)/3_1_global_place.odb flow/scripts/timing.tcl)
