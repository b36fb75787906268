# equivalence of the surviving mutants with the RTL, from reset at the pins
# Yosys builds the miter and ABC proves it. The equivalence checker cannot
# state the relation between the three clocks and ended inconclusive on
# mutant 02, see tools/README.rst.
MUTANT_DIR := $(BUILD)/proofs
MUTANTS := 02 07 09 24 29 32 revision_low bist_gate
MUTANT_TIMEOUT ?= 600

# the read enable of u_factor_b differs in mutant 24, so its macro is read with its contents
MUTANT_OPTIONS_24 := --model 1P_256x16

# both copies started in any common state, which covers every reset sequence
MUTANT_OPTIONS_02 := --harness free

# close implies active at every stage, proved in both copies together with the pins
MUTANT_OPTIONS_32 := --checks tests/mutants/checks_close.v

.PHONY: mutant-proofs mutant-proofs-fails $(addprefix mutant-proof-,$(MUTANTS))

mutant-proofs: $(addprefix mutant-proof-,$(MUTANTS))

$(addprefix mutant-proof-,$(MUTANTS)): mutant-proof-%: tests/mutants/%.patch
	$(PYTHON) scripts/mutant_proof.py $< --work $(MUTANT_DIR)/$* --timeout $(MUTANT_TIMEOUT) $(MUTANT_OPTIONS_$*)

# the check must find the difference of a mutant that the testbench catches
mutant-proofs-fails: tests/mutants/27.patch
	@$(PYTHON) scripts/mutant_proof.py $< --work $(MUTANT_DIR)/27 --timeout $(MUTANT_TIMEOUT); status=$$?; \
	if [ $$status -eq 1 ]; then echo "mutant 27 found different, as it must"; \
	else echo "mutant 27 not found different (exit $$status)"; exit 1; fi

include tools/mutant_proof.mk
