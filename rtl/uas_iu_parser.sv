// UAS information unit parser
module uas_iu_parser (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        slot,
  input  logic [9:0]  length,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        done,
  output logic        hardware,
  output logic        write,
  output logic        zero_length,
  output logic [15:0] tag,
  output logic        lun,
  output logic [47:0] lba,
  output logic [15:0] blocks
);

  localparam logic [7:0] IU_COMMAND = 8'h01;
  localparam logic [7:0] OPCODE_READ_10 = 8'h28;
  localparam logic [7:0] OPCODE_WRITE_10 = 8'h2A;
  localparam logic [7:0] OPCODE_READ_16 = 8'h88;
  localparam logic [7:0] OPCODE_WRITE_16 = 8'h8A;

  logic       reading;
  logic [2:0] read_word;
  logic       read_slot;
  logic [1:0] data_valid;
  logic [2:0] data_word_1;
  logic [2:0] data_word_2;
  logic       last_word;
  logic       command_iu;
  logic       long_enough;
  logic       short_cdb;
  logic       long_cdb;
  logic       high_bytes_clear;

  // Issue eight word reads from the head slot
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_word <= '0;
      read_slot <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      read_word <= '0;
      read_slot <= slot;
    end else if (reading) begin
      read_word <= read_word + 3'd1;
      if (read_word == 3'd7) begin
        reading <= 1'b0;
      end
    end
  end

  assign read_enable = reading;
  assign read_address = {read_slot, 4'd0, read_word};

  // Follow the two-cycle read latency
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= '0;
      data_word_1 <= '0;
      data_word_2 <= '0;
    end else begin
      data_valid <= {data_valid[0], reading};
      data_word_1 <= read_word;
      data_word_2 <= data_word_1;
    end
  end

  assign last_word = data_valid[1] && data_word_2 == 3'd7;

  // Check the packet length once per IU
  always_ff @(posedge clk) begin
    if (rst) begin
      long_enough <= 1'b0;
    end else if (start) begin
      long_enough <= length >= 10'd32;
    end
  end

  // Capture header and CDB fields by word
  // Bytes are little-endian in each word, while CDB fields are big-endian.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_iu <= 1'b0;
      tag <= '0;
      lun <= 1'b0;
      short_cdb <= 1'b0;
      long_cdb <= 1'b0;
      write <= 1'b0;
      high_bytes_clear <= 1'b0;
      lba <= '0;
      blocks <= '0;
    end else if (data_valid[1]) begin
      case (data_word_2)
        3'd0: begin
          command_iu <= read_data[7:0] == IU_COMMAND;
          tag <= {read_data[23:16], read_data[31:24]};
        end
        3'd2: begin
          lun <= read_data[8];
        end
        3'd4: begin
          short_cdb <= read_data[7:0] == OPCODE_READ_10 || read_data[7:0] == OPCODE_WRITE_10;
          long_cdb <= read_data[7:0] == OPCODE_READ_16 || read_data[7:0] == OPCODE_WRITE_16;
          write <= read_data[1];
          high_bytes_clear <= read_data[31:16] == 16'd0;
          lba[47:32] <= '0;
          lba[31:16] <= {read_data[23:16], read_data[31:24]};
        end
        3'd5: begin
          if (long_cdb) begin
            lba[47:16] <= {read_data[7:0], read_data[15:8], read_data[23:16], read_data[31:24]};
          end else begin
            lba[15:0] <= {read_data[7:0], read_data[15:8]};
            blocks[15:8] <= read_data[31:24];
          end
        end
        3'd6: begin
          if (long_cdb) begin
            lba[15:0] <= {read_data[7:0], read_data[15:8]};
            high_bytes_clear <= high_bytes_clear && read_data[31:16] == 16'd0;
          end else begin
            blocks[7:0] <= read_data[7:0];
          end
        end
        3'd7: begin
          if (long_cdb) begin
            blocks <= {read_data[7:0], read_data[15:8]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Report one cycle after the last word
  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= last_word;
    end
  end

  // Only the four block commands with 48-bit reach and 16-bit length stay in hardware
  assign hardware = command_iu && long_enough && (short_cdb || (long_cdb && high_bytes_clear));
  assign zero_length = blocks == 16'd0;

endmodule
