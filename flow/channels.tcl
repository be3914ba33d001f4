# Routing room in the bank channels

# Find the channel fence that faces each bank's pins
# A bank's pins open onto the channel of its pair, so buffers between the
# channel's logic and those pins belong in that fence. Hold buffers on the
# bank inputs counted as unfenced, and legalization put them beyond the far
# bank, 380 um from the pin, where a buf_1 gave 1.9 ns of slew at the pin
# (layout b16). Counting every driver of a bank pin as the channel's drew
# 1,400 cells of the BIST and scan logic into the channels (layout b20).
proc bank_channels {} {
  set block [ord::get_db_block]
  set channels [dict create]
  foreach inst [$block getInsts] {
    if {![string match *u_buffer_crossbar.u_bank?.u_macro [$inst getName]]} continue
    regexp {u_bank(\d)} [$inst getName] -> number
    set group [$block findGroup "bank_pair[expr {$number / 2}]_channel"]
    if {$group ne "NULL"} {
      dict set channels [$inst getName] $group
    }
  }
  return $channels
}

# Give a load the fence of its cell, or a bank pin that of its channel
proc load_group {term channels} {
  set inst [$term getInst]
  set group [$inst getGroup]
  if {$group eq "NULL" && [dict exists $channels [$inst getName]]} {
    set group [dict get $channels [$inst getName]]
  }
  return $group
}

# Keep new buffers with the fenced cells that they drive
# Repair and the clock tree add cells that belong to no group, and
# legalization would push them out of an exclusive fence, so that every
# buffered net inside a channel crossed its ends twice. A new cell whose
# loads all lie in one group joins that group.
proc join_fences {} {
  set block [ord::get_db_block]
  set channels [bank_channels]

  # Release the buffers that no longer drive only their own fence
  # Later repairs move loads between buffers, and a buffer held in a fence
  # far from its new loads would drive them over the whole die.
  set released 0
  foreach inst [$block getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
    set stays 1
    foreach term [$inst getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {$load ne $term && [load_group $load $channels] ne $group} {
          set stays 0
        }
      }
    }
    if {!$stays} {
      $group removeInst $inst
      incr released
    }
  }
  puts "channels: $released buffers released from fences that no longer hold their loads"

  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
      }
      set groups {}
      set free 0
      foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
        foreach load [[$term getNet] getITerms] {
          if {$load eq $term} continue
          set group [[$load getInst] getGroup]
          if {$group eq "NULL"} {
            incr free
          } elseif {$group ni $groups} {
            lappend groups $group
          }
        }
      }
      if {$free == 0 && [llength $groups] == 1} {
        [lindex $groups 0] addInst $inst
        incr joined
        set changed 1
      }
    }
  }

  # Bring into its channel each unfenced chain of buffers that runs from the
  # channel to its banks' pins, and the first buffer of every net that leaves
  # the channel
  # Legalization puts an unfenced cell on the nearest free site outside the
  # fence, which is often across a bank: a buffer between a channel gate and
  # logic south of the column stood 330 um away, beyond bank 0, with 3.1 ns
  # of slew on its input (layout b24).
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![buffer_like $inst]} continue
    set source [chain_source $inst $channels]
    if {$source eq "NULL" || $source ni [dict values $channels]} continue
    set sinks [chain_sinks $inst $channels]
    if {([llength $sinks] == 1 && [lindex $sinks 0] eq $source) || [[driver_of $inst] getGroup] eq $source} {
      $source addInst $inst
      incr joined
    }
  }
  puts "channels: $joined new cells joined the fences of their loads"
}

proc buffer_like {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc driver_of {inst} {
  set driver "NULL"
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
  }
  return $driver
}

# Follow unfenced buffers back to the fence of the chain's source
proc chain_source {inst channels} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $inst]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    if {[$driver getGroup] ne "NULL" || ![buffer_like $driver]} {
      return [$driver getGroup]
    }
    set inst $driver
  }
  return "NULL"
}

# Follow unfenced buffers forward to the fences of the chain's loads
proc chain_sinks {inst channels {depth 0}} {
  set groups {}
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach load [[$term getNet] getITerms] {
      if {$load eq $term} continue
      set other [$load getInst]
      if {[$other getGroup] eq "NULL" && [buffer_like $other] && $depth < 32} {
        set found [chain_sinks $other $channels [expr {$depth + 1}]]
      } else {
        set found [list [load_group $load $channels]]
      }
      foreach group $found {
        if {$group ni $groups} {
          lappend groups $group
        }
      }
    }
  }
  return $groups
}
