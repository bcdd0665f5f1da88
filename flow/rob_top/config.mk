PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD_DIR ?= $(PROJECT_DIR)/build

export DESIGN_NAME = rob_top
export DESIGN_NICKNAME = rob_top
export PLATFORM = asap7

# synthesis
# rob_bank is elaborated for its ports and then kept as a black box. slang
# still checks the bank's own modules, so its memory views are read as well.
RTL_FILES = rob_pkg.sv \
            rob_sram_256x128.sv \
            rob_sram_256x64.sv \
            rob_rf_128x64.sv \
            rob_rf_64x64.sv \
            rob_clock_gate.sv \
            rob_reset_sync.sv \
            rob_secded_enc.sv \
            rob_secded_dec.sv \
            rob_cell_store.sv \
            rob_free_list.sv \
            rob_bank.sv \
            rob_ingress.sv \
            rob_egress.sv \
            rob_config.sv \
            rob_admit.sv \
            rob_tracker.sv \
            rob_order.sv \
            rob_deliver.sv \
            rob_fl_queue.sv \
            rob_bank_shadow.sv \
            rob_top.sv
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,$(RTL_FILES))
export VERILOG_INCLUDE_DIRS = $(PROJECT_DIR)/rtl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = rob_bank
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/scripts/top_synth_canonicalize.tcl
export SDC_FILE = $(PROJECT_DIR)/constraints/rob_top_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full-adder map and the area-first mapping leave carry chains and
# wide muxes about 150 ps too slow at 1 GHz, so map for delay from plain gates.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Plain flip-flops map to DFFHQN only, because DFFHQx4 has no scan twin and the
# scan stage swaps every flip-flop for SDFH. The platform assigns this list, so
# it is overridden here.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export DONT_USE_CELLS

# register files, read as black boxes from their Liberty views
MACROS = fakeregfile_128x64
BANK_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export GDS_ALLOW_EMPTY = fake.*

# bank abstract, written from the placed bank
# Its Liberty view stays out of synthesis, where the bank is a black box, so
# that a new abstract does not start the top synthesis again.
BANK_VIEWS ?= $(BUILD_DIR)/rob_bank/views
export BANK_LEF ?= $(BANK_VIEWS)/rob_bank.lef
export BANK_LIB ?= $(BANK_VIEWS)/rob_bank_ss.lib
export BANK_LIB_FF ?= $(BANK_VIEWS)/rob_bank_ff.lib
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) $(BANK_LEF)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS) $(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# floorplan
# channels, margin and pin pitches
export BANK_CHANNEL = 12
export HUB_TRACK_SHARE = 0.5
export CORE_MARGIN = 0.27
export MACRO_HALO = 1
export REGFILE_CHANNEL = 16
export BUS_PIN_TRACKS = 2
export INNER_PIN_TRACKS = 4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 8
export BANK_SCAN_CHAINS = 2

# power grid and supply bumps
export MESH_PITCH = 10
export MESH_WIDTH = 2.0
# M8 offset: a VDD strap at y 213.9 to 215.9 um, 1 um under the notch edge,
# the clearance that pdngen keeps from the notch
export MESH_OFFSET_M8 = 11.03
export STRAP_PITCH = 2.16
export BUMP_PITCH = 50
export BUMP_SIZE = 16

# placement
export PLACE_DENSITY = 0.65
export TIE_SEPARATION = 0
# every second row kept free of cells from 14 um west, 20 um south, 45 um
# north and 20 um east of the notch's inner corner (top_pin_edges.tcl,
# thin_corner_rows)
export CORNER_THINNING = 14 20 45 20 2

# global routing, share of each layer's tracks kept back
# Near the platform's 0.25. With 0.5 on M2 and 0.4 on M3 the route of run
# top_cts_2 left 2,267 overflow after three iterations at the inner corner
# and the hub pin rows, at 33% usage overall; these left 79 after ten.
export ROUTING_ADJUSTMENTS = M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.1 M7 0.1
export GRT_ITERATIONS = 12
# clock on M5 to M7, as the tree stage estimates it, and its branches
# balanced on the global routes (top_back_grt.tcl, clock_balance.tcl)
export MIN_CLK_ROUTING_LAYER = M5
# bank pins: a buffer where the net reaches another bank or runs further
export BANK_PIN_LIMIT = 30
export BANK_PIN_INPUT_CELL = BUFx4_ASAP7_75t_R
export BANK_PIN_OUTPUT_CELL = BUFx4_ASAP7_75t_R
# mean clock latency of the bank's flip-flops behind its clock pin at SS, in
# ps (make skew on run top_route_6: 229.5; the model's latest is 248.4)
export BANK_CLOCK_INSERTION = 229.5
# clock leaves: flip-flops and span of each
export CTS_LEAF_SIZE = 12
export CTS_LEAF_DIAMETER = 20
export CLOCK_BALANCE = gates leaves
export CLOCK_BALANCE_ROUNDS = 4
export CLOCK_BALANCE_FINAL_ROUNDS = 2
export CLOCK_BALANCE_PCT = 90
export CLOCK_BALANCE_STEP_PS = 10
export CLOCK_BALANCE_CELL = BUFx2_ASAP7_75t_L
