# The project's own checks of the final layouts: make own-checks
# Included by the Makefile. Flat timing, skew and idle power read the final
# netlists and SPEF of both levels' signoff runs, so they run after those.
# Each target runs its bad cases whatever the check itself gives, and fails if
# either failed.
CHECKS_OUT := $(BUILD)/checks
OWN_OPENROAD := openroad -exit -no_init -threads 2
TOP_SETTINGS := $(wildcard flow/fgdmx_top/*.tcl flow/fgdmx_top/*.mk)
PORT_SETTINGS_ALL := $(wildcard flow/fgdmx_port/*.tcl flow/fgdmx_port/*.mk)
SIGNED_PORT := $(SIGNOFF_OUT)/fgdmx_port
SIGNED_TOP ?= $(SIGNOFF_OUT)/fgdmx_top
FLAT_INPUTS := $(SIGNED_TOP)/layout/final.v $(SIGNED_PORT)/layout/final.v \
  $(SIGNED_TOP)/parasitics/CORNER.spef $(SIGNED_PORT)/parasitics/CORNER.spef

.PHONY: own-checks own-checks-layout own-checks-parasitics check-floorplan check-slvt check-flat check-skew check-scan check-xprop check-xprop-rtl \
  check-xprop-port-net check-xprop-top-net check-power

own-checks: final
	@status=0; \
	for check in check-floorplan check-slvt check-flat check-skew check-scan check-xprop check-power; do \
	  $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

# The same checks in two groups for make signoff: those of the layouts alone,
# and those that read the sign-off netlists and SPEF.
own-checks-layout:
	@status=0; \
	for check in check-floorplan check-slvt check-scan check-xprop-rtl; do \
	  $(MAKE) --no-print-directory $$check || { echo "own-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

own-checks-parasitics:
	@mkdir -p $(LOGS); status=0; pids=; \
	for check in check-flat check-skew check-power; do \
	  $(MAKE) --no-print-directory $$check >$(LOGS)/$$check.log 2>&1 & pids="$$pids $$!:$$check"; \
	done; \
	for job in $$pids; do \
	  check=$${job#*:}; job_status=0; wait $${job%%:*} || job_status=1; cat $(LOGS)/$$check.log; \
	  [ $$job_status = 0 ] || { echo "own-checks: $$check FAILED"; status=1; }; \
	done; \
	exit $$status

check-floorplan:
	status=0; \
	CHECK_LEVEL=fgdmx_port CHECK_DB=$(PORT)/8_final.odb CHECK_SETTINGS="$(PORT_SETTINGS_ALL)" \
	  $(OWN_OPENROAD) flow/check/check_floorplan.tcl || status=1; \
	CHECK_LEVEL=fgdmx_top CHECK_DB=$(TOP)/8_final.odb CHECK_SETTINGS="$(TOP_SETTINGS)" \
	  $(OWN_OPENROAD) flow/check/check_floorplan.tcl || status=1; \
	flow/check/floorplan_cases.sh fgdmx_top $(TOP)/8_final.odb "$(TOP_SETTINGS)" $(CHECKS_OUT)/floorplan_cases_top || status=1; \
	exit $$status

check-slvt:
	status=0; \
	python3 flow/check/count_slvt.py $(PORT)/8_final.v $(TOP)/8_final.v || status=1; \
	flow/check/slvt_cases.sh $(PORT)/8_final.v $(CHECKS_OUT)/slvt_cases || status=1; \
	exit $$status

# The check and its cases side by side, 2 threads each
check-flat:
	mkdir -p $(CHECKS_OUT); status=0; \
	flow/check/flat_cases.sh flat_timing $(FLAT_INPUTS) $(CHECKS_OUT)/flat_timing_cases \
	  >$(CHECKS_OUT)/flat_timing_cases.log 2>&1 & cases=$$!; \
	flow/check/flat_timing.sh $(FLAT_INPUTS) $(CHECKS_OUT)/flat_timing || status=1; \
	wait $$cases || status=1; \
	cat $(CHECKS_OUT)/flat_timing_cases.log; \
	exit $$status

check-skew:
	status=0; \
	flow/check/port_skew.sh $(FLAT_INPUTS) $(CHECKS_OUT)/port_skew || status=1; \
	flow/check/flat_cases.sh port_skew $(FLAT_INPUTS) $(CHECKS_OUT)/port_skew_cases || status=1; \
	exit $$status

check-scan:
	status=0; \
	tests/scan/scan_shift.py --level fgdmx_port --netlist $(PORT)/8_final.odb \
	  --report $(PORT)/scan_chains.json --out $(CHECKS_OUT)/scan_port || status=1; \
	tests/scan/scan_shift.py --level fgdmx_top --netlist $(TOP)/8_final.odb \
	  --report $(TOP)/scan_chains.json \
	  --block $(PORT)/8_final.odb:$(PORT)/scan_chains.json --out $(CHECKS_OUT)/scan_top || status=1; \
	CHECKS_BUILD=$(CHECKS_OUT) tests/scan/run_cases.sh $(PORT)/8_final.odb $(PORT)/scan_chains.json || status=1; \
	exit $$status

check-xprop:
	status=0; \
	for check in check-xprop-rtl check-xprop-port-net check-xprop-top-net; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

check-xprop-rtl:
	status=0; \
	tests/xprop/xprop.py --level fgdmx_top --rtl rtl --out $(CHECKS_OUT)/xprop_top_rtl || status=1; \
	tests/xprop/xprop.py --level fgdmx_port --rtl rtl --out $(CHECKS_OUT)/xprop_port_rtl || status=1; \
	CHECKS_BUILD=$(CHECKS_OUT) tests/xprop/run_cases.sh || status=1; \
	exit $$status

check-xprop-port-net:
	tests/xprop/xprop.py --level fgdmx_port --netlist $(PORT)/8_final.odb --out $(CHECKS_OUT)/xprop_port_net

check-xprop-top-net:
	tests/xprop/xprop.py --level fgdmx_top --netlist $(TOP)/8_final.odb $(PORT)/8_final.odb --timeout 10800 \
	  --out $(CHECKS_OUT)/xprop_top_net

check-power:
	status=0; \
	tests/power/idle_power.py --port-odb $(PORT)/8_final.odb --top-odb $(TOP)/8_final.odb \
	  --port-spef $(SIGNED_PORT)/parasitics/TT.spef --top-spef $(SIGNED_TOP)/parasitics/TT.spef \
	  --threads 2 --out $(CHECKS_OUT)/power || status=1; \
	CHECKS_BUILD=$(CHECKS_OUT) tests/power/run_cases.sh $(CHECKS_OUT)/power $(PORT)/8_final.odb $(TOP)/8_final.odb \
	  --port-spef $(SIGNED_PORT)/parasitics/TT.spef --top-spef $(SIGNED_TOP)/parasitics/TT.spef || status=1; \
	exit $$status
