# Scan flush simulation, run by scripts/scan_flush once it has written files.f
# (kit models, macro stubs, netlist and testbench) into SCAN_SIM_DIR

SIM := poppy
SCAN_SIM_DIR ?= build/scan/flush
THREADS ?= 4

.PHONY: scan-sim
scan-sim:
	cd $(SCAN_SIM_DIR) && $(SIM) sim -f files.f --top scan_flush_tb -nospecify \
		--threads $(THREADS) --build-threads $(THREADS) --cache cache
