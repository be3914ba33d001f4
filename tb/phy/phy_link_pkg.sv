// PHY model links
package phy_link_pkg;

  // USB packet on the bus, PID first and CRC included
  class usb_packet;
    byte unsigned data[$];
    longint unsigned not_before;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    bit rx_error;
    bit wants_answer;
    bit timed_out;
    bit done;
  endclass

  // Drive side of a lane, called at each transmit strobe
  virtual class lane_peer;
    pure virtual function void strobe();
  endclass

  // Bus state that the host drives during reset and chirp
  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_SE0,
    HOST_CHIRP_K,
    HOST_CHIRP_J
  } host_drive_t;

  // Host chirps that the USB PHY plays on exact clk_utmi edges, each a bus state and its length in cycles
  typedef struct {
    host_drive_t drive;
    int unsigned cycles;
  } host_chirp_t;

  // USB side
  usb_packet usb_to_device[$];
  usb_packet usb_from_device[$];
  host_drive_t host_drive = HOST_IDLE;
  longint unsigned utmi_cycle;
  realtime utmi_edge_time;
  realtime utmi_period;
  event usb_event;
  bit usb_clocks_running;
  bit usb_pll_locked;
  int unsigned usb_lock_cycles = 40;
  logic [1:0] device_op_mode;
  logic [1:0] device_xcvr_select;
  logic device_term_select;
  logic device_suspend_m;
  bit device_chirp_k;
  bit device_transmitting;
  longint unsigned device_chirp_start;
  longint unsigned device_chirp_end;
  longint unsigned bus_free_cycle;
  host_chirp_t host_chirp_plan[$];
  longint unsigned host_chirp_cycles[$];
  longint unsigned high_speed_cycle;

  // SATA dword on the lane, primitives carry K28.x in byte 0
  typedef struct packed {
    logic is_k;
    logic [31:0] data;
  } sata_dword_t;

  // SATA side, per lane
  sata_dword_t lane_to_drive[2][$];
  sata_dword_t lane_to_host[2][$];
  lane_peer lane_drive[2];
  bit drive_attached[2];
  bit lane_link_up[2];
  int unsigned lane_oob_count[2];
  int unsigned lane_oob_cycles = 240;

  // Core clock edges, for cases that time a register write against the PHY's strobe pattern
  longint unsigned core_cycle;
  realtime core_edge_time;
  realtime core_period;

  // Core cycles per lane, and those in which the link carried more than SYNC and ALIGN
  longint unsigned lane_cycles[2];
  longint unsigned lane_busy_cycles[2];

  // Root clock gates as the clock-enable probe sees them: wakes per gate, and the gates closed now
  bit gate_probe_present;
  int unsigned gate_wakes[8];
  logic [7:0] gates_closed;

  // Faults seen by the models
  int unsigned fault_count;

  function automatic void fault(string text);
    fault_count++;
    $display("ERROR %0t %s", $realtime, text);
  endfunction

endpackage
