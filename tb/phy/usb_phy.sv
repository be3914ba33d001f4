// Behavioural USB 2.0 PHY
module usb_phy (
  inout wire usb_dp,
  inout wire usb_dm,
  inout wire usb_vbus,
  inout wire usb_rref,
  inout wire usb_avdd33,
  inout wire usb_avdd,
  inout wire usb_avss,
  input wire ref_clk,
  output logic clk_utmi,
  output logic clk_pll,
  output logic pll_lock,
  output logic [7:0] data_out,
  output logic rx_valid,
  output logic rx_active,
  output logic rx_error,
  output logic [1:0] line_state,
  output logic tx_ready,
  input wire [7:0] data_in,
  input wire tx_valid,
  input wire [1:0] op_mode,
  input wire [1:0] xcvr_select,
  input wire term_select,
  input wire suspend_m
);
  import phy_link_pkg::*;

  realtime ref_period;
  realtime ref_edge;
  realtime utmi_half;
  realtime pll_half;

  // Receive side state
  usb_packet rx_packet;
  usb_packet answer_wait;
  int rx_index;
  int rx_state;
  int unsigned stuff_count;

  // Transmit side state
  usb_packet tx_packet;
  int tx_state;
  int tx_wait;
  bit in_chirp;

  // Host chirp plan
  int unsigned chirp_cycles_left;

  // Mode pin checks
  host_drive_t last_drive = HOST_IDLE;
  bit chirped;
  bit high_speed_operation;
  int unsigned mode_bad_cycles;

  initial begin
    clk_utmi = 1'b0;
    clk_pll = 1'b0;
    pll_lock = 1'b0;
    data_out = 8'h00;
    rx_valid = 1'b0;
    rx_active = 1'b0;
    rx_error = 1'b0;
    line_state = 2'b00;
    tx_ready = 1'b0;
  end

  // Lock to the reference, then start both clocks
  initial begin
    @(posedge ref_clk);
    ref_edge = $realtime;
    @(posedge ref_clk);
    ref_period = $realtime - ref_edge;
    utmi_half = ref_period / 4.8;
    pll_half = ref_period / 9.6;
    utmi_period = 2 * utmi_half;
    repeat (48) @(posedge ref_clk);
    usb_clocks_running = 1'b1;
    fork
      forever begin
        #(pll_half);
        clk_pll = ~clk_pll;
      end
      begin
        // Offset the UTMI clock so that the two domains never share an edge
        #(pll_half * 0.37);
        forever begin
          #(utmi_half);
          clk_utmi = ~clk_utmi;
        end
      end
    join_none
    repeat (usb_lock_cycles) @(posedge clk_utmi);
    pll_lock = 1'b1;
    usb_pll_locked = 1'b1;
  end

  // Bus and UTMI, one byte a clk_utmi cycle
  always @(posedge clk_utmi) begin
    logic [7:0] next_data;
    logic next_rx_valid;
    logic next_rx_active;
    logic next_rx_error;
    logic next_tx_ready;
    logic [1:0] next_line_state;
    bit device_busy;
    bit notify;

    notify = 1'b0;
    utmi_cycle++;
    utmi_edge_time = $realtime;
    device_op_mode = op_mode;
    device_xcvr_select = xcvr_select;
    device_term_select = term_select;
    device_suspend_m = suspend_m;

    next_tx_ready = 1'b0;
    next_rx_valid = 1'b0;
    next_rx_active = 1'b0;
    next_rx_error = 1'b0;
    next_data = data_out;

    // Take the device's chirp K
    if (tx_valid === 1'b1 && op_mode == 2'b10) begin
      if (!in_chirp) begin
        device_chirp_start = utmi_cycle;
        if (data_in !== 8'h00) begin
          fault("usb_phy: chirp with data other than 0x00");
        end
      end
      in_chirp = 1'b1;
      device_chirp_k = 1'b1;
      next_tx_ready = 1'b1;
    end else if (in_chirp) begin
      in_chirp = 1'b0;
      device_chirp_k = 1'b0;
      device_chirp_end = utmi_cycle;
      bus_free_cycle = utmi_cycle + 2;
    end

    // Take the device's packet
    if (!in_chirp) begin
      case (tx_state)
        0: begin
          if (tx_valid === 1'b1) begin
            if (rx_state != 0) begin
              fault("usb_phy: device transmits while the host's packet is on the bus");
            end
            if (xcvr_select != 2'b00 || term_select != 1'b0 || op_mode != 2'b00) begin
              fault($sformatf("usb_phy: packet sent outside high-speed mode (xcvr %b term %b op %b)", xcvr_select, term_select, op_mode));
            end
            tx_packet = new;
            tx_packet.start_cycle = utmi_cycle;
            tx_state = 1;
            tx_wait = 3;
            answer_wait = null;
          end
        end
        1: begin
          if (tx_valid !== 1'b1) begin
            fault("usb_phy: TxValid dropped before the PHY took a byte");
            tx_state = 0;
          end else begin
            tx_wait--;
            next_tx_ready = (tx_wait == 0);
            if (tx_wait == 0) begin
              tx_state = 2;
            end
          end
        end
        default: begin
          if (tx_ready === 1'b1 && tx_valid === 1'b1) begin
            tx_packet.data.push_back(data_in);
          end
          if (tx_valid !== 1'b1) begin
            tx_packet.end_cycle = utmi_cycle;
            tx_packet.done = 1'b1;
            usb_from_device.push_back(tx_packet);
            bus_free_cycle = utmi_cycle + 2;
            tx_state = 0;
            notify = 1'b1;
          end else begin
            // Stall one cycle now and then, as bit stuffing does
            stuff_count++;
            next_tx_ready = (stuff_count % 97) != 0;
          end
        end
      endcase
    end
    device_transmitting = tx_state != 0;

    // Report a missing answer after the host's timeout
    if (answer_wait != null && tx_state == 0 && utmi_cycle > answer_wait.end_cycle + 96) begin
      answer_wait.timed_out = 1'b1;
      answer_wait = null;
      notify = 1'b1;
    end

    // Present the host's packet
    device_busy = in_chirp || tx_state != 0 || tx_valid === 1'b1;
    case (rx_state)
      0: begin
        if (!device_busy && usb_to_device.size() > 0 && utmi_cycle >= bus_free_cycle) begin
          if (utmi_cycle >= usb_to_device[0].not_before && xcvr_select !== 2'b00) begin
            // A full-speed transceiver does not receive the host's high-speed packets, so they go unanswered
            rx_packet = usb_to_device.pop_front();
            rx_packet.start_cycle = utmi_cycle;
            rx_packet.end_cycle = utmi_cycle + rx_packet.data.size();
            rx_packet.done = 1'b1;
            if (rx_packet.wants_answer) begin
              answer_wait = rx_packet;
            end
            bus_free_cycle = rx_packet.end_cycle + 1;
            notify = 1'b1;
          end else if (utmi_cycle >= usb_to_device[0].not_before) begin
            rx_packet = usb_to_device.pop_front();
            rx_packet.start_cycle = utmi_cycle;
            rx_index = 0;
            rx_state = 1;
            next_rx_active = 1'b1;
          end
        end
      end
      1: begin
        next_rx_active = 1'b1;
        stuff_count++;
        if ((stuff_count % 89) != 0) begin
          next_data = rx_packet.data[rx_index];
          next_rx_valid = 1'b1;
          rx_index++;
          if (rx_index == rx_packet.data.size()) begin
            rx_state = 2;
            next_rx_error = rx_packet.rx_error;
          end
        end
      end
      2: begin
        next_rx_active = 1'b1;
        rx_state = 3;
      end
      default: begin
        rx_packet.end_cycle = utmi_cycle;
        rx_packet.done = 1'b1;
        if (rx_packet.wants_answer) begin
          answer_wait = rx_packet;
        end
        bus_free_cycle = utmi_cycle + 1;
        rx_state = 0;
        notify = 1'b1;
      end
    endcase

    // Play the next planned host chirp, which LineState shows from this edge on
    if (chirp_cycles_left == 0 && host_chirp_plan.size() > 0) begin
      host_drive = host_chirp_plan[0].drive;
      chirp_cycles_left = host_chirp_plan[0].cycles;
      void'(host_chirp_plan.pop_front());
      host_chirp_cycles.push_back(utmi_cycle);
    end
    if (chirp_cycles_left > 0) begin
      chirp_cycles_left--;
    end

    // Note the first edge with high-speed terminations since the bench cleared the cycle
    if (high_speed_cycle == 0 && xcvr_select === 2'b00 && term_select === 1'b0) begin
      high_speed_cycle = utmi_cycle;
    end

    // Check the mode pins once a bus reset with the chirp handshake ends, and then while at high speed
    if (host_drive == HOST_CHIRP_K || host_drive == HOST_CHIRP_J) begin
      chirped = 1'b1;
    end
    if (host_drive != HOST_IDLE) begin
      high_speed_operation = 1'b0;
    end else if (last_drive == HOST_SE0 && chirped) begin
      chirped = 1'b0;
      if (xcvr_select !== 2'b00 || term_select !== 1'b0 || op_mode !== 2'b00) begin
        fault($sformatf("usb_phy: high-speed bus reset ends with xcvr %b term %b op %b, not 00 0 00", xcvr_select, term_select, op_mode));
      end
      high_speed_operation = 1'b1;
      mode_bad_cycles = 0;
    end else if (high_speed_operation) begin
      // Leaving high speed is allowed only into full-speed attach or the non-driving mode
      if ((xcvr_select === 2'b01 && term_select === 1'b1 && op_mode === 2'b00) || op_mode === 2'b01) begin
        high_speed_operation = 1'b0;
      end else if (xcvr_select !== 2'b00 || term_select !== 1'b0 || op_mode !== 2'b00) begin
        mode_bad_cycles++;
        if (mode_bad_cycles >= 4) begin
          fault($sformatf("usb_phy: xcvr %b term %b op %b at high speed, not 00 0 00", xcvr_select, term_select, op_mode));
          high_speed_operation = 1'b0;
        end
      end else begin
        mode_bad_cycles = 0;
      end
    end
    last_drive = host_drive;

    // Line state for connect, reset, chirp and high-speed idle
    if (device_chirp_k) begin
      next_line_state = 2'b10;
    end else if (host_drive == HOST_CHIRP_K) begin
      next_line_state = 2'b10;
    end else if (host_drive == HOST_CHIRP_J) begin
      next_line_state = 2'b01;
    end else if (host_drive == HOST_SE0) begin
      next_line_state = 2'b00;
    end else if (term_select === 1'b1 && xcvr_select != 2'b00) begin
      next_line_state = 2'b01;
    end else if (term_select === 1'b0 && (next_rx_active || tx_state != 0)) begin
      next_line_state = 2'b01;
    end else begin
      next_line_state = 2'b00;
    end

    data_out <= next_data;
    rx_valid <= next_rx_valid;
    rx_active <= next_rx_active;
    rx_error <= next_rx_error;
    tx_ready <= next_tx_ready;
    line_state <= next_line_state;
    if (notify) begin
      -> usb_event;
    end
  end

endmodule
