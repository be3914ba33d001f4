# Read back the parasitics and the constraints at one corner

source [file join [file dirname [info script]] libraries.tcl]
set corner $::env(HANDOFF_CORNER)
set name [corner_name $corner]
set out $::env(HANDOFF_OUT)
set spef $::env(HANDOFF_SPEF)

# Read the final netlist as an integrator would, and stop on a link warning
set libraries [read_corner $corner]
sta::redirect_string_begin
set status [catch {
  read_verilog $out/uddevalla.v
  link_design uddevalla
} message]
set log [sta::redirect_string_end]
if {$status} {
  fail sdc "$out/uddevalla.v does not link: $message"
}
foreach line [split $log \n] {
  if {[regexp {WARNING STA-|ERROR} $line]} {
    fail sdc "$out/uddevalla.v: $line"
  }
}

# Read each mode's constraints and stop on an unmatched object
foreach mode {func bist shift} {
  set sdc $out/uddevalla_$mode.sdc
  set_mode $mode
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  if {$status} {
    fail sdc "$sdc does not read: $message"
  }
  foreach line [split $log \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail sdc "$sdc: $line"
    }
  }
  define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

# Read the parasitics once every scene is defined
# A scene defined after read_spef is timed without wires: bist and shift
# then read hold misses of -0.24 ns at an SRAM address at the fast corner
# that the parasitics remove.
sta::redirect_string_begin
set status [catch {read_spef $spef} message]
set log [sta::redirect_string_end]
if {$status} {
  fail spef "$spef does not read: $message"
}
foreach line [split $log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail spef "$spef: $line"
  }
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  fail spef "no annotation count in the report: $report"
}

# Excuse only nets that have no wire in the layout
set stream [open $out/check/unwired_nets.txt]
set no_wire [split [string trim [read $stream]] \n]
close $stream
set listing 0
set unwired {}
set failures 0
foreach line [split $report \n] {
  if {[regexp {unannotated drivers} $line]} {
    set listing [expr {![regexp {partially} $line]}]
    continue
  }
  if {!$listing || ![regexp {^\s+(\S+)$} $line -> driver]} continue
  set object [get_ports -quiet $driver]
  if {$object eq ""} {
    set object [get_pins -quiet $driver]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    puts "spef: FAIL unannotated driver $driver has no net"
    incr failures
  } elseif {[get_full_name $net] ni $no_wire} {
    puts "spef: FAIL net [get_full_name $net] of $driver has wires and no parasitics"
    incr failures
  } else {
    lappend unwired [get_full_name $net]
  }
}
if {$failures > 0 || $partial > 0} {
  fail spef "$spef leaves $failures wired nets unannotated and $partial in part"
}
set unwired [lsort -unique $unwired]
puts "spef: [llength $unwired] nets without wires have no parasitics: [join $unwired { }]"
puts "spef: PASS $spef annotates every net that has a wire"

# Report the worst slack of each mode
foreach mode {func bist shift} {
  foreach {check delay} {setup max hold min} {
    set worst [lindex [find_timing_paths -path_delay $delay -scenes ${mode}_$corner -group_path_count 1 -sort_by_slack] 0]
    set slack [expr {$worst eq "" ? "none" : [format %.3f [get_property $worst slack]]}]
    puts "sdc: $mode $name $check worst $slack"
  }
}
puts "sdc: PASS every object of the three modes matched at $name"
