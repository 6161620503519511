# flat timing of the top with its six tiles, and clock arrival over both levels, outside CI
FLAT_BUILD := build/flat
FLAT_JOBS ?= 3
STA ?= sta
OPENROAD ?= openroad
PYTHON ?= python3
FLAT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLAT_SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist

# Development runs take the routed trial tile and a netlist of the placed top, without the top's
# parasitics or clock tree, and their verdict is never a pass.
FLAT_DEVELOPMENT ?= 0
ifeq ($(FLAT_DEVELOPMENT),1)
FLAT_DEVELOPMENT_DB ?= build/flow/scratch_top_old/3_7_place_route.odb
FLAT_TILE_NETLIST ?= build/flow/tcpa_tile_hold/results/6_final.v
FLAT_TILE_FLOW_SPEF ?= build/flow/tcpa_tile_hold/results/6_final.spef
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/development/tcpa_top.v
FLAT_TOP_FLOW_SPEF :=
endif

# netlists and parasitics
# Sign-off's own extraction of a corner is taken where it exists, else the flow's nominal one.
# The netlists are sign-off's own, written from the final databases with the antenna diodes that
# the flow's 6_final.v leaves out, so that they match its parasitics.
FLAT_TILE_NETLIST ?= $(SIGNOFF_OUT)/tcpa_tile/layout/final.v
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/tcpa_top/layout/final.v
FLAT_TILE_FLOW_SPEF ?= build/flow/tcpa_tile/results/6_final.spef
FLAT_TOP_FLOW_SPEF ?= build/flow/tcpa_top/results/6_final.spef
SIGNOFF_OUT ?= build/signoff
FLAT_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/tcpa_tile
FLAT_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/tcpa_top

flat_spef = $(or $(wildcard $(1)/parasitics/$(2)*.spef),$(3))
FLAT_TILE_SPEF_slow = $(call flat_spef,$(FLAT_TILE_SIGNOFF),slow,$(FLAT_TILE_FLOW_SPEF))
FLAT_TILE_SPEF_fast = $(call flat_spef,$(FLAT_TILE_SIGNOFF),fast,$(FLAT_TILE_FLOW_SPEF))
ifeq ($(FLAT_DEVELOPMENT),1)
FLAT_TOP_SPEF_slow :=
FLAT_TOP_SPEF_fast :=
else
FLAT_TOP_SPEF_slow = $(call flat_spef,$(FLAT_TOP_SIGNOFF),slow,$(FLAT_TOP_FLOW_SPEF))
FLAT_TOP_SPEF_fast = $(call flat_spef,$(FLAT_TOP_SIGNOFF),fast,$(FLAT_TOP_FLOW_SPEF))
endif

