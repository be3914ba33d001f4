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
# The test-clock mux of clk_core takes the PLL output pin. Every clock gate
# in clock_reset whose clock pin is on the mux output is the root gate of
# one unit. The mux that moves the packet buffers' port A to clk_core takes
# the mux output as well, and stands with the gates.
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
set root_gates {}
set root_muxes {}
foreach term [$core_net getITerms] {
  set inst [$term getInst]
  if {![$term isInputSignal] || ![string match *u_clock_reset.* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_slgcp_* $master] && [[$term getMTerm] getName] eq "CLK"} {
    lappend root_gates $inst
  } elseif {[string match sg13g2_mux2_* $master]} {
    lappend root_muxes $inst
  }
}
if {[llength $root_gates] == 0} {
  error "cts: no root gate on the clk_core mux output"
}
set root_cells [concat $root_gates $root_muxes]
puts "cts: clk_core mux [$core_mux getName], [llength $root_gates] root gates [lmap inst $root_gates {$inst getName}], muxes [lmap inst $root_muxes {$inst getName}]"

# Put the test-clock mux and the roots at the PLL pin
# The roots stand in a column beside the mux, alternately above and below
# the pin, and each root gate gets its trunk's first buffer beside it.
lassign [pin_location u_usb_phy clk_pll] pll_x pll_y
set row_height 3.78
move_to $core_mux [expr {$pll_x + 15.0}] $pll_y
set offset 1
foreach inst $root_cells {
  move_to $inst [expr {$pll_x + 30.0}] [expr {$pll_y + ($offset % 2 ? 1 : -1) * (($offset + 1) / 2) * $row_height}]
  incr offset
}

# Find the bank column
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
# The branch and the free-running trunk start with a medium buffer, which
# loads the mux output half as much as a strong one. Each fF there cost
# every root about 3 ps: with eight root gates on it instead of two, the mux
# took 0.36 ns instead of 0.28 ns on layouts b42 and b45.
set trunk_cell sg13g2_buf_16
set mux_load_cell sg13g2_buf_8
set spacing 350.0
set lane_pin [get_pins u_sata_phy/clk]
lassign [pin_location u_sata_phy clk] lane_x lane_y
set lane_root [insert_buffer -buffer_cell $mux_load_cell -load_pins $lane_pin \
  -location [list [expr {$pll_x + 30.0}] $pll_y] -buffer_name lane_clock_root -net_name lane_clock]
set lane_root [$block findInst [get_full_name $lane_root]]
set west_point [list [expr {$column_west - $column_margin}] $lane_y]
set east_point [list [expr {$column_east + $column_margin}] $lane_y]
set lane_points [concat [points_along [location $lane_root] $west_point $spacing] [list $east_point] \
  [points_along $east_point [list [expr {$lane_x - $column_margin}] $lane_y] $spacing]]
set lane_buffers [linsert [build_chain [[output_net $lane_root] getName] $lane_points lane_clock] 0 $lane_root]
puts "cts: SATA PHY branch of [llength $lane_buffers] buffers"

# Find the clock entry of each bank
# A bank's clock pin is fed early from its root's trunk end, through the
# wrapper's clock gate where the wrapper has one. The entry is the gate's
# clock pin, or else the macro pin itself. A wrapper gate that also clocks
# other cells gets a copy of its own for the macro, with the same enable.
set db [ord::get_db]
set bank_macros [lmap inst [$block getInsts] {
  if {[string match *u_buffer_crossbar.u_bank?.u_macro [$inst getName]]} { set inst } else continue
}]
set bank_entries {}
set bank_gates {}
foreach macro $bank_macros {
  set pin [$macro findITerm A_CLK]
  set driver [lindex [lmap term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal]} { $term getInst } else continue
  }] 0]
  set wrapper [string range [$macro getName] 0 end-[string length u_macro]]
  if {$driver eq "" || ![string match sg13g2_slgcp_* [[$driver getMaster] getName]]
      || [string first $wrapper [$driver getName]] != 0} {
    lappend bank_entries $pin
    continue
  }
  if {[llength [[$pin getNet] getITerms]] > 2} {
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_bank]
    foreach name {CLK GATE SCE} {
      [$copy findITerm $name] connect [[$driver findITerm $name] getNet]
    }
    set copy_net [odb::dbNet_create $block [$driver getName]_bank_clock]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    $pin disconnect
    $pin connect $copy_net
    set driver $copy
  }
  lappend bank_gates $driver
  lappend bank_entries [$driver findITerm CLK]
}
puts "cts: [llength $bank_macros] banks, [llength $bank_gates] of them behind a clock gate of their own"

