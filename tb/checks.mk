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


# proof behind the crossbar select's two-cycle paths, and a bad copy of the register block, which takes
# a select write while the array runs, that must fail it
FORMAL_BUILD := build/formal
FORMAL_SOURCES := rtl/tcpa_pkg.sv rtl/tcpa_sync.sv tb/formal/select_settles.sv tb/formal/select_settles.sby

.PHONY: select-proof
select-proof:
	rm -rf $(FORMAL_BUILD)
	mkdir -p $(FORMAL_BUILD)/rtl $(FORMAL_BUILD)/bad
	cp $(FORMAL_SOURCES) rtl/tcpa_regs.sv $(FORMAL_BUILD)/rtl/
	cd $(FORMAL_BUILD)/rtl && sby -f select_settles.sby > sby.log 2>&1 || { tail -n 20 sby.log; exit 1; }
	tail -n 2 $(FORMAL_BUILD)/rtl/sby.log
	grep -q 'DONE (PASS' $(FORMAL_BUILD)/rtl/sby.log
	cp $(FORMAL_SOURCES) $(FORMAL_BUILD)/bad/
	sed "s/locked = running | start_pending;/locked = 1'b0;/" rtl/tcpa_regs.sv > $(FORMAL_BUILD)/bad/tcpa_regs.sv
	! cmp -s rtl/tcpa_regs.sv $(FORMAL_BUILD)/bad/tcpa_regs.sv
	@echo "bad input: a register block that takes a select write while the array runs"
	cd $(FORMAL_BUILD)/bad && { sby -f select_settles.sby > sby.log 2>&1 || true; }
	tail -n 2 $(FORMAL_BUILD)/bad/sby.log
	if grep -q 'DONE (FAIL' $(FORMAL_BUILD)/bad/sby.log && grep -q 'failed assertion' $(FORMAL_BUILD)/bad/sby.log; then \
	  echo "select proof: bad input caught as expected"; \
	else echo "select proof: bad input not caught"; exit 1; fi

# idle PEs and the buffer read path, seen inside the array by a testbench around the bench's idle run,
# because the bench itself reaches only the ports
PROBE_BUILD ?= build/probe
PROBE := tb/probe/probe.sh
# the bad inputs change l0 PE1 alone, found by the instance path that the simulator reports
PROBE_SITE = string site;\n  logic mutated;\n  initial begin\n    site = $$sformatf("%m");\n    mutated = site.len() >= 19 \&\& site.substr(site.len() - 19, site.len() - 1) == "dut.u_tile_l0.u_pe1";\n  end\n
# lane readers that keep buffered words off a free lane for seven cycles after each read, while a word
# that finds the lane free still goes straight through, so the first word of a block is on time
PROBE_SETTLE = logic [2:0] settle;\n  always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n) settle <= 3'd0;\n    else settle <= data_valid ? 3'd7 : settle - {2'd0, settle != 3'd0};\n  assign lane_valid = (word_count != 3'd0 \&\& settle == 3'd0) || data_valid;

.PHONY: bench-probe bench-probe-netlist
bench-probe:
	$(PROBE) $(PROBE_BUILD)/rtl rtl rtl
	rm -rf $(PROBE_BUILD)/bad_rtl
	mkdir -p $(PROBE_BUILD)/bad_rtl
	cp rtl/*.sv $(PROBE_BUILD)/bad_rtl/
	sed -i 's/^  assign wrapper_enable = (active && run) || clear;/  $(PROBE_SITE)  assign wrapper_enable = ((active \&\& run) || mutated) || clear;/' \
	  $(PROBE_BUILD)/bad_rtl/tcpa_pe.sv
	! cmp -s rtl/tcpa_pe.sv $(PROBE_BUILD)/bad_rtl/tcpa_pe.sv
	@echo "bad input: RTL whose wrapper gate of l0 PE1 ignores active and run"
	status=0; $(PROBE) $(PROBE_BUILD)/bad_rtl_run rtl $(PROBE_BUILD)/bad_rtl || status=$$?; \
	if [ $$status -ne 1 ]; then echo "probe: bad input not caught (status $$status)"; exit 1; fi; \
	echo "probe: bad input caught as expected"
	rm -rf $(PROBE_BUILD)/late_rtl
	mkdir -p $(PROBE_BUILD)/late_rtl
	cp rtl/*.sv $(PROBE_BUILD)/late_rtl/
	sed -i "s/^  assign lane_valid = word_count != 3'd0 || data_valid;/  $(PROBE_SETTLE)/" $(PROBE_BUILD)/late_rtl/tcpa_lane_reader.sv
	! cmp -s rtl/tcpa_lane_reader.sv $(PROBE_BUILD)/late_rtl/tcpa_lane_reader.sv
	@echo "bad input: RTL whose lane readers hold buffered words back from a free lane"
	status=0; $(PROBE) $(PROBE_BUILD)/late_rtl_run rtl $(PROBE_BUILD)/late_rtl || status=$$?; \
	if [ $$status -ne 1 ]; then echo "probe: bad input not caught (status $$status)"; exit 1; fi; \
	if ! grep -q '^probe FAIL lane [0-9]: [0-9]* lane words above the buffer path bound' \
	  $(PROBE_BUILD)/late_rtl_run/simulation.log; then echo "probe: bad input failed for another reason"; exit 1; fi; \
	echo "probe: bad input caught as expected"
	rm -rf $(PROBE_BUILD)/no_clear
	mkdir -p $(PROBE_BUILD)/no_clear
	cp rtl/*.sv $(PROBE_BUILD)/no_clear/
	sed -i 's/^  assign wrapper_enable = (active && run) || clear;/  $(PROBE_SITE)  assign wrapper_enable = (active \&\& run) || (clear \&\& !mutated);/' \
	  $(PROBE_BUILD)/no_clear/tcpa_pe.sv
	! cmp -s rtl/tcpa_pe.sv $(PROBE_BUILD)/no_clear/tcpa_pe.sv
	@echo "bad input: RTL whose start clear misses the wrapper gate of l0 PE1, for the bench's own check"
	status=0; $(PROBE) $(PROBE_BUILD)/no_clear_run rtl $(PROBE_BUILD)/no_clear || status=$$?; \
	if [ $$status -ne 3 ]; then echo "idle run: bad input not caught (status $$status)"; exit 1; fi; \
	echo "idle run: bad input caught as expected"

# the same on the netlists that layout writes, outside CI
bench-probe-netlist:
	$(PROBE) $(PROBE_BUILD)/netlist netlist $(TOP_NETLIST) $(TILE_NETLIST)
	mkdir -p $(PROBE_BUILD)/bad_netlist
	sed "/^ *sg13g2_slgcp_1 .u_pe1\/u_wrapper_gate\/u_cell /s/\.GATE([^)]*)/.GATE(1'b1)/" $(TILE_NETLIST) \
	  > $(PROBE_BUILD)/bad_netlist/tile.v
	! cmp -s $(TILE_NETLIST) $(PROBE_BUILD)/bad_netlist/tile.v
	@echo "bad input: tile netlist with the wrapper gate of PE1 always enabled"
	status=0; $(PROBE) $(PROBE_BUILD)/bad_netlist_run netlist $(TOP_NETLIST) $(PROBE_BUILD)/bad_netlist/tile.v \
	  || status=$$?; \
	if [ $$status -ne 1 ]; then echo "probe: bad input not caught (status $$status)"; exit 1; fi; \
	echo "probe: bad input caught as expected"
