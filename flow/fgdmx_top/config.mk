# ORFS synthesis of the top, with the partition as a black box
flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(abspath $(flow_dir)/../rtl)

export DESIGN_NAME = fgdmx_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export SYNTH_BLACKBOXES = fgdmx_port
export SYNTH_CANONICALIZE_TCL = $(flow_dir)/fgdmx_top/canonicalize.tcl

# SDC is in ps, and the period is given here because the SDC also holds ring_clk
export ABC_CLOCK_PERIOD_IN_PS = 1144.8

# Pacer contexts. The slang frontend elaborates the black box's memory
# wrappers as well, so the partition's macro views are listed too.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Map for delay: no stock adder cells, one ABC pass with the area script
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL ?= 0
