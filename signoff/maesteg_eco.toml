include = ["signoff/maesteg.limits.toml", "signoff/maesteg_common.toml"]
name = "maesteg-eco"
design = "build/eco/design.json"

# release 1.2: the port-mask ECO on release 1.1's routed database
[files]
synth = "build/eco/synth/maesteg.v"
odb = "build/eco/final/maesteg.odb"
gds = "build/eco/final/maesteg.gds"

[frozen]
start = "build/final/maesteg.odb"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on release 1.1: every cell stays as it was, spare cells included, the grid above Metal5 is untouched and the spare flops were on the register tree already"

# the change itself
[[goal]]
figure = "cells_added"
max = 0
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0

# the project's own checks, each on its bad input
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/cases/break_scan_chain.py cut build/eco/final/maesteg.v build/eco/scan_chains.json build/eco/final/maesteg.v"
command = "make scan-shift NETLIST=build/eco/final/maesteg.v SCAN_CHAINS=build/eco/scan_chains.json SCAN_STITCHED=build/eco/final/stitched_flops.txt"
says = "SCAN SHIFT FAIL"
needs = ["build/eco/final/maesteg.v", "build/eco/scan_chains.json", "build/eco/final/stitched_flops.txt"]

[[fault]]
name = "cut_read_bit"
build = "python3 tests/cases/cut_read_bit.py build/eco/final/maesteg.v build/eco/final/maesteg.v"
command = "make bist-netlist NETLIST=build/eco/final/maesteg.v"
says = "BIST FAIL"
needs = ["build/eco/final/maesteg.v"]

[[fault]]
name = "raised_strap_current"
build = "python3 tests/cases/raise_current.py build/eco/own/supply_run build/eco/own/supply_run"
command = "make ir-em IR_RUN=build/eco/own/supply_run"
says = "SUPPLY FAIL"
needs = ["build/eco/own/supply_run/ir/VDD.current.csv", "build/eco/own/supply_run/ir/VDD.voltage.csv", "build/eco/own/supply_run/ir/VSS.current.csv", "build/eco/own/supply_run/ir/VSS.voltage.csv", "build/eco/final/maesteg.odb", "build/eco/final/maesteg.def"]

[[fault]]
name = "missed_latency"
build = "python3 tests/cases/miss_figures.py build/eco/own/supply_run/report.json build/eco/own/supply_run/report.json"
command = "make figures FIGURE_REPORTS=build/eco/own/supply_run/report.json"
says = "FIGURES FAIL"

[[fault]]
name = "spare_on_functional_net"
build = "python3 tests/cases/spare_fault.py net build/eco/final/maesteg.v build/eco/final/maesteg.v"
command = "make check-spares NETLIST=build/eco/final/maesteg.v SPARE_DEF=build/eco/final/maesteg.def SPARE_USED=build/eco/final/used_spares.txt"
says = "SPARE CELLS FAIL"
needs = ["build/eco/final/maesteg.v", "build/eco/final/maesteg.def", "build/eco/final/used_spares.txt", "build/flow/spare_cells.tsv"]

[[fault]]
name = "moved_base_cell"
build = "python3 tests/cases/move_gds_cell.py build/eco/final/maesteg.gds build/eco/final/maesteg.gds"
command = "make base-layers LAYOUT_GDS=build/eco/final/maesteg.gds REFERENCE_GDS=build/final/maesteg.gds"
says = "BASE LAYERS DIFFER"
needs = ["build/eco/final/maesteg.gds", "build/final/maesteg.gds"]

[[fault]]
name = "rotated_fifo"
build = "python3 tests/cases/rotate_fifo.py build/flow/2_place.def build/flow/2_place.def"
command = "python3 scripts/check_floorplan.py --def build/flow/2_place.def --chains build/flow/scan_chains.json"
says = "FAIL  FIFO unrotated"
needs = ["build/flow/2_place.def", "build/flow/scan_chains.json"]
