# Core power grid

# Connect cells and memories to the core supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Ring and mesh on the two top metals
# The ring sits in the 30 um gap between core and pad ring. The mesh pitch of
# 75.6 um is 20 cell rows.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 3.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross each memory's Metal4 supply pins with Metal5 straps
# The pins run upright on Metal4 and the mesh alone never reaches them.
# Straps every 8 um reach the short supply pins of the 64-word memory.
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -halo 10.0 -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 4.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# Drop vias from the TopMetal1 stripes onto the PHYs' core supply straps
# The PHY abstracts bring VDD and VSS for their digital ports as Metal5 straps
# across the body. Their line supplies are analog pins wired to their own
# pads, so they stay off this grid.
define_pdn_grid -name phys -macro -cells {usb_phy sata_phy}
add_pdn_connect -grid phys -layers {Metal5 TopMetal1}

pdngen

# Keep the ring's pad connections at the core supply pads only
# Every pad carries the core supply buses, so pdngen joins the ring to all of
# them. Shapes beyond the ring that miss the twelve VDD and VSS pads go, and
# the grid is fed only where the supply enters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(27.0 * $dbu)}]
set core [$block getCoreArea]
set supply_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    lappend supply_boxes [$inst getBBox]
  }
}
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] >= [$core xMin] - $reach && [$box xMax] <= [$core xMax] + $reach
          && [$box yMin] >= [$core yMin] - $reach && [$box yMax] <= [$core yMax] + $reach} continue
      set keep 0
      foreach pad $supply_boxes {
        if {[$box xMax] > [$pad xMin] && [$box xMin] < [$pad xMax] && [$box yMax] > [$pad yMin] && [$box yMin] < [$pad yMax]} {
          set keep 1
        }
      }
      if {!$keep} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "pdn: $removed ring shapes to signal pads removed, [llength $supply_boxes] supply pads feed the ring"
