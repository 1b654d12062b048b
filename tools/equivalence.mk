# Equivalence of the synthesized, placed and final netlists with the RTL, included at the end of the Makefile

EQCHECK := eqcheck
EQCHECK_THREADS ?= $(THREADS)
EQCHECK_BUDGET_S ?= 900
EQCHECK_JOB = python3 $(CURDIR)/tools/eqcheck_job.py

# eqcheck refuses a path through a symbolic link, and build/ is one
EQCHECK_DIR := $(shell realpath -m build)/eqcheck

# Macros are compared at their pins, and the cells that the RTL instantiates by their Liberty
EQCHECK_LIBS = $(CELL_LIB_SLOW) $(SRAMS:%=$(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
EQCHECK_PHYSICAL_CELLS := sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*
EQCHECK_LOAD_ONLY_CELLS := sky130_fd_sc_hd__diode_*

EQCHECK_SYNTH_NETLIST ?= $(BUILD)/synth/$(TOP).v
EQCHECK_STAGES ?= $(BUILD)/synth/stages
EQCHECK_PLACED_NETLIST := $(EQCHECK_DIR)/netlists/placed.v
EQCHECK_FINAL_NETLIST ?= $(wildcard $(BUILD)/final/$(TOP).v)

.PHONY: equivalence eqcheck eqcheck-synth eqcheck-placed eqcheck-final eqcheck-sync eqcheck-sync-synth eqcheck-sync-final \
	eqcheck-recovery-final
equivalence: eqcheck eqcheck-sync eqcheck-recovery-final
eqcheck: eqcheck-synth eqcheck-final

# $(call eqcheck_ref,NAME,OPTIONS[,RTL]) writes the reference into $(EQCHECK_DIR)/NAME, from the design's RTL
# or the files given
define eqcheck_ref
	$(SYNTH) ref --top $(TOP) $(RTL_PARAMETERS:%=-G %) $(2) $(EQCHECK_LIBS:%=--lib %) \
		--threads $(EQCHECK_THREADS) -o $(EQCHECK_DIR)/$(1)/reference.v \
		--findings $(EQCHECK_DIR)/$(1)/findings.txt $(or $(3),$(RTL_FILES)) > $(EQCHECK_DIR)/$(1)/reference.log 2>&1 \
		|| { tail -20 $(EQCHECK_DIR)/$(1)/reference.log; exit 1; }
endef

# $(call eqcheck_run,NAME,VERDICT_OPTIONS) runs NAME/job.yaml and passes only on a proof
define eqcheck_run
	@cd $(EQCHECK_DIR) && start=$$(date +%s); \
	$(EQCHECK) --config $(1)/job.yaml > $(1)/eqcheck.out 2>&1; status=$$?; \
	echo "eqcheck-$(1) $$(( $$(date +%s) - start )) s" | tee $(1)/time.txt; \
	$(EQCHECK_JOB) verdict --exit-status $$status --netlist $(1)/netlist.v $(2) \
		$(EQCHECK_PHYSICAL_CELLS:%=--physical '%') $(EQCHECK_LOAD_ONLY_CELLS:%=--load-only '%') $(1)/report.json \
		|| { grep -v 'search is at work' $(1)/eqcheck.out | tail -8; exit 1; }
endef

# Synthesized netlist against the RTL, with the stages of its synthesis as hints
eqcheck-synth: $(EQCHECK_SYNTH_NETLIST)
	@rm -rf $(EQCHECK_DIR)/synth
	@mkdir -p $(EQCHECK_DIR)/synth
	@echo "eqcheck-synth: $(EQCHECK_DIR)/synth"
	cp $(EQCHECK_SYNTH_NETLIST) $(EQCHECK_DIR)/synth/netlist.v
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/synth/stages
	$(call eqcheck_ref,synth,)
	cd $(EQCHECK_DIR) && $(EQCHECK_JOB) job --design $(CURDIR)/design.json --top $(TOP) \
		--reference synth/reference.v --findings synth/findings.txt --netlist synth/netlist.v \
		--hints synth/stages $(EQCHECK_LIBS:%=--liberty %) --threads $(EQCHECK_THREADS) \
		--budget $(EQCHECK_BUDGET_S) --report synth/report.json --log synth/eqcheck.log -o synth/job.yaml
	$(call eqcheck_run,synth,)

# Placed netlist against the RTL, with scan shift off (scan_en and scan_mode low). The RTL ties
# scan_out low and the chains drive it, so the port comes off both sides.
eqcheck-placed: $(EQCHECK_PLACED_NETLIST)
	@rm -rf $(EQCHECK_DIR)/placed
	@mkdir -p $(EQCHECK_DIR)/placed
	@echo "eqcheck-placed: $(EQCHECK_DIR)/placed"
	$(EQCHECK_JOB) remove-port --top $(TOP) --port scan_out $(EQCHECK_PLACED_NETLIST) $(EQCHECK_DIR)/placed/netlist.v
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/placed/stages
	$(call eqcheck_ref,placed,--remove-port scan_out)
	cd $(EQCHECK_DIR) && $(EQCHECK_JOB) job --design $(CURDIR)/design.json --top $(TOP) \
		--reference placed/reference.v --findings placed/findings.txt --netlist placed/netlist.v \
		--hints placed/stages $(EQCHECK_LIBS:%=--liberty %) --constant scan_en=0 --constant scan_mode=0 \
		--threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET_S) \
		--report placed/report.json --log placed/eqcheck.log -o placed/job.yaml
	$(call eqcheck_run,placed,)

# Final netlist against the placed one, register by register and with scan in use.
# The clock tree copies clock gates, which a check against the RTL cannot pair (its reference
# leaves values open, so registers must be free there), so the final netlist reaches the RTL
# through the placed netlist of the same run.
eqcheck-final: eqcheck-placed $(EQCHECK_FINAL_NETLIST)
ifeq ($(EQCHECK_FINAL_NETLIST),)
	@echo "eqcheck-final: no final netlist yet, so the placed netlist stands for it"
else
	@rm -rf $(EQCHECK_DIR)/final
	@mkdir -p $(EQCHECK_DIR)/final
	@echo "eqcheck-final: $(EQCHECK_DIR)/final"
	cp $(EQCHECK_PLACED_NETLIST) $(EQCHECK_DIR)/final/placed.v
	cp $(EQCHECK_FINAL_NETLIST) $(EQCHECK_DIR)/final/netlist.v
	cd $(EQCHECK_DIR) && $(EQCHECK_JOB) pair --design $(CURDIR)/design.json --top $(TOP) \
		--golden final/placed.v --netlist final/netlist.v $(EQCHECK_LIBS:%=--liberty %) \
		--threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET_S) \
		--report final/report.json --log final/eqcheck.log -o final/job.yaml
	$(call eqcheck_run,final,--golden-netlist final/placed.v)
