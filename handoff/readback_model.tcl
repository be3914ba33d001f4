# Read back the Liberty model against the flat chip

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]
set corner $::env(HANDOFF_CORNER)
set name [corner_name $corner]
set out $::env(HANDOFF_OUT)
set check $out/check
set model $::env(HANDOFF_MODEL)
set tolerance 0.02

# Read the model
sta::redirect_string_begin
set status [catch {read_liberty $model} message]
set log [sta::redirect_string_end]
puts $log
if {$status} {
  fail model "$model does not read: $message"
}

# Wrap the model in a board netlist with the chip's own port declarations
set source [open $out/uddevalla.v]
set declarations {}
set ports {}
foreach line [split [read $source] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\S+);} $line -> direction range port]} {
    lappend declarations [string trim $line]
    lappend ports $port
  } elseif {$ports ne ""} {
    break
  }
}
close $source
set board [open $check/board_$name.v w]
puts $board "module uddevalla_board ([join $ports {, }]);"
foreach declaration $declarations {
  puts $board "  $declaration"
}
puts $board "  uddevalla u_chip ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $board "endmodule"
close $board
puts "model: board netlist with [llength $ports] ports"

# Link and constrain it, stopping on any unmatched pin or object
sta::redirect_string_begin
read_verilog $check/board_$name.v
set status [catch {link_design uddevalla_board} message]
if {!$status} {
  set status [catch {read_sdc $out/uddevalla_boundary.sdc} message]
}
set log [sta::redirect_string_end]
puts $log
if {$status} {
  fail model "the model does not link or take its constraints: $message"
}
foreach line [split $log \n] {
  if {[regexp {WARNING STA-|ERROR} $line]} {
    fail model "unmatched while linking or reading constraints: $line"
  }
}

# Compare the model's pins with the chip's ports
set cell [lindex [get_lib_cells */uddevalla] 0]
set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
set bits [lsort [lmap port [get_ports *] {get_full_name $port}]]
set bus_names [lsort -unique [lmap bit $bits {regsub {\[\d+\]$} $bit {}}]]
set missing [lmap bit $bits {expr {$bit in $pins || [regsub {\[\d+\]$} $bit {}] in $pins ? [continue] : $bit}}]
set extra [lmap pin $pins {expr {$pin in $bits || $pin in $bus_names ? [continue] : $pin}}]
if {$missing ne "" || $extra ne ""} {
  fail model "model pins and chip ports differ: missing {$missing}, extra {$extra}"
}
puts "model: [llength $bits] port bits, every one a pin of the model"

# Compare port timing with the flat chip's
set_port_conditions
set flat [dict create]
set stream [open $check/flat_$name.txt]
foreach line [split [string trim [read $stream]] \n] {
  dict set flat "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $stream
set seen [dict create]
set failures 0
foreach {port kind slack} [port_slacks] {
  dict set seen "$port $kind" $slack
  if {![dict exists $flat "$port $kind"]} {
    puts "model: FAIL $port $kind slack $slack in the model, none in the flat chip"
    incr failures
    continue
  }
  set expected [dict get $flat "$port $kind"]
  set difference [expr {$slack - $expected}]
  set verdict [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
  puts [format "model: %-4s %-16s %-5s model %8.3f flat %8.3f difference %7.3f" $verdict $port $kind $slack $expected $difference]
  if {$verdict ne "ok"} {
    incr failures
  }
}
dict for {key slack} $flat {
  if {![dict exists $seen $key]} {
    puts "model: FAIL $key slack $slack in the flat chip, none in the model"
    incr failures
  }
}
if {$failures > 0} {
  fail model "$failures port checks differ from the flat chip by more than $tolerance ns"
}
puts "model: PASS [dict size $flat] port checks within $tolerance ns of the flat chip"
