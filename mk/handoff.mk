include tools/handoff.mk

# views for chip integration, from the last stage of the layout
FINAL_STAGE ?= 7_eco
FINAL_STAGE_DIR ?= $(FLOW_DIR)
FINAL_GDS ?= $(FLOW_DIR)/maesteg.gds
SCAN_RECORD ?= $(FLOW_DIR)/scan_chains.json
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 3
HANDOFF_READER ?= openroad -exit
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) THREADS=$(HANDOFF_THREADS)

HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift capture bist
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/maesteg_%.spef)
HANDOFF_LIB := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/maesteg_%.lib)
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/maesteg_%.sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/maesteg.,gds def v lef) $(HANDOFF_DIR)/maesteg_pg.v $(HANDOFF_SPEF) $(HANDOFF_LIB) $(HANDOFF_SDC)
HANDOFF_CHECKS := $(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/check_%.txt) $(HANDOFF_LOGS)/check_supply_netlist.txt \
	$(HANDOFF_CORNERS:%=$(HANDOFF_LOGS)/spef_%.txt)
HANDOFF_COMMON := flow/handoff_views.tcl flow/settings.tcl flow/stage_settings.tcl

.PHONY: handoff pinout check-pinout check-pinout-fails check-supply-netlist-fails check-scan-order-fails

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_DIR)/pinout.txt $(HANDOFF_DIR)/scan_order.txt
	cmp $(FINAL_STAGE_DIR)/$(FINAL_STAGE).def $(HANDOFF_DIR)/maesteg.def
	cmp $(FINAL_GDS) $(HANDOFF_DIR)/maesteg.gds
	@for check in $(HANDOFF_CHECKS); do echo "$$(basename $$check .txt):"; cat $$check; done

# outputs that are missing or empty fail the step and are removed, so that
# the next run makes them again
handoff_outputs = for file in $(1); do \
	test -s $$file || { echo "hand-off: $$file is missing or empty"; rm -f $(1); exit 1; }; done

# one session: script, log name, outputs, more environment, tool if not the layout tool
handoff_run = $(HANDOFF_ENV) $(4) $(if $(5),$(5),$(HANDOFF_LAYOUT)) $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 \
	|| { grep "ERROR\|CHECK FAIL" $(HANDOFF_LOGS)/$(2).log | tail -20; rm -f $(3); exit 1; }; \
	$(call handoff_outputs,$(3))

# copies
# The stage files are usually held back with make -o while the layout is
# rebuilt elsewhere, which hides their changes from make, so the copies are
# compared on every run and replaced only when their source has changed.
# A DEF older than the monitor views that the layout reads is refused. So is
# a GDS that is older than that DEF or than the stream that it is filled
# from, and a stream older than the DEF.
.PHONY: handoff-sources
handoff-sources: ;
FINAL_STREAM = $(FINAL_STAGE_DIR)/$(FINAL_STAGE).gds

$(HANDOFF_DIR)/maesteg.def: $(FINAL_STAGE_DIR)/$(FINAL_STAGE).def handoff-sources
	@mkdir -p $(HANDOFF_LOGS)
	@for view in $(TDMON_VIEWS); do test ! $$view -nt $< || { echo "hand-off: $$view is newer than $(FINAL_STAGE).def"; exit 1; }; done
	@cmp -s $< $@ || { echo "cp $< $@"; cp $< $@; }
	@$(call handoff_outputs,$@)

$(HANDOFF_DIR)/maesteg.gds: $(FINAL_GDS) $(FINAL_STAGE_DIR)/$(FINAL_STAGE).def handoff-sources
	@mkdir -p $(HANDOFF_LOGS)
	@test $< -nt $(FINAL_STAGE_DIR)/$(FINAL_STAGE).def || { echo "hand-off: $< is older than $(FINAL_STAGE).def"; exit 1; }
	@test ! -e $(FINAL_STREAM) -o \( $(FINAL_STREAM) -nt $(FINAL_STAGE_DIR)/$(FINAL_STAGE).def -a ! $(FINAL_STREAM) -nt $< \) \
		|| { echo "hand-off: $< is not filled from a stream of $(FINAL_STAGE).def"; exit 1; }
	@cmp -s $< $@ || { echo "cp $< $@"; cp $< $@; }
	@$(call handoff_outputs,$@)

