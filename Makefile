# Musi-FGDMX implementation flow, RTL to GDS at both levels, and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := place

# One stage of a level at a time, at 8 threads; make signoff runs the other
# level's work and the checks beside it (below). Each level's thread count is
# fixed, since results change with it: the top's detailed route took 63
# minutes at 6 threads (run 06) and 45 at 8 (run 07).
.NOTPARALLEL:

export NUM_CORES := 8
TOP_CORES := 8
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
OPENROAD_TOP := openroad -exit -no_init -threads $(TOP_CORES)
PORT := $(BUILD)/fgdmx_port
TOP := $(BUILD)/fgdmx_top
PLATFORM_STAMP := $(PLATFORM_DIR)/config.mk.inputs.sha256

# Repair margins: hold in ps, slew and capacitance in percent of Liberty's
# limits. Hold inside the partition reads 4 to 6 ps worse in flat timing than
# alone, so the partition keeps 10 ps; the routed partition of run 04 had two
# pins 1% over the slew limit after a repair without margin. The top's route
# stage of run 06, repaired to 8 ps and 20% on global-route parasitics, read
# hold down to -18.2 ps and 8 pins up to 16% over the slew limit once
# extracted, so the top's stages up to routing keep 12 ps and 30%. Its ECO
# stage, which reads extracted parasitics, swaps cell flavours to lift hold
# towards 6 ps.
PORT_MARGINS := HOLD_MARGIN_PS=10 SLEW_MARGIN_PCT=20
TOP_MARGINS := HOLD_MARGIN_PS=12 SLEW_MARGIN_PCT=30
TOP_ECO_MARGINS := HOLD_MARGIN_PS=6 SLEW_MARGIN_PCT=30

PORT_ENV := $(PORT_MARGINS) DESIGN=fgdmx_port BUILD_DIR=$(PORT) LEVEL_DIR=$(FLOW_DIR)/fgdmx_port \
  SDC_FILE=$(SDC_PORT) MACROS="$(PORT_MACROS)" HARD_BLOCKS= DONT_USE_CELLS="$(PLACE_DONT_USE)"
TOP_ENV := $(TOP_MARGINS) CLOCK_WIRE_LAYER=M7 DESIGN=fgdmx_top BUILD_DIR=$(TOP) LEVEL_DIR=$(FLOW_DIR)/fgdmx_top \
  SDC_FILE=$(SDC_TOP) MACROS="$(TOP_MACROS)" HARD_BLOCKS=fgdmx_port ABSTRACT_DIR=$(PORT)/abstract \
  BLOCK_POWER=$(PORT)/reports/4_place_power_mw.txt DONT_USE_CELLS="$(PLACE_DONT_USE)"

# Timing ECO rounds on the routed databases (flow/scripts/7_eco.tcl). The
# top's flavour swaps alone reach its ECO margin of 6 ps (run 14: +7.5 ps at
# FF in sign-off); its round then sizes and inserts buffers to 9 ps, which
# gave +12.0 ps at FF in sign-off on run 14's top. The partition gets up to
# two rounds, each to 30% under the slew limit, and each wide net with a
# load over 85% of the limit on the extracted wiring gets a buffer among
# those loads. In run 18 one round at 20% ended with 20 scan-enable pins up
# to 336 ps against the 320 ps limit, on a net whose driver read 65 ps, and
# repair_design, which judges on its own wire estimate, left such nets alone.
ECO_ROUNDS ?= 2
ECO_HOLD_MARGIN_PS ?= 9
PORT_ECO_MARGINS := HOLD_MARGIN_PS=10 SLEW_MARGIN_PCT=30 ECO_SLEW_SPLIT=0.85

STAGE_TCL := flow/scripts/setup.tcl
BACK_END_TCL := flow/scripts/corners.tcl flow/scripts/corner_report.tcl

