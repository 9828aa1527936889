# Garrya-HSU build

SHELL := /bin/bash
export PYTHONDONTWRITEBYTECODE := 1

CONFIG := signoff/garrya_hsu.toml
NARROW_CONFIG := signoff/garrya_hsu_narrow.toml
SIGNOFF_CORES ?= 4

.PHONY: ci ci-function ci-layout model-test cases fourstate fourstate-bad bench signoff-function early layouts \
        signoff own-checks early-narrow

include flow/flow.mk
include flow/handoff.mk

# model and its replay cases
model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

# testbench and mutants
bench:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff_bench

signoff-function:
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff_function

# four-state reset check on the synthesized netlist
fourstate: $(SYNTH_NETLIST)
	tests/fourstate/run.sh $(SYNTH_NETLIST) build/fourstate

# show the four-state check failing on a bad netlist
fourstate-bad:
	! tests/fourstate/run.sh tests/cases/fourstate_bad.v build/fourstate_bad

# Scan shift through every chain, on the scan-inserted netlist unless NETLIST
# is given. The netlist is not a prerequisite, so that a check never starts
# the flow. Run make scan first if it is missing or stale.
.PHONY: scan-sim scan-sim-bad
NETLIST ?= $(HSU_SCAN_V)
scan-sim:
	tests/scan/run.sh $(NETLIST) build/scan_sim/$(basename $(notdir $(NETLIST)))

# show the scan check failing on a chain tied low, on a chain left open and
# on a flop taken off its chain beside spare cells, which pass
scan-sim-bad:
	tests/scan/run_bad.sh $(NETLIST) build/scan_sim/bad_tie 3 tie
	tests/scan/run_bad.sh $(NETLIST) build/scan_sim/bad_open 7 open
	tests/scan/run_bad.sh $(NETLIST) build/scan_sim/bad_spare 3 spare

# SRAM clocks only on accesses, on the workload run
.PHONY: sram-clock sram-clock-bad
sram-clock:
	tests/sram_clock/run.sh build/sram_clock/check

# show the SRAM clock check failing with one macro's clock left free running
sram-clock-bad:
	tests/sram_clock/run_bad.sh build/sram_clock/bad u_mem_dist1

# STATUS across an APB reset with the pixel domain held in reset, on the RTL
.PHONY: status-reset status-reset-bad
status-reset:
	tests/status_reset/run.sh build/status_reset/check

# show that bench failing on a copy of the RTL whose APB reset does not clear
# STATUS.MAP_USED
status-reset-bad:
	tests/status_reset/run_bad.sh build/status_reset/bad

# constraints and taps on the placed revisions
early: $(PLACED_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_ODB) --out build/signoff_early

early-narrow: $(PLACED_NARROW_ODB)
	signoff run $(NARROW_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_NARROW_ODB) --out build/signoff_early_narrow

# Build and sign off both revisions from a clean checkout, side by side, run
# the own checks on both layouts beside the two sign-off runs, compare the
# revisions' pins and build their hand-off views; fail if any step does.
# SIGNOFF_ARGS=--record writes runs/signoff.csv from the runs.
SIGNOFF_STEPS := signoff_full signoff_narrow own_checks compare_pins handoff
signoff_run = ( signoff run $(1) -j 7 $(SIGNOFF_ARGS) --out build/$(2) > build/$(2).log 2>&1; \
  echo $$? > build/$(2).exit )

