# Clock tree

source [file join [file dirname [info script]] backend.tcl]
set out $::env(FLOW_OUT)

# Read the placed design
# The tree is built at the slow corner alone.
read_db $out/6_place.odb
read_modes func_slow
set_wire_rc_of_kit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc pin_location {inst_name pin_name} {
  set box [[[$::block findInst $inst_name] findITerm $pin_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc move_to {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  error "cts: [$inst getName] drives no net"
}

proc input_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      return [$term getNet]
    }
  }
  error "cts: [$inst getName] has no input net"
}

# Spread points every spacing um along a line, ending on the far point
proc points_along {from to spacing} {
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $spacing)))}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $k / $count}] [expr {$y0 + ($y1 - $y0) * $k / $count}]]
  }
  return $points
}

# Chain buffers from a net's driver to its loads through the given points
# Each buffer goes in right after the driver of the loads, so the loads end
# up on the last buffer of the chain.
proc build_chain {net_name points name} {
  set buffers {}
  foreach point $points {
    set buffer [insert_buffer -buffer_cell $::trunk_cell -net $net_name -location $point \
      -buffer_name ${name}_[llength $buffers] -net_name ${name}_[llength $buffers]]
    set buffer [$::block findInst [get_full_name $buffer]]
    lappend buffers $buffer
    set net_name [[output_net $buffer] getName]
  }
  return $buffers
}

# Name the nets between the buffers of a chain
proc inner_nets {buffers} {
  return [lmap buffer [lrange $buffers 1 end] {[input_net $buffer] getName}]
}

# Find the clock roots by their sources
# The test-clock mux of clk_core takes the PLL output pin. The root gates of
# the crossbar and the BIST, and the mux that moves the packet buffers' port
# A to clk_core, take the mux output.
set pll_net [[[$block findInst u_usb_phy] findITerm clk_pll] getNet]
set core_mux ""
foreach term [$pll_net getITerms] {
  if {[$term isInputSignal] && [string match sg13g2_mux2_* [[[$term getInst] getMaster] getName]]} {
    set core_mux [$term getInst]
  }
}
if {$core_mux eq ""} {
  error "cts: no test-clock mux on the PLL output"
}
set core_net [output_net $core_mux]
set root_cells {}
foreach term [$core_net getITerms] {
  set inst [$term getInst]
  if {[$term isInputSignal] && [string match *u_clock_reset.* [$inst getName]]
      && [[$inst getMaster] getName] in {sg13g2_slgcp_1 sg13g2_mux2_2}} {
    lappend root_cells $inst
  }
}
puts "cts: clk_core mux [$core_mux getName], roots [lmap inst $root_cells {$inst getName}]"

# Put the test-clock mux and the roots at the PLL pin
lassign [pin_location u_usb_phy clk_pll] pll_x pll_y
set row_height 3.78
move_to $core_mux [expr {$pll_x + 15.0}] $pll_y
set offset 1
foreach inst $root_cells {
  move_to $inst [expr {$pll_x + 30.0}] [expr {$pll_y + ($offset % 2 ? 1 : -1) * (($offset + 1) / 2) * $row_height}]
  incr offset
}

# Core centre and the bank column that fills it
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set column_west 1e9
set column_east 0
foreach inst [$block getInsts] {
  if {![string match *u_buffer_crossbar.u_bank?.u_macro [$inst getName]]} continue
  set column_west [expr {min($column_west, [[$inst getBBox] xMin] / double($dbu))}]
  set column_east [expr {max($column_east, [[$inst getBBox] xMax] / double($dbu))}]
}
set column_margin 15.0

# Give the SATA PHY clock pin its own branch from the mux output
# Its dword registers lag the pin by 3 ns, so the pin is fed ahead of the
# root gates and the tree, along the channel across the bank column.
set trunk_cell sg13g2_buf_16
set spacing 350.0
set lane_pin [get_pins u_sata_phy/clk]
lassign [pin_location u_sata_phy clk] lane_x lane_y
set lane_root [insert_buffer -buffer_cell $trunk_cell -load_pins $lane_pin \
  -location [list [expr {$pll_x + 30.0}] $pll_y] -buffer_name lane_clock_root -net_name lane_clock]
set lane_root [$block findInst [get_full_name $lane_root]]
set west_point [list [expr {$column_west - $column_margin}] $lane_y]
set east_point [list [expr {$column_east + $column_margin}] $lane_y]
set lane_points [concat [points_along [location $lane_root] $west_point $spacing] [list $east_point] \
  [points_along $east_point [list [expr {$lane_x - $column_margin}] $lane_y] $spacing]]
