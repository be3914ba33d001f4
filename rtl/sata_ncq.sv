// SATA native command queue state
module sata_ncq (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue_valid,
  input  logic        issue_write,
  input  logic [4:0]  issue_tag,
  input  logic [5:0]  issue_sector,
  input  logic [4:0]  request_tag,
  output logic        request_tag_free,
  input  logic [4:0]  lookup_tag,
  output logic        lookup_outstanding,
  output logic        lookup_write,
  output logic [5:0]  lookup_sector,
  input  logic        complete_valid,
  input  logic [31:0] complete_mask,
  input  logic        abort_all,
  input  logic        drain_done,
  output logic        done_valid,
  input  logic        done_ready,
  output logic [4:0]  done_tag,
  output logic        done_error,
  output logic        completion,
  output logic [31:0] outstanding,
  output logic [5:0]  outstanding_count,
  output logic        busy
);

  logic [31:0] write_tag;
  logic [4:0] first_sector [32];
  logic [31:0] finished;
  logic [4:0] pick;
  logic pick_valid;
  logic load;

  // Find the lowest finished tag
  always_comb begin
    pick = 5'd0;
    pick_valid = 1'b0;
    for (int t = 31; t >= 0; t--) begin
      if (finished[t]) begin
        pick = 5'(t);
        pick_valid = 1'b1;
      end
    end
  end

  // Move one finished tag a cycle into the completion slot
  assign load = pick_valid && drain_done && (!done_valid || done_ready);

  // Record issued tags; reads use sectors 32 to 63, so bit 5 is not kept
  always_ff @(posedge clk) begin
    if (rst) begin
      write_tag <= '0;
      for (int t = 0; t < 32; t++) begin
        first_sector[t] <= '0;
      end
    end else if (issue_valid) begin
      write_tag[issue_tag] <= issue_write;
      first_sector[issue_tag] <= issue_sector[4:0];
    end
  end

  // Track outstanding and finished tags
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      finished <= '0;
      outstanding_count <= '0;
    end else begin
      for (int t = 0; t < 32; t++) begin
        if (load && (pick == 5'(t))) begin
          outstanding[t] <= 1'b0;
          finished[t] <= 1'b0;
        end else if (issue_valid && (issue_tag == 5'(t))) begin
          outstanding[t] <= 1'b1;
        end else if (abort_all && outstanding[t]) begin
          finished[t] <= 1'b1;
        end else if (complete_valid && complete_mask[t] && outstanding[t]) begin
          finished[t] <= 1'b1;
        end
      end
      if (issue_valid && !load) begin
        outstanding_count <= outstanding_count + 6'd1;
      end else if (load && !issue_valid) begin
        outstanding_count <= outstanding_count - 6'd1;
      end
    end
  end

  // Check that every read lands in the read or rebuild ring
  assert property (@(posedge clk) disable iff (rst) (issue_valid && !issue_write) |-> issue_sector[5]);

  // Hand completions out in order of tag number
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      done_tag <= '0;
      done_error <= 1'b0;
      completion <= 1'b0;
    end else begin
      completion <= load;
      if (load) begin
        done_valid <= 1'b1;
        done_tag <= pick;
        done_error <= abort_all;
      end else if (done_ready) begin
        done_valid <= 1'b0;
      end
    end
  end

  assign request_tag_free = !outstanding[request_tag] && !(done_valid && (done_tag == request_tag));
  assign lookup_outstanding = outstanding[lookup_tag];
  assign lookup_write = write_tag[lookup_tag];
  assign lookup_sector = {1'b1, first_sector[lookup_tag]};
  assign busy = (|outstanding) || done_valid;

endmodule
