# A level from its placed and stitched database to GDS, views and sign-off
#   make -f flow/backend.mk LEVEL=hte_channel finish views
#   make -f flow/backend.mk LEVEL=hte_top finish
# Each stage reruns only when the content of its inputs changes (flow/scripts/stage.py).

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

LEVEL ?= hte_channel
PLACED ?= build/$(LEVEL)/results/3_stitch.odb
SYNTH ?= $(dir $(PLACED))1_2_yosys.v
OUT ?= build/backend/$(LEVEL)
SDC = constraints/$(LEVEL).func.sdc
SHIFT_SDC = constraints/$(LEVEL).shift.sdc
# The routed partition's views, which the top's back end reads
CHANNEL_VIEWS ?= build/backend/hte_channel
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
# ECO reroute: all (every signal wire, on the guides) or nets (only the touched nets)
ECO_REROUTE ?= all
# Threads of the ECO stages. The router's result depends on the thread count.
ECO_CORES ?= 8

STAGE := $(PYTHON) flow/scripts/stage.py
PLATFORM = $(FLOW_HOME)/platforms/asap7
export NUM_CORES

LEVEL_VIEWS = $(if $(filter hte_top,$(LEVEL)),$(foreach view,hte_channel.lef hte_channel_SS.lib hte_channel_TT.lib hte_channel_FF.lib,$(CHANNEL_VIEWS)/$(view)))
LEVEL_INPUTS = flow/scripts/load_corners.tcl flow/scripts/checks.tcl flow/scripts/scan_controls.tcl flow/scripts/sram_clocks.tcl \
	flow/scripts/clock_structure.tcl \
	flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/backend.tcl $(SDC) $(LEVEL_VIEWS)

.PHONY: start cts global-route route eco-func eco-size eco-vt eco finish gds views signoff
# The goals given together (finish views) run one after the other, also under make -j, since views reads
# what finish writes and is no prerequisite of it.
.NOTPARALLEL:

# $(call openroad_stage,OUTPUT,SCRIPT,INPUTS[,SETTINGS[,THREADS]])
openroad_stage = $(STAGE) --out $(OUT)/$(1) \
	$(addprefix --in ,$(2) $(3) $(LEVEL_INPUTS)) $(addprefix --set ,$(4)) \
	--set FLOW_LEVEL=$(LEVEL) --set RESULTS_DIR=$(OUT) --set SDC_FILE=$(SDC) \
	$(if $(LEVEL_VIEWS),--set CHANNEL_VIEWS=$(CHANNEL_VIEWS)) \
	--env FLOW_HOME=$(FLOW_HOME) --env NUM_CORES=$(or $(5),$(NUM_CORES)) \
	--log $(OUT)/logs/$(basename $(1)).log -- $(OPENROAD) -no_splash -exit $(2)

# Start from the placed level
start:
	$(STAGE) --out $(OUT)/3_place.odb --in $(PLACED) -- cp $(PLACED) $(OUT)/3_place.odb
	$(STAGE) --out $(OUT)/1_2_yosys.v --in $(SYNTH) -- cp $(SYNTH) $(OUT)/1_2_yosys.v
	$(STAGE) --out $(OUT)/2_scan_chains.json --in $(dir $(PLACED))2_scan_chains.json -- cp $(dir $(PLACED))2_scan_chains.json $(OUT)/2_scan_chains.json

cts: start
	$(call openroad_stage,4_cts.odb,flow/scripts/cts.tcl,$(OUT)/3_place.odb)

# Detailed routing runs only on a global route without overflow and with timing
# within 10% of the period (route.tcl stops otherwise). The top's setup gate is 150 ps, so that a top whose
# estimated setup misses by more still goes to its ECO rounds and to sign-off, which judge it on routed wires;
# the hold gate stays at 10% of the period.
ROUTE_SETUP_GATE = $(if $(filter hte_top,$(LEVEL)),ROUTE_SETUP_GATE=150)
global-route: cts
	$(call openroad_stage,5_1_grt.odb,flow/scripts/route.tcl,$(OUT)/4_cts.odb,ROUTE_STEP=global $(ROUTE_SETUP_GATE))

