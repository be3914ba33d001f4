// Drive power, presence and LEDs
module drive_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [1:0]  reg_write_data,
  output logic [31:0] reg_read_data,
  input  logic [1:0]  drv_present_n,
  input  logic [1:0]  lane_busy,
  input  logic [1:0]  lane_failed,
  output logic [1:0]  drv_pwr_en,
  output logic [1:0]  drv_led_act,
  output logic [1:0]  drv_led_fault,
  output logic [1:0]  drive_present,
  output logic        presence_changed,
  output logic        failure_raised
);

  localparam logic [6:0] ADDRESS_DRIVE_CONTROL = 7'h28;
  localparam logic [6:0] ADDRESS_DRIVE_STATUS = 7'h29;
  localparam logic [6:0] ADDRESS_LED_CONTROL = 7'h2A;

  logic [1:0]  present_sync;
  logic [1:0]  fault_override;
  logic [1:0]  present_changing;
  logic [1:0]  failed_last;
  logic [1:0]  startup_count;
  logic [1:0][15:0] debounce_count;
  logic [1:0][21:0] activity_count;

  // Synchronize presence, active high
  sync_2ff #(
    .WIDTH(2)
  ) u_present_sync (
    .clk(clk),
    .rst(rst),
    .d(~drv_present_n),
    .q(present_sync)
  );

  // Count the synchronizer's first cycles after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      startup_count <= '0;
    end else if (startup_count != 2'd3) begin
      startup_count <= startup_count + 2'd1;
    end
  end

  // Take a presence change after 2^16 stable cycles.
  // The first synchronized value after reset is taken at once, so a drive that
  // was inserted before reset is present before its lane comes up.
  always_ff @(posedge clk) begin
    if (rst) begin
      debounce_count <= '0;
      drive_present <= '0;
      present_changing <= '0;
    end else begin
      for (int drive = 0; drive < 2; drive++) begin
        present_changing[drive] <= 1'b0;
        if (startup_count != 2'd3) begin
          debounce_count[drive] <= '0;
          drive_present[drive] <= present_sync[drive];
        end else if (present_sync[drive] == drive_present[drive]) begin
          debounce_count[drive] <= '0;
        end else if (debounce_count[drive] == 16'hFFFF) begin
          debounce_count[drive] <= '0;
          drive_present[drive] <= present_sync[drive];
          present_changing[drive] <= 1'b1;
        end else begin
          debounce_count[drive] <= debounce_count[drive] + 16'd1;
        end
      end
    end
  end

  assign presence_changed = |present_changing;

  // Write the control words
  always_ff @(posedge clk) begin
    if (rst) begin
      drv_pwr_en <= '0;
      fault_override <= '0;
    end else if (reg_valid && reg_write) begin
      if (reg_address == ADDRESS_DRIVE_CONTROL) begin
        drv_pwr_en <= reg_write_data[1:0];
      end
      if (reg_address == ADDRESS_LED_CONTROL) begin
        fault_override <= reg_write_data[1:0];
      end
    end
  end

  // Read in the cycle after reg_valid
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_read_data <= '0;
    end else if (reg_valid && !reg_write) begin
      case (reg_address)
        ADDRESS_DRIVE_CONTROL: reg_read_data <= {30'd0, drv_pwr_en};
        ADDRESS_DRIVE_STATUS: reg_read_data <= {26'd0, lane_busy, lane_failed, drive_present};
        ADDRESS_LED_CONTROL: reg_read_data <= {30'd0, fault_override};
        default: reg_read_data <= '0;
      endcase
    end else begin
      reg_read_data <= '0;
    end
  end

  // Flag each lane that newly declares its drive failed
  always_ff @(posedge clk) begin
    if (rst) begin
      failed_last <= '0;
      failure_raised <= 1'b0;
    end else begin
      failed_last <= lane_failed;
      failure_raised <= |(lane_failed & ~failed_last);
    end
  end

  // Stretch lane activity for 2^22 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      activity_count <= '0;
    end else begin
      for (int drive = 0; drive < 2; drive++) begin
        if (lane_busy[drive]) begin
          activity_count[drive] <= '1;
        end else if (activity_count[drive] != '0) begin
          activity_count[drive] <= activity_count[drive] - 22'd1;
        end
      end
    end
  end

  // Drive the LEDs
  always_ff @(posedge clk) begin
    if (rst) begin
      drv_led_act <= '0;
      drv_led_fault <= '0;
    end else begin
      for (int drive = 0; drive < 2; drive++) begin
        drv_led_act[drive] <= lane_busy[drive] || activity_count[drive] != '0;
        drv_led_fault[drive] <= lane_failed[drive] || fault_override[drive];
      end
    end
  end

endmodule
