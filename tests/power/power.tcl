# Power of the three workloads

set root [file normalize [file join [file dirname [info script]] ../..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set layout $::env(CHECK_LAYOUT)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set runs_dir $::env(CHECK_DIR)
set runs {workload idle jbod_read}
set idle_limit 0.15
set jbod_limit 0.50
set jbod_floor_mbps 45.0
set failures {}

proc fail {message} {
  puts "power: FAIL $message"
  lappend ::failures $message
}

proc read_text {file} {
  if {![file exists $file]} {
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Read a figure that a bench run printed
proc bench_figure {run name} {
  set text [read_text [file join $::runs_dir $run.log]]
  if {![regexp -line -- "^FIGURE $name (\\S+)\\s*\$" $text -> value] || ![string is double -strict $value]} {
    fail "$run: the bench run gave no figure $name"
    return ""
  }
  return $value
}

# Hold the full-load slice to the rebuild
# Full load has the rebuild running through the whole slice. The slice must
# therefore lie inside the rebuild's own interval, and the rebuild must copy
# at its floor or above over the workload window.
set rebuild {}
foreach name {rebuild_start_ns rebuild_end_ns rebuild_mbps rebuild_floor_mbps} {
  dict set rebuild $name [bench_figure workload $name]
}
set slice [read_text [file join $runs_dir workload.window]]
if {[llength $slice] != 2 || ![string is double -strict [lindex $slice 0]] || ![string is double -strict [lindex $slice 1]]} {
  fail "workload: no slice window to hold against the rebuild"
} elseif {"" ni [dict values $rebuild]} {
  dict with rebuild {
    lassign $slice from_ns to_ns
    puts [format "POWER workload rebuild_us %.1f to %.1f, rebuild_mbps %.1f (floor %.1f), slice_us %.1f to %.1f" \
      [expr {$rebuild_start_ns / 1000.0}] [expr {$rebuild_end_ns / 1000.0}] $rebuild_mbps $rebuild_floor_mbps \
      [expr {$from_ns / 1000.0}] [expr {$to_ns / 1000.0}]]
    if {$rebuild_end_ns <= $rebuild_start_ns || $rebuild_end_ns <= $from_ns || $rebuild_start_ns >= $to_ns} {
      fail "workload: the full-load slice holds no rebuild"
    } elseif {$from_ns < $rebuild_start_ns || $to_ns > $rebuild_end_ns} {
      fail "workload: the full-load slice reaches outside the rebuild"
    }
    if {$rebuild_mbps < $rebuild_floor_mbps} {
      fail [format "workload: the rebuild copies at %.1f MB/s, below its floor of %.1f MB/s" $rebuild_mbps $rebuild_floor_mbps]
    }
  }
}

# Count the JBOD ratio only at the line rate
set jbod_mbps [bench_figure jbod_read jbod_read_mbps]
set jbod_counts 0
if {$jbod_mbps ne ""} {
  puts [format "POWER jbod_read jbod_read_mbps %.1f (at least %.1f)" $jbod_mbps $jbod_floor_mbps]
  if {$jbod_mbps < $jbod_floor_mbps} {
    fail [format "jbod_read: JBOD reads ran at %.1f MB/s, below %.1f MB/s, so the JBOD ratio does not count" $jbod_mbps $jbod_floor_mbps]
  } else {
    set jbod_counts 1
  }
}

# Read the abstracts and the typical corner
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
if {[file extension $layout] ne ".odb"} {
  foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
                  $platform/lef/bondpad_70x70.lef $root/views/usb_phy.lef $root/views/sata_phy.lef] {
    read_lef $file
  }
  foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_typ_1p20V_25C.lib
}
read_liberty $root/views/usb_phy_typ_1p20V_25C.lib
read_liberty $root/views/sata_phy_typ_1p20V_25C.lib

# Read the routed layout
puts "power: reading $layout"
if {![file exists $layout]} {
  puts "power: FAIL $layout is missing"
  puts "POWER FAIL"
  exit 1
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]

# Load the wires
# A sign-off extraction of the typical corner is read when one is given;
# else the router extracts the layout with the kit's rules. A placed layout
# has no wires, and its figures rest on placement estimates.
if {$spef ne ""} {
  puts "power: reading parasitics $spef"
  read_spef $spef
} elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE)} {
  puts "power: estimating parasitics from placement, figures are estimates"
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  puts "power: extracting parasitics with $platform/rcx_patterns.rules"
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# Sum the power of a list of report entries, in milliwatts
proc total_mw {entries} {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [dict get $entry total]}]
  }
  return [expr {1000.0 * $sum}]
}

# Read a small JSON report of the power command
# The report holds only objects of numbers, or a list of such objects with
# a name, so a few substitutions turn it into Tcl dictionaries.
proc power_report {arguments} {
  set file [file join $::runs_dir power_report.json]
  report_power -format json -digits 6 {*}$arguments > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set text [string trim $text]
  set object [string match "\{*" $text]
  set text [string map {\{ " \{" \} "\} " \[ "" \] "" , " " : " "} $text]
  return [expr {$object ? [lindex $text 0] : $text}]
}