route: global-route
	$(call openroad_stage,5_2_route.odb,flow/scripts/route.tcl,$(OUT)/5_1_grt.odb,ROUTE_STEP=detailed)

# Timing ECO on the routed layout, one mode a session: functional setup, hold and slew, then shift
# hold, each routing again only the nets that it touched and those of the input's routing
# violations (ECO_REROUTE=nets, set by the Makefile). The ECO legalizes only the cells that it changed and frees
# the pins that the router cannot reach. ECO_REROUTE=all takes every signal wire off after the repair and routes
# again on the guides.
# $(call extract_stage,DATABASE): its SPEF, written in a session of its own
extract_stage = $(STAGE) --out $(OUT)/$(1).spef --in flow/scripts/extract.tcl --in $(OUT)/$(1).odb \
	--in flow/scripts/load.tcl --in flow/$(LEVEL)/settings.tcl \
	--set FLOW_LEVEL=$(LEVEL) --set RESULTS_DIR=$(OUT) --set EXTRACT_INPUT=$(OUT)/$(1).odb --set EXTRACT_OUTPUT=$(OUT)/$(1).spef \
	$(if $(LEVEL_VIEWS),--set CHANNEL_VIEWS=$(CHANNEL_VIEWS)) --env FLOW_HOME=$(FLOW_HOME) --env NUM_CORES=$(NUM_CORES) \
	--log $(OUT)/logs/$(1)_extract.log -- $(OPENROAD) -no_splash -exit flow/scripts/extract.tcl

eco-func: route
	$(call extract_stage,5_2_route)
	$(call openroad_stage,5_3_eco_func.odb,flow/scripts/eco.tcl,$(OUT)/5_2_route.odb $(OUT)/5_2_route.spef $(OUT)/5_route_drc.rpt,ECO_MODE=func ECO_REROUTE=$(ECO_REROUTE) ECO_INPUT=$(OUT)/5_2_route.odb ECO_SPEF=$(OUT)/5_2_route.spef ECO_OUTPUT=$(OUT)/5_3_eco_func.odb ECO_DRC_REPORT=$(OUT)/5_route_drc.rpt,$(ECO_CORES))

# Size round on the previous round's routed and extracted wires, by sizing alone (ECO_MODE=size). Its setup
# margin leaves room for the partition's port paths, which flat timing reads through the partition's own
# netlist. At the top the size round follows the shift round (target eco), which repairs hold in shift mode on
# the first round's wires: the partitions' views carry their scan inputs' checks on scan_clk, and the hop from
# the top's chain feed into a partition's first scan flop is timed in shift mode only. The partition's size
# round follows its functional round.
ECO_SETUP_MARGIN ?= 25
ECO_SLEW_MARGIN ?= 20
SIZE_ROUND_AFTER = $(if $(filter hte_top,$(LEVEL)),eco,eco-func)
SIZE_FROM = $(if $(filter hte_top,$(LEVEL)),5_4_eco_shift,5_3_eco_func)
SIZE_DRC = $(if $(filter hte_top,$(LEVEL)),5_eco_shift_drc.rpt,5_eco_func_drc.rpt)
eco-size: $(SIZE_ROUND_AFTER)
	$(call extract_stage,$(SIZE_FROM))
	$(call openroad_stage,5_5_eco_size.odb,flow/scripts/eco.tcl,$(OUT)/$(SIZE_FROM).odb $(OUT)/$(SIZE_FROM).spef $(OUT)/$(SIZE_DRC),ECO_MODE=size ECO_REROUTE=$(ECO_REROUTE) ECO_INPUT=$(OUT)/$(SIZE_FROM).odb ECO_SPEF=$(OUT)/$(SIZE_FROM).spef ECO_OUTPUT=$(OUT)/5_5_eco_size.odb ECO_DRC_REPORT=$(OUT)/$(SIZE_DRC) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN),$(ECO_CORES))

