// UAS status pipe IU builder
module uas_iu_builder (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        slot,
  input  logic [1:0]  kind,
  input  logic [15:0] tag,
  input  logic [7:0]  status,
  input  logic [3:0]  sense_key,
  input  logic [7:0]  sense_code,
  input  logic [7:0]  sense_qualifier,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        commit,
  output logic [9:0]  commit_length,
  output logic        done
);

  localparam logic [1:0] KIND_READ_READY = 2'd0;
  localparam logic [1:0] KIND_WRITE_READY = 2'd1;
  localparam logic [1:0] KIND_SENSE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [7:0] STATUS_CHECK_CONDITION = 8'h02;
  localparam logic [7:0] SENSE_LENGTH = 8'd18;

  logic       writing;
  logic       write_slot;
  logic [3:0] word;
  logic [3:0] last_word;
  logic       with_sense;
  logic [7:0] iu_id;

  // Size the IU from its kind
  assign with_sense = kind == KIND_SENSE && status == STATUS_CHECK_CONDITION;

  always_comb begin
    case (kind)
      KIND_READ_READY: begin
        iu_id = 8'h06;
        last_word = 4'd0;
        commit_length = 10'd4;
      end
      KIND_WRITE_READY: begin
        iu_id = 8'h07;
        last_word = 4'd0;
        commit_length = 10'd4;
      end
      KIND_SENSE: begin
        iu_id = 8'h03;
        last_word = with_sense ? 4'd8 : 4'd3;
        commit_length = with_sense ? 10'd34 : 10'd16;
      end
      default: begin
        iu_id = 8'h04;
        last_word = 4'd1;
        commit_length = 10'd8;
      end
    endcase
  end

  // Step through the words of the IU
  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      write_slot <= 1'b0;
      word <= '0;
      commit <= 1'b0;
    end else begin
      commit <= writing && word == last_word;
      if (start) begin
        writing <= 1'b1;
        write_slot <= slot;
        word <= '0;
      end else if (writing) begin
        word <= word + 4'd1;
        if (word == last_word) begin
          writing <= 1'b0;
        end
      end
    end
  end

  assign done = commit;
  assign write_enable = writing;
  assign write_address = {write_slot, 3'd0, word};

  // Lay out each word little-endian
  // The response code shares the status field, and fixed-format sense starts at word 4.
  always_comb begin
    write_data = '0;
    case (word)
      4'd0: write_data = {tag[7:0], tag[15:8], 8'h00, iu_id};
      4'd1: begin
        if (kind == KIND_RESPONSE) begin
          write_data = {status, 24'd0};
        end else begin
          write_data = {8'h00, status, 16'd0};
        end
      end
      4'd3: write_data = with_sense ? {SENSE_LENGTH, 24'd0} : 32'd0;
      4'd4: write_data = {8'h00, 4'h0, sense_key, 8'h00, 8'h70};
      4'd5: write_data = {8'h0A, 24'd0};
      4'd7: write_data = {16'd0, sense_qualifier, sense_code};
      default: write_data = '0;
    endcase
  end

endmodule
