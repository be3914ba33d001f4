# Timing ECO on the routed design

source [file join [file dirname [info script]] backend.tcl]
set out $::env(FLOW_OUT)

# Read the routed design
read_db $out/8_route.odb
set ::clock_tree_built 1

# Time the memory BIST mode too
# The stages before the ECO time func and shift alone. On the layout of
# commit c774b8d the sign-off command found a setup miss in mode bist that
# no stage of the flow had timed, so the ECO judges and repairs bist as well.
read_modes {func_slow func_fast shift_fast bist_slow bist_fast}
set_wire_rc_of_kit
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

  # Repair what misses on the routed design
  # Fill goes first, so that the repairs find room in the rows. Each repair
  # runs only where its own check misses, because every net that a round
  # touches is routed again. Slew and capacitance are repaired in the shift
  # mode as well, where the scan enable is no constant. Slew, capacitance and
  # setup keep margins for the sign-off command's maximum RC, which is 1.12
  # times the extraction's.
  set misses [electrical_misses]
  set macro_pins [macro_slew_misses]
  set setup_slack [worst_slack max]
  set hold_slack [worst_slack min]
  puts [format "eco: round %d repairs %d electrical misses and %d SRAM inputs, setup %.3f, hold %.3f" \
    $round $misses [llength $macro_pins] $setup_slack $hold_slack]
  remove_fillers
  global_route -start_incremental
  if {$misses > 0} {
    foreach mode {shift func} {
      set_mode $mode
      repair_design -slew_margin 30 -cap_margin 20
    }
  }
  if {[llength $macro_pins] > 0} {
    size_up_drivers $macro_pins
  }
  if {$setup_slack < $::setup_margin} {
    repair_timing -setup -setup_margin $::setup_margin
  }
  if {$hold_slack < $::hold_margin} {
    repair_timing -hold -hold_margin $::hold_margin
    join_fences
    detailed_placement

    # Repair slew again on the legalized hold buffers
    if {[electrical_misses] > 0} {
      foreach mode {shift func} {
        set_mode $mode
        repair_design -slew_margin 30 -cap_margin 20
      }
    }
  }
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
# rounds took -0.39 ns to -2.78 ns. A design counts as met when setup and
# hold keep margins of 0.5 ns and 0.05 ns, no pin breaks a slew or load
# limit, and no SRAM input comes within 11% of its slew limit. The margins are what the sign-off command's timing took from the
# router's: on layout b16 the routed design met setup by 0.24 ns and missed
# it by 0.06 ns at sign-off, with 18 slew misses at bank inputs that nothing
# repaired, and on layout b26 hold met by 0.021 ns and missed by 0.027 ns.
# On layout b62 a 7 ns path through weak cells on long wires, from a bank's
# response register into the crossbar's read data, met setup by 0.44 ns
# here and missed it by 2 ps at sign-off. Only 16 endpoints of b62 had less
# than 0.5 ns.
# A hold margin of 0.1 ns (layout b29) made the first round touch 4,037 nets
# and took setup to -0.73 ns in the second. A
# design counts as better when it has no routing violation and its score is
# higher: the lower of the two slacks less their margins, less 10 ps for
# each electrical miss.
set ::setup_margin 0.5
set ::hold_margin 0.05

# Count slew and load misses at pins that sign-off judges
# Pad pins that face the board or the PHYs' analog lines, and the chip's
# ports, carry the board's loads and are judged by the sign-off
# configuration's own limits.
proc electrical_misses {} {
  set report $::env(FLOW_OUT)/9_eco_misses.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set misses 0
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {![string match "*(VIOLATED)" $line]} continue
    set pin [lindex $line 0]
    if {[string first / $pin] < 0 || [string match u_pad_*/pad $pin] || [string match u_pad_*/padres $pin]} {
      continue
    }
    incr misses
  }
  close $stream
  return $misses
}

# Count SRAM inputs whose slew leaves no margin for the sign-off command
# Every input of the kit's SRAMs has a Liberty limit of 0.595 ns at the
# slow corner, and the sign-off command's maximum RC is 1.12 times the
# router's extraction, so an SRAM input above 0.53 ns here counts as a
# miss. On layout b30 bank 2's A_DIN[34] read 0.586 ns here and 0.636 ns
# at sign-off: a scan flop of the smallest size drove it and a 324 um
# branch, and repair_design, which judges nets by its own estimate after
# the incremental route starts, had left it.
set ::macro_input_slew 0.53
proc macro_slew_misses {} {
  set misses {}
  foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $::macro_input_slew} {
        lappend misses $pin
      }
    }
  }
  return $misses
}

# Give the driver of each of these pins the next larger size of its cell
# The pins' nets are looked up again, since repair_design may have put a
# buffer ahead of a pin.
proc size_up_drivers {pins} {
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      puts "eco: [get_full_name $pin] has no cell driver, left as it is"
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_([0-9]+)$} $master -> base size]} {
      puts "eco: [get_full_name $pin] is driven by $master, which has no sizes"
      continue
    }
    set next {}
    foreach cell [get_lib_cells */${base}_*] {
      if {[regexp "^${base}_(\\d+)\$" [get_name $cell] -> other] && $other > $size
          && ($next eq "" || $other < [lindex $next 0])} {
        set next [list $other $cell]
      }
    }
    if {$next eq ""} {
      puts "eco: [get_full_name $pin] is driven by $master, the largest of its cell"
      continue
    }
    replace_cell $inst [lindex $next 1]
    puts "eco: [get_full_name $inst] sized from $master to [get_name [lindex $next 1]] for [get_full_name $pin]"
  }
}

proc worst_slack {delay} {
  set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  return [expr {$worst eq "" ? 1e9 : [get_property $worst slack]}]
}

proc design_score {report} {
  set score [expr {min([worst_slack max] - $::setup_margin, [worst_slack min] - $::hold_margin)}]
  set misses [expr {[electrical_misses] + [llength [macro_slew_misses]]}]
  if {$misses > 0} {
    set score [expr {min($score, 0.0) - 0.01 * $misses}]
  }
  if {[file size $report] > 0} {
    set score [expr {$score - 1e6}]
  }
  puts [format "eco: score %.3f with %d electrical misses" $score $misses]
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
  puts "eco: the routed design meets timing and its limits with no routing violation, so nothing is repaired"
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
