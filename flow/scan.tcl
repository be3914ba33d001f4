# Scan insertion

set scan_chains 8
set scan_band 100.0

proc scan_block {} {
  return [ord::get_db_block]
}

proc pad_net {pad pin} {
  set inst [[scan_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "scan: no pad $pad"
  }
  return [[$inst findITerm $pin] getNet]
}

proc net_of {inst pin} {
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan_block] "[$inst getName]_[string tolower $pin]_scan"]
    $term connect $net
  }
  return $net
}

# Replace every flop by its scan twin and tie the clock gates' test enable
# The twin keeps the flop's name and nets; its scan input is wired later by
# the stitching step, and its scan enable goes to the scan_en pad.
proc swap_scan_flops {} {
  set block [scan_block]
  set db [ord::get_db]
  set scan_en [pad_net u_pad_scan_en p2c]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} [$master getName] -> kind]} continue
    set twin [$db findMaster sg13g2_s$kind]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan_twin"]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
        [$scan findITerm [[$term getMTerm] getName]] connect $net
      }
    }
    [$scan findITerm SCE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }

  # Hand every clock gate's test enable to scan_en
  set gates 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set term [$inst findITerm SCE]
    if {[$term getNet] ne $scan_en} {
      $term disconnect
      $term connect $scan_en
      incr gates
    }
  }
  puts "scan: $swapped flops swapped, $gates clock gates given scan_en"
}

# Find the clock root of a register: the clock mux behind its gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_mux2_* $master] || [[$driver getMaster] isBlock]} {
      return [$driver getName]
    }
    set input [expr {$master eq "sg13g2_slgcp_1" ? "CLK" : "A"}]
    set term [$driver findITerm $input]
    if {$term eq "NULL"} {
      return [$driver getName]
    }
    set net [$term getNet]
  }
  return unknown
}

# Build the three-state truth table of a cell output from its function
# Values are 0, 1 and 2 for unknown, and the table is indexed by the input
# values in base 3, first input lowest.
proc cell_table {function} {
  set inputs [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set formula [string map {* && + ||} [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$v(&)}]]
  set count [llength $inputs]
  set table {}
  for {set index 0} {$index < 3 ** $count} {incr index} {
    set unknown {}
    set rest $index
    for {set i 0} {$i < $count} {incr i} {
      set digit($i) [expr {$rest % 3}]
      set rest [expr {$rest / 3}]
      if {$digit($i) == 2} {
        lappend unknown $i
      }
    }
    set result ""
    for {set guess 0} {$guess < 2 ** [llength $unknown]} {incr guess} {
      for {set i 0} {$i < $count} {incr i} {
        set v([lindex $inputs $i]) $digit($i)
      }
      set bit 0
      foreach i $unknown {
        set v([lindex $inputs $i]) [expr {($guess >> $bit) & 1}]
        incr bit
      }
      set value [expr {(([expr $formula]) != 0) ? 1 : 0}]
      if {$result eq ""} {
        set result $value
      } elseif {$result != $value} {
        set result 2
        break
      }
    }
    lappend table $result
  }
  return [list $inputs $table]
}

proc ternary_mux {select zero one} {
  if {$select == 0} {
    return $zero
  } elseif {$select == 1} {
    return $one
  }
  return [expr {$zero == $one ? $zero : 2}]
}

# Tell whether a clock net pulses during reset: 1 yes, 0 no, 2 unknown
# Clocks from the PHY macros run and clocks from pads stand still. A clock
# gate or multiplexer passes its input by the values of the last round.
proc clock_state {net} {
  upvar #0 scan_clock_memo memo scan_clock_driver driver scan_values values
  set id [$net getId]
  if {[info exists memo($id)]} {
    return $memo($id)
  }
  if {![info exists driver($id)]} {
    set driver($id) {stop}
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} continue
      set inst [$term getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[$master isBlock]} {
        set driver($id) {run}
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
        set driver($id) [list pass [[$inst findITerm A] getNet]]
      } elseif {$name eq "sg13g2_slgcp_1"} {
        set driver($id) [list gate [[$inst findITerm CLK] getNet] [[[$inst findITerm GATE] getNet] getId] [[[$inst findITerm SCE] getNet] getId]]
      } elseif {[string match sg13g2_mux2_* $name]} {
        set driver($id) [list mux [[[$inst findITerm S] getNet] getId] [[$inst findITerm A0] getNet] [[$inst findITerm A1] getNet]]
      } elseif {[string match sg13g2_IOPad* $name]} {
        set driver($id) {stop}
      } else {
        set driver($id) {unknown}
      }
    }
  }
  set memo($id) 2
  set item $driver($id)
  switch [lindex $item 0] {
    run { set state 1 }
    stop { set state 0 }
    pass { set state [clock_state [lindex $item 1]] }
    gate {
      lassign $item kind clock gate test
      set enable [lindex {{0 1 2} {1 1 1} {2 1 2}} [lindex $values $gate] [lindex $values $test]]
      set state [lindex {{0 0 0} {0 1 2} {0 2 2}} $enable [clock_state $clock]]
    }
    mux {
      lassign $item kind select zero one
      set state [ternary_mux [lindex $values $select] [clock_state $zero] [clock_state $one]]
    }
    default { set state 2 }
  }
  set memo($id) $state
  return $state
}

