# Flow settings for both parts

export BLOCK_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export BLOCK_ROOT := $(patsubst %/,%,$(dir $(BLOCK_FLOW)))

# The part's outline, column and spare plan
export PART ?= dmt_encoder
include $(BLOCK_FLOW)/parts/$(PART).mk

# The part's top module; results and logs go under the part's name.
export DESIGN_NAME = $(PART_TOP)
export DESIGN_NICKNAME = $(PART)
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# sources and constraints
BLOCK_RTL ?= $(sort $(wildcard $(BLOCK_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(BLOCK_RTL)
export VERILOG_INCLUDE_DIRS = $(BLOCK_ROOT)/rtl
export VERILOG_DEFINES = $(PART_DEFINES)
export SDC_FILE = $(BLOCK_FLOW)/flow.sdc
export BLOCK_SDC = $(BLOCK_FLOW)/flow.sdc

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Map at the slow corner and repair at both. The flow reads only the slow
# views unless CORNERS is set, and sign-off judges hold at the fast corner.
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell python3 -c 'print(round($(CLOCK_PERIOD) * 1000))')
export REMOVE_ABC_BUFFERS = 1

# parasitics for repair
export LAYER_PARASITICS_FILE = $(BLOCK_FLOW)/parasitics.tcl

# floorplan
export MAKE_TRACKS = $(BLOCK_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(BLOCK_FLOW)/routing_layers.tcl
export FOOTPRINT_TCL = $(BLOCK_FLOW)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW)/revision_ties.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(BLOCK_FLOW)/check_macros.tcl
export TAPCELL_TCL = $(BLOCK_FLOW)/keepouts.tcl
export PDN_TCL = $(BLOCK_FLOW)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_FLOW)/check_supplies.tcl

# placement
export PLACE_DENSITY = 0.60

# Place for timing and wire length only. The routing capacity reserve is
# set just before global routing, where the placer cannot inflate cells
# from it.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW)/post_global_place.tcl
export POST_RESIZE_TCL = $(BLOCK_FLOW)/post_resize.tcl

# Share tie cells once global placement has put their loads in place, so
# that the placer saw only short two-pin tie nets. A tie cell has no timing
# arc and no limit of its own, so the library's defaults bind it: 8 loads
# and 0.3 pF, of which repair keeps 30% in hand (CAP_MARGIN), 0.21 pF.
# Eight of the largest tied pins (RESET_B, 4.8 fF) take 39 fF, which leaves
# 171 fF, or 830 um of Metal3 at 0.205 fF/um (max RC). With every pin within
# 100 um of its tie cell, even eight separate wires stay inside that.
export PRE_RESIZE_TCL = $(BLOCK_FLOW)/ties.tcl
export TIE_MAX_FANOUT = 8
export TIE_MAX_DISTANCE = 100
export POST_DETAIL_PLACE_TCL = $(BLOCK_FLOW)/post_detail_place.tcl


# Clock tree. The gates' own trees are built ahead of the tree builder,
# which then makes one tree from each clock pin. It uses sg13g2_buf_4 only,
# since an sg13g2_buf_16 that runs every cycle takes about 27 uW.
export PRE_CTS_TCL = $(BLOCK_FLOW)/gate_trees.tcl
export CTS_BUF_LIST = sg13g2_buf_4
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_FLOW)/post_cts.tcl

# Repair with margins. The flow's estimates at each corner now scale
# capacitance as sign-off's extraction does (parasitics.tcl), and its routed
# timing agrees with sign-off's (run 17: the five worst setup endpoints at
# slow and hold endpoints at slow and fast within 2 ps). The
# margins cover the estimate before routing. At global route the worst
# setup endpoint read 0.13 ns below its routed figure, so 0.25 ns keeps
# about 0.1 ns in hand for paths whose routes come out longer than their
# estimate. The bank inputs' hold read 0.17 ns better at global route than
# routed, where their macro clock branch was routed longer, so hold keeps
# 0.15 ns and the post-route repair closes the rest.
export SETUP_SLACK_MARGIN = 0.25
export HOLD_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 30
export CAP_MARGIN = 30

# Post-route repair, judged in rounds on fresh extractions. The targets
# stand well clear of the largest difference from sign-off measured in
# run 17, 2 ps: by 50 ps on setup and 30 ps on hold, since a round's new
# buffers move other paths by a few ps when the next round sizes them.
export ECO_SETUP_TARGET = 0.05
export ECO_HOLD_TARGET = 0.03
export ECO_ELECTRICAL_MARGIN = 5
export ECO_ROUNDS = 4

# routing
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW)/routing_capacity.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Fill with plain fill cells only. The kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# metrics
export SKIP_REPORT_METRICS = 1
