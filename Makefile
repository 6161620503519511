SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: ci test model cases check-cases signoff-function signoff signoff-tile signoff-top own-checks

# the test command named in the README
test ci: check-cases four-state select-proof mutant-proofs bench-probe signoff-function tile-place \
  signoff-early check-floorplan check-pin-order

# reference model and cases
cases:
	$(PYTHON) -m model.make_cases

check-cases:
	$(PYTHON) -m model.selftest
	$(PYTHON) -m model.make_cases --check

# protocol models, outside CI
model:
	bash model/murphi/run.sh

# sign-off function checks on both levels
signoff-function:
	$(SIGNOFF) run signoff/tcpa_top.toml --only lock,design,bench,mutants,coverage
	$(SIGNOFF) run signoff/tcpa_tile.toml --only lock,design,bench,mutants,coverage

# every level to GDS from a clean checkout, then sign-off at every level (tile first) and the project's
# own checks; outside CI. The tile's sign-off runs while the top is built, and its extraction gives the
# tile's views, which the top's sign-off reads. The checks on the layout alone run beside the top's
# sign-off, and the top's views and the checks that read sign-off's reports come last.
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CORES ?= 4
SIGNOFF_TOP_CORES ?= 8

signoff:
	$(MAKE) --no-print-directory tile-final
	mkdir -p $(SIGNOFF_OUT)
	status=0; \
	$(MAKE) --no-print-directory signoff-tile > $(SIGNOFF_OUT)/signoff-tile.out 2>&1 & tile=$$!; \
	$(MAKE) --no-print-directory top-final || status=1; \
	wait $$tile || tile_status=1; \
	tail -n 60 $(SIGNOFF_OUT)/signoff-tile.out; \
	if [ $$status -ne 0 ]; then exit 1; fi; \
	$(MAKE) --no-print-directory tile-views-final || exit 1; \
	status=$${tile_status:-0}; \
	$(MAKE) --no-print-directory -k own-checks-layout > $(SIGNOFF_OUT)/own-checks-layout.out 2>&1 & layout=$$!; \
	$(MAKE) --no-print-directory signoff-top SIGNOFF_CORES=$(SIGNOFF_TOP_CORES) || status=1; \
	wait $$layout || status=1; \
	cat $(SIGNOFF_OUT)/own-checks-layout.out; \
	$(MAKE) --no-print-directory -k own-checks-signoff || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--release gives the release bars, and --record writes runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-tile:
	$(SIGNOFF) run signoff/tcpa_tile.toml -j $(SIGNOFF_CORES) -v $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tcpa_tile

signoff-top:
	$(SIGNOFF) run signoff/tcpa_top.toml -j $(SIGNOFF_CORES) -v $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/tcpa_top

# the top's DRC with the kit's extra rule decks as well, which its configuration leaves out; 1 hour
# 50 minutes on 8 cores, outside make signoff
DRC_FULL_OUT ?= build/signoff_drc_full
DRC_FULL_CORES ?= 3

.PHONY: drc-full-top
drc-full-top:
	mkdir -p build/drc_full
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/tcpa_top.toml > build/drc_full/tcpa_top.toml
	! cmp -s signoff/tcpa_top.toml build/drc_full/tcpa_top.toml
	$(SIGNOFF) run build/drc_full/tcpa_top.toml --only drc -j $(DRC_FULL_CORES) -v --out $(DRC_FULL_OUT)

.PHONY: own-checks-layout own-checks-signoff
own-checks: own-checks-layout own-checks-signoff
own-checks-layout: check-floorplan top-check check-pin-order four-state four-state-netlist scan-shift select-proof \
  mutant-proofs bench-probe bench-probe-netlist antenna-strict cell-classes
own-checks-signoff: flat-timing clock-skew boundary-check em-check ir-split handoff-sdc handoff handoff-check \
  handoff-lef-antenna power-idle

include flow/flow.mk
include flow/views.mk
include flow/handoff.mk
include flow/handoff/view_check.mk
include flow/power.mk
include tb/checks.mk
include tb/capture/capture.mk
include tb/formal/formal.mk
include flow/flat.mk
include flow/antenna.mk
