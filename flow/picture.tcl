# Layout picture

set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Read the abstracts and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$memory.lef
}
read_lef $root/views/usb_phy.lef
read_lef $root/views/sata_phy.lef
read_def $::env(PICTURE_DEF)

# Draw the whole die at 3 um a pixel, and a small copy at 8 um a pixel
save_image -resolution 3.0 $::env(PICTURE_FILE)
save_image -resolution 8.0 [file rootname $::env(PICTURE_FILE)]_small.png
