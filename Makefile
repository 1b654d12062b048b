# Layout flow of oboe_gmp

include tools/tools.mk

TOP := oboe_gmp
BUILD := build/flow
THREADS := 4

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_PARAMETERS ?=

# Kit views; the SRAMs get run-time copies (below)
KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CELL_LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LEFS := $(SRAMS:%=$(BUILD)/views/%.lef)
SRAM_LIBS := $(SRAMS:%=$(BUILD)/views/%_TT_1p8V_25C.lib)
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

FUNC_SDC := constraints/func.sdc
PLACE_DENSITY := 0.5

export RTL_PARAMETERS TOP THREADS PLATFORM_DIR TECH_LEF CELL_LEF CELL_LIB_SLOW SRAM_LEFS SRAM_LIBS DONT_USE_CELLS FUNC_SDC PLACE_DENSITY

# Stages after placement: both corners, the extraction rules that sign-off uses, and the views of the final layout
CELL_LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
CELL_LIB_TYPICAL := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RC_RULES_MAX := $(RC_RULES).max.calibre
RC_RULES_NOM := $(RC_RULES).nom.calibre
RC_RULES_MIN := $(RC_RULES).min.calibre
SHIFT_SDC := constraints/shift.sdc
CAPTURE_SDC := constraints/capture.sdc
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(SRAMS:%=$(KIT)/sky130_sram_macros/gds/%.gds)
LAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
FINAL := $(BUILD)/final
HANDOFF := $(BUILD)/handoff

export CELL_LIB_FAST CELL_LIB_TYPICAL RC_RULES_MAX RC_RULES_NOM RC_RULES_MIN SHIFT_SDC

# Settings that release 2.0 changes (gated.mk); these defaults are release 1.x's. The supply nets are named
# by the power grid and the hand-off. Clock gates with at most LEAF_GATE_SINKS clock pins behind them are
# sinks of the clock trees where they stand; larger ones get a copy at each tap region with a tree of
# its own. CLOCK_GATE_REGROUP=1 gives the gates of a bank compact groups of its flops after global
# placement (flow/gate_regroup.tcl). PIN_DEF names a DEF whose signal pins the floorplan copies.
SUPPLY_POWER ?= VDD
SUPPLY_GROUND ?= VSS
LEAF_GATE_SINKS ?= 0
CLOCK_GATE_REGROUP ?= 0
GATE_FLOPS ?= 10
GATE_SPAN ?= 60
PIN_DEF ?=
export SUPPLY_POWER SUPPLY_GROUND LEAF_GATE_SINKS CLOCK_GATE_REGROUP GATE_FLOPS GATE_SPAN PIN_DEF

# Scan hooks, sourced by the floorplan and placement stages when they exist
SCAN_SWAP := $(wildcard flow/scan_swap.tcl)
SCAN_STITCH := $(wildcard flow/scan_stitch.tcl)
export SCAN_CHAIN_REPORT := $(BUILD)/scan_chains.txt

SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SRAM_LIBS) $(SRAM_LEFS)
ifneq ($(CLOCK_GATE),)
SYNTH_INPUTS := $(GATED_SOURCE) scripts/gate_netlist $(SRAM_LIBS) $(SRAM_LEFS)
endif
FLOORPLAN_INPUTS := $(BUILD)/synth/$(TOP).v flow/load.tcl flow/floorplan.tcl $(FUNC_SDC) $(SCAN_SWAP) $(PIN_DEF)
PDN_INPUTS := $(BUILD)/floorplan/$(TOP).odb flow/load.tcl flow/pdn.tcl $(FUNC_SDC)
PLACE_INPUTS := $(BUILD)/pdn/$(TOP).odb flow/load.tcl flow/place.tcl flow/gate_regroup.tcl $(FUNC_SDC) $(SCAN_STITCH)
REPORT_INPUTS := $(BUILD)/place/$(TOP).odb flow/load.tcl flow/report.tcl $(FUNC_SDC)
PICTURE_INPUTS := $(BUILD)/place/$(TOP).def flow/picture.tcl
CTS_INPUTS := $(BUILD)/place/$(TOP).odb flow/load_scenes.tcl flow/metrics.tcl flow/cts.tcl flow/clock_trunk.tcl \
	flow/clock_balance.tcl $(FUNC_SDC) $(SHIFT_SDC)