# Find the registers that reset holds at a known value
# Synthesis folds the synchronous resets into the next-state logic and the
# clock gates, and keeps no trace of them in the register names. The netlist
# is therefore simulated in three states from every register unknown, with
# rst_n held low, test_mode and scan_en low and every other input unknown,
# until no register changes.
proc reset_registers {} {
  global scan_values scan_clock_memo scan_clock_driver
  set block [scan_block]
  array unset scan_clock_driver
  set top 0
  foreach net [$block getNets] {
    set top [expr {max($top, [$net getId])}]
  }
  set open [expr {$top + 1}]
  set low [expr {$top + 2}]
  set scan_values [concat [lrepeat $low 2] 0]

  # Sort the cells into registers and logic
  set cells {}
  set flops {}
  set driven {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match sg13g2_IOPad* $name]} continue
    # A flop without scan pins reads them as low
    if {[regexp {^sg13g2_s?dfrbp} $name]} {
      set pins {}
      foreach pin {Q D SCE SCD RESET_B} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
          lappend pins $low
        } elseif {[$term getNet] eq "NULL"} {
          lappend pins $open
        } else {
          lappend pins [[$term getNet] getId]
        }
      }
      lappend flops [list [$inst getName] [[$inst findITerm CLK] getNet] {*}$pins]
      continue
    }
    if {[regexp {^sg13g2_(dll|dlh|slgcp)} $name]} continue
    if {![info exists ::scan_tables($name)]} {
      set ::scan_tables($name) {}
      set cell [lindex [get_lib_cells -quiet */$name] 0]
      if {$cell ne ""} {
        foreach pin [get_lib_pins -of_objects $cell] {
          set function [get_property $pin function]
          if {[get_property $pin direction] eq "output" && $function ne ""} {
            lappend ::scan_tables($name) [get_property $pin name] {*}[cell_table $function]
          }
        }
      }
    }
    foreach {output inputs table} $::scan_tables($name) {
      set net [[$inst findITerm $output] getNet]
      if {$net eq "NULL"} continue
      set ids {}
      foreach input $inputs {
        set in [[$inst findITerm $input] getNet]
        lappend ids [expr {$in eq "NULL" ? $open : [$in getId]}]
      }
      dict set driven [$net getId] 1
      lappend cells [list [$net getId] $table $ids]
    }
  }
  if {![llength $flops]} {
    error "scan: no scan flops to simulate"
  }
  puts "scan: simulating reset on [llength $cells] cells and [llength $flops] flops"

  # Order the logic from its inputs to its outputs
  set readers [dict create]
  set pending {}
  set index 0
  foreach cell $cells {
    set count 0
    foreach id [lindex $cell 2] {
      if {[dict exists $driven $id]} {
        incr count
        dict lappend readers $id $index
      }
    }
    lappend pending $count
    incr index
  }
  set queue {}
  for {set i 0} {$i < [llength $cells]} {incr i} {
    if {[lindex $pending $i] == 0} {
      lappend queue $i
    }
  }
  set order {}
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set i [lindex $queue $head]
    lappend order [lindex $cells $i]
    set out [lindex $cells $i 0]
    if {![dict exists $readers $out]} continue
    foreach reader [dict get $readers $out] {
      lset pending $reader [expr {[lindex $pending $reader] - 1}]
      if {[lindex $pending $reader] == 0} {
        lappend queue $reader
      }
    }
  }
  if {[llength $order] < [llength $cells]} {
    puts "scan: [expr {[llength $cells] - [llength $order]}] cells lie on loops and are left unknown"
  }

  # Hold the pads of the reset state
  foreach pad {u_pad_rst_n u_pad_test_mode u_pad_scan_en} {
    lset scan_values [[pad_net $pad p2c] getId] 0
  }

  # Clock every register until none changes
  # A value only ever goes from unknown to known, so the loop ends.
  set rounds 0
  set changed 1
  while {$changed && $rounds < 200} {
    foreach cell $order {
      lassign $cell out table ids
      set index 0
      set weight 1
      foreach id $ids {
        incr index [expr {$weight * [lindex $scan_values $id]}]
        set weight [expr {$weight * 3}]
      }
      lset scan_values $out [lindex $table $index]
    }
    array unset scan_clock_memo
    set next {}
    foreach flop $flops {
      lassign $flop name clock q d test shift clear
      set old [lindex $scan_values $q]
      set data [ternary_mux [lindex $scan_values $test] [lindex $scan_values $d] [lindex $scan_values $shift]]
      set new [ternary_mux [clock_state $clock] $old $data]
      set new [ternary_mux [lindex $scan_values $clear] 0 $new]
      lappend next $q $new
    }
    set changed 0
    foreach {q new} $next {
      if {[lindex $scan_values $q] != $new} {
        lset scan_values $q $new
        set changed 1
      }
    }
    incr rounds
  }

  set known [dict create]
  foreach flop $flops {
    set value [lindex $scan_values [lindex $flop 2]]
    if {$value != 2} {
      dict set known [lindex $flop 0] $value
    }
  }
  puts "scan: reset holds [dict size $known] of [llength $flops] flops after $rounds rounds"
  return $known
}

