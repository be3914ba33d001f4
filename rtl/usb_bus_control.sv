// USB attach, bus reset and speed detection
module usb_bus_control (
  input  logic       clk,
  input  logic       rst,

  input  logic [1:0] line_state,
  input  logic       rx_active,
  input  logic       tx_active,
  input  logic       connect,
  input  logic       fast_timers,

  output logic [1:0] op_mode,
  output logic [1:0] xcvr_select,
  output logic       term_select,
  output logic       chirp,
  output logic       high_speed,
  output logic       bus_reset
);

  // Durations in ticks of 64 cycles (1.067 us), or of one cycle with fast timers
  localparam logic [11:0] FILTER_TICKS = 12'd4;
  localparam logic [11:0] CHIRP_TICKS = 12'd1500;
  localparam logic [11:0] HOST_WAIT_TICKS = 12'd1500;
  localparam logic [11:0] IDLE_TICKS = 12'd2850;
  localparam logic [11:0] REVERT_TICKS = 12'd125;

  localparam logic [1:0] LINE_SE0 = 2'b00;
  localparam logic [1:0] LINE_J = 2'b01;
  localparam logic [1:0] LINE_K = 2'b10;

  typedef enum logic [3:0] {
    STATE_DETACHED,
    STATE_FULL_SPEED,
    STATE_CHIRP_DEVICE,
    STATE_CHIRP_HOST,
    STATE_RESET_END,
    STATE_HIGH_SPEED,
    STATE_REVERT,
    STATE_SUSPENDED,
    STATE_RESUME
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  line;
  logic [1:0]  line_previous;
  logic [5:0]  prescale;
  logic        tick;
  logic [11:0] timer;
  logic        timer_clear;
  logic [2:0]  filter;
  logic        qualified;
  logic        last_was_k;
  logic [1:0]  pairs;
  logic        pair_done;

  // Register the line state
  always_ff @(posedge clk) begin
    if (rst) begin
      line <= LINE_J;
      line_previous <= LINE_J;
    end else begin
      line <= line_state;
      line_previous <= line;
    end
  end

  // Divide the clock into timer ticks
  assign tick = fast_timers || (prescale == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= 6'd0;
    end else begin
      prescale <= prescale + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || timer_clear) begin
      timer <= 12'd0;
    end else if (tick && (timer != 12'hFFF)) begin
      timer <= timer + 12'd1;
    end
  end

  // Qualify host chirps that stay stable for the filter time
  // Count a tick in the first cycle of a new line state as well, because the
  // state was already stable through that cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      filter <= 3'd0;
    end else if (line != line_previous) begin
      filter <= tick ? 3'd1 : 3'd0;
    end else if (tick && (filter != 3'(FILTER_TICKS))) begin
      filter <= filter + 3'd1;
    end
  end

  // The filter restarts one cycle after a change, so a state is taken only
  // once it has itself been stable
  assign qualified = (filter == 3'(FILTER_TICKS)) && (line == line_previous);

  // Count host K-J pairs
  always_ff @(posedge clk) begin
    if (rst || (state != STATE_CHIRP_HOST)) begin
      last_was_k <= 1'b0;
      pairs <= 2'd0;
    end else if (qualified) begin
      if (line == LINE_K) begin
        last_was_k <= 1'b1;
      end
      if ((line == LINE_J) && last_was_k) begin
        last_was_k <= 1'b0;
        pairs <= pairs + 2'd1;
      end
    end
  end

  assign pair_done = (pairs == 2'd3);

  // Choose the next line state
  always_comb begin
    state_next = state;
    timer_clear = 1'b0;
    case (state)
      STATE_DETACHED: begin
        timer_clear = 1'b1;
        if (connect) begin
          state_next = STATE_FULL_SPEED;
        end
      end
      STATE_FULL_SPEED: begin
        timer_clear = (line != LINE_SE0);
        if (timer >= FILTER_TICKS) begin
          state_next = STATE_CHIRP_DEVICE;
          timer_clear = 1'b1;
        end
      end
      STATE_CHIRP_DEVICE: begin
        if (timer >= CHIRP_TICKS) begin
          state_next = STATE_CHIRP_HOST;
          timer_clear = 1'b1;
        end
      end
      STATE_CHIRP_HOST: begin
        if (pair_done) begin
          state_next = STATE_HIGH_SPEED;
          timer_clear = 1'b1;
        end else if (timer >= HOST_WAIT_TICKS) begin
          state_next = STATE_RESET_END;
          timer_clear = 1'b1;
        end
      end
      STATE_RESET_END: begin
        timer_clear = 1'b1;
        if (line != LINE_SE0) begin
          state_next = STATE_FULL_SPEED;
        end
      end
      STATE_HIGH_SPEED: begin
        timer_clear = rx_active || tx_active || (line != LINE_SE0);
        if (timer >= IDLE_TICKS) begin
          state_next = STATE_REVERT;
          timer_clear = 1'b1;
        end
      end
      STATE_REVERT: begin
        if (timer >= REVERT_TICKS) begin
          timer_clear = 1'b1;
          if (line == LINE_SE0) begin
            state_next = STATE_CHIRP_DEVICE;
          end else begin
            state_next = STATE_SUSPENDED;
          end
        end
      end
      STATE_SUSPENDED: begin
        timer_clear = (line != LINE_SE0);
        if (timer >= FILTER_TICKS) begin
          state_next = STATE_CHIRP_DEVICE;
          timer_clear = 1'b1;
        end else if (line == LINE_K) begin
          state_next = STATE_RESUME;
        end
      end
      STATE_RESUME: begin
        timer_clear = 1'b1;
        if (line == LINE_SE0) begin
          state_next = high_speed ? STATE_HIGH_SPEED : STATE_FULL_SPEED;
        end
      end
      default: begin
        state_next = STATE_DETACHED;
        timer_clear = 1'b1;
      end
    endcase
    if (!connect) begin
      state_next = STATE_DETACHED;
      timer_clear = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_DETACHED;
    end else begin
      state <= state_next;
    end
  end

  // Keep the negotiated speed until the next reset
  always_ff @(posedge clk) begin
    if (rst) begin
      high_speed <= 1'b0;
    end else if ((state == STATE_CHIRP_HOST) && pair_done) begin
      high_speed <= 1'b1;
    end else if ((state_next == STATE_CHIRP_DEVICE) || (state_next == STATE_DETACHED) || (state_next == STATE_RESET_END)) begin
      high_speed <= 1'b0;
    end
  end

  // Drive the transceiver controls from the state
  always_ff @(posedge clk) begin
    if (rst) begin
      op_mode <= 2'b01;
      xcvr_select <= 2'b01;
      term_select <= 1'b0;
      chirp <= 1'b0;
      bus_reset <= 1'b0;
    end else begin
      chirp <= (state_next == STATE_CHIRP_DEVICE);
      bus_reset <= (state_next == STATE_CHIRP_DEVICE) || (state_next == STATE_CHIRP_HOST);
      case (state_next)
        STATE_DETACHED: begin
          op_mode <= 2'b01;
          xcvr_select <= 2'b01;
          term_select <= 1'b0;
        end
        STATE_CHIRP_DEVICE, STATE_CHIRP_HOST: begin
          op_mode <= 2'b10;
          xcvr_select <= 2'b00;
          term_select <= 1'b1;
        end
        STATE_HIGH_SPEED: begin
          op_mode <= 2'b00;
          xcvr_select <= 2'b00;
          term_select <= 1'b0;
        end
        default: begin
          op_mode <= 2'b00;
          xcvr_select <= 2'b01;
          term_select <= 1'b1;
        end
      endcase
    end
  end

endmodule
