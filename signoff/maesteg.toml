include = ["signoff/maesteg.limits.toml", "signoff/maesteg_common.toml"]
design = "design.json"

[files]
synth = "build/synth/maesteg.v"
odb = "build/final/maesteg.odb"
gds = "build/final/maesteg.gds"

# the project's own checks, each on its bad input
[[fault]]
name = "broken_scan_chain"
build = "python3 tests/cases/break_scan_chain.py cut build/final/maesteg.v build/flow/scan_chains.json build/final/maesteg.v"
command = "make scan-shift NETLIST=build/final/maesteg.v"
says = "SCAN SHIFT FAIL"
needs = ["build/final/maesteg.v", "build/flow/scan_chains.json"]

[[fault]]
name = "cut_read_bit"
build = "python3 tests/cases/cut_read_bit.py build/final/maesteg.v build/final/maesteg.v"
command = "make bist-netlist NETLIST=build/final/maesteg.v"
says = "BIST FAIL"
needs = ["build/final/maesteg.v"]

[[fault]]
name = "raised_strap_current"
build = "python3 tests/cases/raise_current.py build/own/supply_run build/own/supply_run"
command = "make ir-em"
says = "SUPPLY FAIL"
needs = ["build/own/supply_run/ir/VDD.current.csv", "build/own/supply_run/ir/VDD.voltage.csv", "build/own/supply_run/ir/VSS.current.csv", "build/own/supply_run/ir/VSS.voltage.csv", "build/final/maesteg.odb", "build/final/maesteg.def"]

[[fault]]
name = "missed_latency"
build = "python3 tests/cases/miss_figures.py build/own/supply_run/report.json build/own/supply_run/report.json"
command = "make figures"
says = "FIGURES FAIL"

[[fault]]
name = "spare_on_functional_net"
build = "python3 tests/cases/spare_fault.py net build/final/maesteg.v build/final/maesteg.v"
command = "make check-spares NETLIST=build/final/maesteg.v"
says = "SPARE CELLS FAIL"
needs = ["build/final/maesteg.v", "build/final/maesteg.def", "build/flow/spare_cells.tsv"]

[[fault]]
name = "rotated_fifo"
build = "python3 tests/cases/rotate_fifo.py build/flow/2_place.def build/flow/2_place.def"
command = "python3 scripts/check_floorplan.py --def build/flow/2_place.def --chains build/flow/scan_chains.json"
says = "FAIL  FIFO unrotated"
needs = ["build/flow/2_place.def", "build/flow/scan_chains.json"]
