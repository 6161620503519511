FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := $(FLOW_ROOT)/build/flow
FLOW_CORES ?= 4
OPENROAD ?= openroad

# ORFS in one build folder per level
# Each call runs one list of ORFS targets in order, with the level's own folders and core count. A
# third argument names another build folder for the same level.
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/$(or $(3),$(1)) \
  RESULTS_DIR=$(FLOW_BUILD)/$(or $(3),$(1))/results \
  LOG_DIR=$(FLOW_BUILD)/$(or $(3),$(1))/logs \
  REPORTS_DIR=$(FLOW_BUILD)/$(or $(3),$(1))/reports \
  OBJECTS_DIR=$(FLOW_BUILD)/$(or $(3),$(1))/objects \
  NUM_CORES=$(FLOW_CORES) $(2)

# Content stamps. A stamp is rewritten only when the hash of its inputs changes, so a stage is redone
# for a changed file and never for a touched one.
define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sed 's|$(FLOW_ROOT)/||' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

.PHONY: FORCE
FORCE:

# gate pins within this share of the cumulative antenna limit get a diode before fill, at both levels
FINISH_SCRIPTS := $(FLOW_ROOT)/flow/lib/antenna_eco.tcl
ANTENNA_MARGIN := 10

# tile inputs by stage
TILE := $(FLOW_BUILD)/tcpa_tile
TILE_RESULTS := $(TILE)/results
TILE_RTL := $(FLOW_ROOT)/rtl/tcpa_pkg.sv $(sort $(wildcard $(FLOW_ROOT)/rtl/tcpa_pe*.sv)) \
  $(FLOW_ROOT)/rtl/tcpa_clock_gate.sv $(FLOW_ROOT)/rtl/tcpa_tile.sv
TILE_SDC := $(FLOW_ROOT)/constraints/tcpa_tile.flow.sdc $(FLOW_ROOT)/constraints/tcpa_tile.func.sdc
TILE_CONFIG := $(FLOW_ROOT)/flow/tcpa_tile/config.mk
TILE_FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/lib/,core_size.tcl tile_pins.tcl scan_replace.tcl \
  tracks.tcl fastroute.tcl tile_pdn.tcl)
TILE_PLACE_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/lib/,scan_stitch.tcl scan_chain.tcl connect_supplies.tcl)

$(eval $(call content_stamp,$(TILE)/stamps/synth,$(TILE_RTL) $(TILE_SDC) $(TILE_CONFIG)))
$(eval $(call content_stamp,$(TILE)/stamps/floorplan,$(TILE_FLOORPLAN_SCRIPTS) $(TILE_CONFIG)))
$(eval $(call content_stamp,$(TILE)/stamps/place,$(TILE_PLACE_SCRIPTS) $(TILE_CONFIG)))

# tile stages
$(TILE)/synth.done: $(TILE)/stamps/synth
	$(call orfs,tcpa_tile,do-yosys-canonicalize)
	$(call orfs,tcpa_tile,do-yosys)
	$(call orfs,tcpa_tile,do-1_synth)
	touch $@

$(TILE)/floorplan.done: $(TILE)/synth.done $(TILE)/stamps/floorplan
	$(call orfs,tcpa_tile,do-floorplan)
	touch $@

$(TILE)/global_place.done: $(TILE)/floorplan.done $(TILE)/stamps/place
	$(call orfs,tcpa_tile,do-3_1_place_gp_skip_io)
	$(call orfs,tcpa_tile,do-3_2_place_iop)
	$(call orfs,tcpa_tile,do-3_3_place_gp)
	touch $@

$(TILE)/place.done: $(TILE)/global_place.done
	$(call orfs,tcpa_tile,do-3_4_place_resized)
	$(call orfs,tcpa_tile,do-3_5_place_dp)
	$(call orfs,tcpa_tile,do-3_place do-3_place.sdc)
	touch $@

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-check
tile-synth: $(TILE)/synth.done
tile-floorplan: $(TILE)/floorplan.done
tile-global-place: $(TILE)/global_place.done
tile-place: $(TILE)/place.done

