# Release 1.2: the ECO's netlist against release 1.2's RTL, and, as the bad
# input, the ECO's netlist with the masks of two ports swapped at their gates.
# The check passes on exit 0 alone. On the bad input the search finds the
# receivers' registers differing but no trace to a port within its budget, as
# a FE_MASK write lies deep behind the ring's frames, and it ends without a
# proof (exit 2), which the check counts as a failure like a difference.
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_EQUIV_INPUTS := $(ECO_EQUIV_DIR)/in
ECO_EQUIV_REF_FILES = $(filter-out %/rtl/tdmon.sv,$(ECO_RTL_FILES))

$(ECO_EQUIV_INPUTS)/ref.v: $(ECO_SRC)/.patched $(EQUIV_VIEWS) tools/eco_equiv.mk
	@mkdir -p $(ECO_EQUIV_INPUTS)
	cp $(EQUIV_VIEWS) $(ECO_EQUIV_INPUTS)/
	$(REFERENCE) --top maesteg $(foreach lib,$(EQUIV_KIT_LIBS) $(EQUIV_VIEWS),--lib $(lib)) \
		-o $@ --findings $(ECO_EQUIV_INPUTS)/ref.findings $(ECO_EQUIV_REF_FILES) > $(ECO_EQUIV_DIR)/ref.log 2>&1 \
		|| (grep -v SV-265 $(ECO_EQUIV_DIR)/ref.log | tail -20; exit 1)

$(ECO_EQUIV_INPUTS)/eco.v: $(ECO_FINAL)/maesteg.gds
	@mkdir -p $(ECO_EQUIV_INPUTS)
	cp $(ECO_FINAL)/maesteg.v $@

$(ECO_EQUIV_INPUTS)/swapped.v: $(ECO_EQUIV_INPUTS)/eco.v tests/cases/swap_mask_wires.py
	$(PYTHON) tests/cases/swap_mask_wires.py $< $@

eco-equiv: $(ECO_EQUIV_INPUTS)/ref.v $(ECO_EQUIV_INPUTS)/eco.v
	@$(call equiv_job,eco,$(ECO_EQUIV_DIR))
	@cd -P $(ECO_EQUIV_DIR) && $(EQUIVALENCE) --config eco.yaml > eco.out 2>&1; status=$$?; \
	grep 'Verdict:' eco.out | sed 's/.*Verdict: //'; \
	test $$status -eq 0 || { tail -20 eco.out; echo "equivalence check of the ECO failed (exit $$status)"; exit 1; }

eco-equiv-fails: $(ECO_EQUIV_INPUTS)/ref.v $(ECO_EQUIV_INPUTS)/swapped.v
	@$(call equiv_job,swapped,$(ECO_EQUIV_DIR))
	@cd -P $(ECO_EQUIV_DIR) && $(EQUIVALENCE) --config swapped.yaml > swapped.out 2>&1; status=$$?; \
	grep 'Verdict:' swapped.out | sed 's/.*Verdict: //'; \
	if [ $$status -eq 1 ] || { [ $$status -eq 2 ] && grep -q 'Verdict: INCONCLUSIVE' swapped.out; }; then \
		echo "equivalence check rejected the ECO with two port masks swapped (exit $$status), as it must"; \
	else tail -20 swapped.out; echo "equivalence check did not reject the swapped port masks (exit $$status)"; exit 1; fi
