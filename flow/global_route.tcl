# Global routing

source [file join [file dirname [info script]] backend.tcl]
set out $::env(FLOW_OUT)

# Read the design with its tree
read_db $out/7_cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# Route signals on Metal2 to Metal5
set_routing_rules

# Route globally
# A route that ends with overflow goes on to detailed routing, whose
# violation count then shows where the floorplan lacks room.
global_route -congestion_iterations 50 -congestion_report_file $out/8_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_stage 8_global

# Save the global routes
write_db $out/8_global.odb
