include tools/own.mk

OWN_DIR := $(BUILD)/own
OWN_CHECKS = scan-shift four-state bist-netlist ir-em ir-em-115 ir-em-bist figures check-spares

# inputs, each replaceable on the command line
# The supply and figure checks read a copy of a sign-off run of the final
# layout with its bench, placement, power and drop, made ahead of the full
# run, so that the full run's planted faults find them in their copies.
SUPPLY_RUN_DIR = $(BUILD)/signoff/supply
SUPPLY_COPY = $(OWN_DIR)/supply_run
SIGNOFF_TOML ?= signoff/maesteg_g130.toml
NETLIST ?= $(OWN_DIR)/placed.v
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.json
IR_RUN ?= $(SUPPLY_COPY)
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
FIGURE_REPORTS ?= $(SUPPLY_COPY)/report.json

SRAM_MODELS = $(foreach model,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist,$(LIB_DIR)/sg13g2_sram/verilog/$(model).v)
KIT_MODELS = $(LIB_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v $(LIB_DIR)/sg13g2_io/verilog/sg13g2_io.v $(SRAM_MODELS) views/tdmon_model.sv

.PHONY: own-checks $(OWN_CHECKS) $(addsuffix -fails,$(OWN_CHECKS)) supply-run supply-run-115 supply-run-bist

# the run that the supply and figure checks read
supply-run: $(GRADE_DESIGN)
	signoff run $(SIGNOFF_TOML) --only bench,placement,power,ir -j 8 --out $(SUPPLY_RUN_DIR)
	rm -rf $(SUPPLY_COPY) && mkdir -p $(SUPPLY_COPY)/ir
	cp $(SUPPLY_RUN_DIR)/report.json $(SUPPLY_COPY)/
	cp $(SUPPLY_RUN_DIR)/ir/VDD.current.csv $(SUPPLY_RUN_DIR)/ir/VDD.voltage.csv \
		$(SUPPLY_RUN_DIR)/ir/VSS.current.csv $(SUPPLY_RUN_DIR)/ir/VSS.voltage.csv $(SUPPLY_COPY)/ir/

# the same for the 115 MHz part, whose traffic draws less but lasts longer
SUPPLY_115_RUN_DIR = $(BUILD)/signoff/supply_115
SUPPLY_115_COPY = $(OWN_DIR)/supply_run_115
supply-run-115:
	signoff run signoff/maesteg.toml --only bench,placement,power,ir -j 8 --out $(SUPPLY_115_RUN_DIR)
	rm -rf $(SUPPLY_115_COPY) && mkdir -p $(SUPPLY_115_COPY)/ir
	cp $(SUPPLY_115_RUN_DIR)/report.json $(SUPPLY_115_COPY)/
	cp $(SUPPLY_115_RUN_DIR)/ir/VDD.current.csv $(SUPPLY_115_RUN_DIR)/ir/VDD.voltage.csv \
		$(SUPPLY_115_RUN_DIR)/ir/VSS.current.csv $(SUPPLY_115_RUN_DIR)/ir/VSS.voltage.csv $(SUPPLY_115_COPY)/ir/

# the same with the memory self-test as the workload, which reads all eleven
# macros every cycle; its drop and current density are checked as the peak's
SUPPLY_BIST_RUN_DIR = $(BUILD)/signoff/supply_bist
SUPPLY_BIST_COPY = $(OWN_DIR)/supply_run_bist
supply-run-bist: $(GRADE_DESIGN)
	signoff run signoff/maesteg_g130_bist.toml --only bench,placement,power,ir -j 8 --out $(SUPPLY_BIST_RUN_DIR)
	rm -rf $(SUPPLY_BIST_COPY) && mkdir -p $(SUPPLY_BIST_COPY)/ir
	cp $(SUPPLY_BIST_RUN_DIR)/report.json $(SUPPLY_BIST_COPY)/
	cp $(SUPPLY_BIST_RUN_DIR)/ir/VDD.current.csv $(SUPPLY_BIST_RUN_DIR)/ir/VDD.voltage.csv \
		$(SUPPLY_BIST_RUN_DIR)/ir/VSS.current.csv $(SUPPLY_BIST_RUN_DIR)/ir/VSS.voltage.csv $(SUPPLY_BIST_COPY)/ir/

own-checks: $(OWN_CHECKS)

# placed netlist
$(OWN_DIR)/placed.v: $(FLOW_DIR)/2_place.def flow/write_netlist.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(FLOW_DIR) STAGE=2_place STAGE_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(OWN_DIR)/netlist.log 2>&1 \
		|| (tail -20 $(OWN_DIR)/netlist.log; exit 1)

# scan shift through every chain
SCAN_DIR := $(OWN_DIR)/scan
SCAN_MODELS = $(SCAN_DIR)/sg13g2_stdcell.v $(KIT_MODELS)

$(SCAN_DIR)/sg13g2_stdcell.v: scripts/delayed_cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/delayed_cell_models.py $(LIB_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

# one run: netlist, name
scan_run = rm -f $(SCAN_DIR)/$(2).log \
	&& $(PYTHON) scripts/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(1) --out $(SCAN_DIR)/$(2).args \
	&& printf '%s\n' $(1) $(SCAN_MODELS) tests/scan/scan_shift_tb.sv > $(SCAN_DIR)/$(2).f \
	&& $(call own_sim,$(SCAN_DIR)/$(2).f,scan_shift_tb,$(SCAN_DIR)/$(2).args,$(SCAN_DIR)/$(2).log)

scan-shift: $(NETLIST) $(SCAN_CHAINS) $(SCAN_MODELS) tests/scan/scan_shift_tb.sv
	@$(call scan_run,$(NETLIST),netlist); status=$$?; \
	grep -h '^chain [0-9]*: [0-9]* flops' $(SCAN_DIR)/netlist.log; \
	if [ $$status -eq 0 ] && tail -n 1 $(SCAN_DIR)/netlist.log | grep -q '^SCAN SHIFT PASS'; then tail -n 1 $(SCAN_DIR)/netlist.log; \
	else tail -n 20 $(SCAN_DIR)/netlist.log; echo "SCAN SHIFT FAIL: $(NETLIST) (exit $$status)"; exit 1; fi

# the check must reject a cut chain and two flops swapped between chains
scan-shift-fails: $(NETLIST) $(SCAN_CHAINS) $(SCAN_MODELS) tests/scan/scan_shift_tb.sv tests/cases/break_scan_chain.py
	@for kind in cut swap; do \
		$(PYTHON) tests/cases/break_scan_chain.py $$kind $(NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/$$kind.v || exit 1; \
		$(call scan_run,$(SCAN_DIR)/$$kind.v,$$kind); status=$$?; \
		if [ $$status -ne 0 ] && grep -q '^SCAN SHIFT FAIL: .* chains wrong' $(SCAN_DIR)/$$kind.log; then \
			grep -h '^SCAN SHIFT FAIL' $(SCAN_DIR)/$$kind.log; echo "scan-shift rejected the $$kind netlist, as it must"; \
		else tail -n 20 $(SCAN_DIR)/$$kind.log; echo "scan-shift did not reject the $$kind netlist (exit $$status)"; exit 1; fi; \
	done

# four states from reset
FOUR_STATE_DIR := $(OWN_DIR)/four_state
FOUR_STATE_MODELS = $(LIB_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)

# one run: design files and models, name, define or nothing
four_state_run = mkdir -p $(FOUR_STATE_DIR) && rm -f $(FOUR_STATE_DIR)/$(2).log \
	&& printf '%s\n' $(filter-out %/tdmon.sv,$(1)) tests/four_state/four_state_tb.sv > $(FOUR_STATE_DIR)/$(2).f \
	&& $(call own_sim,$(FOUR_STATE_DIR)/$(2).f,four_state_tb,,$(FOUR_STATE_DIR)/$(2).log,$(3))

# the RTL with its registers watched, then the netlist at its pins
# the RTL that the four-state run watches, by default the design's
FOUR_STATE_RTL ?= $(RTL_FILES)
four-state: $(FOUR_STATE_RTL) $(NETLIST) $(SCAN_MODELS) tests/four_state/four_state_tb.sv
	@for run in rtl netlist; do \
		if [ $$run = rtl ]; then $(call four_state_run,$(FOUR_STATE_RTL) $(FOUR_STATE_MODELS),rtl); \
		else $(call four_state_run,$(NETLIST) $(SCAN_MODELS),netlist,NETLIST); fi; status=$$?; \
		if [ $$status -eq 0 ] && tail -n 1 $(FOUR_STATE_DIR)/$$run.log | grep -q '^FOUR STATE PASS'; then \
			echo "$$run: $$(tail -n 1 $(FOUR_STATE_DIR)/$$run.log)"; \
		else tail -n 20 $(FOUR_STATE_DIR)/$$run.log; echo "FOUR STATE FAIL: $$run (exit $$status)"; exit 1; fi; \
	done

# the check must reject the RTL with the FIFO's read pointer left out of reset
FOUR_STATE_BAD = $(FOUR_STATE_DIR)/no_reset
four-state-fails: $(RTL_FILES) tests/four_state/four_state_tb.sv tests/cases/stub_fifo_no_reset.patch
	@rm -rf $(FOUR_STATE_BAD) && mkdir -p $(FOUR_STATE_BAD) && cp -r rtl $(FOUR_STATE_BAD)/ \
		&& patch -s -p1 -d $(FOUR_STATE_BAD) < tests/cases/stub_fifo_no_reset.patch || exit 1; \
	$(call four_state_run,$(RTL_FILES:%=$(FOUR_STATE_BAD)/%) $(FOUR_STATE_MODELS),no_reset); status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^stub_fifo.read_pointer: unknown' $(FOUR_STATE_DIR)/no_reset.log; then \
		grep -h '^FOUR STATE FAIL' $(FOUR_STATE_DIR)/no_reset.log; echo "four-state rejected the RTL without the read pointer reset, as it must"; \
	else tail -n 20 $(FOUR_STATE_DIR)/no_reset.log; echo "four-state did not reject the RTL without the read pointer reset (exit $$status)"; exit 1; fi

# memory BIST through the ring on the netlist, the bench's own bist case
BIST_DIR := $(OWN_DIR)/bist
BIST_ARGS = +test=bist +cases=$(GRADE_CASES) +period_ns=$(GRADE_PERIOD_NS)

# one run: netlist, models, name
bist_run = mkdir -p $(BIST_DIR) && rm -f $(BIST_DIR)/$(3).log \
	&& printf '%s\n' $(BIST_ARGS) > $(BIST_DIR)/$(3).args \
	&& printf '%s\n' $(1) $(2) tb/maesteg_tb.sv > $(BIST_DIR)/$(3).f \
	&& $(call own_sim,$(BIST_DIR)/$(3).f,maesteg_tb,$(BIST_DIR)/$(3).args,$(BIST_DIR)/$(3).log)

bist-netlist: $(NETLIST) $(SCAN_MODELS) tb/maesteg_tb.sv $(GRADE_CASES)/bist.hex
	@$(call bist_run,$(NETLIST),$(SCAN_MODELS),netlist); status=$$?; \
	if [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(BIST_DIR)/netlist.log && grep -v '^- ' $(BIST_DIR)/netlist.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
		echo "bist-netlist: BENCH PASS on $(NETLIST)"; \
	else tail -n 20 $(BIST_DIR)/netlist.log; echo "BIST FAIL: $(NETLIST) (exit $$status)"; exit 1; fi

# the check must reject the netlist on a two-port SRAM model with a stuck read bit
BIST_BAD_MODEL = $(BIST_DIR)/stuck_core_model.v
bist-netlist-fails: $(NETLIST) $(SCAN_MODELS) tb/maesteg_tb.sv $(GRADE_CASES)/bist.hex tests/cases/stuck_read_bit.py
	@mkdir -p $(BIST_DIR) && $(PYTHON) tests/cases/stuck_read_bit.py \
		$(LIB_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(BIST_BAD_MODEL) || exit 1; \
	$(call bist_run,$(NETLIST),$(subst $(LIB_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v,$(BIST_BAD_MODEL),$(SCAN_MODELS)),stuck); status=$$?; \
	if grep -q 'BENCH FAIL' $(BIST_DIR)/stuck.log; then \
		grep -m 2 'ring read of' $(BIST_DIR)/stuck.log; echo "bist-netlist rejected the stuck read bit, as it must"; \
	else tail -n 20 $(BIST_DIR)/stuck.log; echo "bist-netlist did not reject the stuck read bit (exit $$status)"; exit 1; fi

CI_TARGETS += bist-netlist bist-netlist-fails

# static drop and current density of the supply grid
PAD_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef
supply_check = $(PYTHON) scripts/check_supply.py --run $(1) --lef $(TECH_LEF) $(addprefix --pad-lef ,$(PAD_LEFS))

ir-em:
	@$(call supply_check,$(IR_RUN))

ir-em-115:
	@$(call supply_check,$(SUPPLY_115_COPY))

ir-em-bist:
	@$(call supply_check,$(SUPPLY_BIST_COPY))

# the check must reject the run's results with one strap carrying 1 A
ir-em-fails:
	@rm -rf $(OWN_DIR)/cases/hot_ir
	@$(PYTHON) tests/cases/raise_current.py $(IR_RUN) $(OWN_DIR)/cases/hot_ir || exit 1; \
	$(call supply_check,$(OWN_DIR)/cases/hot_ir) > $(OWN_DIR)/cases/hot_ir.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^VDD: .* 1 over 70 %' $(OWN_DIR)/cases/hot_ir.txt; then \
		tail -n 1 $(OWN_DIR)/cases/hot_ir.txt; echo "ir-em rejected the raised strap current, as it must"; \
	else cat $(OWN_DIR)/cases/hot_ir.txt; echo "ir-em did not reject the raised strap current (exit $$status)"; exit 1; fi

# throughput, latency and utilization against their targets
figures:
	@$(PYTHON) scripts/check_figures.py $(FIGURE_REPORTS)

# the check must reject a report whose latency is one crossing over
figures-fails:
	@mkdir -p $(OWN_DIR)/cases
	@$(PYTHON) tests/cases/miss_figures.py $(firstword $(FIGURE_REPORTS)) $(OWN_DIR)/cases/late_report.json || exit 1; \
	$(PYTHON) scripts/check_figures.py $(OWN_DIR)/cases/late_report.json $(wordlist 2,99,$(FIGURE_REPORTS)) > $(OWN_DIR)/cases/late_report.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^bench_latency_crossings .* FAIL' $(OWN_DIR)/cases/late_report.txt; then \
		tail -n 1 $(OWN_DIR)/cases/late_report.txt; echo "figures rejected the late report, as it must"; \
	else cat $(OWN_DIR)/cases/late_report.txt; echo "figures did not reject the late report (exit $$status)"; exit 1; fi

# drop maps, supply pad currents and worst supply items of the supply run,
# for the sign-off notes (generated into doc/)
SUPPLY_CONFIG = $(SIGNOFF_TOML)
supply_maps = $(PYTHON) scripts/supply_maps.py --run $(1) --config $(2) --lef $(TECH_LEF) $(addprefix --pad-lef ,$(PAD_LEFS)) \
	--out-dir $(3) --rst $(3)/supply.rst
.PHONY: supply-maps supply-maps-fails
supply-maps:
	@$(call supply_maps,$(IR_RUN),$(SUPPLY_CONFIG),doc)

# the pad currents must add up to the grid's load: a configuration without
# one VDD feed point must be rejected
supply-maps-fails:
	@rm -rf $(OWN_DIR)/cases/no_feed && mkdir -p $(OWN_DIR)/cases/no_feed
	@$(PYTHON) tests/cases/drop_feed_point.py $(SUPPLY_CONFIG) $(OWN_DIR)/cases/no_feed/maesteg.toml || exit 1; \
	$(call supply_maps,$(IR_RUN),$(OWN_DIR)/cases/no_feed/maesteg.toml,$(OWN_DIR)/cases/no_feed) > $(OWN_DIR)/cases/no_feed.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^SUPPLY MAPS FAIL: the VDD pads carry .* and the core grid draws' $(OWN_DIR)/cases/no_feed.txt; then \
		tail -n 1 $(OWN_DIR)/cases/no_feed.txt; echo "supply-maps rejected the missing feed point, as it must"; \
	else cat $(OWN_DIR)/cases/no_feed.txt; echo "supply-maps did not reject the missing feed point (exit $$status)"; exit 1; fi

# the kit's antenna deck made stricter at run time (scripts/strict_antenna.py),
# on the final GDS; it takes about 45 minutes on one thread
ANTENNA_DIR := $(BUILD)/antenna
KIT_ANTENNA_DECK = $(KLAYOUT_TECH)/tech/drc/rule_decks/antenna.drc
STRICT_DECK = $(ANTENNA_DIR)/strict.drc
ANTENNA_SECONDS ?= 7200
# one run: deck, GDS, top cell, name
antenna_run = timeout $(ANTENNA_SECONDS) $(KLAYOUT_BATCH) -r $(1) -rd input=$(abspath $(2)) -rd topcell=$(3) \
	-rd report=$(abspath $(ANTENNA_DIR))/$(4).lyrdb > $(ANTENNA_DIR)/$(4).log 2>&1 \
	&& $(PYTHON) scripts/strict_antenna.py report $(ANTENNA_DIR)/$(4).lyrdb --log $(ANTENNA_DIR)/$(4).log > $(ANTENNA_DIR)/$(4).txt
.PHONY: antenna-strict antenna-strict-fails
$(STRICT_DECK): scripts/strict_antenna.py
	$(PYTHON) scripts/strict_antenna.py derive --kit-deck $(KIT_ANTENNA_DECK) --out $@

ANTENNA_GDS ?= $(FINAL_DIR)/maesteg.gds
antenna-strict: $(ANTENNA_GDS) $(STRICT_DECK)
	@rm -f $(ANTENNA_DIR)/maesteg.*; $(call antenna_run,$(STRICT_DECK),$<,maesteg,maesteg); status=$$?; \
	if [ $$status -eq 0 ]; then cat $(ANTENNA_DIR)/maesteg.txt; \
	else tail -n 5 $(ANTENNA_DIR)/maesteg.log; cat $(ANTENNA_DIR)/maesteg.txt 2>/dev/null; echo "ANTENNA FAIL: $< (exit $$status)"; exit 1; fi

# a gate on a long Metal1 wire whose diode only Metal2 joins: the kit's deck
# passes it and the strict deck must not
antenna-strict-fails: $(STRICT_DECK) tests/cases/antenna_case.py
	@mkdir -p $(ANTENNA_DIR) && $(PYTHON) tests/cases/antenna_case.py $(ANTENNA_DIR)/case.gds > /dev/null || exit 1; \
	$(call antenna_run,$(KIT_ANTENNA_DECK),$(ANTENNA_DIR)/case.gds,antenna_case,case_kit); kit=$$?; \
	$(call antenna_run,$(STRICT_DECK),$(ANTENNA_DIR)/case.gds,antenna_case,case_strict); strict=$$?; \
	if [ $$kit -eq 0 ] && [ $$strict -eq 1 ] && grep -q '^  Ant.b_Metal1: 1 ' $(ANTENNA_DIR)/case_strict.txt; then \
		tail -n 1 $(ANTENNA_DIR)/case_kit.txt; grep '^  Ant.b_Metal1 at' $(ANTENNA_DIR)/case_strict.txt; \
		echo "antenna-strict rejected the gate whose diode only Metal2 joins, which the kit's deck passes, as it must"; \
	else cat $(ANTENNA_DIR)/case_kit.txt $(ANTENNA_DIR)/case_strict.txt; echo "antenna-strict-fails: kit exit $$kit, strict exit $$strict"; exit 1; fi
CI_TARGETS += antenna-strict-fails