endif

# Netlist of the placed design, from its DEF
DEF_READER := openroad

$(EQCHECK_PLACED_NETLIST): $(BUILD)/place/$(TOP).def $(SRAM_LEFS)
	@mkdir -p $(@D)
	printf '%s\n' "read_lef $(TECH_LEF)" "read_lef $(CELL_LEF)" $(SRAM_LEFS:%="read_lef %") \
		"read_def $(BUILD)/place/$(TOP).def" "write_verilog $@.new" > $(@D)/placed.tcl
	$(DEF_READER) -exit -no_init -no_splash $(@D)/placed.tcl > $(@D)/placed.log 2>&1 \
		|| { tail -20 $(@D)/placed.log; exit 1; }
	mv $@.new $@

# Functional ECO (eco/sync.mk): the patched RTL's synthesis against the patched RTL, then the ECO's
# netlist against that synthesis, register by register with scan shift off. The patched netlist has
# the RTL's scan_out, tied low, which the chains drive in the ECO's, so the port comes off both. The
# lockup latches, which the patched synthesis lacks and which only the scan data pins read, come off
# the ECO's netlist too.
SYNC_EQCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SYNC_SRC)/design.json"))["files"]))')

eqcheck-sync: eqcheck-sync-synth eqcheck-sync-final

