# Continuous integration: make ci
# Included by the Makefile, after the flow's targets.

CI_OUT := build/ci
CHECK_OPENROAD := openroad -exit -no_init -threads 4
PORT_SETTINGS := $(wildcard flow/fgdmx_port/*.tcl flow/fgdmx_port/*.mk)

.PHONY: ci ci-bench ci-faults ci-design ci-flow ci-early ci-floorplan ci-floorplan-cases ci-mutant-proofs ci-xprop-synth mutant-diff

# The bench takes about as long as the flow, so it runs beside it
ci:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-bench >$(CI_OUT)/bench.log 2>&1 & bench=$$!; \
	status=0; \
	$(MAKE) --no-print-directory -k ci-design ci-mutant-proofs ci-flow ci-xprop-synth ci-early ci-floorplan ci-floorplan-cases || status=$$?; \
	bench_status=0; \
	wait $$bench || bench_status=$$?; \
	cat $(CI_OUT)/bench.log; \
	$(MAKE) --no-print-directory ci-faults || status=$$?; \
	if [ $$status -ne 0 ] || [ $$bench_status -ne 0 ]; then \
	  echo "ci: FAIL (flow and checks exit $$status, bench exit $$bench_status)"; exit 1; \
	fi; \
	echo "ci: PASS"

# Lock, design files, the bench with its coverage, and mutants
ci-bench:
	signoff run signoff/fgdmx_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_OUT)/bench_top

# Planted faults, once the flow has stopped writing build/: each fault runs in
# a copy of the project and its build, so the output lies outside both.
ci-faults:
	@out=$$(mktemp -d); \
	signoff run signoff/fgdmx_top.toml --only faults -j 4 --out $$out/faults; \
	status=$$?; rm -rf $$out; exit $$status

# Proofs that the surviving mutants change no output, with their bad cases,
# three at a time (the pacer's take about 7 of their 8 minutes on one)
ci-mutant-proofs:
	python3 tests/mutants/prove.py --jobs 3 --out $(CI_OUT)/mutant_proofs

# Side-by-side runs of the top and copies with mutants 7, 94 and 107, with their
# bad cases (about 8 minutes at two jobs, so not part of ci)
mutant-diff:
	python3 tests/mutants/diff.py --out $(BUILD)/mutant_diff

ci-design:
	signoff run signoff/fgdmx_port.toml --only lock,design --out $(CI_OUT)/design_port

# Partition through placement, and the top's synthesis
# OpenSTA only warns about a constraint that matches nothing, so we stop on
# those warnings in the logs of every stage that read the SDC.
ci-flow: place-port synth-top
	@for log in $(PORT)/logs/2_floorplan.log $(PORT)/logs/3_pdn.log $(PORT)/logs/4_place.log; do \
	  test -s $$log || { echo "ci: no log $$log"; exit 1; }; \
	done
	@if grep -H -E 'STA-0(35[0-9]|36[0-9]|471)' $(PORT)/logs/2_floorplan.log $(PORT)/logs/3_pdn.log $(PORT)/logs/4_place.log; then \
	  echo "ci: the SDC names something that the design does not have"; exit 1; \
	fi

# Four-state runs on both levels' synthesized netlists, which show an unknown
# that a mapping keeps from power-up in about two minutes
ci-xprop-synth: ci-flow
	tests/xprop/xprop.py --level fgdmx_port --netlist $(PORT)/synth/1_2_yosys.v --out $(CI_OUT)/xprop_port_synth
	tests/xprop/xprop.py --level fgdmx_top --netlist $(TOP)/synth/1_2_yosys.v $(PORT)/synth/1_2_yosys.v \
	  --out $(CI_OUT)/xprop_top_synth

# Constraints of both levels before routing
ci-early: ci-flow
	signoff run signoff/fgdmx_port.toml --early $(PORT)/4_place.odb --out $(CI_OUT)/early_port
	signoff run signoff/fgdmx_top.toml --early $(TOP)/synth/1_2_yosys.v --out $(CI_OUT)/early_top

# Floorplan and scan targets of the placed partition
ci-floorplan: ci-flow
	CHECK_LEVEL=fgdmx_port CHECK_DB=$(PORT)/4_place.odb CHECK_SETTINGS="$(PORT_SETTINGS)" \
	  $(CHECK_OPENROAD) flow/check/check_floorplan.tcl

# The same check must fail on each bad case
ci-floorplan-cases: ci-flow
	flow/check/floorplan_cases.sh fgdmx_port $(PORT)/4_place.odb "$(PORT_SETTINGS)" $(CI_OUT)/floorplan_cases