.PHONY: platform place final signoff own-checks \
  synth-port floorplan-port pdn-port place-port scan-port cts-port route-port eco-port finish-port abstract-port \
  synth-top floorplan-top pdn-top place-top scan-top cts-top route-top eco-top eco-late-top finish-top abstract-top eco-round-top

place: place-port place-top
final: finish-port finish-top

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

scan-port: place-port
	@$(STAGE) $(PORT)/5_scan.odb $(PORT)/logs/5_scan.log \
	  $(PORT)/4_place.odb $(SDC_PORT) $(STAGE_TCL) flow/scripts/5_scan.tcl flow/scripts/scan_trace.tcl \
	  flow/fgdmx_port/scan.tcl \
	  -- env $(PORT_ENV) $(OPENROAD) flow/scripts/5_scan.tcl

cts-port: scan-port
	@$(STAGE) $(PORT)/6_cts.odb $(PORT)/logs/6_cts.log \
	  $(PORT)/5_scan.odb $(SDC_PORT) $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/6_cts.tcl flow/fgdmx_port/clock.tcl \
	  -- env $(PORT_ENV) $(OPENROAD) flow/scripts/6_cts.tcl

route-port: cts-port
	@$(STAGE) $(PORT)/7_route.odb $(PORT)/logs/7_route.log \
	  $(PORT)/6_cts.odb $(SDC_PORT) $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/7_route.tcl flow/scripts/route_image.py \
	  flow/fgdmx_port/route.tcl \
	  -- env $(PORT_ENV) $(OPENROAD) flow/scripts/7_route.tcl

eco-port: route-port
	@$(STAGE) $(PORT)/7_eco.odb $(PORT)/logs/7_eco.log \
	  $(PORT)/7_route.odb $(SDC_PORT) $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/7_eco.tcl flow/scripts/7_eco_extract.tcl \
	  -- env $(PORT_ENV) $(PORT_ECO_MARGINS) ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD) flow/scripts/7_eco.tcl

finish-port: eco-port
	@$(STAGE) $(PORT)/8_final.gds $(PORT)/logs/8_finish.log \
	  $(PORT)/7_eco.odb $(SDC_PORT) $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/8_finish.tcl flow/scripts/scan_trace.tcl \
	  flow/scripts/stream_gds.py flow/scripts/route_image.py flow/fgdmx_port/scan.tcl \
	  -- env $(PORT_ENV) $(OPENROAD) flow/scripts/8_finish.tcl

# Views of the routed partition for the top: LEF, and Liberty one session a corner
abstract-port: finish-port
	@$(STAGE) $(PORT)/abstract/fgdmx_port.lef $(PORT)/logs/abstract.log \
	  $(PORT)/8_final.odb $(SDC_PORT) $(STAGE_TCL) flow/scripts/abstract.tcl flow/scripts/abstract.sh \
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
	  -- env $(TOP_ENV) $(OPENROAD_TOP) flow/scripts/2_floorplan.tcl

pdn-top: floorplan-top
	@$(STAGE) $(TOP)/3_pdn.odb $(TOP)/logs/3_pdn.log \
	  $(TOP)/2_floorplan.odb $(SDC_TOP) $(STAGE_TCL) flow/scripts/3_pdn.tcl flow/fgdmx_top/pdn.tcl \
	  -- env $(TOP_ENV) $(OPENROAD_TOP) flow/scripts/3_pdn.tcl

place-top: pdn-top
	@$(STAGE) $(TOP)/4_place.odb $(TOP)/logs/4_place.log \
	  $(TOP)/3_pdn.odb $(SDC_TOP) $(PORT)/abstract $(PORT)/reports/4_place_power_mw.txt \
	  $(STAGE_TCL) flow/scripts/4_place.tcl flow/scripts/layout_image.py flow/fgdmx_top/power.tcl \
	  -- env $(TOP_ENV) $(OPENROAD_TOP) flow/scripts/4_place.tcl

