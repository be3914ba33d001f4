# Chip synthesis by unit

# Keep the core and each of its units, then run the chip synthesis
set units {
  usb_device u_usb_device
  usb_packet_bridge u_usb_packet_bridge
  control_relay u_control_relay
  uas_command u_uas_command
  mirror_engine u_mirror_engine
  sector_allocator u_sector_allocator
  buffer_crossbar u_buffer_crossbar
  lane_feeder u_lane_feeder
  sata_lane u_lane0
  sata_lane u_lane1
  sata_passthrough u_passthrough
  spi_target u_spi_target
  register_file u_register_file
  memory_bist u_memory_bist
  drive_control u_drive_control
  clock_reset u_clock_reset
}
set modules {}
set instances {}
foreach {module instance} $units {
  lappend modules $module
  lappend instances $instance
}
set ::env(SYNTH_KEEP) [lsort -unique [concat uddevalla_core $modules]]
source [file join [file dirname [info script]] synth.tcl]

# Sort every leaf cell into its unit instance
# Cells of kept modules are named through their instances with a slash, and flattened
# levels with a dot, so the second slash-separated field names the unit.
set groups [concat $instances core top]
set kinds {cells registers gates macros}
foreach group [concat $groups total] {
  foreach kind $kinds {
    set count($group,$kind) 0
  }
}
foreach register [all_registers -edge_triggered -cells] {
  set is_register([get_full_name $register]) 1
}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set name [get_full_name $cell]
  set path [split $name /]
  if {[llength $path] == 1} {
    set group top
  } elseif {[llength $path] == 2} {
    set group core
  } else {
    set group [lindex $path 1]
  }
  if {![info exists count($group,cells)]} {
    error "cell $name lies in no unit of the list"
  }
  set ref [get_property $cell ref_name]
  if {[string match RM_IHPSG13_* $ref] || [string match *_phy $ref] || [string match sg13g2_IOPad* $ref]} {
    incr count($group,macros)
    continue
  }
  incr count($group,cells)
  if {[info exists is_register($name)]} {
    incr count($group,registers)
  }
  if {$ref eq "sg13g2_slgcp_1"} {
    incr count($group,gates)
  }
}

# Write the table, standard cells apart from SRAMs, PHYs and pads
set report [open $out_dir/units.rpt w]
set line "%-20s %-22s %8s %10s %12s %7s"
puts $report [format $line unit instance cells registers "clock gates" macros]
foreach group $groups {
  if {$group eq "core"} {
    set module uddevalla_core
  } elseif {$group eq "top"} {
    set module uddevalla
  } else {
    set module [lindex $modules [lsearch -exact $instances $group]]
  }
  puts $report [format $line $module $group $count($group,cells) $count($group,registers) \
    $count($group,gates) $count($group,macros)]
  foreach kind $kinds {
    incr count(total,$kind) $count($group,$kind)
  }
}
puts $report [format $line total "" $count(total,cells) $count(total,registers) \
  $count(total,gates) $count(total,macros)]
set chip [expr {$count(total,cells) + $count(total,macros)}]
puts $report "chip with units kept: $chip cells, $count(total,registers) registers"

# Compare with the flat synthesis, whose log must give its total
if {[info exists ::env(SYNTH_FLAT_LOG)]} {
  set flat_file [open $::env(SYNTH_FLAT_LOG)]
  set flat_text [read $flat_file]
  close $flat_file
  if {![regexp {FLOW-040\] (\d+) cells, (\d+) of them registers} $flat_text -> flat_cells flat_registers]} {
    error "no cell count in $::env(SYNTH_FLAT_LOG)"
  }
  puts $report "flat chip: $flat_cells cells, $flat_registers registers"
  puts $report [format "units kept add %d cells (%.1f%%)" [expr {$chip - $flat_cells}] \
    [expr {100.0 * ($chip - $flat_cells) / $flat_cells}]]
}
close $report
puts "units: table written to $out_dir/units.rpt"
