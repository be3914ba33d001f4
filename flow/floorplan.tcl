# Chip floorplan

source [file join [file dirname [info script]] libraries.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

# Read the netlist
read_verilog $::env(FLOW_NETLIST)
link_design uddevalla
read_sdc $root/constraints/func.sdc
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

# Sum the cell area with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set twin [$db findMaster [regsub {^sg13g2_(dfrbpq?_\d)$} [$master getName] {sg13g2_s\1}]]
    if {$twin ne "NULL"} {
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the square core of RTL freeze
# At freeze the core was derived at 52% utilization: clock tree, repair
# buffers and hold padding add 19.3% to the cells after synthesis, as
# measured on the routed layout of run signoff-1 (1.028 mm2 of cells against
# 0.862 mm2 synthesized with scan flops), and the side is the whole number of
# sites and rows (30.24 um) nearest 52%, 2,449.44 um. The die outline is a
# limit of the specification since freeze, so the core keeps that side, and
# the cells added after freeze raise the utilization instead. The side that
# 52% would give today is printed for comparison.
set utilization 0.52
set growth 1.193
set site_width 0.48
set row_height 3.78
set grid_step 30.24
set frozen_side 2449.44
set derived_side [expr {sqrt(($cell_area * $growth + $macro_area) / $utilization)}]
set core_side [expr {[info exists ::env(FLOW_CORE_SIDE)] ? $::env(FLOW_CORE_SIDE) : $frozen_side}]
set core_side [expr {round($core_side / $grid_step) * $grid_step}]
puts [format "floorplan: cells %.0f um2 (scan flops), macros %.0f um2, core at 52%% %.1f um, used %.1f um" \
  $cell_area $macro_area $derived_side $core_side]

# Place the core inside the pad ring
# Each side holds the seal-ring offset (70 um), the bond pad (70 um), the pad
# cell (180 um) and a 30 um gap for the supply ring.
set io_offset 140.0
set pad_depth 180.0
set ring_gap 30.0
set margin [expr {ceil(($io_offset + $pad_depth + $ring_gap) / $site_width) * $site_width}]
set die_side [expr {$core_side + 2 * $margin}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
puts [format "floorplan: die %.1f x %.1f um" $die_side $die_side]

# Make routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Core geometry, as the rows were made
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_middle [expr {($core_y0 + $core_y1) / 2}]

proc place_block {name x y orient} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  set x [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_width + 1e-6) * $::site_width}]
  set y [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
  $inst setOrient $orient
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus FIRM
  return $inst
}

proc block_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Put the USB PHY against the west edge, centred, with digital pins east
lassign [block_size u_usb_phy] usb_width usb_height
set usb_y [expr {$core_middle - $usb_height / 2}]
place_block u_usb_phy $core_x0 $usb_y R0

# Put the SATA PHY against the east edge, centred, with digital pins west
lassign [block_size u_sata_phy] sata_width sata_height
place_block u_sata_phy [expr {$core_x1 - $sata_width}] [expr {$core_middle - $sata_height / 2}] R0

# Put the packet buffers in the north-west and south-west corners
# Their pins lie on the bottom edge: the upper buffer faces down and the
# lower one is mirrored to face up, both towards the USB logic. Next to the
# PHY they would wall off the west band from the bank column, leaving one
# narrow passage for every wire from north to south.
set halo 10.0
set buffers [lmap inst [$block getInsts] {
  if {[string match *u_usb_*_buffer.u_macro [$inst getName]]} { $inst getName } else continue
}]
set out_buffer [lsearch -inline $buffers *u_usb_out_buffer*]
set in_buffer [lsearch -inline $buffers *u_usb_in_buffer*]
lassign [block_size $out_buffer] buffer_width buffer_height
place_block $out_buffer $core_x0 [expr {$core_y1 - $buffer_height}] R0
place_block $in_buffer $core_x0 $core_y0 MX

# Stack the eight banks as one central column of four facing pairs
# The lower bank of each pair is mirrored so that its pins face up into the
# channel, where the bank pipelines and capture flops sit. Pairs meet back to
# back, with only their keep-outs between them. Every wire into a channel
# enters at its two ends, since the banks block Metal2 to Metal4, so a
# channel is 170 um tall, not the 80 um first planned.
# The two middle channels are taller. Nets that cross the column without a
# pin in a channel run through the channels nearest the core centre, about
# 110 of them at channel 1's ends and 160 at channel 2's, against 20 at the
# outer channels, and global routing overflowed at those ends. One more
# track takes about 0.27 um of channel height, on Metal3 and Metal5 after
# their routing adjustments, so channel 1 gets 30 um more, and channel 2,
# whose worst column of gcells still lacked about 100 tracks at 210 um,
# 60 um more.
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[string match *u_buffer_crossbar.u_bank?.u_macro [$inst getName]]} { $inst getName } else continue
}]]
if {[llength $banks] != 8} {
  error "floorplan: found [llength $banks] banks, not 8"
}
lassign [block_size [lindex $banks 0]] bank_width bank_height
set channels {170.0 200.0 230.0 170.0}
set back_gap [expr {2 * $halo}]
set column_height [expr {8 * $bank_height + [tcl::mathop::+ {*}$channels] + 3 * $back_gap}]
set column_x [expr {($core_x0 + $core_x1) / 2 - $bank_width / 2}]
set column_y [expr {$core_middle - $column_height / 2}]
set gaps {}
set pair_y $column_y
for {set pair 0} {$pair < 4} {incr pair} {
  place_block [lindex $banks [expr {2 * $pair}]] $column_x $pair_y MX
  set upper [place_block [lindex $banks [expr {2 * $pair + 1}]] $column_x [expr {$pair_y + $bank_height + [lindex $channels $pair]}] R0]
  if {$pair < 3} {
    set gap_y [expr {[[$upper getBBox] yMax] / double($dbu)}]
    set pair_y [expr {$gap_y + $back_gap}]
    lappend gaps [list $gap_y $pair_y]
  }
}
puts [format "floorplan: bank column %.1f um tall, channels %s um, %.1f um from the core's top and bottom" \
  $column_height [join $channels {, }] [expr {$column_y - $core_y0}]]

