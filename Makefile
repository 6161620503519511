SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: ci test model cases check-cases signoff-function

# the test command named in the README
test ci: check-cases signoff-function tile-place signoff-early check-floorplan check-pin-order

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
	$(SIGNOFF) run signoff/tcpa_top.toml --only lock,design,bench,mutants
	$(SIGNOFF) run signoff/tcpa_tile.toml --only lock,design,bench,mutants

include flow/flow.mk
