set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, TopMetal1 and TopMetal2 straps
# Metal5 runs east-west like the rails and is the only layer over the banks
# for signals, so the rails join the upright TopMetal1 straps by via stacks.
# Only TopMetal2 may cross the keep-out. The monitor's abstract and the
# keep-out's own obstruction stop the lower straps at its edge.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
# VSS is the inner ring, so that the north and south VDD pads reach theirs on
# TopMetal2 without crossing the other net
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_pitch / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_tm2_width -pitch $strap_tm2_pitch \
  -offset [expr {$strap_tm2_pitch / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# srams: Metal5 straps across their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -halo $macro_halo \
  -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch [expr {$strap_m5_pitch / 2.0}] \
  -offset [expr {$strap_m5_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# monitor: its supply bars on TopMetal1 take vias from the straps that cross it
define_pdn_grid -name monitor -macro -cells {tdmon} -voltage_domains CORE -starts_with POWER
add_pdn_connect -grid monitor -layers {TopMetal1 TopMetal2}

# only the twelve core supply pads feed the ring
# The other pads and the fillers take the core supply over their own abutting
# rails, so their supply pins are let go while the grid is built, or each would
# get a stripe of its own into the ring.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(IOPad|Filler|Corner)} $master] && $master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    foreach pin {vdd vss} {
      set iterm [$inst findITerm $pin]
      if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
        $iterm disconnect
      }
    }
  }
}

pdngen
source $flow_dir/pad_links.tcl

global_connect
