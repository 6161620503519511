# the top's settings, synthesised from the patched copy of the RTL
include $(dir $(lastword $(MAKEFILE_LIST)))../tcpa_top/config.mk

ECO_SOURCE = $(PROJECT_ROOT)/build/eco/source
export VERILOG_FILES = $(ECO_SOURCE)/rtl/tcpa_pkg.sv \
  $(filter-out %/tcpa_pkg.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/tcpa_*.sv)))