# Threshold-voltage round on the size round's routed and extracted wires (flow/scripts/eco_vt.tcl): no cell
# moves and no wire is laid again, so the slew and setup that it judges on are those of the layout that goes to
# GDS, where a sizing round's repairs on the nets that it routes again can be lost once they are routed. The top
# goes to GDS from it (FINISH_FROM=eco-vt).
ECO_VT_SLEW_MARGIN ?= 10
ECO_VT_SETUP_MARGIN ?= 25
ECO_VT_HOLD_MARGIN ?= 5
eco-vt: eco-size
	$(call extract_stage,5_5_eco_size)
	$(call openroad_stage,5_6_eco_vt.odb,flow/scripts/eco_vt.tcl,$(OUT)/5_5_eco_size.odb $(OUT)/5_5_eco_size.spef,ECO_INPUT=$(OUT)/5_5_eco_size.odb ECO_SPEF=$(OUT)/5_5_eco_size.spef ECO_OUTPUT=$(OUT)/5_6_eco_vt.odb ECO_VT_SLEW_MARGIN=$(ECO_VT_SLEW_MARGIN) ECO_VT_SETUP_MARGIN=$(ECO_VT_SETUP_MARGIN) ECO_VT_HOLD_MARGIN=$(ECO_VT_HOLD_MARGIN),$(ECO_CORES))

eco: eco-func
	$(call extract_stage,5_3_eco_func)
	$(call openroad_stage,5_4_eco_shift.odb,flow/scripts/eco.tcl,$(OUT)/5_3_eco_func.odb $(OUT)/5_3_eco_func.spef $(OUT)/5_eco_func_drc.rpt $(SHIFT_SDC),ECO_MODE=shift ECO_REROUTE=$(ECO_REROUTE) ECO_INPUT=$(OUT)/5_3_eco_func.odb ECO_SPEF=$(OUT)/5_3_eco_func.spef ECO_OUTPUT=$(OUT)/5_4_eco_shift.odb ECO_DRC_REPORT=$(OUT)/5_eco_func_drc.rpt SHIFT_SDC=$(SHIFT_SDC),$(ECO_CORES))

# Fill, final database and DEF, then the GDS streamed by KLayout with the kit's cells
# FINISH_FROM=eco-func takes the functional ECO's database instead of the detailed route's, FINISH_FROM=eco-size
# that of its second round, FINISH_FROM=eco-vt that of its third, and FINISH_FROM=eco the shift ECO's after the first.
FINISH_FROM ?= route
FINISH_SOURCE = $(OUT)/$(or $(FINISH_DB_$(FINISH_FROM)),5_2_route).odb
FINISH_DB_eco-func = 5_3_eco_func
FINISH_DB_eco-size = 5_5_eco_size
FINISH_DB_eco-vt = 5_6_eco_vt
FINISH_DB_eco = 5_4_eco_shift
finish: $(FINISH_FROM)
	$(call openroad_stage,6_final.odb,flow/scripts/finish.tcl,$(FINISH_SOURCE),$(if $(filter eco-func eco-size eco-vt eco,$(FINISH_FROM)),FINISH_SOURCE=$(FINISH_SOURCE)))
	$(MAKE) -f flow/backend.mk --no-print-directory gds

# The .lyt names its LEFs relative to the DEF's folder, so it is written beside the DEF.
# The top merges the routed partition's GDS. The SRAMs are black boxes with no layout of
# their own in the kit, so their cells stay empty (GDS_ALLOW_EMPTY).
TOP_MACRO_LEFS = $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeram7_64x256.lef $(CHANNEL_VIEWS)/hte_channel.lef
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(if $(filter hte_top,$(LEVEL)),$(TOP_MACRO_LEFS))
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(if $(filter hte_top,$(LEVEL)),$(CHANNEL_VIEWS)/6_final.gds)

gds:
	$(STAGE) --out $(OUT)/6_final.gds --in $(OUT)/6_final.def --in $(PLATFORM)/KLayout/asap7.lyt $(addprefix --in ,$(GDS_CELLS)) \
	  --log $(OUT)/logs/6_gds.log -- sh -c '\
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(OUT) && \
	  GDS_ALLOW_EMPTY="$(if $(filter hte_top,$(LEVEL)),fakeram.*)" \
	  $(KLAYOUT) -zz -rd design_name=$(LEVEL) -rd in_def=$(OUT)/6_final.def -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file= -rd out_file=$(OUT)/6_final.gds -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py'

