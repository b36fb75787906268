SIGNOFF_CORES ?= 4

.PHONY: signoff-function signoff-function-115 signoff-early signoff-early-115

# testbench, coverage and mutants on the RTL, at the grade's clock and at 115 MHz
signoff-function: $(GRADE_DESIGN)
	signoff run signoff/maesteg_g130.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function
signoff-function-115:
	signoff run signoff/maesteg.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/function_115

# constraints of every mode on the placed design
signoff-early: $(FLOW_DIR)/2_place.def $(GRADE_DESIGN)
	signoff run signoff/maesteg_g130.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early
signoff-early-115: $(FLOW_DIR)/2_place.def
	signoff run signoff/maesteg.toml --early $< -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/early_115

CI_TARGETS := cases-check $(CI_TARGETS) signoff-early signoff-early-115 signoff-function signoff-function-115

# spare cells of the placed design, and the check on its bad inputs
.PHONY: spares-placed
spares-placed: $(FLOW_DIR)/2_place.def $(BUILD)/own/placed.v
	$(MAKE) check-spares check-spares-fails SPARE_DEF=$(FLOW_DIR)/2_place.def NETLIST=$(BUILD)/own/placed.v

CI_TARGETS += spares-placed
