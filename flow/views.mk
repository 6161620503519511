# timing views of both levels from their final databases and sign-off's extraction
# The tile's views are read by the top's sign-off and go into the hand-off, so they wait for the tile's
# sign-off. The top's views are for the hand-off alone and wait for the top's.
BLOCK_MODEL := $(FLOW_ROOT)/flow/lib/block_model.tcl $(FLOW_ROOT)/flow/lib/block_model.py
VIEW_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C fast:fast_1p32V_m40C:fast_1p32V_m55C
VIEW_CLOCK_SLEWS := 0.05 0.2 0.4 0.6 0.9
VIEW_DATA_SLEWS := 0.02 0.1 0.3 0.6 1.0
VIEW_LOADS := 0.001 0.01 0.03 0.1 0.3
VIEW_SIGNOFF ?= $(FLOW_ROOT)/build/signoff
view_spef = $(VIEW_SIGNOFF)/$(1)/parasitics/$(word 2,$(subst :, ,$(2))).spef

# folder, view name, cell, libraries, database, parasitics, clocks, cases, asynchronous ports, flags of
# block_model.py, whether to write the LEF, port driver, port load; in the shell, name, cells and sram are set by the corner loop
define block_model
  mkdir -p $(1)/$(2)_$$name; \
  TCPA_MODEL_CORNER=$$name TCPA_MODEL_OUT=$(1)/$(2)_$$name TCPA_MODEL_LIBS="$(strip $(4))" TCPA_MODEL_DB=$(strip $(5)) \
  TCPA_MODEL_SPEF=$(strip $(6)) TCPA_MODEL_CLOCKS="$(strip $(7))" TCPA_MODEL_LIBRARY=$(2)_$$name TCPA_MODEL_CELL=$(strip $(3)) \
  TCPA_MODEL_CASES="$(strip $(8))" TCPA_MODEL_ASYNCHRONOUS="$(strip $(9))" TCPA_MODEL_CLOCK_DRIVER=$(strip $(12)) \
  TCPA_MODEL_PORT_LOAD=$(strip $(13)) \
  TCPA_MODEL_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" \
  TCPA_MODEL_DATA_SLEWS="$(VIEW_DATA_SLEWS)" TCPA_MODEL_LOADS="$(VIEW_LOADS)" \
  TCPA_MODEL_LEF=$$(if [ $$name = slow ] && [ -n "$(strip $(11))" ]; then echo $(1)/$(strip $(3)).lef; fi) \
  $(OPENROAD) -no_init -threads 1 -exit $(FLOW_ROOT)/flow/lib/block_model.tcl > $(1)/$(2)_$$name.log 2>&1 \
    || { tail -n 5 $(1)/$(2)_$$name.log; exit 1; }; \
  $(PYTHON) $(FLOW_ROOT)/flow/lib/block_model.py $(1)/$(2)_$$name/skeleton.lib $(1)/$(2)_$$name/arcs.tsv \
    $(1)/$(2)_$$name.lib --clocks "$(strip $(7))" $(strip $(10))
endef

# one session a corner and view, side by side
view_corner_loop = for corner in $(VIEW_CORNERS); do \
  name=$${corner%%:*}; cells=$${corner\#*:}; cells=$${cells%%:*}; sram=$${corner\#\#*:}; \
  ( $(1) ) & jobs="$$jobs $$!"; \
  $(if $(2),( $(2) ) & jobs="$$jobs $$!";) \
done; \
status=0; for job in $$jobs; do wait $$job || status=1; done; exit $$status

# Both levels' views carry sign-off's derates in their checks and clock tree paths. Their
# clock-to-output arcs carry none, because the timing that reads a view derates a macro's delay arcs
# as it does a cell's, the top's sign-off included.
TILE_FINAL_VIEWS := $(FLOW_BUILD)/tcpa_tile_views_final
TILE_VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(call view_spef,tcpa_tile,$(corner)))

$(TILE_FINAL_VIEWS)/views.done: $(TILE)/final.done $(BLOCK_MODEL) $(TILE_VIEW_SPEFS)
	rm -rf $(TILE_FINAL_VIEWS)
	mkdir -p $(TILE_FINAL_VIEWS)
	$(call view_corner_loop,$(call block_model,$(TILE_FINAL_VIEWS),tcpa_tile,tcpa_tile,\
	  $(PLATFORM_LIB)/sg13g2_stdcell_$$cells.lib,$(TILE_RESULTS)/6_final.odb,\
	  $(VIEW_SIGNOFF)/tcpa_tile/parasitics/$$cells.spef,clk,,,,lef))
	touch $@

.PHONY: tile-views-final
tile-views-final: $(TILE_FINAL_VIEWS)/views.done

# The top's functional view holds scan_en and scan_mode low and bounds both resets without the clock's
# latency, as its functional constraints do. Shift and capture have a view of their own, with both
# held high and the resets inactive.
TOP_VIEWS := $(FLOW_BUILD)/tcpa_top_views
TOP_VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(call view_spef,tcpa_top,$(corner)))
# A lumped pin cannot show how the long nets behind the clock and input pins shield a driver, so
# every table is shifted to give exactly the timing behind the specification's port driver and
# into its load, as sign-off's SDC sets them; other drivers and loads read the tables' slopes.
TOP_VIEW_DRIVER := sg13g2_buf_4/X
TOP_VIEW_LOAD := 0.020
TOP_VIEW_FLAGS = --supplies --driver-lib $(PLATFORM_LIB)/sg13g2_stdcell_$$cells.lib
top_view_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$$cells.lib $(SRAM_LIB)_$$sram.lib $(TILE_FINAL_VIEWS)/tcpa_tile_$$name.lib

$(TOP_VIEWS)/views.done: $(TOP)/final.done $(TILE_FINAL_VIEWS)/views.done $(BLOCK_MODEL) $(TOP_VIEW_SPEFS)
	rm -rf $(TOP_VIEWS)
	mkdir -p $(TOP_VIEWS)
	$(call view_corner_loop,$(call block_model,$(TOP_VIEWS),tcpa_top,tcpa_top,$(top_view_libs),\
	  $(TOP_RESULTS)/6_final.odb,$(VIEW_SIGNOFF)/tcpa_top/parasitics/$$cells.spef,clk hclk,\
	  scan_en=0 scan_mode=0,rst_n hresetn,$(TOP_VIEW_FLAGS),lef,$(TOP_VIEW_DRIVER),$(TOP_VIEW_LOAD)),$(call block_model,$(TOP_VIEWS),tcpa_top_shift,\
	  tcpa_top,$(top_view_libs),$(TOP_RESULTS)/6_final.odb,$(VIEW_SIGNOFF)/tcpa_top/parasitics/$$cells.spef,clk hclk,\
	  scan_en=1 scan_mode=1 rst_n=1 hresetn=1,,$(TOP_VIEW_FLAGS),,$(TOP_VIEW_DRIVER),$(TOP_VIEW_LOAD)))
	touch $@

.PHONY: top-views
top-views: $(TOP_VIEWS)/views.done
