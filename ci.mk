# Landing checks, run by .ci/run as `make ci`, on the shipped design (gated.mk): function and mutants,
# the layout at full size through detailed routing and its ECO and recovery stages, constraints and taps of the
# placed design, the layout checks that the router's result must pass, the pins against the committed
# pin files, equivalence of the netlists with the RTL, and the project's own checks. The goals need
# the bench's figures and the layout's together, so make signoff checks them. A miss passes only where
# signoff/pending lists it.
#
# The critical path is the flow to its routed layout and then the layout checks, whose routing check
# takes about 18 minutes. The GDS, the hand-off and the pictures are left to `make signoff`, since no
# check here reads them.

CI := build/ci
SIGNOFF_JOBS ?= 8
GATED_TOML := signoff/$(TOP)_gated.toml

.PHONY: ci ci-function ci-cases ci-flow ci-early ci-layout ci-own ci-equivalence

# Listed so that make -j3 starts the critical path first
ci: ci-flow ci-layout ci-function ci-cases ci-early ci-own ci-equivalence
	@echo "ci: every check passed or is listed in signoff/pending"

ci-function:
	signoff run $(GATED_TOML) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/function

# Bench runs at the seeds that once failed (tests/cases/bench_seeds.txt)
ci-cases:
	scripts/bench_seeds --design design.json --work $(CI)/bench_cases --cases tests/cases/bench_seeds.txt \
		--jobs 4 --optimize=-O0

# The layout through its ECO and recovery stages
ci-flow: $(BUILD)/synth/$(TOP).v
	$(MAKE) --no-print-directory $(GATED_SETTINGS) screen recovery

ci-early: ci-flow
	signoff run $(GATED_TOML) --early $(GATED_BUILD)/place/$(TOP).def -j $(SIGNOFF_JOBS) --out $(CI)/early

ci-layout: ci-flow
	signoff run $(GATED_TOML) --only sdc,constrained,exceptions,macros,grid,placement,routing,slack,electrical \
		-j $(SIGNOFF_JOBS) --out $(CI)/layout

ci-own: ci-flow
	scripts/own_pending floorplan -- scripts/check_floorplan $(GATED_BUILD)/place/$(TOP).def --chains $(GATED_BUILD)/scan_chains.txt
	scripts/own_pending floorplan -- scripts/check_floorplan $(GATED_FINAL)/$(TOP).def --chains $(GATED_BUILD)/scan_chains.txt
	$(PIN_CHECKS)
	scripts/scan_flush --netlist $(GATED_FINAL)/$(TOP).v --chains $(GATED_BUILD)/scan_chains.txt --work $(CI)/scan_flush
	BUILD_DIR=$(CI)/restart_phase tests/restart_phase/run
	BUILD_DIR=$(CI)/four_state tests/four_state/run
	BUILD_DIR=$(CI)/residence_margin tests/residence_margin/run
	BUILD_DIR=$(CI)/sfd_latency tests/sfd_latency/run

ci-equivalence: ci-flow
	$(MAKE) equivalence
