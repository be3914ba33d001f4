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
# a pin above 89% of its slew or load limit here can miss there. On layout b55
# three pins did (a pad's scan input at 1.287 ns against 1.2 ns, bank 0's
# A_BIST_BM[36] at 0.643 ns against 0.595 ns, a buffer at 316 fF against
# 300 fF). Repair runs with an 11% margin in the modes whose nets differ, and
# the nets it touches are routed again.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
foreach mode {shift func} {
  set_mode $mode
  repair_design -slew_margin 11 -cap_margin 11
}
join_fences
detailed_placement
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco_nets: margin repair touched [dict size $touched] nets"
if {[dict size $touched] > 0} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set iterations [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] ? $::env(FLOW_ROUTE_ITERATIONS) : 64}]
  detailed_route -output_drc $out/9_eco_nets_margin_drc.rpt -droute_end_iter $iterations -verbose 1
  time_routed_wires eco_nets
}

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