ROUTE_INPUTS := $(BUILD)/cts/$(TOP).odb flow/load_scenes.tcl flow/metrics.tcl flow/extraction.tcl flow/route.tcl $(FUNC_SDC) \
	$(SHIFT_SDC)
ECO_INPUTS := $(BUILD)/route/$(TOP).odb flow/load_scenes.tcl flow/metrics.tcl flow/extraction.tcl flow/eco.tcl flow/clock_balance.tcl \
	flow/handoff_spef.tcl tools/handoff.mk $(FUNC_SDC) \
	$(SHIFT_SDC)
RECOVERY_INPUTS := $(BUILD)/eco/$(TOP).odb flow/load_scenes.tcl flow/metrics.tcl flow/extraction.tcl flow/recovery.tcl \
	$(FUNC_SDC) $(SHIFT_SDC)
GDS_INPUTS := $(FINAL)/$(TOP).def flow/gds.py $(SRAM_LEFS)
HANDOFF_INPUTS := $(BUILD)/recovery/$(TOP).odb flow/handoff.tcl $(FUNC_SDC) $(SHIFT_SDC)
FINAL_PICTURE_INPUTS := $(FINAL)/$(TOP).def flow/final_picture.tcl

# Settings that reach a stage by the environment count as its inputs too
SETTINGS := $(TOP) $(PLATFORM_DIR) $(CELL_LIB_SLOW) $(DONT_USE_CELLS)
SETTINGS_synth := $(SETTINGS) $(RTL_PARAMETERS)
ifneq ($(CLOCK_GATE),)
SETTINGS_synth := $(SETTINGS) $(CLOCK_GATE) $(CLOCK_GATE_BITS) $(subst ',,$(CLOCK_GATE_EXCEPT))
endif
SETTINGS_pdn := $(SETTINGS) $(SUPPLY_POWER) $(SUPPLY_GROUND)
SETTINGS_place := $(SETTINGS) $(PLACE_DENSITY)
ifneq ($(CLOCK_GATE),)
SETTINGS_place := $(SETTINGS) $(PLACE_DENSITY) $(CLOCK_GATE_REGROUP) $(GATE_FLOPS) $(GATE_SPAN)
endif
SETTINGS_cts := $(SETTINGS) $(CELL_LIB_FAST) $(RC_RULES_MAX) $(LEAF_GATE_SINKS)
SETTINGS_route := $(SETTINGS) $(CELL_LIB_FAST) $(RC_RULES_MAX) $(RC_RULES_MIN)
SETTINGS_eco := $(SETTINGS_route) $(CELL_LIB_TYPICAL) $(RC_RULES_NOM)

# Recovery guards, derived in runs/recovery.rst. A cell goes one size down when every path through it
# has RECOVERY_PICK of setup slack at the slow corner, and it keeps RECOVERY_SETUP_GUARD there, with
# every pin on its nets clear of the paths within that much of each scene's worst setup and
# RECOVERY_HOLD_WINDOW of its worst hold, and at least RECOVERY_HOLD_GUARD of hold slack in every
# scene. Slew stays under RECOVERY_SLEW_LIMIT (ns) and the load under RECOVERY_CAP_SHARE of the cell's
# limit. A cell that drives more than RECOVERY_LONG_WIRE (pF) of wire keeps its size, and a size is
# taken only if it is RECOVERY_MIN_SITES sites narrower.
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
SETTINGS_recovery = $(SETTINGS_eco) $(RECOVERY_SETTINGS)
SETTINGS_gds := $(LAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS) $(SRAM_GDS)
SETTINGS_handoff := $(SETTINGS) $(CELL_LIB_TYPICAL) $(CELL_LIB_FAST) $(RC_RULES_MAX) $(RC_RULES_NOM) $(RC_RULES_MIN) \
	$(SUPPLY_POWER) $(SUPPLY_GROUND)

# Stages, each reading the database that the one before saved:
#   synth      netlist at the mission clock
#   floorplan  die, macros, pins and channel blockages, then the scan flop swap (flow/scan_swap.tcl)
#   pdn        taps and power grid
#   place      global placement, then scan stitching (flow/scan_stitch.tcl), repair and legalization
#   report     setup by clock group and utilization, and a picture of the placement
#   cts        port buffers, clock muxes to their ports, clock trees, scan_clk branches, repair in
#              both modes at both corners
#   route      global route, antennas, repair, detailed route, electrical repair, fill
#   eco        rounds of electrical repair on extracted wires until none is over a limit
#   recovery   cells with spare slack one size down in place, their nets routed again; final DEF and netlist
#   gds        final DEF streamed with the cells' and SRAMs' layouts
#   handoff    GDS, LEF, netlist, SDC of each mode, and Liberty and SPEF for each corner
#   clocks     insertion delay and skew of every clock, every mode, every corner
.PHONY: all flow synth floorplan pdn place report picture cts route eco recovery gds handoff clocks final-picture signoff four-state residence-margin sfd-latency \
	bench-seeds bench-cases capture-crossings \
	versions clean FORCE
.DELETE_ON_ERROR:

# make flow, handoff, handoff-check, clocks, capture-crossings and the pictures serve the shipped design,
# the gated layout (gated.mk), whose stages are this file's run with its settings. At the top, gated.mk
# hands these targets to that run, so their rules here stand only inside it.
.PHONY: handoff handoff-check clocks capture-crossings final-picture layout-picture
all: flow
synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
report: $(BUILD)/report/timing.rpt
picture: $(BUILD)/place.png
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
recovery: $(BUILD)/recovery/$(TOP).odb
gds: $(FINAL)/$(TOP).gds
ifneq ($(CLOCK_GATE),)
handoff: $(HANDOFF)/$(TOP).gds
clocks: $(BUILD)/clocks/clock_report.txt
final-picture: $(BUILD)/final.png
endif

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/report \
		$(BUILD)/place.png $(BUILD)/*.sum $(BUILD)/scan_chains.* $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/recovery \
		$(FINAL) $(HANDOFF) $(BUILD)/clocks $(BUILD)/final.png $(BUILD)/gds $(BUILD)/signoff \
		$(BUILD)/model.sdc $(BUILD)/handoff_* $(BUILD)/final-picture $(BUILD)/scan_flush $(BUILD)/layout.png

# A stage runs again only when the content of its inputs changes. Its .sum file holds their hashes
# and is rewritten only when they differ, so make's dates follow content.
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(or $(SETTINGS_$*),$(SETTINGS))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.sum: $(SYNTH_INPUTS) tools/tools.mk
$(BUILD)/floorplan.sum: $(FLOORPLAN_INPUTS) tools/tools.mk
$(BUILD)/pdn.sum: $(PDN_INPUTS) tools/tools.mk
$(BUILD)/place.sum: $(PLACE_INPUTS) tools/tools.mk
$(BUILD)/report.sum: $(REPORT_INPUTS) tools/tools.mk
$(BUILD)/picture.sum: $(PICTURE_INPUTS) tools/tools.mk
$(BUILD)/cts.sum: $(CTS_INPUTS) tools/tools.mk
$(BUILD)/route.sum: $(ROUTE_INPUTS) tools/tools.mk
$(BUILD)/eco.sum: $(ECO_INPUTS) tools/tools.mk
$(BUILD)/recovery.sum: $(RECOVERY_INPUTS) tools/tools.mk
$(BUILD)/gds.sum: $(GDS_INPUTS) tools/tools.mk
$(BUILD)/handoff.sum: $(HANDOFF_INPUTS) tools/tools.mk
$(BUILD)/final-picture.sum: $(FINAL_PICTURE_INPUTS) tools/tools.mk

# $(call stage,NAME,COMMAND) runs a stage with its log and wall time in its folder
define stage
	@mkdir -p $(BUILD)/$(1)
	@echo "$(1): $(BUILD)/$(1)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(BUILD)/$(1)/$(1).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1)/time.txt
endef

# SRAM views: antenna gate area on every input pin (the kit's LEF has none), and no 0.04 ns slew limit,
# which no cell meets and which stops repair
$(BUILD)/views/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(BUILD)/views/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

ifeq ($(CLOCK_GATE),)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.sum
	$(call stage,synth,$(SYNTH_RUN) $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES))
	@cat $(BUILD)/synth/summary.rpt
else
# Release 2.0: release 1.3's patched synthesis with clock gates on its enable banks (gated.mk)
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.sum
	$(call stage,synth,scripts/gate_netlist $(GATED_SOURCE) --out $@ --banks $(BUILD)/synth/banks.tsv \
		--gate-cell $(CLOCK_GATE) --test-enable scan_en --least $(word 1,$(subst :, ,$(CLOCK_GATE_BITS))) \
		--most $(word 2,$(subst :, ,$(CLOCK_GATE_BITS))) --except $(CLOCK_GATE_EXCEPT))
	@cat $(BUILD)/synth/synth.log
endif

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan.sum
	$(call stage,floorplan,FLOW_INPUT=$(BUILD)/synth/$(TOP).v FLOW_OUTPUT=$(BUILD)/floorplan/$(TOP) \
		$(PNR_RUN) flow/floorplan.tcl)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn.sum
	$(call stage,pdn,FLOW_INPUT=$(BUILD)/floorplan/$(TOP).odb FLOW_OUTPUT=$(BUILD)/pdn/$(TOP) \
		$(PNR_RUN) flow/pdn.tcl)

$(BUILD)/place/$(TOP).odb: $(BUILD)/place.sum
	$(call stage,place,FLOW_INPUT=$(BUILD)/pdn/$(TOP).odb FLOW_OUTPUT=$(BUILD)/place/$(TOP) \
		$(PNR_RUN) flow/place.tcl)

$(BUILD)/place/$(TOP).def: $(BUILD)/place/$(TOP).odb

$(BUILD)/report/timing.rpt: $(BUILD)/report.sum
	$(call stage,report,FLOW_INPUT=$(BUILD)/place/$(TOP).odb FLOW_OUTPUT=$(BUILD)/report/timing \
		$(PNR_RUN) flow/report.tcl)
	@cat $@

$(BUILD)/place.png: $(BUILD)/picture.sum
	$(call stage,picture,FLOW_INPUT=$(BUILD)/place/$(TOP).def FLOW_OUTPUT=$@ $(VIEWER_RUN) flow/picture.tcl)

# Enable screen of the clock gates at placement (release 2.0): every gate's enable needs its gate's
# lead on the registers, GATE_LEAD at the slow corner, on top of its setup slack with ideal clocks
GATE_LEAD := 0.85
$(BUILD)/screen.sum: $(BUILD)/place/$(TOP).odb flow/load.tcl flow/gate_screen.tcl $(FUNC_SDC) tools/tools.mk
SETTINGS_screen := $(SETTINGS) $(GATE_LEAD)

$(BUILD)/screen/gates.txt: $(BUILD)/screen.sum
	$(call stage,screen,GATE_LEAD=$(GATE_LEAD) FLOW_INPUT=$(BUILD)/place/$(TOP).odb FLOW_OUTPUT=$@ \
		$(PNR_RUN) flow/gate_screen.tcl)
	@grep '^gate screen' $(BUILD)/screen/screen.log

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts.sum
	$(call stage,cts,FLOW_INPUT=$(BUILD)/place/$(TOP).odb FLOW_OUTPUT=$(BUILD)/cts/$(TOP) $(PNR_RUN) flow/cts.tcl)
	@cat $(BUILD)/cts/$(TOP).metrics

$(BUILD)/route/$(TOP).odb: $(BUILD)/route.sum
	$(call stage,route,FLOW_INPUT=$(BUILD)/cts/$(TOP).odb FLOW_OUTPUT=$(BUILD)/route/$(TOP) $(PNR_RUN) flow/route.tcl)
	@cat $(BUILD)/route/$(TOP).metrics

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco.sum
	$(call stage,eco,FLOW_INPUT=$(BUILD)/route/$(TOP).odb FLOW_OUTPUT=$(BUILD)/eco/$(TOP) \
		SIGNOFF_EXTRACT="$(HANDOFF_RUN) flow/handoff_spef.tcl" $(PNR_RUN) flow/eco.tcl)
	@grep '^eco:' $(BUILD)/eco/eco.log
	@cat $(BUILD)/eco/$(TOP).metrics

$(BUILD)/eco/$(TOP)_slow.spef $(BUILD)/eco/$(TOP)_fast.spef: $(BUILD)/eco/$(TOP).odb

$(BUILD)/recovery/$(TOP).odb: $(BUILD)/recovery.sum $(BUILD)/eco/$(TOP)_slow.spef $(BUILD)/eco/$(TOP)_fast.spef
	$(call stage,recovery,$(RECOVERY_SETTINGS) FLOW_INPUT=$(BUILD)/eco/$(TOP).odb FLOW_INPUT_SPEF=$(BUILD)/eco/$(TOP) \
		FLOW_OUTPUT=$(BUILD)/recovery/$(TOP) $(PNR_RUN) flow/recovery.tcl)
	@mkdir -p $(FINAL)
	cp $(BUILD)/recovery/$(TOP).def $(BUILD)/recovery/$(TOP).v $(FINAL)/
	@grep '^recovery:' $(BUILD)/recovery/recovery.log | grep -v '^recovery:   '
	@cat $(BUILD)/recovery/$(TOP).metrics

$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v: $(BUILD)/recovery/$(TOP).odb

$(FINAL)/$(TOP).gds: $(BUILD)/gds.sum
	$(call stage,gds,$(GDS_RUN) flow/gds.py $(FINAL)/$(TOP).def $@ --tech $(LAYOUT_TECH) \
		--lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS))

# The shipped layout, with clock gates, in a build folder of its own
include gated.mk

# Hand-off views: each corner's SPEF and Liberty in sessions of their own, so no corner's delays leak into
# another's. The SPEF comes from the extraction that sign-off makes, which finds about 8% less wire
# capacitance than the layout tool's own. The LEF and the netlist with supplies come with the typical corner.
include tools/handoff.mk

HANDOFF_DB := $(BUILD)/recovery/$(TOP).odb
HANDOFF_FINAL := $(FINAL)

HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift capture
LIB_ss_100C_1v60 := $(CELL_LIB_SLOW)
LIB_tt_025C_1v80 := $(CELL_LIB_TYPICAL)
LIB_ff_n40C_1v95 := $(CELL_LIB_FAST)
RULES_ss_100C_1v60 := $(RC_RULES_MAX)
RULES_tt_025C_1v80 := $(RC_RULES_NOM)
RULES_ff_n40C_1v95 := $(RC_RULES_MIN)
SDC_func := $(FUNC_SDC)
SDC_shift := $(SHIFT_SDC)
SDC_capture := $(CAPTURE_SDC)
HANDOFF_SPEF_SLOW := $(HANDOFF)/$(TOP)_ss_100C_1v60.spef
HANDOFF_SDC_INPUTS := $(HANDOFF_DB) flow/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) $(HANDOFF_SPEF_SLOW)
HANDOFF_VIEWS := $(TOP).odb $(TOP).def $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_power.v \
	$(HANDOFF_CORNERS:%=$(TOP)_%.spef) $(HANDOFF_CORNERS:%=$(TOP)_%.lib) $(HANDOFF_MODES:%=$(TOP)_%.sdc)

# The timing models come from func.sdc without its driving cells, whose delay would go into every arc
$(BUILD)/model.sdc: $(FUNC_SDC)
	sed '/^set_driving_cell /d' $< > $@

$(BUILD)/handoff_spef.sum: $(HANDOFF_FINAL)/$(TOP).def flow/handoff_spef.tcl $(SRAM_LEFS) tools/handoff.mk
SETTINGS_handoff_spef := $(TECH_LEF) $(CELL_LEF) $(RC_RULES_MAX) $(RC_RULES_NOM) $(RC_RULES_MIN)

$(HANDOFF)/$(TOP)_%.spef: $(BUILD)/handoff_spef.sum
	@mkdir -p $(HANDOFF)
	$(call stage,handoff_spef_$*,CORNER=$* CORNER_RULES=$(RULES_$*) FLOW_INPUT=$(HANDOFF_FINAL)/$(TOP).def FLOW_OUTPUT=$@ \
		$(HANDOFF_RUN) flow/handoff_spef.tcl)

$(HANDOFF)/$(TOP)_%.lib: $(BUILD)/handoff.sum $(BUILD)/model.sdc $(HANDOFF)/$(TOP)_%.spef
	$(call stage,handoff_$*,CORNER=$* CORNER_LIB=$(LIB_$*) CORNER_SPEF=$(HANDOFF)/$(TOP)_$*.spef \
		MODEL_SDC=$(BUILD)/model.sdc FLOW_INPUT=$(HANDOFF_DB) FLOW_OUTPUT=$(HANDOFF)/$(TOP) \
		$(PNR_RUN) flow/handoff.tcl)

$(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP)_power.v: $(HANDOFF)/$(TOP)_tt_025C_1v80.lib

# Stand-alone SDC of each mode: the port budgets resolved on the routed layout at the slow corner
$(BUILD)/handoff_sdc.sum: $(HANDOFF_SDC_INPUTS) tools/tools.mk

$(HANDOFF)/$(TOP)_%.sdc: $(BUILD)/handoff_sdc.sum
	$(call stage,handoff_sdc_$*,CORNER=ss_100C_1v60 MODE_SDC=$(SDC_$*) CORNER_SPEF=$(HANDOFF_SPEF_SLOW) \
		FLOW_INPUT=$(HANDOFF_DB) FLOW_OUTPUT=$@ $(PNR_RUN) flow/handoff_sdc.tcl)

# The GDS comes last, so that its date stands for the whole set
# The SPEF files are named here too, or make takes them for intermediate files and deletes them.
$(HANDOFF)/$(TOP).gds: $(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_%.lib) $(HANDOFF_MODES:%=$(HANDOFF)/$(TOP)_%.sdc) \
		$(HANDOFF_CORNERS:%=$(HANDOFF)/$(TOP)_%.spef) \
		$(HANDOFF_FINAL)/$(TOP).gds scripts/handoff_manifest
	rm -f $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc
	cp $(HANDOFF_DB) $(HANDOFF_FINAL)/$(TOP).def $(HANDOFF_FINAL)/$(TOP).v $(HANDOFF)/
	cp $(HANDOFF_FINAL)/$(TOP).gds $@
	scripts/handoff_manifest --folder $(HANDOFF) --layout $(HANDOFF_DB) $(HANDOFF_VIEWS) > $(HANDOFF)/MANIFEST
	@cat $(HANDOFF)/MANIFEST

# Read-back of the views in fresh timer sessions, against the newest sign-off run's slack figures, or
# against HANDOFF_FIGURES (a JSON file of stated figures). It reads the views as they stand and builds
# nothing, since a changed stage script would otherwise rebuild the layout first.
HANDOFF_TOLERANCE_PS ?= 50
HANDOFF_FIGURES ?=
# $(call handoff_readback,VIEWS,WORK,SIGNOFF_RUNS) reads back the views in folder VIEWS
handoff_readback = scripts/handoff_readback --handoff $(1) --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEF) \
		--sram-lef $(SRAMS:%=$(KIT)/sky130_sram_macros/lef/%.lef) \
		--sram-lib $(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib) \
		--cell-lib-slow $(CELL_LIB_SLOW) --cell-lib-fast $(CELL_LIB_FAST) $(HANDOFF_FIGURES:%=--figures %) \
		--tolerance-ps $(HANDOFF_TOLERANCE_PS) --timer $(HANDOFF_TOOL) --jobs $(THREADS) --work $(2) \
		--signoff-dir $(3)
ifneq ($(CLOCK_GATE),)
handoff-check: scripts/handoff_readback
	$(call handoff_readback,$(HANDOFF),$(BUILD)/handoff_check,$(BUILD)/signoff)
endif

$(BUILD)/clocks/clock_report.txt: $(HANDOFF)/$(TOP).gds scripts/clock_report
	@mkdir -p $(@D)
	scripts/clock_report --netlist $(HANDOFF_FINAL)/$(TOP).v --spef-dir $(HANDOFF) --work $(@D) --threads $(THREADS) \
		> $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(BUILD)/final.png: $(BUILD)/final-picture.sum
	$(call stage,final-picture,FLOW_INPUT=$(FINAL)/$(TOP).def FLOW_OUTPUT=$@ $(VIEWER_RUN) flow/final_picture.tcl)

# Picture for the README: SRAMs, cell density and the core_clk trunk, drawn from the shipped DEF
PICTURE_RUN = $(GDS_RUN)
ifneq ($(CLOCK_GATE),)
layout-picture: $(BUILD)/layout.png
endif

$(BUILD)/layout.png: $(FINAL)/$(TOP).def flow/layout_picture.py $(SRAM_LEFS)
	$(PICTURE_RUN) flow/layout_picture.py $< $@ --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)

# No control output unknown after reset, in a four-state simulation of the RTL
four-state: design.json
	BUILD_DIR=$(BUILD)/four_state tests/four_state/run

# Every bench run at seeds 1 to 100, eight runs side by side, one thread each, with a pass and
# fail table (build/bench_seeds/summary.txt and table.csv); not part of CI. SEEDS_FIRST and SEEDS_LAST
# choose the range.
SEEDS_FIRST ?= 1
SEEDS_LAST ?= 100
bench-seeds: design.json
	scripts/bench_seeds --design design.json --work $(BUILD)/bench_seeds --first $(SEEDS_FIRST) \
		--last $(SEEDS_LAST) --jobs 8

# The seeds that once failed, each as a named case (tests/cases/bench_seeds.txt); part of CI
bench-cases: design.json
	scripts/bench_seeds --design design.json --work $(BUILD)/bench_cases --cases tests/cases/bench_seeds.txt \
		--jobs 4 --optimize=-O0

# Hold of every path between functional domains in scan capture, with the scan_clk skew across it, at
# every corner on the hand-off SPEF (build/capture/crossings.txt)
ifneq ($(CLOCK_GATE),)
capture-crossings: $(HANDOFF)/$(TOP).gds scripts/capture_crossings
	@mkdir -p $(BUILD)/capture
	scripts/capture_crossings --netlist $(FINAL)/$(TOP).v --spef-dir $(HANDOFF) --work $(BUILD)/capture \
		--threads $(THREADS) > $(BUILD)/capture/crossings.txt || { cat $(BUILD)/capture/crossings.txt; exit 1; }
	@cat $(BUILD)/capture/crossings.txt
endif

# Smallest residence margin and worst read-to-pin time, over the bench's PTP and workload runs
residence-margin: design.json
	BUILD_DIR=$(BUILD)/residence_margin tests/residence_margin/run

# LATENCY of every lane against each SFD's own read to egress time, in every bench run
sfd-latency: design.json
	BUILD_DIR=$(BUILD)/sfd_latency tests/sfd_latency/run

include tools/equivalence.mk
include ci.mk
