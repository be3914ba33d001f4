# Read back one netlist against the layout

source [file join [file dirname [info script]] libraries.tcl]
set netlist $::env(HANDOFF_NETLIST)
set kind $::env(HANDOFF_KIND)
set out $::env(HANDOFF_OUT)

# Link it with every abstract and the slow corner, and stop on an unknown cell or pin
read_abstracts
read_corner slow
sta::redirect_string_begin
set status [catch {
  read_verilog $netlist
  link_design uddevalla
} message]
set log [sta::redirect_string_end]
if {$status} {
  fail netlist "$netlist does not link: $message"
}
foreach line [split $log \n] {
  if {[regexp {WARNING STA-|ERROR} $line]} {
    fail netlist "$netlist: $line"
  }
}

# Compare its instances and ports with the layout's
set stream [open $out/check/layout.txt]
set facts [read $stream]
close $stream
if {![regexp -line "^$kind (\\d+) (\\d+)$" $facts -> instances ports]} {
  fail netlist "no layout figures for the $kind netlist"
}
set block [ord::get_db_block]
set found_instances [llength [$block getInsts]]
set found_ports [llength [$block getBTerms]]
if {$found_instances != $instances || $found_ports != $ports} {
  fail netlist "$netlist has $found_instances instances and $found_ports ports, the layout $instances and $ports"
}
puts "netlist: PASS $netlist links with $found_instances instances and $found_ports ports, as the layout"