# Stitch the scan flops into chains by location
# Flops are ordered by clock root, then in serpentine bands across the die,
# and cut into chains of equal length. A lockup latch on the launching clock
# joins two flops of different roots. Every chain ends on a register with a
# reset value, so that scan_out is known after reset in functional mode.
proc stitch_scan_chains {} {
  set block [scan_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($::scan_band * $dbu)}]

  # Collect the flops with their root and place
  set flops {}
  set roots {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set root [clock_root $inst]
    if {![dict exists $roots $root]} {
      dict set roots $root [dict size $roots]
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend flops [list [dict get $roots $root] $row $along [$inst getName] $root $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  puts "scan: $count flops on [dict size $roots] clock roots: [dict keys $roots]"
  set known [reset_registers]

  # Tie cell for the latches' reset
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
  set tie_net [odb::dbNet_create $block scan_lockup_high]
  [$tie findITerm L_HI] connect $tie_net
  lassign [[$block findInst [lindex $flops 0 3]] getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  set latch_master [$db findMaster sg13g2_dllrq_1]
  set latches 0
  set lengths {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains}]
    set last [expr {($chain + 1) * $count / $::scan_chains - 1}]
    set members [lrange $flops $first $last]

    # Move the nearest reset register to the chain end
    # A synchronizer stage has a reset value too, but is never the end. A flop
    # on the last flop's clock root is taken first, to avoid lockup latches.
    lassign [lindex $members end] rank row along name end_root end_x end_y
    set candidates {}
    for {set k 0} {$k < [llength $members]} {incr k} {
      lassign [lindex $members $k] rank row along name root x y
      if {![dict exists $known $name] || [string match *_sync* $name]} continue
      lappend candidates [list [expr {$root ne $end_root}] [expr {abs($x - $end_x) + abs($y - $end_y)}] $k]
    }
    if {![llength $candidates]} {
      error "scan: chain $chain holds no flop with a reset value"
    }
    set k [lindex [lsort -integer -index 0 [lsort -integer -index 1 $candidates]] 0 2]
    set end_name [lindex $members $k 3]
    set members [concat [lreplace $members $k $k] [list [lindex $members $k]]]
    puts [format "scan: chain %d ends on %s, reset value %d, %d places from the end" $chain \
      $end_name [dict get $known $end_name] [expr {[llength $members] - 1 - $k}]]

    set source [pad_net u_pad_scan_in_$chain p2c]
    set source_root ""
    foreach member $members {
      lassign $member rank row along name root x y
      set inst [$block findInst $name]
      if {$source_root ne "" && $root ne $source_root} {
        set launch [$block findInst $previous]
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        [$latch findITerm D] connect $source
        [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm RESET_B] connect $tie_net
        set source [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $source
        lassign [$launch getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr latches
      }
      set input [$inst findITerm SCD]
      $input disconnect
      $input connect $source
      set source [net_of $inst Q]
      set source_root $root
      set previous $name
    }

    # Drive the scan output pad from the chain end, dropping its tie cell
    set output [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
    set old [$output getNet]
    $output disconnect
    $output connect $source
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      set driver [[lindex [$old getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
      odb::dbNet_destroy $old
    }
    lappend lengths [llength $members]
  }
  puts "scan: chains of [join $lengths { }] flops, $latches lockup latches"
}
