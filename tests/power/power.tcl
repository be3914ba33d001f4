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
set failures {}

proc fail {message} {
  puts "power: FAIL $message"
  lappend ::failures $message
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
set figures {}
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
}

# Hold the partial loads to their shares of full load
if {[dict size $figures] == [llength $runs]} {
  set full [dict get $figures workload]
  set idle_ratio [expr {[dict get $figures idle cells] / [dict get $full cells]}]
  set jbod_ratio [expr {[dict get $figures jbod_read core] / [dict get $full core]}]
  puts [format "POWER idle_std_cell_ratio %.3f (at most %.2f)" $idle_ratio $idle_limit]
  puts [format "POWER jbod_read_core_ratio %.3f (at most %.2f)" $jbod_ratio $jbod_limit]
  if {$idle_ratio > $idle_limit} {
    fail [format "idle standard-cell power is %.1f%% of full load" [expr {100.0 * $idle_ratio}]]
  }
  if {$jbod_ratio > $jbod_limit} {
    fail [format "JBOD read core power is %.1f%% of full load" [expr {100.0 * $jbod_ratio}]]
  }
} else {
  fail "no ratio without all three workloads"
}

if {[llength $failures] == 0} {
  puts "POWER PASS"
  exit 0
}
puts "POWER FAIL"
exit 1