# netlists and die abstract
$(HANDOFF_DIR)/maesteg.v $(HANDOFF_DIR)/maesteg_pg.v $(HANDOFF_DIR)/maesteg.lef &: $(HANDOFF_DIR)/maesteg.def flow/handoff_abstract.tcl $(HANDOFF_COMMON)
	$(call handoff_run,flow/handoff_abstract.tcl,abstract,$(HANDOFF_DIR)/maesteg.v $(HANDOFF_DIR)/maesteg_pg.v $(HANDOFF_DIR)/maesteg.lef)

# the netlist with supply pins against the one without them
$(HANDOFF_LOGS)/check_supply_netlist.txt: $(HANDOFF_DIR)/maesteg.v $(HANDOFF_DIR)/maesteg_pg.v scripts/check_pg_netlist.py
	$(PYTHON) scripts/check_pg_netlist.py $(HANDOFF_DIR)/maesteg.v $(HANDOFF_DIR)/maesteg_pg.v > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@

# the check must reject a supply netlist with one cell's VDD pin on VSS
check-supply-netlist-fails: $(HANDOFF_DIR)/maesteg.v $(HANDOFF_DIR)/maesteg_pg.v scripts/check_pg_netlist.py tests/cases/swap_supply_pin.py
	@mkdir -p $(PINOUT_CASES)
	$(PYTHON) tests/cases/swap_supply_pin.py $(HANDOFF_DIR)/maesteg_pg.v $(PINOUT_CASES)/swapped_supply_pg.v
	@$(PYTHON) scripts/check_pg_netlist.py $(HANDOFF_DIR)/maesteg.v $(PINOUT_CASES)/swapped_supply_pg.v > $(PINOUT_CASES)/swapped_supply.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^SUPPLY NETLIST FAIL: .* VDD on VSS" $(PINOUT_CASES)/swapped_supply.txt; then \
		grep "^SUPPLY NETLIST FAIL" $(PINOUT_CASES)/swapped_supply.txt; echo "the supply netlist check rejected the cell with VDD on VSS, as it must"; \
	else cat $(PINOUT_CASES)/swapped_supply.txt; echo "the supply netlist check did not reject the cell with VDD on VSS (exit $$status)"; exit 1; fi

# parasitics of every corner from one extraction, by the tool that extracts
# for the ECO stage, whose result equals sign-off's
$(HANDOFF_SPEF) &: $(HANDOFF_DIR)/maesteg.def flow/handoff_parasitics.tcl $(HANDOFF_COMMON)
	$(call handoff_run,flow/handoff_parasitics.tcl,parasitics,$(HANDOFF_SPEF),,$(EXTRACTION))

# the parasitics against those that the full sign-off run timed, apart from
# the date line and the escaping of names; make signoff must have run
SIGNOFF_PARASITICS = $(SIGNOFF_OUT)/parasitics
$(HANDOFF_LOGS)/spef_%.txt: $(HANDOFF_DIR)/maesteg_%.spef
	@test -s $(SIGNOFF_PARASITICS)/$*.spef || { echo "hand-off: no sign-off parasitics $(SIGNOFF_PARASITICS)/$*.spef (make signoff first)"; exit 1; }
	@sed -e '/^\*DATE/d' -e 's/\\//g' $< > $@.ours && sed -e '/^\*DATE/d' -e 's/\\//g' $(SIGNOFF_PARASITICS)/$*.spef > $@.theirs \
		&& cmp $@.ours $@.theirs > $@.cmp 2>&1; status=$$?; rm -f $@.ours $@.theirs; \
	if [ $$status -eq 0 ]; then echo "spef $*: equal to $(SIGNOFF_PARASITICS)/$*.spef, $$(grep -c '^\*D_NET' $<) nets" > $@; \
	else cat $@.cmp; echo "hand-off: $< differs from $(SIGNOFF_PARASITICS)/$*.spef"; rm -f $@; exit 1; fi

