export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tcpa_top
export DESIGN_NICKNAME = tcpa_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TCPA_FLOW = $(PROJECT_ROOT)/flow
export TCPA_CONSTRAINTS = $(PROJECT_ROOT)/constraints
# The top is built on the tile's views after its clock tree, which carry the tile's insertion delay.
TILE_VIEWS = $(PROJECT_ROOT)/build/flow/tcpa_tile_views_cts
TILE_GDS = $(PROJECT_ROOT)/build/flow/tcpa_tile/results/6_final.gds
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# synthesis
# The tile and the SRAMs are read as macros from their Liberty views, so their RTL stays a black box.
# For early sign-off of the netlist, ahead of the tile's views, TCPA_TILE_BLACKBOX = 1 leaves the
# tile a black box by name instead.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/tcpa_pkg.sv \
  $(filter-out %/tcpa_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/tcpa_*.sv)))
export SDC_FILE = $(TCPA_CONSTRAINTS)/tcpa_top.flow.sdc
export TCPA_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 7407
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
TCPA_TILE_BLACKBOX ?= 0
ifeq ($(TCPA_TILE_BLACKBOX),1)
export SYNTH_BLACKBOXES = tcpa_tile
TILE_VIEW =
else
TILE_VIEW = $(TILE_VIEWS)/tcpa_tile
endif
export ADDITIONAL_LEFS = $(if $(TILE_VIEW),$(TILE_VIEW).lef) $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(if $(TILE_VIEW),$(TILE_VIEW)_slow.lib) $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(if $(TILE_VIEW),$(TILE_VIEW)_fast.lib) $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(if $(TILE_VIEW),$(TILE_VIEW)_typ.lib) $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)
export ADDITIONAL_GDS = $(TILE_GDS) $(SRAM_VIEWS)/gds/$(SRAM).gds
export LIB_FILES = $(SLOW_LIB_FILES)
export CORNERS = slow fast

# floorplan
# Every north-south signal above the foot runs in the spine, because the tiles block Metal1 to Metal4
# and Metal5 runs east to west. A 150 um spine gave it about half the vertical tracks it needed.
export TCPA_SPINE_WIDTH = 300
export TCPA_TILE_CHANNEL = 20
export TCPA_SOUTH_STRIP = 100
# Every net of an SRAM pair leaves its channel sideways on Metal3 and Metal5, about 160 of them, which
# filled a 60 um mouth.
export TCPA_SRAM_CHANNEL = 80
export TCPA_SRAM_HALO = 5
export TCPA_TILE_HALO = 5
export TCPA_TIE_MARGIN = 20
export TCPA_CORE_MARGIN = 9.6 7.56
export PRE_FLOORPLAN_TCL = $(TCPA_FLOW)/lib/top_size.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(TCPA_FLOW)/lib/top_pins.tcl
export POST_FLOORPLAN_TCL = $(TCPA_FLOW)/lib/top_floorplan.tcl
export MACRO_PLACE_HALO = 5 5
export MAKE_TRACKS = $(TCPA_FLOW)/lib/tracks.tcl
export FASTROUTE_TCL = $(TCPA_FLOW)/lib/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PDN_TCL = $(TCPA_FLOW)/lib/top_pdn.tcl

# placement
# Slew and capacitance are repaired with 30% to spare, since sign-off's extraction at the slow corner
# left 48 SRAM data inputs over their 0.595 ns slew limit and SRAM outputs over 64 fF. With that margin
# 9 inputs and 2 outputs were still over, on nets that the router took round the channel mouths, so
# each far-reaching SRAM pin now gets a buffer beside it ahead of repair (top_sram_pins.tcl).
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = $(TCPA_FLOW)/lib/top_beat_mux.tcl
export PRE_RESIZE_TCL = $(TCPA_FLOW)/lib/top_pre_resize.tcl
export POST_GLOBAL_PLACE_TCL = $(TCPA_FLOW)/lib/top_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(TCPA_FLOW)/lib/connect_supplies.tcl

# clock tree
# The tree builder balances the tiles' clock pins against the registers with the tiles' insertion
# delay from their views. The SRAMs are held off the tree and clocked ahead of the registers by a
# branch of their own after it.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -distance_between_buffers 100 -apply_ndr none \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8
export PRE_CTS_TCL = $(TCPA_FLOW)/lib/top_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TCPA_FLOW)/lib/top_post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TCPA_FLOW)/lib/top_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TCPA_FLOW)/lib/hold_leftovers.tcl

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
