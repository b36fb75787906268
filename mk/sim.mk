SIM_DIR ?= build/sim
SIM_PERIOD_NS ?= 8.695
SIM_CASES_DIR ?= tests/cases
SIM_CASES ?= $(sort $(basename $(notdir $(wildcard $(SIM_CASES_DIR)/*.hex))))
SIM_ARGS = +period_ns=$(SIM_PERIOD_NS) +cases=$(SIM_CASES_DIR)

# sources: the rtl without the monitor's black box, then models, then the testbench
SIM_RTL = $(filter-out rtl/tdmon.sv,$(shell python3 scripts/rtl_files.py))
SIM_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	views/tdmon_model.sv \
	$(SIM_DIR)/cells/kit_cells.v
SIM_BENCH = $(wildcard tb/*.sv)
SIM_FILES = $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
SIM_BIN = $(SIM_DIR)/obj/Vmaesteg_tb

# a run passes when it exits cleanly and its last line, apart from the simulator's own report, is BENCH PASS
sim_verdict = test $(2) -eq 0 && ! grep -q 'BENCH FAIL' $(1) && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: sim sim-all sim-build

$(SIM_DIR)/cells/kit_cells.v: scripts/cell_models.sh
	sh scripts/cell_models.sh $(SIM_DIR)/cells

$(SIM_DIR)/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	printf '%s\n' $(SIM_FILES) > $@

$(SIM_BIN): $(SIM_FILES)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --assert \
		--top-module maesteg_tb -Mdir $(SIM_DIR)/obj $(SIM_FILES) > $(SIM_DIR)/build.log 2>&1 \
		|| { grep -A3 '%Error' $(SIM_DIR)/build.log | head -40; exit 1; }

sim-build: $(SIM_BIN)

sim: $(SIM_BIN)
	@test -n "$(TEST)" || { echo "usage: make sim TEST=name"; exit 1; }
	@$(SIM_BIN) +test=$(TEST) $(SIM_ARGS) > $(SIM_DIR)/$(TEST).log 2>&1; status=$$?; \
	cat $(SIM_DIR)/$(TEST).log; \
	$(call sim_verdict,$(SIM_DIR)/$(TEST).log,$$status)

sim-all: $(SIM_BIN)
	@failed=""; total=0; \
	for case in $(SIM_CASES); do \
		start=$$(date +%s.%N); \
		$(SIM_BIN) +test=$$case $(SIM_ARGS) > $(SIM_DIR)/$$case.log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if $(call sim_verdict,$(SIM_DIR)/$$case.log,$$status); then verdict=pass; else verdict=FAIL; failed="$$failed $$case"; fi; \
		printf '%-16s %-5s %6.2f s\n' $$case $$verdict $$seconds; \
		total=$$(echo "$$total + $$seconds" | bc); \
	done; \
	printf '%-16s %-5s %6.2f s\n' total "" $$total; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

include tools/sim.mk
