# four-state runs in Poppy
POPPY ?= poppy
POPPY_SEED ?= 1
POPPY_FLAGS = --top maesteg_tb --seed $(POPPY_SEED) -nospecify

.PHONY: sim-poppy

sim-poppy: $(SIM_DIR)/files.f
	@test -n "$(TEST)" || { echo "usage: make sim-poppy TEST=name"; exit 1; }
	@$(POPPY) sim -f $(SIM_DIR)/files.f $(POPPY_FLAGS) +test=$(TEST) $(SIM_ARGS) \
		> $(SIM_DIR)/$(TEST).poppy.log 2>&1; status=$$?; \
	cat $(SIM_DIR)/$(TEST).poppy.log; \
	$(call sim_verdict,$(SIM_DIR)/$(TEST).poppy.log,$$status)