# Find the clock gates that synthesis inferred
# Every other clock gate, the wrappers' gates of the other SRAMs among them,
# drives registers or a macro pin nearby.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]] && $inst ni $root_gates && $inst ni $bank_gates} {
    lappend gates $inst
  }
}

# Gather the registers on a gate's output into groups by distance
# Registers within 150 um of a member join its group.
proc sink_clusters {net} {
  set clusters {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [pin_location [$inst getName] [[$term getMTerm] getName]] x y
    } else {
      lassign [location $inst] x y
    }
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
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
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

# Put each bank's own gate beside its clock pin, in the pair's channel
proc channel_point {macro} {
  lassign [pin_location [$macro getName] A_CLK] pin_x pin_y
  set side [expr {[$macro getOrient] eq "MX" ? 1 : -1}]
  return [list $pin_x [expr {$pin_y + $side * 30.0}]]
}

proc channel_group {macro} {
  regexp {u_bank(\d)} [$macro getName] -> number
  return [$::block findGroup "bank_pair[expr {$number / 2}]_channel"]
}

foreach gate $bank_gates {
  set macro [lindex [lmap term [[output_net $gate] getITerms] {
    if {[[$term getInst] getMaster] ne "NULL" && [[[$term getInst] getMaster] isBlock]} { $term getInst } else continue
  }] 0]
  move_to $gate {*}[channel_point $macro]
  if {[$gate getGroup] ne "NULL"} {
    [$gate getGroup] removeInst $gate
  }
  [channel_group $macro] addInst $gate
}
join_fences
puts "cts: $moved_gates clock gates moved to their registers, [llength $gate_copies] copies of split gates"

# Find the centre of a net's loads
proc load_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [pin_location [$inst getName] [[$term getMTerm] getName]] x y
    } else {
      lassign [location $inst] x y
    }
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "cts: [$net getName] has no loads"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Move a trunk's end off the macros and their keep-outs, to the nearest free side
# Fences and placement blockages count as taken too, since a trunk buffer
# can stand in neither. Blockages, the keep-outs among them, take no margin
# of their own. The loads of the crossbar and of the BIST centre on the bank
# column, and its east side gave both trees 0.1 to 0.15 ns less than its
# west side, though the west side spares the trunk 785 um.
proc blocked_by {x y} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [list [$inst getBBox] 15.0]
    }
  }
  foreach region [$::block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $box 15.0]
    }
  }
  foreach blockage [$::block getBlockages] {
    lappend boxes [list [$blockage getBBox] 0.0]
  }
  foreach entry $boxes {
    lassign $entry box margin
    set x0 [expr {[$box xMin] / double($::dbu) - $margin}]
    set y0 [expr {[$box yMin] / double($::dbu) - $margin}]
    set x1 [expr {[$box xMax] / double($::dbu) + $margin}]
    set y1 [expr {[$box yMax] / double($::dbu) + $margin}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return [list $x0 $y0 $x1 $y1]
    }
  }
  return {}
}

