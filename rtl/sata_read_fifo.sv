// SATA read data FIFO
module sata_read_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic        push_valid,
  input  logic [11:0] push_address,
  input  logic [63:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_address,
  output logic [63:0] head_data,
  output logic [1:0]  count,
  output logic        overflow
);

  localparam int DEPTH = 2;

  logic [75:0] entry [DEPTH];
  logic [1:0] slot;
  logic push;
  logic [1:0] count_next;

  // Keep the head in entry 0 so the buffer port is driven from flops
  assign push = push_valid && ((count != 2'(DEPTH)) || pop);
  assign slot = count - {1'b0, pop};
  assign overflow = push_valid && !push;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && (slot == 2'(i))) begin
          entry[i] <= {push_address, push_data};
        end else if (pop && (i < DEPTH - 1)) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end
    end
  end

  // Keep head_valid in a flop of its own, because it drives the crossbar across the die
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
      head_valid <= 1'b0;
    end else begin
      count <= count_next;
      head_valid <= count_next != 2'd0;
    end
  end

  assign head_address = entry[0][75:64];
  assign head_data = entry[0][63:0];

endmodule
