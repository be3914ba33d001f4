# Placement

source [file join [file dirname [info script]] libraries.tcl]
source $root/flow/scan.tcl
set out $::env(FLOW_OUT)
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Read the floorplan with its grid
read_db $out/3_grid.odb
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl

# Route signals on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Fence each bank's capture flops against its pin edge
# The read data leaves the macro about 6.8 ns into the cycle at the slow
# corner, so its capture flops must sit close to the A_DOUT pins, which lie
# on the edge that faces the bank channel. The fence is a strip 14 um deep
# just outside the macro's 10 um keep-out; other cells may share it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keep_out [expr {round(10 * $dbu)}]
set depth [expr {round(14 * $dbu)}]
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set bank [string range [$macro getName] 0 end-[string length ".u_macro"]]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $keep_out}]
    set y1 [expr {$y0 + $depth}]
  } else {
    set y1 [expr {[$box yMin] - $keep_out}]
    set y0 [expr {$y1 - $depth}]
  }
  set region [odb::dbRegion_create $block "${bank}_capture"]
  odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
  set group [odb::dbGroup_create $region "${bank}_capture"]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "${bank}.capture" [$inst getName]] == 0} {
      $group addInst $inst
      incr members
    }
  }
  puts "place: $members capture flops fenced at [$macro getName]"
}

# Place once to learn where the flops sit
set density 0.60
global_placement -density $density
write_db $out/4_global.odb
write_def $out/4_global.def

# Stitch the scan chains by location
stitch_scan_chains

# Join the lockup latches and their tie cell to the supplies
global_connect

# Place again with the chains
global_placement -density $density -incremental
write_db $out/5_stitched.odb
write_def $out/5_stitched.def

# Repair slew, capacitance and fanout
# The scan enable and reset nets get their buffer trees here, under the
# fanout limit of 8.
estimate_parasitics -placement
repair_design

# Repair setup by sizing and buffering
# Pin swaps and rebuilt logic cones are left out, so that the placed netlist
# stays gate for gate with synthesis and the equivalence check stays quick.
repair_timing -setup -skip_pin_swap

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Save the placed design and its netlist without the bond pads
write_db $out/6_place.odb
write_def $out/6_place.def
write_verilog -remove_cells {bondpad_70x70} $out/6_place.v

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 3 > $out/6_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $out/6_place_hold.rpt
report_wns > $out/6_place_summary.rpt
report_tns >> $out/6_place_summary.rpt
report_worst_slack -min >> $out/6_place_summary.rpt
report_design_area >> $out/6_place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_place_electrical.rpt

# List the ten worst setup paths by start and end point
set worst [open $out/6_place_worst.rpt w]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack -unique_paths_to_endpoint] 0 9] {
  puts $worst [format "%8.3f  %s  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst
puts "place: [llength [get_cells *]] instances"