# constraints of each mode
$(HANDOFF_DIR)/maesteg_%.sdc: $(HANDOFF_DIR)/maesteg.v $(wildcard constraints/*.sdc) flow/handoff_sdc.tcl flow/checks.tcl $(HANDOFF_COMMON)
	$(call handoff_run,flow/handoff_sdc.tcl,sdc_$*,$@,MODE=$*)

# timing model of each corner, in a session of its own
$(HANDOFF_DIR)/maesteg_%.lib: $(HANDOFF_DIR)/maesteg_%.spef $(HANDOFF_DIR)/maesteg_func.sdc $(HANDOFF_DIR)/maesteg.v \
		flow/handoff_model.tcl $(HANDOFF_COMMON)
	$(call handoff_run,flow/handoff_model.tcl,model_$*,$@,CORNER=$*)

# every view read back at each corner by the open tools
# The SPEF names the bond pads, which the netlist leaves out, so warnings
# about them are expected and any other fails the check.
$(HANDOFF_LOGS)/check_%.txt: $(HANDOFF_VIEWS) flow/handoff_check.tcl flow/checks.tcl
	$(HANDOFF_ENV) CORNER=$* MODES="$(HANDOFF_MODES)" $(HANDOFF_READER) flow/handoff_check.tcl \
		> $(HANDOFF_LOGS)/check_$*.log 2>&1 || (grep "ERROR\|CHECK FAIL" $(HANDOFF_LOGS)/check_$*.log | tail -20; exit 1)
	@! grep "STA-1[0-9]*\]" $(HANDOFF_LOGS)/check_$*.log | grep -v IO_BOND | head -5 | grep .
	@grep "^netlist\|^sdc\|^spef\|^lib\|^lef\|^CHECKS" $(HANDOFF_LOGS)/check_$*.log > $@

# order of every scan chain, traced through the delivered netlist and held
# to the chain record of the layout flow
$(HANDOFF_DIR)/scan_order.txt: $(HANDOFF_DIR)/maesteg.v $(SCAN_RECORD) scripts/scan_order.py
	$(PYTHON) scripts/scan_order.py --netlist $< --chains $(SCAN_RECORD) --out $@ > $(HANDOFF_LOGS)/scan_order.txt \
		|| { cat $(HANDOFF_LOGS)/scan_order.txt; rm -f $@; exit 1; }
	@tail -n 1 $(HANDOFF_LOGS)/scan_order.txt

# the trace must reject a netlist with a chain cut
check-scan-order-fails: $(HANDOFF_DIR)/maesteg.v $(SCAN_RECORD) scripts/scan_order.py tests/cases/break_scan_chain.py
	@mkdir -p $(PINOUT_CASES)
	$(PYTHON) tests/cases/break_scan_chain.py cut $< $(SCAN_RECORD) $(PINOUT_CASES)/cut_chain.v
	@$(PYTHON) scripts/scan_order.py --netlist $(PINOUT_CASES)/cut_chain.v --chains $(SCAN_RECORD) \
		--out $(PINOUT_CASES)/cut_chain_order.txt > $(PINOUT_CASES)/cut_chain.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^SCAN ORDER FAIL: chain 4" $(PINOUT_CASES)/cut_chain.txt; then \
		tail -n 1 $(PINOUT_CASES)/cut_chain.txt; echo "the scan order trace rejected the cut chain, as it must"; \
	else cat $(PINOUT_CASES)/cut_chain.txt; echo "the scan order trace did not reject the cut chain (exit $$status)"; exit 1; fi

# pinout of the delivered DEF, and the pin sides that it must keep
pinout: $(HANDOFF_DIR)/pinout.txt
$(HANDOFF_DIR)/pinout.txt: $(HANDOFF_DIR)/maesteg.def scripts/pinout.py
	$(PYTHON) scripts/pinout.py $< --out $@

check-pinout: $(HANDOFF_DIR)/pinout.txt
	$(PYTHON) scripts/check_floorplan.py --pinout $<

# the check must reject a pinout with a stub pad on the west side
PINOUT_CASES := $(HANDOFF_LOGS)/cases
check-pinout-fails: $(HANDOFF_DIR)/pinout.txt tests/cases/move_stub_pad.py
	@mkdir -p $(PINOUT_CASES)
	$(PYTHON) tests/cases/move_stub_pad.py $< $(PINOUT_CASES)/moved_stub_pad.txt
	@$(PYTHON) scripts/check_floorplan.py --pinout $(PINOUT_CASES)/moved_stub_pad.txt > $(PINOUT_CASES)/moved_stub_pad_check.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  stubs and clocks on the east side.*stub_data\[3\] on the west side" $(PINOUT_CASES)/moved_stub_pad_check.txt; then \
		grep "^FAIL" $(PINOUT_CASES)/moved_stub_pad_check.txt; echo "check-pinout rejected the stub pad on the west side, as it must"; \
	else cat $(PINOUT_CASES)/moved_stub_pad_check.txt; echo "check-pinout did not reject the stub pad on the west side (exit $$status)"; exit 1; fi