signoff:
	$(MAKE) -j2 final final-narrow
	$(call signoff_run,$(CONFIG),signoff_full) & $(call signoff_run,$(NARROW_CONFIG),signoff_narrow) & \
	  ( $(MAKE) own-checks > build/own_checks.log 2>&1; echo $$? > build/own_checks.exit ) & wait
	cat build/signoff_full.log build/signoff_narrow.log build/own_checks.log
	$(MAKE) compare-pins compare-pins-selftest SELFTEST_BASE=$(FINAL_ODB) SELFTEST_NARROW=$(FINAL_NARROW_ODB); \
	  echo $$? > build/compare_pins.exit
	$(MAKE) -j4 handoff; echo $$? > build/handoff.exit
	@for step in $(SIGNOFF_STEPS); do echo "signoff: $$step exit $$(cat build/$$step.exit)"; done
	@for step in $(SIGNOFF_STEPS); do test "$$(cat build/$$step.exit)" = 0 || exit 1; done

# Both revisions are checked even when the first fails.
own-checks: $(FINAL_GDS) $(FINAL_NARROW_GDS)
	status=0; \
	flow/own_checks.sh base $(HSU_RESULTS)/base $(HSU_OBJECTS)/base/vars.tcl $(HSU_WORK)/sram/lib build/own_checks/base || status=1; \
	flow/own_checks.sh narrow $(HSU_RESULTS)/narrow $(HSU_OBJECTS)/narrow/vars.tcl $(HSU_WORK)/sram/lib build/own_checks/narrow || status=1; \
	exit $$status

# both revisions placed side by side from the one scan-inserted netlist
layouts: $(HSU_SCAN_V)
	$(MAKE) -j2 place place-narrow

# continuous integration
# Each step runs in its own make, prints its start, end and elapsed time,
# and adds a line to build/ci_steps.txt for the summary at the end.
CI_FUNCTION := signoff-function model-test fourstate-bad sram-clock sram-clock-bad status-reset-bad
CI_LAYOUT   := synth scan place place-narrow early early-narrow check-floorplan compare-pins-selftest \
               fourstate scan-sim scan-sim-bad
CI_STEPS    := $(addprefix ci-step-,$(CI_LAYOUT) $(CI_FUNCTION))
.PHONY: $(CI_STEPS)

# Run the steps that the layout does not wait for at a lower priority, so
# that on a shared machine the placements get the cores first.
CI_NICE := $(CI_FUNCTION) fourstate scan-sim scan-sim-bad

# order of the layout steps
ci-step-scan ci-step-fourstate: ci-step-synth
ci-step-place ci-step-place-narrow ci-step-scan-sim ci-step-scan-sim-bad: ci-step-scan
ci-step-early: ci-step-place
ci-step-early-narrow: ci-step-place-narrow
ci-step-compare-pins-selftest: ci-step-place ci-step-place-narrow
ci-step-check-floorplan: ci-step-place ci-step-place-narrow

$(CI_STEPS): ci-step-%:
	@mkdir -p build; start=$$(date +%s); echo "ci: $* started at $$(date +%T)"; \
	$(if $(filter $*,$(CI_NICE)),nice -n 10) $(MAKE) $* && result=passed || result=failed; \
	elapsed=$$(( $$(date +%s) - start )); \
	took=$$(printf '%d min %02d s' $$((elapsed / 60)) $$((elapsed % 60))); \
	echo "ci: $* $$result at $$(date +%T) after $$took"; \
	printf '%s  %s  %11s  %-16s  %s\n' "$$(date -d @$$start +%T)" "$$(date +%T)" "$$took" $* $$result \
	  >> build/ci_steps.txt; \
	test $$result = passed

ci-function: $(addprefix ci-step-,$(CI_FUNCTION))

ci-layout: $(addprefix ci-step-,$(CI_LAYOUT))

# Keep going after a failed step, so that one run reports every failing check.
ci:
	@mkdir -p build; rm -f build/ci_steps.txt; start=$$(date +%s); \
	$(MAKE) -j8 --keep-going --output-sync=line ci-layout ci-function && result=passed || result=failed; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "ci: steps (start, end, elapsed, step, result)"; \
	sort build/ci_steps.txt; \
	printf 'ci: make ci %s after %d min %02d s\n' $$result $$((elapsed / 60)) $$((elapsed % 60)); \
	test $$result = passed
