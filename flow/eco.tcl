# Timing ECO on the routed design

source [file join [file dirname [info script]] backend.tcl]
set out $::env(FLOW_OUT)

# Read the routed design
read_db $out/8_route.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set block [ord::get_db_block]

# Route as the routing stage does
set_routing_rules

# Time the routed wires
time_routed_wires eco
report_stage 9_eco_before

# Repair on the extracted wires, then route what changed
# Rerouted nets can detour and leave new misses, so up to two more rounds
# follow.
proc eco_round {round} {
  set block [ord::get_db_block]

  # Note where every cell stands before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair slew, setup and hold on the routed design
  # Fill goes first, so that the repairs find room in the rows.
  # Slew and capacitance are repaired in the shift mode as well, where the
  # scan enable is no constant. Slew, capacitance and setup keep margins for
  # the sign-off command's maximum RC, which is 1.12 times the extraction's.
  remove_fillers
  global_route -start_incremental
  foreach mode {shift func} {
    set_mode $mode
    repair_design -slew_margin 30 -cap_margin 20
  }
  repair_timing -setup -setup_margin 0.3
  repair_timing -hold -hold_margin 0.05
  join_fences
  detailed_placement

  # Drop the wires of nets whose cells were added, moved or resized
  # The router then connects them again from their new pins. Where a round
  # touches many nets, every signal wire is dropped and the design is routed
  # again from global routing: the incremental route of some thousand nets
  # stalled at the bank corners, where a route from scratch closes.
  set touched {}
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
  set whole [expr {[dict size $touched] > 500}]
  if {$whole} {
    global_route -end_incremental
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: round $round, [dict size $touched] nets changed, routing every net again"
    global_route -congestion_iterations 50 -allow_congestion
    repair_antennas sg13g2_antennanp -ratio_margin 10
  } else {
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: round $round, [dict size $touched] nets to route again"
    global_route -end_incremental
  }

  # Fill the rows again and route the changed nets
  # FLOW_ROUTE_ITERATIONS cuts the search short, as in the routing stage.
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  set iterations [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] ? $::env(FLOW_ROUTE_ITERATIONS) : 64}]
  detailed_route -output_drc $::env(FLOW_OUT)/9_eco_drc_$round.rpt -droute_end_iter $iterations -verbose 1

  # Time the new wires
  time_routed_wires eco
  report_stage 9_eco_round$round
}

# Repair only a routed design that misses, stop after the first round that
# ends met and clean, and keep the best design of all rounds
# Each round routes its nets anew, and a round can lose more on new detours
# than its repairs gain: in run b14 the routed design met setup by 0.47 ns,
# and two rounds for the margins took it to -1.25 ns; in run b18 three
# rounds took -0.39 ns to -2.78 ns. A design counts as better when it has
# no routing violation and its worst slack, setup or hold, is higher.
proc design_score {report} {
  set score 1e9
  foreach delay {max min} {
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$worst ne ""} {
      set score [expr {min($score, [get_property $worst slack])}]
    }
  }
  if {[file size $report] > 0} {
    set score [expr {$score - 1e6}]
  }
  return $score
}
proc save_design {name} {
  set out $::env(FLOW_OUT)
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog -remove_cells {bondpad_70x70 sg13g2_fill_*} $out/$name.v
}
set best_score [design_score $out/8_route_drc.rpt]
set best_name 8_route
puts [format "eco: the routed design scores %.3f" $best_score]
if {$best_score >= 0} {
  puts "eco: the routed design meets timing with no routing violation, so nothing is repaired"
} else {
  for {set round 1} {$round <= 3} {incr round} {
    eco_round $round
    check_antennas -report_file $out/9_eco_antenna_$round.rpt
    set score [design_score $out/9_eco_drc_$round.rpt]
    puts [format "eco: round %d scores %.3f" $round $score]
    if {$score > $best_score} {
      set best_score $score
      set best_name 9_eco_round$round
      save_design $best_name
    }
    if {$score >= 0} {
      puts "eco: round $round ends met with no routing violation"
      break
    }
  }
}

# Save the best design as the repaired one
# The routed design and each better round were written as they stood, so
# the best one is copied, with its antenna report.
puts "eco: keeping $best_name"
foreach kind {odb def v} {
  file copy -force $out/$best_name.$kind $out/9_eco.$kind
}
if {$best_name eq "8_route"} {
  file copy -force $out/8_antenna.rpt $out/9_eco_antenna.rpt
} else {
  file copy -force $out/9_eco_antenna_[string index $best_name end].rpt $out/9_eco_antenna.rpt
}
