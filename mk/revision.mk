# revision cells: the joins of the final layout held to those drawn at
# placement, and a trial of two metal-only changes on the release layout,
# which is not released (doc/plan.rst, Release 2.3)
REVISION_DIR := $(BUILD)/revision
TRIAL_DIR := $(REVISION_DIR)/trial
OWN_CHECKS += check-revision check-revision-fails

.PHONY: check-revision check-revision-fails revision-trial revision-trial-xor revision-trial-xor-fails \
	revision-trial-signoff revision-trial-sim

check-revision: $(FLOW_DIR)/2_place.def $(FLOW_DIR)/7_eco.def scripts/check_revision.py
	$(PYTHON) scripts/check_revision.py --before $(FLOW_DIR)/2_place.def --after $(FLOW_DIR)/7_eco.def

# the check must reject a final DEF with one revision join moved by a site
check-revision-fails: $(FLOW_DIR)/2_place.def $(FLOW_DIR)/7_eco.def scripts/check_revision.py tests/cases/move_revision_join.py
	@mkdir -p $(REVISION_DIR)
	$(PYTHON) tests/cases/move_revision_join.py $(FLOW_DIR)/7_eco.def $(REVISION_DIR)/moved_join.def
	@$(PYTHON) scripts/check_revision.py --before $(FLOW_DIR)/2_place.def --after $(REVISION_DIR)/moved_join.def \
		> $(REVISION_DIR)/moved_join.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  bit" $(REVISION_DIR)/moved_join.txt; then \
		grep "^FAIL" $(REVISION_DIR)/moved_join.txt; echo "check-revision rejected the moved join, as it must"; \
	else cat $(REVISION_DIR)/moved_join.txt; echo "check-revision did not reject the moved join (exit $$status)"; exit 1; fi

# two changes in a row, each given the layers that it touches: Metal3, then Via2
TRIAL_TOUCHED_1 := Metal3
TRIAL_TOUCHED_2 := Via2
TRIAL_BIT_1 := 4
TRIAL_BIT_2 := 3
$(FLOW_DIR)/8_revision_1.def: $(FLOW_DIR)/7_eco.def flow/revision_step.tcl flow/revision.tcl
	$(FLOW_ENV) FROM=7_eco TO=8_revision_1 TOUCHED="$(TRIAL_TOUCHED_1)" $(LAYOUT) flow/revision_step.tcl \
		> $(FLOW_DIR)/revision_step_1.log 2>&1 || (grep "CHECK\|ERROR\|Error" $(FLOW_DIR)/revision_step_1.log | head -20; exit 1)
$(FLOW_DIR)/8_revision_2.def: $(FLOW_DIR)/8_revision_1.def flow/revision_step.tcl flow/revision.tcl
	$(FLOW_ENV) FROM=8_revision_1 TO=8_revision_2 TOUCHED="$(TRIAL_TOUCHED_2)" $(LAYOUT) flow/revision_step.tcl \
		> $(FLOW_DIR)/revision_step_2.log 2>&1 || (grep "CHECK\|ERROR\|Error" $(FLOW_DIR)/revision_step_2.log | head -20; exit 1)

# each step's layout with the release's seal ring, its metal fill redrawn and
# the release's Activ and GatPoly fill kept
$(TRIAL_DIR)/revision_%_drawn.gds: $(FLOW_DIR)/8_revision_%.def $(FLOW_DIR)/sealring.gds flow/stream.py
	@mkdir -p $(@D)
	$(KLAYOUT_BATCH) -r flow/stream.py -rd design=$(abspath $<) -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" \
		-rd map=$(PLATFORM_DIR)/sg13g2.map -rd seal=$(abspath $(FLOW_DIR)/sealring.gds) -rd out=$(abspath $@) \
		> $(TRIAL_DIR)/stream_$*.log 2>&1 || (tail -20 $(TRIAL_DIR)/stream_$*.log; exit 1)
$(TRIAL_DIR)/revision_%.gds: $(TRIAL_DIR)/revision_%_drawn.gds $(FLOW_DIR)/maesteg.gds flow/fill.py
	$(KLAYOUT_BATCH) -r flow/fill.py -rd source=$(abspath $<) -rd target=$(abspath $@) -rd keepout=$(KEEPOUT_BOX) \
		-rd revision=$(abspath $(FLOW_DIR)/revision_fill.txt) -rd front_from=$(abspath $(FLOW_DIR)/maesteg.gds) \
		> $(TRIAL_DIR)/fill_$*.log 2>&1 || (tail -20 $(TRIAL_DIR)/fill_$*.log; exit 1)

# each step against the layout before it, and the last against the release
revision-trial-xor: $(FLOW_DIR)/maesteg.gds $(TRIAL_DIR)/revision_1.gds $(TRIAL_DIR)/revision_2.gds \
	$(FLOW_DIR)/8_revision_2.def scripts/gds_xor.py scripts/check_revision.py
	$(PYTHON) scripts/check_revision.py --before $(FLOW_DIR)/7_eco.def --after $(FLOW_DIR)/8_revision_1.def --step $(TRIAL_BIT_1)
	$(PYTHON) scripts/check_revision.py --before $(FLOW_DIR)/8_revision_1.def --after $(FLOW_DIR)/8_revision_2.def --step $(TRIAL_BIT_2)
	$(PYTHON) scripts/gds_xor.py $(FLOW_DIR)/maesteg.gds $(TRIAL_DIR)/revision_1.gds $(TRIAL_TOUCHED_1)
	$(PYTHON) scripts/gds_xor.py $(TRIAL_DIR)/revision_1.gds $(TRIAL_DIR)/revision_2.gds $(TRIAL_TOUCHED_2)
	$(PYTHON) scripts/gds_xor.py $(FLOW_DIR)/maesteg.gds $(TRIAL_DIR)/revision_2.gds $(TRIAL_TOUCHED_1) $(TRIAL_TOUCHED_2)

