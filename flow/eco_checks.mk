# own checks on the ECO top
# Each group runs the project's own targets again in a recursive make, with the ECO's database,
# netlists and sign-off output in place of release 1.1's and with a folder of its own under
# build/eco_checks. The tile is release 1.1's. ECO_CHECKS_OF=released runs the same groups on
# release 1.1, into build/eco_checks/released.
ECO_CHECKS_OF ?= eco

ifeq ($(ECO_CHECKS_OF),eco)
ECO_CHECKS_OUT ?= $(FLOW_ROOT)/build/eco_checks
ECO_CHECKS_RESULTS ?= $(FLOW_ROOT)/build/flow/tcpa_top_eco/results
ECO_CHECKS_SIGNOFF ?= $(abspath $(SIGNOFF_OUT))/tcpa_top_eco
ECO_CHECKS_SOURCE ?= $(FLOW_ROOT)/build/eco/source
ECO_CHECKS_CHAINS ?= 2553 2553 2553 2553 2553 2553 2972 89
else ifeq ($(ECO_CHECKS_OF),released)
ECO_CHECKS_OUT ?= $(FLOW_ROOT)/build/eco_checks/released
ECO_CHECKS_RESULTS ?= $(FLOW_ROOT)/build/flow/tcpa_top/results
ECO_CHECKS_SIGNOFF ?= $(abspath $(SIGNOFF_OUT))/tcpa_top
ECO_CHECKS_SOURCE ?= $(FLOW_ROOT)
ECO_CHECKS_CHAINS ?= 2553 2553 2553 2553 2553 2553 2940 89
else
$(error ECO_CHECKS_OF is '$(ECO_CHECKS_OF)', not eco or released)
endif

ECO_CHECKS_NETLIST = $(ECO_CHECKS_RESULTS)/6_final.v
ECO_CHECKS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_CHECKS_SPEFS = $(foreach corner,$(ECO_CHECKS_CORNERS),$(ECO_CHECKS_SIGNOFF)/parasitics/$(corner).spef)
ECO_CHECKS_JOBS ?= 8
eco_checks_make = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Files that a check reads, every one of which must be there. Sign-off's output is read only once its
# report is written, which is last, so that no check reads a run that is still going or was stopped.
eco_checks_need = for file in $(1); do test -s $$file || { echo "eco checks: missing $$file"; exit 1; }; done

# scan shift
# ECO_CHECKS_SCAN_DB names a database to shift instead, through a netlist written from it, ahead of
# the flow's own netlist.
ECO_CHECKS_SCAN_DB ?=
eco_checks_scan_netlist = $(if $(ECO_CHECKS_SCAN_DB),$(ECO_CHECKS_OUT)/scan/tcpa_top.v,$(ECO_CHECKS_NETLIST))

.PHONY: eco-scan-shift
eco-scan-shift:
ifneq ($(ECO_CHECKS_SCAN_DB),)
	$(eco_checks_make) scan-netlist SCAN_DB=$(ECO_CHECKS_SCAN_DB) SCAN_NETLIST=$(eco_checks_scan_netlist)
endif
	$(eco_checks_make) scan-shift-top TOP_NETLIST=$(eco_checks_scan_netlist) SCAN_BUILD=$(ECO_CHECKS_OUT)/scan
	lengths="$$(sed -n 's/^chain [0-9]*: length \([0-9]*\).*/\1/p' $(ECO_CHECKS_OUT)/scan/top/chains.txt | xargs)"; \
	echo "scan chain lengths: $$lengths"; \
	if [ "$$lengths" != "$(ECO_CHECKS_CHAINS)" ]; then echo "scan shift: expected $(ECO_CHECKS_CHAINS)"; exit 1; fi

# four-state and probe simulations of the netlists
# Both run the released testbenches. The ECO's bench assigns whole unpacked arrays, which Icarus does
# not compile, and it leaves the idle run that the probe watches as it was.
.PHONY: eco-four-state eco-bench-probe
eco-four-state:
	$(eco_checks_make) four-state-netlist TOP_NETLIST=$(ECO_CHECKS_NETLIST) FOUR_STATE=$(ECO_CHECKS_OUT)/four_state

eco-bench-probe:
	$(eco_checks_make) bench-probe-netlist TOP_NETLIST=$(ECO_CHECKS_NETLIST) PROBE_BUILD=$(ECO_CHECKS_OUT)/probe

# stricter antenna deck
# The kit's deck takes a thread for every processor unless told otherwise, so it is held to one.
.PHONY: eco-antenna-strict
eco-antenna-strict:
	$(call eco_checks_need,$(ECO_CHECKS_RESULTS)/6_final.gds)
	$(eco_checks_make) antenna-strict-top ANTENNA_BUILD=$(ECO_CHECKS_OUT)/antenna \
	  TOP_GDS_FINAL=$(ECO_CHECKS_RESULTS)/6_final.gds KLAYOUT='$(KLAYOUT) -rd threads=1'

