# Core clock insertion delay

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/libraries.tcl
set layout $::env(CHECK_LAYOUT)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set limit 3.0

# Shares of the insertion budget by segment, from the specification
set shares {mux 0.35 gate 0.35 trunk 0.60 tree 1.70}

# Read the layout
puts "clock: reading $layout"
if {![file exists $layout]} {
  puts "clock: FAIL $layout is missing"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Time the extracted wires
# A sign-off extraction of the slow corner is read when one is given, so
# that the figure matches sign-off's timing; else the router extracts the
# layout with the kit's rules.
if {$spef ne ""} {
  puts "clock: reading parasitics $spef"
  read_spef $spef
} else {
  puts "clock: extracting parasitics with $platform/rcx_patterns.rules"
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Collect the clock pins of clk_core's registers and SRAMs
# The register list ignores case analysis, so it also holds registers behind
# the BIST clock muxes that run on clk_utmi in this mode, and the SATA PHY's
# clock pin, which is no sink of the tree. SRAM BIST clock pins carry no
# clock-to-output arc, so they are looked up on the macros.
proc clocked_by_core {pin} {
  return [expr {"clk_core" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]}]
}
set sinks {}
set kinds {flop 0 latch 0 sram 0}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {![clocked_by_core $pin]} continue
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match RM_IHPSG13_* $cell]} continue
  if {![string match sg13g2_* $cell]} {
    puts "clock: leaving out [get_full_name $pin] ($cell)"
    continue
  }
  dict set sinks [get_full_name $pin] $pin
  dict incr kinds [expr {[string match sg13g2_dl* $cell] ? "latch" : "flop"}]
}
foreach inst [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_clock] || ![clocked_by_core $pin]} continue
    dict set sinks [get_full_name $pin] $pin
    dict incr kinds sram
  }
}
puts "clock: [dict size $sinks] clk_core sinks: [dict get $kinds flop] flops, [dict get $kinds latch] latches, [dict get $kinds sram] SRAM clock pins"
if {[dict size $sinks] == 0} {
  puts "clock: FAIL no clk_core sink found"
  exit 1
}

# Find the test-clock muxes and the root gates behind them
# The mux takes the PLL output pin, and so do its copies, which share out
# the root gates under the fanout limit. A root gate is a clock gate in
# clock_reset whose clock pin is on a mux output.
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return "NULL"
}
set pll_net [[[$block findInst u_usb_phy] findITerm clk_pll] getNet]
set core_muxes {}
foreach term [$pll_net getITerms] {
  if {[$term isInputSignal] && [string match sg13g2_mux2_* [[[$term getInst] getMaster] getName]]} {
    lappend core_muxes [$term getInst]
  }
}
if {[llength $core_muxes] == 0} {
  puts "clock: FAIL no test-clock mux on the PLL output"
  exit 1
}
set roots [dict create]
set mux_of [dict create]
foreach mux $core_muxes {
  dict set roots [$mux getName] free
  dict set mux_of [$mux getName] $mux
  foreach term [[[output_term $mux] getNet] getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match *u_clock_reset.* [$inst getName]]
        && [string match sg13g2_slgcp_* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      dict set roots [$inst getName] gate
      dict set mux_of [$inst getName] $mux
    }
  }
}
puts "clock: [llength $core_muxes] test-clock muxes [lmap mux $core_muxes {$mux getName}], [expr {[dict size $roots] - [llength $core_muxes]}] root gates"

# Trace a clock net back to its root
# Each net gives its root and the last trunk pin before it, which is the
# output of the last cell whose net carries the trunk's non-default rule.
proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc clock_input {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      lappend inputs $term
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  foreach term $inputs {
    if {[[$term getMTerm] getName] eq "CLK"} {
      return $term
    }
  }
  foreach term $inputs {
    if {[clocked_by_core [get_pins [term_name $term]]]} {
      return $term
    }
  }
  return "NULL"
}

set traced [dict create]
proc trace_net {net} {
  global traced roots
  if {[dict exists $traced [$net getName]]} {
    return [dict get $traced [$net getName]]
  }
  set result {"" ""}
  set driver "NULL"
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set trunk_rule [expr {[$net getNonDefaultRule] ne "NULL"}]
    if {[dict exists $roots [$inst getName]]} {
      set result [list [$inst getName] [expr {$trunk_rule ? [term_name $driver] : ""}]]
    } else {
      set input [clock_input $inst]
      if {$input ne "NULL"} {
        lassign [trace_net [$input getNet]] source trunk_end
        if {$trunk_rule} {
          set trunk_end [term_name $driver]
        }
        set result [list $source $trunk_end]
      }
    }
  }
  dict set traced [$net getName] $result
  return $result
}

