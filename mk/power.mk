include tools/power.mk

# Power by group and unit, at the fast corner, of one stage of the layout on
# the activity of simulated runs of its netlist (flow/power_report.tcl).
#   make power-report                       the ECO stage, every run below
#   make power-report POWER_STAGE=3_cts     a trial at the clock tree stage
#   make power-report POWER_FLOW_DIR=DIR    another build's layout
# Runs: name, bench run, mode of the constraints, cases, core period, and a
# variable that bounds the span counted. The peak is the bench's workload
# over its measurement window, from the opening to the closing MARK record,
# which is the traffic that sign-off's power and drop take too; the whole
# workload run, with its reset, configuration and drain, is reported beside
# it. The memory self-test runs all eleven macros, whole and from start to
# end of the test; the light case is the bench's random case (clusters on
# each top port in 60% of slots and seeds on each bottom port in 50%,
# against 100% in the workload); scan shift runs the chains at 25 MHz. The
# 115 MHz part's runs take 8.695 ns.
POWER_STAGE ?= 7_eco
POWER_FLOW_DIR ?= $(FLOW_DIR)
POWER_DIR ?= $(BUILD)/power/$(POWER_STAGE)
POWER_RUNS = peak:workload:func:$(GRADE_CASES):$(GRADE_PERIOD_NS):maesteg_tb.window_open \
	workload:workload:func:$(GRADE_CASES):$(GRADE_PERIOD_NS) \
	bist:bist:bist:$(GRADE_CASES):$(GRADE_PERIOD_NS) \
	bist_window:bist:bist:$(GRADE_CASES):$(GRADE_PERIOD_NS):maesteg_tb.dut.\u_core/u_mbist/busy \
	light:random:func:$(GRADE_CASES):$(GRADE_PERIOD_NS) \
	peak_115:workload:115_func:tests/cases:8.695:maesteg_tb.window_open \
	workload_115:workload:115_func:tests/cases:8.695 \
	bist_115:bist:115_bist:tests/cases:8.695
POWER_NETLIST = $(POWER_DIR)/netlist.v
POWER_COUNTER = $(BUILD)/power/vcd_activity
POWER_SUMMARY_ROWS = peak workload bist bist_window light shift peak_115 workload_115 bist_115

.PHONY: power-report power-report-fails power-window power-window-fails

$(POWER_COUNTER): scripts/vcd_activity.cpp
	@mkdir -p $(@D)
	g++ -O2 -std=c++17 -o $@ $<

$(POWER_NETLIST): $(POWER_FLOW_DIR)/$(POWER_STAGE).def flow/write_netlist.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(POWER_FLOW_DIR) STAGE=$(POWER_STAGE) STAGE_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 \
		|| (tail -20 $(POWER_DIR)/netlist.log; exit 1)

# one bench run: its activity table (the dump is removed once counted)
define power_run
$(POWER_DIR)/$(1).tsv: $(POWER_NETLIST) $(SCAN_MODELS) tb/maesteg_tb.sv $(4)/$(2).hex $(POWER_COUNTER)
	@printf '%s\n' $(POWER_NETLIST) $(SCAN_MODELS) tb/maesteg_tb.sv > $(POWER_DIR)/$(1).f
	@printf '%s\n' +test=$(2) +cases=$(4) +period_ns=$(5) > $(POWER_DIR)/$(1).args
	@$$(call power_sim,$(POWER_DIR)/$(1).f,maesteg_tb,$(POWER_DIR)/$(1).args,$(POWER_DIR)/$(1).vcd,$(POWER_DIR)/$(1).log); status=$$$$?; \
	if [ $$$$status -ne 0 ] || grep -q 'BENCH FAIL' $(POWER_DIR)/$(1).log || ! grep -v '^- ' $(POWER_DIR)/$(1).log | tail -n 1 | grep -qx 'BENCH PASS'; then \
		tail -n 20 $(POWER_DIR)/$(1).log; rm -f $(POWER_DIR)/$(1).vcd; echo "power run $(1) failed (exit $$$$status)"; exit 1; fi
	$(POWER_COUNTER) $(POWER_DIR)/$(1).vcd maesteg_tb.dut $$@ $(if $(6),'$(6)') || { rm -f $(POWER_DIR)/$(1).vcd $$@; exit 1; }
	@rm -f $(POWER_DIR)/$(1).vcd

$(POWER_DIR)/$(1).txt: $(POWER_DIR)/$(1).tsv $(POWER_FLOW_DIR)/$(POWER_STAGE).def flow/power_report.tcl constraints/maesteg_$(3).sdc
	FLOW_BUILD=$(POWER_FLOW_DIR) STAGE=$(POWER_STAGE) MODE=$(3) ACTIVITY=$$< REPORT=$$@ \
		$(POWER_ENGINE) flow/power_report.tcl > $(POWER_DIR)/$(1).report.log 2>&1 \
		&& ! grep -q '^Error' $(POWER_DIR)/$(1).report.log && test -s $$@ \
		|| { tail -n 20 $(POWER_DIR)/$(1).report.log; rm -f $$@; exit 1; }