set lane_buffers [linsert [build_chain [[output_net $lane_root] getName] $lane_points lane_clock] 0 $lane_root]
puts "cts: SATA PHY branch of [llength $lane_buffers] buffers"

# Carry clk_core on a trunk from the mux to the core centre
# Everything but the roots and the SATA branch moves onto
# the trunk, whose last buffer stands nearest the centre that the bank column
# leaves free.
# Its buffers stand up to 1,100 um apart. The buffers cost insertion delay
# more than the wire does: at 350 um on layout b16 each of the four took
# 0.13 to 0.20 ns at the slow corner, while a double-width Metal4 and Metal5
# wire of 1,100 um has an Elmore delay near 50 ps.
set trunk_spacing 1100.0
set trunk_loads {}
foreach term [$core_net getITerms] {
  set inst [$term getInst]
  if {![$term isInputSignal] || $inst in $root_cells || $inst eq $lane_root} continue
  lappend trunk_loads [get_pins [$inst getName]/[[$term getMTerm] getName]]
}
set trunk_root [insert_buffer -buffer_cell $trunk_cell -load_pins $trunk_loads \
  -location [list [expr {$pll_x + 45.0}] $pll_y] -buffer_name core_trunk_root -net_name core_trunk]
set trunk_root [$block findInst [get_full_name $trunk_root]]
set core_buffers [linsert [build_chain [[output_net $trunk_root] getName] \
  [points_along [location $trunk_root] [list $centre_x $centre_y] $trunk_spacing] core_trunk] 0 $trunk_root]
puts "cts: clk_core trunk of [llength $core_buffers] buffers, [llength $trunk_loads] loads at its end"

# Carry the crossbar clock on a trunk of its own to the bank column
# A buffer beside the root gate takes the trunk's first stretch, which the
# gate alone drove with a slow edge.
set buffer_gate [lsearch -inline -glob [lmap inst $root_cells {$inst getName}] *u_buffer_gate*]
set buffer_net [[output_net [$block findInst $buffer_gate]] getName]
set buffer_root [insert_buffer -buffer_cell $trunk_cell -net $buffer_net \
  -location [list [expr {$pll_x + 45.0}] [expr {$pll_y - 2 * $row_height}]] -buffer_name buffer_trunk_root -net_name buffer_trunk]
set buffer_root [$block findInst [get_full_name $buffer_root]]
set buffer_points [points_along [location $buffer_root] [list $centre_x $centre_y] $trunk_spacing]
set buffer_buffers [linsert [build_chain [[output_net $buffer_root] getName] $buffer_points buffer_trunk] 0 $buffer_root]
puts "cts: crossbar clock trunk of [llength $buffer_buffers] buffers"

# Gather the registers on a gate's output into groups by distance
# Registers within 150 um of a member join its group.
proc sink_clusters {net} {
  set clusters {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    lassign [location [$term getInst]] x y
    set home -1
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      foreach other [lindex $clusters $k] {
        if {abs($x - [lindex $other 1]) + abs($y - [lindex $other 2]) <= 150.0} {
          set home $k
          break
        }
      }
      if {$home >= 0} break
    }
    if {$home < 0} {
      lappend clusters [list [list $term $x $y]]
    } else {
      lset clusters $home [concat [lindex $clusters $home] [list [list $term $x $y]]]
    }
  }
  return $clusters
}

proc cluster_centre {cluster} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $cluster {
    set sum_x [expr {$sum_x + [lindex $sink 1]}]
    set sum_y [expr {$sum_y + [lindex $sink 2]}]
  }
  return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}

# Move each inferred clock gate to its registers
# Placement can leave a gate near the logic of its enable, up to 900 um
# from the registers that it clocks, and the gate alone then drives that
# wire with a slow edge. The enable is a data path with a whole cycle.
# Placement can also split a gate's registers across the bank column. Each
# group of registers then gets a copy of the gate at its centre, with the
# same clock, enable and test enable, so that the tree reaches every group
# directly. A strong buffer behind the gate that fanned out to the groups
# put the latest crossbar registers 3.117 ns after the PLL pin on layout
# b16, one buffer level over the others.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && $inst ni $root_cells} {
    lappend gates $inst
  }
}
set db [ord::get_db]
set gate_master [$db findMaster sg13g2_slgcp_1]
set moved_gates 0
set gate_copies {}
foreach inst $gates {
  set net [output_net $inst]
  set clusters [sink_clusters $net]
  if {[llength $clusters] == 0} continue
  lassign [location $inst] gate_x gate_y
  lassign [cluster_centre [lindex $clusters 0]] sink_x sink_y
  if {abs($gate_x - $sink_x) + abs($gate_y - $sink_y) > 50.0} {
    move_to $inst $sink_x $sink_y
    incr moved_gates
  }
  set part 1
  foreach cluster [lrange $clusters 1 end] {
    set name [$inst getName]_copy$part
    set copy [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block ${name}_clock]
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $cluster {
      set term [lindex $sink 0]
      $term disconnect
      $term connect $copy_net
    }
    move_to $copy {*}[cluster_centre $cluster]
    lappend gate_copies $copy
    incr part
  }
}
set gates [concat $gates $gate_copies]
join_fences
puts "cts: $moved_gates clock gates moved to their registers, [llength $gate_copies] copies of split gates"

