# SETUP
export DESIGN_NAME = louth_beq
export PLATFORM = ihp-sg13g2
export BLOCK_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_LIB_DIR := $(abspath $(BLOCK_DIR)/../lib)
export PROJECT_ROOT := $(abspath $(BLOCK_DIR)/../..)
export NUM_CORES ?= 8

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/rtl/*/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/louth_beq.func.sdc

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Both corners in every session, so repair sees setup at slow and hold at fast.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

export SKIP_REPORT_METRICS = 1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8474
export REMOVE_ABC_BUFFERS = 1
# The sine and cosine tables are 512x12 ROMs, built from gates.
export SYNTH_MEMORY_MAX_BITS = 8192
ifneq ($(LANES),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# FLOORPLAN
# DIE_AREA and CORE_AREA come from the synthesized area (floorplan_size.py).
-include $(WORK_HOME)/floorplan_area.mk
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PRE_MACRO_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/grid_finish.tcl
export FASTROUTE_TCL = $(BLOCK_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.50
# The placer's congestion estimate stays near 1.2 through every inflation
# round, held there by the gcells of the SRAM pin rows, so the rounds only
# cost time. Routability is judged at global route.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place_setup.tcl
export PRE_RESIZE_TCL = $(BLOCK_DIR)/place_setup.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place_setup.tcl
