# Floorplan and scan check

set root [file normalize [file join [file dirname [info script]] ../..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(FLOW_OUT)/6_place.odb"}]
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
set failures {}

proc check {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
  }
}

if {![file exists $database]} {
  puts "FAIL $database is missing"
  puts "FLOORPLAN FAIL"
  exit 1
}
puts "checking $database"
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  source $root/flow/libraries.tcl
  read_def $database
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Square die and 52% utilization
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {BLOCK CORE}} {
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "die %.1f x %.1f um, core %.1f x %.1f um, utilization %.1f%%" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $utilization]
check {[$die dx] == [$die dy] && abs([$core dx] - [$core dy]) <= round(3.78 * $dbu)} "die or core is not square"
check {abs($utilization - 52.0) <= 3.0} [format "utilization %.1f%% is not within 3 points of 52%%" $utilization]

# Macros: R0 or MX, inside the core, with a clear halo
set halo [expr {round(10.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set box [$inst getBBox]
  check {[$inst getOrient] in {R0 MX}} "[$inst getName] is placed [$inst getOrient]"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "[$inst getName] lies outside the core"
}
puts "checking keep-outs around [llength $macros] macros"
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        lappend failures "[$inst getName] lies within 10 um of [$macro getName]"
      }
    }
  }
}
check {$intruders == 0} "$intruders cells inside macro keep-outs"

# Fill strip of 70 um west of the SATA PHY's halo, with no cells, no rows
# and obstructions on Metal2 and Metal4 over it
set strip {}
set sata [$block findInst u_sata_phy]
check {$sata ne "NULL"} "u_sata_phy is missing, so the fill strip is unchecked"
if {$sata ne "NULL"} {
  set phy [$sata getBBox]
  set strip_x1 [expr {[$phy xMin] - $halo}]
  set strip_x0 [expr {$strip_x1 - round(70.0 * $dbu)}]
  set strip_y0 [expr {[$phy yMin] - $halo}]
  set strip_y1 [expr {[$phy yMax] + $halo}]
  set strip [list $strip_x0 $strip_y0 $strip_x1 $strip_y1]
  puts [format "checking the fill strip from (%.2f, %.2f) to (%.2f, %.2f)" \
    [expr {$strip_x0 / $dbu}] [expr {$strip_y0 / $dbu}] [expr {$strip_x1 / $dbu}] [expr {$strip_y1 / $dbu}]]
  set in_strip 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set box [$inst getBBox]
    if {[$box xMax] > $strip_x0 && [$box xMin] < $strip_x1 && [$box yMax] > $strip_y0 && [$box yMin] < $strip_y1} {
      incr in_strip
    }
  }
  set rows_in_strip 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $strip_x0 && [$box xMin] < $strip_x1 && [$box yMax] > $strip_y0 && [$box yMin] < $strip_y1} {
      incr rows_in_strip
    }
  }
  set closed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $strip_x0 && [$box yMin] <= $strip_y0 && [$box xMax] >= $strip_x1 && [$box yMax] >= $strip_y1} {
      lappend closed [[$box getTechLayer] getName]
    }
  }
  puts "fill strip: $in_strip cells, $rows_in_strip rows, obstructions on [expr {[llength $closed] ? [lsort -unique $closed] : {no layer}}]"
  check {$in_strip == 0} "$in_strip cells in the fill strip west of u_sata_phy"
  check {$rows_in_strip == 0} "$rows_in_strip rows reach into the fill strip west of u_sata_phy"
  foreach layer {Metal2 Metal4} {
    check {$layer in $closed} "no $layer obstruction covers the fill strip west of u_sata_phy"
  }
}

# Mean position of an instance's signal pins
proc pin_center {inst} {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [list [expr {$xs / max($count, 1)}] [expr {$ys / max($count, 1)}]]
}

# Bank pairs face each other across channels of 170, 200, 230 and 170 um
set channel_heights {170.0 200.0 230.0 170.0}
set banks [lsort -dictionary [lmap inst $macros { if {[string match *u_bank?.u_macro [$inst getName]]} { set inst } else continue }]]
check {[llength $banks] == 8} "found [llength $banks] banks, not 8"
set banks [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $banks]
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
  set lower [lindex $banks [expr {2 * $pair}]]
  set upper [lindex $banks [expr {2 * $pair + 1}]]
  set lower_pins [lindex [pin_center $lower] 1]
  set upper_pins [lindex [pin_center $upper] 1]
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  check {$lower_pins > ([$lower_box yMin] + [$lower_box yMax]) / 2.0} "[$lower getName] does not face up"
  check {$upper_pins < ([$upper_box yMin] + [$upper_box yMax]) / 2.0} "[$upper getName] does not face down"
  set channel [expr {([$upper_box yMin] - [$lower_box yMax]) / $dbu}]
  set planned [lindex $channel_heights $pair]
  check {abs($channel - $planned) < 4.0} [format "channel under [$upper getName] is %.1f um, not %.0f" $channel $planned]
  check {[$lower_box xMin] == [$upper_box xMin]} "bank pair $pair is not one column"
}

