# Area and power recovery of release 1.4 on release 1.3's routed database (the functional ECO of
# eco/sync.mk). Cells with spare slack go one size down where they stand and their nets are routed
# again. The function, the clock tree, the scan chains and every other cell stay as they are.
#   recovery_layout  resizing under the guards below, incremental routing, antennas, fill and extraction
#   recovery_gds     the recovered layout's GDS
RECOVERY_FINAL := $(BUILD)/recovery_final

# Guards, derived in runs/recovery.rst. A cell is taken when every path through it has RECOVERY_PICK of
# setup slack at the slow corner, and it keeps RECOVERY_SETUP_GUARD there, with every pin on its nets
# clear of the paths within that much of each scene's worst setup and RECOVERY_HOLD_WINDOW of its
# worst hold, and at least RECOVERY_HOLD_GUARD of hold slack in every scene. Slew stays under
# RECOVERY_SLEW_LIMIT (ns) and the load under RECOVERY_CAP_SHARE of the cell's limit. A cell that
# drives more than RECOVERY_LONG_WIRE (pF) of wire keeps its size, since a detour of the rerouted net
# can nearly double that. A size is taken only if it is RECOVERY_MIN_SITES sites narrower, so that
# each rerouted net buys some area.
RECOVERY_PICK := 0.8
RECOVERY_SETUP_GUARD := 0.4
RECOVERY_HOLD_GUARD := 0.2
RECOVERY_HOLD_WINDOW := 0.12
RECOVERY_MIN_SITES := 2
RECOVERY_LONG_WIRE := 0.1
RECOVERY_SLEW_LIMIT := 0.8
RECOVERY_CAP_SHARE := 0.9
RECOVERY_ROUNDS := 4
RECOVERY_SETTINGS = RECOVERY_SETUP_PICK=$(RECOVERY_PICK) RECOVERY_SETUP_GUARD=$(RECOVERY_SETUP_GUARD) \
	RECOVERY_HOLD_GUARD=$(RECOVERY_HOLD_GUARD) RECOVERY_HOLD_WINDOW=$(RECOVERY_HOLD_WINDOW) \
	RECOVERY_SLEW_LIMIT=$(RECOVERY_SLEW_LIMIT) RECOVERY_CAP_SHARE=$(RECOVERY_CAP_SHARE) RECOVERY_ROUNDS=$(RECOVERY_ROUNDS) \
	RECOVERY_MIN_SITES=$(RECOVERY_MIN_SITES) RECOVERY_LONG_WIRE=$(RECOVERY_LONG_WIRE)

.PHONY: recovery-layout recovery-gds recovery
recovery-layout: $(BUILD)/recovery_layout/$(TOP).odb
recovery-gds: $(RECOVERY_FINAL)/$(TOP).gds
recovery: recovery-gds

$(BUILD)/recovery_layout.sum: $(BUILD)/sync_layout/$(TOP).odb $(BUILD)/sync_layout/$(TOP)_slow.spef \
	$(BUILD)/sync_layout/$(TOP)_fast.spef flow/load_scenes.tcl flow/metrics.tcl flow/extraction.tcl flow/recovery.tcl \
	$(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk
$(BUILD)/recovery_gds.sum: $(RECOVERY_FINAL)/$(TOP).def flow/gds.py $(SRAM_LEFS)
SETTINGS_recovery_layout = $(SETTINGS_eco) $(RECOVERY_SETTINGS)
SETTINGS_recovery_gds := $(SETTINGS_gds)

$(BUILD)/sync_layout/$(TOP)_slow.spef $(BUILD)/sync_layout/$(TOP)_fast.spef: $(BUILD)/sync_layout/$(TOP).odb

$(BUILD)/recovery_layout/$(TOP).odb: $(BUILD)/recovery_layout.sum
	$(call stage,recovery_layout,$(RECOVERY_SETTINGS) FLOW_INPUT=$(BUILD)/sync_layout/$(TOP).odb \
		FLOW_INPUT_SPEF=$(BUILD)/sync_layout/$(TOP) FLOW_OUTPUT=$(BUILD)/recovery_layout/$(TOP) \
		$(PNR_RUN) flow/recovery.tcl)
	@mkdir -p $(RECOVERY_FINAL)
	cp $(BUILD)/recovery_layout/$(TOP).def $(BUILD)/recovery_layout/$(TOP).v $(SYNC_FINAL)/scan_chains.txt \
		$(SYNC_FINAL)/scan_chains.order $(RECOVERY_FINAL)/
	@grep '^recovery:' $(BUILD)/recovery_layout/recovery_layout.log | grep -v '^recovery:   '
	@cat $(BUILD)/recovery_layout/$(TOP).metrics

$(RECOVERY_FINAL)/$(TOP).def $(RECOVERY_FINAL)/$(TOP).v: $(BUILD)/recovery_layout/$(TOP).odb

$(RECOVERY_FINAL)/$(TOP).gds: $(BUILD)/recovery_gds.sum
	$(call stage,recovery_gds,$(GDS_RUN) flow/gds.py $(RECOVERY_FINAL)/$(TOP).def $@ --tech $(LAYOUT_TECH) \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS))
