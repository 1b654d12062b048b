# Landing checks, run by .ci/run as `make ci`, on the shipped design: release 2.0, the gated base layout
# (gated.mk). Function and mutants on the patched copy, the 2.0 flow at full size through detailed
# routing and its ECO stage, constraints and taps of the placed design, the layout checks that the
# router's result must pass, the frozen items against release 1.4's final DEF, equivalence of both
# releases' netlists, and the project's own checks, among them that release 1.4's rebuilt netlists and
# DEFs equal run rel16's and that the committed pin file equals release 1.4's pins. The goals need the
# bench's figures and the layout's together, so make signoff checks them. A miss passes only where
# signoff/pending lists it.
#
# Release 1.4's chain and the 2.0 flow build side by side: the 2.0 floorplan reads its pins from the
# committed constraints/pins.def, so it needs only the patched synthesis. The critical path is the 2.0
# flow to its routed layout and then the layout checks, whose routing check takes about 18 minutes;
# release 1.4's chain to its recovered layout runs beside them. The GDS, the hand-off and the pictures
# are left to `make signoff`, since no check here reads them.

CI := build/ci
SIGNOFF_JOBS ?= 8
GATED_TOML := signoff/$(TOP)_gated.toml

.PHONY: ci ci-function ci-cases ci-flow ci-release14 ci-early ci-layout ci-frozen ci-own ci-equivalence

# Listed so that make -j3 starts the critical path first
ci: ci-flow ci-layout ci-function ci-cases ci-release14 ci-early ci-frozen ci-own ci-equivalence
	@echo "ci: every check passed or is listed in signoff/pending"

ci-function: $(SYNC_SRC)/design.json
	signoff run $(GATED_TOML) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/function

# Bench runs at the seeds that once failed (tests/cases/bench_seeds.txt), on the patched copy
ci-cases: $(SYNC_SRC)/design.json
	scripts/bench_seeds --design $(SYNC_SRC)/design.json --work $(CI)/bench_cases --cases tests/cases/bench_seeds.txt \
		--jobs 4 --optimize=-O0

# The 2.0 layout through its ECO stage, and release 1.4's chain through its recovery
ci-flow: $(BUILD)/sync_synth/$(TOP).v
	$(MAKE) --no-print-directory $(GATED_SETTINGS) screen eco

ci-release14: $(BUILD)/sync_synth/$(TOP).v
	$(MAKE) recovery-layout

ci-early: ci-flow
	signoff run $(GATED_TOML) --early $(GATED_BUILD)/place/$(TOP).def -j $(SIGNOFF_JOBS) --out $(CI)/early

ci-layout: ci-flow
	signoff run $(GATED_TOML) --only sdc,constrained,exceptions,macros,grid,placement,routing,slack,electrical \
		-j $(SIGNOFF_JOBS) --out $(CI)/layout

ci-frozen: ci-flow ci-release14
	signoff run $(GATED_TOML) --only frozen -j $(SIGNOFF_JOBS) --out $(CI)/frozen

ci-own: ci-flow ci-release14
	$(MAKE) release14-check
	scripts/own_pending floorplan -- scripts/check_floorplan $(GATED_BUILD)/place/$(TOP).def --chains $(GATED_BUILD)/scan_chains.txt
	scripts/own_pending floorplan -- scripts/check_floorplan $(GATED_FINAL)/$(TOP).def --chains $(GATED_BUILD)/scan_chains.txt
	scripts/scan_flush --netlist $(GATED_FINAL)/$(TOP).v --chains $(GATED_BUILD)/scan_chains.txt --work $(CI)/scan_flush
	DESIGN=$(SYNC_SRC)/design.json BUILD_DIR=$(CI)/restart_phase tests/restart_phase/run
	DESIGN=$(SYNC_SRC)/design.json BUILD_DIR=$(CI)/four_state tests/four_state/run
	DESIGN=$(SYNC_SRC)/design.json BUILD_DIR=$(CI)/residence_margin tests/residence_margin/run

ci-equivalence: ci-flow ci-release14
	$(MAKE) equivalence equivalence-gated
