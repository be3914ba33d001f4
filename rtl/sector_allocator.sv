// Sector ring allocator
module sector_allocator (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  reserve_valid,
  input  logic [1:0]            reserve_class,
  input  logic [4:0]            reserve_count,
  output logic                  reserve_ready,
  output logic [5:0]            reserve_sector,
  input  logic [1:0]            release_valid,
  input  logic [1:0][5:0]       release_sector,
  output logic [5:0]            free_write,
  output logic [5:0]            free_read,
  output logic [5:0]            free_rebuild
);

  import uddevalla_pkg::*;

  logic [5:0] next_write;
  logic [5:0] next_read;
  logic [5:0] next_rebuild;
  logic       reserve_taken;
  logic [4:0] write_sum;
  logic [3:0] read_sum;
  logic [3:0] rebuild_sum;
  logic [1:0] released_write;
  logic [1:0] released_read;
  logic [1:0] released_rebuild;
  logic [5:0] taken_write;
  logic [5:0] taken_read;
  logic [5:0] taken_rebuild;

  // Check the free count of the requested class
  always_comb begin
    case (reserve_class)
      CLASS_WRITE: begin
        reserve_ready = free_write >= 6'(reserve_count);
        reserve_sector = next_write;
      end
      CLASS_READ: begin
        reserve_ready = free_read >= 6'(reserve_count);
        reserve_sector = next_read;
      end
      CLASS_REBUILD: begin
        reserve_ready = free_rebuild >= 6'(reserve_count);
        reserve_sector = next_rebuild;
      end
      default: begin
        reserve_ready = 1'b0;
        reserve_sector = next_write;
      end
    endcase
  end

  assign reserve_taken = reserve_valid & reserve_ready;

  // Advance each ring past the reserved run
  assign write_sum = next_write[4:0] + reserve_count;
  assign read_sum = next_read[3:0] + reserve_count[3:0];
  assign rebuild_sum = next_rebuild[3:0] + reserve_count[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      next_write <= WRITE_FIRST;
      next_read <= READ_FIRST;
      next_rebuild <= REBUILD_FIRST;
    end else if (reserve_taken) begin
      case (reserve_class)
        CLASS_WRITE: begin
          next_write <= {1'b0, write_sum};
        end
        CLASS_READ: begin
          next_read <= {2'b10, read_sum};
        end
        CLASS_REBUILD: begin
          next_rebuild <= {2'b11, rebuild_sum};
        end
        default: begin
        end
      endcase
    end
  end

  // Count releases per class
  always_comb begin
    released_write = '0;
    released_read = '0;
    released_rebuild = '0;
    for (int port = 0; port < 2; port++) begin
      if (release_valid[port]) begin
        case (sector_class(release_sector[port]))
          CLASS_WRITE: released_write = released_write + 2'd1;
          CLASS_READ: released_read = released_read + 2'd1;
          default: released_rebuild = released_rebuild + 2'd1;
        endcase
      end
    end
  end

  assign taken_write = (reserve_taken && reserve_class == CLASS_WRITE) ? 6'(reserve_count) : 6'd0;
  assign taken_read = (reserve_taken && reserve_class == CLASS_READ) ? 6'(reserve_count) : 6'd0;
  assign taken_rebuild = (reserve_taken && reserve_class == CLASS_REBUILD) ? 6'(reserve_count) : 6'd0;

  // Update free counts
  always_ff @(posedge clk) begin
    if (rst) begin
      free_write <= 6'd32;
      free_read <= 6'd16;
      free_rebuild <= 6'd16;
    end else begin
      free_write <= free_write - taken_write + 6'(released_write);
      free_read <= free_read - taken_read + 6'(released_read);
      free_rebuild <= free_rebuild - taken_rebuild + 6'(released_rebuild);
    end
  end

endmodule