# Legalize the moved roots and the new buffers, then fix the roots
# Repair would otherwise move the root gates towards their loads, which
# lengthens the mux output and slows every branch.
detailed_placement
foreach inst [concat $core_mux $root_cells] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $core_mux $root_cells] {$inst getName}]
foreach name {lane core buffer} {
  set last [lindex [set ${name}_buffers] end]
  puts "cts: $name branch ends at [location $last]"
}

# Keep the trunks to themselves on the upper metals
# Nets between trunk buffers are fixed and get double width and spacing, and
# so does the whole SATA PHY branch. The tree builder starts from the last
# net of each trunk, which keeps the rule.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set_routing_rules
set trunk_ends [list [[output_net [lindex $core_buffers end]] getName] [[output_net [lindex $buffer_buffers end]] getName]]
set fixed_nets [concat [inner_nets $lane_buffers] [[output_net [lindex $lane_buffers end]] getName] \
  [inner_nets $core_buffers] [[input_net [lindex $buffer_buffers 0]] getName] [inner_nets $buffer_buffers]]
foreach net [concat $fixed_nets $trunk_ends] {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch [concat [lmap inst [concat $lane_buffers $core_buffers $buffer_buffers] {$inst getName}] $fixed_nets]

# Leave the mux output unbuffered as well, or the builder delays the SATA
# branch to balance it against the trunk. It drives only the trunk, the
# branch, the root gates and the BIST mux.
# Leave the outputs of the clock gates that synthesis inferred out of the
# trees as well. Each gate holds at most eight registers near it. The
# builder balanced every gate's registers against the deepest branch, with
# up to six levels of delay behind a gate of six registers, and the latest
# crossbar registers came 4.3 ns after the PLL pin. A buffer beside each
# gate drives its registers instead, once the trees stand.
set gate_nets [lmap inst $gates {[output_net $inst] getName}]
set_cts_config -skip_nets [concat $fixed_nets [$core_net getName] $gate_nets]
puts "cts: [llength $fixed_nets] fixed trunk nets, trees start at $trunk_ends, [llength $gates] gates left to their own buffers"

# Save the trunks for trials of the tree
write_db $out/7_cts_trunk.odb

# Build the trees
# Leaves drive eight sinks at most, the fanout limit of the cell library.
# Skew is bounded, or the builder spends it on timing. The builder is told
# not to balance the time behind the clock gates against the ungated sinks:
# doing so put two extra levels in front of every bank's clock pin, 0.6 ns
# after the bank's own registers, and hold repair then padded each bank
# input with four delay cells in the channels. The tree takes only the
# strong buffers and inverters: with the weak ones it padded branches to
# balance them, and the latest register came 0.22 ns later.
# Take the bank clock pins off the crossbar clock while the tree is built
set bank_macros [lmap inst [$block getInsts] {
  if {[string match *u_buffer_crossbar.u_bank?.u_macro [$inst getName]]} { set inst } else continue
}]
set bank_root_net [[[lindex $bank_macros 0] findITerm A_CLK] getNet]
foreach macro $bank_macros {
  [$macro findITerm A_CLK] disconnect
}

puts "cts: building the trees"
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.3 -apply_ndr none -no_insertion_delay \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}