proc free_point {point} {
  lassign $point x y
  set box [blocked_by $x $y]
  if {$box eq ""} {
    return $point
  }
  lassign $box x0 y0 x1 y1
  set sides [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
  foreach side $sides {
    lassign $side distance side_x side_y
    if {[blocked_by $side_x $side_y] eq ""} {
      return [list $side_x $side_y]
    }
  }
  return [lrange [lindex $sides 0] 1 2]
}

# Carry each root on a trunk of its own to the centre of its loads
# The free-running clock keeps clock_reset, the synchronizers, the register
# port and drive control, and every register that no root gate reaches.
# Its trunk starts on the mux output. Each root gate drives a strong buffer
# beside it, which takes the trunk's first stretch that the gate alone
# drove with a slow edge, so a gated path has one cell more than the free
# one, the gate itself. Trunk buffers stand up to 1,400 um apart. The
# buffers cost insertion delay more than the wire does: at 350 um on layout
# b16 each of the four took 0.13 to 0.20 ns at the slow corner, while a
# double-width Metal4 and Metal5 wire of 1,100 um has an Elmore delay near
# 50 ps. At 1,100 um the trunks to the bank column took a third buffer on
# layouts b40 and b41, 0.08 ns more than on b33, whose one stretch of
# 1,350 um to the column served the crossbar.
set trunk_spacing 1400.0
set free_loads {}
foreach term [$core_net getITerms] {
  set inst [$term getInst]
  if {![$term isInputSignal] || $inst in $root_cells || $inst eq $lane_root} continue
  lappend free_loads [get_pins [$inst getName]/[[$term getMTerm] getName]]
}
set trunks {}
if {[llength $free_loads] > 0} {
  set free_root [insert_buffer -buffer_cell $mux_load_cell -load_pins $free_loads \
    -location [list [expr {$pll_x + 45.0}] $pll_y] -buffer_name core_trunk_root -net_name core_trunk]
  set free_root [$block findInst [get_full_name $free_root]]
  set free_end [free_point [load_centre [output_net $free_root]]]
  set free_buffers [linsert [build_chain [[output_net $free_root] getName] \
    [points_along [location $free_root] $free_end $trunk_spacing] core_trunk] 0 $free_root]
  dict set trunks core [list $core_mux $free_buffers]
  puts "cts: free-running trunk of [llength $free_buffers] buffers to [format {%.0f %.0f} {*}$free_end], [llength $free_loads] loads at its end"
}
foreach gate $root_gates {
  set unit [regsub {_gate$} [lindex [split [$gate getName] .] end-1] {}]
  set unit [regsub {^u_} $unit {}]
  lassign [location $gate] gate_x gate_y
  set trunk_root [insert_buffer -buffer_cell $trunk_cell -net [[output_net $gate] getName] \
    -location [list [expr {$pll_x + 45.0}] $gate_y] -buffer_name ${unit}_trunk_root -net_name ${unit}_trunk]
  set trunk_root [$block findInst [get_full_name $trunk_root]]
  set end [free_point [load_centre [output_net $trunk_root]]]
  set buffers [linsert [build_chain [[output_net $trunk_root] getName] \
    [points_along [location $trunk_root] $end $trunk_spacing] ${unit}_trunk] 0 $trunk_root]
  dict set trunks $unit [list $gate $buffers]
  puts "cts: $unit trunk of [llength $buffers] buffers to [format {%.0f %.0f} {*}$end], [llength [[output_net [lindex $buffers end]] getITerms]] pins at its end"
}

# Copy the test-clock mux for the root gates beyond the fanout limit
# The mux output may drive eight pins, the constraints' limit. With a gate
# per unit it drove eleven, and sign-off failed it on fanout in every mode
# (layout b46). A copy of the mux beside it, on the same inputs, takes the
# root gates that do not fit. The SATA branch, the free-running trunk and
# the BIST mux stay on the first mux.
set fanout_limit 8
set mux_cells [list $core_mux]
set spare_gates {}
set kept [expr {[llength [$core_net getITerms]] - 1}]
foreach gate [lreverse $root_gates] {
  if {$kept <= $fanout_limit} break
  lappend spare_gates $gate
  incr kept -1
}
set copy_number 0
while {[llength $spare_gates] > 0} {
  set name [$core_mux getName]_copy$copy_number
  set copy [odb::dbInst_create $block [$core_mux getMaster] $name]
  foreach term [$core_mux getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
  }
  set copy_net [odb::dbNet_create $block ${name}_clock]
  $copy_net setSigType CLOCK
  foreach term [$copy getITerms] {
    if {[$term isOutputSignal]} {
      $term connect $copy_net
    }
  }
  foreach gate [lrange $spare_gates 0 [expr {$fanout_limit - 1}]] {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $copy_net
  }
  set spare_gates [lrange $spare_gates $fanout_limit end]
  incr copy_number
  move_to $copy [expr {$pll_x + 15.0}] [expr {$pll_y - 2 * $copy_number * $row_height}]
  lappend mux_cells $copy
}
puts "cts: [expr {[llength $mux_cells] - 1}] copies of the test-clock mux"

# Legalize the moved roots and the new buffers, then fix the roots
# Repair would otherwise move the root gates towards their loads, which
# lengthens the mux output and slows every branch.
detailed_placement
foreach inst [concat $mux_cells $root_cells] {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $mux_cells $root_cells] {$inst getName}]
puts "cts: lane branch ends at [location [lindex $lane_buffers end]]"
dict for {unit trunk} $trunks {
  puts "cts: $unit trunk ends at [location [lindex $trunk end end]]"
}

