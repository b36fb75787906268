# eqcheck on a mutant, kept for the record
# gatesyn ref writes both copies, and eqcheck takes the mutant as a netlist of
# Yosys gate cells. It has no relation between the clocks, and on mutant 02
# it ended with exit 2 (no relation between the registers found in 242 s).
MUTANT_EQCHECK_DIR := $(MUTANT_DIR)/eqcheck
MUTANT_EQCHECK ?= 02
MUTANT_REF_FILES = tests/mutants/macros.v tests/mutants/cells.v $(filter-out rtl/tdmon.sv,$(RTL_FILES))

.PHONY: mutant-eqcheck

mutant-eqcheck: tests/mutants/$(MUTANT_EQCHECK).patch
	@rm -rf $(MUTANT_EQCHECK_DIR)/tree && mkdir -p $(MUTANT_EQCHECK_DIR)/in $(MUTANT_EQCHECK_DIR)/tree
	cp -r rtl $(MUTANT_EQCHECK_DIR)/tree/ && patch -p1 -s -d $(MUTANT_EQCHECK_DIR)/tree < $<
	gatesyn ref --top maesteg -o $(MUTANT_EQCHECK_DIR)/in/gold.v $(MUTANT_REF_FILES) > $(MUTANT_EQCHECK_DIR)/gold.log 2>&1
	gatesyn ref --top maesteg -o $(MUTANT_EQCHECK_DIR)/in/mutant.v \
		$(patsubst rtl/%,$(MUTANT_EQCHECK_DIR)/tree/rtl/%,$(MUTANT_REF_FILES)) > $(MUTANT_EQCHECK_DIR)/mutant.log 2>&1
	yosys -q -p "read_verilog -lib tests/mutants/macros.v; read_verilog -icells $(MUTANT_EQCHECK_DIR)/in/mutant.v; \
		hierarchy -top maesteg; proc; techmap; opt_clean; setundef -zero; \
		write_verilog -noattr -noexpr $(MUTANT_EQCHECK_DIR)/in/netlist.v"
	@printf '%s\n' "input_paths:" "  - ['in/gold.v', 'in/gold.v.boxes']" "  - ['in/netlist.v', 'in/gold.v.boxes']" \
		"verilog_design1_top: 'maesteg'" "verilog_design2_top: 'maesteg'" "mode: reset" "golden_x: free" \
		"coarse_cells: true" "fine_cells: both" "clock: ['clk_core', 'clk_xing', 'ring_clk']" "control_rule: off" \
		"constants: {scan_en: 0, test_mode: 0}" "reset: {rst_n: 0, ring_rst_n: 0}" "reset_cycles: 4" \
		"report_json: mutant.json" "log_file: mutant.log" "threads: 4" "budget_wall_s: 300" > $(MUTANT_EQCHECK_DIR)/mutant.yaml
	@cd -P $(MUTANT_EQCHECK_DIR) && eqcheck --config mutant.yaml > mutant.out 2>&1; status=$$?; \
	grep 'Verdict:' mutant.out | sed 's/.*Verdict: //'; exit $$status
