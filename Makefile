SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: ci test model cases check-cases signoff-function signoff signoff-tile signoff-top own-checks

# the test command named in the README
test ci: check-cases four-state signoff-function tile-place signoff-early check-floorplan check-pin-order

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
# own checks; outside CI
SIGNOFF_OUT ?= build/signoff
SIGNOFF_CORES ?= 4

signoff: tile-final tile-views-final top-final handoff
	status=0; \
	$(MAKE) --no-print-directory signoff-tile || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

signoff-tile:
	$(SIGNOFF) run signoff/tcpa_tile.toml -j $(SIGNOFF_CORES) -v --out $(SIGNOFF_OUT)/tcpa_tile

signoff-top:
	$(SIGNOFF) run signoff/tcpa_top.toml -j $(SIGNOFF_CORES) -v --out $(SIGNOFF_OUT)/tcpa_top

own-checks: check-floorplan top-check check-pin-order four-state four-state-netlist scan-shift flat-timing clock-skew em-check ir-split

include flow/flow.mk
include flow/power.mk
include tb/checks.mk
include flow/flat.mk
