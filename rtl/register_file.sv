// Register file and register bus
module register_file #(
  parameter int UNITS = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  core_rst,
  input  logic                  host_valid,
  input  logic                  host_write,
  input  logic [6:0]            host_address,
  input  logic [31:0]           host_write_data,
  output logic                  host_done,
  output logic [31:0]           host_read_data,
  output logic                  reg_valid,
  output logic                  reg_write,
  output logic [6:0]            reg_address,
  output logic [31:0]           reg_write_data,
  input  logic [UNITS-1:0][31:0] unit_read_data,
  input  logic                  core_soft_active,
  input  logic                  utmi_soft_pending,
  input  logic                  utmi_in_reset,
  input  logic                  high_speed,
  input  logic [1:0]            link_up,
  input  logic [1:0]            drive_present,
  input  logic [10:0]           frame_number,
  input  logic [7:0]            irq_source,
  output logic                  cfg_jbod,
  output logic                  cfg_connect,
  output logic                  cfg_configured,
  output logic                  cfg_fast_timers,
  output logic [6:0]            cfg_address,
  output logic                  core_soft_reset,
  output logic                  utmi_soft_reset,
  output logic                  spi_irq_n
);

  import uddevalla_pkg::*;

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDRESS_USB_ADDRESS = 7'h05;
  localparam logic [6:0] ADDRESS_FRAME = 7'h06;
  localparam logic [6:0] ADDRESS_SCRATCH = 7'h07;

  logic        system_word;
  logic        blocked;
  logic        blocked_last;
  logic        read_stage;
  logic        local_write;
  logic [31:0] local_read_data;
  logic [31:0] read_data_any;
  logic [7:0]  irq_status;
  logic [7:0]  irq_enable;
  logic [7:0]  irq_source_last;
  logic [7:0]  irq_event;
  logic [31:0] scratch;
  logic [31:0] control_word;
  logic [31:0] status_word;

  // Keep own words and drive control reachable during a datapath reset
  assign system_word = host_address[6:3] == 4'h0 || host_address[6:2] == 5'b01010;
  assign blocked = core_rst && !system_word;

  // Issue the access on the register bus
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= '0;
      reg_write_data <= '0;
      blocked_last <= 1'b0;
    end else begin
      reg_valid <= host_valid && !blocked;
      blocked_last <= host_valid && blocked;
      if (host_valid) begin
        reg_write <= host_write;
        reg_address <= host_address;
        reg_write_data <= host_write_data;
      end
    end
  end

  assign local_write = reg_valid && reg_write && reg_address[6:3] == 4'h0;

  // Detect rising edges of interrupt causes
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_source_last <= '0;
    end else begin
      irq_source_last <= irq_source;
    end
  end

  assign irq_event = irq_source & ~irq_source_last;

  // Update interrupt status; a cause raised with a clear stays set
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
    end else if (local_write && reg_address == ADDRESS_IRQ_STATUS) begin
      irq_status <= (irq_status & ~reg_write_data[7:0]) | irq_event;
    end else begin
      irq_status <= irq_status | irq_event;
    end
  end

  // Write the control words
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_jbod <= 1'b0;
      cfg_connect <= 1'b0;
      cfg_configured <= 1'b0;
      cfg_fast_timers <= 1'b0;
      cfg_address <= '0;
      irq_enable <= '0;
      scratch <= '0;
    end else begin
      if (local_write && reg_address == ADDRESS_CONTROL) begin
        cfg_jbod <= reg_write_data[0];
        cfg_connect <= reg_write_data[1];
        cfg_configured <= reg_write_data[2];
        cfg_fast_timers <= reg_write_data[3];
      end else if (core_rst) begin
        cfg_configured <= 1'b0;
      end
      if (local_write && reg_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable <= reg_write_data[7:0];
      end
      if (local_write && reg_address == ADDRESS_USB_ADDRESS) begin
        cfg_address <= reg_write_data[6:0];
      end
      if (local_write && reg_address == ADDRESS_SCRATCH) begin
        scratch <= reg_write_data;
      end
    end
  end

  // Pulse the soft resets
  always_ff @(posedge clk) begin
    if (rst) begin
      core_soft_reset <= 1'b0;
      utmi_soft_reset <= 1'b0;
    end else begin
      core_soft_reset <= local_write && reg_address == ADDRESS_CONTROL && reg_write_data[8];
      utmi_soft_reset <= local_write && reg_address == ADDRESS_CONTROL && reg_write_data[9];
    end
  end

  // Assemble the readable words
  assign control_word = {22'd0, utmi_soft_pending, core_soft_active, 4'd0, cfg_fast_timers, cfg_configured, cfg_connect, cfg_jbod};
  assign status_word = {24'd0, drive_present, link_up, 1'b0, high_speed, utmi_in_reset, core_rst};

  // Read own words in the cycle after reg_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      local_read_data <= '0;
    end else if (reg_valid && !reg_write && reg_address[6:3] == 4'h0) begin
      case (reg_address[2:0])
        ADDRESS_ID[2:0]: local_read_data <= CHIP_ID;
        ADDRESS_CONTROL[2:0]: local_read_data <= control_word;
        ADDRESS_STATUS[2:0]: local_read_data <= status_word;
        ADDRESS_IRQ_STATUS[2:0]: local_read_data <= {24'd0, irq_status};
        ADDRESS_IRQ_ENABLE[2:0]: local_read_data <= {24'd0, irq_enable};
        ADDRESS_USB_ADDRESS[2:0]: local_read_data <= {25'd0, cfg_address};
        ADDRESS_FRAME[2:0]: local_read_data <= {21'd0, frame_number};
        default: local_read_data <= scratch;
      endcase
    end else begin
      local_read_data <= '0;
    end
  end

  // Combine the read data of every unit
  always_comb begin
    read_data_any = local_read_data;
    for (int unit = 0; unit < UNITS; unit++) begin
      read_data_any = read_data_any | unit_read_data[unit];
    end
  end

  // Return the result to the SPI target
  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= 1'b0;
      host_done <= 1'b0;
      host_read_data <= '0;
    end else begin
      read_stage <= reg_valid;
      host_done <= read_stage || blocked_last;
      if (blocked_last) begin
        host_read_data <= REGISTER_ERROR;
      end else if (read_stage) begin
        host_read_data <= read_data_any;
      end
    end
  end

  // Request an interrupt while an enabled cause is pending
  always_ff @(posedge clk) begin
    if (rst) begin
      spi_irq_n <= 1'b1;
    end else begin
      spi_irq_n <= (irq_status & irq_enable) == '0;
    end
  end

endmodule