# the XOR must fail when the two steps' layout is held to the first step's layer alone
revision-trial-xor-fails: $(FLOW_DIR)/maesteg.gds $(TRIAL_DIR)/revision_2.gds scripts/gds_xor.py
	@$(PYTHON) scripts/gds_xor.py $(FLOW_DIR)/maesteg.gds $(TRIAL_DIR)/revision_2.gds $(TRIAL_TOUCHED_1) \
		> $(TRIAL_DIR)/xor_fails.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^XOR FAIL: differs in $(TRIAL_TOUCHED_2)" $(TRIAL_DIR)/xor_fails.txt; then \
		grep "^XOR FAIL" $(TRIAL_DIR)/xor_fails.txt; echo "the XOR rejected the second step's layer, as it must"; \
	else cat $(TRIAL_DIR)/xor_fails.txt; echo "the XOR did not reject the second step's layer (exit $$status)"; exit 1; fi

# sign-off's DRC, LVS and antenna checks on the trial layout
TRIAL_FINAL := $(BUILD)/trial
$(TRIAL_FINAL)/maesteg.gds: $(TRIAL_DIR)/revision_2.gds $(FLOW_DIR)/8_revision_2.def
	@mkdir -p $(@D)
	$(FLOW_ENV) STAGE=8_revision_2 OUT=$(TRIAL_FINAL)/maesteg.odb $(OPENROAD) flow/export_odb.tcl \
		> $(TRIAL_DIR)/export_odb.log 2>&1 || (tail -20 $(TRIAL_DIR)/export_odb.log; exit 1)
	cp $(FLOW_DIR)/8_revision_2.v $(TRIAL_FINAL)/maesteg.v
	cp $(TRIAL_DIR)/revision_2.gds $@
revision-trial-signoff: $(TRIAL_FINAL)/maesteg.gds $(GRADE_DESIGN)
	signoff run signoff/maesteg_trial.toml --only drc,lvs,antenna -j 7 --out $(BUILD)/signoff/trial

# the bench on the trial netlist at the grade's clock, with the model's
# METAL and the wrapper's DRAWN patched as the change would patch them
TRIAL_CASES := $(TRIAL_DIR)/cases_130
TRIAL_SOURCES := $(TRIAL_DIR)/sources
TRIAL_SIM := $(TRIAL_DIR)/sim
$(TRIAL_CASES)/config.hex: eco/revision_trial.patch model/maesteg_model.py model/gen_cases.py rtl/maesteg_pkg.sv rtl/revision_cells.sv
	@rm -rf $(TRIAL_SOURCES) && mkdir -p $(TRIAL_SOURCES)
	cp --parents model/maesteg_model.py model/gen_cases.py rtl/maesteg_pkg.sv rtl/revision_cells.sv $(TRIAL_SOURCES)/
	patch -d $(TRIAL_SOURCES) -p1 < eco/revision_trial.patch
	$(PYTHON) $(TRIAL_SOURCES)/model/gen_cases.py --out $(TRIAL_CASES) --period-ns $(GRADE_PERIOD_NS)
TRIAL_CASE_NAMES := $(basename $(notdir $(wildcard $(GRADE_CASES)/*.hex)))
$(TRIAL_SIM)/%.log: $(FLOW_DIR)/8_revision_2.def $(TRIAL_CASES)/config.hex $(SCAN_MODELS) tb/maesteg_tb.sv
	@mkdir -p $(@D)
	@printf '%s\n' +test=$* +cases=$(TRIAL_CASES) +period_ns=$(GRADE_PERIOD_NS) > $(TRIAL_SIM)/$*.args
	@printf '%s\n' $(FLOW_DIR)/8_revision_2.v $(SCAN_MODELS) tb/maesteg_tb.sv > $(TRIAL_SIM)/$*.f
	-@$(call own_sim,$(TRIAL_SIM)/$*.f,maesteg_tb,$(TRIAL_SIM)/$*.args,$@.run); mv $@.run $@
revision-trial-sim: $(TRIAL_CASE_NAMES:%=$(TRIAL_SIM)/%.log)
	@grep -h 'REVISION' $(TRIAL_CASES)/config.hex | head -n 2
	@status=0; for case in $(TRIAL_CASE_NAMES); do \
		if ! grep -q 'BENCH FAIL' $(TRIAL_SIM)/$$case.log && grep -v '^- ' $(TRIAL_SIM)/$$case.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
			echo "$$case: BENCH PASS"; else echo "$$case: BENCH FAIL"; tail -n 5 $(TRIAL_SIM)/$$case.log; status=1; fi; \
	done; exit $$status

# The trial is of release 2.3's layout and runs at its commit, 5c53020. Its
# patch expects release 2.3's BASE, and neither the build nor CI runs it.
revision-trial: revision-trial-xor revision-trial-xor-fails revision-trial-signoff revision-trial-sim
