# functional ECO of the released top
# The patches in eco/ are applied to a copy of the released sources under build/eco/source. The
# released RTL, model, testbench and scripts stay as they are, so make signoff still rebuilds release 1.1.
ECO := $(FLOW_ROOT)/build/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard $(FLOW_ROOT)/eco/*.patch))
ECO_RELEASED := $(FLOW_ROOT)/rtl $(FLOW_ROOT)/model $(FLOW_ROOT)/tests $(FLOW_ROOT)/design.json

$(eval $(call content_stamp,$(ECO)/stamps/source,$(ECO_PATCHES) $(FLOW_ROOT)/flow/eco.mk $(FLOW_ROOT)/tb/tcpa_tb.sv \
  $(shell find $(ECO_RELEASED) -type f -not -name '*.pyc' | sort)))

$(ECO_SOURCE)/done: $(ECO)/stamps/source
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_RELEASED) $(ECO_SOURCE)/
	mkdir -p $(ECO_SOURCE)/tb
	cp $(FLOW_ROOT)/tb/tcpa_tb.sv $(ECO_SOURCE)/tb/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(ECO_SOURCE) && $(PYTHON) -m model.make_cases --check
	sed -e 's#"\(rtl\|tb\|model\|tests\)/#"build/eco/source/\1/#g' $(ECO_SOURCE)/design.json > $(ECO)/design.json
	touch $@

.PHONY: eco-source eco-function
eco-source: $(ECO_SOURCE)/done

# the patched RTL's design, bench, mutants and coverage, in CI
eco-function: eco-source
	$(SIGNOFF) run signoff/tcpa_top_eco.toml --only lock,design,bench,mutants,coverage

# resynthesis of the patched top, with the released top's settings
ECO_TOP := $(FLOW_BUILD)/tcpa_top_eco
ECO_CONFIG := $(FLOW_ROOT)/flow/tcpa_top_eco/config.mk

# The patched RTL is stamped once the copy is made, so that only a change of its content redoes synthesis.
$(eval $(call content_stamp,$(ECO_TOP)/stamps/synth,$(TOP_SDC) $(TOP_CONFIG) $(ECO_CONFIG) \
  $(addprefix $(ECO_SOURCE)/rtl/,$(notdir $(TOP_RTL)))))
$(ECO_TOP)/stamps/synth: | $(ECO_SOURCE)/done

$(ECO_TOP)/synth.done: $(ECO_TOP)/stamps/synth $(TOP)/stamps/views
	$(call orfs,tcpa_top_eco,do-yosys-canonicalize,tcpa_top_eco)
	$(call orfs,tcpa_top_eco,do-yosys,tcpa_top_eco)
	$(call orfs,tcpa_top_eco,do-1_synth,tcpa_top_eco)
	touch $@

.PHONY: eco-synth
eco-synth: $(ECO_TOP)/synth.done

# the patch on the released routed top
# patch.py proves which registers' next states changed, copies their fan-in cones from the
# resynthesised netlist into the released database, reusing released nets that it proves equal,
# sweeps the gates that no longer drive anything, and writes the patch as odb commands.
ECO_PATCH := $(ECO)/patch
ECO_LIBERTY := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_SCAN_CHAIN := scan_out[6]
SRAM_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

$(eval $(call content_stamp,$(ECO_PATCH)/stamps/patch,$(FLOW_ROOT)/flow/eco/patch.py $(ECO_TOP)/results/1_2_yosys.v))
$(ECO_PATCH)/stamps/patch: | $(ECO_TOP)/synth.done

$(ECO_PATCH)/netlist.json: $(ECO_TOP)/synth.done
	mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(ECO_LIBERTY); read_liberty -lib $(TILE_TREE_VIEWS)/tcpa_tile_slow.lib; \
	  read_liberty -lib $(SRAM_SLOW_LIB); read_verilog $(ECO_TOP)/results/1_2_yosys.v; hierarchy -top tcpa_top; \
	  write_json $@.new"
	mv $@.new $@

$(ECO_PATCH)/done: $(ECO_PATCH)/stamps/patch $(TOP)/final.done | $(ECO_PATCH)/netlist.json
	rm -rf $(ECO_PATCH)/work
	mkdir -p $(ECO_PATCH)/work
	$(OPENROAD) -python -no_init -exit $(FLOW_ROOT)/flow/eco/patch.py --db $(TOP_RESULTS)/6_final.odb \
	  --netlist $(ECO_PATCH)/netlist.json --liberty $(ECO_LIBERTY) --scan-chain-end '$(ECO_SCAN_CHAIN)' --work $(ECO_PATCH)/work \
	  --out $(ECO_PATCH)/patched.odb --report $(ECO_PATCH)/report.json --edits $(ECO_PATCH)/edits.tcl \
	  --cells $(ECO_PATCH)/cells.txt --nets $(ECO_PATCH)/nets.txt --estimate $(ECO_PATCH)/estimate.json \
	  --released-cells $$(grep -cE '^\s*(sg13g2_|RM_|tcpa_tile )' $(TOP_RESULTS)/1_2_yosys.v) > $(ECO_PATCH)/patch.log 2>&1 \
	  || { tail -n 20 $(ECO_PATCH)/patch.log; exit 1; }
	grep '^eco:' $(ECO_PATCH)/patch.log
	touch $@

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)/done

# placement of the new cells, incremental global route and detailed route of the touched nets alone
ECO_RESULTS := $(ECO_TOP)/results
ECO_CORES ?= 8
TOP_SDC_FLOW := $(FLOW_ROOT)/constraints/tcpa_top.flow.sdc
eco_env = TCPA_FLOW=$(FLOW_ROOT)/flow TCPA_ECO_REPORTS=$(ECO_TOP)/reports \
  TCPA_ECO_THREADS=$(ECO_CORES) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5

$(eval $(call content_stamp,$(ECO_TOP)/stamps/patched,$(addprefix $(ECO_PATCH)/,edits.tcl cells.txt nets.txt)))
$(ECO_TOP)/stamps/patched: | $(ECO_PATCH)/done
$(eval $(call content_stamp,$(ECO_TOP)/stamps/route,$(addprefix $(FLOW_ROOT)/flow/,eco/eco_route.tcl \
  eco/place_new.tcl lib/global_route_layers.tcl) $(TOP_SDC)))
# The finish stage is stamped on its scripts; the settings in its recipe below are the flow's constants.
$(eval $(call content_stamp,$(ECO_TOP)/stamps/finish,$(addprefix $(FLOW_ROOT)/flow/,eco/eco_finish.tcl eco/place_new.tcl \
  lib/global_route_layers.tcl)))

$(ECO_TOP)/route.done: $(ECO_TOP)/stamps/patched $(ECO_TOP)/stamps/route
	mkdir -p $(ECO_TOP)/reports $(ECO_TOP)/logs $(ECO_RESULTS)
	$(eco_env) TCPA_ECO_START=$(TOP_RESULTS)/6_final.odb TCPA_ECO_EDITS=$(ECO_PATCH)/edits.tcl \
	TCPA_ECO_CELLS=$(ECO_PATCH)/cells.txt TCPA_ECO_NETS=$(ECO_PATCH)/nets.txt \
	TCPA_ECO_TOUCHED=$(ECO_RESULTS)/5_2_eco_route.nets TCPA_ECO_OUT=$(ECO_RESULTS)/5_2_eco_route.odb \
	TCPA_ECO_REACH=$(ECO_RESULTS)/5_2_eco_route.reach \
	TCPA_ECO_LIBS="$(ECO_LIBERTY) $(TILE_TREE_VIEWS)/tcpa_tile_slow.lib $(SRAM_SLOW_LIB)" \
	TCPA_FLOW_SDC=$(TOP_SDC_FLOW) TCPA_CONSTRAINTS=$(FLOW_ROOT)/constraints PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	$(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/eco/eco_route.tcl > $(ECO_TOP)/logs/5_2_eco_route.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/5_2_eco_route.log; exit 1; }
	grep 'eco_route:' $(ECO_TOP)/logs/5_2_eco_route.log | tail -n 5
	touch $@

# antenna diodes on the touched nets, then fill
$(ECO_TOP)/finish.done: $(ECO_TOP)/route.done $(ECO_TOP)/stamps/finish
	$(eco_env) TCPA_ECO_ROUTED=$(ECO_RESULTS)/5_2_eco_route.odb TCPA_ECO_OUT=$(ECO_RESULTS)/5_3_eco_finish.odb \
	TCPA_ECO_NETS=$(ECO_RESULTS)/5_2_eco_route.nets TCPA_ECO_REACH_IN=$(ECO_RESULTS)/5_2_eco_route.reach \
	TCPA_ECO_REACH_OUT=$(ECO_RESULTS)/5_3_eco_finish.reach \
	TCPA_ANTENNA_MARGIN=$(ANTENNA_MARGIN) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	$(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/eco/eco_finish.tcl > $(ECO_TOP)/logs/5_3_eco_finish.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/5_3_eco_finish.log; exit 1; }
	grep 'eco_route:' $(ECO_TOP)/logs/5_3_eco_finish.log | tail -n 5
	touch $@

# setup repair of the patch on its extracted routes
# The routes are extracted with the kit's OpenRCX rules and cut resistances in a session of their own,
# and read back as SPEF, since timing reads no parasitics straight from the extractor. eco_fix.tcl
# sizes and buffers the patch alone and routes what it changed; eco_finish.tcl then gives the changed
# nets their diodes and fills the rows again, with its reports under reports/fix.
ECO_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
ECO_CUT_OHMS := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
$(eval $(call content_stamp,$(ECO_TOP)/stamps/fix,$(addprefix $(FLOW_ROOT)/flow/eco/,eco_fix.tcl extract.tcl \
  reach.tcl place_new.tcl eco_finish.tcl) $(FLOW_ROOT)/flow/lib/global_route_layers.tcl $(TOP_SDC)))

$(ECO_TOP)/fix.done: $(ECO_TOP)/finish.done $(ECO_TOP)/stamps/fix
	mkdir -p $(ECO_TOP)/reports/fix
	TCPA_ECO_FINISHED=$(ECO_RESULTS)/5_3_eco_finish.odb TCPA_ECO_SPEF=$(ECO_RESULTS)/5_3_eco_finish.spef \
	RCX_RULES=$(ECO_RCX_RULES) TCPA_CUT_OHMS="$(ECO_CUT_OHMS)" \
	$(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/eco/extract.tcl > $(ECO_TOP)/logs/5_4_eco_extract.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/5_4_eco_extract.log; exit 1; }
	$(eco_env) TCPA_ECO_SPEF=$(ECO_RESULTS)/5_3_eco_finish.spef TCPA_ECO_START=$(TOP_RESULTS)/6_final.odb \
	TCPA_ECO_FINISHED=$(ECO_RESULTS)/5_3_eco_finish.odb TCPA_ECO_OUT=$(ECO_RESULTS)/5_4_eco_fix.odb \
	TCPA_ECO_TOUCHED=$(ECO_RESULTS)/5_4_eco_fix.nets TCPA_ECO_REACH_IN=$(ECO_RESULTS)/5_3_eco_finish.reach \
	TCPA_ECO_REACH=$(ECO_RESULTS)/5_4_eco_fix.reach \
	TCPA_ECO_LIBS="$(ECO_LIBERTY) $(TILE_TREE_VIEWS)/tcpa_tile_slow.lib $(SRAM_SLOW_LIB)" \
	TCPA_FLOW_SDC=$(TOP_SDC_FLOW) TCPA_CONSTRAINTS=$(FLOW_ROOT)/constraints PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	$(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/eco/eco_fix.tcl > $(ECO_TOP)/logs/5_4_eco_fix.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/5_4_eco_fix.log; exit 1; }
	grep 'eco_fix:\|worst slack\|^tns\|within reach' $(ECO_TOP)/logs/5_4_eco_fix.log
	$(eco_env) TCPA_ECO_REPORTS=$(ECO_TOP)/reports/fix TCPA_ECO_ROUTED=$(ECO_RESULTS)/5_4_eco_fix.odb \
	TCPA_ECO_OUT=$(ECO_RESULTS)/5_5_eco_fix_finish.odb TCPA_ECO_NETS=$(ECO_RESULTS)/5_4_eco_fix.nets \
	TCPA_ECO_REACH_IN=$(ECO_RESULTS)/5_4_eco_fix.reach TCPA_ECO_REACH_OUT=$(ECO_RESULTS)/5_5_eco_fix_finish.reach \
	TCPA_ANTENNA_MARGIN=$(ANTENNA_MARGIN) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	$(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/eco/eco_finish.tcl > $(ECO_TOP)/logs/5_5_eco_fix_finish.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/5_5_eco_fix_finish.log; exit 1; }
	grep 'eco_route:' $(ECO_TOP)/logs/5_5_eco_fix_finish.log | tail -n 3
	touch $@

# the final report, extraction and GDS of the ECO, by the flow's own steps
$(ECO_TOP)/final.done: $(ECO_TOP)/fix.done $(TILE)/final.done
	cp $(ECO_RESULTS)/5_5_eco_fix_finish.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(call orfs,tcpa_top_eco,do-6_final.sdc do-6_report,tcpa_top_eco)
	$(call orfs,tcpa_top_eco,do-gds,tcpa_top_eco)
	touch $@

.PHONY: eco-route eco-finish eco-fix eco-final
eco-route: $(ECO_TOP)/route.done
eco-finish: $(ECO_TOP)/finish.done
eco-fix: $(ECO_TOP)/fix.done
eco-final: $(ECO_TOP)/final.done

# the ECO's sign-off; its [frozen] except list must be the patch's own
ECO_SIGNOFF_FLAGS ?=

.PHONY: eco-except eco-except-check eco-signoff eco
eco-except: $(ECO_TOP)/fix.done
	$(PYTHON) $(FLOW_ROOT)/flow/eco/frozen_except.py $(ECO_PATCH)/report.json signoff/tcpa_top_eco.toml \
	  --reach $(ECO_RESULTS)/5_5_eco_fix_finish.reach

eco-except-check: $(ECO_TOP)/fix.done
	$(PYTHON) $(FLOW_ROOT)/flow/eco/frozen_except.py $(ECO_PATCH)/report.json signoff/tcpa_top_eco.toml \
	  --reach $(ECO_RESULTS)/5_5_eco_fix_finish.reach --check

eco-signoff: $(ECO_TOP)/final.done eco-except-check
	$(SIGNOFF) run signoff/tcpa_top_eco.toml -j $(SIGNOFF_TOP_CORES) -v $(ECO_SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tcpa_top_eco

# release 1.2 from the released build: the patch, its layout and its sign-off
eco: eco-signoff

# picture of the ECO area: new cells in green over the released ones
ECO_PICTURE := $(ECO)/picture
.PHONY: eco-picture
eco-picture: $(ECO_TOP)/final.done
	mkdir -p $(ECO_PICTURE)
	TCPA_DB=$(ECO_RESULTS)/6_final.odb TCPA_BOXES=$(ECO_PICTURE)/boxes.txt \
	TCPA_GROUP="eco_* u_regs.input_stalls* u_regs.result_stalls*" \
	  $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/picture.tcl > $(ECO_PICTURE)/boxes.log
	window=$$(awk '$$1 == "group" && $$2 > 0 { if (!n++ || $$2 < x0) x0 = $$2; if ($$3 < y0 || n == 1) y0 = $$3; \
	  if ($$4 > x1) x1 = $$4; if ($$5 > y1) y1 = $$5 } END { m = 40000; \
	  printf "%.1f %.1f %.1f %.1f", (x0 - m) / 1000, (y0 - m) / 1000, (x1 + m) / 1000, (y1 + m) / 1000 }' \
	  $(ECO_PICTURE)/boxes.txt); \
	$(KLAYOUT) -b -r $(FLOW_ROOT)/flow/picture.py -rd boxes=$(ECO_PICTURE)/boxes.txt \
	  -rd image=$(FLOW_ROOT)/runs/eco_area.png -rd window="$$window"
