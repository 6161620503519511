# electromigration and the IR-drop split over both levels, from the sign-off output folders
PYTHON ?= python3
SIGNOFF_OUT ?= build/signoff
TILE_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/tcpa_tile
TOP_SIGNOFF_OUT ?= $(SIGNOFF_OUT)/tcpa_top
POWER_BUILD := build/power
TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
SUPPLY_NETS ?= VDD,VSS

EM_CHECK = $(PYTHON) flow/power/em_check.py --lef $(TECH_LEF) --nets $(SUPPLY_NETS)
TILE_STRAPS = $(PYTHON) flow/power/tile_straps.py --lef $(TECH_LEF) --nets $(SUPPLY_NETS) --jobs 2
IR_SPLIT = $(PYTHON) flow/power/ir_split.py --rails $(SUPPLY_NETS)

# A bad input passes this step only when the check fails on it and prints the expected reason, so
# that a check which stopped working cannot pass the target.
# $(1) log name, $(2) command, $(3) text of the failure
define expect_failure
	@if $(2) > $(POWER_BUILD)/$(1).log 2>&1; then cat $(POWER_BUILD)/$(1).log; echo "$(1): bad input passed"; exit 1; fi
	@grep -q -- '$(3)' $(POWER_BUILD)/$(1).log || { cat $(POWER_BUILD)/$(1).log; echo "$(1): failed without '$(3)'"; exit 1; }
	@echo "$(1): caught, $(3)"
endef

.PHONY: em-check ir-split

# bad inputs: the committed case with one segment over its limit, copies of its clean part with
# an unreadable row, an empty file, a missing file, a layer without a limit and a strap without
# current, and a top whose Metal5 crosses the tile with no vias
EM_CASE := tests/cases/em_over_limit
EM_UNFED := tests/cases/em_straps_unfed
EM_SCRATCH := $(POWER_BUILD)/em_cases
NO_LIMIT_LEF := $(EM_SCRATCH)/no_metal4_limit.lef

# The sign-off's tile run holds the Metal4 straps at the supply, and the top's run sees them only
# as the abstract's pins, so the straps are solved again with the tile's own layout and power.
EM_STRAPS := $(POWER_BUILD)/em_straps