# Clock the banks early, from the trunk end
# A bank needs its inputs held 0.4 ns past its clock at the fast corner,
# and its read data arrives 6.8 ns after the clock at the slow corner. On
# the tree its clock came as late as its own registers', and hold repair
# padded every bank input with delay cells in the channels. One buffer at the
# trunk end drives a buffer beside each bank's clock pin, so that the banks
# are clocked about a nanosecond before their registers. Buffers and nets
# take different names, since parasitics files share one name space.
set db [ord::get_db]
set bank_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] bank_clock_buffer]
set bank_net [odb::dbNet_create $block bank_clock]
$bank_net setSigType CLOCK
[$bank_root findITerm A] connect $bank_root_net
[$bank_root findITerm X] connect $bank_net
lassign [location [lindex $buffer_buffers end]] root_x root_y
move_to $bank_root $root_x $root_y
foreach macro $bank_macros {
  set bank [string range [$macro getName] 0 end-[string length ".u_macro"]]
  regexp {u_bank(\d)} $bank -> number
  set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] bank_clock_buffer_$number]
  set leaf_net [odb::dbNet_create $block bank_clock_$number]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $bank_net
  [$leaf findITerm X] connect $leaf_net
  [$macro findITerm A_CLK] connect $leaf_net
  lassign [pin_location [$macro getName] A_CLK] pin_x pin_y
  set side [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
  move_to $leaf $pin_x [expr {$pin_y + $side * 30.0}]
  [$block findGroup "bank_pair[expr {$number / 2}]_channel"] addInst $leaf
}
puts "cts: [llength $bank_macros] banks clocked from the trunk end"

# Drive the registers behind each inferred clock gate from one buffer
# The buffer stands between the gate and its registers' centre, and joins
# the gate's fence. Should a gate's registers still lie in groups more than
# 150 um apart, each group gets a buffer of its own, and one strong buffer
# beside the gate drives the group buffers. One buffer for a split gate gave
# 237 ps of clock slew at the far registers in the typical corner, against
# 150 ps.
proc clock_buffer {cell net point name group} {
  set buffer [insert_buffer -buffer_cell $cell -net $net -location $point -buffer_name $name -net_name $name]
  set buffer [$::block findInst [get_full_name $buffer]]
  [output_net $buffer] setSigType CLOCK
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return $buffer
}
set gate_number 0
set split_gates 0
foreach inst $gates {
  set net [output_net $inst]
  set group [$inst getGroup]
  set clusters [sink_clusters $net]
  if {[llength $clusters] == 0} continue

  # Buffer one group beside its gate, or each group at its centre
  lassign [location $inst] gate_x gate_y
  if {[llength $clusters] == 1} {
    lassign [cluster_centre [lindex $clusters 0]] sink_x sink_y
    set point [list [expr {($gate_x + $sink_x) / 2}] [expr {($gate_y + $sink_y) / 2}]]
    set cell [expr {[llength [lindex $clusters 0]] > 4 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    clock_buffer $cell [$net getName] $point gate_clock_buffer_$gate_number $group
  } else {
    set part 0
    foreach cluster $clusters {
      set pins [lmap sink $cluster {
        set term [lindex $sink 0]
        get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
      }]
      set name gate_clock_buffer_${gate_number}_$part
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [cluster_centre $cluster] -buffer_name $name -net_name $name]
      set buffer [$block findInst [get_full_name $buffer]]
      [output_net $buffer] setSigType CLOCK
      incr part
    }
    clock_buffer sg13g2_buf_16 [$net getName] [list $gate_x $gate_y] gate_clock_buffer_$gate_number $group
    incr split_gates
  }
  incr gate_number
}
puts "cts: $gate_number clock gates given a buffer, $split_gates of them split into groups"

# Buffer the test clock from its pad to the test-clock muxes
# It reaches only the three muxes, so it gets no tree of its own.
set test_net [[[$block findInst u_pad_test_clk] findITerm p2c] getNet]
set test_pad [location [$block findInst u_pad_test_clk]]
set test_far $test_pad
foreach term [$test_net getITerms] {
  if {[$term isInputSignal]} {
    lassign [location [$term getInst]] x y
    if {abs($x - [lindex $test_pad 0]) + abs($y - [lindex $test_pad 1]) > abs([lindex $test_far 0] - [lindex $test_pad 0]) + abs([lindex $test_far 1] - [lindex $test_pad 1])} {
      set test_far [list $x $y]
    }
  }
}
set test_buffers [build_chain [$test_net getName] [points_along $test_pad $test_far $spacing] test_clock]
puts "cts: test clock chain of [llength $test_buffers] buffers"
join_fences
detailed_placement

# Time with the built tree
# The constraints are read again, so that port delays and clocks follow the
# propagated tree.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage 7_cts_tree

# Repair slew, setup and hold
# Hold is repaired with 0.1 ns in hand, which the memories' inputs need at
# the fast corner.
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.1
join_fences
detailed_placement
check_placement -verbose

# Save the design with its tree
write_db $out/7_cts.odb
write_def $out/7_cts.def
estimate_parasitics -placement
report_stage 7_cts