tile-check: $(TILE)/place.done
	TCPA_LEVEL=tcpa_tile TCPA_PLACED=$(TILE_RESULTS)/3_place.odb TCPA_FLOORPLAN=$(TILE_RESULTS)/2_floorplan.odb \
	TCPA_CONFIG=$(TILE_CONFIG) $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/check_floorplan.tcl

# tile views from the placed database
# Each corner's Liberty is written in a session of its own, so that no view takes another corner's
# clock-to-output. The top reads these until the tile is routed.
TILE_VIEWS := $(FLOW_BUILD)/tcpa_tile_views
TILE_TREE_VIEWS := $(FLOW_BUILD)/tcpa_tile_views_cts
TILE_VIEW_SOURCE ?= $(TILE_RESULTS)/3_place.odb
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# database, folder, whether the database has its clock tree, parasitics (none for estimates)
tile_views = mkdir -p $(2); \
for corner in slow_1p08V_125C:slow typ_1p20V_25C:typ fast_1p32V_m40C:fast; do \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TCPA_VIEW_DB=$(1) TCPA_VIEW_DIR=$(2) TCPA_VIEW_TREE=$(3) TCPA_VIEW_SPEF=$(4) \
  TCPA_VIEW_LIB=$(PLATFORM_LIB)/sg13g2_stdcell_$${corner%%:*}.lib TCPA_VIEW_CORNER=$${corner\#\#*:} \
  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/lib/tile_views.tcl > $(2)/$${corner\#\#*:}.log 2>&1 || exit 1; \
done

$(TILE_VIEWS)/views.done: $(TILE)/place.done $(FLOW_ROOT)/flow/lib/tile_views.tcl
	$(call tile_views,$(TILE_VIEW_SOURCE),$(TILE_VIEWS),0)
	touch $@

.PHONY: tile-views
tile-views: $(TILE_VIEWS)/views.done

# top inputs by stage
TOP := $(FLOW_BUILD)/tcpa_top
TOP_RESULTS := $(TOP)/results
TOP_RTL := $(sort $(wildcard $(FLOW_ROOT)/rtl/tcpa_*.sv))
TOP_SDC := $(FLOW_ROOT)/constraints/tcpa_top.flow.sdc $(FLOW_ROOT)/constraints/tcpa_top.func.sdc
TOP_CONFIG := $(FLOW_ROOT)/flow/tcpa_top/config.mk
TOP_FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/lib/,top_size.tcl top_pins.tcl top_floorplan.tcl \
  top_macros.tcl scan_replace.tcl tracks.tcl fastroute.tcl top_pdn.tcl)
TOP_PLACE_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/lib/,top_beat_mux.tcl top_pre_resize.tcl top_sram_pins.tcl \
  top_scan_stitch.tcl scan_chain.tcl connect_supplies.tcl)

$(eval $(call content_stamp,$(TOP)/stamps/synth,$(TOP_RTL) $(TOP_SDC) $(TOP_CONFIG)))
$(eval $(call content_stamp,$(TOP)/stamps/floorplan,$(TOP_FLOORPLAN_SCRIPTS) $(TOP_CONFIG)))
$(eval $(call content_stamp,$(TOP)/stamps/place,$(TOP_PLACE_SCRIPTS) $(TOP_CONFIG)))
$(eval $(call content_stamp,$(TOP)/stamps/views,$(addprefix $(TILE_TREE_VIEWS)/,tcpa_tile.lef tcpa_tile_slow.lib \
  tcpa_tile_typ.lib tcpa_tile_fast.lib)))

# top stages
# The views are made before their stamp is taken. Only a change of their content redoes the top.
$(TOP)/stamps/views: | $(TILE_TREE_VIEWS)/views.done