scan-top: place-top
	@$(STAGE) $(TOP)/5_scan.odb $(TOP)/logs/5_scan.log \
	  $(TOP)/4_place.odb $(SDC_TOP) $(PORT)/abstract $(STAGE_TCL) flow/scripts/5_scan.tcl flow/scripts/scan_trace.tcl \
	  flow/fgdmx_top/scan.tcl \
	  -- env $(TOP_ENV) $(OPENROAD_TOP) flow/scripts/5_scan.tcl

# At the top the partitions' clock pins are then balanced against the top's
# registers, in the same stage.
cts-top: scan-top
	@$(STAGE) $(TOP)/6_cts.odb $(TOP)/logs/6_cts.log \
	  $(TOP)/5_scan.odb $(SDC_TOP) $(PORT)/abstract $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/6_cts.tcl \
	  flow/scripts/6_balance.tcl flow/fgdmx_top/clock.tcl \
	  -- env $(TOP_ENV) bash -c "$(OPENROAD_TOP) flow/scripts/6_cts.tcl && $(OPENROAD_TOP) flow/scripts/6_balance.tcl"

route-top: cts-top
	@$(STAGE) $(TOP)/7_route.odb $(TOP)/logs/7_route.log \
	  $(TOP)/6_cts.odb $(SDC_TOP) $(PORT)/abstract $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/7_route.tcl \
	  flow/scripts/route_image.py flow/fgdmx_top/route.tcl \
	  -- env $(TOP_ENV) $(OPENROAD_TOP) flow/scripts/7_route.tcl

# The top's ECO stage has four sessions. The first extracts and measures. The
# second trims the clock and the third swaps cell flavours for slew and hold,
# which needs no new routing. The third crashed in the timer after its first
# hold swap on the tops of runs 09 and 10, because it kept path ends across a
# timing update; it now collects the cells first (7_eco_swap.tcl). A failure
# there still leaves the database as the trim wrote it and is written into
# the swap report. The trim reads the register pairs between the levels from
# the skew check's flat run, so it needs the partition's netlist. The fourth
# is a round of sizing and buffer insertion to a hold margin of
# ECO_HOLD_MARGIN_PS, whose changed nets are routed with every other net's
# wires kept (7_eco.tcl, route_kept_wires); it runs only where the swapped
# database misses that margin or any other target.
eco-top: route-top finish-port
	@$(STAGE) $(TOP)/7_eco.odb $(TOP)/logs/7_eco.log \
	  $(TOP)/7_route.odb $(SDC_TOP) $(PORT)/abstract $(PORT)/8_final.v $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/7_eco.tcl \
	  flow/scripts/7_eco_extract.tcl flow/scripts/7_eco_route.tcl flow/scripts/7_eco_swap.tcl flow/scripts/clock_trim.tcl \
	  flow/check/port_skew.tcl flow/check/flat_design.tcl \
	  -- env $(TOP_ENV) $(TOP_ECO_MARGINS) ECO_ROUNDS=0 \
	  bash -c "$(OPENROAD_TOP) flow/scripts/7_eco.tcl && ECO_CLOCK_TRIM=1 $(OPENROAD_TOP) flow/scripts/7_eco_swap.tcl \
	    && { $(OPENROAD_TOP) flow/scripts/7_eco_swap.tcl || \
	      echo \"swap session failed (exit \$$?); database as the clock trim left it\" | tee -a $(TOP)/reports/7_eco_swap.txt; } \
	    && mv $(TOP)/7_eco.odb $(TOP)/7_eco_swap.odb \
	    && env HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_ROUNDS=1 ECO_REROUTE=touched ECO_INPUT=$(TOP)/7_eco_swap.odb \
	      ECO_NAME=7_eco_round $(OPENROAD_TOP) flow/scripts/7_eco.tcl"