# Put the tag context in the north-east corner, above the SATA PHY
# Above the bank column its pins would face a strip that wires can reach
# only from its two ends.
set tag [lindex [lmap inst [$block getInsts] {
  if {[string match *u_tag_context.u_macro [$inst getName]]} { $inst getName } else continue
}] 0]
lassign [block_size $tag] tag_width tag_height
place_block $tag [expr {$core_x1 - $tag_width}] [expr {$core_y1 - $tag_height}] R0

# Keep cells off a halo around every macro
# The back-to-back gaps between bank pairs hold no cells, since every bank pin
# faces a channel; they carry only wires and supply straps.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [micron $halo], [micron $core_x0])}] [expr {max([$box yMin] - [micron $halo], [micron $core_y0])}] \
    [expr {min([$box xMax] + [micron $halo], [micron $core_x1])}] [expr {min([$box yMax] + [micron $halo], [micron $core_y1])}]
}
foreach gap $gaps {
  lassign $gap gap_y0 gap_y1
  odb::dbBlockage_create $block [micron $column_x] [micron $gap_y0] \
    [micron [expr {$column_x + $bank_width}]] [micron $gap_y1]
}

# Widen the SATA PHY's keep-out on its west side for fill
# The density windows from x 2000 um at y 800 and 1200 um hold 300 um of the
# PHY, which takes no fill. With a strip of 10 um, the routed rows beside it
# left the upper window up to 25,000 um2 short of 26% on Activ, Metal2,
# Metal3 and Metal4 after dense fill. The strip takes dense fill at about
# 84% on every layer, and a layout with it gained 380 to 470 um2 in the
# window for each micron of width. Metal2 needs the most, about 60 um,
# and the rest covers the change from one layout to the next. The fill run
# record gives the figures.
set fill_strip 70.0
set sata_box [[$block findInst u_sata_phy] getBBox]
set strip_x1 [expr {[$sata_box xMin] - [micron $halo]}]
set strip_x0 [expr {$strip_x1 - [micron $fill_strip]}]
set strip_y0 [expr {[$sata_box yMin] - [micron $halo]}]
set strip_y1 [expr {[$sata_box yMax] + [micron $halo]}]
odb::dbBlockage_create $block $strip_x0 $strip_y0 $strip_x1 $strip_y1

# Close the strip to upright wiring on Metal2 and Metal4
# Wires to the PHY's Metal3 pins still cross the strip on Metal3 and Metal5.
# With Metal4 closed alone, the router moved its upright wires to Metal2 in
# the strip, and Metal2 stayed short.
foreach layer {Metal2 Metal4} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $strip_x0 $strip_y0 $strip_x1 $strip_y1
}

# Remove rows under the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# Shorten the rows that reach into the fill strip
set shortened 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $strip_x0 || [$box yMax] <= $strip_y0 || [$box yMin] >= $strip_y1} continue
  set site [$row getSite]
  set sites [expr {([$box xMax] > $strip_x0 ? $strip_x0 - [$box xMin] : 0) / [$site getWidth]}]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
  }
  incr shortened
}
puts [format "floorplan: fill strip %.1f um wide west of the SATA PHY's halo, %d rows shortened" $fill_strip $shortened]

