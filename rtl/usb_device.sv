// USB device engine on the UTMI port
module usb_device (
  input  logic        clk,
  input  logic        rst,
  input  logic        pll_lock,

  input  logic [7:0]  utmi_rx_data,
  input  logic        utmi_rx_valid,
  input  logic        utmi_rx_active,
  input  logic        utmi_rx_error,
  input  logic [1:0]  utmi_line_state,
  input  logic        utmi_tx_ready,
  output logic [7:0]  utmi_tx_data,
  output logic        utmi_tx_valid,
  output logic [1:0]  utmi_op_mode,
  output logic [1:0]  utmi_xcvr_select,
  output logic        utmi_term_select,
  output logic        utmi_suspend_m,

  input  logic        link_ready,
  input  logic        config_connect,
  input  logic        config_configured,
  input  logic [6:0]  config_address,
  input  logic        config_fast_timers,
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

  output logic [3:0]  in_lookup_endpoint,
  input  logic        in_found,
  input  logic        in_found_slot,
  input  logic [9:0]  in_found_length,
  output logic        in_slot,
  output logic        in_read_enable,
  output logic [6:0]  in_read_address,
  input  logic [31:0] in_read_data,
  output logic        in_release,

  output logic        setup_received,
  output logic [63:0] setup_data,
  output logic        ep0_in_done,
  output logic        ep0_status_done,
  output logic        sof,
  output logic [10:0] frame_number,
  output logic        high_speed,
  output logic        bus_reset
);

  logic        receive_active;
  logic        packet_end;
  logic        packet_ok;
  logic [3:0]  pid;
  logic [6:0]  token_address;
  logic [3:0]  token_endpoint;
  logic [10:0] token_frame;
  logic [9:0]  data_length;
  logic        data_valid;
  logic [7:0]  data_byte;
  logic        send_handshake;
  logic        send_data;
  logic [3:0]  send_pid;
  logic [9:0]  send_length;
  logic        transmit_busy;
  logic        transmit_valid;
  logic        chirp;

  usb_receiver u_receiver (
    .clk(clk),
    .rst(rst),
    .rx_data(utmi_rx_data),
    .rx_valid(utmi_rx_valid),
    .rx_active(utmi_rx_active),
    .rx_error(utmi_rx_error),
    .active(receive_active),
    .packet_end(packet_end),
    .packet_ok(packet_ok),
    .pid(pid),
    .token_address(token_address),
    .token_endpoint(token_endpoint),
    .token_frame(token_frame),
    .data_length(data_length),
    .data_valid(data_valid),
    .data_byte(data_byte)
  );

  usb_protocol u_protocol (
    .clk(clk),
    .rst(rst),
    .packet_end(packet_end),
    .packet_ok(packet_ok),
    .pid(pid),
    .token_address(token_address),
    .token_endpoint(token_endpoint),
    .token_frame(token_frame),
    .data_length(data_length),
    .data_valid(data_valid),
    .data_byte(data_byte),
    .send_handshake(send_handshake),
    .send_data(send_data),
    .send_pid(send_pid),
    .send_length(send_length),
    .send_slot(in_slot),
    .link_ready(link_ready),
    .high_speed(high_speed),
    .bus_reset(bus_reset),
    .config_configured(config_configured),
    .config_address(config_address),
    .config_stall(config_stall),
    .config_ep0_stall(config_ep0_stall),
    .config_ep0_status_ready(config_ep0_status_ready),
    .config_toggle_reset(config_toggle_reset),
    .out_space(out_space),
    .out_space_next(out_space_next),
    .out_write_enable(out_write_enable),
    .out_write_address(out_write_address),
    .out_write_data(out_write_data),
    .out_commit(out_commit),
    .out_commit_endpoint(out_commit_endpoint),
    .out_commit_length(out_commit_length),
    .in_found(in_found),
    .in_found_slot(in_found_slot),
    .in_found_length(in_found_length),
    .in_release(in_release),
    .setup_received(setup_received),
    .setup_data(setup_data),
    .ep0_in_done(ep0_in_done),
    .ep0_status_done(ep0_status_done),
    .sof(sof),
    .frame_number(frame_number)
  );

  usb_transmitter u_transmitter (
    .clk(clk),
    .rst(rst),
    .send_handshake(send_handshake),
    .send_data(send_data),
    .send_pid(send_pid),
    .send_length(send_length),
    .busy(transmit_busy),
    .read_enable(in_read_enable),
    .read_address(in_read_address),
    .read_data(in_read_data),
    .tx_ready(utmi_tx_ready),
    .tx_data(utmi_tx_data),
    .tx_valid(transmit_valid)
  );

  usb_bus_control u_bus_control (
    .clk(clk),
    .rst(rst),
    .line_state(utmi_line_state),
    .rx_active(receive_active),
    .tx_active(transmit_busy),
    .connect(config_connect),
    .fast_timers(config_fast_timers),
    .op_mode(utmi_op_mode),
    .xcvr_select(utmi_xcvr_select),
    .term_select(utmi_term_select),
    .chirp(chirp),
    .high_speed(high_speed),
    .bus_reset(bus_reset)
  );

  assign in_lookup_endpoint = token_endpoint;

  // Chirp K is TxValid with data 00h while the transmitter is idle.
  // Hold TxValid low in reset and until the PLL locks, because the clocks run
  // for some cycles before the first reset edge, while the flops behind it
  // still hold their power-up values.
  assign utmi_tx_valid = (transmit_valid || chirp) && !rst && pll_lock;

  // Keep the PHY out of suspend because its PLL also clocks the core
  assign utmi_suspend_m = 1'b1;

endmodule
