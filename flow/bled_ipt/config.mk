# bled_ipt top level on ASAP7
# The eight banks are hardened ipt_bank blocks. DONT_USE_CELLS comes on make's command line,
# because the platform overwrites it.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = asap7
export DESIGN_NAME = bled_ipt
export DESIGN_NICKNAME = bled_ipt

# Sources
# The top reads its own sources and the shared ones. The bank's sources stay out, because
# its Liberty view makes ipt_bank a black box. TOP_FILE_LIST, a file with one source a line,
# replaces the list in designs/bled_ipt.json.
DESIGN_JSON ?= $(PROJECT_DIR)/designs/bled_ipt.json
READ_JSON := $(or $(PYTHON_EXE),python3) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))'
ifneq ($(TOP_FILE_LIST),)
TOP_SOURCES := $(abspath $(shell cat $(TOP_FILE_LIST)))
else
TOP_SOURCES := $(addprefix $(PROJECT_DIR)/,$(shell $(READ_JSON) $(DESIGN_JSON) files))
export VERILOG_INCLUDE_DIRS := $(addprefix $(PROJECT_DIR)/,$(shell $(READ_JSON) $(DESIGN_JSON) inc))
endif
export SDC_FILE ?= $(PROJECT_DIR)/constraints/bled_ipt.sdc
export FLOW_SDC_FILE = $(SDC_FILE)

# Bank views
# The abstract and the timing views of one corner each come from the bank's own flow.
# With BANK_BLACKBOX = 1 the top is synthesized without them, for the early check in CI.
# The bank's sources then stay in, because the front end elaborates the black box's body for
# its ports, and that needs the SRAM's Liberty cell too.
BANK_VIEWS ?= $(PROJECT_DIR)/build/ipt_bank/views
ifeq ($(BANK_BLACKBOX),1)
export VERILOG_FILES := $(TOP_SOURCES)
export SYNTH_BLACKBOXES = ipt_bank
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
BANK_SLOW_LIB :=
BANK_FAST_LIB :=
else
export VERILOG_FILES := $(filter-out $(PROJECT_DIR)/rtl/bank/%,$(TOP_SOURCES))
export ADDITIONAL_LEFS = $(abspath $(BANK_VIEWS))/ipt_bank.lef
export ADDITIONAL_LIBS = $(abspath $(BANK_VIEWS))/ipt_bank_slow.lib
BANK_SLOW_LIB := $(abspath $(BANK_VIEWS))/ipt_bank_slow.lib
BANK_FAST_LIB := $(abspath $(BANK_VIEWS))/ipt_bank_fast.lib
BANK_TYPICAL_LIB := $(abspath $(BANK_VIEWS))/ipt_bank_typical.lib
export BANK_SLOW_VIEW = $(BANK_SLOW_LIB)
BANK_GDS ?= $(abspath $(BANK_VIEWS)/../final.gds)
export ADDITIONAL_GDS = $(BANK_GDS)
endif

# Corners
# Each corner reads the bank view written in a session of that corner alone.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_TYPICAL_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/bled_ipt/set_rc.tcl

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/bled_ipt/floorplan.tcl
# The band height came from the placed top's global route and is frozen with the outline
# (477.09 x 318.06 um). A band sized for 45% utilization (28 um) left 1,542 overflows, nearly
# all horizontal in the band. At 25% (47.8 um) the last overflows stayed in the band's middle,
# where the answer payloads and read data of all eight banks meet the register core, and the
# router swung between 5 and 14 of them there for 30 iterations. At 21% (56.16 um) the band had
# none after 10 iterations and the whole top none after 11.
export BAND_HEIGHT = 56.16
export FOOTPRINT_TCL = $(FLOW_DIR)/bled_ipt/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/bled_ipt/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/bled_ipt/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/bled_ipt/bumps.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/bled_ipt/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The fence hook buffers the ports itself. Timing-driven placement stays off, because it
# removes every buffer, port buffers included, after the hook has fenced them.
# At 0.45 the placer packed the band's logic into its middle 60%, and after the clock tree and
# hold repair global routing still had 589 horizontal overflows there after 15 of its extra
# iterations. At 0.35 the logic spans the band.
export PLACE_DENSITY = 0.35
# Without padding the placer packed the reorder buffers' AO32 read muxes to 95% of 10 um bins
# and the hashes' XNOR gates beside the register core to 77%, and detailed routing still had
# 53,500 violations after its second iteration. With one site on each side the densest bin was
# at 54%, but its 19.6 signal pins a square micron left the router 2,529 violations in three
# spots (run bled_ipt_route_4). The global placer ignores per-master padding. Two sites a side
# and an overflow target of 5% bring the densest 10 um bin to 9.4 pins a square micron for 5%
# more wire length.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GLOBAL_PLACEMENT_ARGS = -overflow 0.05
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/bled_ipt/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/bled_ipt/channels.tcl
# The pins are placed at floorplan, so the placer's first pass without pins does nothing here,
# and the chains are stitched once channels.tcl has moved the pass-through stages.
export PRE_RESIZE_TCL = $(FLOW_DIR)/bled_ipt/scan_stitch.tcl
export TOP_SCAN_CHAINS = 9
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 0
# A buffer that the resizer drops over a bank must reach the band or a channel.
export DETAIL_PLACEMENT_ARGS = -max_displacement {50 70}
export LEGALIZE_ARGS = $(DETAIL_PLACEMENT_ARGS)
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/bled_ipt/repair_place.tcl

# Clock tree
# CTS_BUF_LIST comes on make's command line from the cell list. The trunk, one tap for each
# eighth of the band and each end column, and a buffer behind each clock gate are placed before
# the tree builder, which then balances the taps' trees with gated and ungated branches of the
# same shape. The bank clock pins leave the clock net and come back on a branch of their own,
# balanced against the register tree, and clock nets over the slew limit are split, before
# timing repair. CTS_ARGS replaces the builder's defaults, so the buffer list is repeated there.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = $(FLOW_DIR)/bled_ipt/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/bled_ipt/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Routing moved repaired setup paths by up to about 20 ps in the post-route rounds of run 11.
export SETUP_SLACK_MARGIN = 15
# The reorder buffers' select nets ended 30 to 40 ps over the slew limit on routed parasitics
# at a margin of 10%.
export SLEW_MARGIN = 20
# Timing repair may remove buffers, port buffers included, and three scan_out ports ended
# without one (run bled_ipt_signoff_2).
export SKIP_BUFFER_REMOVAL = 1

# Routing
# The floorplan stores the stock layer adjustments, so the top's own come in just before
# global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/bled_ipt/fastroute.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/bled_ipt/edge_straps.tcl

# Final report
# Sign-off's grid and ir checks judge the grid, with each bank at the specification's macro
# power, so the flow skips its own drop analysis.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export SKIP_REPORT_METRICS = 1

# Fill
# The placer fills beside each cell with a filler of its own flavour. SLVT gets plain fillers
# only, because its decap cells are outside the cell list.
override FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L \
    DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
    FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R \
    DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R \
    FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
export FILL_CELLS