# Pad rows
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

proc pad_name {signal} {
  return u_pad_[regsub -all {\[(\d+)\]} $signal {_\1}]
}

# Place a pad by its centre along the row
proc place_pad_at {row center pad} {
  set width [expr {[[[$::block findInst $pad] getMaster] getWidth] / double($::dbu)}]
  place_pad -row $row -location [expr {$center - $width / 2}] $pad
}

proc supply_pads {edge} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}
        && [string match "u_pad_*_$edge*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}

proc pad_center {pad} {
  set box [[$::block findInst $pad] getBBox]
  return [list [expr {($box xMin + $box xMax) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Spread pads evenly along a row, with the supply pads interleaved
proc spread_pads {row signals supplies} {
  set count [expr {[llength $signals] + [llength $supplies]}]
  set order [lmap signal $signals { pad_name $signal }]
  set step [expr {double($count) / [llength $supplies]}]
  for {set k 0} {$k < [llength $supplies]} {incr k} {
    set order [linsert $order [expr {int(($k + 0.5) * $step)}] [lindex $supplies $k]]
  }
  set first [expr {$::io_offset + $::pad_depth}]
  set length [expr {$::die_side - 2 * $first}]
  set pitch [expr {$length / $count}]
  for {set k 0} {$k < $count} {incr k} {
    place_pad_at $row [expr {$first + ($k + 0.5) * $pitch}] [lindex $order $k]
  }
}

# Align line pads with the PHY pins that they feed
proc align_pads {row phy signals} {
  set phy_inst [$::block findInst $phy]
  foreach signal $signals {
    set term [$phy_inst findITerm $signal]
    set box [$term getBBox]
    place_pad_at $row [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}] [pad_name $signal]
  }
}

# West edge: USB line pads facing the PHY, supplies above and below
align_pads IO_WEST u_usb_phy {usb_dp usb_dm usb_vbus usb_rref usb_avdd33 usb_avdd usb_avss}
set west_supplies [supply_pads west]
set supply_step 100.0
for {set k 0} {$k < [llength $west_supplies]} {incr k} {
  set side [expr {$k % 2 ? -1 : 1}]
  set rank [expr {$k / 2}]
  set offset [expr {$usb_height / 2 + $supply_step * (1 + $rank)}]
  place_pad_at IO_WEST [expr {$core_middle + $side * $offset}] [lindex $west_supplies $k]
}

# East edge: SATA line pads facing the PHY, supplies above and below
align_pads IO_EAST u_sata_phy {sata0_txp sata0_txn sata0_rxp sata0_rxn sata_rref sata_avdd sata_avss sata1_txp sata1_txn sata1_rxp sata1_rxn}
set east_supplies [supply_pads east]
for {set k 0} {$k < [llength $east_supplies]} {incr k} {
  set side [expr {$k % 2 ? -1 : 1}]
  set rank [expr {$k / 2}]
  set offset [expr {600.0 + $supply_step * (1 + $rank)}]
  place_pad_at IO_EAST [expr {$core_middle + $side * $offset}] [lindex $east_supplies $k]
}

# North edge: SPI and drive controls
spread_pads IO_NORTH {spi_sck spi_cs_n spi_mosi spi_miso spi_irq_n drv_pwr_en[0] drv_pwr_en[1]
  drv_present_n[0] drv_present_n[1] drv_led_act[0] drv_led_act[1] drv_led_fault[0] drv_led_fault[1]} [supply_pads north]

# South edge: reference clock, reset and test pins
spread_pads IO_SOUTH {ref_clk rst_n test_clk test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7]} [supply_pads south]

# Corners and fillers, found by their LEF class
set corner_cell ""
set fillers {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "PAD_SPACER"} continue
    if {[$master getWidth] == [$master getHeight]} {
      set corner_cell [$master getName]
    } else {
      lappend fillers [list [$master getWidth] [$master getName]]
    }
  }
}
set fillers [lmap filler [lsort -integer -decreasing -index 0 $fillers] { lindex $filler 1 }]
place_corners $corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}

# Join the pad ring buses to the chip supplies, then abut them
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} u_pad_*
remove_io_rows

# Save the floorplan
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def

# Swap in the scan flops before the grid
source $root/flow/scan.tcl
swap_scan_flops
write_db $out/2_scan.odb
write_def $out/2_scan.def

# Build the power grid
source $root/flow/pdn.tcl
write_db $out/3_grid.odb
write_def $out/3_grid.def
