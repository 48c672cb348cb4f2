# ORFS synthesis of the partition
flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RTL_DIR ?= $(abspath $(flow_dir)/../rtl)

export DESIGN_NAME = fgdmx_port
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang

# SDC is in ps, and the period is given here because the SDC also holds ring_clk
export ABC_CLOCK_PERIOD_IN_PS = 1144.8

# Slot-store banks, calendar pages and context lanes
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Map for delay: no stock adder cells, one ABC pass with the area script
export CORNER = WC
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export SYNTH_HIERARCHICAL ?= 0
