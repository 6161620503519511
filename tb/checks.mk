PYTHON ?= python3
OPENROAD ?= openroad

# scan shift through every chain of the netlists that layout writes, outside CI
TILE_NETLIST ?= build/flow/tcpa_tile/results/6_final.v
TOP_NETLIST ?= build/flow/tcpa_top/results/6_final.v
SCAN_BUILD := build/scan
SCAN_SHIFT := $(PYTHON) tb/scan/scan_shift.py
BREAK_CHAIN := $(PYTHON) tb/scan/break_chain.py

.PHONY: scan-shift scan-shift-tile scan-shift-top scan-shift-bad scan-netlist four-state four-state-netlist
scan-shift: scan-shift-tile scan-shift-top scan-shift-bad

scan-shift-tile:
	$(SCAN_SHIFT) --top tcpa_tile --netlist $(TILE_NETLIST) --out $(SCAN_BUILD)/tile

# the top's netlist holds the tile as an instance, so the tile's netlist is read with it
scan-shift-top:
	$(SCAN_SHIFT) --top tcpa_top --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) --out $(SCAN_BUILD)/top

# bad inputs, each a copy with one defect that must fail for its own reason
# A tied scan enable leaves the chain whole, so only the simulation can catch it.
SCAN_BAD := $(SCAN_BUILD)/bad

scan-shift-bad:
	$(BREAK_CHAIN) --top tcpa_tile --netlist $(TILE_NETLIST) --mode link --out $(SCAN_BAD)/tile_link.v
	$(SCAN_SHIFT) --top tcpa_tile --netlist $(SCAN_BAD)/tile_link.v --out $(SCAN_BAD)/tile_link \
	  --expect-failure 'ends after'
	$(BREAK_CHAIN) --top tcpa_tile --netlist $(TILE_NETLIST) --mode swap --out $(SCAN_BAD)/tile_swap.v
	$(SCAN_SHIFT) --top tcpa_tile --netlist $(SCAN_BAD)/tile_swap.v --out $(SCAN_BAD)/tile_swap \
	  --expect-failure 'flops on the chains'
	$(BREAK_CHAIN) --top tcpa_tile --netlist $(TILE_NETLIST) --mode enable --out $(SCAN_BAD)/tile_enable.v
	$(SCAN_SHIFT) --top tcpa_tile --netlist $(SCAN_BAD)/tile_enable.v --out $(SCAN_BAD)/tile_enable \
	  --expect-failure 'scan shift failed'
	$(BREAK_CHAIN) --top tcpa_top --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) --mode link \
	  --out $(SCAN_BAD)/top_link.v
	$(SCAN_SHIFT) --top tcpa_top --netlist $(SCAN_BAD)/top_link.v --netlist $(TILE_NETLIST) \
	  --out $(SCAN_BAD)/top_link --expect-failure 'ends after'
	$(BREAK_CHAIN) --top tcpa_top --netlist $(TOP_NETLIST) --netlist $(TILE_NETLIST) --mode swap \
	  --out $(SCAN_BAD)/top_swap.v
	$(SCAN_SHIFT) --top tcpa_top --netlist $(SCAN_BAD)/top_swap.v --netlist $(TILE_NETLIST) \
	  --out $(SCAN_BAD)/top_swap --expect-failure 'flops on the chains'

# a netlist from a stored database, for runs ahead of layout's own netlists
scan-netlist:
	test -n "$(SCAN_DB)" -a -n "$(SCAN_NETLIST)"
	mkdir -p $(dir $(SCAN_NETLIST))
	TCPA_DB=$(SCAN_DB) TCPA_NETLIST=$(SCAN_NETLIST) $(OPENROAD) -no_init -exit tb/scan/write_netlist.tcl \
	  > $(SCAN_NETLIST).log

# no control output unknown after reset, on the RTL in Icarus
FOUR_STATE := $(SCAN_BUILD)/four_state

four-state:
	tb/four_state/four_state.sh $(FOUR_STATE)/rtl rtl rtl
	rm -rf $(FOUR_STATE)/bad_rtl
	mkdir -p $(FOUR_STATE)/bad_rtl
	cp rtl/*.sv $(FOUR_STATE)/bad_rtl/
	sed -i '0,/m_axis_tvalid <= 1.b0;/{//d}' $(FOUR_STATE)/bad_rtl/tcpa_result_reader.sv
	! cmp -s rtl/tcpa_result_reader.sv $(FOUR_STATE)/bad_rtl/tcpa_result_reader.sv
	@echo "bad input: RTL without the reset of m_axis_tvalid"
	status=0; tb/four_state/four_state.sh $(FOUR_STATE)/bad_rtl_run rtl $(FOUR_STATE)/bad_rtl || status=$$?; \
	if [ $$status -ne 1 ]; then echo "four-state: bad input not caught (status $$status)"; exit 1; fi; \
	echo "four-state: bad input caught as expected"

# the same on the netlists that layout writes, outside CI
four-state-netlist:
	tb/four_state/four_state.sh $(FOUR_STATE)/netlist netlist $(TOP_NETLIST) $(TILE_NETLIST)
	mkdir -p $(FOUR_STATE)/bad_netlist
	sed "/^ *sg13g2_sdf.* .u_result_reader.m_axis_tvalid/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" $(TOP_NETLIST) \
	  > $(FOUR_STATE)/bad_netlist/top.v
	! cmp -s $(TOP_NETLIST) $(FOUR_STATE)/bad_netlist/top.v
	@echo "bad input: netlist with the reset of m_axis_tvalid tied off"
	status=0; tb/four_state/four_state.sh $(FOUR_STATE)/bad_netlist netlist $(FOUR_STATE)/bad_netlist/top.v \
	  $(TILE_NETLIST) || status=$$?; \
	if [ $$status -ne 1 ]; then echo "four-state: bad input not caught (status $$status)"; exit 1; fi; \
	echo "four-state: bad input caught as expected"

# the assertion behind the crossbar select's two-cycle paths, seen to fail on a bad input: a copy of the
# RTL whose registers take a select write while the array runs, in the start-stop case, which writes
# the select while running and expects an error response. The good RTL runs every bench case with the
# assertion on in sign-off's bench check.
SELECT_BUILD := $(SCAN_BUILD)/select_settles
SELECT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SELECT_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: select-assertion
select-assertion:
	rm -rf $(SELECT_BUILD)
	mkdir -p $(SELECT_BUILD)/rtl
	cp rtl/*.sv $(SELECT_BUILD)/rtl/
	sed -i "s/locked = running | start_pending;/locked = 1'b0;/" $(SELECT_BUILD)/rtl/tcpa_regs.sv
	! cmp -s rtl/tcpa_regs.sv $(SELECT_BUILD)/rtl/tcpa_regs.sv
	@echo "bad input: registers that take a select write while the array runs"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module tcpa_tb -o bench --Mdir $(SELECT_BUILD)/obj -j 4 -Itb tb/select/clock_gate.sv \
	  $(SELECT_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SELECT_KIT)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	  $(patsubst rtl/%,$(SELECT_BUILD)/rtl/%,$(SELECT_RTL)) tb/tcpa_tb.sv > $(SELECT_BUILD)/build.log 2>&1
	timeout 300 $(SELECT_BUILD)/obj/bench +test=startstop +period_ns=7.407 > $(SELECT_BUILD)/run.log 2>&1 || true
	tail -n 3 $(SELECT_BUILD)/run.log
	if grep -q 'Assertion failed in .*select_settles' $(SELECT_BUILD)/run.log; then \
	  echo "select assertion: bad input caught as expected"; \
	else echo "select assertion: bad input not caught"; exit 1; fi
