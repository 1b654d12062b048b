# Landing checks, run by .ci/run as `make ci`: function and mutants, the flow at full size through
# detailed routing, constraints and taps of the placed design, the layout checks that the router's
# result must pass, equivalence, and the project's own checks. A miss passes only where
# signoff/pending lists it.

CI := build/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-cases ci-flow ci-early ci-layout ci-own ci-equivalence

ci: ci-function ci-cases ci-flow ci-early ci-layout ci-own ci-equivalence
	@echo "ci: every check passed or is listed in signoff/pending"

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/function

# Bench runs at the seeds that once failed (tests/cases/bench_seeds.txt)
ci-cases:
	scripts/bench_seeds --work $(CI)/bench_cases --cases tests/cases/bench_seeds.txt --jobs 4 --optimize=-O0

ci-flow:
	$(MAKE) route gds final-picture

ci-early: ci-flow
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def -j $(SIGNOFF_JOBS) --out $(CI)/early

ci-layout: ci-flow
	signoff run signoff/$(TOP).toml --only sdc,constrained,exceptions,macros,grid,placement,routing,slack,electrical \
		-j $(SIGNOFF_JOBS) --out $(CI)/layout

ci-own: ci-flow
	scripts/own_pending floorplan -- scripts/check_floorplan $(BUILD)/place/$(TOP).def
	scripts/own_pending floorplan -- scripts/check_floorplan $(FINAL)/$(TOP).def
	scripts/scan_flush --netlist $(FINAL)/$(TOP).v --chains $(BUILD)/scan_chains.txt --work $(CI)/scan_flush
	BUILD_DIR=$(CI)/restart_phase tests/restart_phase/run
	BUILD_DIR=$(CI)/four_state tests/four_state/run
	BUILD_DIR=$(CI)/residence_margin tests/residence_margin/run

ci-equivalence: ci-flow
	$(MAKE) equivalence
