# Release 2.0: a new base layout of release 1.3's function with clock gates on the enable banks, pin
# compatible with release 1.4. It has its own build folder, and every stage is the base flow's, run with
# the settings below. Release 1.4's chain is not touched by them.
#   gated-synth    release 1.3's patched synthesis with a gate for each part of an enable bank
#   gated-place .. gated-eco, gated-gds   the base flow's stages on it
GATED_BUILD := build/gated
GATED_FINAL := $(GATED_BUILD)/final

# A bank of at least 4 flops on one enable gets gates of at most 12 flops each, which one
# sdlclkp_4 drives within the clock slew limit without a buffer (runs/clock_gating.rst).
# Synchronizer stages and the clock monitors' toggle and history registers sample every edge. The
# mapping buffers' registers and the AHB read data stand spread along the SRAM pins and the north
# edge, where a gate's clock net would reach over a millimetre with a slow edge. The rx trees are
# short trees from their muxes, and the front ends' gates there put scan_clk's skew in shift at
# 0.784 ns at ss (limit 0.6), so the front ends keep their enables.
GATED_CELL := sky130_fd_sc_hd__sdlclkp_4
GATED_BITS := 4:12
GATED_EXCEPT := *meta_q* *sync_q* *stage_q* *rx_toggle* *history_q* *.u_map_buffer.* u_regs.hrdata_q* *.u_frontend.*
GATED_SETTINGS = BUILD=$(GATED_BUILD) THREADS=8 GATED_SOURCE=$(BUILD)/sync_synth/$(TOP).v \
	CLOCK_GATE=$(GATED_CELL) CLOCK_GATE_BITS=$(GATED_BITS) CLOCK_GATE_EXCEPT="$(foreach p,$(GATED_EXCEPT),'$(p)')" \
	SUPPLY_POWER=vccd1 SUPPLY_GROUND=vssd1 LEAF_GATE_SINKS=16 CLOCK_GATE_REGROUP=1 PIN_DEF=$(RECOVERY_FINAL)/$(TOP).def

GATED_STAGES := synth floorplan pdn place report picture screen cts route eco gds handoff
.PHONY: $(GATED_STAGES:%=gated-%) gated gated-checks gated-signoff screen
gated: gated-screen gated-gds

$(GATED_STAGES:%=gated-%): $(BUILD)/sync_synth/$(TOP).v $(RECOVERY_FINAL)/$(TOP).def
	$(MAKE) --no-print-directory $(GATED_SETTINGS) $(@:gated-%=%)

screen: $(BUILD)/screen/gates.txt

# The project's own checks on the 2.0 layout, as on release 1.4's, and its supply pins against release
# 1.4's with the nets renamed
GATED_HANDOFF := $(GATED_BUILD)/handoff
gated-checks: gated-handoff $(RECOVERY_FINAL)/$(TOP).def $(HANDOFF)/$(TOP).lef
	scripts/own_pending floorplan -- scripts/check_floorplan $(GATED_FINAL)/$(TOP).def --chains $(GATED_BUILD)/scan_chains.txt
	scripts/scan_flush --netlist $(GATED_FINAL)/$(TOP).v --chains $(GATED_BUILD)/scan_chains.txt --work $(GATED_BUILD)/scan_flush
	scripts/own_pending clocks -- scripts/clock_report --netlist $(GATED_FINAL)/$(TOP).v --spef-dir $(GATED_HANDOFF) \
		--work $(GATED_BUILD)/clocks --threads $(THREADS)
	@mkdir -p $(GATED_BUILD)/capture
	scripts/capture_crossings --netlist $(GATED_FINAL)/$(TOP).v --spef-dir $(GATED_HANDOFF) --work $(GATED_BUILD)/capture \
		--threads $(THREADS) > $(GATED_BUILD)/capture/crossings.txt || { cat $(GATED_BUILD)/capture/crossings.txt; exit 1; }
	scripts/supply_pins --reference-def $(RECOVERY_FINAL)/$(TOP).def --def $(GATED_FINAL)/$(TOP).def \
		--reference-lef $(HANDOFF)/$(TOP).lef --lef $(GATED_HANDOFF)/$(TOP).lef --map VDD=vccd1 --map VSS=vssd1

# Sign-off of the 2.0 layout under signoff/oboe_gmp_gated.toml, whose frozen check reads release 1.4's final DEF
GATED_SIGNOFF := $(GATED_BUILD)/signoff
gated-signoff: gated-gds $(RECOVERY_FINAL)/$(TOP).def
	@mkdir -p $(GATED_SIGNOFF)
	signoff run signoff/$(TOP)_gated.toml $(SIGNOFF_FLAGS) --out $(GATED_SIGNOFF)/$(TOP)-gated > $(GATED_SIGNOFF)/signoff.log 2>&1 \
		|| { tail -5 $(GATED_SIGNOFF)/signoff.log; exit 1; }
	tail -1 $(GATED_SIGNOFF)/signoff.log

# Read-back of the 2.0 hand-off views against the newest 2.0 sign-off run
.PHONY: gated-handoff-check
gated-handoff-check:
	$(MAKE) --no-print-directory $(GATED_SETTINGS) handoff-check RECOVERY_SIGNOFF=$(GATED_SIGNOFF)

# Release 1.4's chain must rebuild as run rel16 built it: its netlists and DEFs against the digests
# recorded from that run
.PHONY: release14-check
release14-check:
	grep -v '^#' runs/release_1.4.sha256 | sha256sum --check --strict -
