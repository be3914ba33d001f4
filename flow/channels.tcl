# Routing room in the bank channels

# Keep new buffers with the fenced cells that they drive
# Repair and the clock tree add cells that belong to no group, and
# legalization would push them out of an exclusive fence, so that every
# buffered net inside a channel crossed its ends twice. A new cell whose
# loads all lie in one group joins that group.
proc join_fences {} {
  set block [ord::get_db_block]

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
        if {$load ne $term && [[$load getInst] getGroup] ne $group} {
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
  puts "channels: $joined new cells joined the fences of their loads"
}