endef
power_field = $(word $(1),$(subst :, ,$(2)))
$(foreach run,$(POWER_RUNS),$(eval $(call power_run,$(call power_field,1,$(run)),$(call power_field,2,$(run)),$(call power_field,3,$(run)),$(call power_field,4,$(run)),$(call power_field,5,$(run)),$(call power_field,6,$(run)))))

# scan shift at 25 MHz through every chain, on the scan bench
$(POWER_DIR)/shift.tsv: $(POWER_NETLIST) $(POWER_FLOW_DIR)/scan_chains.json $(SCAN_MODELS) tests/scan/scan_shift_tb.sv $(POWER_COUNTER)
	@$(PYTHON) scripts/scan_chains.py --chains $(POWER_FLOW_DIR)/scan_chains.json --netlist $(POWER_NETLIST) --out $(POWER_DIR)/shift.args
	@printf '%s\n' $(POWER_NETLIST) $(SCAN_MODELS) tests/scan/scan_shift_tb.sv > $(POWER_DIR)/shift.f
	@$(call power_sim,$(POWER_DIR)/shift.f,scan_shift_tb,$(POWER_DIR)/shift.args,$(POWER_DIR)/shift.vcd,$(POWER_DIR)/shift.log); status=$$?; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(POWER_DIR)/shift.log | grep -q '^SCAN SHIFT PASS'; then \
		tail -n 20 $(POWER_DIR)/shift.log; rm -f $(POWER_DIR)/shift.vcd; echo "power run shift failed (exit $$status)"; exit 1; fi
	$(POWER_COUNTER) $(POWER_DIR)/shift.vcd scan_shift_tb.dut $@ || { rm -f $(POWER_DIR)/shift.vcd $@; exit 1; }
	@rm -f $(POWER_DIR)/shift.vcd

$(POWER_DIR)/shift.txt: $(POWER_DIR)/shift.tsv $(POWER_FLOW_DIR)/$(POWER_STAGE).def flow/power_report.tcl constraints/maesteg_shift.sdc
	FLOW_BUILD=$(POWER_FLOW_DIR) STAGE=$(POWER_STAGE) MODE=shift ACTIVITY=$< REPORT=$@ \
		$(POWER_ENGINE) flow/power_report.tcl > $(POWER_DIR)/shift.report.log 2>&1 \
		&& ! grep -q '^Error' $(POWER_DIR)/shift.report.log && test -s $@ \
		|| { tail -n 20 $(POWER_DIR)/shift.report.log; rm -f $@; exit 1; }

# Sign-off's power windows are fixed times, so they are held to the window
# that the bench opens and closes in the same runs.
power-window: $(POWER_DIR)/peak.tsv $(POWER_DIR)/peak_115.tsv scripts/check_power_window.py
	$(PYTHON) scripts/check_power_window.py --activity $(POWER_DIR)/peak.tsv --config signoff/maesteg_g130.toml
	$(PYTHON) scripts/check_power_window.py --activity $(POWER_DIR)/peak_115.tsv --config signoff/maesteg.toml

# the check must refuse the 115 MHz window against the 130 MHz run
power-window-fails: $(POWER_DIR)/peak.tsv scripts/check_power_window.py
	@if $(PYTHON) scripts/check_power_window.py --activity $(POWER_DIR)/peak.tsv --config signoff/maesteg.toml; then \
		echo "power window check accepted another period's window"; exit 1; \
	else echo "power window check refused another period's window, as it must"; fi

power-report: $(foreach row,$(POWER_SUMMARY_ROWS),$(POWER_DIR)/$(row).txt) scripts/power_summary.py power-window
	$(PYTHON) scripts/power_summary.py --out $(POWER_DIR)/summary.txt $(foreach row,$(POWER_SUMMARY_ROWS),$(row)=$(POWER_DIR)/$(row).txt)

# the report must refuse an activity table that lacks nets
power-report-fails: $(POWER_DIR)/peak.tsv power-window-fails
	@head -n 1000 $(POWER_DIR)/peak.tsv > $(POWER_DIR)/cut.tsv && tail -n 1 $(POWER_DIR)/peak.tsv >> $(POWER_DIR)/cut.tsv; \
	if FLOW_BUILD=$(POWER_FLOW_DIR) STAGE=$(POWER_STAGE) MODE=func ACTIVITY=$(POWER_DIR)/cut.tsv REPORT=$(POWER_DIR)/cut.txt \
		$(POWER_ENGINE) flow/power_report.tcl > $(POWER_DIR)/cut.report.log 2>&1 && ! grep -q '^Error' $(POWER_DIR)/cut.report.log; then \
		echo "power report accepted a table without most nets"; exit 1; \
	else grep -h '^Error' $(POWER_DIR)/cut.report.log; echo "power report rejected the cut table, as it must"; fi
