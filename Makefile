# Darningneedle-HTE physical flow

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

ROOT := $(CURDIR)
BUILD ?= build
BUILD_PATH = $(abspath $(BUILD))
STAGE := $(PYTHON) $(ROOT)/flow/scripts/stage.py
export NUM_CORES
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) FLOW_VARIANT=base

# Test command: model, benches, sign-off function checks, flow through placement
.PHONY: ci
ci:
	scripts/run_tests.sh

.PHONY: stitch-channel check-scan-channel stitch-top check-scan-top check-reset-x
.PHONY: synth-channel synth-top floorplan-channel global-place-channel place-channel abstract-channel floorplan-top place-top ci-flow ci-flow-cases early check-floorplan pictures

# Synthesis

CHANNEL_RTL ?= $(shell flow/scripts/design_files.py designs/hte_channel.json)
CHANNEL_SDC ?= constraints/hte_channel.func.sdc
CHANNEL_ORFS := $(BUILD_PATH)/hte_channel/orfs/results/asap7/hte_channel/base
CHANNEL_SYNTH_ARGS = DESIGN_CONFIG=$(ROOT)/flow/hte_channel/config.mk WORK_HOME=$(BUILD_PATH)/hte_channel/orfs \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(CHANNEL_RTL))" SDC_FILE=$(ROOT)/$(CHANNEL_SDC)
CHANNEL_SYNTH_INPUTS = $(CHANNEL_RTL) $(CHANNEL_SDC) flow/hte_channel/config.mk

synth-channel:
	$(STAGE) --out $(BUILD)/hte_channel/results/1_2_yosys.v $(addprefix --in ,$(CHANNEL_SYNTH_INPUTS)) \
	  --log $(BUILD)/hte_channel/logs/1_2_yosys.log -- \
	  sh -c '$(ORFS) $(CHANNEL_SYNTH_ARGS) clean_synth && $(ORFS) $(CHANNEL_SYNTH_ARGS) $(CHANNEL_ORFS)/1_2_yosys.v && \
	  cp $(CHANNEL_ORFS)/1_2_yosys.v $(BUILD)/hte_channel/results/1_2_yosys.v && \
	  cp $(BUILD_PATH)/hte_channel/orfs/reports/asap7/hte_channel/base/synth_stat.txt $(BUILD)/hte_channel/results/1_synth_stat.txt'

TOP_RTL ?= $(shell flow/scripts/design_files.py designs/hte_top.json)
TOP_SDC ?= constraints/hte_top.func.sdc
TOP_ORFS := $(BUILD_PATH)/hte_top/orfs/results/asap7/hte_top/base
TOP_SYNTH_ARGS = DESIGN_CONFIG=$(ROOT)/flow/hte_top/config.mk WORK_HOME=$(BUILD_PATH)/hte_top/orfs \
	VERILOG_FILES="$(addprefix $(ROOT)/,$(TOP_RTL))" SDC_FILE=$(ROOT)/$(TOP_SDC)
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC) flow/hte_top/config.mk flow/scripts/drop_block_parameters.py

synth-top:
	$(STAGE) --out $(BUILD)/hte_top/results/1_2_yosys.v $(addprefix --in ,$(TOP_SYNTH_INPUTS)) \
	  --log $(BUILD)/hte_top/logs/1_2_yosys.log -- \
	  sh -c '$(ORFS) $(TOP_SYNTH_ARGS) clean_synth && $(ORFS) $(TOP_SYNTH_ARGS) $(TOP_ORFS)/1_2_yosys.v && \
	  $(PYTHON) flow/scripts/drop_block_parameters.py hte_channel $(TOP_ORFS)/1_2_yosys.v $(BUILD)/hte_top/results/1_2_yosys.v && \
	  cp $(BUILD_PATH)/hte_top/orfs/reports/asap7/hte_top/base/synth_stat.txt $(BUILD)/hte_top/results/1_synth_stat.txt'

# Placement stages in openroad, each rerun only when its inputs change

LOAD = flow/scripts/load.tcl flow/scripts/checks.tcl
OUTLINE_INPUTS = flow/scripts/outline.tcl $(BUILD)/hte_channel/results/1_synth_stat.txt $(BUILD)/hte_top/results/1_synth_stat.txt

# $(call openroad_stage,LEVEL,SDC,OUTPUT,SCRIPT,INPUTS[,SETTINGS])
# OUTPUT is a file name under results, with .odb taken as the default suffix.
openroad_stage = $(STAGE) --out $(BUILD)/$(1)/results/$(if $(suffix $(3)),$(3),$(3).odb) \
	$(addprefix --in ,$(4) $(5) $(LOAD) flow/$(1)/settings.tcl $(2)) $(addprefix --set ,$(6)) \
	--set FLOW_LEVEL=$(1) --set RESULTS_DIR=$(BUILD)/$(1)/results --set SDC_FILE=$(2) --env FLOW_HOME=$(FLOW_HOME) \
	--env NUM_CORES=$(NUM_CORES) --log $(BUILD)/$(1)/logs/$(basename $(3)).log -- $(OPENROAD) -no_splash -exit $(4)

