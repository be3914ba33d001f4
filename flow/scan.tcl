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

# Stitch the scan flops into chains by location
# Flops are ordered by clock root, then in serpentine bands across the die,
# and cut into chains of equal length. A lockup latch on the launching clock
# joins two flops of different roots, and no chain ends on a synchronizer.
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
    lappend flops [list [dict get $roots $root] $row $along [$inst getName] $root]
  }
  set flops [lsort -integer -index 2 $flops]
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  puts "scan: $count flops on [dict size $roots] clock roots: [dict keys $roots]"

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

    # Keep synchronizers off the chain end
    for {set k [expr {[llength $members] - 1}]} {$k > 0} {incr k -1} {
      if {![string match *_sync* [lindex $members $k 3]]} break
    }
    set members [concat [lrange $members 0 [expr {$k - 1}]] [lrange $members [expr {$k + 1}] end] [list [lindex $members $k]]]

    set source [pad_net u_pad_scan_in_$chain p2c]
    set source_root ""
    foreach member $members {
      lassign $member rank row along name root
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
