BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6
export PDK_ROOT FLOW_HOME THREADS

RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py)
SYNTH_SDC ?= constraints/maesteg_func.sdc
FLOW_SDC ?= constraints/maesteg_flow.sdc
LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(LIB_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(LIB_DIR)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib) \
	views/tdmon_slow_1p08V_125C.lib
FLOW_SCRIPTS := $(filter-out flow/picture.tcl flow/report_mode.tcl flow/global.tcl flow/detail.tcl,$(wildcard flow/*.tcl)) flow/pad_order.tcl
FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/maesteg.v FLOW_SDC=$(FLOW_SDC)
TDMON_VIEWS := views/tdmon.lef views/tdmon_slow_1p08V_125C.lib views/tdmon_typ_1p20V_25C.lib views/tdmon_fast_1p32V_m40C.lib

.PHONY: all synth floorplan place place-global timing picture views check-floorplan check-floorplan-fails ci clean-flow

all: place

include tools/tools.mk
-include $(wildcard mk/*.mk)

# monitor abstract, sized by the keep-out
views: $(TDMON_VIEWS)
$(TDMON_VIEWS) &: flow/settings.tcl flow/pad_order.tcl flow/tdmon_views.py
	$(PYTHON) flow/tdmon_views.py

# synthesis
synth: $(SYNTH_DIR)/maesteg.v
$(SYNTH_DIR)/maesteg.v: $(RTL_FILES) $(SYNTH_SDC) $(wildcard constraints/*.sdc) $(TDMON_VIEWS) tools/synth.tcl $(SYNTH_INPUTS)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) scripts/cell_count.py $@ $(SLOW_LIBS) | tee $(SYNTH_DIR)/cell_count.txt

# floorplan, pads, macros, keep-out, grid and scan flops
floorplan: $(FLOW_DIR)/1_floorplan.def
$(FLOW_DIR)/1_floorplan.def: $(SYNTH_DIR)/maesteg.v $(FLOW_SCRIPTS) $(FLOW_SDC) $(TDMON_VIEWS)
	@mkdir -p $(FLOW_DIR)
	$(FLOW_ENV) $(LAYOUT) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/floorplan.log; exit 1)

# global placement, scan chains and timing-driven placement, with the checks
# that the integration flow stops on
place-global: $(FLOW_DIR)/2_3_global_timing.def
$(FLOW_DIR)/2_3_global_timing.def: $(FLOW_DIR)/1_floorplan.def flow/global.tcl flow/scan_stitch.tcl flow/checks.tcl
	$(FLOW_ENV) $(LAYOUT) flow/global.tcl > $(FLOW_DIR)/global.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/global.log | head -40; exit 1)

# repair and legal placement
place: $(FLOW_DIR)/2_place.def
$(FLOW_DIR)/2_place.def: $(FLOW_DIR)/2_3_global_timing.def flow/detail.tcl
	$(FLOW_ENV) $(LAYOUT) flow/detail.tcl > $(FLOW_DIR)/detail.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/detail.log | head -40; exit 1)

# placed timing of every mode at the slow corner
MODES := func shift capture bist
timing: $(foreach mode,$(MODES),$(FLOW_DIR)/timing_$(mode).txt)
	@cat $^
$(FLOW_DIR)/timing_%.txt: $(FLOW_DIR)/2_place.def flow/report_mode.tcl
	$(FLOW_ENV) MODE=$* $(LAYOUT) flow/report_mode.tcl > $(FLOW_DIR)/timing_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/timing_$*.log; exit 1)

picture: doc/layout.png
doc/layout.png: $(FLOW_DIR)/2_place.def flow/picture.tcl
	DEF=$< IMAGE=$@ $(VIEWER) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)

# floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_DIR)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --chains $(FLOW_DIR)/scan_chains.json

# the check must reject a known bad floorplan, for the reason planted in it
check-floorplan-fails: $(FLOW_DIR)/2_place.def
	@mkdir -p $(BUILD)/cases
	$(PYTHON) tests/cases/rotate_fifo.py $< $(BUILD)/cases/rotated_fifo.def
	@$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/cases/rotated_fifo.def --chains $(FLOW_DIR)/scan_chains.json \
		> $(BUILD)/cases/rotated_fifo.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^FAIL  FIFO unrotated" $(BUILD)/cases/rotated_fifo.txt; then \
		echo "check-floorplan rejected the rotated FIFO, as it must"; \
	else cat $(BUILD)/cases/rotated_fifo.txt; echo "check-floorplan did not reject the rotated FIFO (exit $$status)"; exit 1; fi

CI_TARGETS += place-global check-floorplan check-floorplan-fails
ci: $(CI_TARGETS)

clean-flow:
	rm -rf $(FLOW_DIR)
