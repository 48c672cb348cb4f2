# Musi-FGDMX implementation flow through placement

SHELL := /bin/bash
.DEFAULT_GOAL := place

# One stage at a time, so that the tools never use more than NUM_CORES threads
.NOTPARALLEL:

export NUM_CORES := 6
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= python3
export BUILD := $(abspath build)
export FLOW_DIR := $(abspath flow)
export RTL_DIR ?= $(abspath rtl)
export PLATFORM_DIR := $(BUILD)/platform/asap7

# The first flavour gives the flops and the clock buffers. An LVT SDFHx1 is
# about 30 ps faster from clock to output at SS than an RVT one.
export ASAP7_USE_VT := LVT RVT

# DFFHQx4 has no scan twin. Synthesis keeps the platform's bars, and from the
# scan swap on the SDFH flops may be resized.
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

SDC_PORT ?= $(abspath constraints/fgdmx_port.func.sdc)
SDC_TOP ?= $(abspath constraints/fgdmx_top.func.sdc)

PORT_MACROS := fakeram_256x128 fakeram7_256x32 fakeregfile_128x64
TOP_MACROS := fakeram7_2048x39

# A stage reruns only when the content of its inputs or its command changes.
# stage.sh keeps their hash beside the stage's output.
STAGE := flow/scripts/stage.sh
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
PORT := $(BUILD)/fgdmx_port
TOP := $(BUILD)/fgdmx_top
PLATFORM_STAMP := $(PLATFORM_DIR)/config.mk.inputs.sha256

PORT_ENV := DESIGN=fgdmx_port BUILD_DIR=$(PORT) LEVEL_DIR=$(FLOW_DIR)/fgdmx_port \
  SDC_FILE=$(SDC_PORT) MACROS="$(PORT_MACROS)" HARD_BLOCKS= DONT_USE_CELLS="$(PLACE_DONT_USE)"
TOP_ENV := DESIGN=fgdmx_top BUILD_DIR=$(TOP) LEVEL_DIR=$(FLOW_DIR)/fgdmx_top \
  SDC_FILE=$(SDC_TOP) MACROS="$(TOP_MACROS)" HARD_BLOCKS=fgdmx_port ABSTRACT_DIR=$(PORT)/abstract \
  BLOCK_POWER=$(PORT)/reports/4_place_power_mw.txt DONT_USE_CELLS="$(PLACE_DONT_USE)"

STAGE_TCL := flow/scripts/setup.tcl

.PHONY: platform place \
  synth-port floorplan-port pdn-port place-port abstract-port \
  synth-top floorplan-top pdn-top place-top

place: place-port place-top

# Platform copy without SLVT
platform:
	@$(STAGE) $(PLATFORM_DIR)/config.mk $(BUILD)/platform/platform.log \
	  $(FLOW_HOME)/platforms/asap7 flow/platform.sh \
	  -- flow/platform.sh $(PLATFORM_DIR)

# Partition
synth-port: platform
	@$(STAGE) $(PORT)/synth_stat.txt $(PORT)/logs/1_synth.log \
	  $(RTL_DIR) flow/fgdmx_port/config.mk flow/scripts/synth.sh flow/scripts/synth_stat.py $(PLATFORM_STAMP) \
	  -- env SDC_FILE=$(SDC_PORT) MACROS="$(PORT_MACROS)" HARD_BLOCKS= flow/scripts/synth.sh fgdmx_port

floorplan-port: synth-port
	@$(STAGE) $(PORT)/2_floorplan.odb $(PORT)/logs/2_floorplan.log \
	  $(PORT)/synth/1_2_yosys.v $(SDC_PORT) $(STAGE_TCL) flow/scripts/2_floorplan.tcl flow/fgdmx_port/floorplan.tcl \
	  -- env $(PORT_ENV) $(OPENROAD) flow/scripts/2_floorplan.tcl

pdn-port: floorplan-port
	@$(STAGE) $(PORT)/3_pdn.odb $(PORT)/logs/3_pdn.log \
	  $(PORT)/2_floorplan.odb $(SDC_PORT) $(STAGE_TCL) flow/scripts/3_pdn.tcl flow/fgdmx_port/pdn.tcl \
	  -- env $(PORT_ENV) $(OPENROAD) flow/scripts/3_pdn.tcl

place-port: pdn-port
	@$(STAGE) $(PORT)/4_place.odb $(PORT)/logs/4_place.log \
	  $(PORT)/3_pdn.odb $(SDC_PORT) $(STAGE_TCL) flow/scripts/4_place.tcl flow/scripts/layout_image.py \
	  flow/fgdmx_port/power.tcl \
	  -- env $(PORT_ENV) $(OPENROAD) flow/scripts/4_place.tcl

abstract-port: place-port
	@$(STAGE) $(PORT)/abstract/fgdmx_port.lef $(PORT)/logs/abstract.log \
	  $(PORT)/4_place.odb $(SDC_PORT) $(STAGE_TCL) flow/scripts/abstract.tcl flow/scripts/abstract.sh \
	  -- env $(PORT_ENV) OPENROAD="$(OPENROAD)" flow/scripts/abstract.sh

# Top
synth-top: platform
	@$(STAGE) $(TOP)/synth_stat.txt $(TOP)/logs/1_synth.log \
	  $(RTL_DIR) flow/fgdmx_top/config.mk flow/scripts/synth.sh flow/scripts/synth_stat.py $(PLATFORM_STAMP) \
	  -- env SDC_FILE=$(SDC_TOP) MACROS="$(TOP_MACROS)" HARD_BLOCKS=fgdmx_port flow/scripts/synth.sh fgdmx_top

floorplan-top: synth-top abstract-port
	@$(STAGE) $(TOP)/2_floorplan.odb $(TOP)/logs/2_floorplan.log \
	  $(TOP)/synth/1_2_yosys.v $(SDC_TOP) $(PORT)/abstract $(STAGE_TCL) flow/scripts/2_floorplan.tcl \
	  flow/fgdmx_top/floorplan.tcl \
	  -- env $(TOP_ENV) $(OPENROAD) flow/scripts/2_floorplan.tcl

pdn-top: floorplan-top
	@$(STAGE) $(TOP)/3_pdn.odb $(TOP)/logs/3_pdn.log \
	  $(TOP)/2_floorplan.odb $(SDC_TOP) $(STAGE_TCL) flow/scripts/3_pdn.tcl flow/fgdmx_top/pdn.tcl \
	  -- env $(TOP_ENV) $(OPENROAD) flow/scripts/3_pdn.tcl

place-top: pdn-top
	@$(STAGE) $(TOP)/4_place.odb $(TOP)/logs/4_place.log \
	  $(TOP)/3_pdn.odb $(SDC_TOP) $(PORT)/abstract $(PORT)/reports/4_place_power_mw.txt \
	  $(STAGE_TCL) flow/scripts/4_place.tcl flow/scripts/layout_image.py flow/fgdmx_top/power.tcl \
	  -- env $(TOP_ENV) $(OPENROAD) flow/scripts/4_place.tcl

# Continuous integration
-include flow/ci.mk
