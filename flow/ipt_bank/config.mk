# ipt_bank partition on ASAP7
# DONT_USE_CELLS comes on make's command line from flow/Makefile, because the platform overwrites it.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = ipt_bank
export DESIGN_NICKNAME = ipt_bank

# Sources
DESIGN_JSON ?= $(PROJECT_DIR)/designs/ipt_bank.json
READ_JSON := $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))'
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell $(READ_JSON) $(DESIGN_JSON) files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_DIR)/,$(shell $(READ_JSON) $(DESIGN_JSON) inc))
export SDC_FILE = $(PROJECT_DIR)/constraints/ipt_bank.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Corners
# The macro has only a typical view, so both corners read it and the SDC derates it.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/common/set_rc.tcl

# Synthesis
# The first flavour gives flops, ties and taps. The stock adder map uses HAxp5, which
# the cell list bars, and the internal ABC pass maps too slowly for 1 GHz.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
# -nordff keeps the syndrome register out of the read port of the SEC-DED column table's ROM,
# where the memory mapper left a data_error flop that the RTL does not have.
export SYNTH_ARGS = -noabc -nordff
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/ipt_bank/synth_keep.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/ipt_bank/floorplan.tcl
export BANK_UTILIZATION = 52
export BANK_CORE_WIDTH = 82.296
export BANK_T0_MACROS = u_table0_word*
export BANK_T1_MACROS = u_table1_word*
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/ipt_bank/macros.tcl
export BANK_MACRO_GAP = 0.192
# The rows stop 5 um short of the macro columns. The SRAM pins and the words of each row, which
# run between the three stacked macros to the decoders, need that channel: with 2 um, global
# routing overflowed along the columns beside the middle macros.
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/ipt_bank/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/ipt_bank/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/ipt_bank/scan_stitch.tcl
export BANK_SCAN_CHAINS = 4
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/ipt_bank/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/ipt_bank/input_buffers.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5

# Clock tree
# CTS_BUF_LIST comes on make's command line from the cell list. Port budgets follow the built
# tree, so timing repair moves behind the SDC's second reading, after the SRAM clock pins
# have joined the register tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/ipt_bank/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/ipt_bank/post_cts.tcl
# An input has 0 ps of hold budget and about 110 ps of setup budget at SS to a port register
# behind a clock gate, and a BUFx2 hold buffer costs 40 ps at SS for 17 ps at FF. The last hold
# repair runs on global-route parasitics, and 5 ps there left -7 ps at FF after routing.
export HOLD_SLACK_MARGIN = 15
# The scan-enable tree to the clock gates came out 15 ps over the 320 ps slew limit after
# routing, where it had been repaired on global-route parasitics.
export SLEW_MARGIN = 10

# Fill
# The placer fills beside each cell with a filler of its own flavour. SLVT gets plain fillers
# only, because its decap cells are outside the cell list.
override FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
    DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
    DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R \
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export FILL_CELLS
