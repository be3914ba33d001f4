# Read back the abstract against the layout's pins

source [file join [file dirname [info script]] libraries.tcl]
set lef $::env(HANDOFF_LEF)

# Read the final layout, then the abstract as a library cell
read_abstracts
read_def $::env(HANDOFF_LAYOUT)
set block [ord::get_db_block]
if {[catch {read_lef $lef} message]} {
  fail lef "$lef does not read: $message"
}
set master [[ord::get_db] findMaster uddevalla]
if {$master eq "NULL"} {
  fail lef "$lef holds no cell uddevalla"
}

# Compare the outline
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail lef "outline [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}
puts "lef: outline [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um as the die"

# List every pin shape of the layout and of the abstract
# Each shape is its pin, layer and rectangle, with the die's origin taken
# off the layout's, so the two lists must be equal.
set x0 [$die xMin]
set y0 [$die yMin]
set layout_shapes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout_shapes [list [$bterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
  }
}
set abstract_shapes {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend abstract_shapes [list [$mterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set layout_shapes [lsort $layout_shapes]
set abstract_shapes [lsort $abstract_shapes]
set failures 0
foreach shape $layout_shapes {
  if {$shape ni $abstract_shapes} {
    puts "lef: FAIL layout pin shape not in the abstract: $shape"
    incr failures
  }
}
foreach shape $abstract_shapes {
  if {$shape ni $layout_shapes} {
    puts "lef: FAIL abstract pin shape not in the layout: $shape"
    incr failures
  }
}

# Compare each pin's direction and use
foreach bterm [$block getBTerms] {
  set mterm [$master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    puts "lef: FAIL pin [$bterm getName] is missing from the abstract"
    incr failures
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    puts "lef: FAIL pin [$bterm getName] is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the layout"
    incr failures
  }
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  puts "lef: FAIL [llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] in the layout"
  incr failures
}

# Find obstructions on every routing layer that the layout uses
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $obstructed} {
    puts "lef: FAIL no obstruction on $layer"
    incr failures
  }
}
if {$failures > 0} {
  fail lef "$failures differences between $lef and the layout"
}
puts "lef: PASS [llength [$block getBTerms]] pins and [llength $layout_shapes] pin shapes as in the layout, obstructions on every layer"
