# Functional ECO of release 1.3 on release 1.2's routed database: code-group synchronization of every
# lane. The patch in eco/sync.patch goes onto a copy of the RTL, testbench and model under the build
# folder, so rtl/, tb/ and model/ stay release 1.2's, and make still rebuilds release 1.2's layout.
#   sync_src      the patched copy (build/sync/src), which the ECO's sign-off reads as its design
#   sync_synth    synthesis of the patched RTL at the mission clock
#   sync_plan     netlist edits: new registers with their cones, and the lane reset split (eco/sync.toml)
#   sync_layout   the edits on the release database, new cells placed with every old cell locked,
#                 incremental routing, repair on new and touched nets, final DEF and netlist
#   sync_gds      the ECO's GDS
SYNC_PATCH := eco/sync.patch
SYNC_SRC := build/sync/src
SYNC_FINAL := $(BUILD)/sync_final
SYNC_SOURCES := $(wildcard rtl/*.sv rtl/lib/*.sv tb/*.sv tb/models/*.sv model/*) design.json

.PHONY: sync-src sync-synth sync-plan sync-layout sync-gds sync
sync-src: $(SYNC_SRC)/design.json
sync-synth: $(BUILD)/sync_synth/$(TOP).v
sync-plan: $(BUILD)/sync_plan/edits.tcl
sync-layout: $(BUILD)/sync_layout/$(TOP).odb
sync-gds: $(SYNC_FINAL)/$(TOP).gds
sync: sync-gds

$(BUILD)/sync_src.sum: $(SYNC_PATCH) $(SYNC_SOURCES) scripts/eco_copy
$(BUILD)/sync_synth.sum: $(SYNC_PATCH) $(SYNC_SOURCES) $(FUNC_SDC) tools/synth.tcl $(SRAM_LIBS) $(SRAM_LEFS) tools/tools.mk
$(BUILD)/sync_plan.sum: eco/sync.toml scripts/eco_netlist $(FINAL)/$(TOP).v $(FINAL)/$(TOP).def \
	$(BUILD)/sync_synth/$(TOP).v $(BUILD)/scan_chains.order
$(BUILD)/sync_layout.sum: $(BUILD)/eco/$(TOP).odb $(BUILD)/sync_plan/edits.tcl flow/load_scenes.tcl flow/metrics.tcl \
	flow/extraction.tcl flow/functional_eco.tcl $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk
$(BUILD)/sync_gds.sum: $(SYNC_FINAL)/$(TOP).def flow/gds.py $(SRAM_LEFS)
SETTINGS_sync_synth := $(SETTINGS_synth)
SETTINGS_sync_layout := $(SETTINGS_eco)
SETTINGS_sync_gds := $(SETTINGS_gds)

# The scan stitching writes the chain order during placement
$(BUILD)/scan_chains.order: $(BUILD)/place/$(TOP).odb ;

$(SYNC_SRC)/design.json: $(BUILD)/sync_src.sum
	scripts/eco_copy --patch $(SYNC_PATCH) --out $(SYNC_SRC)

$(BUILD)/sync_synth/$(TOP).v: $(BUILD)/sync_synth.sum $(SYNC_SRC)/design.json
	$(call stage,sync_synth,$(SYNTH_RUN) $(BUILD)/sync_synth $(FUNC_SDC) \
		$$(python3 -c 'import json; print(" ".join(json.load(open("$(SYNC_SRC)/design.json"))["files"]))'))
	@cat $(BUILD)/sync_synth/summary.rpt

$(BUILD)/sync_plan/edits.tcl: $(BUILD)/sync_plan.sum
	$(call stage,sync_plan,scripts/eco_netlist --config eco/sync.toml --routed $(FINAL)/$(TOP).v \
		--def $(FINAL)/$(TOP).def --patched $(BUILD)/sync_synth/$(TOP).v --chains $(BUILD)/scan_chains.order \
		--out $(BUILD)/sync_plan)
	@cat $(BUILD)/sync_plan/sync_plan.log

$(BUILD)/sync_layout/$(TOP).odb: $(BUILD)/sync_layout.sum
	$(call stage,sync_layout,ECO_EDITS=$(BUILD)/sync_plan/edits.tcl FLOW_INPUT=$(BUILD)/eco/$(TOP).odb \
		FLOW_OUTPUT=$(BUILD)/sync_layout/$(TOP) $(PNR_RUN) flow/functional_eco.tcl)
	@mkdir -p $(SYNC_FINAL)
	cp $(BUILD)/sync_layout/$(TOP).def $(BUILD)/sync_layout/$(TOP).v $(BUILD)/sync_plan/scan_chains.txt \
		$(BUILD)/sync_plan/scan_chains.order $(SYNC_FINAL)/
	@grep '^eco:' $(BUILD)/sync_layout/sync_layout.log
	@cat $(BUILD)/sync_layout/$(TOP).metrics

$(SYNC_FINAL)/$(TOP).def $(SYNC_FINAL)/$(TOP).v: $(BUILD)/sync_layout/$(TOP).odb

$(SYNC_FINAL)/$(TOP).gds: $(BUILD)/sync_gds.sum
	$(call stage,sync_gds,$(GDS_RUN) flow/gds.py $(SYNC_FINAL)/$(TOP).def $@ --tech $(LAYOUT_TECH) \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS))
