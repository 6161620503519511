# antenna figures on the signal pins of both hand-off LEFs
# The top counts a tile pin with the figures of the annotated tile LEF, so the tile is written first.
LEF_ANTENNA ?= $(FLOW_ROOT)/build/handoff_antenna
LEF_ANTENNA_BAD := $(LEF_ANTENNA)/bad
LEF_ANTENNA_SCRIPTS := $(FLOW_ROOT)/flow/handoff
LEF_ANTENNA_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LEF_ANTENNA_TECH ?= $(LEF_ANTENNA_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
LEF_ANTENNA_CELLS ?= $(LEF_ANTENNA_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
LEF_ANTENNA_SRAM ?= $(LEF_ANTENNA_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
KLAYOUT ?= klayout

LEF_ANTENNA_PY = $(OPENROAD) -python -no_init -exit $(LEF_ANTENNA_SCRIPTS)/lef_antenna.py
LEF_ANTENNA_REPORT = $(PYTHON) $(LEF_ANTENNA_SCRIPTS)/lef_antenna_report.py
LEF_ANTENNA_SOURCES := $(addprefix $(LEF_ANTENNA_SCRIPTS)/,lef_antenna.py lef_antenna_report.py)

# pins queried by hand: at the tile an input with two gates, an input with its diode and an output,
# at the top an input without a diode, an output and an input with its diode. The two instance pins
# of the top bring in the figures of the tile's and the SRAM's LEF.
LEF_ANTENNA_TILE_PINS := clk cfg_addr[0] outer_in_ready
LEF_ANTENNA_TOP_PINS := clk scan_out[0] scan_in[6]
LEF_ANTENNA_TOP_ITERMS := u_tile_l0/cfg_addr[0] u_ibuf0.u_macro/A_ADDR[2]
LEF_ANTENNA_TOP_LEFS = $(LEF_ANTENNA_CELLS) $(LEF_ANTENNA_SRAM) $(LEF_ANTENNA)/tcpa_tile.lef

$(LEF_ANTENNA)/tcpa_tile.lef: $(TILE_RESULTS)/6_final.odb $(TILE_FINAL_VIEWS)/tcpa_tile.lef $(LEF_ANTENNA_SOURCES)
	mkdir -p $(@D)
	$(LEF_ANTENNA_PY) annotate --db $< --lef $(TILE_FINAL_VIEWS)/tcpa_tile.lef --out $@.new \
	  --figures $(@D)/tcpa_tile.figures.json > $(@D)/tcpa_tile.log 2>&1 || { tail -n 20 $(@D)/tcpa_tile.log; exit 1; }
	grep '^lef_antenna:' $(@D)/tcpa_tile.log
	mv $@.new $@

$(LEF_ANTENNA)/tcpa_top.lef: $(TOP_RESULTS)/6_final.odb $(TOP_VIEWS)/tcpa_top.lef $(LEF_ANTENNA)/tcpa_tile.lef \
  $(LEF_ANTENNA_SRAM) $(LEF_ANTENNA_SOURCES)
	$(LEF_ANTENNA_PY) annotate --db $< --lef $(TOP_VIEWS)/tcpa_top.lef --out $@.new \
	  --figures $(@D)/tcpa_top.figures.json --macro-lef $(LEF_ANTENNA_SRAM) --macro-lef $(LEF_ANTENNA)/tcpa_tile.lef \
	  $(foreach iterm,$(LEF_ANTENNA_TOP_ITERMS),--iterm '$(iterm)') > $(@D)/tcpa_top.log 2>&1 \
	  || { tail -n 20 $(@D)/tcpa_top.log; exit 1; }
	grep '^lef_antenna:' $(@D)/tcpa_top.log
	mv $@.new $@

# level, pins by hand, LEFs that give their cells' figures, LEF before annotation
define lef_antenna_checks
	TCPA_DB=$(FLOW_BUILD)/$(1)/results/6_final.odb TCPA_LEFS="$(3)" TCPA_HAND_PINS="$(2)" \
	TCPA_HAND_TABLE=$(LEF_ANTENNA)/$(1).hand.txt $(OPENROAD) -no_init -threads 1 -exit \
	  $(LEF_ANTENNA_SCRIPTS)/lef_antenna_check.tcl > $(LEF_ANTENNA)/$(1).hand.log 2>&1 \
	  || { tail -n 5 $(LEF_ANTENNA)/$(1).hand.log; exit 1; }
	$(LEF_ANTENNA_REPORT) compare $(LEF_ANTENNA)/$(1).figures.json $(LEF_ANTENNA)/$(1).hand.txt \
	  $(LEF_ANTENNA)/$(1).by_hand.txt
	TCPA_DB=$(FLOW_BUILD)/$(1)/results/6_final.odb TCPA_MARGINS=$(LEF_ANTENNA)/$(1).checker.txt \
	$(OPENROAD) -no_init -threads 1 -exit $(LEF_ANTENNA_SCRIPTS)/antenna_margins.tcl \
	  > $(LEF_ANTENNA)/$(1).checker.log 2>&1 || { tail -n 5 $(LEF_ANTENNA)/$(1).checker.log; exit 1; }
	$(LEF_ANTENNA_REPORT) headroom $(LEF_ANTENNA_TECH) $(LEF_ANTENNA)/$(1).lef $(LEF_ANTENNA)/$(1).checker.txt \
	  $(LEF_ANTENNA)/$(1).headroom.txt > /dev/null
	grep -E '^(smallest|inputs without)' $(LEF_ANTENNA)/$(1).headroom.txt
	mkdir -p $(LEF_ANTENNA)/readback
	$(LEF_ANTENNA_PY) readback --tech-lef $(LEF_ANTENNA_TECH) --lef $(LEF_ANTENNA)/$(1).lef \
	  --out $(LEF_ANTENNA)/readback/$(1).openroad.lef --figures $(LEF_ANTENNA)/readback/$(1).openroad.json \
	  > $(LEF_ANTENNA)/readback/$(1).openroad.log 2>&1 || { tail -n 5 $(LEF_ANTENNA)/readback/$(1).openroad.log; exit 1; }
	$(KLAYOUT) -b -r $(LEF_ANTENNA_SCRIPTS)/lef_klayout.py -rd lef=$(4) -rd out=$(LEF_ANTENNA)/readback/$(1).before.txt
	$(KLAYOUT) -b -r $(LEF_ANTENNA_SCRIPTS)/lef_klayout.py -rd lef=$(LEF_ANTENNA)/$(1).lef \
	  -rd out=$(LEF_ANTENNA)/readback/$(1).after.txt
	$(LEF_ANTENNA_REPORT) readback $(LEF_ANTENNA)/$(1).figures.json $(LEF_ANTENNA)/$(1).lef \
	  $(LEF_ANTENNA)/readback/$(1).openroad.lef $(LEF_ANTENNA)/readback/$(1).openroad.json \
	  $(LEF_ANTENNA)/readback/$(1).before.txt $(LEF_ANTENNA)/readback/$(1).after.txt
endef

# A bad input passes only when the script fails on it with the expected reason.
# $(1) log name, $(2) command, $(3) text of the failure
define lef_antenna_failure
	@if $(2) > $(LEF_ANTENNA_BAD)/$(1).log 2>&1; then cat $(LEF_ANTENNA_BAD)/$(1).log; echo "$(1): bad input passed"; exit 1; fi
	@grep -q -- '$(3)' $(LEF_ANTENNA_BAD)/$(1).log || { cat $(LEF_ANTENNA_BAD)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): caught, $(3)"
endef

# bad inputs: a tile LEF with a pin that the database lacks, and a tile whose gate on cfg_addr[0] is a
# copy of its cell without antenna figures
.PHONY: handoff-lef-antenna
handoff-lef-antenna: $(LEF_ANTENNA)/tcpa_tile.lef $(LEF_ANTENNA)/tcpa_top.lef
	$(call lef_antenna_checks,tcpa_tile,$(LEF_ANTENNA_TILE_PINS),$(LEF_ANTENNA_CELLS),$(TILE_FINAL_VIEWS)/tcpa_tile.lef)
	$(call lef_antenna_checks,tcpa_top,$(LEF_ANTENNA_TOP_PINS) $(LEF_ANTENNA_TOP_ITERMS),$(LEF_ANTENNA_TOP_LEFS),$(TOP_VIEWS)/tcpa_top.lef)

	rm -rf $(LEF_ANTENNA_BAD)
	mkdir -p $(LEF_ANTENNA_BAD)
	perl -0pe 's/(  PIN cfg_addr\[0\]\n.*?  END cfg_addr\[0\]\n)/my $$pin = $$1; $$pin . ($$pin =~ s#cfg_addr\[0\]#cfg_spare#gr)/se' \
	  $(TILE_FINAL_VIEWS)/tcpa_tile.lef > $(LEF_ANTENNA_BAD)/tcpa_tile.spare.lef
	! cmp -s $(TILE_FINAL_VIEWS)/tcpa_tile.lef $(LEF_ANTENNA_BAD)/tcpa_tile.spare.lef
	$(call lef_antenna_failure,spare_pin,$(LEF_ANTENNA_PY) annotate --db $(TILE_RESULTS)/6_final.odb \
	  --lef $(LEF_ANTENNA_BAD)/tcpa_tile.spare.lef --out $(LEF_ANTENNA_BAD)/spare.lef \
	  --figures $(LEF_ANTENNA_BAD)/spare.json,pin cfg_spare has no net in the database)
	TCPA_DB=$(TILE_RESULTS)/6_final.odb TCPA_CELL_LEF=$(LEF_ANTENNA_CELLS) TCPA_PIN='cfg_addr[0]' \
	TCPA_BARE_DB=$(LEF_ANTENNA_BAD)/tile_bare.odb $(OPENROAD) -no_init -threads 1 -exit \
	  $(LEF_ANTENNA_SCRIPTS)/bare_cell.tcl > $(LEF_ANTENNA_BAD)/tile_bare.log 2>&1 \
	  || { tail -n 5 $(LEF_ANTENNA_BAD)/tile_bare.log; exit 1; }
	$(call lef_antenna_failure,bare_gate,$(LEF_ANTENNA_PY) annotate --db $(LEF_ANTENNA_BAD)/tile_bare.odb \
	  --lef $(TILE_FINAL_VIEWS)/tcpa_tile.lef --out $(LEF_ANTENNA_BAD)/bare.lef \
	  --figures $(LEF_ANTENNA_BAD)/bare.json,has no ANTENNAGATEAREA or ANTENNADIFFAREA)
	rm -f $(LEF_ANTENNA_BAD)/tile_bare.odb
