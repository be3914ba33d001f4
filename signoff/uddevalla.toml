include = "signoff/uddevalla.limits.toml"
design = "design.json"

# The layout extraction for LVS takes close to an hour on this die, and its
# default time-out of 60 minutes ran out on layout b58.
patience = 5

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
lib = { typical = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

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

# Scan lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Scan stitching puts a lockup latch where a chain passes from one clock root to the next. Each one is open while its launching clock is low and drives only the next scan data pin, so it holds the shifted bit for half a test_clk cycle and does nothing outside shift."

# Clock-domain crossings

# Reset pad into each domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_core_reset_sync.meta", "u_core.u_clock_reset.u_utmi_reset_sync.meta"]
gated_by = ["u_usb_phy.pll_lock"]
reason = "The pad rst_n is asynchronous. It is combined with the USB PHY's pll_lock and released into clk_core and clk_utmi through u_core_reset_sync and u_utmi_reset_sync, two flops each, as the Resets section of the specification describes."

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clock_reset.u_core_reset_sync.q", "u_core.u_clock_reset.u_utmi_reset_sync.q"]
reason = "The reset synchronizers clear both flops synchronously, so rst_n also reaches the output flop. Only assertion takes that path, where the output can at worst resolve one cycle late because rst_n stays low for many cycles. Release always passes through the first flop."

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_core_reset_sync.q"]
to = ["u_core.u_spi_target.request_toggle", "u_core.u_spi_target.read_requested"]
reason = "core_sys_rst clears request_toggle and read_requested asynchronously, because spi_sck runs only during frames. The USB PHY's pll_lock clears them too while it is low, because core_sys_rst needs clk_core edges, which do not come before the PLL runs. Their next value differs from the cleared one only at the eighth spi_sck edge of a read frame (and the fortieth of a write for the toggle), so only a release at that edge can leave one unsettled. The toggle is then resampled by u_request_sync, and read_requested is not used before the sixteenth edge."

[[crossing]]
scheme = "synchroniser"
from = ["drv_present_n"]
gated_by = ["u_core.u_clock_reset.u_core_reset_sync.q"]
reason = "The drive presence pins are asynchronous board inputs. They pass through u_present_sync in drive_control, cleared by core_sys_rst, and a presence change is taken only after 2^16 stable cycles."

# Toggle handshakes without reset
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.utmi_soft_toggle", "u_core.u_clock_reset.utmi_soft_ack"]
reason = "The UTMI soft reset request and its acknowledge are toggles, synchronized by u_utmi_soft_request_sync into clk_utmi and u_utmi_soft_ack_sync into clk_core. These synchronizers have no reset, so each side follows the other from any start state."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_target.request_toggle", "u_core.u_spi_target.acknowledge_toggle"]
reason = "Register accesses from the SPI port cross as a request toggle, synchronized into clk_core by u_request_sync, and an acknowledge toggle, synchronized into spi_sck by u_acknowledge_sync. Neither synchronizer has a reset, and the core side takes the synchronized request as seen while it is in reset."

# Packet bridge, reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_usb_packet_bridge.utmi_done", "u_core.u_usb_packet_bridge.utmi_clearing"]
gated_by = ["u_core.u_clock_reset.core_rst"]
reason = "The UTMI half of the packet bridge reports its reset state as two levels, synchronized into clk_core by u_utmi_done_sync and u_utmi_clearing_sync, which core_rst clears. The core half stays cleared until both show the UTMI side done."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_usb_packet_bridge.core_done", "u_core.u_usb_packet_bridge.core_clearing"]
gated_by = ["u_core.u_clock_reset.utmi_rst"]
reason = "The core half of the packet bridge reports its reset state as two levels, synchronized into clk_utmi by u_core_done_sync and u_core_clearing_sync, which utmi_rst clears. The UTMI half stays cleared until both show the core side done."

# Packet bridge, slot and event toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_usb_packet_bridge.out_fill", "u_core.u_usb_packet_bridge.in_free"]
gated_by = ["u_core.u_clock_reset.core_rst"]
reason = "Each packet slot has a fill toggle and a free toggle, one bit per slot. The OUT fill toggles and the IN free toggles enter clk_core through u_out_fill_sync and u_in_free_sync, which core_rst clears, and each bit is compared with its own partner toggle."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_usb_packet_bridge.in_fill", "u_core.u_usb_packet_bridge.out_free"]
gated_by = ["u_core.u_clock_reset.utmi_rst"]
reason = "Each packet slot has a fill toggle and a free toggle, one bit per slot. The IN fill toggles and the OUT free toggles enter clk_utmi through u_in_fill_sync and u_out_free_sync, which utmi_rst clears, and each bit is compared with its own partner toggle."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_usb_packet_bridge.setup_toggle", "u_core.u_usb_packet_bridge.in_done_toggle", "u_core.u_usb_packet_bridge.status_done_toggle", "u_core.u_usb_packet_bridge.frame_toggle"]
gated_by = ["u_core.u_clock_reset.core_rst"]
reason = "SETUP received, EP0 IN done, EP0 status done and start of frame are each a toggle in clk_utmi. The four bits enter clk_core through u_event_sync, which core_rst clears, and the core side turns each change back into a pulse."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_usb_device.u_bus_control.high_speed", "u_core.u_usb_device.u_bus_control.bus_reset"]
gated_by = ["u_core.u_clock_reset.core_rst"]
reason = "The high-speed flag and the USB bus reset are levels of the UTMI bus control that last far longer than a clk_core cycle. They enter clk_core through u_high_speed_sync and u_bus_reset_sync, which core_rst clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_usb_packet_bridge.config_request"]
gated_by = ["u_core.u_clock_reset.utmi_rst"]
reason = "The configuration word is handed over by a request toggle, synchronized into clk_utmi by u_config_request_sync, which utmi_rst clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_usb_packet_bridge.config_acknowledge"]
gated_by = ["u_core.u_clock_reset.core_rst"]
reason = "The UTMI side acknowledges each configuration word with a toggle, synchronized into clk_core by u_config_acknowledge_sync, which core_rst clears. The core reloads the word only after this acknowledge."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.bist_mode_crossing"]
gated_by = ["u_core.u_clock_reset.utmi_rst"]
reason = "The BIST mode bit reaches port A of each packet buffer through u_bist_mode_sync, which utmi_rst clears. Its source is a clk_core register of its own in clock_reset that drives only these two synchronizers, so the crossing does not share a net with the port A clock mux select, which the functional mode's case analysis holds at 0, and is seen in every layout. The mode changes only while the datapath is idle, and in BIST mode both sides run on clk_core."

