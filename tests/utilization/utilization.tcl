# Core utilization

set root [file normalize [file join [file dirname [info script]] ../..]]
source $root/flow/libraries.tcl
set layout $::env(CHECK_LAYOUT)
set target 52.0
set tolerance 3.0

# Read the layout
puts "utilization: reading $layout"
if {![file exists $layout]} {
  puts "utilization: FAIL $layout is missing"
  puts "UTILIZATION FAIL"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# Sum standard cells, SRAMs and PHYs
# Fill and decap cells are left out, since they only take up the room that
# is left. Pads and the seal ring lie outside the core.
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]

puts [format "UTILIZATION die_um %.1f x %.1f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts [format "UTILIZATION core_um %.1f x %.1f" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
puts [format "UTILIZATION std_cells %d" $count]
puts [format "UTILIZATION std_cell_area_mm2 %.4f" [expr {$cells / 1e6}]]
puts [format "UTILIZATION macro_area_mm2 %.4f" [expr {$macros / 1e6}]]
puts [format "UTILIZATION core_area_mm2 %.4f" [expr {$core_area / 1e6}]]
puts [format "UTILIZATION utilization_pct %.1f (target %.0f, within %.0f points)" $utilization $target $tolerance]
if {abs($utilization - $target) <= $tolerance} {
  puts "UTILIZATION PASS"
  exit 0
}
puts [format "UTILIZATION FAIL %.1f%% is not within %.0f points of %.0f%%" $utilization $tolerance $target]
exit 1
