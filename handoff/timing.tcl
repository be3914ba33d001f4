# Port timing shared by the model and its read-back

# Board conditions at which the model is compared with the flat chip
# Both sessions use the same values, so these are test points inside the
# model's tables and not a budget.
set port_slew 0.5
set port_load 5.0

proc set_port_conditions {} {
  set_input_transition $::port_slew [all_inputs]
  set_load $::port_load [all_outputs]
}

# List the worst setup and hold slack at each port between clocks that
# start at ports
# Paths to or from a clock inside the chip, which a model cannot show, are
# left out, and so are paths that only a bound of set_max_delay times.
proc port_slacks {} {
  set port_clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_ports -quiet [get_full_name $source]] ne ""} {
        lappend port_clocks [get_name $clock]
      }
    }
  }
  set result {}
  foreach port [lsort [lmap one [concat [all_inputs] [all_outputs]] {get_full_name $one}]] {
    if {[get_clocks -quiet $port] ne ""} continue
    foreach {check delay} {setup max hold min} {
      set worst {}
      foreach side {-from -to} {
        foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1] {
          set start [get_property $path startpoint_clock]
          set end [get_property $path endpoint_clock]
          if {$start eq "" || $end eq ""} continue
          if {[get_name $start] ni $port_clocks || [get_name $end] ni $port_clocks} continue
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst ne ""} {
        lappend result $port $check [format %.4f $worst]
      }
    }
  }
  return $result
}
