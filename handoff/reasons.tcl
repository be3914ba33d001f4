# Reasons of the written constraints

# Commands that must carry a reason
set reasoned_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups}

# Words that the writer adds and that change nothing
set added_words {-add_delay -pin_load}
set added_options {-input_transition_rise -input_transition_fall}

# Options whose value is a list of objects
set object_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -clock}

# Split an SDC text into commands, each with the comment block above it
# A comment block stays in force until the next one.
proc sdc_commands {text} {
  regsub -all {\\\n\s*} $text { } text
  set commands {}
  set comment {}
  set in_block 0
  set pending {}
  foreach line [split $text \n] {
    set trimmed [string trim $line]
    if {$pending eq "" && [string match #* $trimmed]} {
      if {!$in_block} {
        set comment {}
        set in_block 1
      }
      lappend comment [string trim [string range $trimmed 1 end]]
      continue
    }
    set in_block 0
    if {$pending eq "" && $trimmed eq ""} continue
    append pending $line \n
    if {[info complete $pending]} {
      lappend commands [list $comment [string trim $pending]]
      set pending {}
    }
  }
  return $commands
}

# Read a source SDC, following its source commands
proc source_commands {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set result {}
  set previous [info script]
  info script $file
  foreach item [sdc_commands $text] {
    lassign $item comment command
    if {[regexp {^source\s} $command]} {
      set words [namespace eval ::sdc_words "list $command"]
      lappend result {*}[source_commands [lindex $words 1]]
    } elseif {[regexp {^set\s} $command]} {
      namespace eval ::sdc_words $command
    } else {
      lappend result [list $comment $command]
    }
  }
  info script $previous
  return $result
}

# Name one word of a command
# Objects and clock names become typed names, numbers a fixed form.
proc word_names {word} {
  set names {}
  set objects 1
  foreach element $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> type]} {
      set objects 0
      break
    }
    if {$type eq "Clock" || $type eq "LibertyCell"} {
      lappend names $type:[get_name $element]
    } else {
      lappend names $type:[get_full_name $element]
    }
  }
  if {$objects && $names ne ""} {
    return [list objects [lsort -unique $names]]
  }
  if {[string is double -strict $word]} {
    return [list plain [format %.4f $word]]
  }
  if {![string match -* $word] && [llength $word] == 1 && [get_clocks -quiet $word] ne ""} {
    return [list objects [list Clock:$word]]
  }
  return [list plain $word]
}

# Key of a command: its name, its plain words, and its objects by option
proc command_key {command} {
  set words [namespace eval ::sdc_words "list $command"]
  set plain {}
  set objects [dict create]
  set option {}
  set skip 0
  foreach word [lrange $words 1 end] {
    if {$skip} {
      set skip 0
      continue
    }
    if {$word in $::added_words} continue
    if {$word in $::added_options} {
      set skip 1
      continue
    }
    if {$word in $::object_options} {
      set option $word
      continue
    }
    lassign [word_names $word] kind value
    if {$kind eq "objects"} {
      dict lappend objects $option {*}$value
    } else {
      lappend plain $option $value
    }
    set option {}
  }
  return [list [lindex $words 0] [lsort $plain] $objects]
}

# Find the source commands behind a written one
# The writer merges exceptions that share all but one list of objects, so
# every source command whose objects meet the written ones counts, and
# together they must cover them.
proc find_reasons {written sources} {
  lassign $written name plain objects
  set reasons {}
  set covered [dict create]
  foreach source $sources {
    lassign $source comment key
    lassign $key source_name source_plain source_objects
    if {$source_name ne $name || $source_plain ne $plain} continue
    if {[lsort [dict keys $source_objects]] ne [lsort [dict keys $objects]]} continue
    set meets 1
    dict for {option names} $objects {
      set common [lmap one [dict get $source_objects $option] {expr {$one in $names ? $one : [continue]}}]
      if {$common eq ""} {
        set meets 0
        break
      }
    }
    if {!$meets} continue
    dict for {option names} $objects {
      dict lappend covered $option {*}[dict get $source_objects $option]
    }
    if {$comment ni $reasons} {
      lappend reasons $comment
    }
  }
  dict for {option names} $objects {
    if {![dict exists $covered $option]} {
      return {}
    }
    foreach one $names {
      if {$one ni [dict get $covered $option]} {
        return {}
      }
    }
  }
  return $reasons
}

# Write the constraints again with the reason of every command above it
proc write_reasoned_sdc {source_file written_file out_file} {
  namespace eval ::sdc_words {}
  set sources {}
  foreach item [source_commands $source_file] {
    lassign $item comment command
    if {$comment ne ""} {
      lappend sources [list $comment [command_key $command]]
    }
  }

  # Name libraries by pattern, so that every corner reads the file
  set stream [open $written_file]
  set text [read $stream]
  close $stream
  regsub -all {get_lib_cells \{[^/ \}]+/} $text "get_lib_cells \{*/" text

  set out [open $out_file w]
  puts $out "# uddevalla, [file rootname [file tail $source_file]] mode, $::env(HANDOFF_STAMP)"
  puts $out "# Written for the final netlist with propagated clocks. The comment above a"
  puts $out "# command gives its reason."
  set last {}
  set missing 0
  set reasoned 0
  foreach item [sdc_commands $text] {
    lassign $item comment command
    regexp {^\S+} $command name
    if {$name in {current_design}} {
      puts $out $command
      continue
    }
    set reasons [find_reasons [command_key $command] $sources]
    if {$reasons eq "" && $name in $::reasoned_commands} {
      puts "sdc: FAIL no reason for: $command"
      incr missing
    }
    if {$reasons ne "" && ($reasons ne $last || $name in $::reasoned_commands)} {
      puts $out ""
      foreach reason $reasons {
        foreach line $reason {
          puts $out "# $line"
        }
      }
      incr reasoned
    }
    set last $reasons
    puts $out $command
  }
  close $out
  puts "sdc: wrote $out_file, $reasoned reasons"
  if {$missing > 0} {
    fail sdc "$missing exceptions of [file tail $source_file] without a reason"
  }
}