CHANNEL_RESULTS = $(BUILD)/hte_channel/results

floorplan-channel: synth-channel synth-top
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),2_floorplan,flow/hte_channel/floorplan.tcl,$(CHANNEL_RESULTS)/1_2_yosys.v $(OUTLINE_INPUTS))
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),2_pins,flow/hte_channel/pins.tcl,$(CHANNEL_RESULTS)/2_floorplan.odb)
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),2_pdn,flow/hte_channel/pdn.tcl,$(CHANNEL_RESULTS)/2_pins.odb)

global-place-channel: floorplan-channel
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),2_scan,flow/scripts/scan.tcl,$(CHANNEL_RESULTS)/2_pdn.odb)
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),3_1_global_place,flow/scripts/global_place.tcl,$(CHANNEL_RESULTS)/2_scan.odb flow/scripts/timing.tcl)

place-channel: global-place-channel
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),3_place,flow/scripts/place.tcl,$(CHANNEL_RESULTS)/3_1_global_place.odb flow/scripts/timing.tcl)

# Scan chains stitched by location, and a shift simulation through each

stitch-channel: place-channel
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),3_stitch,flow/scripts/stitch.tcl,$(CHANNEL_RESULTS)/3_place.odb $(CHANNEL_RESULTS)/2_scan_chains.json)

check-scan-channel: stitch-channel
	BUILD=$(BUILD) scripts/check_scan_shift.sh hte_channel $(CHANNEL_RESULTS)/3_stitch.odb

TOP_STITCH_RESULTS = $(BUILD)/hte_top/results

stitch-top: place-top
	$(call openroad_stage,hte_top,$(TOP_SDC),3_stitch,flow/scripts/stitch.tcl,$(TOP_STITCH_RESULTS)/3_place.odb $(TOP_STITCH_RESULTS)/2_scan_chains.json $(TOP_VIEWS),CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS))

check-scan-top: stitch-top stitch-channel
	BUILD=$(BUILD) scripts/check_scan_shift.sh hte_top $(TOP_STITCH_RESULTS)/3_stitch.odb $(CHANNEL_RESULTS)/3_stitch.odb

# Partition views for the top, from the placed partition: one corner a session

CORNERS = SS TT FF

abstract-channel: place-channel
	$(call openroad_stage,hte_channel,$(CHANNEL_SDC),hte_channel.lef,flow/scripts/abstract_lef.tcl,$(CHANNEL_RESULTS)/3_place.odb flow/scripts/abstract.tcl)
	$(foreach corner,$(CORNERS),$(call openroad_stage,hte_channel,$(CHANNEL_SDC),hte_channel_$(corner).lib,flow/scripts/timing_model.tcl,$(CHANNEL_RESULTS)/3_place.odb,FLOW_CORNER=$(corner)) && ) true

# Top placement stages

# The top is placed on the routed partition's views, so that the partition's abstract in the top's database is
# the one that the partition hands off, which sign-off compares with it.
# TOP_CHANNEL_VIEWS=$(CHANNEL_RESULTS) places the top on the placed partition's views, to start early.
TOP_RESULTS = $(BUILD)/hte_top/results
TOP_CHANNEL_VIEWS ?= $(BUILD)/backend/hte_channel
TOP_VIEWS = $(TOP_CHANNEL_VIEWS)/hte_channel.lef $(TOP_CHANNEL_VIEWS)/hte_channel_SS.lib
TOP_CHANNEL_STAGE = $(if $(filter $(CHANNEL_RESULTS),$(TOP_CHANNEL_VIEWS)),abstract-channel,backend-channel)

floorplan-top: synth-channel synth-top $(TOP_CHANNEL_STAGE)
	$(call openroad_stage,hte_top,$(TOP_SDC),2_floorplan,flow/hte_top/floorplan.tcl,$(TOP_RESULTS)/1_2_yosys.v $(TOP_VIEWS) $(OUTLINE_INPUTS),CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS))
	$(call openroad_stage,hte_top,$(TOP_SDC),2_pins,flow/hte_top/pins.tcl,$(TOP_RESULTS)/2_floorplan.odb $(TOP_VIEWS) flow/hte_top/port_buffers.tcl,CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS))
	$(call openroad_stage,hte_top,$(TOP_SDC),2_pdn,flow/hte_top/pdn.tcl,$(TOP_RESULTS)/2_pins.odb $(TOP_VIEWS),CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS))

