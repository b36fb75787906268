BASE_LAYERS_DIR := $(BUILD)/base_layers
BASE_LAYERS_CASES := $(BUILD)/cases
REFERENCE_GDS ?=
# the layout held to the reference, by default the final one
LAYOUT_GDS ?= $(FINAL_DIR)/maesteg.gds

.PHONY: base-layers base-layers-fails

# The final layout is taken as it stands and never rebuilt, so that the layout
# of another run can be compared without its flow folder.
final_layout = test -f $(LAYOUT_GDS) || { echo "no final layout $(LAYOUT_GDS) (make gds)"; exit 2; }

# front-end layers of the final layout held to a reference layout
# (make base-layers REFERENCE_GDS=path/to/maesteg.gds)
base-layers:
	@if [ -z "$(REFERENCE_GDS)" ]; then echo "base-layers needs the reference layout: make base-layers REFERENCE_GDS=path/to/maesteg.gds"; exit 2; fi
	@$(final_layout)
	@mkdir -p $(BASE_LAYERS_DIR)
	@rm -f $(BASE_LAYERS_DIR)/report.txt
	@$(PYTHON) scripts/compare_gds_layers.py $(REFERENCE_GDS) $(LAYOUT_GDS) --threads $(THREADS) \
		--report $(BASE_LAYERS_DIR)/report.txt > $(BASE_LAYERS_DIR)/compare.log 2>&1; status=$$?; \
	if [ $$status -le 1 ] && grep -q "^BASE LAYERS " $(BASE_LAYERS_DIR)/report.txt; then \
		grep "^[0-9]* layer/datatype pairs\|^[A-Z]* LAYERS " $(BASE_LAYERS_DIR)/report.txt; \
	else tail -n 20 $(BASE_LAYERS_DIR)/compare.log; echo "base-layers could not compare the layouts (exit $$status)"; status=2; fi; \
	exit $$status

# the comparison must find a layout the same as itself, and must reject one
# standard cell moved
base-layers-fails:
	@$(final_layout)
	@mkdir -p $(BASE_LAYERS_CASES)
	@$(PYTHON) scripts/compare_gds_layers.py $(LAYOUT_GDS) $(LAYOUT_GDS) --threads $(THREADS) \
		> $(BASE_LAYERS_CASES)/same_layout.txt 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^BASE LAYERS SAME$$" $(BASE_LAYERS_CASES)/same_layout.txt \
		&& grep -q "^METAL LAYERS SAME$$" $(BASE_LAYERS_CASES)/same_layout.txt; then \
		echo "base-layers found the final layout the same as itself, as it must"; \
	else cat $(BASE_LAYERS_CASES)/same_layout.txt; echo "base-layers did not find the final layout the same as itself (exit $$status)"; exit 1; fi
	$(PYTHON) tests/cases/move_gds_cell.py $(LAYOUT_GDS) $(BASE_LAYERS_CASES)/moved_cell.gds
	@$(PYTHON) scripts/compare_gds_layers.py $(LAYOUT_GDS) $(BASE_LAYERS_CASES)/moved_cell.gds --threads $(THREADS) \
		> $(BASE_LAYERS_CASES)/moved_cell.txt 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^BASE LAYERS DIFFER: " $(BASE_LAYERS_CASES)/moved_cell.txt; then \
		grep "^[A-Z]* LAYERS " $(BASE_LAYERS_CASES)/moved_cell.txt; echo "base-layers rejected the moved cell, as it must"; \
	else cat $(BASE_LAYERS_CASES)/moved_cell.txt; echo "base-layers did not reject the moved cell (exit $$status)"; exit 1; fi
