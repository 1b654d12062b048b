# Layout flow of oboe_gmp, up to placement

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

# Scan hooks, sourced by the floorplan and placement stages when they exist
SCAN_SWAP := $(wildcard flow/scan_swap.tcl)
SCAN_STITCH := $(wildcard flow/scan_stitch.tcl)
export SCAN_CHAIN_REPORT := $(BUILD)/scan_chains.txt

SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SRAM_LIBS) $(SRAM_LEFS)
FLOORPLAN_INPUTS := $(BUILD)/synth/$(TOP).v flow/load.tcl flow/floorplan.tcl $(FUNC_SDC) $(SCAN_SWAP)
PDN_INPUTS := $(BUILD)/floorplan/$(TOP).odb flow/load.tcl flow/pdn.tcl $(FUNC_SDC)
PLACE_INPUTS := $(BUILD)/pdn/$(TOP).odb flow/load.tcl flow/place.tcl $(FUNC_SDC) $(SCAN_STITCH)
REPORT_INPUTS := $(BUILD)/place/$(TOP).odb flow/load.tcl flow/report.tcl $(FUNC_SDC)
PICTURE_INPUTS := $(BUILD)/place/$(TOP).def flow/picture.tcl

# Settings that reach a stage by the environment count as its inputs too
SETTINGS := $(TOP) $(PLATFORM_DIR) $(CELL_LIB_SLOW) $(DONT_USE_CELLS)
SETTINGS_synth := $(SETTINGS) $(RTL_PARAMETERS)
SETTINGS_place := $(SETTINGS) $(PLACE_DENSITY)

# Stages, each reading the database that the one before saved:
#   synth      netlist at the mission clock
#   floorplan  die, macros, pins and channel blockages, then the scan flop swap (flow/scan_swap.tcl)
#   pdn        taps and power grid
#   place      global placement, then scan stitching (flow/scan_stitch.tcl), repair and legalization
#   report     setup by clock group and utilization, and a picture of the placement
.PHONY: all flow synth floorplan pdn place report picture versions clean FORCE
.DELETE_ON_ERROR:

all: flow
flow: place report picture
synth: $(BUILD)/synth/$(TOP).v
floorplan: $(BUILD)/floorplan/$(TOP).odb
pdn: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
report: $(BUILD)/report/timing.rpt
picture: $(BUILD)/place.png

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/views $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/report \
		$(BUILD)/place.png $(BUILD)/*.sum $(BUILD)/scan_chains.*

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

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.sum
	$(call stage,synth,$(SYNTH_RUN) $(BUILD)/synth $(FUNC_SDC) $(RTL_FILES))
	@cat $(BUILD)/synth/summary.rpt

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
