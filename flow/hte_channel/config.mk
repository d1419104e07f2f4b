# hte_channel synthesis in ORFS
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = hte_channel
export PLATFORM = asap7

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(PROJECT_ROOT)/flow/scripts/design_files.py $(PROJECT_ROOT)/designs/hte_channel.json))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/hte_channel.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Corner and cells
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 833

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop must map to a DFFHQN or
# DFFLQN that the scan stage can swap. The platform assigns this list after us.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# Mapping for speed
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
