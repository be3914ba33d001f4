# Units, clock roots and clock domains of the flat netlist

set block [ord::get_db_block]

# Standard cells with a function, as against pads, fill, PHYs and SRAMs
proc logic_cell {inst} {
  set type [[$inst getMaster] getType]
  return [expr {[string match CORE* $type] && $type ne "CORE_SPACER"}]
}

# Name the root that a clock gate or clock mux wrapper forms, else nothing
# Copies of a gate that the flow makes to split its load join its root.
proc root_name {name} {
  if {[regexp {^(?:u_core\.)?(.+)\.u_cell(?:_copy[0-9]+)?$} $name -> root]} {
    return $root
  }
  return ""
}

# Find the net at a clock's source pin or port
proc source_net {name} {
  if {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
    set inst [$::block findInst $instance]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  }
  set bterm [$::block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

# Trace every clock from its source through buffers, muxes and clock gates
# A clock cell belongs to the nearest root above it. The roots are the
# instances of the clock gate and clock mux wrappers (test-clock muxes and
# root gates), so a new gate is found without a list, while the gates that
# synthesis infers stay in the tree of their root. Cells between a clock's
# source and its first root form that clock's input.
array set net_label {}
array set net_driver {}
array set clock_cell {}
array set clock_input {}
set clock_order {}
set clock_sinks {}
set queue {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach source [get_property $clock sources] {
    set net [source_net [get_full_name $source]]
    if {$net eq "NULL"} {
      fail "clock $clock_name has no net at its source [get_full_name $source]"
      continue
    }
    set net_label([$net getName]) "$clock_name input"
    set net_driver([$net getName]) "$clock_name input"
    lappend queue $net
  }
}
for {set head 0} {$head < [llength $queue]} {incr head} {
  set net [lindex $queue $head]
  set net_name [$net getName]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set forwards [regexp {^sg13g2_(buf|inv|mux|dlygate|IOPadIn)} $master]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      set forwards [expr {[$iterm getSigType] eq "CLOCK"}]
    }
    if {!$forwards} {
      lappend clock_sinks $net_driver($net_name) $name
      continue
    }
    if {[info exists clock_cell($name)]} {
      continue
    }
    set label [root_name $name]
    if {$label eq ""} {
      set label $net_label($net_name)
    }
    set clock_cell($name) $label
    set clock_input($name) $net_driver($net_name)
    lappend clock_order $name
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {[$output getIoType] ne "OUTPUT" || $next eq "NULL" || [info exists net_label([$next getName])]} {
        continue
      }
      set net_label([$next getName]) $label
      set net_driver([$next getName]) $name
      lappend queue $next
    }
  }
}

# Name the clocks that reach each root
set root_clocks {}
foreach clock [all_clocks] {
  dict set root_clocks "[get_name $clock] input" [get_name $clock]
}
foreach name $clock_order {
  set label $clock_cell($name)
  if {$label ne [root_name $name] || [dict exists $root_clocks $label]} {
    continue
  }
  set clocks {}
  foreach output [[$block findInst $name] getITerms] {
    if {[$output getIoType] eq "OUTPUT"} {
      foreach clock [get_property [get_pins $name/[[$output getMTerm] getName]] clocks] {
        lappend clocks [get_name $clock]
      }
    }
  }
  dict set root_clocks $label [expr {[llength $clocks] ? [join [lsort -unique $clocks] +] : "none"}]
}
puts "power: [llength $clock_order] clock cells under [dict size $root_clocks] roots and inputs, [expr {[llength $clock_sinks] / 2}] clock sinks"

# Give unnamed logic the label of the cells it feeds, else of its drivers
# Logic that feeds two labels takes the one found first, nearest in the
# fanout, so shared logic is never split between them.
proc spread {labels_name queue} {
  upvar $labels_name labels
  foreach direction {INPUT OUTPUT} {
    set other [expr {$direction eq "INPUT" ? "OUTPUT" : "INPUT"}]
    for {set head 0} {$head < [llength $queue]} {incr head} {
      set inst [lindex $queue $head]
      set label $labels([$inst getName])
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne $direction || $net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}
            || [info exists ::net_label([$net getName])]} {
          continue
        }
        foreach neighbour [$net getITerms] {
          if {[$neighbour getIoType] ne $other} {
            continue
          }
          set cell [$neighbour getInst]
          set name [$cell getName]
          if {[info exists labels($name)] || [info exists ::clock_cell($name)] || ![logic_cell $cell]} {
            continue
          }
          set labels($name) $label
          lappend queue $cell
        }
      }
    }
  }
}

# Label the logic by unit
# Registers keep their unit in their name, and unnamed logic takes the unit
# of the registers that it feeds.
array set unit_of {}
set units {}
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists clock_cell($name)] && [regexp {^u_core\.([^.]+)\.} $name -> unit]} {
    set unit_of($name) $unit
    dict set units $unit 1
    lappend queue $inst
  }
}
set units [dict keys $units]
spread unit_of $queue

# Label the logic by clock domain
array set domain_of {}
set queue {}
foreach {driver sink} $clock_sinks {
  set inst [$block findInst $sink]
  if {[info exists domain_of($sink)] || ![logic_cell $inst]} {
    continue
  }
  set label [expr {[info exists clock_cell($driver)] ? $clock_cell($driver) : $driver}]
  set domain_of($sink) [dict get $root_clocks $label]
  lappend queue $inst
}
spread domain_of $queue

# Share each clock cell among the units of the sinks below it
array set sink_count {}
foreach {driver sink} $clock_sinks {
  dict incr sink_count($driver) [expr {[info exists unit_of($sink)] ? $unit_of($sink) : "outside the units"}]
}
foreach name [lreverse $clock_order] {
  set above $clock_input($name)
  if {[info exists sink_count($name)] && [info exists clock_cell($above)]} {
    dict for {unit count} $sink_count($name) {
      dict incr sink_count($above) $unit $count
    }
  }
}

# Keep every cell that counts in the core's power
set counted {}
set unlabeled 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_* $master]} {
    lappend counted [sta::db_inst_to_sta $inst] $name sram
  } elseif {[logic_cell $inst]} {
    if {[info exists clock_cell($name)]} {
      set kind clock
    } elseif {[info exists unit_of($name)]} {
      set kind unit
    } else {
      set kind outside
      incr unlabeled
    }
    lappend counted [sta::db_inst_to_sta $inst] $name $kind
  }
}
puts "power: [llength $units] units in u_core, $unlabeled cells outside them"
