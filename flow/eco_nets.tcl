# Routing ECO on single nets

source [file join [file dirname [info script]] backend.tcl]
set out $::env(FLOW_OUT)

# Read the repaired design
read_db $out/9_eco.odb
set ::clock_tree_built 1
read_modes {func_slow func_fast shift_fast bist_slow bist_fast}
set_wire_rc_of_kit
set_routing_rules
set block [ord::get_db_block]
time_routed_wires eco_nets

# Find SRAM outputs over their load limit
# A full reroute of the ECO can leave a short net on a long detour. On the
# layout of commit fc33e28 the tag context's A_DOUT[0] reached a buffer 2 um
# away over 1.6 mm of Metal4 and Metal5, 180 fF against the pin's 60 fF. Such
# a net is routed again on its own, where the router takes the short path.
set report $out/9_eco_nets_misses.rpt
report_check_types -max_capacitance -violators > $report
set nets {}
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {![string match "*(VIOLATED)" $line]} continue
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ![string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend nets [get_full_name [get_nets -of_objects $pin]]
  puts "eco_nets: $name misses its load limit: $line"
}
close $stream

# Route those nets again
if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set iterations [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] ? $::env(FLOW_ROUTE_ITERATIONS) : 64}]
  detailed_route -output_drc $out/9_eco_nets_drc.rpt -droute_end_iter $iterations -verbose 1
  time_routed_wires eco_nets
}
puts "eco_nets: [llength [lsort -unique $nets]] nets routed again"

# Repair slew and load with the sign-off command's margin
# The sign-off command's maximum RC is 1.12 times the router's extraction, so
# a pin above 89% of its load limit here can miss there. Slew grows with both
# the resistance and the capacitance of a wire, and on layout b56 bank 0's
# A_BIST_BM[36] read 0.643 ns at sign-off against 0.595 ns, 1.28 times the
# router's figure. Repair runs with a 25% slew margin and an 11% load margin
# in the modes whose nets differ, and the nets it touches are routed again.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}
set before [cell_states]
remove_fillers
global_route -start_incremental