# flat timing, clock arrival and the tile boundary
# flat.mk falls back to the flow's extraction where sign-off's is missing. Sign-off's is required here,
# and the fallback is the ECO's own, so that no release 1.1 parasitics can time the ECO netlist.
ECO_CHECKS_FLAT_JOBS ?= 4

.PHONY: eco-flat-timing
eco-flat-timing:
	$(call eco_checks_need,$(ECO_CHECKS_SIGNOFF)/report.json $(ECO_CHECKS_SIGNOFF)/layout/final.v \
	  $(filter-out %typ_1p20V_25C.spef,$(ECO_CHECKS_SPEFS)))
	$(eco_checks_make) -j1 -k flat-timing clock-skew boundary-check FLAT_BUILD=$(ECO_CHECKS_OUT)/flat \
	  FLAT_TOP_NETLIST=$(ECO_CHECKS_SIGNOFF)/layout/final.v FLAT_TOP_SIGNOFF=$(ECO_CHECKS_SIGNOFF) \
	  FLAT_TOP_FLOW_SPEF=$(ECO_CHECKS_RESULTS)/6_final.spef FLAT_JOBS=$(ECO_CHECKS_FLAT_JOBS) \
	  BOUNDARY_JOBS=$(ECO_CHECKS_FLAT_JOBS)

# power, IR drop and electromigration
# The idle window comes from the probe on the RTL of the same source. power-idle times the released
# tile in the released bench, and signoff takes as many processes as it has processors, so it is held
# to ECO_CHECKS_JOBS of those it may use.
eco_checks_narrow = taskset -c $$($(PYTHON) -c 'import os; print(",".join(map(str, sorted(os.sched_getaffinity(0))[:$(ECO_CHECKS_JOBS)])))')