$(TOP)/synth.done: $(TOP)/stamps/synth $(TOP)/stamps/views
	$(call orfs,tcpa_top,do-yosys-canonicalize)
	$(call orfs,tcpa_top,do-yosys)
	$(call orfs,tcpa_top,do-1_synth)
	touch $@

# Every macro is placed by script in the floorplan step, so the macro placer's step is a copy.
$(TOP)/floorplan.done: $(TOP)/synth.done $(TOP)/stamps/floorplan
	$(call orfs,tcpa_top,do-2_1_floorplan)
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(call orfs,tcpa_top,do-2_3_floorplan_tapcell)
	$(call orfs,tcpa_top,do-2_4_floorplan_pdn)
	$(call orfs,tcpa_top,do-2_floorplan do-2_floorplan.sdc)
	touch $@

$(TOP)/global_place.done: $(TOP)/floorplan.done $(TOP)/stamps/place
	$(call orfs,tcpa_top,do-3_1_place_gp_skip_io)
	$(call orfs,tcpa_top,do-3_2_place_iop)
	$(call orfs,tcpa_top,do-3_3_place_gp)
	touch $@

$(TOP)/place.done: $(TOP)/global_place.done
	$(call orfs,tcpa_top,do-3_4_place_resized)
	$(call orfs,tcpa_top,do-3_5_place_dp)
	$(call orfs,tcpa_top,do-3_place do-3_place.sdc)
	touch $@

.PHONY: top-synth top-floorplan top-global-place top-place top-check check-floorplan
top-synth: $(TOP)/synth.done
top-floorplan: $(TOP)/floorplan.done
top-global-place: $(TOP)/global_place.done
top-place: $(TOP)/place.done

$(TOP)/place_repair.done: $(TOP)/place.done
	$(call orfs,tcpa_top,do-3_6_place_repair_timing)
	touch $@

.PHONY: top-place-repair
top-place-repair: $(TOP)/place_repair.done

# global route of the repaired placement, to judge congestion before the clock tree
GRT_ITERATIONS ?= 30

$(TOP)/place_route.done: $(TOP)/place_repair.done $(FLOW_ROOT)/flow/place_route.tcl
	TCPA_FLOW=$(FLOW_ROOT)/flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	TCPA_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TCPA_GRT_DB=$(TOP_RESULTS)/3_7_place_route.odb \
	TCPA_GRT_ITERATIONS=$(GRT_ITERATIONS) TCPA_GRT_REPORT=$(TOP)/reports/3_7_congestion.rpt \
	$(OPENROAD) -no_init -threads $(FLOW_CORES) -exit $(FLOW_ROOT)/flow/place_route.tcl > $(TOP)/logs/3_7_place_route.log
	touch $@

.PHONY: top-place-route
top-place-route: $(TOP)/place_route.done

# top clock tree, routing and finishing
TOP_CTS_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/lib/,top_pre_cts.tcl top_sram_clock.tcl top_post_cts.tcl post_cts.tcl)
TOP_ROUTE_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/lib/,top_global_route.tcl global_route_layers.tcl hold_leftovers.tcl)

$(eval $(call content_stamp,$(TOP)/stamps/cts,$(TOP_CTS_SCRIPTS) $(TOP_SDC) $(TOP_CONFIG)))
$(eval $(call content_stamp,$(TOP)/stamps/route,$(TOP_ROUTE_SCRIPTS) $(TOP_CONFIG)))

$(TOP)/cts.done: $(TOP)/place.done $(TOP)/stamps/cts
	$(call orfs,tcpa_top,do-4_1_cts do-4_cts)
	touch $@

$(TOP)/global_route.done: $(TOP)/cts.done $(TOP)/stamps/route
	$(call orfs,tcpa_top,do-5_1_grt)
	grep -A8 'Final congestion report' $(TOP)/logs/5_1_grt.log | tail -n 2
	touch $@

