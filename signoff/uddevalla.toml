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

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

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

# Board drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_IOPadOut30mA"
load_ff = 5000

# Scan ports in shift, against the test_clk pin
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.analog_port]]
name = ["usb_dp", "usb_dm", "usb_vbus", "usb_rref", "usb_avdd33", "usb_avdd", "usb_avss",
        "sata0_txp", "sata0_txn", "sata0_rxp", "sata0_rxn", "sata1_txp", "sata1_txn", "sata1_rxp", "sata1_rxn",
        "sata_rref", "sata_avdd", "sata_avss"]
reason = "PHY line, reference and supply pins, joined to the PHY macros through analog pads with no digital timing"

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_spi_irq_n/pad", "u_pad_drv_pwr_en_*/pad", "u_pad_drv_led_act_*/pad",
        "u_pad_drv_led_fault_*/pad", "u_pad_scan_out_*/pad"]
reason = "the board load of 5 pF lies above the output pad's max_capacitance (0.66 pF at the slow corner, 1.69 pF at the fast one) but inside its delay tables, which reach 10 pF"

[[timing.macro_pin]]
name = ["u_pad_spi_sck/pad", "u_pad_spi_cs_n/pad", "u_pad_spi_mosi/pad", "u_pad_drv_present_n_*/pad",
        "u_pad_ref_clk/pad", "u_pad_rst_n/pad", "u_pad_test_clk/pad", "u_pad_test_mode/pad", "u_pad_scan_en/pad",
        "u_pad_scan_in_*/pad"]
reason = "a board driver like a 30 mA pad through 2 pF gives edges above the 1.2 ns default limit of the port at the slow corner, but inside the input pad's tables, which reach 3.5 ns"
