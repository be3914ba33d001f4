# Core clock insertion delay

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/libraries.tcl
set layout $::env(CHECK_LAYOUT)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set limit 3.0

# Read the routed layout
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

# Find the earliest and latest rising edge at the sinks
# Arrivals are the late ones of the slow corner with the constraints' OCV
# derate, as sign-off times setup.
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
if {[lindex $latest 0] <= $limit} {
  puts "CLOCK PASS"
  exit 0
}
puts [format "CLOCK FAIL insertion delay %.3f ns over %.3f ns" [lindex $latest 0] $limit]
exit 1