# corners: Liberty and the checks judged there
# The standard cells are timed from the flow's platform copy, which the tile's views and sign-off of
# both levels read. The kit's own files are a later revision, whose capacitance ranges raise the pin
# loads of the late side by up to a tenth and time every data path about 2% slower.
FLAT_PLATFORM_LIB ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_STDCELL_slow := $(FLAT_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
FLAT_STDCELL_fast := $(FLAT_PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
FLAT_SRAM_slow := $(FLAT_KIT)/sg13g2_sram/lib/$(FLAT_SRAM)_slow_1p08V_125C.lib
FLAT_SRAM_fast := $(FLAT_KIT)/sg13g2_sram/lib/$(FLAT_SRAM)_fast_1p32V_m55C.lib
FLAT_SIDES_slow := max min
FLAT_SIDES_fast := min

# bad inputs: every period cut by a fifth, one tile's clock half a nanosecond late by its wires, and
# another's by a latency on its clock pin
FLAT_SHORT_PERIOD ?= 0.8
FLAT_LATE_TILE ?= u_tile_l1
FLAT_IDEAL_TILE ?= u_tile_r2
FLAT_LATE_NS ?= 0.5

# settings stamp, rewritten only when a setting changes
FLAT_SETTINGS := $(FLAT_DEVELOPMENT) $(FLAT_STDCELL_slow) $(FLAT_STDCELL_fast) $(FLAT_TILE_NETLIST) \
  $(FLAT_TOP_NETLIST) $(FLAT_TILE_SPEF_slow) $(FLAT_TILE_SPEF_fast) $(FLAT_TOP_SPEF_slow) $(FLAT_TOP_SPEF_fast) \
  $(FLAT_SHORT_PERIOD) $(FLAT_LATE_TILE) $(FLAT_IDEAL_TILE) $(FLAT_LATE_NS)

.PHONY: flat-settings
$(FLAT_BUILD)/settings: flat-settings
	@mkdir -p $(@D)
	@echo '$(FLAT_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLAT_BUILD)/development/tcpa_top.v: $(FLAT_DEVELOPMENT_DB) flow/flat/write_netlist.tcl
	mkdir -p $(@D)
	FLAT_DB=$< FLAT_NETLIST=$@ $(OPENROAD) -no_init -exit flow/flat/write_netlist.tcl > $(@D)/write_netlist.log

# one sta session a corner and mode
# A session is redone when a netlist, parasitics file, constraint, script or setting changes. Its
# folder is emptied first, and summary.tsv is written last.
# folder, mode, corner, further settings
define flat_session
$(FLAT_BUILD)/$(1)/summary.tsv: $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_TILE_SPEF_$(3)) $(FLAT_TOP_SPEF_$(3)) \
  $(FLAT_STDCELL_$(3)) $(FLAT_SRAM_$(3)) constraints/tcpa_top.$(2).sdc /opt/signoff/sdc.tcl flow/flat/flat.tcl \
  $(FLAT_BUILD)/settings
	rm -rf $(FLAT_BUILD)/$(1)
	mkdir -p $(FLAT_BUILD)/$(1)
	FLAT_OUT=$(FLAT_BUILD)/$(1) FLAT_CORNER=$(3) FLAT_MODE=$(2) FLAT_SIDES='$(FLAT_SIDES_$(3))' \
	FLAT_DEVELOPMENT=$(FLAT_DEVELOPMENT) FLAT_STDCELL_LIB=$(FLAT_STDCELL_$(3)) FLAT_SRAM_LIB=$(FLAT_SRAM_$(3)) \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	FLAT_TILE_SPEF='$(FLAT_TILE_SPEF_$(3))' FLAT_TOP_SPEF='$(FLAT_TOP_SPEF_$(3))' \
	FLAT_SDC=constraints/tcpa_top.$(2).sdc $(4) \
	$(STA) -no_init -no_splash -exit flow/flat/flat.tcl > $(FLAT_BUILD)/$(1)/session.log 2>&1
endef

$(eval $(call flat_session,func_slow,func,slow,FLAT_ARRIVALS=1))
$(eval $(call flat_session,shift_slow,shift,slow,))
$(eval $(call flat_session,func_fast,func,fast,FLAT_ARRIVALS=1))
$(eval $(call flat_session,shift_fast,shift,fast,))
$(eval $(call flat_session,short_period,func,slow,FLAT_SIDES=max FLAT_PERIOD_SCALE=$(FLAT_SHORT_PERIOD)))
$(eval $(call flat_session,late_tile,func,slow,FLAT_SIDES=max FLAT_ARRIVALS=1 FLAT_LATE_TILE=$(FLAT_LATE_TILE) \
  FLAT_IDEAL_TILE=$(FLAT_IDEAL_TILE) FLAT_LATE_NS=$(FLAT_LATE_NS)))

# Sessions are built under one lock, so that flat-timing and clock-skew under make -j never run the
# same session twice at once. After a failed build every session that is not up to date is removed,
# so that no verdict reads an old one.
flat_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
flat_build = flock $(FLAT_BUILD)/sessions.lock sh -c '$(flat_make) -j$(FLAT_JOBS) $(foreach session,$(1),\
  $(FLAT_BUILD)/$(session)/summary.tsv) || { for session in $(1); do $(flat_make) -q \
  $(FLAT_BUILD)/$$session/summary.tsv 2> /dev/null || rm -rf $(FLAT_BUILD)/$$session; done; exit 1; }'

# Every judgement runs even when a session before it failed, and the target fails if any did.
.PHONY: flat-timing clock-skew
flat-timing:
	mkdir -p $(FLAT_BUILD)
	status=0; \
	$(call flat_build,func_slow shift_slow func_fast shift_fast short_period) || status=1; \
	$(PYTHON) flow/flat/judge.py timing $(addprefix $(FLAT_BUILD)/,func_slow shift_slow func_fast shift_fast) \
	  > $(FLAT_BUILD)/timing.txt || status=1; \
	$(PYTHON) flow/flat/judge.py short-period $(FLAT_BUILD)/short_period --reference $(FLAT_BUILD)/func_slow \
	  >> $(FLAT_BUILD)/timing.txt || status=1; \
	cat $(FLAT_BUILD)/timing.txt; \
	exit $$status

clock-skew:
	mkdir -p $(FLAT_BUILD)
	status=0; \
	$(call flat_build,func_slow func_fast late_tile) || status=1; \
	$(PYTHON) flow/flat/judge.py skew $(FLAT_BUILD)/func_slow $(FLAT_BUILD)/func_fast \
	  > $(FLAT_BUILD)/skew.txt || status=1; \
	$(PYTHON) flow/flat/judge.py late-tile $(FLAT_BUILD)/late_tile >> $(FLAT_BUILD)/skew.txt || status=1; \
	cat $(FLAT_BUILD)/skew.txt; \
	exit $$status

# tile-boundary paths as the top's sign-off reads them, with the tiles' views, against flat timing
# A view may read at most 20 ps more slack than flat timing and at most 0.1 ns less, on every pin of
# every tile, in every mode at slow and fast.
BOUNDARY_BUILD := $(FLAT_BUILD)/boundary
BOUNDARY_VIEWS ?= $(FLOW_BUILD)/tcpa_tile_views_final
BOUNDARY_JOBS ?= 4
BOUNDARY_SESSIONS := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(mode)_$(corner)))
boundary_sdc = constraints/tcpa_top.$(if $(filter capture,$(1)),shift,$(1)).sdc
boundary_capture = $(if $(filter capture,$(1)),1,0)

