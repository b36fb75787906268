patience = 4
related_clocks = [["core_clk", "xing_clk"]]

# The peak workload's power is taken at the fast corner, where the supply
# current is highest (35.1 mA against 31.4 mA typical and 28.3 mA slow on
# the layout of run r19), so the current density and the drop in millivolts
# are largest there.
# feed points on the links of the twelve core supply pads (flow/power_sources.tcl)
[power]
corner = "fast_1p32V_m40C"
sources.VDD = [["TopMetal2", 2342.24, 1363.49], ["TopMetal2", 1242.00, 2348.75], ["TopMetal2", 680.00, 2348.75], ["TopMetal2", 1202.00, 291.25], ["TopMetal2", 721.00, 291.25], ["TopMetal2", 293.19, 1388.49]]
sources.VSS = [["TopMetal2", 2339.50, 1390.15], ["TopMetal1", 1346.50, 2339.50], ["TopMetal1", 785.50, 2339.50], ["TopMetal1", 1328.50, 300.50], ["TopMetal1", 809.50, 300.50], ["TopMetal2", 300.50, 1415.15]]

# pad and monitor views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
[[macro]]
name = "tdmon"
lef = "views/tdmon.lef"
lib = { slow = "views/tdmon_slow_1p08V_125C.lib", typical = "views/tdmon_typ_1p20V_25C.lib", fast = "views/tdmon_fast_1p32V_m40C.lib" }
model = ["views/tdmon_model.sv"]

# capture runs on the scan clock with the tester's budgets, as shift does
[[timing.clock]]
name = "scan_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 16.0]

# pads
[[timing.macro_pin]]
name = ["g_stub*u_pad/pad", "u_pad_ring_out/pad"]
reason = "the output pads drive the 10 pF board load, above their Liberty limits but inside their delay tables"

[[timing.analog_port]]
name = ["mon_vdd", "mon_out", "mon_vss"]
reason = "the monitor pins pass straight through analog pads to the monitor"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are added in layout; scan inputs and outputs share functional pins"

# ring crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_ring_if.request"]
reason = "the ring's command request, taken by the register file through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_ring_if.command_address", "u_core.u_ring_if.command_write", "u_core.u_ring_if.command_data"]
reason = "the ring holds the command steady while its request is high, and the register file reads it only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reg_file.acknowledge"]
reason = "the register file's acknowledge, taken by the ring through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_file.response_data"]
reason = "the register file holds the response steady while its acknowledge is high, and the ring reads it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["u_core.u_slot_timer.chip_reset_n"]
modes = ["func", "bist"]
reason = "the chip reset of the crossing domain asserts the ring side of the core handshake at once and is released through a reset synchronizer on the ring clock"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "bist"]
reason = "the ring reset pin is asynchronous and released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and ring_rst_n is then a tester input timed on the scan clock"

# scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the parts of a scan chain that lie in different clock trees; each holds the scan data for half a cycle across the change of clock tree and drives only the next flop's scan input"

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
