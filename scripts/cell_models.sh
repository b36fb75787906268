#!/bin/sh
# Simulation models of the kit cells that the RTL instantiates (clock and reset
# muxes, clock gate, revision cells), for simulators that cannot read the kit's own Verilog.
# usage: scripts/cell_models.sh [OUT_DIR]   (default build/cell_models)
set -e
out=${1:-build/cell_models}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$out"

# combinational cells from their Liberty functions
yosys -q -p "read_liberty -ignore_miss_func $lib; select sg13g2_mux2_2 sg13g2_tielo sg13g2_tiehi sg13g2_buf_1; write_verilog -selected -noattr $out/kit_cells.v"

# Liberty describes the gate as a clock_gating_integrated_cell without a
# function, so its latch is written out here
cat >>"$out/kit_cells.v" <<'MODEL'

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable_latch;
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  /* verilator lint_on LATCH */
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
echo "$out/kit_cells.v"