place-top: floorplan-top
	$(call openroad_stage,hte_top,$(TOP_SDC),2_scan,flow/scripts/scan.tcl,$(TOP_RESULTS)/2_pdn.odb $(TOP_VIEWS),CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS))
	$(call openroad_stage,hte_top,$(TOP_SDC),3_1_global_place,flow/scripts/global_place.tcl,$(TOP_RESULTS)/2_scan.odb flow/scripts/timing.tcl $(TOP_VIEWS),CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS))
	$(call openroad_stage,hte_top,$(TOP_SDC),3_place,flow/scripts/place.tcl,$(TOP_RESULTS)/3_1_global_place.odb flow/scripts/timing.tcl $(TOP_VIEWS),CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS))

# Checks

# The partition through detailed placement, stopped by the flow's own checks
# (SDC objects, unconstrained endpoints, macros, supplies)
ci-flow: place-channel

# Each of those checks, and the floorplan check, on its bad input
ci-flow-cases: place-channel
	BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) tests/flow/run_checks.sh

early: place-channel synth-top
	signoff run signoff/hte_channel.toml -j $(NUM_CORES) --early $(CHANNEL_RESULTS)/3_place.odb --out $(BUILD)/signoff-early/hte_channel
	signoff run signoff/hte_top.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v --out $(BUILD)/signoff-early/hte_top

# A level without a placed database fails here. CI places only the partition
# and narrows the list: make check-floorplan FLOORPLAN_LEVELS=hte_channel
FLOORPLAN_LEVELS ?= hte_channel hte_top

check-floorplan:
	status=0; for level in $(FLOORPLAN_LEVELS); do \
	  $(OPENROAD) -python -no_splash -exit scripts/check_floorplan.py $$level $(BUILD)/$$level/results/3_place.odb || status=1; \
	done; exit $$status

# Pictures of the placed levels for the run records
PYTHON_EXE ?= python3

pictures:
	PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) -python -no_splash -exit scripts/layout_picture.py \
	  $(CHANNEL_RESULTS)/3_place.odb runs/hte_channel_placed.png 500
	PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) -python -no_splash -exit scripts/layout_picture.py \
	  $(TOP_RESULTS)/3_place.odb runs/hte_top_placed.png 1200
	PYTHON_EXE=$(PYTHON_EXE) $(OPENROAD) -python -no_splash -exit scripts/layout_picture.py \
	  $(BACKEND_OUT)/hte_top/5_2_route.odb runs/hte_top_routed.png 1200

# Four-state simulation of both synthesized netlists: no control output unknown after reset
check-reset-x: synth-channel synth-top
	BUILD=$(BUILD) scripts/check_reset_x.sh

# Hand-off reports of the placed levels, and each report on its bad input
.PHONY: reports check-reports
reports:
	status=0; \
	scripts/report_channel.sh hte_channel $(CHANNEL_RESULTS)/3_place.odb || status=1; \
	for level in hte_channel hte_top; do \
	  $(OPENROAD) -python -no_splash -exit scripts/report_floorplan.py $$level $(BUILD)/$$level/results/3_place.odb || status=1; \
	done; \
	scripts/report_flat_timing.sh || status=1; \
	exit $$status

check-reports:
	BUILD=$(BUILD) tests/reports/run_cases.sh

# Back end: the partition to GDS and views, then the top on the routed partition's views
.PHONY: backend-channel backend-top views signoff signoff-channel signoff-top own-checks
# The router's and the resizer's results depend on the thread count, so the back end's is pinned: the runs of
# record used 8 (and 5 for the partition's ECO, flow/backend.mk).
BACKEND_CORES = 8
BACKEND = $(MAKE) --no-print-directory -f flow/backend.mk NUM_CORES=$(BACKEND_CORES)
BACKEND_OUT = $(BUILD)/backend

# The partition goes to GDS from its second ECO round, which sizes cells on the first round's routed and
# extracted wires, since the first round judges the nets that it routes again on their estimates.
backend-channel: stitch-channel
	$(BACKEND) LEVEL=hte_channel PLACED=$(CHANNEL_RESULTS)/3_stitch.odb OUT=$(BACKEND_OUT)/hte_channel \
	  FINISH_FROM=eco-size ECO_REROUTE=nets finish views

# The top goes to GDS from its fourth ECO round. The functional and shift rounds repair timing and slew and
# route again only the nets that they touched; the size round resizes cells on the shift round's routed and
# extracted wires; the threshold-voltage round swaps cells on the size round's wires and lays no wire again
# (flow/backend.mk).
backend-top: stitch-top backend-channel
	$(BACKEND) LEVEL=hte_top PLACED=$(TOP_RESULTS)/3_stitch.odb OUT=$(BACKEND_OUT)/hte_top CHANNEL_VIEWS=$(BACKEND_OUT)/hte_channel \
	  FINISH_FROM=eco-vt ECO_REROUTE=nets finish views