# Keep the trunks to themselves on the upper metals
# Nets between trunk buffers are fixed and get double width and spacing, and
# so do a root gate's output and the whole SATA PHY branch. The tree builder
# starts from the last net of each trunk, which keeps the rule.
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set_routing_rules
set trunk_ends {}
set fixed_nets [concat [inner_nets $lane_buffers] [[output_net [lindex $lane_buffers end]] getName]]
set trunk_buffers $lane_buffers
dict for {unit trunk} $trunks {
  lassign $trunk source buffers
  lappend trunk_ends [[output_net [lindex $buffers end]] getName]
  if {$source ne $core_mux} {
    lappend fixed_nets [[input_net [lindex $buffers 0]] getName]
  }
  set fixed_nets [concat $fixed_nets [inner_nets $buffers]]
  set trunk_buffers [concat $trunk_buffers $buffers]
}
foreach net [concat $fixed_nets $trunk_ends] {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch [concat [lmap inst $trunk_buffers {$inst getName}] $fixed_nets]

# Leave the mux outputs unbuffered as well, or the builder delays the SATA
# branch to balance it against the trunks. They drive only the trunk, the
# branch, the root gates and the BIST mux. So is the PLL pin's net, which
# the builder buffered once it reached a copy of the mux (layout b48).
# Leave the outputs of the clock gates that synthesis inferred out of the
# trees as well. Each gate holds at most eight registers near it. The
# builder balanced every gate's registers against the deepest branch, with
# up to six levels of delay behind a gate of six registers, and the latest
# crossbar registers came 4.3 ns after the PLL pin. A buffer beside each
# gate drives its registers instead, once the trees stand.
set gate_nets [lmap inst $gates {[output_net $inst] getName}]
set_cts_config -skip_nets [concat $fixed_nets [$pll_net getName] [lmap inst $mux_cells {[output_net $inst] getName}] $gate_nets]
puts "cts: [llength $fixed_nets] fixed trunk nets, trees start at $trunk_ends, [llength $gates] gates left to their own buffers"

# Save the trunks for trials of the tree
write_db $out/7_cts_trunk.odb

# Build the trees
# Leaves drive eight sinks at most, the fanout limit of the cell library, and
# keep them within 150 um: a leaf of the crossbar drove a gate 500 um away,
# in the next channel, on layout b38.
# Skew is bounded, or the builder spends it on timing. The builder counts
# the time behind the inferred clock gates, so that their clock pins are
# reached earlier than the ungated registers. Without it, the crossbar's
# registers, nearly all of them gated, ended 0.5 ns after every other
# unit's, and the flow delayed the other roots to match. The bank clock
# entries are off the tree while it is built, since the builder would
# otherwise put extra levels in front of them. The tree takes only the
# strong buffers and inverters: with the weak ones it padded branches to
# balance them, and the latest register came 0.22 ns later.
# Take the bank clock entries off their root while the tree is built
set bank_root_net [[lindex $bank_entries 0] getNet]
foreach entry $bank_entries {
  $entry disconnect
}

puts "cts: building the trees"
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 150 -max_skew 0.3 -apply_ndr none \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}

