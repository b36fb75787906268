# reference and check
REFERENCE = gatesyn ref
GATE_NETLIST = gatesyn -e
EQUIVALENCE = eqcheck

EQUIV_DIR := $(BUILD)/equiv
EQUIV_STAGE := 2_3_global_timing
EQUIV_THREADS := 4
# wall budget of a job; a loaded machine once took the bad-input job past 150 s
EQUIV_SECONDS := 400
EQUIV_INPUTS := $(EQUIV_DIR)/in
EQUIV_REF_FILES = $(filter-out rtl/tdmon.sv,$(RTL_FILES))

# kit Liberty as it is, pads and monitor from the copies of equiv_views.py
EQUIV_KIT_LIBS = $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib views/tdmon_slow_1p08V_125C.lib,$(SLOW_LIBS))
EQUIV_VIEWS = $(EQUIV_INPUTS)/io.lib $(EQUIV_INPUTS)/tdmon.lib

.PHONY: equiv equiv-fails

$(EQUIV_VIEWS) &: tools/equiv_views.py $(SYNTH_DIR)/sg13g2_io_slow.lib views/tdmon_slow_1p08V_125C.lib
	@mkdir -p $(EQUIV_INPUTS)
	$(PYTHON) tools/equiv_views.py $(SYNTH_DIR)/sg13g2_io_slow.lib $(EQUIV_INPUTS)/io.lib \
		views/tdmon_slow_1p08V_125C.lib $(EQUIV_INPUTS)/tdmon.lib