# Held data qualified by a synchronized flag
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.request_address", "u_core.u_spi_target.request_write", "u_core.u_spi_target.request_data"]
reason = "The SPI request registers are loaded at or before the spi_sck edge that flips request_toggle and change again no earlier than the eighth edge of the next frame. clk_core copies them into host_address, host_write and host_write_data only when u_request_sync shows the toggle changed, a few core cycles after that edge."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_target.read_hold"]
reason = "read_hold is loaded with the register data one clk_core cycle before acknowledge_toggle changes, and stays until the next read request or a core reset, which clears read_requested a cycle before it. The SPI side loads it into miso_shift at the sixteenth spi_sck edge only when u_acknowledge_sync shows the acknowledge for this frame's request, and sends the error value otherwise."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_usb_packet_bridge.config_hold"]
reason = "config_hold is loaded in the cycle that config_request flips and is not reloaded until the acknowledge has come back. The UTMI side copies it into the device_config registers and config_toggle_flag only in the cycle that the request from u_config_request_sync differs from its acknowledge."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_usb_device.u_protocol.setup_data", "u_core.u_usb_device.u_protocol.frame_number"]
reason = "The SETUP bytes and the frame number are complete before the setup and frame toggles flip, and change only with the next SETUP packet or start of frame, tens of UTMI cycles later at the earliest. The core captures them only in the cycle that u_event_sync shows the matching toggle changed."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_usb_packet_bridge.out_descriptor_endpoint", "u_core.u_usb_packet_bridge.out_descriptor_length"]
to = ["u_core.u_uas_command.*", "u_core.u_control_relay.out_word", "u_core.u_control_relay.reg_read_data"]
reason = "An OUT slot's endpoint and length are written in the UTMI cycle that its fill toggle flips, and are held until the core has freed the slot and the free toggle has come back. The core reads them only while out_valid, which follows from u_out_fill_sync, marks the head slot full."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_usb_packet_bridge.in_descriptor_endpoint", "u_core.u_usb_packet_bridge.in_descriptor_length"]
reason = "An IN slot's endpoint and length are written in the clk_core cycle that its fill toggle flips, and are held until the UTMI side has released the slot and the free toggle has come back. The USB engine uses them only through in_full, which follows from u_in_fill_sync."

