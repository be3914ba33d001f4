# Detailed routing

source [file join [file dirname [info script]] backend.tcl]
set out $::env(FLOW_OUT)

# Read the design with its global routes
read_db $out/8_global.odb
set ::clock_tree_built 1
read_modes
set_wire_rc_of_kit
set_routing_rules

# Repair antennas on the global routes
# The memories' and PHYs' abstracts carry no antenna values, so their inputs
# are repaired by the rules of the wires alone.
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $out/8_antenna_global.rpt

# Fill the rows before detailed routing
# Plain fill cells only: decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route in detail
# FLOW_ROUTE_ITERATIONS cuts the search short for a quick trial route.
set iterations [expr {[info exists ::env(FLOW_ROUTE_ITERATIONS)] ? $::env(FLOW_ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $out/8_route_drc.rpt -droute_end_iter $iterations -verbose 1
check_antennas -report_file $out/8_antenna.rpt

# Save the routed design
# The database and DEF are written before parasitics are extracted, which
# would drop the router's patches.
write_db $out/8_route.odb
write_def $out/8_route.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_fill_*} $out/8_route.v

# Report timing on the extracted wires
time_routed_wires route
report_stage 8_route
