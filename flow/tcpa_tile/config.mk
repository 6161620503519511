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
export POST_DETAIL_PLACE_TCL = $(TCPA_FLOW)/lib/connect_supplies.tcl
export TCPA_SCAN_CHAINS = 2

# clock tree
# The tree builder takes the largest buffer of its list, so the tree is of sg13g2_buf_8, and it gets
# no spacing rule. With the kit's sg13g2_buf_16 the tree took 9 points of utilization, and the
# double spacing on the root net below every clock gate left Metal2 spacing errors beside the
# register files that detailed routing could not clear. Clusters of 8 keep the leaves within the
# Liberty's fanout limit.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -apply_ndr none \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TCPA_FLOW)/lib/post_cts.tcl
# Hold is repaired to 0.1 ns, since extraction after routing takes about 60 ps from the fast corner's
# hold slack at global route. With 0.05 a scan path into the ungated configuration registers missed.
export HOLD_SLACK_MARGIN = 0.1
# Setup is repaired to 0.05 ns, since the routed tile came out 24 ps clear of the clock after hold
# repair, which leaves nothing for the difference between the flow's extraction and sign-off's.
export SETUP_SLACK_MARGIN = 0.05

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TCPA_FLOW)/lib/tile_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TCPA_FLOW)/lib/hold_leftovers.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
