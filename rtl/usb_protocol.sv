// USB transaction engine
module usb_protocol (
  input  logic        clk,
  input  logic        rst,

  input  logic        packet_end,
  input  logic        packet_ok,
  input  logic [3:0]  pid,
  input  logic [6:0]  token_address,
  input  logic [3:0]  token_endpoint,
  input  logic [10:0] token_frame,
  input  logic [9:0]  data_length,
  input  logic        data_valid,
  input  logic [7:0]  data_byte,

  output logic        send_handshake,
  output logic        send_data,
  output logic [3:0]  send_pid,
  output logic [9:0]  send_length,
  output logic        send_slot,

  input  logic        link_ready,
  input  logic        high_speed,
  input  logic        bus_reset,
  input  logic        config_configured,
  input  logic [6:0]  config_address,
  input  logic [4:1]  config_stall,
  input  logic        config_ep0_stall,
  input  logic        config_ep0_status_ready,
  input  logic        config_toggle_reset,

  input  logic        out_space,
  input  logic        out_space_next,
  output logic        out_write_enable,
  output logic [6:0]  out_write_address,
  output logic [31:0] out_write_data,
  output logic        out_commit,
  output logic [3:0]  out_commit_endpoint,
  output logic [9:0]  out_commit_length,

  input  logic        in_found,
  input  logic        in_found_slot,
  input  logic [9:0]  in_found_length,
  output logic        in_release,

  output logic        setup_received,
  output logic [63:0] setup_data,
  output logic        ep0_in_done,
  output logic        ep0_status_done,
  output logic        sof,
  output logic [10:0] frame_number
);

  localparam logic [3:0] PID_OUT = 4'b0001;
  localparam logic [3:0] PID_IN = 4'b1001;
  localparam logic [3:0] PID_SOF = 4'b0101;
  localparam logic [3:0] PID_SETUP = 4'b1101;
  localparam logic [3:0] PID_PING = 4'b0100;
  localparam logic [3:0] PID_DATA0 = 4'b0011;
  localparam logic [3:0] PID_DATA1 = 4'b1011;
  localparam logic [3:0] PID_ACK = 4'b0010;
  localparam logic [3:0] PID_NAK = 4'b1010;
  localparam logic [3:0] PID_STALL = 4'b1110;
  localparam logic [3:0] PID_NYET = 4'b0110;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT_DATA,
    STATE_WAIT_ACK
  } state_t;

  typedef enum logic [1:0] {
    TARGET_SLOT,
    TARGET_SETUP,
    TARGET_STATUS,
    TARGET_REFUSE
  } target_t;

  state_t      state;
  target_t     target;
  logic [3:0]  refuse_pid;
  logic [3:0]  endpoint;
  logic        ack_status;
  logic        toggle_ep0_out;
  logic        toggle_ep0_in;
  logic        toggle_ep1;
  logic        toggle_ep2;
  logic        toggle_ep3;
  logic        toggle_ep4;
  logic        control_read;
  logic        ep0_stalled;
  logic        ep0_stall_previous;
  logic        address_hold;
  logic [9:0]  byte_count;
  logic        commit_pending;

  logic [6:0]  device_address;
  logic        configured;
  logic        token_packet;
  logic        data_packet;
  logic        addressed;
  logic        endpoint_out;
  logic        endpoint_in;
  logic        endpoint_open;
  logic        endpoint_stalled;
  logic        in_toggle;
  logic        out_toggle;
  logic        data_toggle;
  logic        length_ok;
  logic        writing_slot;
  logic        writing_setup;
  logic        data_end;
  logic        ack_end;
  logic        toggle_match;
  logic        link_lost;
  logic        link_kept;

  // Apply the configuration, holding address 0 after a bus reset
  assign device_address = address_hold ? 7'd0 : config_address;
  assign configured = config_configured && !address_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      address_hold <= 1'b0;
    end else if (bus_reset) begin
      address_hold <= 1'b1;
    end else if ((config_address == 7'd0) && !config_configured) begin
      address_hold <= 1'b0;
    end
  end

  // Decode the token against this device
  assign token_packet = packet_end && packet_ok && (pid[1:0] == 2'b01 || pid == PID_PING);
  assign data_packet = (pid == PID_DATA0) || (pid == PID_DATA1);
  assign addressed = token_packet && (token_address == device_address) && (pid != PID_SOF);
  assign endpoint_out = (token_endpoint == 4'd0) || (token_endpoint == 4'd1) || (token_endpoint == 4'd4);
  assign endpoint_in = (token_endpoint == 4'd0) || (token_endpoint == 4'd2) || (token_endpoint == 4'd3);
  assign endpoint_open = link_ready && ((token_endpoint == 4'd0) || configured);
  assign data_toggle = pid[3];
  assign data_end = packet_end && (state == STATE_WAIT_DATA) && packet_ok && data_packet;
  assign ack_end = packet_end && (state == STATE_WAIT_ACK) && packet_ok && (pid == PID_ACK);

  always_comb begin
    case (token_endpoint)
      4'd1: endpoint_stalled = config_stall[1];
      4'd2: endpoint_stalled = config_stall[2];
      4'd3: endpoint_stalled = config_stall[3];
      4'd4: endpoint_stalled = config_stall[4];
      default: endpoint_stalled = ep0_stalled;
    endcase
  end

  always_comb begin
    case (token_endpoint)
      4'd2: in_toggle = toggle_ep2;
      4'd3: in_toggle = toggle_ep3;
      default: in_toggle = toggle_ep0_in;
    endcase
  end

  always_comb begin
    case (endpoint)
      4'd1: out_toggle = toggle_ep1;
      4'd4: out_toggle = toggle_ep4;
      default: out_toggle = toggle_ep0_out;
    endcase
  end

  assign toggle_match = (data_toggle == out_toggle);

  // Note a reset handshake between a token and the end of its transaction.
  // The bridge is cleared meanwhile, so an OUT packet accepted at the token is refused
  // at its end, and an IN packet acknowledged after it releases no slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_lost <= 1'b0;
    end else if (addressed) begin
      link_lost <= 1'b0;
    end else if (!link_ready) begin
      link_lost <= 1'b1;
    end
  end

  assign link_kept = link_ready && !link_lost;

  // Check the data length against the maximum packet size
  assign length_ok = (endpoint == 4'd0) ? (data_length <= 10'd64) : (data_length <= 10'd512);

  // Run the transaction state
  always_ff @(posedge clk) begin
    if (rst || bus_reset) begin
      state <= STATE_IDLE;
      target <= TARGET_REFUSE;
      refuse_pid <= PID_NAK;
      endpoint <= 4'd0;
      ack_status <= 1'b0;
      send_handshake <= 1'b0;
      send_data <= 1'b0;
      send_pid <= PID_NAK;
      send_length <= 10'd0;
      send_slot <= 1'b0;
    end else begin
      send_handshake <= 1'b0;
      send_data <= 1'b0;
      if (packet_end) begin
        state <= STATE_IDLE;
      end

      // Answer tokens
      if (addressed) begin
        endpoint <= token_endpoint;
        if (pid == PID_SETUP) begin
          if (token_endpoint == 4'd0) begin
            state <= STATE_WAIT_DATA;
            target <= TARGET_SETUP;
          end
        end else if ((pid == PID_OUT) && endpoint_out) begin
          state <= STATE_WAIT_DATA;
          if (!endpoint_open) begin
            target <= TARGET_REFUSE;
            refuse_pid <= PID_NAK;
          end else if (endpoint_stalled) begin
            target <= TARGET_REFUSE;
            refuse_pid <= PID_STALL;
          end else if ((token_endpoint == 4'd0) && control_read) begin
            target <= TARGET_STATUS;
          end else if (out_space) begin
            target <= TARGET_SLOT;
          end else begin
            target <= TARGET_REFUSE;
            refuse_pid <= PID_NAK;
          end
        end else if ((pid == PID_PING) && endpoint_out) begin
          send_handshake <= 1'b1;
          if (!endpoint_open) begin
            send_pid <= PID_NAK;
          end else if (endpoint_stalled) begin
            send_pid <= PID_STALL;
          end else if ((token_endpoint == 4'd0) && control_read) begin
            send_pid <= config_ep0_status_ready ? PID_ACK : PID_NAK;
          end else begin
            send_pid <= out_space ? PID_ACK : PID_NAK;
          end
        end else if ((pid == PID_IN) && endpoint_in) begin
          if (!endpoint_open) begin
            send_handshake <= 1'b1;
            send_pid <= PID_NAK;
          end else if (endpoint_stalled) begin
            send_handshake <= 1'b1;
            send_pid <= PID_STALL;
          end else if ((token_endpoint == 4'd0) && !control_read) begin
            if (config_ep0_status_ready) begin
              send_data <= 1'b1;
              send_pid <= PID_DATA1;
              send_length <= 10'd0;
              state <= STATE_WAIT_ACK;
              ack_status <= 1'b1;
            end else begin
              send_handshake <= 1'b1;
              send_pid <= PID_NAK;
            end
          end else if (in_found) begin
            send_data <= 1'b1;
            send_pid <= in_toggle ? PID_DATA1 : PID_DATA0;
            send_length <= in_found_length;
            send_slot <= in_found_slot;
            state <= STATE_WAIT_ACK;
            ack_status <= 1'b0;
          end else begin
            send_handshake <= 1'b1;
            send_pid <= PID_NAK;
          end
        end
      end

      // Answer data packets
      if (data_end) begin
        case (target)
          TARGET_SETUP: begin
            if ((pid == PID_DATA0) && (data_length == 10'd8) && link_ready) begin
              send_handshake <= 1'b1;
              send_pid <= PID_ACK;
            end
          end
          TARGET_STATUS: begin
            send_handshake <= 1'b1;
            send_pid <= (link_ready && config_ep0_status_ready) ? PID_ACK : PID_NAK;
          end
          TARGET_SLOT: begin
            if (length_ok) begin
              send_handshake <= 1'b1;
              if (!link_kept) begin
                send_pid <= PID_NAK;
              end else if (toggle_match && !out_space_next && high_speed) begin
                send_pid <= PID_NYET;
              end else begin
                send_pid <= PID_ACK;
              end
            end
          end
          default: begin
            send_handshake <= 1'b1;
            send_pid <= refuse_pid;
          end
        endcase
      end
    end
  end

  // Collect payload bytes into words or the setup register
  assign writing_slot = (state == STATE_WAIT_DATA) && (target == TARGET_SLOT);
  assign writing_setup = (state == STATE_WAIT_DATA) && (target == TARGET_SETUP);

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_count <= 10'd0;
      out_write_data <= 32'd0;
      setup_data <= 64'd0;
    end else begin
      if (addressed) begin
        byte_count <= 10'd0;
      end else if (data_valid && (writing_slot || writing_setup) && !byte_count[9]) begin
        byte_count <= byte_count + 10'd1;
      end
      // Steer the byte with constant lane selects, because a variable part-select on the
      // left turns into a negative-offset shift in the netlist, which simulators read as X.
      if (data_valid && writing_slot && !byte_count[9]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (byte_count[1:0] == 2'(lane)) begin
            out_write_data[8 * lane +: 8] <= data_byte;
          end
        end
      end
      if (data_valid && writing_setup && (byte_count < 10'd8)) begin
        setup_data <= {data_byte, setup_data[63:8]};
      end
    end
  end

  // Write each full word, and the last partial word after the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      out_write_enable <= 1'b0;
      out_write_address <= 7'd0;
    end else if (data_valid && writing_slot && !byte_count[9] && (byte_count[1:0] == 2'd3)) begin
      out_write_enable <= 1'b1;
      out_write_address <= byte_count[8:2];
    end else if (data_end && writing_slot && (byte_count[1:0] != 2'd0)) begin
      out_write_enable <= 1'b1;
      out_write_address <= byte_count[8:2];
    end else begin
      out_write_enable <= 1'b0;
    end
  end

  // Commit the packet one cycle after its last write
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      out_commit <= 1'b0;
      out_commit_endpoint <= 4'd0;
      out_commit_length <= 10'd0;
    end else begin
      commit_pending <= data_end && writing_slot && length_ok && link_kept && toggle_match;
      out_commit <= commit_pending;
      if (data_end) begin
        out_commit_endpoint <= endpoint;
        out_commit_length <= data_length;
      end
    end
  end

  // Keep the data toggles
  always_ff @(posedge clk) begin
    if (rst || bus_reset) begin
      toggle_ep0_out <= 1'b0;
      toggle_ep0_in <= 1'b0;
    end else if (data_end && (target == TARGET_SETUP) && (pid == PID_DATA0) && (data_length == 10'd8) && link_ready) begin
      toggle_ep0_out <= 1'b1;
      toggle_ep0_in <= 1'b1;
    end else begin
      if (commit_pending && (endpoint == 4'd0)) begin
        toggle_ep0_out <= !toggle_ep0_out;
      end
      if (ack_end && !ack_status && (endpoint == 4'd0)) begin
        toggle_ep0_in <= !toggle_ep0_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bus_reset || !configured || config_toggle_reset || config_stall[1]) begin
      toggle_ep1 <= 1'b0;
    end else if (commit_pending && (endpoint == 4'd1)) begin
      toggle_ep1 <= !toggle_ep1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bus_reset || !configured || config_toggle_reset || config_stall[4]) begin
      toggle_ep4 <= 1'b0;
    end else if (commit_pending && (endpoint == 4'd4)) begin
      toggle_ep4 <= !toggle_ep4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bus_reset || !configured || config_toggle_reset || config_stall[2]) begin
      toggle_ep2 <= 1'b0;
    end else if (ack_end && !ack_status && (endpoint == 4'd2)) begin
      toggle_ep2 <= !toggle_ep2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || bus_reset || !configured || config_toggle_reset || config_stall[3]) begin
      toggle_ep3 <= 1'b0;
    end else if (ack_end && !ack_status && (endpoint == 4'd3)) begin
      toggle_ep3 <= !toggle_ep3;
    end
  end

  // Track the control transfer direction and the endpoint 0 stall
  always_ff @(posedge clk) begin
    if (rst || bus_reset) begin
      control_read <= 1'b0;
      ep0_stalled <= 1'b0;
      ep0_stall_previous <= 1'b0;
    end else begin
      ep0_stall_previous <= config_ep0_stall;
      if (data_end && (target == TARGET_SETUP) && (pid == PID_DATA0) && (data_length == 10'd8) && link_ready) begin
        control_read <= setup_data[7] && (setup_data[63:48] != 16'd0);
        ep0_stalled <= 1'b0;
      end else if (config_ep0_stall && !ep0_stall_previous) begin
        ep0_stalled <= 1'b1;
      end
    end
  end

  // Report events
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_received <= 1'b0;
      ep0_in_done <= 1'b0;
      ep0_status_done <= 1'b0;
      in_release <= 1'b0;
      sof <= 1'b0;
      frame_number <= 11'd0;
    end else begin
      setup_received <= data_end && (target == TARGET_SETUP) && (pid == PID_DATA0) && (data_length == 10'd8) && link_ready;
      in_release <= ack_end && !ack_status && link_kept;
      ep0_in_done <= ack_end && !ack_status && (endpoint == 4'd0);
      ep0_status_done <= (ack_end && ack_status) || (data_end && (target == TARGET_STATUS) && link_ready && config_ep0_status_ready);
      sof <= token_packet && (pid == PID_SOF);
      if (token_packet && (pid == PID_SOF)) begin
        frame_number <= token_frame;
      end
    end
  end

endmodule