$(TOP)/route.done: $(TOP)/global_route.done
	$(call orfs,tcpa_top,do-5_2_route)
	touch $@

# The routed tile's GDS is merged into the top's. Registers far out on the tree's branch nets move to
# a leaf, then antenna diodes are added as in the tile.
TOP_FINISH_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/lib/,top_finish.tcl top_clock_leaves.tcl) $(FINISH_SCRIPTS)
$(eval $(call content_stamp,$(TOP)/stamps/finish,$(TOP_FINISH_SCRIPTS)))

$(TOP)/final.done: $(TOP)/route.done $(TILE)/final.done $(TOP)/stamps/finish
	$(call orfs,tcpa_top,PRE_FILLCELL_TCL=$(FLOW_ROOT)/flow/lib/top_finish.tcl TCPA_ANTENNA_MARGIN=$(ANTENNA_MARGIN) \
	  do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call orfs,tcpa_top,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call orfs,tcpa_top,do-gds)
	touch $@

.PHONY: top-cts top-global-route top-route top-final
top-cts: $(TOP)/cts.done
top-global-route: $(TOP)/global_route.done
top-route: $(TOP)/route.done
top-final: $(TOP)/final.done

SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist


top-check: $(TOP)/place.done
	TCPA_LEVEL=tcpa_top TCPA_PLACED=$(TOP_RESULTS)/3_place.odb TCPA_FLOORPLAN=$(TOP_RESULTS)/2_floorplan.odb \
	TCPA_CONFIG=$(TOP_CONFIG) $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/check_floorplan.tcl

# CI holds the tile to its targets after detailed placement, where every cell is on a row and its supplies
check-floorplan: $(TILE)/place.done
	TCPA_LEVEL=tcpa_tile TCPA_PLACED=$(TILE_RESULTS)/3_place.odb TCPA_FLOORPLAN=$(TILE_RESULTS)/2_floorplan.odb \
	TCPA_CONFIG=$(TILE_CONFIG) $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/check_floorplan.tcl

# the top's written pin order against the hub's order, on the floorplan where the pins are placed
.PHONY: check-pin-order
check-pin-order: $(TOP)/floorplan.done
	TCPA_PLACED=$(TOP_RESULTS)/2_floorplan.odb $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/check_pin_order.tcl

# slow-corner timing after global and detailed placement, in the functional mode
.PHONY: tile-timing
tile-timing: $(TILE)/place.done
	for stage in 3_3_place_gp 3_place; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TCPA_DB=$(TILE_RESULTS)/$$stage.odb \
	  TCPA_SDC=$(FLOW_ROOT)/constraints/tcpa_tile.func.sdc \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/place_timing.tcl > $(TILE)/reports/$${stage}_timing.txt || exit 1; \
	  grep -E '^(setup|hold)' $(TILE)/reports/$${stage}_timing.txt | sed "s/^/$$stage: /"; \
	done

# placement-stage setup repair, for the figures after placement; the clock tree stage starts from 3_place
$(TILE)/place_repair.done: $(TILE)/place.done
	$(call orfs,tcpa_tile,do-3_6_place_repair_timing)
	touch $@

.PHONY: tile-place-repair
tile-place-repair: $(TILE)/place_repair.done

# tile clock tree, routing and finishing
# Each stage reads the database of the one before in the tile's own folder. Timing is reported one
# corner a session, in the functional mode, from the stage's own database.
TILE_CTS_SCRIPTS := $(FLOW_ROOT)/flow/lib/post_cts.tcl
TILE_ROUTE_SCRIPTS := $(addprefix $(FLOW_ROOT)/flow/lib/,tile_global_route.tcl global_route_layers.tcl hold_leftovers.tcl)
TILE_CORNERS := slow_1p08V_125C:slow fast_1p32V_m40C:fast

