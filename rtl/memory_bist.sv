// March test of every SRAM
module memory_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        bist_mode,
  output logic        irq_done,
  output logic [10:0] bist_select,
  output logic        bist_port_b,
  output logic [10:0] bist_write,
  output logic [10:0] bist_read,
  output logic [10:0][8:0] bist_address,
  output logic [10:0] bist_write_value,
  output logic [10:0] bist_expect_value,
  output logic        bist_compare,
  output logic        bist_clear,
  input  logic [10:0] bist_error
);

  localparam logic [6:0] ADDRESS_CONTROL = 7'h30;
  localparam logic [6:0] ADDRESS_STATUS = 7'h31;
  localparam logic [6:0] ADDRESS_FIRST_FAIL = 7'h32;

  localparam logic [3:0] LAST_MEMORY = 4'd10;
  localparam logic [3:0] TAG_CONTEXT = 4'd8;
  localparam logic [3:0] FIRST_PACKET_BUFFER = 4'd9;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    SELECT,
    MARCH,
    DRAIN,
    DESELECT
  } state_t;

  state_t      state;
  logic [4:0]  wait_count;
  logic [3:0]  memory;
  logic        port_b;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        phase;
  logic        done;
  logic [8:0]  last_address;
  logic        element_down;
  logic        element_reads;
  logic        element_writes;
  logic        read_value;
  logic        write_value;
  logic        operation_read;
  logic        operation_write;
  logic        operation_last;
  logic        address_last;
  logic        compare_pending;
  logic        compare_value;
  logic [10:0] error_seen;
  logic [2:0][8:0] address_history;
  logic [3:0][3:0] memory_history;
  logic [3:0]      port_history;
  logic [3:0][2:0] element_history;
  logic        fail_valid;
  logic [8:0]  fail_address;
  logic [3:0]  fail_memory;
  logic        fail_port_b;
  logic [2:0]  fail_element;
  logic        control_write;
  logic        start;
  logic [29:0] unused_write_data;

  assign control_write = reg_valid & reg_write & (reg_address == ADDRESS_CONTROL);
  assign unused_write_data = reg_write_data[31:2];
  assign start = control_write & reg_write_data[0] & reg_write_data[1] & (state == IDLE);

  // Hold the test mode for the clock muxes
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_mode <= 1'b0;
    end else if (control_write) begin
      bist_mode <= reg_write_data[1];
    end
  end

  // Size of the memory under test
  always_comb begin
    if (memory == TAG_CONTEXT) begin
      last_address = 9'd63;
    end else if (memory >= FIRST_PACKET_BUFFER) begin
      last_address = 9'd255;
    end else begin
      last_address = 9'd511;
    end
  end

  // Decode the March C- element
  always_comb begin
    element_down = (element == 3'd3) | (element == 3'd4);
    element_reads = (element != 3'd0);
    element_writes = (element != LAST_ELEMENT);
    read_value = (element == 3'd2) | (element == 3'd4);
    write_value = (element == 3'd1) | (element == 3'd3);
  end

  assign operation_read = element_reads & ~phase;
  assign operation_write = element_writes & (phase | ~element_reads);
  assign operation_last = ~element_reads | ~element_writes | phase;
  assign address_last = element_down ? (address == 9'd0) : (address == last_address);

  // Step through memories, ports, elements and addresses
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= '0;
      memory <= '0;
      port_b <= 1'b0;
      element <= '0;
      address <= '0;
      phase <= 1'b0;
      done <= 1'b0;
      irq_done <= 1'b0;
    end else begin
      irq_done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETTLE;
            wait_count <= '1;
            memory <= '0;
            port_b <= 1'b0;
            done <= 1'b0;
          end
        end
        SETTLE, SELECT, DRAIN, DESELECT: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == '0) begin
            case (state)
              SETTLE: begin
                state <= SELECT;
                wait_count <= 5'd2;
              end
              SELECT: begin
                state <= MARCH;
                element <= '0;
                address <= '0;
                phase <= 1'b0;
              end
              DRAIN: begin
                state <= DESELECT;
                wait_count <= 5'd2;
              end
              default: begin
                if (memory >= FIRST_PACKET_BUFFER && !port_b) begin
                  state <= SELECT;
                  port_b <= 1'b1;
                  wait_count <= 5'd2;
                end else if (memory == LAST_MEMORY) begin
                  state <= IDLE;
                  done <= 1'b1;
                  irq_done <= 1'b1;
                end else begin
                  state <= SELECT;
                  memory <= memory + 4'd1;
                  port_b <= 1'b0;
                  wait_count <= 5'd2;
                end
              end
            endcase
          end
        end
        MARCH: begin
          phase <= ~operation_last;
          if (operation_last) begin
            if (address_last) begin
              if (element == LAST_ELEMENT) begin
                state <= DRAIN;
                wait_count <= 5'd4;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
              end
            end else if (element_down) begin
              address <= address - 9'd1;
            end else begin
              address <= address + 9'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (control_write && !reg_write_data[1]) begin
        state <= IDLE;
      end
    end
  end

  // Drive the memory pins
  // Each memory gets its own copy of the pin values and the expected value,
  // because one flop cannot reach all eleven within a cycle. The copies are
  // equal, and the sequencer reads those of memory 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_select <= '0;
      bist_port_b <= 1'b0;
      bist_write <= '0;
      bist_read <= '0;
      bist_address <= '0;
      bist_write_value <= '0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= start;
      bist_select <= '0;
      if (state == SELECT || state == MARCH || state == DRAIN) begin
        bist_select[memory] <= 1'b1;
      end
      bist_port_b <= port_b;
      bist_write <= {11{(state == MARCH) & operation_write}};
      bist_read <= {11{(state == MARCH) & operation_read}};
      bist_address <= {11{address}};
      bist_write_value <= {11{write_value}};
    end
  end

  // Compare two cycles after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_pending <= 1'b0;
      compare_value <= 1'b0;
      bist_compare <= 1'b0;
      bist_expect_value <= '0;
    end else begin
      compare_pending <= bist_read[0];
      compare_value <= read_value;
      bist_compare <= compare_pending;
      bist_expect_value <= {11{compare_value}};
    end
  end

  // Record the first failing read
  // A flag rises three cycles after its read is on the pins, and the sequencer state runs one cycle ahead of the pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      error_seen <= '0;
      address_history <= '0;
      memory_history <= '0;
      port_history <= '0;
      element_history <= '0;
      fail_valid <= 1'b0;
      fail_address <= '0;
      fail_memory <= '0;
      fail_port_b <= 1'b0;
      fail_element <= '0;
    end else begin
      error_seen <= bist_error;
      address_history <= {address_history[1:0], bist_address[0]};
      memory_history <= {memory_history[2:0], memory};
      port_history <= {port_history[2:0], port_b};
      element_history <= {element_history[2:0], element};
      if (start) begin
        fail_valid <= 1'b0;
      end else if (!fail_valid && (bist_error & ~error_seen) != '0) begin
        fail_valid <= 1'b1;
        fail_address <= address_history[2];
        fail_memory <= memory_history[3];
        fail_port_b <= port_history[3];
        fail_element <= element_history[3];
      end
    end
  end

  // Return register reads
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_read_data <= '0;
    end else begin
      reg_read_data <= '0;
      if (reg_valid && !reg_write) begin
        case (reg_address)
          ADDRESS_CONTROL: begin
            reg_read_data <= {30'd0, bist_mode, 1'b0};
          end
          ADDRESS_STATUS: begin
            reg_read_data <= {5'd0, error_seen, 3'd0, port_b, memory, 5'd0, (error_seen != '0), (state != IDLE), done};
          end
          ADDRESS_FIRST_FAIL: begin
            reg_read_data <= {fail_valid, 4'd0, fail_element, 3'd0, fail_port_b, fail_memory, 7'd0, fail_address};
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
