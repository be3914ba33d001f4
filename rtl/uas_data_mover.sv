// Sector copy between packet buffers and the sector buffer
module uas_data_mover (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [1:0]  mode,
  input  logic [5:0]  sector,
  input  logic        out_slot,
  input  logic        in_slot,
  output logic        done,
  output logic        active,
  output logic        out_read_enable,
  output logic [7:0]  out_read_address,
  input  logic [31:0] out_read_data,
  output logic        in_write_enable,
  output logic [7:0]  in_write_address,
  output logic [31:0] in_write_data,
  output logic        req_valid,
  output logic        req_write,
  output logic [11:0] req_address,
  output logic [63:0] req_write_data,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic [63:0] rsp_read_data
);

  localparam logic [1:0] MODE_OUT = 2'd0;
  localparam logic [1:0] MODE_ZERO = 2'd1;
  localparam logic [1:0] MODE_IN = 2'd2;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_READ_LOW,
    STEP_READ_HIGH,
    STEP_CAPTURE_LOW,
    STEP_CAPTURE_HIGH,
    STEP_REQUEST,
    STEP_WAIT,
    STEP_WRITE_LOW,
    STEP_WRITE_HIGH
  } step_t;

  step_t       step;
  logic [1:0]  copy_mode;
  logic [5:0]  copy_sector;
  logic        packet_slot;
  logic [5:0]  word;
  logic [63:0] data;
  logic        last_word;
  logic        read_ahead;

  assign last_word = word == 6'd63;

  // Move one 64-bit word per pass
  // Data-out reads two packet words, then writes the sector; data-in reads the sector, then writes two packet words.
  // Data-out reads the next word's halves while the current word waits at the crossbar. The low half then stays
  // in the buffer's read register through any wait, because the high half is read only once the word is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= STEP_IDLE;
      copy_mode <= MODE_OUT;
      copy_sector <= '0;
      packet_slot <= 1'b0;
      word <= '0;
      data <= '0;
      done <= 1'b0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
    end else begin
      done <= 1'b0;
      case (step)
        STEP_IDLE: begin
          if (start) begin
            copy_mode <= mode;
            copy_sector <= sector;
            packet_slot <= mode == MODE_IN ? in_slot : out_slot;
            word <= '0;
            data <= '0;
            step <= mode == MODE_OUT ? STEP_READ_LOW : STEP_REQUEST;
            req_valid <= mode != MODE_OUT;
            req_write <= mode != MODE_IN;
          end
        end
        STEP_READ_LOW: begin
          step <= STEP_READ_HIGH;
        end
        STEP_READ_HIGH: begin
          step <= STEP_CAPTURE_LOW;
        end
        STEP_CAPTURE_LOW: begin
          data[31:0] <= out_read_data;
          step <= STEP_CAPTURE_HIGH;
        end
        STEP_CAPTURE_HIGH: begin
          data[63:32] <= out_read_data;
          step <= STEP_REQUEST;
          req_valid <= 1'b1;
        end
        STEP_REQUEST: begin
          if (req_ready) begin
            if (copy_mode == MODE_IN) begin
              step <= STEP_WAIT;
              req_valid <= 1'b0;
            end else if (last_word) begin
              done <= 1'b1;
              step <= STEP_IDLE;
              req_valid <= 1'b0;
            end else begin
              word <= word + 6'd1;
              step <= copy_mode == MODE_OUT ? STEP_CAPTURE_LOW : STEP_REQUEST;
              req_valid <= copy_mode != MODE_OUT;
            end
          end
        end
        STEP_WAIT: begin
          if (rsp_valid) begin
            data <= rsp_read_data;
            step <= STEP_WRITE_LOW;
          end
        end
        STEP_WRITE_LOW: begin
          step <= STEP_WRITE_HIGH;
        end
        default: begin
          if (last_word) begin
            done <= 1'b1;
            step <= STEP_IDLE;
          end else begin
            word <= word + 6'd1;
            step <= STEP_REQUEST;
            req_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  assign active = step != STEP_IDLE;

  // Packet buffer ports
  assign read_ahead = copy_mode == MODE_OUT && !last_word &&
                      (step == STEP_CAPTURE_HIGH || (step == STEP_REQUEST && req_ready));
  assign out_read_enable = step == STEP_READ_LOW || step == STEP_READ_HIGH || read_ahead;
  assign out_read_address = read_ahead ? {packet_slot, word + 6'd1, step == STEP_REQUEST}
                                       : {packet_slot, word, step == STEP_READ_HIGH};
  assign in_write_enable = step == STEP_WRITE_LOW || step == STEP_WRITE_HIGH;
  assign in_write_address = {packet_slot, word, step == STEP_WRITE_HIGH};
  assign in_write_data = step == STEP_WRITE_HIGH ? data[63:32] : data[31:0];

  // Sector buffer requests, valid and write held in flops of their own
  assign req_address = {copy_sector, word};
  assign req_write_data = data;

endmodule
