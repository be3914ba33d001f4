# Global routing

source [file join [file dirname [info script]] backend.tcl]
set out $::env(FLOW_OUT)

# Read the design with its tree
read_db $out/7_cts.odb
set ::clock_tree_built 1
read_modes
set_wire_rc_of_kit

# Route signals on Metal2 to Metal5
set_routing_rules

# Route globally
# A route that ends with overflow goes on to detailed routing, whose
# violation count then shows where the floorplan lacks room.
global_route -congestion_iterations 50 -congestion_report_file $out/8_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 8_global_before

# Repair on the global routes, with the margins of the ECO
# Repairs made here are routed with everything else in one detailed route,
# so the ECO on the routed design only has the last few left. Slew and
# capacitance are repaired in the shift mode as well, where the scan enable
# is no constant. Slew, capacitance and setup keep margins for the sign-off
# command's maximum RC, which is 1.12 times the extraction's, and hold keeps
# 0.1 ns for the difference between global routes and extracted wires.
# Wires over 2.5 mm are cut as well: in run signoff-1 the sign-off
# extraction gave a 4.3 mm select net into three bank channels 3.7 ns of
# slew, where the router's own gave it 1.5 ns.
global_route -start_incremental
foreach mode {shift func} {
  set_mode $mode
  repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 2500
}
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.1
join_fences
detailed_placement

# Repair slew again on the legalized hold buffers
# Hold repair inserts buf_1 and delay cells, and legalization can move them
# away from their loads.
foreach mode {shift func} {
  set_mode $mode
  repair_design -slew_margin 30 -cap_margin 20 -max_wire_length 2500
}
join_fences
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/8_congestion_repaired.rpt -allow_congestion
estimate_parasitics -global_routing
report_stage 8_global

# Save the global routes
write_db $out/8_global.odb
