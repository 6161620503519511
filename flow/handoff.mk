# hand-off folder of both levels
# Parasitics are sign-off's own extraction at each corner, so the hand-off is made after sign-off of
# both levels. The SDCs that sign-off reads go along unchanged, and plain ones are generated in a
# working folder of their own, since the hand-off folder is removed and written again on every run.
include flow/handoff/lef_antenna.mk

HANDOFF ?= $(FLOW_ROOT)/build/handoff
HANDOFF_SDC_DIR ?= $(FLOW_ROOT)/build/handoff_sdc
HANDOFF_SDC_CHECK := $(HANDOFF_SDC_DIR)/check
HANDOFF_BAD ?= $(FLOW_ROOT)/build/handoff_bad
HANDOFF_SIGNOFF ?= $(FLOW_ROOT)/build/signoff
HANDOFF_LEVELS := tcpa_tile tcpa_top
HANDOFF_MODES := func shift capture
# cells, SRAM and short name of each corner, as sign-off reads them
HANDOFF_CORNERS := slow_1p08V_125C:slow_1p08V_125C:slow typ_1p20V_25C:typ_1p20V_25C:typ fast_1p32V_m40C:fast_1p32V_m55C:fast
HANDOFF_SCRIPTS := $(FLOW_ROOT)/flow/handoff
PYTHON ?= python3
STA ?= sta

corner_field = $(word $(2),$(subst :, ,$(1)))
handoff_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(call corner_field,$(2),1).lib $(SRAM_LIB)_$(call corner_field,$(2),2).lib \
  $(if $(filter tcpa_top,$(1)),$(TILE_FINAL_VIEWS)/tcpa_tile_$(call corner_field,$(2),3).lib)

# Capture is timed on the shift SDC with TCPA_SCAN_CAPTURE set, as sign-off times it. The other modes
# clear it, so that a value left in the shell cannot turn shift into capture.
handoff_source = $(FLOW_ROOT)/constraints/$(1).$(if $(filter capture,$(2)),shift,$(2)).sdc
handoff_capture = TCPA_SCAN_CAPTURE=$(if $(filter capture,$(1)),1,0)

# level, mode, corner
define handoff_mode
$(HANDOFF_SDC_DIR)/$(1)/$(1).$(2).$(call corner_field,$(3),3).sdc: $(call handoff_source,$(1),$(2)) \
  $(HANDOFF_SCRIPTS)/write_sdc.tcl $(FLOW_BUILD)/$(1)/results/6_final.odb \
  $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_field,$(3),1).spef $(call handoff_libs,$(1),$(3))
	mkdir -p $$(@D) $(HANDOFF_SDC_DIR)/logs
	TCPA_LIBS="$(call handoff_libs,$(1),$(3))" TCPA_DB=$(FLOW_BUILD)/$(1)/results/6_final.odb \
	TCPA_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_field,$(3),1).spef $(call handoff_capture,$(2)) \
	TCPA_SDC=$$< TCPA_MODE=$(2) TCPA_CORNER=$(call corner_field,$(3),3) TCPA_HANDOFF_SDC=$$@.new \
	$(OPENROAD) -no_init -threads 1 -exit $(HANDOFF_SCRIPTS)/write_sdc.tcl > $(HANDOFF_SDC_DIR)/logs/$$(@F).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_SDC_DIR)/logs/$$(@F).log; exit 1; }
	mv $$@.new $$@

# port slacks of the final database under either SDC; they must agree to 1 ps
$(HANDOFF_SDC_CHECK)/$(1).$(2).$(call corner_field,$(3),3).%.txt: $(HANDOFF_SCRIPTS)/port_slacks.tcl \
  $(HANDOFF_SCRIPTS)/slack_table.tcl \
  $(FLOW_BUILD)/$(1)/results/6_final.odb $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_field,$(3),1).spef \
  $(call handoff_source,$(1),$(2)) $(HANDOFF_SDC_DIR)/$(1)/$(1).$(2).$(call corner_field,$(3),3).sdc
	mkdir -p $$(@D)
	TCPA_LIBS="$(call handoff_libs,$(1),$(3))" TCPA_DB=$(FLOW_BUILD)/$(1)/results/6_final.odb \
	TCPA_SPEF=$(HANDOFF_SIGNOFF)/$(1)/parasitics/$(call corner_field,$(3),1).spef $(call handoff_capture,$(2)) \
	TCPA_SDC=$$(if $$(filter signoff,$$*),$(call handoff_source,$(1),$(2)),$(HANDOFF_SDC_DIR)/$(1)/$(1).$(2).$(call corner_field,$(3),3).sdc) \
	TCPA_SLACKS=$$@.new $(OPENROAD) -no_init -threads 1 -exit $(HANDOFF_SCRIPTS)/port_slacks.tcl > $$@.log 2>&1 \
	  || { tail -n 5 $$@.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF_SDC_CHECK)/$(1).$(2).$(call corner_field,$(3),3).compared: $(HANDOFF_SCRIPTS)/compare_slacks.py \
  $(HANDOFF_SDC_CHECK)/$(1).$(2).$(call corner_field,$(3),3).signoff.txt \
  $(HANDOFF_SDC_CHECK)/$(1).$(2).$(call corner_field,$(3),3).handoff.txt
	$(PYTHON) $$< $(1).$(2).$(call corner_field,$(3),3) $$(word 2,$$^) $$(word 3,$$^) > $$@.new \
	  || { cat $$@.new; exit 1; }
	cat $$@.new
	mv $$@.new $$@

