# Four-state reset simulation, run by tests/four_state/run once it has written files.f
# (kit cell models, SRAM models, RTL and testbench) into FOUR_STATE_DIR

SIM := poppy
FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_ARGS ?=
THREADS ?= 4

.PHONY: four-state four-state-simulator
four-state:
	cd $(FOUR_STATE_DIR) && $(SIM) sim -f files.f --top four_state_tb --seed 1 -nospecify \
		--threads $(THREADS) --build-threads $(THREADS) --cache cache $(FOUR_STATE_ARGS)

four-state-simulator:
	@echo $(SIM)
