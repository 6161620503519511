export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tcpa_tile
export DESIGN_NICKNAME = tcpa_tile

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TCPA_FLOW = $(PROJECT_ROOT)/flow
export TCPA_CONSTRAINTS = $(PROJECT_ROOT)/constraints

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tcpa_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/tcpa_pe*.sv)) \
  $(PROJECT_ROOT)/rtl/tcpa_clock_gate.sv \
  $(PROJECT_ROOT)/rtl/tcpa_tile.sv
export SDC_FILE = $(TCPA_CONSTRAINTS)/tcpa_tile.flow.sdc
export TCPA_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7407
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# floorplan
export TCPA_CORE_ASPECT = 1.4
export TCPA_CORE_UTILIZATION = 58
export TCPA_CORE_MARGIN = 4.8 3.78
export PRE_FLOORPLAN_TCL = $(TCPA_FLOW)/lib/core_size.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(TCPA_FLOW)/lib/tile_pins.tcl
export POST_FLOORPLAN_TCL = $(TCPA_FLOW)/lib/scan_replace.tcl
export MAKE_TRACKS = $(TCPA_FLOW)/lib/tracks.tcl
export FASTROUTE_TCL = $(TCPA_FLOW)/lib/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export PDN_TCL = $(TCPA_FLOW)/lib/tile_pdn.tcl

# placement
export PLACE_DENSITY = 0.64
export POST_GLOBAL_PLACE_TCL = $(TCPA_FLOW)/lib/scan_stitch.tcl
export TCPA_SCAN_CHAINS = 2

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TCPA_FLOW)/lib/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TCPA_FLOW)/lib/global_route_layers.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