set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
puts "power: [llength $sram_cells] SRAMs"
source [file join [file dirname [info script]] units.tcl]
set corner [sta::cmd_corner]
set figures {}
set breakdown {}
foreach run $runs {

  # Check that the bench reached the workload
  set log [file join $runs_dir $run.log]
  set vcd [file join $runs_dir $run.vcd]
  set window [file join $runs_dir $run.window]
  if {![file exists $log] || ![file exists $vcd] || ![file exists $window]} {
    fail "$run: bench log, window or activity dump is missing"
    continue
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set verdict [lindex [regexp -all -inline -line {^BENCH (PASS|FAIL)$} $text] end]
  set errors [llength [regexp -all -inline -line {^ERROR} $text]]
  set channel [open $window]
  lassign [read $channel] from_ns to_ns
  close $channel
  puts [format "POWER %s slice_us %.1f to %.1f, %s with %d errors" $run [expr {$from_ns / 1000.0}] [expr {$to_ns / 1000.0}] \
    [expr {$verdict eq "" ? "no bench verdict" : $verdict}] $errors]
  if {$verdict ne "PASS"} {
    fail "$run: the bench run on the netlist did not pass, so its activity is not the workload's"
  }

  # Annotate the activity of the slice
  read_vcd -scope uddevalla_tb/dut -nets $vcd
  report_activity_annotation

  # Split the power into cells, SRAMs, PHYs and pads
  set groups [power_report {}]
  set cells 0.0
  foreach group {Sequential Combinational Clock} {
    set cells [expr {$cells + 1000.0 * [dict get $groups $group total]}]
  }
  set sram [total_mw [power_report [list -instances $sram_cells]]]
  set total [expr {1000.0 * [dict get $groups Total total]}]
  set core [expr {$cells + $sram}]
  dict set figures $run [dict create cells $cells sram $sram core $core total $total]
  puts [format "POWER %s std_cell_mw %.3f sram_mw %.3f core_mw %.3f total_mw %.3f" $run $cells $sram $core $total]

  # Sum the power of each unit, clock root, SRAM and clock domain
  # A clock cell's power is also shared among the units by the number of
  # clock sinks that it drives, directly or through the cells below it.
  set parts {}
  set root_cells {}
  foreach unit $units {
    dict set parts unit $unit {logic 0.0 clock 0.0}
  }
  dict set parts unit "outside the units" {logic 0.0 clock 0.0}
  foreach {cell name kind} $counted {
    set mw [expr {1000.0 * [lindex [sta::instance_power $cell $corner] 3]}]
    switch $kind {
      sram {
        dict set parts sram [string range $name [string length u_core.] end] $mw
        continue
      }
      unit {
        dict with parts unit $unit_of($name) {
          set logic [expr {$logic + $mw}]
        }
        set domain [expr {[info exists domain_of($name)] ? $domain_of($name) : "none"}]
      }
      clock {
        set label $clock_cell($name)
        dict incr root_cells $label
        dict set parts root $label [expr {[dict exists $parts root $label] ? [dict get $parts root $label] + $mw : $mw}]
        set domain [dict get $root_clocks $label]
        if {[info exists sink_count($name)]} {
          set sinks [tcl::mathop::+ {*}[dict values $sink_count($name)]]
          dict for {unit count} $sink_count($name) {
            dict with parts unit $unit {
              set clock [expr {$clock + $mw * $count / $sinks}]
            }
          }
        }
      }
      outside {
        dict with parts unit "outside the units" {
          set logic [expr {$logic + $mw}]
        }
        set domain [expr {[info exists domain_of($name)] ? $domain_of($name) : "none"}]
      }
    }
    dict set parts domain $domain [expr {[dict exists $parts domain $domain] ? [dict get $parts domain $domain] + $mw : $mw}]
  }
  dict for {unit values} [dict get $parts unit] {
    puts [format "POWER %s unit %s logic_mw %.3f clock_mw %.3f" $run [string map {" " _} $unit] [dict get $values logic] [dict get $values clock]]
  }
  dict for {label mw} [dict get $parts root] {
    puts [format "POWER %s clock_root %s clocks %s cells %d mw %.3f" $run [string map {" " _} $label] \
      [dict get $root_clocks $label] [dict get $root_cells $label] $mw]
  }
  dict for {name mw} [dict get $parts sram] {
    puts [format "POWER %s sram %s mw %.3f" $run $name $mw]
  }
  dict for {domain mw} [dict get $parts domain] {
    puts [format "POWER %s domain %s mw %.3f core_share %.3f" $run $domain $mw [expr {$mw / $core}]]
  }
  dict set breakdown $run $parts

  # Check that the parts add up to the groups of the power report
  set std_cells 0.0
  dict for {unit values} [dict get $parts unit] {
    set std_cells [expr {$std_cells + [dict get $values logic]}]
  }
  dict for {label mw} [dict get $parts root] {
    set std_cells [expr {$std_cells + $mw}]
  }
  set sram_sum [tcl::mathop::+ {*}[dict values [dict get $parts sram]]]
  puts [format "POWER %s parts std_cell_mw %.3f sram_mw %.3f" $run $std_cells $sram_sum]
  if {abs($std_cells - $cells) > 0.005 * $cells || abs($sram_sum - $sram) > 0.005 * $sram + 0.001} {
    fail "$run: the units, clock roots and SRAMs do not add up to the power report's groups"
  }
}

# Hold the partial loads to their shares of full load
if {[dict size $figures] == [llength $runs]} {
  set full [dict get $figures workload]
  set idle_ratio [expr {[dict get $figures idle cells] / [dict get $full cells]}]
  set jbod_ratio [expr {[dict get $figures jbod_read core] / [dict get $full core]}]
  puts [format "POWER idle_std_cell_ratio %.3f (at most %.2f)" $idle_ratio $idle_limit]
  puts [format "POWER jbod_read_core_ratio %.3f (at most %.2f%s)" $jbod_ratio $jbod_limit \
    [expr {$jbod_counts ? "" : ", not counted without the JBOD read rate"}]]
  if {$idle_ratio > $idle_limit} {
    fail [format "idle standard-cell power is %.1f%% of full load" [expr {100.0 * $idle_ratio}]]
  }
  if {$jbod_counts && $jbod_ratio > $jbod_limit} {
    fail [format "JBOD read core power is %.1f%% of full load" [expr {100.0 * $jbod_ratio}]]
  }
} else {
  fail "no ratio without all three workloads"
}

# Write a table in reStructuredText
proc write_table {channel header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set column 0
    foreach cell $row {
      lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
      incr column
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set line {}
  foreach cell $header width $widths {
    lappend line [format "%-*s" $width $cell]
  }
  puts $channel $rule
  puts $channel [string trimright [join $line "  "]]
  puts $channel $rule
  foreach row $rows {
    set line {}
    foreach cell $row width $widths {
      lappend line [format "%-*s" $width $cell]
    }
    puts $channel [string trimright [join $line "  "]]
  }
  puts $channel $rule
  puts $channel ""
}

# Write the breakdown as tables for the README
proc part_mw {run args} {
  if {![dict exists $::breakdown $run {*}$args]} {
    return "-"
  }
  return [format %.3f [dict get $::breakdown $run {*}$args]]
}
set tables [file join $runs_dir power_units.rst]
set channel [open $tables w]
puts $channel ".. Written by tests/power/power.tcl from $layout and the bench runs in $runs_dir, in mW."
puts $channel ""
set first [lindex [dict keys $breakdown] 0]
if {$first ne ""} {
  set order [lsort -decreasing -real -index 1 [lmap {unit values} [dict get $breakdown $first unit] {
    list $unit [expr {[dict get $values logic] + [dict get $values clock]}]
  }]]
  set rows {}
  foreach entry $order {
    set unit [lindex $entry 0]
    set row [list $unit]
    foreach run $runs {
      lappend row [part_mw $run unit $unit logic] [part_mw $run unit $unit clock]
    }
    lappend rows $row
  }
  write_table $channel {Unit "Full load, logic" "clock" "Idle, logic" "clock" "JBOD read, logic" "clock"} $rows

  set rows {}
  foreach label [dict keys [dict get $breakdown $first root]] {
    set row [list $label [dict get $root_clocks $label]]
    foreach run $runs {
      lappend row [part_mw $run root $label]
    }
    lappend rows $row
  }
  write_table $channel {"Clock root" Clocks "Full load" Idle "JBOD read"} $rows

  set rows {}
  foreach name [dict keys [dict get $breakdown $first sram]] {
    set row [list $name]
    foreach run $runs {
      lappend row [part_mw $run sram $name]
    }
    lappend rows $row
  }
  set row [list "Standard cells"]
  foreach run $runs {
    lappend row [expr {[dict exists $figures $run] ? [format %.3f [dict get $figures $run cells]] : "-"}]
  }
  lappend rows $row
  set row [list "Core"]
  foreach run $runs {
    lappend row [expr {[dict exists $figures $run] ? [format %.3f [dict get $figures $run core]] : "-"}]
  }
  lappend rows $row
  foreach domain [lsort [dict keys [dict get $breakdown $first domain]]] {
    set row [list "Domain $domain"]
    foreach run $runs {
      if {[dict exists $breakdown $run domain $domain]} {
        set mw [dict get $breakdown $run domain $domain]
        lappend row [format "%.3f (%.1f%%)" $mw [expr {100.0 * $mw / [dict get $figures $run core]}]]
      } else {
        lappend row "-"
      }
    }
    lappend rows $row
  }
  write_table $channel {"SRAM, total or domain" "Full load" Idle "JBOD read"} $rows
}
close $channel
puts "power: wrote $tables"

if {[llength $failures] == 0} {
  puts "POWER PASS"
  exit 0
}
puts "POWER FAIL"
exit 1
