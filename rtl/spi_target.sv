// SPI register port target
module spi_target (
  input  logic        clk,
  input  logic        rst,
  input  logic        pll_lock,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        test_mode,
  output logic        spi_miso,
  output logic        host_valid,
  output logic        host_write,
  output logic [6:0]  host_address,
  output logic [31:0] host_write_data,
  input  logic        host_done,
  input  logic [31:0] host_read_data
);

  import uddevalla_pkg::*;

  logic        frame_clear;
  logic        request_clear;
  logic        read_clear;
  logic        read_requested;
  logic [5:0]  bit_count;
  logic [6:0]  command_shift;
  logic [31:0] miso_shift;
  logic        request_toggle;
  logic        request_write;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_sck;
  logic        request_core;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic        acknowledge_pending;
  logic [31:0] read_hold;

  // spi_sck stops while spi_cs_n is high, so the frame state is cleared
  // asynchronously there; test_mode blocks the clear to keep scan control.
  assign frame_clear = spi_cs_n & ~test_mode;

  // Count bits of the frame
  always_ff @(posedge spi_sck or posedge frame_clear) begin
    if (frame_clear) begin
      bit_count <= '0;
    end else if (bit_count != 6'd63) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // Shift in the command byte
  always_ff @(posedge spi_sck or posedge frame_clear) begin
    if (frame_clear) begin
      command_shift <= '0;
    end else if (bit_count < 6'd7) begin
      command_shift <= {command_shift[5:0], spi_mosi};
    end
  end

  // Latch the request at the end of the command byte
  always_ff @(posedge spi_sck) begin
    if (bit_count == 6'd7) begin
      request_address <= {command_shift[5:0], spi_mosi};
      request_write <= ~command_shift[6];
    end
  end

  // Shift in write data
  always_ff @(posedge spi_sck) begin
    if (request_write && bit_count >= 6'd8 && bit_count <= 6'd39) begin
      request_data <= {request_data[30:0], spi_mosi};
    end
  end

  // Clear the request toggle only while the core side is in reset, where the
  // core takes the synchronized value as seen; the frame clear never reaches it,
  // so the core side sees each change once. A low PLL lock also clears it,
  // because the core reset needs core clock edges that do not come before lock.
  assign request_clear = (rst | ~pll_lock) & ~test_mode;

  // Toggle the request after the address of a read or the last bit of a write
  always_ff @(posedge spi_sck or posedge request_clear) begin
    if (request_clear) begin
      request_toggle <= 1'b0;
    end else if (bit_count == 6'd7 && command_shift[6]) begin
      request_toggle <= ~request_toggle;
    end else if (bit_count == 6'd39 && request_write) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Mark a read passed to the core in this frame.
  // A core held in reset (or without a clock) leaves the toggle still, so a
  // matching acknowledge alone would send stale read data.
  assign read_clear = (spi_cs_n | rst | ~pll_lock) & ~test_mode;

  always_ff @(posedge spi_sck or posedge read_clear) begin
    if (read_clear) begin
      read_requested <= 1'b0;
    end else if (bit_count == 6'd7 && command_shift[6]) begin
      read_requested <= 1'b1;
    end
  end

  // Synchronize the acknowledge into spi_sck
  sync_2ff u_acknowledge_sync (
    .clk(spi_sck),
    .rst(1'b0),
    .d(acknowledge_toggle),
    .q(acknowledge_sck)
  );

  // Load read data at the end of the turnaround byte.
  // read_hold is stable once the acknowledge matches this frame's request;
  // otherwise the core did not answer and the error value is sent.
  // The shift register is not cleared by spi_cs_n, so no path runs from
  // spi_cs_n to spi_miso; its stale bits show only during the command byte.
  always_ff @(posedge spi_sck) begin
    if (bit_count < 6'd15) begin
      miso_shift <= '0;
    end else if (bit_count == 6'd15 && !request_write) begin
      if (read_requested && acknowledge_sck == request_toggle) begin
        miso_shift <= read_hold;
      end else begin
        miso_shift <= REGISTER_ERROR;
      end
    end else begin
      miso_shift <= {miso_shift[30:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[31];

  // Synchronize the request into clk_core
  sync_2ff u_request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request_toggle),
    .q(request_core)
  );

  // Start an access on each request change.
  // In reset the request is taken as seen and acknowledged with the error value.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen <= request_core;
      host_valid <= 1'b0;
      host_write <= 1'b0;
      host_address <= '0;
      host_write_data <= '0;
    end else if (request_core != request_seen) begin
      request_seen <= request_core;
      host_valid <= 1'b1;
      host_write <= request_write;
      host_address <= request_address;
      host_write_data <= request_data;
    end else begin
      host_valid <= 1'b0;
    end
  end

  // Hold read data for the spi_sck side
  always_ff @(posedge clk) begin
    if (rst) begin
      read_hold <= REGISTER_ERROR;
    end else if (host_done && !host_write) begin
      read_hold <= host_read_data;
    end
  end

  // Acknowledge one cycle after the data is held
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_pending <= 1'b0;
      acknowledge_toggle <= request_core;
    end else begin
      acknowledge_pending <= host_done;
      if (acknowledge_pending) begin
        acknowledge_toggle <= request_seen;
      end
    end
  end

endmodule
