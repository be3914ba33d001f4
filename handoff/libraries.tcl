# Hand-off libraries and views

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Corner names as sign-off gives them, with each library's own file names
# The memories' fast view is characterized at -55 C, the cells' at -40 C.
set corners {
  slow {cells slow_1p08V_125C pads slow_1p08V_3p0V_125C srams slow_1p08V_125C phys slow_1p08V_125C}
  typ {cells typ_1p20V_25C pads typ_1p2V_3p3V_25C srams typ_1p20V_25C phys typ_1p20V_25C}
  fast {cells fast_1p32V_m40C pads fast_1p32V_3p6V_m40C srams fast_1p32V_m55C phys fast_1p32V_m40C}
}

proc corner_name {corner} {
  return [dict get $::corners $corner cells]
}

proc read_abstracts {} {
  global platform kit memories root
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach memory $memories {
    read_lef $kit/sg13g2_sram/lef/$memory.lef
  }
  read_lef $root/views/usb_phy.lef
  read_lef $root/views/sata_phy.lef
}

# Read one corner's Liberty alone
# With several corners in one session a view written for the fast corner
# takes the slow clock-to-output, so every timing session holds one corner.
proc read_corner {corner} {
  global kit memories root
  set names [dict get $::corners $corner]
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $names cells].lib \
    $kit/sg13g2_io/lib/sg13g2_io_[dict get $names pads].lib]
  foreach memory $memories {
    lappend files $kit/sg13g2_sram/lib/${memory}_[dict get $names srams].lib
  }
  lappend files $root/views/usb_phy_[dict get $names phys].lib $root/views/sata_phy_[dict get $names phys].lib \
    $root/views/bondpad_70x70.lib
  foreach file $files {
    read_liberty $file
  }
  return $files
}

# Stop the session with a failure that make sees
proc fail {stage message} {
  puts "$stage: FAIL $message"
  exit 1
}