# kind, mode, corner, tile view, output
define boundary_session
	mkdir -p $(BOUNDARY_BUILD) $(BOUNDARY_BAD)
	TCPA_SCAN_CAPTURE=$(call boundary_capture,$(2)) BOUNDARY_KIND=$(1) BOUNDARY_MODE=$(2) BOUNDARY_CORNER=$(3) \
	BOUNDARY_STDCELL_LIB=$(FLAT_STDCELL_$(3)) BOUNDARY_SRAM_LIB=$(FLAT_SRAM_$(3)) \
	BOUNDARY_TILE_NETLIST=$(FLAT_TILE_NETLIST) BOUNDARY_TILE_LIB=$(4) BOUNDARY_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	BOUNDARY_TOP_SPEF=$(FLAT_TOP_SPEF_$(3)) BOUNDARY_TILE_SPEF=$(FLAT_TILE_SPEF_$(3)) \
	BOUNDARY_SDC=$(call boundary_sdc,$(2)) BOUNDARY_OUT=$(5) \
	$(STA) -threads 1 -no_init -no_splash -exit flow/flat/boundary.tcl > $(5).log 2>&1 || { tail -n 5 $(5).log; exit 1; }
endef

define boundary_rules
$(BOUNDARY_BUILD)/flat_$(1)_$(2).tsv: $(FLAT_TILE_NETLIST) $(FLAT_TOP_NETLIST) $(FLAT_TILE_SPEF_$(2)) $(FLAT_TOP_SPEF_$(2)) \
  $(FLAT_STDCELL_$(2)) $(FLAT_SRAM_$(2)) $(call boundary_sdc,$(1)) flow/flat/boundary.tcl
	$(call boundary_session,flat,$(1),$(2),,$$@)

$(BOUNDARY_BUILD)/views_$(1)_$(2).tsv: $(BOUNDARY_VIEWS)/tcpa_tile_$(2).lib $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_$(2)) \
  $(FLAT_STDCELL_$(2)) $(FLAT_SRAM_$(2)) $(call boundary_sdc,$(1)) flow/flat/boundary.tcl
	$(call boundary_session,views,$(1),$(2),$(BOUNDARY_VIEWS)/tcpa_tile_$(2).lib,$$@)
endef

$(foreach mode,func shift capture,$(foreach corner,slow fast,$(eval $(call boundary_rules,$(mode),$(corner)))))

# bad input: the slow view with the setup of north_in_data[0] 50 ps shorter, so the view reads 50 ps
# more slack than flat timing on that pin of every tile
BOUNDARY_BAD := $(BOUNDARY_BUILD)/bad

$(BOUNDARY_BAD)/tcpa_tile_slow.lib: $(BOUNDARY_VIEWS)/tcpa_tile_slow.lib
	mkdir -p $(@D)
	perl -pe '$$pin = $$1 if /^\s*pin\("([^"]+)"\)/; $$setup = /setup_rising/ if /timing_type/;' \
	  -e 's/(-?\d+\.\d+)/sprintf("%.5f", $$1 - 0.05)/ge if $$pin eq "north_in_data[0]" && $$setup && /^\s*(values\(|")/' \
	  $< > $@
	! cmp -s $< $@

$(BOUNDARY_BAD)/views_func_slow.tsv: $(BOUNDARY_BAD)/tcpa_tile_slow.lib $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF_slow) \
  flow/flat/boundary.tcl
	$(call boundary_session,views,func,slow,$<,$@)

# The thirteen sessions run side by side, BOUNDARY_JOBS at a time with one thread each, the long flat
# ones first.
BOUNDARY_FILES := $(foreach kind,flat views,$(foreach session,$(BOUNDARY_SESSIONS),\
  $(BOUNDARY_BUILD)/$(kind)_$(session).tsv)) $(BOUNDARY_BAD)/views_func_slow.tsv

.PHONY: boundary-check
boundary-check:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(BOUNDARY_JOBS) $(BOUNDARY_FILES)
	status=0; \
	for session in $(BOUNDARY_SESSIONS); do \
	  $(PYTHON) flow/flat/boundary_compare.py $$session $(BOUNDARY_BUILD)/views_$$session.tsv \
	    $(BOUNDARY_BUILD)/flat_$$session.tsv > $(BOUNDARY_BUILD)/$$session.compared || status=1; \
	  grep -v '^FAIL' $(BOUNDARY_BUILD)/$$session.compared || true; \
	done; \
	exit $$status

	status=0; $(PYTHON) flow/flat/boundary_compare.py bad $(BOUNDARY_BAD)/views_func_slow.tsv \
	  $(BOUNDARY_BUILD)/flat_func_slow.tsv > $(BOUNDARY_BAD)/compared 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'FAIL bad setup u_tile_[lr][0-2]/north_in_data\[0\]' $(BOUNDARY_BAD)/compared; then \
	  cat $(BOUNDARY_BAD)/compared; echo "boundary-check: bad input not caught (status $$status)"; exit 1; \
	fi; \
	grep 'FAIL bad setup' $(BOUNDARY_BAD)/compared | head -n 3; \
	echo "boundary-check: bad input caught as expected"