# Give each tied SRAM input a tie cell of its own beside the pin
# The router's timer reads no slew on a tied net, but the sign-off command
# times it. On layout b57 bank 0's A_BIST_BM[36] hung on a tie cell below
# the macro through a buffer and 930 um of wire round it, 0.642 ns at
# sign-off against 0.595 ns. A tie or a buffer behind one that stands more
# than 40 um from the pin loses the pin to a new tie cell just outside the
# macro's keep-out, and a buffer or tie left without loads goes.
set tie_reach 40.0
set dbu [$block getDbUnitsPerMicron]
set retied_nets {}
set retied 0
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}
proc unloaded {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} { return 0 }
  }
  return 1
}
proc drop_cell {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isOutputSignal]} {
      $term disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
set macros {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
set channels [bank_channels]
foreach macro $macros {
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set near [$driver getInst]
    set source $near
    set buffer NULL
    set tie_side {}
    if {[string match sg13g2_buf_* [[$source getMaster] getName]]} {
      set input [[$source findITerm A] getNet]
      if {$input eq "NULL" || [net_driver $input] eq "NULL"} continue
      set buffer $source
      set source [[net_driver $input] getInst]
      set tie_side [$input getName]
    }
    set tie [[$source getMaster] getName]
    if {$tie ni {sg13g2_tiehi sg13g2_tielo}} continue
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$near getLocation] driver_x driver_y
    if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $tie_reach * $dbu} continue

    # Place the new tie outside the keep-out on the pin's edge
    set gap [expr {int(10.5 * $dbu)}]
    if {$pin_y - [$box yMin] > [$box yMax] - $pin_y} {
      set y [expr {[$box yMax] + $gap}]
    } else {
      set y [expr {[$box yMin] - $gap - int(3.78 * $dbu)}]
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $tie] retie_$retied]
    $cell setLocation $pin_x $y
    $cell setPlacementStatus PLACED

    # Keep a bank's tie in the fence of its channel
    # Legalization moves a cell out of an exclusive fence that it does not
    # belong to. On layout b61, 215 of the 996 new ties stood over 300 um
    # from their pins, beyond the next bank, and one bank pin read 1.16 ns of
    # slew at sign-off behind 1.2 mm of wire.
    if {[dict exists $channels [$macro getName]]} {
      [dict get $channels [$macro getName]] addInst $cell
    }
    set tie_net [odb::dbNet_create $block retie_net_$retied]
    $tie_net setSigType SIGNAL
    [$cell findITerm [expr {$tie eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $tie_net
    set old_net [$net getName]
    $pin disconnect
    $pin connect $tie_net
    incr retied

    # Drop what the pin leaves without loads, and route the rest again
    lappend retied_nets $old_net
    if {$tie_side ne ""} { lappend retied_nets $tie_side }
    if {$buffer ne "NULL"} {
      if {![unloaded $buffer]} continue
      drop_cell $buffer
    }
    if {[unloaded $source]} {
      drop_cell $source
    }
  }
}
puts "eco_nets: $retied tied SRAM inputs given a tie cell of their own"

# Buffer the long nets of input pads at the core's edge
# Repair leaves the net of a pad's own output alone, so the pad drives the
# whole wire to a load across the die. On layout b57 scan_in[4] ran 1.85 mm
# from its pad, 1.33 ns at sign-off against 1.2 ns. Clock inputs keep the
# nets that their trees start from.
set clock_pads {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pads u_pad_[get_full_name $source]
  }
}
set core [$block getCoreArea]
set inset [expr {int(5 * $dbu)}]
set buffered 0
foreach pad [$block getInsts] {
  if {[[$pad getMaster] getName] ne "sg13g2_IOPadIn" || [$pad getName] in $clock_pads} continue
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL"} continue
  set box [$pad getBBox]
  set pad_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pad_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set reach 0
  foreach term [$net getITerms] {
    if {[$term getInst] eq $pad} continue
    lassign [[$term getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $pad_x) + abs($y - $pad_y))}]
  }
  if {$reach <= 600 * $dbu} continue
  set x [expr {min(max($pad_x, [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu)}]
  set y [expr {min(max($pad_y, [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu)}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name pad_drive -net_name pad_drive_net
  incr buffered
}
puts "eco_nets: $buffered input pad nets buffered at the core's edge"

proc margin_repair {} {
  foreach mode {shift func} {
    set_mode $mode
    repair_design -slew_margin 25 -cap_margin 11
  }
  join_fences
  detailed_placement
}

# Route the nets of every changed cell again
# The new tie nets end on the memories' inputs, whose abstracts carry no
# antenna values, so antennas are repaired on the new routes.
proc route_changed {before extra_nets pass} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $extra_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco_nets: $pass touched [dict size $touched] nets"
  if {[dict size $touched] == 0} {
    return
  }
  repair_antennas sg13g2_antennanp -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set iterations [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] ? $::env(FLOW_ROUTE_ITERATIONS) : 64}]
  detailed_route -output_drc $::out/9_eco_nets_margin_drc.rpt -droute_end_iter $iterations -verbose 1
  check_antennas -report_file $::out/9_eco_nets_antenna.rpt
  time_routed_wires eco_nets
}

margin_repair
route_changed $before $retied_nets "margin repair"

# Repair once more on the routed wires
# The first repair judges the nets that it changes by estimates, and the
# router can lay them out longer. On layout b60 a read FIFO register of
# lane 0 drove 280 fF after that repair, and 314 fF at sign-off against
# 300 fF.
set before [cell_states]
remove_fillers
global_route -start_incremental
margin_repair
route_changed $before {} "second margin repair"

# Count what still misses
report_check_types -max_capacitance -violators > $report
set left 0
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {![string match "*(VIOLATED)" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin ne "" && [string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr left
  }
}
close $stream
puts "eco_nets: $left SRAM outputs still over their load limit"
report_stage 9_eco_nets

# Save the design
write_db $out/9_eco_nets.odb
write_def $out/9_eco_nets.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_fill_*} $out/9_eco_nets.v
