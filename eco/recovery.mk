# Area and power recovery of release 1.4 on release 1.3's routed database (the functional ECO of
# eco/sync.mk). Cells with spare slack go one size down where they stand and their nets are routed
# again. The function, the clock tree, the scan chains and every other cell stay as they are.
#   recovery_layout  resizing under the Makefile's guards, incremental routing, antennas, fill and extraction
#   recovery_gds     the recovered layout's GDS
RECOVERY_FINAL := $(BUILD)/recovery_final

# The guards (RECOVERY_SETTINGS) are the main Makefile's, where the gated layout's recovery stage uses
# them too.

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