# A last flavour swap on the ECO stage's database, in a folder of its own.
# It works to 3 ps over sign-off's setup uncertainty
# (flow/fgdmx_top/late_swap.sdc). Like every stage from the clock tree on, it
# counts the top's input budgets from the mean clock arrival over both
# levels' registers, as the flat check does (flow/scripts/setup.tcl,
# read_constraints).
TOP_LATE := $(BUILD)/fgdmx_top_late

eco-late-top: eco-top
	@mkdir -p $(TOP_LATE)
	@$(STAGE) $(TOP_LATE)/7_eco.odb $(TOP_LATE)/logs/7_eco_swap.log \
	  $(TOP)/7_eco.odb $(SDC_TOP) flow/fgdmx_top/late_swap.sdc $(PORT)/abstract $(STAGE_TCL) $(BACK_END_TCL) \
	  flow/scripts/7_eco_swap.tcl \
	  -- env $(TOP_ENV) $(TOP_ECO_MARGINS) BUILD_DIR=$(TOP_LATE) \
	  SDC_BASE=$(SDC_TOP) SDC_FILE=$(abspath flow/fgdmx_top/late_swap.sdc) \
	  bash -c "cp $(TOP)/7_eco.odb $(TOP_LATE)/7_eco.odb && $(OPENROAD_TOP) flow/scripts/7_eco_swap.tcl"

finish-top: eco-late-top finish-port
	@$(STAGE) $(TOP)/8_final.gds $(TOP)/logs/8_finish.log \
	  $(TOP_LATE)/7_eco.odb $(SDC_TOP) $(PORT)/abstract $(PORT)/8_final.gds $(PORT)/reports/8_final_chains.json \
	  $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/8_finish.tcl flow/scripts/scan_trace.tcl flow/scripts/stream_gds.py \
	  flow/scripts/route_image.py flow/fgdmx_top/scan.tcl \
	  -- env $(TOP_ENV) BLOCK_GDS=$(PORT)/8_final.gds BLOCK_CHAINS=$(PORT)/reports/8_final_chains.json \
	  FINISH_INPUT=$(TOP_LATE)/7_eco.odb $(OPENROAD_TOP) flow/scripts/8_finish.tcl

# Sign-off of both levels and the project's own checks, from an empty build/
# in 198.5 minutes on 15 cores (run 17). Independent work runs side by side: the top's synthesis
# beside the partition's flow, the partition's sign-off and four-state netlist
# run beside the top's flow (8 threads), and the top's sign-off beside the
# top's four-state netlist run (about 70 minutes on one thread) and the own
# checks. The top's check of its levels reads the partition's run, so the top
# waits for it. The checks that read the top's sign-off netlist and SPEF take
# them from a run of its parasitics check alone (8 minutes), so that they need
# not wait for the hour of the full run; the recipe then fails unless that
# netlist and SPEF equal the full run's, line for line apart from the SPEF's
# date. Every part runs whatever the others give, and the target fails if any
# failed. Logs of the parts in the background go to build/logs/.
# SIGNOFF_FLAGS passes options such as --record (figures into runs/signoff.csv).
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_CORES := 4
LOGS := $(BUILD)/logs
TOP_VIEWS := $(SIGNOFF_OUT)/fgdmx_top_views
SIGNED_VIEWS := layout/final.v parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef

signoff:
	@mkdir -p $(LOGS); status=0; \
	$(MAKE) --no-print-directory platform || exit 1; \
	$(MAKE) --no-print-directory synth-top >$(LOGS)/synth-top.log 2>&1 & synth=$$!; \
	$(MAKE) --no-print-directory abstract-port || status=1; \
	wait $$synth || { cat $(LOGS)/synth-top.log; status=1; }; \
	signoff run $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) signoff/fgdmx_port.toml --out $(SIGNOFF_OUT)/fgdmx_port \
	  >$(LOGS)/signoff-port.log 2>&1 & port=$$!; \
	$(MAKE) --no-print-directory check-xprop-port-net >$(LOGS)/check-xprop-port-net.log 2>&1 & xprop_port=$$!; \
	$(MAKE) --no-print-directory finish-top || status=1; \
	$(MAKE) --no-print-directory check-xprop-top-net >$(LOGS)/check-xprop-top-net.log 2>&1 & xprop_top=$$!; \
	port_status=0; wait $$port || port_status=1; \
	cat $(LOGS)/signoff-port.log; [ $$port_status = 0 ] || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/fgdmx_top.toml --out $(SIGNOFF_OUT)/fgdmx_top \
	  >$(LOGS)/signoff-top.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory own-checks-layout >$(LOGS)/own-checks-layout.log 2>&1 & layout=$$!; \
	signoff run -j 2 --only parasitics signoff/fgdmx_top.toml --out $(TOP_VIEWS) >$(LOGS)/signoff-top-views.log 2>&1 \
	  || { cat $(LOGS)/signoff-top-views.log; status=1; }; \
	$(MAKE) --no-print-directory own-checks-parasitics SIGNED_TOP=$(TOP_VIEWS) || status=1; \
	top_status=0; wait $$top || top_status=1; \
	cat $(LOGS)/signoff-top.log; [ $$top_status = 0 ] || status=1; \
	for view in $(SIGNED_VIEWS); do \
	  cmp -s <(grep -v '^\*DATE ' $(TOP_VIEWS)/$$view) <(grep -v '^\*DATE ' $(SIGNOFF_OUT)/fgdmx_top/$$view) || \
	    { echo "own-checks: $$view of the parasitics run differs from sign-off's"; status=1; }; \
	done; \
	for job in "$$layout own-checks-layout" "$$xprop_port check-xprop-port-net" "$$xprop_top check-xprop-top-net"; do \
	  set -- $$job; job_status=0; wait $$1 || job_status=1; cat $(LOGS)/$$2.log; \
	  [ $$job_status = 0 ] || { echo "own-checks: $$2 FAILED"; status=1; }; \
	done; \
	exit $$status


# Another ECO round on the finished ECO stage of the top, outside make
# signoff, for a later change: repair to a hold margin of ECO_HOLD_MARGIN_PS
# (make eco-round-top ECO_HOLD_MARGIN_PS=12), then route the changed nets with
# every other net kept. It works on a copy in build/fgdmx_top_eco and leaves
# the top's own stages alone.
TOP_ECO := $(BUILD)/fgdmx_top_eco

eco-round-top: eco-top
	@mkdir -p $(TOP_ECO)
	@$(STAGE) $(TOP_ECO)/7_eco.odb $(TOP_ECO)/logs/7_eco.log \
	  $(TOP)/7_eco.odb $(SDC_TOP) $(PORT)/abstract $(STAGE_TCL) $(BACK_END_TCL) flow/scripts/7_eco.tcl \
	  flow/scripts/7_eco_extract.tcl flow/scripts/7_eco_route.tcl \
	  -- env $(TOP_ENV) BUILD_DIR=$(TOP_ECO) HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_ROUNDS=1 ECO_REROUTE=touched \
	  bash -c "cp $(TOP)/7_eco.odb $(TOP_ECO)/7_route.odb && $(OPENROAD_TOP) flow/scripts/7_eco.tcl"

# Views of the routed top, as for the partition
abstract-top: finish-top
	@$(STAGE) $(TOP)/abstract/fgdmx_top.lef $(TOP)/logs/abstract.log \
	  $(TOP)/8_final.odb $(SDC_TOP) $(PORT)/abstract $(STAGE_TCL) flow/scripts/abstract.tcl flow/scripts/abstract.sh \
	  -- env $(TOP_ENV) OPENROAD="$(OPENROAD_TOP)" flow/scripts/abstract.sh

# The project's own checks of the final layouts
include flow/checks.mk

# Hand-off views and the deliverable reports
include flow/handoff.mk

# Continuous integration
-include flow/ci.mk