.PHONY: eco-power
eco-power:
	$(call eco_checks_need,$(ECO_CHECKS_SIGNOFF)/report.json)
	status=0; \
	$(eco_checks_make) -k em-check ir-split POWER_BUILD=$(ECO_CHECKS_OUT)/power \
	  TOP_SIGNOFF_OUT=$(ECO_CHECKS_SIGNOFF) || status=1; \
	$(PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  print("workload power: %.2f mW, clock %.2f mW" % (figures["power_mw"], figures["clock_power_mw"]))' \
	  $(ECO_CHECKS_SIGNOFF)/report.json || status=1; \
	$(PROBE) $(ECO_CHECKS_OUT)/probe/rtl rtl $(ECO_CHECKS_SOURCE)/rtl || status=1; \
	$(eco_checks_narrow) $(eco_checks_make) power-idle POWER_IDLE_OUT=$(ECO_CHECKS_OUT)/power_idle \
	  PROBE_BUILD=$(ECO_CHECKS_OUT)/probe || status=1; \
	exit $$status

# hand-off folder, its views, LEF antenna data and pin order
# The hand-off rules find a level's database and sign-off output by the level's name under FLOW_BUILD
# and the sign-off folder. Both are replaced by folders of links, in which the ECO top stands as
# tcpa_top beside the released tile. The -o options keep make from rebuilding either level or the
# tile's views through those links.
ECO_CHECKS_FLOW = $(ECO_CHECKS_OUT)/flow
ECO_CHECKS_LEVELS = $(ECO_CHECKS_OUT)/signoff
ECO_CHECKS_TILE := $(FLOW_ROOT)/build/flow/tcpa_tile
ECO_CHECKS_TILE_VIEWS := $(FLOW_ROOT)/build/flow/tcpa_tile_views_final

eco_checks_handoff = $(eco_checks_make) FLOW_BUILD=$(ECO_CHECKS_FLOW) VIEW_SIGNOFF=$(ECO_CHECKS_LEVELS) \
  HANDOFF_SIGNOFF=$(ECO_CHECKS_LEVELS) HANDOFF=$(ECO_CHECKS_OUT)/handoff HANDOFF_SDC_DIR=$(ECO_CHECKS_OUT)/handoff_sdc \
  HANDOFF_BAD=$(ECO_CHECKS_OUT)/handoff_bad HANDOFF_VIEW_CHECK=$(ECO_CHECKS_OUT)/handoff_views \
  LEF_ANTENNA=$(ECO_CHECKS_OUT)/handoff_antenna -o $(ECO_CHECKS_FLOW)/tcpa_top/final.done \
  -o $(ECO_CHECKS_FLOW)/tcpa_tile/final.done -o $(ECO_CHECKS_FLOW)/tcpa_tile_views_final/views.done

.PHONY: eco-handoff-links eco-handoff eco-pin-order
eco-handoff-links:
	$(call eco_checks_need,$(addprefix $(ECO_CHECKS_RESULTS)/6_final.,odb gds v) $(ECO_CHECKS_SIGNOFF)/report.json \
	  $(ECO_CHECKS_SPEFS))
	mkdir -p $(ECO_CHECKS_FLOW)/tcpa_top $(ECO_CHECKS_FLOW)/tcpa_tile $(ECO_CHECKS_LEVELS)
	ln -sfn $(ECO_CHECKS_RESULTS) $(ECO_CHECKS_FLOW)/tcpa_top/results
	ln -sfn $(ECO_CHECKS_TILE)/results $(ECO_CHECKS_FLOW)/tcpa_tile/results
	ln -sfn $(ECO_CHECKS_TILE_VIEWS) $(ECO_CHECKS_FLOW)/tcpa_tile_views_final
	ln -sfn $(ECO_CHECKS_SIGNOFF) $(ECO_CHECKS_LEVELS)/tcpa_top
	ln -sfn $(abspath $(SIGNOFF_OUT))/tcpa_tile $(ECO_CHECKS_LEVELS)/tcpa_tile

# The six view sessions run side by side in one recipe, so they are built alone first.
eco-handoff: eco-handoff-links
	$(eco_checks_handoff) -j1 $(ECO_CHECKS_FLOW)/tcpa_top_views/views.done
	$(eco_checks_handoff) -j$(ECO_CHECKS_JOBS) -k handoff-sdc handoff handoff-check handoff-lef-antenna

eco-pin-order: eco-handoff-links
	rm -f $(ECO_CHECKS_OUT)/handoff_sdc/tcpa_top/pin_order.txt
	$(eco_checks_handoff) $(ECO_CHECKS_OUT)/handoff_sdc/tcpa_top/pin_order.txt

# every check above but the full DRC
# The netlist simulations and the antenna deck take one process each, beside the flat sessions on the
# rest. The hand-off comes next, as its view sessions take six at once, and power last.
ECO_CHECKS_GROUPS := eco-scan-shift eco-four-state eco-bench-probe eco-antenna-strict eco-flat-timing eco-handoff \
  eco-power
eco_checks_group = { $(eco_checks_make) $(1) > $(ECO_CHECKS_OUT)/logs/$(firstword $(1)).out 2>&1; \
  echo $$? > $(ECO_CHECKS_OUT)/logs/$(firstword $(1)).status; }

.PHONY: eco-checks
eco-checks:
	test $(ECO_CHECKS_JOBS) -ge 6 || { echo "eco-checks: ECO_CHECKS_JOBS must be at least 6, for the view sessions"; exit 1; }
	rm -rf $(ECO_CHECKS_OUT)/logs
	mkdir -p $(ECO_CHECKS_OUT)/logs
	for group in eco-scan-shift eco-four-state eco-bench-probe eco-antenna-strict; do \
	  $(call eco_checks_group,$$group) & \
	done; \
	$(call eco_checks_group,eco-flat-timing ECO_CHECKS_FLAT_JOBS=$$(($(ECO_CHECKS_JOBS) - 4))); \
	wait
	$(call eco_checks_group,eco-handoff)
	$(call eco_checks_group,eco-power)
	status=0; \
	for group in $(ECO_CHECKS_GROUPS); do \
	  echo "== $$group"; cat $(ECO_CHECKS_OUT)/logs/$$group.out; \
	done; \
	for group in $(ECO_CHECKS_GROUPS); do \
	  if [ "$$(cat $(ECO_CHECKS_OUT)/logs/$$group.status)" = 0 ]; then echo "$$group: pass"; \
	  else echo "$$group: FAIL"; status=1; fi; \
	done; \
	exit $$status

# the ECO top's DRC with the kit's extra decks, outside eco-checks; about two hours with DRC_FULL_CORES=8
ECO_DRC_FULL := build/eco_checks/drc_full

.PHONY: eco-drc-full-top
eco-drc-full-top:
	mkdir -p $(ECO_DRC_FULL)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/tcpa_top_eco.toml > $(ECO_DRC_FULL)/tcpa_top_eco.toml
	! cmp -s signoff/tcpa_top_eco.toml $(ECO_DRC_FULL)/tcpa_top_eco.toml
	$(SIGNOFF) run $(ECO_DRC_FULL)/tcpa_top_eco.toml --only drc -j $(DRC_FULL_CORES) -v --out $(ECO_DRC_FULL)/signoff

# scan capture of the ECO top's netlist against the patched RTL, outside eco-checks; hours at
# ECO_CAPTURE_JOBS=6. The released tile's netlist stands in each tile.
ECO_CAPTURE_JOBS ?= 6

.PHONY: eco-capture
eco-capture:
	$(call eco_checks_need,$(ECO_CHECKS_NETLIST) $(ECO_CHECKS_SOURCE)/rtl/tcpa_pkg.sv)
	$(PYTHON) tb/capture/capture.py --jobs $(ECO_CAPTURE_JOBS) --top tcpa_top --rtl $(ECO_CHECKS_SOURCE)/rtl \
	  --netlist $(ECO_CHECKS_NETLIST) --netlist $(TILE_NETLIST) --out $(ECO_CHECKS_OUT)/capture \
	  --directed $(CAPTURE_DIRECTED)