# The monitor's shell in rtl/ has inout pins, so the reference takes the
# monitor from the Liberty copy instead.
$(EQUIV_INPUTS)/ref.v: $(EQUIV_REF_FILES) $(EQUIV_VIEWS) tools/equiv.mk
	$(REFERENCE) --top maesteg $(foreach lib,$(EQUIV_KIT_LIBS) $(EQUIV_VIEWS),--lib $(lib)) \
		-o $@ --findings $(EQUIV_INPUTS)/ref.findings $(EQUIV_REF_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| (grep -v SV-265 $(EQUIV_DIR)/ref.log | tail -20; exit 1)

$(EQUIV_INPUTS)/placed.v: $(FLOW_DIR)/$(EQUIV_STAGE).def flow/write_netlist.tcl
	@mkdir -p $(EQUIV_INPUTS)
	$(FLOW_ENV) STAGE=$(EQUIV_STAGE) STAGE_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
		|| (tail -20 $(EQUIV_DIR)/netlist.log; exit 1)

# job file for one candidate netlist in the inputs folder (of EQUIV_DIR,
# or of the folder given second)
# The pad outputs carry the scan chains' ends, so with scan_en held at 0 the
# stub_data ports are compared as they are and none is removed. Both resets
# are named because without them a fault behind registers can run out of
# search time and end with no answer.
equiv_job = printf '%s\n' \
	"input_paths:" \
	"  - ['in/$(or $(3),ref).v', 'in/$(or $(3),ref).v.boxes']" \
	"  - ['in/$(1).v', 'in/$(or $(3),ref).v.boxes']" \
	"verilog_design1_top: 'maesteg'" \
	"verilog_design2_top: 'maesteg'" \
	"liberty_files:" \
	$(foreach lib,$(EQUIV_KIT_LIBS) $(EQUIV_VIEWS:$(EQUIV_DIR)/%=%),"  - '$(lib)'") \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: ['clk_core', 'clk_xing', 'ring_clk']" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"reset: {rst_n: 0, ring_rst_n: 0}" \
	"reset_cycles: 4" \
	"report_json: $(1).json" \
	"log_file: $(1).log" \
	"threads: $(EQUIV_THREADS)" \
	"budget_wall_s: $(EQUIV_SECONDS)" > $(or $(2),$(EQUIV_DIR))/$(1).yaml

# eqcheck refuses a path through a symbolic link, so it runs in the real folder
equiv: $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/placed.v
	@$(call equiv_job,placed)
	@cd -P $(EQUIV_DIR) && $(EQUIVALENCE) --config placed.yaml > placed.out 2>&1; status=$$?; \
	grep 'Verdict:' placed.out | sed 's/.*Verdict: //'; \
	test $$status -eq 0 || { tail -20 placed.out; echo "equivalence check failed (exit $$status)"; exit 1; }

# the check must reject the placed netlist with one gate swapped
equiv-fails: $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/placed.v
	$(PYTHON) tests/cases/swap_gate.py $(EQUIV_INPUTS)/placed.v $(EQUIV_INPUTS)/swapped.v
	@$(call equiv_job,swapped)
	@cd -P $(EQUIV_DIR) && $(EQUIVALENCE) --config swapped.yaml > swapped.out 2>&1; status=$$?; \
	grep 'Verdict:' swapped.out | sed 's/.*Verdict: //'; \
	if [ $$status -eq 1 ]; then echo "equivalence check rejected the swapped gate, as it must"; \
	else tail -20 swapped.out; echo "equivalence check did not reject the swapped gate (exit $$status)"; exit 1; fi

CI_TARGETS += equiv equiv-fails

# Release 2.2's RTL as the reference, taken from its release commit in this
# checkout's history. Release 2.3 adds REVISION at ring address 0x06, so
# the reference's copy is given that register's value there, and every
# other read and every output must then be equal.
EQUIV_BASE_COMMIT = 09fad1b
EQUIV_BASE_DIR = $(EQUIV_DIR)/base_rtl
EQUIV_BASE_REVISION = 16'h4600
$(EQUIV_INPUTS)/base.v: $(EQUIV_VIEWS) tools/equiv.mk
	@rm -rf $(EQUIV_BASE_DIR) && mkdir -p $(EQUIV_BASE_DIR)
	git archive $(EQUIV_BASE_COMMIT) rtl scripts/rtl_files.py design.json | tar -x -C $(EQUIV_BASE_DIR)
	sed -i "s/^\( *\)FeMaskAddress: read_mux = .*/&\n\18'h06: read_mux = $(EQUIV_BASE_REVISION);/" $(EQUIV_BASE_DIR)/rtl/reg_file.sv
	@grep -q "8'h06: read_mux = $(EQUIV_BASE_REVISION);" $(EQUIV_BASE_DIR)/rtl/reg_file.sv || { echo "the reference's read multiplexer was not found"; exit 1; }
	cd $(EQUIV_BASE_DIR) && $(REFERENCE) --top maesteg $(foreach lib,$(EQUIV_KIT_LIBS) $(EQUIV_VIEWS),--lib $(abspath $(lib))) \
		-o $(abspath $@) --findings $(abspath $(EQUIV_INPUTS))/base.findings \
		$$($(PYTHON) scripts/rtl_files.py | tr ' ' '\n' | grep -v rtl/tdmon.sv) > $(abspath $(EQUIV_DIR))/base.log 2>&1 \
		|| (grep -v SV-265 $(abspath $(EQUIV_DIR))/base.log | tail -20; exit 1)

# The queue entries of the seed queue and the best-two write queue are
# registers of their own under generate blocks now, where release 2.0 had
# rows of arrays. Without their pairs the search finds no relation in the
# budget, so equiv_names.py pairs them from the two references and gives
# the candidate the old names. The names only guide the search.
equiv_names = $(PYTHON) tools/equiv_names.py $(EQUIV_INPUTS)/base.v $(EQUIV_INPUTS)/ref.v $(1) $(2) $(3)

# runs a job in its folder and passes on exit 0 alone
# $(1): job, $(2): folder, $(3): what failed
equiv_run = cd -P $(2) && $(EQUIVALENCE) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	grep 'Verdict:' $(1).out | sed 's/.*Verdict: //'; \
	test $$status -eq 0 || { tail -20 $(1).out; echo "$(3) (exit $$status)"; exit 1; }

$(EQUIV_INPUTS)/placed_names.v $(EQUIV_DIR)/placed_names.map &: tools/equiv_names.py $(EQUIV_INPUTS)/base.v $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/placed.v
	$(call equiv_names,$(EQUIV_INPUTS)/placed.v,$(EQUIV_INPUTS)/placed_names.v,$(EQUIV_DIR)/placed_names.map)

.PHONY: equiv-base
equiv-base: $(EQUIV_INPUTS)/base.v $(EQUIV_INPUTS)/placed_names.v
	@$(call equiv_job,placed_names,,base)
	@$(call equiv_run,placed_names,$(EQUIV_DIR),equivalence of the placed netlist with release 2.2's RTL failed)

# The current RTL as the candidate, in Yosys's gate cells, since the
# checker takes word cells in the golden alone. Registers keep their names.
EQUIV_RTL_DIR := $(BUILD)/equiv_rtl
EQUIV_RTL_INPUTS := $(EQUIV_RTL_DIR)/in
equiv_gates = $(GATE_NETLIST) "$(foreach lib,$(EQUIV_KIT_LIBS) $(EQUIV_VIEWS),read_liberty $(lib);) \
	set_register_policy keep; set_keep_registers; set_design_rules -same_polarity; \
	read_rtl -top maesteg -blackbox tdmon $(2); synthesize -dump blast=$(1) -stop_after blast" > $(1:.v=.log) 2>&1 \
	|| (grep -v SV-265 $(1:.v=.log) | tail -20; exit 1)

$(EQUIV_RTL_INPUTS)/current.gates.v: $(EQUIV_REF_FILES) $(EQUIV_VIEWS) tools/equiv.mk
	@mkdir -p $(@D)
	$(call equiv_gates,$@,$(EQUIV_REF_FILES))

# the job's golden and libraries lie in its own inputs folder
EQUIV_RTL_COPIES = $(addprefix $(EQUIV_RTL_INPUTS)/,base.v base.v.boxes $(notdir $(EQUIV_VIEWS)))
$(EQUIV_RTL_COPIES) &: $(EQUIV_INPUTS)/base.v $(EQUIV_VIEWS)
	@mkdir -p $(EQUIV_RTL_INPUTS)
	cp $(EQUIV_INPUTS)/base.v $(EQUIV_INPUTS)/base.v.boxes $(EQUIV_VIEWS) $(EQUIV_RTL_INPUTS)/

$(EQUIV_RTL_INPUTS)/current.v $(EQUIV_RTL_DIR)/names.map &: tools/equiv_names.py $(EQUIV_RTL_INPUTS)/current.gates.v $(EQUIV_INPUTS)/base.v $(EQUIV_INPUTS)/ref.v
	$(call equiv_names,$(EQUIV_RTL_INPUTS)/current.gates.v,$(EQUIV_RTL_INPUTS)/current.v,$(EQUIV_RTL_DIR)/names.map)

.PHONY: equiv-rtl-base equiv-rtl-base-fails
equiv-rtl-base: $(EQUIV_RTL_COPIES) $(EQUIV_RTL_INPUTS)/current.v
	@$(call equiv_job,current,$(EQUIV_RTL_DIR),base)
	@echo "fine_cells: both" >> $(EQUIV_RTL_DIR)/current.yaml
	@$(call equiv_run,current,$(EQUIV_RTL_DIR),equivalence of the current RTL with release 2.2's RTL failed)

# The check must reject a copy of the current RTL whose Metal3 revision bit
# is drawn 1, so that REVISION reads 0x4610.
EQUIV_RTL_CHANGED = $(EQUIV_RTL_DIR)/changed
equiv-rtl-base-fails: $(EQUIV_RTL_COPIES) $(EQUIV_INPUTS)/base.v $(EQUIV_INPUTS)/ref.v
	@rm -rf $(EQUIV_RTL_CHANGED) && mkdir -p $(EQUIV_RTL_CHANGED)
	cp --parents $(EQUIV_REF_FILES) $(EQUIV_RTL_CHANGED)/
	sed -i "s/parameter logic \[8:0\] DRAWN = 9'd0/parameter logic [8:0] DRAWN = 9'd16/" $(EQUIV_RTL_CHANGED)/rtl/revision_cells.sv
	@if cmp -s rtl/revision_cells.sv $(EQUIV_RTL_CHANGED)/rtl/revision_cells.sv; then echo "the revision bits' line was not found"; exit 1; fi
	$(call equiv_gates,$(EQUIV_RTL_INPUTS)/changed.gates.v,$(addprefix $(EQUIV_RTL_CHANGED)/,$(EQUIV_REF_FILES)))
	$(call equiv_names,$(EQUIV_RTL_INPUTS)/changed.gates.v,$(EQUIV_RTL_INPUTS)/changed.v,$(EQUIV_RTL_DIR)/changed.map)
	@$(call equiv_job,changed,$(EQUIV_RTL_DIR),base)
	@echo "fine_cells: both" >> $(EQUIV_RTL_DIR)/changed.yaml
	@cd -P $(EQUIV_RTL_DIR) && $(EQUIVALENCE) --config changed.yaml > changed.out 2>&1; status=$$?; \
	grep 'Verdict:' changed.out | sed 's/.*Verdict: //'; \
	if [ $$status -eq 1 ]; then echo "equivalence check rejected the changed RTL, as it must"; \
	else tail -20 changed.out; echo "equivalence check did not reject the changed RTL (exit $$status)"; exit 1; fi
