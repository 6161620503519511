# the top's views in the chip wrapper under the hand-off SDC, against sign-off's slack on the same ports
# A view may read at most 10 ps more slack than sign-off on a port group, which is rounding, and at
# most 0.1 ns less, at slow and fast and in both modes; shift and capture share the shift view.
HANDOFF_VIEW_CHECK := $(FLOW_ROOT)/build/handoff_views
HANDOFF_VIEW_SESSIONS := func.slow func.fast shift.slow shift.fast
view_lib = $(TOP_VIEWS)/tcpa_top$(if $(filter shift,$(1)),_shift)_$(2).lib
view_cells = $(PLATFORM_LIB)/sg13g2_stdcell_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).lib

# mode, corner, view, output
define view_slacks
	mkdir -p $(HANDOFF_VIEW_CHECK) $(HANDOFF_VIEW_BAD)
	TCPA_LIBS="$(call view_cells,$(2)) $(3)" TCPA_WRAPPER=$(HANDOFF_SCRIPTS)/tcpa_chip.v \
	TCPA_SDC=$(HANDOFF_SDC_DIR)/tcpa_top/tcpa_top.$(1).$(2).sdc TCPA_SLACKS=$(4).new \
	$(STA) -no_init -no_splash -exit $(HANDOFF_SCRIPTS)/view_slacks.tcl > $(4).log 2>&1 || { tail -n 5 $(4).log; exit 1; }
	mv $(4).new $(4)
endef

define view_check_rules
$(HANDOFF_VIEW_CHECK)/tcpa_top.$(1).$(2).txt: $(TOP_VIEWS)/views.done $(HANDOFF_SDC_DIR)/tcpa_top/tcpa_top.$(1).$(2).sdc \
  $(HANDOFF_SCRIPTS)/view_slacks.tcl $(HANDOFF_SCRIPTS)/slack_table.tcl $(HANDOFF_SCRIPTS)/tcpa_chip.v
	$(call view_slacks,$(1),$(2),$(call view_lib,$(1),$(2)),$$@)
endef

$(foreach session,$(HANDOFF_VIEW_SESSIONS),$(eval $(call view_check_rules,$(basename $(session)),$(subst .,,$(suffix $(session))))))

# bad input: the slow functional view with the setup of every s_axis input 50 ps shorter
HANDOFF_VIEW_BAD := $(HANDOFF_VIEW_CHECK)/bad

$(HANDOFF_VIEW_BAD)/tcpa_top_slow.lib: $(TOP_VIEWS)/views.done
	mkdir -p $(@D)
	perl -pe '$$pin = $$1 if /^\s*pin\("([^"]+)"\)/; $$setup = /setup_rising/ if /timing_type/;' \
	  -e 's/(-?\d+\.\d+)/sprintf("%.5f", $$1 - 0.05)/ge if $$pin =~ /^s_axis_t(data|valid|last)/ && $$setup && /^\s*(values\(|")/' \
	  $(TOP_VIEWS)/tcpa_top_slow.lib > $@
	! cmp -s $(TOP_VIEWS)/tcpa_top_slow.lib $@

$(HANDOFF_VIEW_BAD)/tcpa_top.func.slow.txt: $(HANDOFF_VIEW_BAD)/tcpa_top_slow.lib \
  $(HANDOFF_SDC_DIR)/tcpa_top/tcpa_top.func.slow.sdc $(HANDOFF_SCRIPTS)/view_slacks.tcl $(HANDOFF_SCRIPTS)/slack_table.tcl
	$(call view_slacks,func,slow,$<,$@)

.PHONY: handoff-check
handoff-check: $(foreach session,$(HANDOFF_VIEW_SESSIONS),$(HANDOFF_VIEW_CHECK)/tcpa_top.$(session).txt \
  $(HANDOFF_SDC_CHECK)/tcpa_top.$(session).signoff.txt) $(HANDOFF_VIEW_BAD)/tcpa_top.func.slow.txt
	status=0; \
	for session in $(HANDOFF_VIEW_SESSIONS); do \
	  $(PYTHON) $(HANDOFF_SCRIPTS)/view_compare.py tcpa_top.$$session $(HANDOFF_SDC_CHECK)/tcpa_top.$$session.signoff.txt \
	    $(HANDOFF_VIEW_CHECK)/tcpa_top.$$session.txt || status=1; \
	done; \
	exit $$status

	status=0; $(PYTHON) $(HANDOFF_SCRIPTS)/view_compare.py bad $(HANDOFF_SDC_CHECK)/tcpa_top.func.slow.signoff.txt \
	  $(HANDOFF_VIEW_BAD)/tcpa_top.func.slow.txt > $(HANDOFF_VIEW_BAD)/compared 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -Eq '^FAIL bad s_axis input +setup' $(HANDOFF_VIEW_BAD)/compared; then \
	  cat $(HANDOFF_VIEW_BAD)/compared; echo "handoff-check: bad input not caught (status $$status)"; exit 1; \
	fi; \
	grep '^FAIL bad s_axis' $(HANDOFF_VIEW_BAD)/compared; \
	echo "handoff-check: bad input caught as expected"

	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == "delay" && $$2 == "m_axis_tvalid" { $$8 = sprintf("%.5f", $$8 - 0.1) } \
	  $$1 == "driven_delay" && $$2 == "m_axis_tvalid" { $$6 = sprintf("%.5f", $$6 - 0.1) } { print }' \
	  $(TOP_VIEWS)/tcpa_top_slow/arcs.tsv > $(HANDOFF_VIEW_BAD)/arcs.tsv
	! cmp -s $(TOP_VIEWS)/tcpa_top_slow/arcs.tsv $(HANDOFF_VIEW_BAD)/arcs.tsv
	@echo "bad input: slow arcs with the early path to m_axis_tvalid 0.1 ns shorter than the late one"
	status=0; $(PYTHON) $(FLOW_ROOT)/flow/lib/block_model.py $(TOP_VIEWS)/tcpa_top_slow/skeleton.lib \
	  $(HANDOFF_VIEW_BAD)/arcs.tsv $(HANDOFF_VIEW_BAD)/spread.lib --clocks "clk hclk" \
	  --driver-lib $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib > $(HANDOFF_VIEW_BAD)/spread.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q 'late and early paths of m_axis_tvalid' $(HANDOFF_VIEW_BAD)/spread.log; then \
	  cat $(HANDOFF_VIEW_BAD)/spread.log; echo "handoff-check: bad input not caught (status $$status)"; exit 1; \
	fi; \
	grep 'late and early paths' $(HANDOFF_VIEW_BAD)/spread.log; \
	echo "handoff-check: bad input caught as expected"