# PHYs against their edges, digital pins towards the core
# VDD and VSS are straps across the body, on no face, so they are left out.
foreach {name edge} {u_usb_phy west u_sata_phy east} {
  set phy [$block findInst $name]
  check {$phy ne "NULL"} "$name is missing"
  if {$phy eq "NULL"} continue
  set box [$phy getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set digital_x {}
  set analog_x {}
  foreach term [$phy getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set pin_box [$term getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    if {[$mterm getSigType] eq "ANALOG"} { lappend analog_x $x } else { lappend digital_x $x }
  }
  if {$edge eq "west"} {
    check {[$box xMin] == [$core xMin]} "$name is not against the west core edge"
    check {[tcl::mathfunc::min {*}$digital_x] > $middle && [tcl::mathfunc::max {*}$analog_x] < $middle} "$name pins face the wrong sides"
  } else {
    check {[$box xMax] == [$core xMax]} "$name is not against the east core edge"
    check {[tcl::mathfunc::max {*}$digital_x] < $middle && [tcl::mathfunc::min {*}$analog_x] > $middle} "$name pins face the wrong sides"
  }
}

# Pads by edge
foreach {edge names} {
  west {usb_dp usb_dm usb_vbus usb_rref usb_avdd33 usb_avdd usb_avss}
  east {sata0_txp sata0_rxn sata1_txp sata1_rxn sata_rref sata_avdd sata_avss}
  north {spi_sck spi_cs_n spi_mosi spi_miso spi_irq_n drv_pwr_en_0 drv_present_n_1 drv_led_act_0 drv_led_fault_1}
  south {ref_clk rst_n test_clk test_mode scan_en scan_in_0 scan_in_7 scan_out_0 scan_out_7}} {
  foreach name $names {
    set pad [$block findInst u_pad_$name]
    check {$pad ne "NULL"} "pad u_pad_$name is missing"
    if {$pad eq "NULL"} continue
    set box [$pad getBBox]
    set side [switch $edge {
      west { expr {[$box xMax] <= [$core xMin]} }
      east { expr {[$box xMin] >= [$core xMax]} }
      north { expr {[$box yMin] >= [$core yMax]} }
      south { expr {[$box yMax] <= [$core yMin]} }
    }]
    check $side "pad u_pad_$name is not on the $edge edge"
  }
}

# Trace every chain from its scan_in pad to its scan_out pad
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# Find the scan sink of a net, through the buffers and inverter pairs that
# repair added; a sink reached through an odd number of inverters is no sink
proc scan_sink {net chain} {
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set pin [[$term getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "SCD" && !$inverted} {
        return [list flop $inst]
      } elseif {[string match sg13g2_dll* $master] && $pin eq "D" && !$inverted} {
        return [list latch $inst]
      } elseif {[$inst getName] eq "u_pad_scan_out_$chain" && $pin eq "c2p" && !$inverted} {
        return [list end $inst]
      } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[regexp {^sg13g2_inv_} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return {}
}

set lengths {}
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
  set pad [$block findInst u_pad_scan_in_$chain]
  set net [expr {$pad eq "NULL" ? "NULL" : [[$pad findITerm p2c] getNet]}]
  set length 0
  set last ""
  set ended 0
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    lassign [scan_sink $net $chain] kind inst
    if {$kind eq "end"} {
      set ended 1
      break
    }
    if {$kind eq ""} break
    if {$kind eq "flop"} {
      incr length
      set last [$inst getName]
    }
    set net [[$inst findITerm Q] getNet]
  }
  check $ended "chain $chain does not reach scan_out\[$chain\]"
  check {![string match *_sync* $last]} "chain $chain ends on the synchronizer $last"
  lappend lengths $length
  incr on_chains $length
}
puts "chains: [join $lengths { }] flops of $scan_flops"
check {$on_chains == $scan_flops && $scan_flops > 0} "$on_chains of $scan_flops scan flops are on chains"
if {[llength $lengths] == 8 && $on_chains > 0} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check {$spread <= max(2, 0.02 * $on_chains / 8)} "chain lengths differ by $spread flops"
}

# Signal layers of the flow settings
set settings [open $root/flow/place.tcl]
set text [read $settings]
close $settings
check {[regexp {set_routing_layers -signal Metal\d-Metal5\M} $text]} "the flow does not route signals on Metal1 to Metal5"

# Routed signals on Metal1 to Metal5
# Only the bond pads may reach above Metal5: the ports are bond pads on
# TopMetal2, and the grid on TopMetal1 and TopMetal2 is no signal.
if {$routed} {
  set tech [[ord::get_db] getTech]
  set highest [[$tech findLayer Metal5] getRoutingLevel]
  set shape [odb::dbShape]
  set segments 0
  set vias 0
  set high {}
  set strip_wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[$shape isVia]} {
          incr vias
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layer [$via getTopLayer]
        } else {
          incr segments
          set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $highest} {
          lappend high "[$net getName] on [$layer getName]"
        }
        set layers [expr {[$shape isVia] ? [list [[$via getBottomLayer] getName] [$layer getName]] : [$layer getName]}]
        if {("Metal2" in $layers || "Metal4" in $layers) && $strip ne "" && [$shape xMax] > [lindex $strip 0] && [$shape xMin] < [lindex $strip 2]
            && [$shape yMax] > [lindex $strip 1] && [$shape yMin] < [lindex $strip 3]} {
          lappend strip_wires [$net getName]
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr segments
        set layer [expr {[$box isVia] ? [[expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}] getTopLayer] : [$box getTechLayer]}]
        if {[$layer getRoutingLevel] > $highest} {
          lappend high "[$net getName] special wire on [$layer getName]"
        }
      }
    }
  }
  puts "signal wiring: $segments segments and $vias vias, [llength $high] above Metal5"
  set strip_nets [lsort -unique $strip_wires]
  puts "fill strip: [llength $strip_wires] signal shapes of [llength $strip_nets] nets on Metal2 or Metal4"
  foreach name [lrange $strip_nets 0 4] {
    lappend failures "net $name runs on Metal2 or Metal4 in the fill strip"
  }
  check {[llength $strip_wires] == 0} "[llength $strip_wires] signal shapes on Metal2 or Metal4 in the fill strip"
  check {$segments > 0 && $vias > 0} "the layout has no signal wiring"
  foreach item [lrange [lsort -unique $high] 0 9] {
    lappend failures "signal wire of $item"
  }
  check {[llength $high] <= 10} "[expr {[llength $high] - 10}] more signal shapes above Metal5"

  # Signal pins above Metal5 only on bond pads
  set bond_pads {}
  foreach inst [$block getInsts] {
    if {[string match bondpad_* [[$inst getMaster] getName]]} {
      lappend bond_pads [$inst getBBox]
    }
  }
  set high_pins 0
  set stray_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] <= $highest} continue
        incr high_pins
        set on_pad 0
        foreach pad $bond_pads {
          if {[$box xMin] >= [$pad xMin] && [$box yMin] >= [$pad yMin] && [$box xMax] <= [$pad xMax] && [$box yMax] <= [$pad yMax]} {
            set on_pad 1
          }
        }
        if {!$on_pad} {
          lappend stray_pins "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  # A pad cell's pin on a port's net is the bond pad's own terminal
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set bonded [expr {[llength [$net getBTerms]] > 0}]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [$inst getMaster]
      if {[string match bondpad_* [$master getName]]} continue
      if {$bonded && [string match PAD* [$master getType]]} continue
      set transform [$inst getTransform]
      foreach mpin [[$term getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq "NULL" || [[$geometry getTechLayer] getRoutingLevel] <= $highest} continue
          incr high_pins
          set box [odb::Rect]
          $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          $transform apply $box
          set on_pad 0
          foreach pad $bond_pads {
            if {[$box xMin] >= [$pad xMin] && [$box yMin] >= [$pad yMin] && [$box xMax] <= [$pad xMax] && [$box yMax] <= [$pad yMax]} {
              set on_pad 1
            }
          }
          if {!$on_pad} {
            lappend stray_pins "[$inst getName]/[[$term getMTerm] getName] on [[$geometry getTechLayer] getName]"
          }
        }
      }
    }
  }
  puts "ports: $high_pins pin shapes above Metal5 on [llength $bond_pads] bond pads"
  check {[llength $bond_pads] > 0} "the layout has no bond pads"
  foreach pin [lrange $stray_pins 0 9] {
    lappend failures "pin $pin lies on no bond pad"
  }
  check {[llength $stray_pins] <= 10} "[expr {[llength $stray_pins] - 10}] more pins above Metal5 off the bond pads"
}

foreach failure $failures {
  puts "FAIL $failure"
}
puts [expr {[llength $failures] ? "FLOORPLAN FAIL" : "FLOORPLAN PASS"}]
exit [expr {[llength $failures] ? 1 : 0}]