em-check:
	rm -rf $(EM_SCRATCH)
	mkdir -p $(EM_SCRATCH)
	cp -r $(EM_CASE) $(EM_SCRATCH)/clean
	sed -i 's/,6\.000e-04$$/,3.000e-04/' $(EM_SCRATCH)/clean/ir/VDD.current.csv
	$(EM_CHECK) --straps Metal4 $(EM_SCRATCH)/clean > $(POWER_BUILD)/em_clean.log || { cat $(POWER_BUILD)/em_clean.log; exit 1; }
	$(call expect_failure,em_over_limit,$(EM_CHECK) $(EM_CASE),above its limit)
	cp -r $(EM_SCRATCH)/clean $(EM_SCRATCH)/unread
	echo 'Metal1,22.0000,2.5200,Metal1,30.0000' >> $(EM_SCRATCH)/unread/ir/VSS.current.csv
	$(call expect_failure,em_unread,$(EM_CHECK) $(EM_SCRATCH)/unread,rows not parsed)
	cp -r $(EM_SCRATCH)/clean $(EM_SCRATCH)/empty
	: > $(EM_SCRATCH)/empty/ir/VSS.current.csv
	$(call expect_failure,em_empty,$(EM_CHECK) $(EM_SCRATCH)/empty,VSS.current.csv: empty)
	cp -r $(EM_SCRATCH)/clean $(EM_SCRATCH)/missing
	rm $(EM_SCRATCH)/missing/ir/VSS.current.csv
	$(call expect_failure,em_missing,$(EM_CHECK) $(EM_SCRATCH)/missing,VSS.current.csv: No such file)
	sed '/^LAYER Metal4/,/^END Metal4/{/DCCURRENTDENSITY/d}' $(TECH_LEF) > $(NO_LIMIT_LEF)
	$(call expect_failure,em_no_limit,$(EM_CHECK) --lef $(NO_LIMIT_LEF) $(EM_SCRATCH)/clean,Metal4: no DCCURRENTDENSITY)
	cp -r $(EM_SCRATCH)/clean $(EM_SCRATCH)/idle
	sed -i 's/^\(Metal4,[^,]*,[^,]*,Metal4,[^,]*,[^,]*\),.*$$/\1,0.000e+00/' $(EM_SCRATCH)/idle/ir/VSS.current.csv
	$(call expect_failure,em_idle_strap,$(EM_CHECK) --straps Metal4 $(EM_SCRATCH)/idle,carry no current)
	$(call expect_failure,em_unfed,$(TILE_STRAPS) --tile $(TILE_SIGNOFF_OUT) --top $(EM_UNFED) --out $(EM_SCRATCH)/unfed,no feeds on VDD)
	$(EM_CHECK) $(TILE_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT)
	rm -rf $(EM_STRAPS)
	$(TILE_STRAPS) --tile $(TILE_SIGNOFF_OUT) --top $(TOP_SIGNOFF_OUT) --out $(EM_STRAPS)
	$(EM_CHECK) --straps Metal4 $(EM_STRAPS)/tile $(EM_STRAPS)/top/*

# bad inputs: the committed top report with one rail over its share, a budget below the sum of
# the clean pair, a rail that neither level reports, a missing report and a report of the wrong level
IR_CASES := tests/cases/ir_split

ir-split:
	mkdir -p $(POWER_BUILD)
	$(IR_SPLIT) --tile $(IR_CASES)/tile.json --top $(IR_CASES)/top.json > $(POWER_BUILD)/ir_clean.log || { cat $(POWER_BUILD)/ir_clean.log; exit 1; }
	$(call expect_failure,ir_over_share,$(IR_SPLIT) --tile $(IR_CASES)/tile.json --top $(IR_CASES)/top_over_share.json,over its share)
	$(call expect_failure,ir_over_budget,$(IR_SPLIT) --budget 1.9 --tile $(IR_CASES)/tile.json --top $(IR_CASES)/top.json,over the budget)
	$(call expect_failure,ir_no_rail,$(IR_SPLIT) --rails VDDX --tile $(IR_CASES)/tile.json --top $(IR_CASES)/top.json,VDDX: no drop figure)
	$(call expect_failure,ir_no_report,$(IR_SPLIT) --tile $(IR_CASES)/tile.json --top $(POWER_BUILD)/absent.json,No such file)
	$(call expect_failure,ir_wrong_level,$(IR_SPLIT) --tile $(IR_CASES)/tile.json --top $(IR_CASES)/tile.json,not of tcpa_top)
	$(IR_SPLIT) --tile $(TILE_SIGNOFF_OUT)/report.json --top $(TOP_SIGNOFF_OUT)/report.json

# power of the idle kernel
# Sign-off's power run of the tile times one tile instance in the bench. Over the window of the
# bench's idle run that the probe prints, u_tile_l2 has both PEs idle and u_tile_r2 both busy. The
# workload's figure for comparison is that of the tile's own sign-off.
POWER_IDLE_OUT ?= build/power_idle
POWER_IDLE_TILES ?= l2 r2
PROBE_LOG = $(PROBE_BUILD)/rtl/simulation.log

.PHONY: power-idle
power-idle:
	test -s $(PROBE_LOG) || $(MAKE) --no-print-directory bench-probe
	window=$$(sed -n 's/^probe window: \([0-9.]*\) ns to \([0-9.]*\) ns$$/\1 \2/p' $(PROBE_LOG)); \
	test -n "$$window" || { echo "power-idle: no window in $(PROBE_LOG)"; exit 1; }; \
	set -- $$window; \
	for tile in $(POWER_IDLE_TILES); do \
	  folder=$(POWER_IDLE_OUT)/$$tile; mkdir -p $$folder; \
	  sed 's|"instance": "dut.u_tile_l0"|"instance": "dut.u_tile_'$$tile'"|' designs/tcpa_tile.json > $$folder/tcpa_tile.json; \
	  ! cmp -s designs/tcpa_tile.json $$folder/tcpa_tile.json; \
	  sed 's|^design = .*|design = "'$$folder'/tcpa_tile.json"|' signoff/tcpa_tile.toml > $$folder/tcpa_tile.toml; \
	  printf '\n[power]\nworkload = "test=idle"\nfrom_ns = %s\nto_ns = %s\n' $$1 $$2 >> $$folder/tcpa_tile.toml; \
	  $(SIGNOFF) run $$folder/tcpa_tile.toml --only power -v --out $(POWER_IDLE_OUT)/signoff_$$tile \
	    > $$folder/signoff.out 2>&1 || { tail -n 20 $$folder/signoff.out; exit 1; }; \
	  grep -E 'total|annotated' $$folder/signoff.out; \
	done
