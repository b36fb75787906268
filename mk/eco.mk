# Release 1.2, the front-end port mask, as a metal-only ECO on the routed
# database of release 1.1. The frozen design's RTL, tests and scripts stay as
# they are, so that make rebuilds release 1.1 unchanged. The
# change to the RTL, the model and the tests is eco/fe_mask.patch, applied
# here to a copy of the project's sources.
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/fe_mask.patch
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/*) design.json scripts/rtl_files.py
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) $(ECO_SRC)/scripts/rtl_files.py))
ECO_ENV = $(FLOW_ENV) ECO_BUILD=$(ECO_DIR) ECO_NETS=$(ECO_DIR)/nets.tcl
TYPICAL_CELL_LIB := $(LIB_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: eco-source eco-synth eco-layout eco-gds eco-equiv eco-equiv-fails eco-timing-1v2

# sources of release 1.2
eco-source: $(ECO_SRC)/.patched $(ECO_DIR)/design.json
$(ECO_SRC)/.patched: $(ECO_PATCH) $(ECO_SOURCES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/scripts $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cp scripts/rtl_files.py $(ECO_SRC)/scripts/
	patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# the sign-off command runs from the project's root, so the copy's design
# file names its sources and case files by their paths from there
$(ECO_DIR)/design.json: $(ECO_SRC)/.patched scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $@

# synthesis of release 1.2's RTL, which sign-off's equivalence check takes
# as the netlist that the ECO must match
eco-synth: $(ECO_DIR)/synth/maesteg.v
$(ECO_DIR)/synth/maesteg.v: $(ECO_SRC)/.patched $(SYNTH_SDC) $(TDMON_VIEWS) tools/synth.tcl $(SYNTH_DIR)/sg13g2_io_slow.lib
	@mkdir -p $(@D)
	cp $(SYNTH_DIR)/sg13g2_io_slow.lib $(@D)/
	$(SYNTHESIS) $(@D) $(SYNTH_SDC) $(ECO_RTL_FILES) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# The change was made on release 1.1's database as this flow builds it, so
# the ECO stops if the rebuilt database, the cell layouts or the streaming
# tool differ from those recorded in eco/base.sha256 (make eco-base-record).
base_record = $(PYTHON) scripts/base_record.py $(1) eco/base.sha256 --flow-dir $(FLOW_DIR) --pdk-root $(PDK_ROOT) --flow-home $(FLOW_HOME)
.PHONY: eco-base-record
eco-base-record: $(FLOW_DIR)/7_eco.def
	$(call base_record,record)

# the check must reject a record with one hash changed
.PHONY: eco-base-fails
eco-base-fails:
	@mkdir -p $(ECO_DIR)/cases
	@sed '0,/^[0-9a-f]/s/^[0-9a-f]/x/' eco/base.sha256 > $(ECO_DIR)/cases/base.sha256
	@$(PYTHON) scripts/base_record.py check $(ECO_DIR)/cases/base.sha256 --flow-dir $(FLOW_DIR) --pdk-root $(PDK_ROOT) \
		--flow-home $(FLOW_HOME) > $(ECO_DIR)/cases/base.txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^BASE RECORD FAIL: .* flow:7_eco.def' $(ECO_DIR)/cases/base.txt; then \
		cat $(ECO_DIR)/cases/base.txt; echo "the base record check rejected a changed hash, as it must"; \
	else cat $(ECO_DIR)/cases/base.txt; echo "the base record check did not reject a changed hash (exit $$status)"; exit 1; fi

# nets of the frozen netlist that the change joins, found by their function
$(ECO_DIR)/nets.tcl: $(FLOW_DIR)/7_eco.def scripts/eco_nets.py scripts/base_record.py eco/base.sha256
	@mkdir -p $(ECO_DIR)
	$(call base_record,check)
	$(PYTHON) scripts/eco_nets.py --netlist $(FLOW_DIR)/7_eco.v --liberty $(TYPICAL_CELL_LIB) --out $@

# the ECO stage on the routed database, then the wires extracted as
# sign-off extracts them
eco-layout: $(ECO_DIR)/8_fe_mask.def
$(ECO_DIR)/8_fe_mask.def: $(FLOW_DIR)/7_eco.def $(ECO_DIR)/nets.tcl flow/eco_fe_mask.tcl
	$(ECO_ENV) $(LAYOUT) flow/eco_fe_mask.tcl > $(ECO_DIR)/eco.log 2>&1 || (grep "CHECK\|ERROR" $(ECO_DIR)/eco.log | head -40; exit 1)
	EXTRACT_DEF=$@ EXTRACT_OUT=$(ECO_DIR)/eco_wires $(EXTRACTION) flow/extract.tcl > $(ECO_DIR)/extract.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/extract.log; exit 1)

# each mode at each corner on the ECO's wires, one corner a session
ECO_1V2_TIMING = $(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/eco_timing_$(mode)_$(corner).txt))
eco-timing-1v2: $(ECO_1V2_TIMING)
	@cat $^
$(ECO_DIR)/eco_timing_%.txt: $(ECO_DIR)/8_fe_mask.def flow/report_corner.tcl $(wildcard constraints/*.sdc)
	FLOW_BUILD=$(ECO_DIR) STAGE=8_fe_mask MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
		$(LAYOUT) flow/report_corner.tcl > $(ECO_DIR)/eco_timing_$*.log 2>&1 || (tail -20 $(ECO_DIR)/eco_timing_$*.log; exit 1)

# layout with seal ring; metal fill drawn anew, and release 1.1's Activ and
# GatPoly fill taken as it is
$(ECO_DIR)/8_fe_mask.gds: $(ECO_DIR)/8_fe_mask.def $(FLOW_DIR)/sealring.gds flow/stream.py
	$(KLAYOUT_BATCH) -r flow/stream.py -rd design=$(abspath $<) -rd lefs="$(abspath $(GDS_LEFS))" -rd cells="$(GDS_CELLS)" \
		-rd map=$(PLATFORM_DIR)/sg13g2.map -rd seal=$(abspath $(FLOW_DIR)/sealring.gds) -rd out=$(abspath $@) \
		> $(ECO_DIR)/stream.log 2>&1 || (tail -20 $(ECO_DIR)/stream.log; exit 1)
$(ECO_DIR)/maesteg.gds: $(ECO_DIR)/8_fe_mask.gds $(FINAL_DIR)/maesteg.gds flow/fill.py flow/settings.tcl
	$(KLAYOUT_BATCH) -r flow/fill.py -rd source=$(abspath $<) -rd target=$(abspath $@) -rd keepout=$(KEEPOUT_BOX) \
		-rd front_from=$(abspath $(FINAL_DIR)/maesteg.gds) > $(ECO_DIR)/fill.log 2>&1 || (tail -20 $(ECO_DIR)/fill.log; exit 1)

# final views of release 1.2
eco-gds: $(ECO_FINAL)/maesteg.gds
$(ECO_FINAL)/maesteg.gds: $(ECO_DIR)/maesteg.gds
	@mkdir -p $(ECO_FINAL)
	$(FLOW_ENV) FLOW_BUILD=$(ECO_DIR) STAGE=8_fe_mask OUT=$(ECO_FINAL)/maesteg.odb $(OPENROAD) flow/export_odb.tcl \
		> $(ECO_DIR)/export_odb.log 2>&1 || (tail -20 $(ECO_DIR)/export_odb.log; exit 1)
	cp $(ECO_DIR)/8_fe_mask.def $(ECO_FINAL)/maesteg.def
	cp $(ECO_DIR)/8_fe_mask.v $(ECO_FINAL)/maesteg.v
	cp $(ECO_DIR)/used_spares.txt $(ECO_DIR)/stitched_flops.txt $(ECO_FINAL)/
	cp $(ECO_DIR)/maesteg.gds $@

# chain record of release 1.2, with the stitched mask registers
$(ECO_DIR)/scan_chains.json: $(ECO_FINAL)/maesteg.gds $(FLOW_DIR)/scan_chains.json scripts/eco_chains.py scripts/scan_order.py
	$(PYTHON) scripts/eco_chains.py --chains $(FLOW_DIR)/scan_chains.json --netlist $(ECO_FINAL)/maesteg.v \
		--stitched $(ECO_DIR)/scan_stitch.txt --out $@

ECO_CLOCK_TREES = $(foreach corner,$(ECO_CORNERS),$(ECO_DIR)/clock_trees_$(corner).txt)
$(ECO_DIR)/clock_trees_%.txt: $(ECO_DIR)/8_fe_mask.def flow/clock_report.tcl flow/clock_trees.tcl
	FLOW_BUILD=$(ECO_DIR) STAGE=8_fe_mask CORNER=$* $(LAYOUT) flow/clock_report.tcl > $(ECO_DIR)/clock_trees_$*.log 2>&1 \
		|| (tail -20 $(ECO_DIR)/clock_trees_$*.log; exit 1)

# Release 1.2's sign-off: the checks of make signoff-1v1 on the ECO's views,
# and the checks of the change itself
ECO_CHECKS = eco-equiv eco-equiv-fails base-layers eco-base-fails
RELEASE_VARS = SIGNOFF_TOML=signoff/maesteg_eco.toml \
	SUPPLY_RUN_DIR=$(BUILD)/signoff/release_supply OWN_DIR=$(ECO_DIR)/own \
	SCAN_CHAINS=$(ECO_DIR)/scan_chains.json SCAN_STITCHED=$(ECO_FINAL)/stitched_flops.txt \
	NETLIST=$(ECO_FINAL)/maesteg.v SPARE_DEF=$(ECO_FINAL)/maesteg.def SPARE_USED=$(ECO_FINAL)/used_spares.txt \
	LAYOUT_GDS=$(ECO_FINAL)/maesteg.gds REFERENCE_GDS=$(FINAL_DIR)/maesteg.gds ANTENNA_GDS=$(ECO_FINAL)/maesteg.gds \
	FOUR_STATE_RTL="$(ECO_RTL_FILES)" CORRELATION_DIR=$(ECO_DIR) CORRELATION_TIMING="$(ECO_1V2_TIMING)"
include tools/eco_equiv.mk
