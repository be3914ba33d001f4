include = "signoff/uddevalla.limits.toml"
design = "design.json"

[files]
synth = "build/synth/uddevalla.v"
def = "build/flow/final.def"
gds = "build/flow/uddevalla.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["views/usb_phy_slow_1p08V_125C.lib", "views/sata_phy_slow_1p08V_125C.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["views/usb_phy_typ_1p20V_25C.lib", "views/sata_phy_typ_1p20V_25C.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["views/usb_phy_fast_1p32V_m40C.lib", "views/sata_phy_fast_1p32V_m40C.lib", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "usb_phy"
lef = "views/usb_phy.lef"
lib = { slow = "views/usb_phy_slow_1p08V_125C.lib", typical = "views/usb_phy_typ_1p20V_25C.lib", fast = "views/usb_phy_fast_1p32V_m40C.lib" }
model = ["tb/phy/phy_link_pkg.sv", "tb/phy/usb_phy.sv"]

[[macro]]
name = "sata_phy"
lef = "views/sata_phy.lef"
lib = { slow = "views/sata_phy_slow_1p08V_125C.lib", typical = "views/sata_phy_typ_1p20V_25C.lib", fast = "views/sata_phy_fast_1p32V_m40C.lib" }
model = ["tb/phy/phy_link_pkg.sv", "tb/phy/sata_phy.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