eqcheck-sync-synth: $(BUILD)/sync_synth/$(TOP).v
	@rm -rf $(EQCHECK_DIR)/sync_synth
	@mkdir -p $(EQCHECK_DIR)/sync_synth
	@echo "eqcheck-sync-synth: $(EQCHECK_DIR)/sync_synth"
	cp $(BUILD)/sync_synth/$(TOP).v $(EQCHECK_DIR)/sync_synth/netlist.v
	cp -r $(BUILD)/sync_synth/stages $(EQCHECK_DIR)/sync_synth/stages
	$(call eqcheck_ref,sync_synth,,$(SYNC_EQCHECK_RTL))
	cd $(EQCHECK_DIR) && $(EQCHECK_JOB) job --design $(CURDIR)/$(SYNC_SRC)/design.json --top $(TOP) \
		--reference sync_synth/reference.v --findings sync_synth/findings.txt --netlist sync_synth/netlist.v \
		--hints sync_synth/stages $(EQCHECK_LIBS:%=--liberty %) --threads $(EQCHECK_THREADS) \
		--budget $(EQCHECK_BUDGET_S) --report sync_synth/report.json --log sync_synth/eqcheck.log -o sync_synth/job.yaml
	$(call eqcheck_run,sync_synth,)

eqcheck-sync-final: eqcheck-sync-synth $(SYNC_FINAL)/$(TOP).v
	@rm -rf $(EQCHECK_DIR)/sync_final
	@mkdir -p $(EQCHECK_DIR)/sync_final
	@echo "eqcheck-sync-final: $(EQCHECK_DIR)/sync_final"
	$(EQCHECK_JOB) remove-port --top $(TOP) --port scan_out $(BUILD)/sync_synth/$(TOP).v $(EQCHECK_DIR)/sync_final/patched.v
	$(EQCHECK_JOB) remove-port --top $(TOP) --port scan_out $(SYNC_FINAL)/$(TOP).v $(EQCHECK_DIR)/sync_final/scan.v
	$(EQCHECK_JOB) remove-lockups --pattern 'scan_lockup_*' $(EQCHECK_DIR)/sync_final/scan.v $(EQCHECK_DIR)/sync_final/netlist.v
	cd $(EQCHECK_DIR) && $(EQCHECK_JOB) pair --design $(CURDIR)/$(SYNC_SRC)/design.json --top $(TOP) \
		--golden sync_final/patched.v --netlist sync_final/netlist.v $(EQCHECK_LIBS:%=--liberty %) \
		--constant scan_en=0 --constant scan_mode=0 --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET_S) \
		--report sync_final/report.json --log sync_final/eqcheck.log -o sync_final/job.yaml
	$(call eqcheck_run,sync_final,--golden-netlist sync_final/patched.v)

# Recovery (eco/recovery.mk): the recovered netlist against the patched synthesis, as for the ECO's
eqcheck-recovery-final: eqcheck-sync-synth $(RECOVERY_FINAL)/$(TOP).v
	@rm -rf $(EQCHECK_DIR)/recovery_final
	@mkdir -p $(EQCHECK_DIR)/recovery_final
	@echo "eqcheck-recovery-final: $(EQCHECK_DIR)/recovery_final"
	$(EQCHECK_JOB) remove-port --top $(TOP) --port scan_out $(BUILD)/sync_synth/$(TOP).v $(EQCHECK_DIR)/recovery_final/patched.v
	$(EQCHECK_JOB) remove-port --top $(TOP) --port scan_out $(RECOVERY_FINAL)/$(TOP).v $(EQCHECK_DIR)/recovery_final/scan.v
	$(EQCHECK_JOB) remove-lockups --pattern 'scan_lockup_*' $(EQCHECK_DIR)/recovery_final/scan.v \
		$(EQCHECK_DIR)/recovery_final/netlist.v
	cd $(EQCHECK_DIR) && $(EQCHECK_JOB) pair --design $(CURDIR)/$(SYNC_SRC)/design.json --top $(TOP) \
		--golden recovery_final/patched.v --netlist recovery_final/netlist.v $(EQCHECK_LIBS:%=--liberty %) \
		--constant scan_en=0 --constant scan_mode=0 --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET_S) \
		--report recovery_final/report.json --log recovery_final/eqcheck.log -o recovery_final/job.yaml
	$(call eqcheck_run,recovery_final,--golden-netlist recovery_final/patched.v)
