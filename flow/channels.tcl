# Routing room in the bank channels

# Keep new buffers with the fenced cells that they drive
# Repair and the clock tree add cells that belong to no group, and
# legalization would push them out of an exclusive fence, so that every
# buffered net inside a channel crossed its ends twice. A new cell whose
# loads all lie in one group joins that group.
proc join_fences {} {
  set block [ord::get_db_block]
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
