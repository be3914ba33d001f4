# Libraries, scenes and settings after placement

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Read the abstracts
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory $memories {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_lef $root/views/usb_phy.lef
read_lef $root/views/sata_phy.lef

# Keep the kit's via resistances for extraction
# The platform's RC settings give every via a resistance of a few
# milliohms where the technology LEF gives 2.2 to 22 ohms, and extraction
# takes the value that they leave. On layout b28 a BIST address pin met hold
# by 0.09 ns in the flow's timing and missed it at sign-off, which extracts
# with the LEF's values. The wire settings stay the platform's.
set via_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set via_resistance [$layer getName] [$layer getResistance]
  }
}
proc set_wire_rc_of_kit {} {
  source $::platform/setRC.tcl
  dict for {name ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

# Read the slow and the fast corner
# The memories' fast view is characterized at -55 C, the cells' at -40 C.
set corner_libraries {}
foreach {corner cells pads srams} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach memory $memories {
    lappend files $kit/sg13g2_sram/lib/${memory}_$srams.lib
  }
  lappend files $root/views/usb_phy_$cells.lib $root/views/sata_phy_$cells.lib
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libraries $corner $files
}

# Cells that layout must not add
# Pads, fill and the plain clock gate are never inserted, and scan flops and
# lockup latches come only from the scan step.
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_*}

# Read each mode's constraints and time it in the given scenes
# The functional mode is timed at both corners, and scan shift at the fast
# corner only, where its hold paths bind. Reading them again after the tree
# is built makes every clock propagated.
proc read_modes {{scenes {func_slow func_fast shift_fast}}} {
  global root corner_libraries
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  foreach mode [lsort -unique [lmap scene $scenes {lindex [split $scene _] 0}]] {
    set_mode $mode
    read_sdc $root/constraints/$mode.sdc
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  foreach scene $scenes {
    if {$scene in $::defined_scenes} continue
    lassign [split $scene _] mode corner
    define_scene $scene -mode $mode -liberty [dict get $corner_libraries $corner]
    lappend ::defined_scenes $scene
  }
  set_mode func
}
set defined_scenes {}

# Report the timing of a stage at every scene
proc report_stage {stage} {
  set out $::env(FLOW_OUT)
  set summary [open $out/${stage}_summary.rpt w]
  foreach scene $::defined_scenes {
    foreach {check delay} {setup max hold min} {
      set worst [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
      set slack [expr {$worst eq "" ? "none" : [format %.3f [get_property $worst slack]]}]
      puts $summary [format "%-10s %-5s worst %s" $scene $check $slack]
      puts "$stage: $scene $check worst $slack"
    }
    report_checks -path_delay max -scenes $scene -group_path_count 10 -format full_clock_expanded -digits 3 > $out/${stage}_${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -format full_clock_expanded -digits 3 > $out/${stage}_${scene}_hold.rpt
  }
  close $summary
  report_wns >> $out/${stage}_summary.rpt
  report_tns >> $out/${stage}_summary.rpt
  report_tns -min >> $out/${stage}_summary.rpt
  report_design_area >> $out/${stage}_summary.rpt
  report_clock_latency -scenes func_slow -digits 3 > $out/${stage}_latency.rpt
  report_clock_skew -scenes func_slow -digits 3 >> $out/${stage}_latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.rpt
  puts "$stage: [join [split [string trim [exec tail -4 $out/${stage}_summary.rpt]] \n] {, }]"
}

# Time the routed wires
# The extraction goes straight to the timer (without -for_timing it is only
# checked, and the timer keeps its estimates). Extraction refuses a route
# that still has shorts, and the global routes then stand in, with a warning
# in the log.
proc time_routed_wires {stage} {
  if {[catch {extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing} message]} {
    puts "$stage: WARNING extraction refused the wires ($message), timing from the global routes"
    estimate_parasitics -global_routing
  }
}

# Route signals on Metal2 to Metal5
# Metal1 serves pin access and the cell rails, and the upper levels of the
# clock tree keep to Metal4 and Metal5. Metal2 is cut hardest, since it is
# crowded with pin access and crowding it slows detailed routing.
proc set_routing_rules {} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.25
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
}
source $root/flow/channels.tcl