HANDOFF_SDCS += $(HANDOFF_SDC_DIR)/$(1)/$(1).$(2).$(call corner_field,$(3),3).sdc
HANDOFF_COMPARED += $(HANDOFF_SDC_CHECK)/$(1).$(2).$(call corner_field,$(3),3).compared
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_mode,$(level),$(mode),$(corner))))))

.PRECIOUS: $(HANDOFF_SDC_CHECK)/%.txt
.PHONY: handoff handoff-sdc handoff-check

# bad inputs at the top's slow corner, each a copy with one defect that must fail for its own reason
HANDOFF_BAD_TOP := TCPA_LIBS="$(call handoff_libs,tcpa_top,$(firstword $(HANDOFF_CORNERS)))" \
  TCPA_DB=$(FLOW_BUILD)/tcpa_top/results/6_final.odb \
  TCPA_SPEF=$(HANDOFF_SIGNOFF)/tcpa_top/parasitics/$(call corner_field,$(firstword $(HANDOFF_CORNERS)),1).spef

handoff-sdc: $(HANDOFF_COMPARED)
	mkdir -p $(HANDOFF_BAD)
	cp $(FLOW_ROOT)/constraints/tcpa_top.func.sdc $(HANDOFF_BAD)/tcpa_top.func.area.sdc
	echo "set_max_area 0" >> $(HANDOFF_BAD)/tcpa_top.func.area.sdc
	! cmp -s $(FLOW_ROOT)/constraints/tcpa_top.func.sdc $(HANDOFF_BAD)/tcpa_top.func.area.sdc
	@echo "bad input: sign-off SDC with set_max_area appended"
	rm -f $(HANDOFF_BAD)/tcpa_top.func.area.slow.sdc
	status=0; $(HANDOFF_BAD_TOP) TCPA_SDC=$(HANDOFF_BAD)/tcpa_top.func.area.sdc TCPA_MODE=func TCPA_CORNER=slow \
	  TCPA_HANDOFF_SDC=$(HANDOFF_BAD)/tcpa_top.func.area.slow.sdc \
	  $(OPENROAD) -no_init -threads 1 -exit $(HANDOFF_SCRIPTS)/write_sdc.tcl > $(HANDOFF_BAD)/area.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep 'no conversion for set_max_area' $(HANDOFF_BAD)/area.log; then \
	  tail -n 5 $(HANDOFF_BAD)/area.log; echo "handoff-sdc: bad input not caught (status $$status)"; exit 1; \
	fi; \
	echo "handoff-sdc: bad input caught as expected"

	perl -pe 's/^(set_input_delay -clock clk -max )(\S+)(?= \[get_ports \{s_axis_)/$$1 . sprintf("%.6f", $$2 + 0.005)/e' \
	  $(HANDOFF_SDC_DIR)/tcpa_top/tcpa_top.func.slow.sdc > $(HANDOFF_BAD)/tcpa_top.func.slow.moved.sdc
	! cmp -s $(HANDOFF_SDC_DIR)/tcpa_top/tcpa_top.func.slow.sdc $(HANDOFF_BAD)/tcpa_top.func.slow.moved.sdc
	@echo "bad input: hand-off SDC with the late s_axis input delay 5 ps later"
	$(HANDOFF_BAD_TOP) TCPA_SDC=$(HANDOFF_BAD)/tcpa_top.func.slow.moved.sdc TCPA_SLACKS=$(HANDOFF_BAD)/moved.txt \
	  $(OPENROAD) -no_init -threads 1 -exit $(HANDOFF_SCRIPTS)/port_slacks.tcl > $(HANDOFF_BAD)/moved.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_BAD)/moved.log; exit 1; }
	status=0; $(PYTHON) $(HANDOFF_SCRIPTS)/compare_slacks.py tcpa_top.func.slow $(HANDOFF_SDC_CHECK)/tcpa_top.func.slow.signoff.txt \
	  $(HANDOFF_BAD)/moved.txt > $(HANDOFF_BAD)/moved.compared 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -E 'FAIL s_axis_[^ ]+ setup' $(HANDOFF_BAD)/moved.compared; then \
	  cat $(HANDOFF_BAD)/moved.compared; echo "handoff-sdc: bad input not caught (status $$status)"; exit 1; \
	fi; \
	echo "handoff-sdc: bad input caught as expected"

