BUILD := build
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
FINAL_DIR := $(BUILD)/final
PYTHON ?= python3
# the 130 MHz grade that the layout is built for
GRADE_PERIOD_NS := 7.692
GRADE_CASES := tests/cases_130
GRADE_DESIGN := $(BUILD)/grade/design.json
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
STAGE_SCRIPTS := flow/cts.tcl flow/test_hold.tcl flow/route.tcl flow/detail_route.tcl flow/finish.tcl flow/eco.tcl flow/extract.tcl \
	flow/eco_wires.tcl flow/eco_setup.tcl flow/eco_test_hold.tcl \
	flow/power_sources.tcl flow/die_side.tcl flow/export_odb.tcl flow/keepout_box.tcl flow/revision_step.tcl
# scripts that only read a stage's results are no inputs of the floorplan
REPORT_SCRIPTS := flow/report_corner.tcl flow/path_classes.tcl flow/clock_report.tcl flow/clock_trees.tcl flow/write_netlist.tcl \
	flow/capture_sides.tcl
FLOW_SCRIPTS := $(filter-out flow/picture.tcl flow/report_mode.tcl flow/global.tcl flow/detail.tcl flow/stage_settings.tcl flow/handoff_%.tcl $(REPORT_SCRIPTS) \
	$(STAGE_SCRIPTS),$(wildcard flow/*.tcl)) flow/pad_order.tcl
FLOW_ENV = FLOW_BUILD=$(FLOW_DIR) NETLIST=$(SYNTH_DIR)/maesteg.v FLOW_SDC=$(FLOW_SDC) EXTRACTION="$(EXTRACTION)"
# modes, and the corners of the routed stages' timing
MODES := func shift capture bist
ECO_CORNERS := slow fast
TDMON_VIEWS := views/tdmon.lef views/tdmon_slow_1p08V_125C.lib views/tdmon_typ_1p20V_25C.lib views/tdmon_fast_1p32V_m40C.lib

.PHONY: all synth floorplan place place-global timing picture views check-floorplan check-floorplan-fails ci clean-flow \
	cts route finish eco gds signoff eco-timing clock-trees timing-correlation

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
# stage settings start at this stage, so every later stage follows a change
$(FLOW_DIR)/2_place.def: $(FLOW_DIR)/2_3_global_timing.def flow/detail.tcl flow/stage_settings.tcl
	$(FLOW_ENV) $(LAYOUT) flow/detail.tcl > $(FLOW_DIR)/detail.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/detail.log | head -40; exit 1)

# timing of every mode at a stage: placed at the slow corner, later stages
# with propagated clocks at both corners (make timing TIMING_STAGE=6_final)
TIMING_STAGE ?= 2_place
timing: $(foreach mode,$(MODES),$(FLOW_DIR)/timing_$(TIMING_STAGE)_$(mode).txt)
	@cat $^
$(FLOW_DIR)/timing_$(TIMING_STAGE)_%.txt: $(FLOW_DIR)/$(TIMING_STAGE).def flow/report_mode.tcl
	$(FLOW_ENV) STAGE=$(TIMING_STAGE) MODE=$* $(LAYOUT) flow/report_mode.tcl > $(FLOW_DIR)/timing_$(TIMING_STAGE)_$*.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/timing_$(TIMING_STAGE)_$*.log; exit 1)

# worst setup path of each class of the grade's budget, at the slow corner
# (make path-classes CLASS_STAGE=4_global for the global route's estimate)
CLASS_STAGE ?= 7_eco
.PHONY: path-classes
path-classes: $(FLOW_DIR)/$(CLASS_STAGE).def flow/path_classes.tcl
	$(FLOW_ENV) STAGE=$(CLASS_STAGE) MODE=func $(LAYOUT) flow/path_classes.tcl > $(FLOW_DIR)/path_classes_$(CLASS_STAGE).log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/path_classes_$(CLASS_STAGE).log; exit 1)
	@cat $(FLOW_DIR)/path_classes_$(CLASS_STAGE)_func.txt

# clock trees and repair at both corners, then hold in the two test modes
cts: $(FLOW_DIR)/3_cts.def
$(FLOW_DIR)/3_cts.def: $(FLOW_DIR)/2_place.def flow/cts.tcl flow/test_hold.tcl flow/stage_settings.tcl $(FLOW_SDC)
	$(FLOW_ENV) $(LAYOUT) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/cts.log | head -40; exit 1)
	$(FLOW_ENV) MODE=shift FROM=3_2_repaired TO=3_3_shift_hold $(LAYOUT) flow/test_hold.tcl \
		> $(FLOW_DIR)/hold_shift.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/hold_shift.log | head -40; exit 1)
	$(FLOW_ENV) MODE=capture FROM=3_3_shift_hold TO=3_cts $(LAYOUT) flow/test_hold.tcl \
		> $(FLOW_DIR)/hold_capture.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/hold_capture.log | head -40; exit 1)

# global route with repair and antennas, then detailed route
route: $(FLOW_DIR)/5_route.def
$(FLOW_DIR)/4_global.def: $(FLOW_DIR)/3_cts.def flow/route.tcl flow/stage_settings.tcl
	$(FLOW_ENV) $(LAYOUT) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/route.log | head -40; exit 1)
$(FLOW_DIR)/5_route.def: $(FLOW_DIR)/4_global.def flow/detail_route.tcl
	$(FLOW_ENV) $(LAYOUT) flow/detail_route.tcl > $(FLOW_DIR)/detail_route.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/detail_route.log | head -40; exit 1)

# filler cells, final checks, netlist and timing
finish: $(FLOW_DIR)/6_final.def
$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/5_route.def flow/finish.tcl
	$(FLOW_ENV) $(LAYOUT) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/finish.log | head -40; exit 1)

# repairs on the routed database: timing, macro pin limits, lockup latch
# clocks, a setup round on sign-off's wires, then hold and removal in the two
# test modes
eco: $(FLOW_DIR)/7_eco.def
$(FLOW_DIR)/7_eco.def: $(FLOW_DIR)/6_final.def flow/eco.tcl flow/eco_setup.tcl flow/eco_test_hold.tcl flow/eco_wires.tcl flow/extract.tcl \
	flow/stage_settings.tcl
	$(FLOW_ENV) $(LAYOUT) flow/eco.tcl > $(FLOW_DIR)/eco.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/eco.log | head -40; exit 1)
	$(FLOW_ENV) FROM=7_1_eco TO=7_1_setup $(LAYOUT) flow/eco_setup.tcl \
		> $(FLOW_DIR)/eco_setup.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/eco_setup.log | head -40; exit 1)
	$(FLOW_ENV) MODE=shift FROM=7_1_setup TO=7_2_shift_hold $(LAYOUT) flow/eco_test_hold.tcl \
		> $(FLOW_DIR)/eco_shift_hold.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/eco_shift_hold.log | head -40; exit 1)
	$(FLOW_ENV) MODE=capture FROM=7_2_shift_hold TO=7_eco REVISION_FILL=$(FLOW_DIR)/revision_fill.txt $(LAYOUT) flow/eco_test_hold.tcl \
		> $(FLOW_DIR)/eco_capture_hold.log 2>&1 || (grep "CHECK\|ERROR" $(FLOW_DIR)/eco_capture_hold.log | head -40; exit 1)

# each mode at each corner on the ECO's wires, one corner a session as
# sign-off times them, and the final clock trees at slow and fast
ECO_TIMING := $(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS),$(FLOW_DIR)/eco_timing_$(mode)_$(corner).txt))
CLOCK_TREES := $(foreach corner,$(ECO_CORNERS),$(FLOW_DIR)/clock_trees_$(corner).txt)
eco-timing: $(ECO_TIMING)
clock-trees: $(CLOCK_TREES)
	@cat $^
$(FLOW_DIR)/eco_timing_%.txt: $(FLOW_DIR)/7_eco.def flow/report_corner.tcl $(wildcard constraints/*.sdc)
	$(FLOW_ENV) MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(LAYOUT) flow/report_corner.tcl \
		> $(FLOW_DIR)/eco_timing_$*.log 2>&1 || (tail -20 $(FLOW_DIR)/eco_timing_$*.log; exit 1)
$(FLOW_DIR)/clock_trees_%.txt: $(FLOW_DIR)/7_eco.def flow/clock_report.tcl flow/clock_trees.tcl
	$(FLOW_ENV) CORNER=$* $(LAYOUT) flow/clock_report.tcl > $(FLOW_DIR)/clock_trees_$*.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/clock_trees_$*.log; exit 1)

# layout with seal ring and fill
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
	$(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(LIB_DIR)/sg13g2_sram/lef/$(macro).lef) \
	views/tdmon.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
	$(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist,$(LIB_DIR)/sg13g2_sram/gds/$(macro).gds)
DIE_SIDE = $(shell tclsh flow/die_side.tcl)
KEEPOUT_BOX = $(shell tclsh flow/keepout_box.tcl)

gds: $(FINAL_DIR)/maesteg.gds
$(FLOW_DIR)/sealring.gds: flow/settings.tcl
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) $(KLAYOUT_BATCH) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py \
		-rd width=$(DIE_SIDE) -rd height=$(DIE_SIDE) -rd output=$(abspath $@) > $(FLOW_DIR)/sealring.log 2>&1 || (tail -20 $(FLOW_DIR)/sealring.log; exit 1)
$(FLOW_DIR)/7_eco.gds: $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/sealring.gds flow/stream.py
	$(KLAYOUT_BATCH) -r flow/stream.py -rd design=$(abspath $<) -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" \
		-rd map=$(PLATFORM_DIR)/sg13g2.map -rd seal=$(abspath $(FLOW_DIR)/sealring.gds) -rd out=$(abspath $@) \
		> $(FLOW_DIR)/stream.log 2>&1 || (tail -20 $(FLOW_DIR)/stream.log; exit 1)
$(FLOW_DIR)/maesteg.gds: $(FLOW_DIR)/7_eco.gds flow/fill.py flow/settings.tcl
	$(KLAYOUT_BATCH) -r flow/fill.py -rd source=$(abspath $<) -rd target=$(abspath $@) -rd keepout=$(KEEPOUT_BOX) \
		-rd revision=$(abspath $(FLOW_DIR)/revision_fill.txt) \
		> $(FLOW_DIR)/fill.log 2>&1 || (tail -20 $(FLOW_DIR)/fill.log; exit 1)

# final views, apart from the stage files, for sign-off and hand-off
$(FINAL_DIR)/maesteg.gds: $(FLOW_DIR)/maesteg.gds
	@mkdir -p $(FINAL_DIR)
	$(FLOW_ENV) STAGE=7_eco OUT=$(FINAL_DIR)/maesteg.odb $(OPENROAD) flow/export_odb.tcl \
		> $(FLOW_DIR)/export_odb.log 2>&1 || (tail -20 $(FLOW_DIR)/export_odb.log; exit 1)
	cp $(FLOW_DIR)/7_eco.def $(FINAL_DIR)/maesteg.def
	cp $(FLOW_DIR)/7_eco.v $(FINAL_DIR)/maesteg.v
	cp $(FLOW_DIR)/maesteg.gds $@

# the crossbar's capture registers at slow: their clock against the register
# tree, and the slack of the bank reads into them and of the crossbar out
.PHONY: capture-sides
capture-sides: $(FLOW_DIR)/capture_sides_slow.txt
$(FLOW_DIR)/capture_sides_%.txt: $(FLOW_DIR)/7_eco.def flow/capture_sides.tcl flow/clock_trees.tcl
	$(FLOW_ENV) CORNER=$* $(LAYOUT) flow/capture_sides.tcl > $(FLOW_DIR)/capture_sides_$*.log 2>&1 \
		|| (tail -20 $(FLOW_DIR)/capture_sides_$*.log; exit 1)

# the whole chip from a clean checkout, then sign-off under the 130 MHz
# grade's limits and under the specification's 115 MHz limits, and the
# project's own checks at the grade's clock
OWN_CHECKS ?=
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_115_OUT ?= $(BUILD)/signoff/full_115
# --record renews runs/signoff.csv from this run, to be committed
SIGNOFF_FLAGS ?=
# The project's checks run on the final netlist even when sign-off fails, and
# the target fails if any of them does. The supply and figure checks and the
# planted faults of the full runs read the supply run made first. The strict
# antenna deck runs beside the two full runs on one thread. The drop maps and
# the supply section of the sign-off notes are renewed in doc/ from the
# supply run.
signoff: $(FINAL_DIR)/maesteg.gds $(GRADE_DESIGN)
	$(MAKE) -j 5 THREADS=2 $(ECO_TIMING) $(CLOCK_TREES)
	$(MAKE) supply-run
	$(MAKE) supply-run-115
	$(MAKE) supply-run-bist
	@status=0; \
	$(MAKE) -k -j 3 signoff-full signoff-115 antenna-strict || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check NETLIST=$(FINAL_DIR)/maesteg.v || status=1; done; \
	$(MAKE) supply-maps || status=1; \
	$(MAKE) timing-correlation || status=1; \
	$(MAKE) power-report power-report-fails || status=1; \
	exit $$status

# the grade's design file: the same sources and bench, its clocks and cases
grade-design: $(GRADE_DESIGN)
$(GRADE_DESIGN): design.json scripts/grade_design.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py $< $@ --core-period-ns $(GRADE_PERIOD_NS) --cases $(GRADE_CASES)

.PHONY: signoff-full signoff-115 grade-design
signoff-full: $(FINAL_DIR)/maesteg.gds $(GRADE_DESIGN)
	signoff run $(SIGNOFF_TOML) -j 7 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
signoff-115: $(FINAL_DIR)/maesteg.gds
	signoff run signoff/maesteg.toml -j 7 --out $(SIGNOFF_115_OUT) $(SIGNOFF_FLAGS)

# the ECO's worst paths of each mode and corner beside sign-off's
CORRELATION_DIR ?= $(FLOW_DIR)
CORRELATION_TIMING ?= $(ECO_TIMING)
timing-correlation: $(CORRELATION_TIMING)
	@$(PYTHON) scripts/compare_timing.py --flow $(CORRELATION_DIR) --signoff $(SIGNOFF_OUT) > $(CORRELATION_DIR)/timing_correlation.txt; \
	status=$$?; cat $(CORRELATION_DIR)/timing_correlation.txt; exit $$status

# the routed layout, with the spare clusters marked
picture: doc/layout.png
doc/layout.png: $(FLOW_DIR)/7_eco.def flow/picture.tcl flow/picture_marks.py
	DEF=$< IMAGE=$@ MARKS=$(FLOW_DIR)/picture_marks.txt $(VIEWER) flow/picture.tcl \
		> $(FLOW_DIR)/picture.log 2>&1 || (tail -20 $(FLOW_DIR)/picture.log; exit 1)
	$(PYTHON) flow/picture_marks.py $@ $(FLOW_DIR)/picture_marks.txt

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
