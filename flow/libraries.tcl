# Libraries and views

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Read the abstracts
if {![info exists skip_lef]} {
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

# Read the slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$corner.lib
}
read_liberty $root/views/usb_phy_$corner.lib
read_liberty $root/views/sata_phy_$corner.lib

# Cells that layout must not add
# Pads, fill and the plain clock gate are never inserted, and scan flops and
# lockup latches come only from the scan step.
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_*}
