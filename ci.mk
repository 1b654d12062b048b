# Landing checks, run by .ci/run as `make ci`, on the shipped design: release 1.4, the area and power
# recovery (eco/recovery.mk) on release 1.3's functional ECO (eco/sync.mk) of release 1.2's layout.
# Function and mutants on the patched copy, the flow at full size through detailed routing, the ECO and
# the recovery, constraints and taps of the placed design, the layout checks that the router's result
# must pass, the recovery's frozen items, equivalence, and the project's own checks, among them that
# the rebuilt netlists and DEFs equal run rel16's. The goals need the
# bench's figures and the layout's together, so make signoff checks them. A miss passes only where
# signoff/pending lists it.
#
# The critical path is the flow to the recovered layout and then the layout checks, whose routing
# check takes about 18 minutes. The GDS and the pictures are left to `make signoff`, since no check
# here reads them, so the layout checks start as soon as the recovered layout is routed.

CI := build/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-cases ci-flow ci-early ci-layout ci-own ci-equivalence

ci: ci-function ci-cases ci-flow ci-early ci-layout ci-own ci-equivalence
	@echo "ci: every check passed or is listed in signoff/pending"

ci-function: $(SYNC_SRC)/design.json
	signoff run signoff/$(TOP)_recovery.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/function

# Bench runs at the seeds that once failed (tests/cases/bench_seeds.txt), on the patched copy
ci-cases: $(SYNC_SRC)/design.json
	scripts/bench_seeds --design $(SYNC_SRC)/design.json --work $(CI)/bench_cases --cases tests/cases/bench_seeds.txt \
		--jobs 4 --optimize=-O0

ci-flow:
	$(MAKE) route recovery-layout

ci-early: ci-flow
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def -j $(SIGNOFF_JOBS) --out $(CI)/early

ci-layout: ci-flow
	signoff run signoff/$(TOP)_recovery.toml \
		--only sdc,constrained,exceptions,macros,grid,placement,routing,slack,electrical,frozen \
		-j $(SIGNOFF_JOBS) --out $(CI)/layout

ci-own: ci-flow
	$(MAKE) release14-check
	scripts/own_pending floorplan -- scripts/check_floorplan $(BUILD)/place/$(TOP).def
	scripts/own_pending floorplan -- scripts/check_floorplan $(RECOVERY_FINAL)/$(TOP).def --chains $(RECOVERY_FINAL)/scan_chains.txt
	scripts/scan_flush --netlist $(RECOVERY_FINAL)/$(TOP).v --chains $(RECOVERY_FINAL)/scan_chains.txt --work $(CI)/scan_flush
	DESIGN=$(SYNC_SRC)/design.json BUILD_DIR=$(CI)/restart_phase tests/restart_phase/run
	DESIGN=$(SYNC_SRC)/design.json BUILD_DIR=$(CI)/four_state tests/four_state/run
	DESIGN=$(SYNC_SRC)/design.json BUILD_DIR=$(CI)/residence_margin tests/residence_margin/run

ci-equivalence: ci-flow
	$(MAKE) equivalence
