# synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# layout, with OpenROAD's commands
LAYOUT = REPAIR_HOOK=tools/repair_hook.tcl laypnr -exit

# pictures, and the final database for the sign-off tools
VIEWER = QT_QPA_PLATFORM=offscreen openroad -exit
OPENROAD = openroad -exit

# wires of routed stages, extracted as sign-off extracts them; the router's
# own extraction was seen to differ from sign-off's
EXTRACTION = openroad -exit

# The kit's pad Liberty gives the analog pad a pad-to-pad arc that synthesis
# refuses, so synthesis reads a run-time copy without it.
$(SYNTH_DIR)/sg13g2_io_slow.lib: tools/strip_analog_arcs.py
	@mkdir -p $(@D)
	$(PYTHON) tools/strip_analog_arcs.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $@

SYNTH_INPUTS = $(SYNTH_DIR)/sg13g2_io_slow.lib

# tools that the flow needs, installed with the machine
FLOW_TOOLS = gatesyn laypnr poppy eqcheck signoff verilator yosys openroad klayout
.PHONY: tools-check
tools-check:
	@for tool in $(FLOW_TOOLS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@test -d $(PDK_ROOT)/ihp-sg13g2 || { echo "missing PDK: $(PDK_ROOT)/ihp-sg13g2"; exit 1; }

include tools/equiv.mk

# layout streaming, seal ring and fill
KLAYOUT_BATCH = klayout -n sg13g2 -zz
