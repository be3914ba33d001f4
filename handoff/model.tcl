# Liberty model of the chip at one corner

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] timing.tcl]
set corner $::env(HANDOFF_CORNER)
set name [corner_name $corner]
set out $::env(HANDOFF_OUT)
set check $out/check

# Read the final layout and its parasitics
read_abstracts
read_corner $corner
read_def $::env(HANDOFF_LAYOUT)
read_spef $out/uddevalla_$name.spef

# Time the functional mode without the board's drivers and loads
# A driving cell would count into every arc of the model, so the model is
# written with ideal edges at the ports and takes its slews and loads from
# the session that uses it.
set source [open $out/uddevalla_func.sdc]
set model_sdc [open $check/model_$name.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^set_(driving_cell|load)\s} $line]} {
    puts $model_sdc $line
  }
}
close $source
close $model_sdc
read_sdc $check/model_$name.sdc

# Write the model
write_timing_model -library_name uddevalla_$name -cell_name uddevalla $out/uddevalla_$name.lib
puts "model: wrote $out/uddevalla_$name.lib"

# Note the flat timing of every port that a clock at a port times
set_port_conditions
set flat [open $check/flat_$name.txt w]
foreach {port kind slack} [port_slacks] {
  puts $flat "$port $kind $slack"
  puts [format "model: flat %-16s %-5s %8.3f" $port $kind $slack]
}
close $flat
