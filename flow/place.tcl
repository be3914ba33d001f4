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
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
source $root/flow/channels.tcl

# Fence each bank's capture flops against its pin edge
# The read data leaves the macro about 6.8 ns into the cycle at the slow
# corner, so its capture flops must sit close to the A_DOUT pins, which lie
# on the edge that faces the bank channel. The fence is a strip 14 um deep
# just outside the macro's 10 um keep-out, and holds nothing else, or the
# multiplexers of the response path fill it.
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
  $region setRegionType EXCLUSIVE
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

# Keep each bank channel to its own pair's logic
# Wires reach a channel only through its two ends, so logic that serves
# several channels (the response multiplexers above all) must sit outside the
# column, or its inputs crowd the ends. The channel between the two capture
# strips is an exclusive fence for the pair's registers, for every cell whose
# loads all lie in the pair and for every cell fed only from the pair (nets of
# more than 32 pins, such as test_mode and the selects, aside), found by
# sweeping out from the registers and the macro pins. The sweep leaves the
# capture flops in their own fences: it took them into the channel fence
# before (layouts up to b16), where they stood up to 130 um from their pins.
proc pair_member {inst prefixes} {
  set name [$inst getName]
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

proc sweep_pair {members pattern} {
  set inside [dict create]
  foreach inst $members {
    dict set inside [$inst getName] 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {[dict exists $inside [$inst getName]] || [$master isBlock] || [$master getType] ne "CORE"
          || [$inst getGroup] ne "NULL"} {
        continue
      }
      set loads 0
      set outside 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
          if {$load eq $term} continue
          set other [$load getInst]
          incr loads
          if {!([dict exists $inside [$other getName]] || [pair_member $other $pattern])} {
            incr outside
          }
        }
      }
      set from_pair 0
      set from_outside 0
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL" || [$term isClocked]} continue
        set net [$term getNet]
        if {[llength [$net getITerms]] > 32} continue
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} continue
          set other [$source getInst]
          if {[dict exists $inside [$other getName]] || [pair_member $other $pattern]} {
            incr from_pair
          } else {
            incr from_outside
          }
        }
      }
      if {($loads > 0 && $outside == 0) || ($from_pair > 0 && $from_outside == 0)} {
        dict set inside [$inst getName] 1
        lappend members $inst
        set changed 1
      }
    }
  }
  return $members
}

set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap macro [$block getInsts] {
    if {[[$macro getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} { set macro } else continue
  }]]
set strip [expr {$keep_out + $depth}]
for {set pair 0} {$pair < 4} {incr pair} {
  set lower [lindex $banks [expr {2 * $pair}]]
  set upper [lindex $banks [expr {2 * $pair + 1}]]
  set names [lmap macro [list $lower $upper] {string range [$macro getName] 0 end-[string length ".u_macro"]}]
  regexp {u_bank(\d)} [lindex $names 0] -> first_bank
  set channel_name [regsub {u_bank\d$} [lindex $names 0] "g_channel\\\[[expr {$first_bank / 2}]\\\].u_channel"]
  set pattern [lmap name [concat $names [list $channel_name]] {string cat $name .}]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [pair_member $inst $pattern] && [$inst getGroup] eq "NULL"} {
      lappend members $inst
    }
  }
  set registers [llength $members]
  set members [sweep_pair $members $pattern]
  set region [odb::dbRegion_create $block "bank_pair${pair}_channel"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [[$lower getBBox] xMin] [expr {[[$lower getBBox] yMax] + $strip}] \
    [[$upper getBBox] xMax] [expr {[[$upper getBBox] yMin] - $strip}]
  set group [odb::dbGroup_create $region "bank_pair${pair}_channel"]
  foreach inst $members {
    $group addInst $inst
  }
  puts "place: [llength $members] cells fenced in channel $pair, $registers of them named in the pair"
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

# Legalize, then repair what legalization moved
# Cells that repair put inside a fence they do not belong to are pushed out
# of it, which stretches their nets, so a second round repairs those paths.
join_fences
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
join_fences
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