# The BIST selects at the packet buffers' port A clock gates
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["u_core.u_memory_bist.bist_mode", "u_core.u_memory_bist.bist_select"]
to = ["u_core.u_usb_packet_bridge.u_usb_in_buffer.u_clock_gate_a.u_cell.GATE", "u_core.u_usb_packet_bridge.u_usb_out_buffer.u_clock_gate_a.u_cell.GATE"]
reason = "Each packet buffer's port A clock gate opens for the functional chip select or for the BIST select, and in function mode port A runs on clk_utmi. bist_mode and the BIST selects change only when the microcontroller enters or leaves BIST, which it does with the datapath idle and no functional access to the packet buffers (interface document, memory test registers), so in function mode they hold still at the gate; in BIST mode port A runs on clk_core with them."

# Port A of the packet buffers in BIST mode
[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["u_core.u_clock_reset.utmi_rst"]
to = ["u_core.u_usb_packet_bridge.u_usb_out_buffer.*", "u_core.u_usb_packet_bridge.u_usb_in_buffer.*"]
reason = "In BIST mode port A of both packet buffers runs on clk_core but keeps utmi_rst as its reset. rst_n and loss of PLL lock also reset the core, which clears bist_mode, so utmi_rst changes during a run only on a write of CONTROL.utmi_reset, which the memory test procedure does not make."

[[crossing]]
scheme = "static"
modes = ["bist"]
from = ["u_core.u_usb_device.u_protocol.*", "u_core.u_usb_device.u_transmitter.*", "u_core.u_usb_packet_bridge.out_pointer"]
to = ["u_core.u_usb_packet_bridge.u_usb_out_buffer.*", "u_core.u_usb_packet_bridge.u_usb_in_buffer.*"]
reason = "In BIST mode port A of both packet buffers runs on clk_core while the USB engine that drives its address, enable and data stays on clk_utmi. No functional SRAM access is made while bist_mode is set (interface document, memory test registers), so these inputs hold still, and the macro takes its BIST pins for the memory under test."

[[crossing]]
scheme = "other"
modes = ["bist"]
from = ["u_core.u_usb_packet_bridge.u_usb_in_buffer.a_read_data"]
to = ["u_core.u_usb_device.u_transmitter.current_word"]
reason = "In BIST mode the IN buffer's port A read data is captured on clk_core. The USB transmitter loads it into current_word only while it sends an IN data packet, and no IN packet is queued while bist_mode is set because the datapath must be idle."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_usb_packet_bridge.u_usb_*_buffer.a_read_data"]
to = ["u_core.u_usb_packet_bridge.u_usb_*_buffer.bist_error"]
reason = "In function mode port A of each packet buffer runs on clk_utmi and its read data reaches the BIST compare only through the port select. Which of the two buffers keeps such a path depends on how synthesis shares the compare, so both are named by one pattern. The compare flop takes a value only while bist_active and bist_compare are both set, and bist_active needs bist_mode, which moves port A to clk_core first; in function mode the flop holds."


# Lane clock probe bound into the chip bench
# The chip bench sees a lane's root gate only through the work that reaches
# the lane, so a lane that stops its clock while its link comes up shows in
# power alone. This bench binds a probe to the clock gate cell, which keeps
# its instance names when the chip is flattened, and checks from the PHY's
# own pins that each lane's gate stays open from COMRESET until its link is
# up (specification, clocking).
[[extra_bench]]
top = "uddevalla_tb"
files = ["tb/phy/phy_link_pkg.sv", "tb/bench_pkg.sv", "tb/uddevalla_ref_pkg.sv", "tb/sata_drive_pkg.sv", "tb/usb_host_pkg.sv", "tb/phy/usb_phy.sv", "tb/phy/sata_phy.sv", "tb/mcu_model.sv", "tb/uddevalla_tb.sv", "tb/uddevalla_tb_lane_clock.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=spi", "+test=reset_spi", "+test=idle", "+test=jbod", "+test=reset_core"]
