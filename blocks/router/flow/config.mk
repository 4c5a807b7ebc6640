# Router block, full size

ROUTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)

export DESIGN_NAME = mesh_router
export DESIGN_NICKNAME ?= router
export PLATFORM = ihp-sg13g2

# Sources
ROUTER_RTL_FILES ?= $(addprefix $(ROUTER_ROOT)/,$(shell $(PYTHON_EXE) -c \
  'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ROUTER_ROOT)/designs/router.json))
export VERILOG_FILES = $(ROUTER_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
ROUTER_PARAMS ?= NUM_VC 2 FLIT_WIDTH 128 NUM_CHAINS 16 USE_SRAM 1
export VERILOG_TOP_PARAMS = $(ROUTER_PARAMS)
export SDC_FILE = $(ROUTER_ROOT)/blocks/router/constraints/router.sdc
export ESCAN_FUNC_SDC = $(SDC_FILE)
export ESCAN_FUNC_CLOCKS = clk ni_clk
export ESCAN_SHIFT_SDC = $(ROUTER_ROOT)/blocks/router/constraints/router_shift.sdc
export ESCAN_FLOW_DIR = $(ROUTER_ROOT)/flow

# SRAM views (Liberty from run-time copies, see flow/sram_liberty.sh)
ROUTER_USE_SRAM ?= 1
ifeq ($(ROUTER_USE_SRAM),1)
ROUTER_SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
ROUTER_VIEWS ?= $(ROUTER_ROOT)/build/router/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(ROUTER_SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(ROUTER_SRAM).gds
export ADDITIONAL_LIBS = $(ROUTER_VIEWS)/$(ROUTER_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(ROUTER_VIEWS)/$(ROUTER_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(ROUTER_VIEWS)/$(ROUTER_SRAM)_fast_1p32V_m55C.lib
endif
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(ROUTER_ROOT)/flow/layer_rc.tcl

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
# Map for 5 ns, half the router clock: the deep allocation paths come out
# faster, and the placed timing that set the clocks was taken on this netlist.
export ABC_CLOCK_PERIOD_IN_PS ?= 5000

# Floorplan
export CORE_AREA ?= 18.24 18.9 1668.48 1334.34
export DIE_AREA ?= 0 0 1686.72 1353.24
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL ?= $(ROUTER_ROOT)/blocks/router/flow/macros.tcl
export TAPCELL_TCL = $(ROUTER_ROOT)/flow/tapcell.tcl
export MAKE_TRACKS = $(ROUTER_ROOT)/flow/make_tracks.tcl
export PDN_TCL = $(ROUTER_ROOT)/flow/pdn.tcl
export POST_FLOORPLAN_TCL = $(ROUTER_ROOT)/flow/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(ROUTER_ROOT)/flow/post_global_place.tcl
export PRE_IO_PLACEMENT_TCL = $(ROUTER_ROOT)/flow/io_exclusions.tcl
export MACRO_EDGE_KEEPOUT = 40
export SCAN_DONT_TOUCH = *sync_ff*
export SCAN_SPEC ?= $(ROUTER_ROOT)/blocks/router/constraints/chains.tcl
export SCAN_PORT_BUFFER = sg13g2_buf_1

# Placement
export PLACE_DENSITY ?= 0.70
export PRE_RESIZE_TCL = $(ROUTER_ROOT)/flow/pre_resize.tcl
# Repair slew and capacitance with 20% to spare. Extraction gives 0.20 fF
# per routed micron on this block, against the 0.173 fF/um of the
# platform's estimate that repair works from.
export CAP_MARGIN = 20
export SLEW_MARGIN = 20

# Clock tree and repair
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Build the tree from the 4x and 8x buffers. Left to itself the tree builder
# takes sg13g2_buf_16 throughout: 3,020 of them, 137,000 um2, most of it
# among the flop arrays, whose rows then overflowed after hold repair.
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ROUTER_ROOT)/flow/post_cts.tcl
# Repair hold to 0.2 ns over the estimate. In the 7.5 ns ni_clk release run
# the baseline's port input link_in_data[67] held +0.110 ns at the fast
# corner in the estimate of the post-route hook's database and -0.045 ns in
# sign-off, a gap of 0.155 ns in the clock latencies of the input delay's
# reference register and the capturing register; 7 port endpoints missed
# at each corner with the margin at 0.05 ns. That database had 863 hold
# endpoints under 0.2 ns (runs/router/rebuild.rst, section "The 7.5 ns
# ni_clk release run").
export HOLD_SLACK_MARGIN = 0.2
export SETUP_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Routing
# Route signals on TopMetal1 too. It is the only vertical layer that passes
# over an SRAM, and without it the nets between the two sides of each SRAM
# pair overflowed there (GRT-0116).
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(ROUTER_ROOT)/flow/pre_global_route.tcl
# Repair slew and capacitance once more after global route's timing repair,
# to 35% under the limits: the extraction of long SRAM nets read 1.47 times
# the global-route estimate (see flow/post_global_route.tcl)
export POST_GLOBAL_ROUTE_TCL = $(ROUTER_ROOT)/flow/post_global_route.tcl
export POST_GRT_DESIGN_MARGIN = 35
export POST_GRT_SETUP_MARGIN = 0.4
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export OR_SEED ?= 1