# The table is taken from the final database, where the order must still hold.
$(HANDOFF_SDC_DIR)/tcpa_top/pin_order.txt: $(TOP_RESULTS)/6_final.odb $(FLOW_ROOT)/flow/check_pin_order.tcl
	mkdir -p $(@D)
	TCPA_PLACED=$< TCPA_PIN_TABLE=$@ $(OPENROAD) -no_init -exit $(FLOW_ROOT)/flow/check_pin_order.tcl

# Liberty views; the top's shift view serves shift and capture
HANDOFF_CORNER_NAMES := $(foreach corner,$(HANDOFF_CORNERS),$(call corner_field,$(corner),3))
HANDOFF_TILE_LIBERTY := $(foreach name,$(HANDOFF_CORNER_NAMES),$(TILE_FINAL_VIEWS)/tcpa_tile_$(name).lib)
HANDOFF_TOP_LIBERTY := $(foreach name,$(HANDOFF_CORNER_NAMES),$(TOP_VIEWS)/tcpa_top_$(name).lib) \
  $(foreach name,$(HANDOFF_CORNER_NAMES),$(TOP_VIEWS)/tcpa_top_shift_$(name).lib)

# copy of the folder, the one failure that its check must report
define handoff_bad_copy
	status=0; $(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py check $(HANDOFF_BAD)/$(1) > $(HANDOFF_BAD)/$(1).log 2>&1 \
	  || status=$$?; \
	if [ $$status -eq 0 ] || [ "$$(grep -E '^(changed|missing|unlisted): ' $(HANDOFF_BAD)/$(1).log)" != '$(2)' ]; then \
	  cat $(HANDOFF_BAD)/$(1).log; echo "handoff: bad input not caught (status $$status)"; exit 1; \
	fi; \
	echo "$(2)"; echo "handoff: bad input caught as expected"
endef

handoff: $(TOP_VIEWS)/views.done $(TILE_FINAL_VIEWS)/views.done $(LEF_ANTENNA)/tcpa_tile.lef $(LEF_ANTENNA)/tcpa_top.lef \
  $(HANDOFF_COMPARED) $(HANDOFF_SDC_DIR)/tcpa_top/pin_order.txt $(HANDOFF_SCRIPTS)/manifest.py
	rm -rf $(HANDOFF)
	for level in $(HANDOFF_LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level/signoff; \
	  cp $(FLOW_BUILD)/$$level/results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(FLOW_BUILD)/$$level/results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SIGNOFF)/$$level/parasitics/$${corner%%:*}.spef $(HANDOFF)/$$level/$${level}_$${corner##*:}.spef; \
	  done; \
	  cp $(FLOW_ROOT)/constraints/$$level.func.sdc $(FLOW_ROOT)/constraints/$$level.shift.sdc $(HANDOFF)/$$level/signoff/; \
	done
	cp $(filter $(HANDOFF_SDC_DIR)/tcpa_tile/%,$(HANDOFF_SDCS)) $(LEF_ANTENNA)/tcpa_tile.lef $(HANDOFF_TILE_LIBERTY) \
	  $(HANDOFF)/tcpa_tile/
	cp $(filter $(HANDOFF_SDC_DIR)/tcpa_top/%,$(HANDOFF_SDCS)) $(LEF_ANTENNA)/tcpa_top.lef $(HANDOFF_TOP_LIBERTY) \
	  $(HANDOFF_SDC_DIR)/tcpa_top/pin_order.txt $(HANDOFF)/tcpa_top/
	$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py write $(HANDOFF) $(FLOW_ROOT)
	$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py check $(HANDOFF)
	cd $(HANDOFF) && sha256sum --check --strict --quiet MANIFEST

	rm -rf $(HANDOFF_BAD)/changed $(HANDOFF_BAD)/extra
	mkdir -p $(HANDOFF_BAD)
# The copies share the folder's files through hard links, so a changed file is written anew and moved
# in; writing through the link would change the hand-off itself.
	cp -al $(HANDOFF) $(HANDOFF_BAD)/changed
	perl -0777 -pe 'substr($$_, length($$_) / 2, 1) ^= "\x01"' $(HANDOFF)/tcpa_top/pin_order.txt > $(HANDOFF_BAD)/pin_order.txt
	mv $(HANDOFF_BAD)/pin_order.txt $(HANDOFF_BAD)/changed/tcpa_top/pin_order.txt
	test "$$(cmp -l $(HANDOFF)/tcpa_top/pin_order.txt $(HANDOFF_BAD)/changed/tcpa_top/pin_order.txt | wc -l)" -eq 1
	@echo "bad input: hand-off folder with one byte of the top's pin table changed"
	$(call handoff_bad_copy,changed,changed: tcpa_top/pin_order.txt)
	cp -al $(HANDOFF) $(HANDOFF_BAD)/extra
	echo "spare" > $(HANDOFF_BAD)/extra/tcpa_tile/notes.txt
	@echo "bad input: hand-off folder with a file that the manifest does not list"
	$(call handoff_bad_copy,extra,unlisted: tcpa_tile/notes.txt)

# CI writes the pin table beside the floorplan's reports.
check-pin-order: export TCPA_PIN_TABLE = $(TOP)/reports/pin_order.txt
