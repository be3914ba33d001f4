// Control endpoint and IU relay
module control_relay (
  input  logic        clk,
  input  logic        rst,

  // Register bus
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  // Control endpoint of the packet bridge
  input  logic        setup_valid,
  input  logic [63:0] setup_data,
  output logic        ep0_stall,
  output logic        ep0_status_ready,
  input  logic        ep0_in_done,
  input  logic        ep0_status_done,
  output logic [4:1]  cfg_stall,
  output logic        toggle_reset,

  // Relay port of the command unit
  input  logic        relay_out_valid,
  input  logic        relay_out_iu,
  input  logic [9:0]  relay_out_length,
  output logic        relay_read_enable,
  output logic [6:0]  relay_read_address,
  input  logic [31:0] relay_read_data,
  output logic        relay_out_release,
  output logic        relay_in_request,
  input  logic        relay_in_grant,
  output logic        relay_in_write_enable,
  output logic [6:0]  relay_in_write_address,
  output logic [31:0] relay_in_write_data,
  output logic        relay_in_commit,
  output logic        relay_in_cancel,
  output logic [3:0]  relay_in_endpoint,
  output logic [9:0]  relay_in_length,
  output logic        relay_answer_valid,
  input  logic        relay_answer_ready,
  output logic [1:0]  relay_answer_kind,
  output logic [7:0]  relay_answer_status,
  output logic [3:0]  relay_answer_sense_key,
  output logic [7:0]  relay_answer_sense_code,
  output logic [7:0]  relay_answer_sense_qualifier,
  input  logic        relay_iu_open,
  output logic        relay_discard,
  input  logic        discard_event,

  // Interrupt causes
  output logic        setup_event,
  output logic        ep0_event,
  output logic        iu_event,
  output logic        busy
);

  localparam logic [6:0] ADDRESS_STATUS = 7'h08;
  localparam logic [6:0] ADDRESS_SETUP_LOW = 7'h09;
  localparam logic [6:0] ADDRESS_SETUP_HIGH = 7'h0A;
  localparam logic [6:0] ADDRESS_OUT_DATA = 7'h0B;
  localparam logic [6:0] ADDRESS_OUT_CONTROL = 7'h0C;
  localparam logic [6:0] ADDRESS_IN_DATA = 7'h0D;
  localparam logic [6:0] ADDRESS_IN_CONTROL = 7'h0E;
  localparam logic [6:0] ADDRESS_EP0_CONTROL = 7'h0F;
  localparam logic [6:0] ADDRESS_ENDPOINT_CONTROL = 7'h10;
  localparam logic [6:0] ADDRESS_ANSWER_STATUS = 7'h11;
  localparam logic [6:0] ADDRESS_ANSWER_CONTROL = 7'h12;

  localparam logic [1:0] KIND_READ_READY = 2'd0;
  localparam logic [1:0] KIND_SENSE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  logic        register_write;
  logic        register_read;
  logic        out_pop;
  logic        out_owned_last;
  logic        out_fetch;
  logic [1:0]  fetch_valid;
  logic [6:0]  out_pointer;
  logic [31:0] out_word;
  logic [6:0]  fetch_pointer;
  logic        fetch_beyond;
  logic [6:0]  in_pointer;
  logic [3:0]  setup_count;
  logic [27:0] answer_word;
  logic [31:0] read_value;

  assign register_write = reg_valid && reg_write;
  assign register_read = reg_valid && !reg_write;
  assign out_pop = register_read && reg_address == ADDRESS_OUT_DATA;

  // Prefetch the next word of the relayed OUT packet
  // A pop must return data in the cycle after the access, so the word is read ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_owned_last <= 1'b0;
      out_fetch <= 1'b0;
      fetch_valid <= '0;
      fetch_pointer <= '0;
      out_pointer <= '0;
      out_word <= '0;
    end else begin
      out_owned_last <= relay_out_valid;
      out_fetch <= 1'b0;
      fetch_valid <= {fetch_valid[0], relay_read_enable};
      if (relay_read_enable) begin
        fetch_pointer <= out_pointer;
      end
      if (relay_out_valid && !out_owned_last) begin
        out_pointer <= '0;
        out_fetch <= 1'b1;
      end else if (out_pop && relay_out_valid) begin
        out_pointer <= out_pointer + 7'd1;
        out_fetch <= 1'b1;
      end
      if (!relay_out_valid) begin
        out_word <= '0;
      end else if (fetch_valid[1]) begin
        out_word <= fetch_beyond ? 32'd0 : relay_read_data;
      end
    end
  end

  // Return zero past the end of the packet
  assign fetch_beyond = {1'b0, fetch_pointer, 2'b00} >= relay_out_length;

  assign relay_read_enable = out_fetch && relay_out_valid;
  assign relay_read_address = out_pointer;

  // Release the relayed OUT packet
  always_ff @(posedge clk) begin
    if (rst) begin
      relay_out_release <= 1'b0;
    end else begin
      relay_out_release <= register_write && reg_address == ADDRESS_OUT_CONTROL && reg_write_data[0] && relay_out_valid;
    end
  end

  // Open, fill and commit an IN packet
  always_ff @(posedge clk) begin
    if (rst) begin
      relay_in_request <= 1'b0;
      relay_in_write_enable <= 1'b0;
      relay_in_write_address <= '0;
      relay_in_write_data <= '0;
      relay_in_commit <= 1'b0;
      relay_in_cancel <= 1'b0;
      relay_in_endpoint <= '0;
      relay_in_length <= '0;
      in_pointer <= '0;
    end else begin
      relay_in_write_enable <= 1'b0;
      relay_in_commit <= 1'b0;
      relay_in_cancel <= 1'b0;
      if (relay_in_grant || discard_event) begin
        relay_in_request <= 1'b0;
      end
      if (register_write && reg_address == ADDRESS_IN_DATA && relay_in_grant) begin
        relay_in_write_enable <= 1'b1;
        relay_in_write_address <= in_pointer;
        relay_in_write_data <= reg_write_data;
        in_pointer <= in_pointer + 7'd1;
      end
      if (register_write && reg_address == ADDRESS_IN_CONTROL) begin
        if (reg_write_data[0] && !relay_in_grant) begin
          relay_in_request <= 1'b1;
          in_pointer <= '0;
        end
        relay_in_commit <= reg_write_data[1] && relay_in_grant;
        relay_in_cancel <= reg_write_data[2] && relay_in_grant;
        relay_in_endpoint <= reg_write_data[7:4];
        relay_in_length <= reg_write_data[25:16];
      end
    end
  end

  // Control endpoint handshakes
  // A new SETUP ends the previous control transfer, so it clears stall and status stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      ep0_stall <= 1'b0;
      ep0_status_ready <= 1'b0;
      setup_count <= '0;
      cfg_stall <= '0;
      toggle_reset <= 1'b0;
    end else begin
      toggle_reset <= register_write && reg_address == ADDRESS_ENDPOINT_CONTROL && reg_write_data[8];
      if (setup_valid) begin
        setup_count <= setup_count + 4'd1;
      end
      if (setup_valid || discard_event) begin
        ep0_stall <= 1'b0;
        ep0_status_ready <= 1'b0;
      end else if (register_write && reg_address == ADDRESS_EP0_CONTROL) begin
        ep0_stall <= reg_write_data[0];
        ep0_status_ready <= reg_write_data[1];
      end else if (ep0_status_done) begin
        ep0_status_ready <= 1'b0;
      end
      if (register_write && reg_address == ADDRESS_ENDPOINT_CONTROL) begin
        cfg_stall <= reg_write_data[4:1];
      end
    end
  end

  // Hold an answer for the command unit
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_word <= '0;
      relay_answer_valid <= 1'b0;
      relay_answer_kind <= KIND_SENSE;
      relay_discard <= 1'b0;
    end else begin
      relay_discard <= register_write && reg_address == ADDRESS_ANSWER_CONTROL && reg_write_data[3];
      if (register_write && reg_address == ADDRESS_ANSWER_STATUS) begin
        answer_word <= {reg_write_data[31:16], reg_write_data[11:0]};
      end
      if (relay_answer_ready || discard_event) begin
        relay_answer_valid <= 1'b0;
      end else if (register_write && reg_address == ADDRESS_ANSWER_CONTROL && !relay_answer_valid && relay_iu_open) begin
        if (reg_write_data[0]) begin
          relay_answer_valid <= 1'b1;
          relay_answer_kind <= KIND_READ_READY;
        end else if (reg_write_data[1]) begin
          relay_answer_valid <= 1'b1;
          relay_answer_kind <= KIND_SENSE;
        end else if (reg_write_data[2]) begin
          relay_answer_valid <= 1'b1;
          relay_answer_kind <= KIND_RESPONSE;
        end
      end
    end
  end

  assign relay_answer_status = answer_word[7:0];
  assign relay_answer_sense_key = answer_word[11:8];
  assign relay_answer_sense_code = answer_word[19:12];
  assign relay_answer_sense_qualifier = answer_word[27:20];

  // Raise interrupt causes
  always_ff @(posedge clk) begin
    if (rst) begin
      setup_event <= 1'b0;
      ep0_event <= 1'b0;
      iu_event <= 1'b0;
    end else begin
      setup_event <= setup_valid;
      ep0_event <= ep0_in_done || ep0_status_done || (relay_out_valid && !out_owned_last && !relay_out_iu);
      iu_event <= relay_out_valid && !out_owned_last && relay_out_iu;
    end
  end

  // Select the register read value
  always_comb begin
    read_value = '0;
    case (reg_address)
      ADDRESS_STATUS: begin
        read_value[0] = relay_out_valid;
        read_value[1] = relay_out_valid && relay_out_iu;
        read_value[2] = relay_iu_open;
        read_value[3] = relay_in_grant;
        read_value[4] = relay_in_request;
        read_value[5] = relay_answer_valid;
        read_value[6] = ep0_stall;
        read_value[7] = ep0_status_ready;
        read_value[11:8] = setup_count;
        // Read the length only while a packet is held: the slot's descriptor
        // belongs to the UTMI side until then, and may change under the read.
        read_value[25:16] = relay_out_valid ? relay_out_length : 10'd0;
      end
      ADDRESS_SETUP_LOW: read_value = setup_data[31:0];
      ADDRESS_SETUP_HIGH: read_value = setup_data[63:32];
      ADDRESS_OUT_DATA: read_value = out_word;
      ADDRESS_OUT_CONTROL: read_value = {25'd0, out_pointer};
      ADDRESS_IN_DATA: read_value = {25'd0, in_pointer};
      ADDRESS_IN_CONTROL: read_value = {6'd0, relay_in_length, 8'd0, relay_in_endpoint, 4'd0};
      ADDRESS_EP0_CONTROL: read_value = {30'd0, ep0_status_ready, ep0_stall};
      ADDRESS_ENDPOINT_CONTROL: read_value = {27'd0, cfg_stall, 1'b0};
      ADDRESS_ANSWER_STATUS: read_value = {answer_word[27:12], 4'd0, answer_word[11:0]};
      ADDRESS_ANSWER_CONTROL: read_value = {31'd0, relay_answer_valid};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_read_data <= '0;
    end else if (register_read) begin
      reg_read_data <= read_value;
    end else begin
      reg_read_data <= '0;
    end
  end

  // Ask for the clock while a fetch, a handshake or an event is under way
  assign busy = out_fetch || fetch_valid != 2'b00 || (relay_out_valid != out_owned_last) || relay_out_release
                || relay_in_request || relay_in_write_enable || relay_in_commit || relay_in_cancel
                || relay_answer_valid || relay_discard || toggle_reset || setup_event || ep0_event || iu_event;

endmodule