# Hand-off views of each level: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC, in build/views.
# The SPEF comes from the sign-off runs' extraction, so make signoff must have run.
views: backend-top
	scripts/collect_views.sh $(BACKEND_OUT) $(BUILD)/signoff $(BUILD)/views

# The views of both levels timed in sta against their sign-off runs, and the per-channel table
.PHONY: check-views report-channels
BENCH_LOG ?= $(BUILD)/signoff/hte_top/bench/run.test=workload.log

check-views:
	NUM_CORES=$(NUM_CORES) scripts/check_views.sh $(BUILD)/views $(BUILD)/signoff

report-channels:
	scripts/report_channels.sh '$(BENCH_LOG)' $(BUILD)/views/hte_top_channels.rst $(BUILD)/signoff

# Full sign-off of both levels in both modes, then the project's own checks. Both levels
# are run whatever the first one's verdict; the target fails if either fails. Parts that do not depend on each
# other run side by side, each in a log of its own that is printed when it ends: the partition's sign-off beside
# the top's back end, and the own checks on the routed layout beside the top's sign-off. The top's sign-off
# starts only once the partition's has ended, since its levels check reads the partition's sign-off report,
# which a running sign-off has emptied.
signoff-channel: backend-channel
	$(BACKEND) LEVEL=hte_channel OUT=$(BACKEND_OUT)/hte_channel SIGNOFF_OUT=$(BUILD)/signoff/hte_channel signoff

signoff-top: backend-top
	$(BACKEND) LEVEL=hte_top OUT=$(BACKEND_OUT)/hte_top SIGNOFF_OUT=$(BUILD)/signoff/hte_top CHANNEL_VIEWS=$(BACKEND_OUT)/hte_channel signoff

SIGNOFF_LOGS = $(BUILD)/logs
signoff: backend-channel
	mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory signoff-channel > $(SIGNOFF_LOGS)/signoff-channel.log 2>&1 & channel=$$!; \
	$(MAKE) --no-print-directory backend-top || status=1; \
	$(MAKE) --no-print-directory own-checks-layout > $(SIGNOFF_LOGS)/own-checks-layout.log 2>&1 & layout=$$!; \
	wait $$channel || status=1; cat $(SIGNOFF_LOGS)/signoff-channel.log; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	wait $$layout || status=1; cat $(SIGNOFF_LOGS)/own-checks-layout.log; \
	exit $$status

# The project's own checks on the routed levels: scan shift through every chain, four-state reset,
# per-channel spread and latency, clock trees, floorplan figures, and flat timing across the hierarchy, which
# reads both levels' sign-off netlists and SPEF
.PHONY: own-checks-layout flat-timing
own-checks: own-checks-layout
	$(MAKE) --no-print-directory flat-timing

own-checks-layout: backend-top
	status=0; \
	BUILD=$(BUILD) scripts/check_scan_shift.sh hte_top $(BACKEND_OUT)/hte_top/6_final.odb $(BACKEND_OUT)/hte_channel/6_final.odb || status=1; \
	BUILD=$(BUILD) scripts/check_reset_x.sh || status=1; \
	scripts/report_channel.sh hte_channel $(BACKEND_OUT)/hte_channel/6_final.odb || status=1; \
	REPORT_LEVEL=hte_channel REPORT_DB=$(BACKEND_OUT)/hte_channel/6_final.odb $(OPENROAD) -no_splash -exit scripts/report_clocks.tcl || status=1; \
	REPORT_LEVEL=hte_top REPORT_DB=$(BACKEND_OUT)/hte_top/6_final.odb CHANNEL_VIEWS=$(BACKEND_OUT)/hte_channel $(OPENROAD) -no_splash -exit scripts/report_clocks.tcl || status=1; \
	for level in hte_channel hte_top; do \
	  $(OPENROAD) -python -no_splash -exit scripts/report_floorplan.py $$level $(BACKEND_OUT)/$$level/6_final.odb || status=1; \
	done; \
	exit $$status

flat-timing:
	TOP_NETLIST=$(BUILD)/signoff/hte_top/layout/final.v CHANNEL_NETLIST=$(BUILD)/signoff/hte_channel/layout/final.v \
	  TOP_SPEF=$(BUILD)/signoff/hte_top/parasitics/SS.spef CHANNEL_SPEF=$(BUILD)/signoff/hte_channel/parasitics/SS.spef \
	  scripts/report_flat_timing.sh
