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
export PRE_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place_setup.tcl
# Ports whose registers are held beside their pins for global placement
export REGISTERS_AT_PINS = soft_*
export PRE_RESIZE_TCL = $(BLOCK_DIR)/place_setup.tcl
# The channel blockages steer global placement only (flow/lib/channels.tcl).
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/detail_place_setup.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(BLOCK_DIR)/cts_setup.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/cts_repair.tcl
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt
# SDC_FILE is unset by the time the tree is built, so its path goes under a name of our own.
export CLOCK_TREE_SDC = $(SDC_FILE)
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING = 900
# Taps of the middle, as columns and rows
export CLOCK_MIDDLE_TAPS = 2 4
# Sinks behind one head (a clock gate or a head buffer), and the head buffer, which should be
# about as slow into its local buffer as an sg13g2_slgcp_1.
export CLOCK_HEAD_SINKS = 64
export CLOCK_HEAD_BUFFER = sg13g2_buf_2
# Widest half perimeter of one head's sinks (um). With the soft-stream registers at their
# pins, 700 gives the northwest quarter 9 tap buffers, one over the fanout limit.
export CLOCK_HEAD_SPAN = 750
export CLOCK_MIN_LAYER = Metal4
export CLOCK_MAX_LAYER = Metal5
# Clock wire RC for the placement estimate, as corner, kohm and pF a micron. The tree and
# trunk nets run on Metal4 and Metal5, whose wire in the sign-off extraction of the routed
# database takes 0.44 ohm and 0.136 fF a micron plus 20 ohm a via cut (kit rules, nominal).
# The capacitance is scaled as sign-off scales it (1.12 at slow, 0.88 at fast), and the
# resistance carries the via stacks at each pin. The platform's 2.49 ohm a micron put the
# clock stage's insertion 0.26 ns late against extraction.
export CLOCK_WIRE_RC = slow 0.70E-03 0.152E-03 fast 0.70E-03 0.120E-03
# Leaf nets earlier than the latest by more than the window are slowed (ns).
export CLOCK_LEAF_WINDOW = 0.25
export CLOCK_LEAF_PASSES = 4
# Masters for a slowed tree driver, fastest first.
export CLOCK_SLOW_MASTERS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
# Nets longer than this (um, pins' half perimeter) keep a driver no weaker than the master.
export CLOCK_BALANCE_REACH = 100
export CLOCK_LONG_NET_MASTER = sg13g2_buf_4
# Slew allowed at slow behind a slowed driver (ns). At the clock pins it stays well inside
# sign-off's 150 ps at typical, which reads 0.6 of slow. At the inputs of the next tree stage
# the kit allows 2.5 ns, and that stage restores the edge.
export CLOCK_SINK_MAX_SLEW = 0.2
export CLOCK_STAGE_MAX_SLEW = 0.8
# Local and leaf buffers below each head
export CLOCK_LOCAL_BUFFER = sg13g2_buf_16
export CLOCK_LEAF_BUFFER = sg13g2_buf_8
# Drives each group of a clock net split for the fanout limit (cts_repair.tcl).
export CLOCK_FANOUT_BUFFER = sg13g2_buf_8
# The kit's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 300
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
# Repair after the tree. A hold margin of 0.03 ns left nothing at sign-off.
export CLOCK_SETUP_MARGIN = 0.05
export CLOCK_HOLD_MARGIN = 0.1

# ROUTING
# Capacitance factors of sign-off's extraction at each corner, for the parasitics of the
# route ECO and the ECO (flow/lib/parasitics.tcl).
export SIGNOFF_CAP_FACTORS = slow 1.12 fast 0.88
# Global routing and antenna repair run in route_global.tcl, on ORFS's loader, in place
# of the stock step, whose antenna pass takes no ratio margin.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export ROUTE_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4-Metal5 0.15
export ROUTE_SETUP_MARGIN = 0.05
export ROUTE_HOLD_MARGIN = 0.1
# Percent margins on the slew and load limits for repair on global routes and in the route
# ECO: sign-off read 42 load and 19 slew misses at slow on the first routes that met them.
export ROUTE_SLEW_MARGIN = 30
export ROUTE_CAP_MARGIN = 30
# New repair cells within this distance of a macro (um) are moved to its side of their
# loads. The route ECO left sg13g2_buf_1 cells up to 19 um beyond an SRAM from their loads.
export ROUTE_MACRO_REACH = 25

# DETAILED ROUTE
# From about the twelfth pass the markers stay near 130, all Metal4 shorts at SRAM supply
# pins, at four minutes a pass. They are left to the route repair.
export DETAILED_ROUTE_END_ITERATION = 16
# The clock trunk is routed first, in a pass of its own on Metal4 and Metal5, and is frozen
# in every later pass (flow/lib/trunk_route.tcl). Its markers are gone by the fourth pass.
export TRUNK_ROUTE_ITERATIONS = 8

# ROUTE REPAIR
# Detailed-routing passes for the nets that are routed again after the first detailed route.
export ROUTE_REPAIR_ITERATIONS = 10
export ROUTE_ANTENNA_ROUNDS = 3

# ROUTE ECO
# Repair of slew, load, setup and hold on the extracted routed wires (route_eco.tcl). At
# nominal capacitance, sign-off read setup 0.085 ns and hold 0.014 ns worse than OpenRCX's
# extraction. OpenRCX's SPEF is now read with sign-off's factors, and the margins stay.
export ROUTE_ECO_SETUP_MARGIN = 0.1
export ROUTE_ECO_HOLD_MARGIN = 0.05
export ROUTE_ECO_ITERATIONS = 10
# An sg13g2_buf_1 read 8.4 ns/pF of slew at slow on route-3, so it meets the SRAM inputs'
# 0.595 ns with 30% margin over about 230 um of wire.
export ROUTE_ECO_BUFFER_SPREAD = 150
export ROUTE_ECO_BUFFER = sg13g2_buf_4
# Percent margins of the ECO's search (eco.tcl) on OpenRCX's slew and load at slow. The
# sign-off extraction read both up to 12.3% higher on route-3.
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN = 15

# FINISH
# Decap cells break M1.b on this kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ECO
# Buffers an SRAM output whose net is within the ECO's margins of its load limit
export ECO_MACRO_BUFFER = sg13g2_buf_4
# Buffers a logic cell's output in the same case
export ECO_DRIVER_BUFFER = sg13g2_buf_8
# Timing repair on the final extraction. On route-13a the ECO started at +0.126 ns of setup
# and +0.047 ns of hold, and sign-off read +0.130 and +0.060 ns, against the release's floors
# of +0.160 and +0.058 ns.
export ECO_SETUP_MARGIN = 0.3
export ECO_HOLD_MARGIN = 0.08

# HAND-OFF VIEWS
# The typical corner is loaded by the view sessions only.
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
