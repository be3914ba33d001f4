# Hand-off views of the final layout

source [file join [file dirname [info script]] libraries.tcl]
source [file join [file dirname [info script]] reasons.tcl]
set layout $::env(HANDOFF_LAYOUT)
set out $::env(HANDOFF_OUT)

# Read the final layout at the slow corner
read_abstracts
read_corner slow
read_def $layout
set block [ord::get_db_block]
puts "views: read $layout, [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

# Write the abstract
# Obstructions are the grown shapes of every layer, so the abstract blocks
# what the chip holds without listing each wire.
write_abstract_lef $out/uddevalla.lef
puts "views: wrote $out/uddevalla.lef"

# Find the masters that have no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set used [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]]
set removed [lmap name $physical {expr {$name in $used ? $name : [continue]}}]
puts "views: [llength $removed] physical-only cells used: [join $removed { }]"

# Note what the netlists must hold, and the nets that have no wire
# A port's net runs from its bond pad to the pad cell's pin beneath it by
# abutment, so it has no wire to extract.
set logical 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $removed} {
    incr logical
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
set layout_facts [open $out/check/layout.txt w]
puts $layout_facts "physical [llength [$block getInsts]] $signal_ports"
puts $layout_facts "logical $logical $signal_ports"
puts $layout_facts "pg $logical [llength [$block getBTerms]]"
close $layout_facts
set unwired [open $out/check/unwired_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getSWires]] == 0} {
    puts $unwired [$net getName]
  }
}
close $unwired

# Write the netlists
write_verilog $out/uddevalla_physical.v
write_verilog -remove_cells $removed $out/uddevalla.v
if {$::env(HANDOFF_PG_NETLIST) eq ""} {
  write_verilog -include_pwr_gnd -remove_cells $removed $out/uddevalla_pg.v
  puts "views: wrote the power-connected netlist here, since no sign-off run judged this layout"
}
puts "views: wrote the netlists"

# Extract with the kit's rules where sign-off has not
# The kit's via resistances replace the platform's few milliohms, as at
# sign-off. One nominal extraction stands for every corner, and each file
# says so in its header.
if {$::env(HANDOFF_SPEF_FROM) eq ""} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set via_resistance [$layer getName] [$layer getResistance]
    }
  }
  source $platform/setRC.tcl
  dict for {name ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $out/extraction.spef
  foreach corner [dict keys $corners] {
    set spef $out/uddevalla_[corner_name $corner].spef
    set source [open $out/extraction.spef]
    set target [open $spef w]
    gets $source first
    puts $target $first
    puts $target "// Router's extraction with the kit's rules, nominal for every corner, not the sign-off extraction"
    fcopy $source $target
    close $source
    close $target
  }
  file delete $out/extraction.spef
  puts "views: wrote the router's extraction for every corner, marked as such"
}

# Write each mode's constraints with propagated clocks and their reasons
foreach mode {func bist shift} {
  set_mode $mode
  read_sdc $root/constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -mode $mode $out/raw_$mode.sdc
  write_reasoned_sdc $root/constraints/$mode.sdc $out/raw_$mode.sdc $out/uddevalla_$mode.sdc
  file delete $out/raw_$mode.sdc
}
set_mode func

# Write the constraints of the chip's Liberty model
# These are the functional clocks at ports and the port budgets against
# them. Internal clocks, bounds and the derates of single cells stay inside
# the model. The clocks are propagated, so that the timer takes the model's
# clock tree arcs as their latency inside the chip. The 5% derate stays,
# because the model's clock-to-output arcs are written without it: without
# it spi_miso read 0.48 ns better in the model than flat at the slow corner.
set stream [open $out/uddevalla_func.sdc]
set text [read $stream]
close $stream
set port_clocks {}
set boundary [open $out/uddevalla_boundary.sdc w]
puts $boundary "# uddevalla, Liberty model constraints of the func mode, $::env(HANDOFF_STAMP)"
set last {}
foreach item [sdc_commands $text] {
  lassign $item comment command
  set keep 0
  if {[regexp {^create_clock -name (\S+) .*\[get_ports } $command -> clock]} {
    lappend port_clocks $clock
    set keep 1
  } elseif {[regexp {^set_clock_uncertainty .* (\S+)$} $command -> clock]
      || [regexp {^set_propagated_clock \[get_clocks \{(\S+)\}\]$} $command -> clock]} {
    set keep [expr {$clock in $port_clocks}]
  } elseif {[regexp {^set_timing_derate -(early|late) [0-9.]+$} $command]} {
    set keep 1
  } elseif {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $command -> kind clock]} {
    set keep [expr {$clock in $port_clocks}]
  }
  if {!$keep} continue
  if {$comment ne $last} {
    puts $boundary ""
    foreach line $comment {
      puts $boundary "# $line"
    }
    set last $comment
  }
  puts $boundary $command
}
close $boundary
puts "views: wrote $out/uddevalla_boundary.sdc for the clocks [join $port_clocks {, }]"
