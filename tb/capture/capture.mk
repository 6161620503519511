# scan capture of the netlists that layout writes, against the RTL's next state, outside CI
CAPTURE_BUILD := build/capture
CAPTURE_JOBS ?= 4
CAPTURE := $(PYTHON) tb/capture/capture.py --jobs $(CAPTURE_JOBS)
CAPTURE_BAD := $(CAPTURE_BUILD)/bad

.PHONY: capture-sim capture-sim-tile capture-sim-top capture-sim-bad
capture-sim: capture-sim-tile capture-sim-top capture-sim-bad

# The directed patterns follow the 100 random ones, and 29 make every configuration write once.
CAPTURE_DIRECTED ?= 29

capture-sim-tile:
	$(CAPTURE) --top tcpa_tile --netlist $(TILE_NETLIST) --out $(CAPTURE_BUILD)/tile --directed $(CAPTURE_DIRECTED)

capture-sim-top:
	$(CAPTURE) --top tcpa_top --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) --out $(CAPTURE_BUILD)/top \
	  --directed $(CAPTURE_DIRECTED)

# bad inputs, each of which must fail for its own reason
capture-sim-bad:
	$(PYTHON) tb/capture/swap_d.py --top tcpa_tile --netlist $(TILE_NETLIST) --out $(CAPTURE_BAD)/tile_swap.v
	$(CAPTURE) --top tcpa_tile --netlist $(CAPTURE_BAD)/tile_swap.v --out $(CAPTURE_BAD)/tile_swap --patterns 6 \
	  --expect-failure 'failed: [1-9][0-9]* mismatches$$'
	$(CAPTURE) --top tcpa_top --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) --out $(CAPTURE_BAD)/top_same_cycle \
	  --patterns 1 --same-cycle \
	  --expect-failure 'failed: [1-9][0-9]* protocol errors in the netlist runs, [1-9][0-9]* in the RTL run$$'
