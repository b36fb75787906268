# spare cells of a layout and its netlist against the flow's record
# CI has no final layout, so it names the placed one
# (make check-spares SPARE_DEF=$(FLOW_DIR)/2_place.def).
SPARE_DEF ?= $(FINAL_DIR)/maesteg.def
SPARE_RECORD = $(FLOW_DIR)/spare_cells.tsv
# spare cells that a change uses, one name a line
SPARE_USED ?=
SPARE_CASES = $(BUILD)/cases
spare_check = $(PYTHON) scripts/check_spares.py --def $(1) --netlist $(2) --spares $(SPARE_RECORD) $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: check-spares check-spares-fails

check-spares: $(SPARE_DEF) $(NETLIST) $(SPARE_RECORD)
	@mkdir -p $(BUILD)/own
	@$(call spare_check,$(SPARE_DEF),$(NETLIST)) --report $(BUILD)/own/spares.txt

# one case: kind, faulty DEF, faulty netlist, FAIL line, what was planted
spare_case = $(PYTHON) tests/cases/spare_fault.py $(1) $(if $(filter moved,$(1)),$(SPARE_DEF) $(2),$(NETLIST) $(3)) || exit 1; \
	$(call spare_check,$(2),$(3)) > $(SPARE_CASES)/spare_$(1).txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '$(4)' $(SPARE_CASES)/spare_$(1).txt; then \
		grep -m 1 '$(4)' $(SPARE_CASES)/spare_$(1).txt; echo "check-spares rejected $(5), as it must"; \
	else cat $(SPARE_CASES)/spare_$(1).txt; echo "check-spares did not reject $(5) (exit $$status)"; exit 1; fi

# the check must reject a moved spare cell and a spare input on a functional net
check-spares-fails: $(SPARE_DEF) $(NETLIST) $(SPARE_RECORD)
	@mkdir -p $(SPARE_CASES)
	@$(call spare_case,moved,$(SPARE_CASES)/spare_moved.def,$(NETLIST),^FAIL  every spare cell in the DEF is at its recorded place.*spare_c00_nand2_1_0 at,the moved spare_c00_nand2_1_0)
	@$(call spare_case,net,$(SPARE_DEF),$(SPARE_CASES)/spare_net.v,^FAIL  no spare input other than a clock on a functional net.*spare_c00_nand2_1_0 A on functional net,spare_c00_nand2_1_0 A on a functional net)