# Clock the banks early, from their root's trunk end
# A bank needs its inputs held 0.4 ns past its clock at the fast corner,
# and its read data arrives 6.4 to 6.8 ns after the clock at the slow
# corner. On the tree its clock came as late as its own registers', and
# hold repair padded every bank input with delay cells in the channels. One
# buffer at the trunk end drives a buffer beside each bank's clock entry, so
# that the banks are clocked about a nanosecond before their registers.
# Buffers and nets take different names, since parasitics files share one
# name space.
set bank_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] bank_clock_buffer]
set bank_net [odb::dbNet_create $block bank_clock]
$bank_net setSigType CLOCK
[$bank_root findITerm A] connect $bank_root_net
[$bank_root findITerm X] connect $bank_net
set bank_trunk_end [lindex [lmap {unit trunk} $trunks {
  if {[output_net [lindex $trunk end end]] eq $bank_root_net} { lindex $trunk end end } else continue
}] 0]
if {$bank_trunk_end eq ""} {
  error "cts: the banks' clock [$bank_root_net getName] ends no trunk"
}
move_to $bank_root {*}[location $bank_trunk_end]
foreach macro $bank_macros entry $bank_entries {
  regexp {u_bank(\d)} [$macro getName] -> number
  set leaf [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] bank_clock_buffer_$number]
  set leaf_net [odb::dbNet_create $block bank_clock_$number]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $bank_net
  [$leaf findITerm X] connect $leaf_net
  $entry connect $leaf_net
  move_to $leaf {*}[channel_point $macro]
  [channel_group $macro] addInst $leaf
}
puts "cts: [llength $bank_macros] banks clocked from the trunk end at [location $bank_trunk_end]"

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

# Find the latest register clock pin behind a clock net
# The search follows buffers, inverters and the clock pins of gates, and
# leaves out the macros, whose early clock is on purpose.
proc latest_sink {net} {
  set latest 0.0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set pin_name [[$term getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv)} [$master getName]]
          || ([string match sg13g2_slgcp_* [$master getName]] && $pin_name eq "CLK")} {
        lappend nets [output_net $inst]
      } elseif {[$term isClocked]} {
        set latest [expr {max($latest, [get_property [get_pins [$inst getName]/$pin_name] arrival_max_rise])}]
      }
    }
  }
  return $latest
}

# Bring every root's latest register level with the latest root's
# Each trunk ends in a tree of its own, and the builder does not balance
# these trees against each other. On the first layout with a gate per unit
# the lanes' registers were clocked 0.9 ns before the crossbar's, and paths
# from the crossbar's arbiters and the UAS unit into the lanes missed setup
# by 1.1 to 1.7 ns. A buffer at a time goes in behind the first buffer of
# the earliest trunk, at the PLL pin, until every root ends within one
# buffer's delay of the latest. The SATA PHY's branch is no root, and the
# lanes then stand near the cap, as its internal latency asks.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set latest_of [dict create]
dict for {unit trunk} $trunks {
  dict set latest_of $unit [latest_sink [output_net [lindex $trunk end end]]]
}
dict for {unit latest} $latest_of {
  puts [format "cts: %s tree ends %.3f ns after the PLL pin before padding" $unit $latest]
}
set padding_step 0.08
set padding 0
while {1} {
  set target [tcl::mathfunc::max {*}[dict values $latest_of]]
  set early [lindex [lsort -real -stride 2 -index 1 $latest_of] 0]
  if {$target - [dict get $latest_of $early] < $padding_step || $padding >= 80} break
  set trunk_root [lindex [dict get $trunks $early] 1 0]
  set name ${early}_trunk_delay_$padding
  unset_dont_touch [list [$trunk_root getName] [[output_net $trunk_root] getName]]
  set delay [insert_buffer -buffer_cell sg13g2_buf_8 -net [[output_net $trunk_root] getName] \
    -location [list [expr {[lindex [location $trunk_root] 0] + 15.0}] [lindex [location $trunk_root] 1]] \
    -buffer_name $name -net_name $name]
  set delay [$block findInst [get_full_name $delay]]
  [output_net $delay] setSigType CLOCK
  set_dont_touch [list [$trunk_root getName] [$delay getName] [[input_net $delay] getName] [[output_net $delay] getName]]
  incr padding
  estimate_parasitics -placement
  dict set latest_of $early [latest_sink [output_net [lindex [dict get $trunks $early] 1 end]]]
}
dict for {unit latest} $latest_of {
  puts [format "cts: %s tree ends %.3f ns after the PLL pin, placement estimate" $unit $latest]
}
puts "cts: $padding buffers delay the early roots"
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