# Views for the level above: abstract LEF, netlist, and Liberty one corner a session.
# VIEW_FROM=4_cts writes them from the tree alone into $(OUT)/cts_views, for a top that starts early.
VIEW_FROM ?= 6_final
VIEW_DIR = $(if $(filter 6_final,$(VIEW_FROM)),$(OUT),$(OUT)/$(VIEW_FROM)_views)
VIEW_CORNERS = SS TT FF
view_stage = $(STAGE) --out $(VIEW_DIR)/$(1) --in flow/scripts/views.tcl --in $(OUT)/$(VIEW_FROM).odb \
	--in flow/scripts/load.tcl --in flow/scripts/abstract.tcl --in flow/$(LEVEL)/settings.tcl --in $(SDC) \
	--set FLOW_LEVEL=$(LEVEL) --set RESULTS_DIR=$(OUT) --set SDC_FILE=$(SDC) --set VIEW_SOURCE=$(OUT)/$(VIEW_FROM).odb \
	--set VIEW_KIND=$(2) --set VIEW_OUT=$(VIEW_DIR)/$(1) $(if $(3),--set FLOW_CORNER=$(3)) \
	$(addprefix --in ,$(LEVEL_VIEWS)) $(if $(LEVEL_VIEWS),--set CHANNEL_VIEWS=$(CHANNEL_VIEWS)) \
	--env FLOW_HOME=$(FLOW_HOME) --env NUM_CORES=$(NUM_CORES) \
	--log $(VIEW_DIR)/logs/$(basename $(1)).log -- $(OPENROAD) -no_splash -exit flow/scripts/views.tcl

# A corner's Liberty view: the functional and the shift model, each in a session of its own, merged with their
# check tables (flow/scripts/merge_views.py)
lib_part = VIEW_MODE=$(2) SDC_FILE=$(3) VIEW_OUT=$(VIEW_DIR)/view_parts/$(LEVEL)_$(1)_$(2).lib \
	$(OPENROAD) -no_splash -exit flow/scripts/views.tcl
lib_view_stage = $(STAGE) --out $(VIEW_DIR)/$(LEVEL)_$(1).lib --in flow/scripts/views.tcl --in flow/scripts/merge_views.py \
	--in $(OUT)/$(VIEW_FROM).odb --in flow/scripts/load.tcl --in flow/$(LEVEL)/settings.tcl --in $(SDC) --in $(SHIFT_SDC) \
	--set FLOW_LEVEL=$(LEVEL) --set RESULTS_DIR=$(OUT) --set VIEW_SOURCE=$(OUT)/$(VIEW_FROM).odb --set VIEW_KIND=lib \
	--set FLOW_CORNER=$(1) $(addprefix --in ,$(LEVEL_VIEWS)) $(if $(LEVEL_VIEWS),--set CHANNEL_VIEWS=$(CHANNEL_VIEWS)) \
	--env FLOW_HOME=$(FLOW_HOME) --env NUM_CORES=$(NUM_CORES) \
	--log $(VIEW_DIR)/logs/$(LEVEL)_$(1).log -- sh -c 'mkdir -p $(VIEW_DIR)/view_parts && \
	$(call lib_part,$(1),func,$(SDC)) && $(call lib_part,$(1),shift,$(SHIFT_SDC)) && \
	$(PYTHON) flow/scripts/merge_views.py $(foreach mode,func shift,$(VIEW_DIR)/view_parts/$(LEVEL)_$(1)_$(mode).lib \
	$(VIEW_DIR)/view_parts/$(LEVEL)_$(1)_$(mode).lib.checks) $(VIEW_DIR)/$(LEVEL)_$(1).lib'

views:
	$(call view_stage,$(LEVEL).lef,lef)
	$(call view_stage,$(LEVEL).v,verilog)
	$(foreach corner,$(VIEW_CORNERS),$(call lib_view_stage,$(corner)) && ) true

signoff:
	signoff run signoff/$(LEVEL).toml --record -j $(NUM_CORES) -D results=$(OUT) $(if $(LEVEL_VIEWS),-D channel_views=$(CHANNEL_VIEWS)) --out $(SIGNOFF_OUT)