# Sort the sinks by root, with each sink's arrival
# Arrivals are the late ones of the slow corner with the constraints' OCV
# derate, as sign-off times setup.
proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

set by_root [dict create]
set lost 0
dict for {name pin} $sinks {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set term [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [trace_net [$term getNet]] source trunk_end
  if {$source eq ""} {
    incr lost
    if {$lost <= 5} {
      puts "clock: $name reaches no root"
    }
    continue
  }
  dict lappend by_root $source [list [get_property $pin arrival_max_rise] $name $trunk_end]
}

# Report each root against its shares and the cap
# A copy of the mux that drives root gates alone has no sinks of its own.
# The mux segment runs from the PLL pin to the mux output, the gate segment
# to the root gate's output, the trunk to the last trunk buffer's output,
# and the tree from there to the sink.
set failed 0
dict for {source kind} $roots {
  set mux_out [term_name [output_term [dict get $mux_of $source]]]
  set mux_time [arrival $mux_out]
  set label [expr {$kind eq "free" ? "free-running" : [lindex [split $source .] end-1]}]
  if {![dict exists $by_root $source]} {
    if {$kind eq "gate"} {
      puts "CLOCK root $label FAIL no sinks"
      incr failed
    }
    continue
  }
  set members [lsort -real -index 0 [dict get $by_root $source]]
  lassign [lindex $members end] latest latest_name trunk_end
  lassign [lindex $members 0] earliest earliest_name earliest_trunk_end
  set gate_out [expr {$kind eq "free" ? $mux_out : [term_name [output_term [$block findInst $source]]]}]
  set gate_time [arrival $gate_out]
  set trunk_time [expr {$trunk_end eq "" ? $gate_time : [arrival $trunk_end]}]
  set earliest_trunk_time [expr {$earliest_trunk_end eq "" ? $gate_time : [arrival $earliest_trunk_end]}]
  set segments [dict create mux $mux_time gate [expr {$gate_time - $mux_time}] \
    trunk [expr {$trunk_time - $gate_time}] tree [expr {$latest - $trunk_time}]]
  puts [format "CLOCK root %s sinks %d latest_ns %.3f at %s" $label [llength $members] $latest $latest_name]
  puts [format "CLOCK root %s earliest_ns %.3f at %s, tree %.3f" $label $earliest $earliest_name \
    [expr {$earliest - $earliest_trunk_time}]]
  dict for {segment delay} $segments {
    set share [dict get $shares $segment]
    puts [format "CLOCK root %s %s_ns %.3f share %.3f%s" $label $segment $delay $share \
      [expr {$delay > $share ? " over its share" : ""}]]
  }
  if {$latest > $limit} {
    puts [format "CLOCK root %s FAIL %.3f ns over the %.3f ns cap" $label $latest $limit]
    incr failed
  }
}
if {$lost > 0} {
  puts "CLOCK FAIL $lost sinks reach no root"
  incr failed
}

# Find the earliest and latest rising edge over every sink
proc spread {sinks} {
  set latest {-1e9 ""}
  set earliest {1e9 ""}
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
    if {$arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
  }
  return [list $latest $earliest]
}
lassign [spread $sinks] latest earliest
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

# Repeat without the derate for reference
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [spread $sinks] nominal_latest nominal_earliest

puts [format "CLOCK insertion_max_ns %.3f at %s" {*}$latest]
puts [format "CLOCK insertion_min_ns %.3f at %s" {*}$earliest]
puts [format "CLOCK skew_ns %.3f" $skew]
puts [format "CLOCK insertion_max_underated_ns %.3f" [lindex $nominal_latest 0]]
puts [format "CLOCK insertion_min_underated_ns %.3f" [lindex $nominal_earliest 0]]
puts [format "CLOCK limit_ns %.3f" $limit]
if {[lindex $latest 0] > $limit} {
  puts [format "CLOCK FAIL insertion delay %.3f ns over %.3f ns" [lindex $latest 0] $limit]
  incr failed
}
if {$failed > 0} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
exit 0
