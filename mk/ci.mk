SIGNOFF_CONFIG = signoff/maesteg.toml
SIGNOFF_CORES ?= 4

.PHONY: signoff-function signoff-early

# testbench, coverage and mutants on the RTL
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function

# constraints of every mode on the placed design
signoff-early: $(FLOW_DIR)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early

# the same on release 1.2's patched sources
.PHONY: signoff-function-eco
signoff-function-eco: $(ECO_DIR)/design.json
	signoff run signoff/maesteg_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function_eco

CI_TARGETS := cases-check $(CI_TARGETS) signoff-early signoff-function signoff-function-eco

# spare cells of the placed design, and the check on its bad inputs
.PHONY: spares-placed
spares-placed: $(FLOW_DIR)/2_place.def $(BUILD)/own/placed.v
	$(MAKE) check-spares check-spares-fails SPARE_DEF=$(FLOW_DIR)/2_place.def NETLIST=$(BUILD)/own/placed.v

CI_TARGETS += spares-placed
