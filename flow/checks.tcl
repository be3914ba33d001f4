# Checks after global placement

source [file join [file dirname [info script]] libraries.tcl]
set out $::env(FLOW_OUT)
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/6_place.odb"}]
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "$root/constraints"}]
set modes {func bist shift}
set failures {}

proc fail {message} {
  puts "checks: FAIL $message"
  lappend ::failures $message
}

puts "checks: reading $database"
read_db $database
source $platform/setRC.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find the ports that reach a PHY line or supply pin through an analog pad
# These have no timing, and sign-off lists them as analog ports.
set analog_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
  foreach pad_term [$net getITerms] {
    set pad [$pad_term getInst]
    if {[[$pad getMaster] getType] ni {PAD PAD_INOUT PAD_INPUT PAD_OUTPUT}} continue
    foreach inner [$pad getITerms] {
      if {$inner eq $pad_term || [$inner getNet] eq "NULL" || [[$inner getMTerm] getSigType] in {POWER GROUND}} continue
      foreach far [[$inner getNet] getITerms] {
        if {[[$far getMTerm] getSigType] eq "ANALOG"} {
          lappend analog_ports [$bterm getName]
        }
      }
    }
  }
}
set analog_ports [lsort -unique $analog_ports]
puts "checks: [llength $analog_ports] analog ports: $analog_ports"

# Read each mode's constraints and time them
# A pattern that matches no port, pin, cell, net or clock is only a warning
# of the timer, so every such warning fails here.
foreach mode $modes {
  set sdc $sdc_dir/$mode.sdc
  if {![file exists $sdc]} {
    fail "$mode: $sdc is missing"
    continue
  }
  set_mode $mode
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  if {$status} {
    fail "$mode: read_sdc stopped: $message"
  }
  set unmatched 0
  foreach line [split $log \n] {
    if {[regexp {WARNING STA-\d+\].* not found} $line]} {
      fail "$mode: $line"
      incr unmatched
    }
  }

  # List endpoints without a timing check or bound
  # check_setup also lists pins that only a set_max_delay from an asynchronous
  # input bounds, and the inputs of a macro whose clock the mode holds still.
  # Neither is unconstrained, so each listed pin is traced again.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set listing 0
  set listed {}
  foreach line [split $report \n] {
    if {[regexp {unconstrained endpoints} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
      lappend listed $name
    } else {
      set listing 0
    }
  }
  set unconstrained 0
  foreach name $listed {
    if {$name in $analog_ports} continue
    set endpoint [get_pins -quiet $name]
    if {[llength $endpoint]} {
      set stopped 0
      foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
        if {[get_property $pin is_register_clock] && [sta::pin_sim_logic_value $pin] in {0 1}} {
          set stopped 1
        }
      }
      if {$stopped} continue
    } else {
      set endpoint [get_ports $name]
    }
    set bounded 0
    foreach path [find_timing_paths -to $endpoint -path_delay max] {
      if {![$path is_unconstrained]} {
        set bounded 1
      }
    }
    if {!$bounded} {
      fail "$mode: unconstrained endpoint $name"
      incr unconstrained
    }
  }
  puts "checks: $mode: $unmatched unmatched patterns, $unconstrained unconstrained endpoints"
}

# Macros: legal, inside the core, on grid, apart, R0 or MX
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$name is not placed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "$name is placed [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      fail "$name is off the manufacturing grid"
      break
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "checks: [llength $macros] macros"

# Check cell legality
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Every supply pin on a net
set floating 0
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        fail "[$inst getName]/[[$term getMTerm] getName] is on no net"
      }
    }
  }
}
if {$floating > 10} {
  fail "[expr {$floating - 10}] more supply pins on no net"
}
puts "checks: $floating supply pins on no net"

# Check that the grid reaches every cell
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  } else {
    puts "checks: $net grid connected"
  }
}

if {[llength $failures]} {
  puts "checks: [llength $failures] failures"
  exit 1
}
puts "checks: all passed"
