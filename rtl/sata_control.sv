// SATA lane control
module sata_control
  import sata_pkg::*;
#(
  parameter int TIMEOUT_BITS = 31
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       phy_link_up,
  output logic       phy_comreset,
  input  logic       drive_present,
  input  logic       restart,
  input  logic       busy,
  input  logic       passthrough_waiting,
  input  logic       feed_wait,
  input  logic       relink,
  input  logic       completion,
  input  logic [5:0] fail_request,
  input  logic       link_receiving,
  output logic       run,
  output logic       link_enable,
  output logic       abort_all,
  output logic       failed,
  output logic       failure,
  output logic [5:0] fail_cause
);

  typedef enum logic [2:0] {
    STATE_COMRESET = 3'd0,
    STATE_WAIT_LINK = 3'd1,
    STATE_RUN = 3'd2,
    STATE_FAILING = 3'd3,
    STATE_FAILED = 3'd4
  } state_t;

  state_t state;
  logic [5:0] comreset_count;
  logic [TIMEOUT_BITS:0] idle_count;
  logic timeout;
  logic [5:0] cause;

  // Gather the reasons to give up the drive; a pass-through command gets twice the queued command timeout
  assign timeout = passthrough_waiting ? (&idle_count) : (&idle_count[TIMEOUT_BITS-1:0]);

  always_comb begin
    cause = fail_request;
    cause[CAUSE_LINK_LOST] = !phy_link_up;
    cause[CAUSE_ABSENT] = !drive_present;
    cause[CAUSE_TIMEOUT] = timeout;
  end

  assign failure = (state == STATE_RUN) && (cause != 6'b0);

  // Step through reset, link bring-up, operation and failure
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_COMRESET;
      comreset_count <= '0;
      fail_cause <= '0;
    end else begin
      case (state)
        STATE_COMRESET: begin
          comreset_count <= comreset_count + 6'd1;
          if (comreset_count == 6'd63) begin
            state <= STATE_WAIT_LINK;
          end
        end
        STATE_WAIT_LINK: begin
          if (phy_link_up) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (failure) begin
            state <= STATE_FAILING;
            fail_cause <= cause;
          end else if (relink) begin
            state <= STATE_COMRESET;
            comreset_count <= '0;
          end
        end
        STATE_FAILING: begin
          if (!busy) begin
            state <= STATE_FAILED;
          end
        end
        default: begin
          if (restart) begin
            state <= STATE_COMRESET;
            comreset_count <= '0;
            fail_cause <= '0;
          end
        end
      endcase
    end
  end

  // Count cycles without a completion while tags are outstanding or a pass-through command runs
  // The count stops while a write Data FIS waits for the lane feeder, because the feeder
  // serves both lanes and a slow drive on the other lane must not fail this one.
  always_ff @(posedge clk) begin
    if (rst || (state != STATE_RUN) || !(busy || passthrough_waiting) || completion) begin
      idle_count <= '0;
    end else if (!timeout && !feed_wait) begin
      idle_count <= idle_count + 1'b1;
    end
  end

  // Register the lane controls; after a failure the link still answers a frame it is receiving
  always_ff @(posedge clk) begin
    if (rst) begin
      phy_comreset <= 1'b1;
      run <= 1'b0;
      link_enable <= 1'b0;
      abort_all <= 1'b0;
      failed <= 1'b0;
    end else begin
      phy_comreset <= (state == STATE_COMRESET) && (comreset_count != 6'd63);
      run <= (state == STATE_RUN) && !failure && !relink;
      link_enable <= phy_link_up && (((state == STATE_RUN) && !failure && !relink) || (link_enable && link_receiving));
      abort_all <= (state == STATE_FAILING) || failure;
      failed <= (state == STATE_FAILED) && !restart;
    end
  end

endmodule