$(eval $(call content_stamp,$(TILE)/stamps/cts,$(TILE_CTS_SCRIPTS) $(TILE_SDC) $(TILE_CONFIG)))
$(eval $(call content_stamp,$(TILE)/stamps/route,$(TILE_ROUTE_SCRIPTS) $(TILE_CONFIG)))

# database, parasitics, report name
tile_stage_timing = for corner in $(TILE_CORNERS); do \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 TCPA_LIB=$(PLATFORM_LIB)/sg13g2_stdcell_$${corner%%:*}.lib \
  TCPA_DB=$(TILE_RESULTS)/$(1) TCPA_PARASITICS=$(2) TCPA_SDC=$(FLOW_ROOT)/constraints/tcpa_tile.func.sdc \
  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/stage_timing.tcl > $(TILE)/reports/$(3)_$${corner\#\#*:}.txt || exit 1; \
  grep -E '^(setup|hold|clock arrival|port registers)' $(TILE)/reports/$(3)_$${corner\#\#*:}.txt | sed "s/^/$(3) $${corner\#\#*:}: /"; \
done

$(TILE)/cts.done: $(TILE)/place.done $(TILE)/stamps/cts
	$(call orfs,tcpa_tile,do-4_1_cts do-4_cts)
	$(call tile_stage_timing,4_cts.odb,placement,4_cts_timing)
	touch $@

$(TILE)/global_route.done: $(TILE)/cts.done $(TILE)/stamps/route
	$(call orfs,tcpa_tile,do-5_1_grt)
	$(call tile_stage_timing,5_1_grt.odb,global_route,5_1_grt_timing)
	grep -A8 'Final congestion report' $(TILE)/logs/5_1_grt.log | tail -n 2
	touch $@

$(TILE)/route.done: $(TILE)/global_route.done
	$(call orfs,tcpa_tile,do-5_2_route)
	$(call tile_stage_timing,5_2_route.odb,extracted,5_2_route_timing)
	touch $@

# Fill is of plain fill cells only, since the kit's decap cells break its Metal1 rules after routing.
# Ahead of it, gate pins within a tenth of the cumulative antenna limit get a diode beside them.
$(eval $(call content_stamp,$(TILE)/stamps/finish,$(FINISH_SCRIPTS)))

$(TILE)/final.done: $(TILE)/route.done $(TILE)/stamps/finish
	$(call orfs,tcpa_tile,PRE_FILLCELL_TCL=$(FINISH_SCRIPTS) TCPA_ANTENNA_MARGIN=$(ANTENNA_MARGIN) \
	  do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call orfs,tcpa_tile,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call orfs,tcpa_tile,do-gds)
	touch $@

.PHONY: tile-cts tile-global-route tile-route tile-final
tile-cts: $(TILE)/cts.done
tile-global-route: $(TILE)/global_route.done
tile-route: $(TILE)/route.done
tile-final: $(TILE)/final.done

# tile views after the clock tree, for the top to balance its own tree against

$(TILE_TREE_VIEWS)/views.done: $(TILE)/cts.done $(FLOW_ROOT)/flow/lib/tile_views.tcl
	$(call tile_views,$(TILE_RESULTS)/4_cts.odb,$(TILE_TREE_VIEWS),1)
	touch $@

.PHONY: tile-views-cts
tile-views-cts: $(TILE_TREE_VIEWS)/views.done


# early sign-off on what CI builds: the tile after global placement, and the top's netlist with the
# tile as a black box, so that neither waits for the tile's views
SIGNOFF ?= signoff
TOP_EARLY := $(FLOW_BUILD)/tcpa_top_early

$(TOP_EARLY)/synth.done: $(TOP)/stamps/synth
	$(call orfs,tcpa_top,TCPA_TILE_BLACKBOX=1 do-yosys-canonicalize,tcpa_top_early)
	$(call orfs,tcpa_top,TCPA_TILE_BLACKBOX=1 do-yosys,tcpa_top_early)
	touch $@

.PHONY: signoff-early
signoff-early: $(TILE)/global_place.done $(TOP_EARLY)/synth.done
	status=0; \
	$(SIGNOFF) run signoff/tcpa_tile.toml --early $(TILE_RESULTS)/3_3_place_gp.odb \
	  --out build/signoff/tcpa_tile.early || status=1; \
	$(SIGNOFF) run signoff/tcpa_top.toml --early $(TOP_EARLY)/results/1_2_yosys.v \
	  --out build/signoff/tcpa_top.early || status=1; \
	exit $$status

# pictures of the placed levels, drawn by klayout from instance boxes
PICTURES := $(FLOW_BUILD)/pictures
KLAYOUT ?= klayout

.PHONY: pictures
pictures: $(TILE)/place_repair.done $(TOP)/place_repair.done
	mkdir -p $(PICTURES)
	TCPA_DB=$(TILE_RESULTS)/3_6_place_repair_timing.odb TCPA_BOXES=$(PICTURES)/tile_boxes.txt TCPA_GROUP='u_pe1*' \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/picture.tcl > $(PICTURES)/tile.log
	$(KLAYOUT) -b -r $(FLOW_ROOT)/flow/picture.py -rd boxes=$(PICTURES)/tile_boxes.txt -rd image=$(PICTURES)/tile_placed.png
	TCPA_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb TCPA_BOXES=$(PICTURES)/top_boxes.txt TCPA_GROUP='u_xbar*' \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/picture.tcl > $(PICTURES)/top.log
	$(KLAYOUT) -b -r $(FLOW_ROOT)/flow/picture.py -rd boxes=$(PICTURES)/top_boxes.txt -rd image=$(PICTURES)/top_placed.png

# pictures of the routed levels, drawn by klayout from their GDS
.PHONY: pictures-routed
pictures-routed: $(TILE)/final.done $(TOP)/final.done
	$(KLAYOUT) -b -r $(FLOW_ROOT)/flow/layout_picture.py -rd gds=$(TILE_RESULTS)/6_final.gds \
	  -rd image=$(FLOW_ROOT)/runs/tile_routed.png -rd width=700 -rd height=500
	$(KLAYOUT) -b -r $(FLOW_ROOT)/flow/layout_picture.py -rd gds=$(TOP_RESULTS)/6_final.gds \
	  -rd image=$(FLOW_ROOT)/runs/top_routed.png -rd width=520 -rd height=700

# placed cells by class against the final reports, then a wrong total and a stray cell, which must fail
CELL_CLASSES ?= $(FLOW_BUILD)/cell_classes
cell_classes = $(OPENROAD) -python -no_init -exit $(FLOW_ROOT)/flow/cell_classes.py

.PHONY: cell-classes
cell-classes: $(TILE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/cell_classes.py
	mkdir -p $(CELL_CLASSES)
	for level in tcpa_tile tcpa_top; do \
	  $(cell_classes) $(FLOW_BUILD)/$$level/results/6_final.odb --report $(FLOW_BUILD)/$$level/logs/6_report.json \
	    > $(CELL_CLASSES)/$$level.txt 2>&1 || { tail -n 5 $(CELL_CLASSES)/$$level.txt; exit 1; }; \
	  tail -n 1 $(CELL_CLASSES)/$$level.txt; \
	done
	! $(cell_classes) $(TILE_RESULTS)/6_final.odb --expect 1 > $(CELL_CLASSES)/wrong_total.txt 2>&1
	grep '^FAIL placed total [0-9]* differs from the expected 1$$' $(CELL_CLASSES)/wrong_total.txt
	! $(cell_classes) $(TILE_RESULTS)/6_final.odb --report $(TILE)/logs/6_report.json --stray \
	  > $(CELL_CLASSES)/stray.txt 2>&1
	grep '^FAIL stray_0 ' $(CELL_CLASSES)/stray.txt
