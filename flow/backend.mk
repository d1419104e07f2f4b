# hte_channel from the placed and stitched database to GDS and sign-off
# make -f flow/backend.mk PLACED=build/hte_channel/results/3_stitch.odb finish

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

PLACED ?= build/hte_channel/results/3_stitch.odb
SYNTH ?= $(dir $(PLACED))1_2_yosys.v
OUT ?= build/backend/hte_channel
SDC = constraints/hte_channel.func.sdc
CAPTURE_SDC = constraints/hte_channel.capture.sdc
SIGNOFF_OUT ?= build/backend/signoff_full

STAGE := $(PYTHON) flow/scripts/stage.py
PLATFORM = $(FLOW_HOME)/platforms/asap7
export NUM_CORES

.PHONY: start cts global-route route finish gds capture-check signoff

# $(call openroad_stage,OUTPUT,SCRIPT,INPUTS[,SETTINGS])
openroad_stage = $(STAGE) --out $(OUT)/$(1) \
	$(addprefix --in ,$(2) $(3) flow/scripts/checks.tcl \
	  flow/hte_channel/settings.tcl $(SDC) $(CAPTURE_SDC)) $(addprefix --set ,$(4)) \
	--set FLOW_LEVEL=hte_channel --set RESULTS_DIR=$(OUT) --set SDC_FILE=$(SDC) --set CAPTURE_SDC=$(CAPTURE_SDC) \
	--env FLOW_HOME=$(FLOW_HOME) --env NUM_CORES=$(NUM_CORES) \
	--log $(OUT)/logs/$(basename $(1)).log -- $(OPENROAD) -no_splash -exit $(2)

# Start from the placed partition
start:
	$(STAGE) --out $(OUT)/3_place.odb --in $(PLACED) -- cp $(PLACED) $(OUT)/3_place.odb
	$(STAGE) --out $(OUT)/1_2_yosys.v --in $(SYNTH) -- cp $(SYNTH) $(OUT)/1_2_yosys.v

cts: start
	$(call openroad_stage,4_cts.odb,flow/scripts/cts.tcl,$(OUT)/3_place.odb)

# Detailed routing runs only on a global route without overflow and with timing
# within 10% of the period (route.tcl stops otherwise)
global-route: cts
	$(call openroad_stage,5_1_grt.odb,flow/scripts/route.tcl,$(OUT)/4_cts.odb,ROUTE_STEP=global)

route: global-route
	$(call openroad_stage,5_2_route.odb,flow/scripts/route.tcl,$(OUT)/5_1_grt.odb,ROUTE_STEP=detailed)

# Fill, final database and DEF, then the GDS streamed by KLayout with the kit's cells
finish: route
	$(call openroad_stage,6_final.odb,flow/scripts/finish.tcl,$(OUT)/5_2_route.odb)
	$(MAKE) -f flow/backend.mk --no-print-directory gds

# The .lyt names its LEFs relative to the DEF's folder, so it is written beside the DEF.
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds:
	$(STAGE) --out $(OUT)/6_final.gds --in $(OUT)/6_final.def --in $(PLATFORM)/KLayout/asap7.lyt \
	  --log $(OUT)/logs/6_gds.log -- sh -c '\
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	    --output $(OUT)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(OUT) && \
	  $(KLAYOUT) -zz -rd design_name=hte_channel -rd in_def=$(OUT)/6_final.def -rd in_files="$(GDS_CELLS)" \
	    -rd seal_file= -rd out_file=$(OUT)/6_final.gds -rd tech_file=$(OUT)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py'

# PHY read capture in both views, on the latest database here
capture-check:
	RCLK_CAPTURE_DB=$(firstword $(wildcard $(OUT)/6_final.odb $(OUT)/5_2_route.odb $(OUT)/4_cts.odb) $(OUT)/3_place.odb) \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_init -exit scripts/check_rclk_capture.tcl

signoff: finish
	signoff run signoff/hte_channel.toml -j $(NUM_CORES) -D results=$(OUT) --out $(SIGNOFF_OUT)
