// Behavioural dual-lane SATA PHY
module sata_phy (
  inout wire sata0_txp,
  inout wire sata0_txn,
  inout wire sata0_rxp,
  inout wire sata0_rxn,
  inout wire sata1_txp,
  inout wire sata1_txn,
  inout wire sata1_rxp,
  inout wire sata1_rxn,
  inout wire sata_rref,
  inout wire sata_avdd,
  inout wire sata_avss,
  input wire ref_clk,
  input wire clk,
  input wire [31:0] lane0_tx_data,
  input wire lane0_tx_is_k,
  output logic lane0_tx_ready,
  output logic [31:0] lane0_rx_data,
  output logic lane0_rx_is_k,
  output logic lane0_rx_valid,
  input wire lane0_comreset,
  output logic lane0_link_up,
  input wire [31:0] lane1_tx_data,
  input wire lane1_tx_is_k,
  output logic lane1_tx_ready,
  output logic [31:0] lane1_rx_data,
  output logic lane1_rx_is_k,
  output logic lane1_rx_valid,
  input wire lane1_comreset,
  output logic lane1_link_up
);
  import phy_link_pkg::*;
  import bench_pkg::PRIM_ALIGN;
  import bench_pkg::PRIM_CONT;
  import bench_pkg::PRIM_SYNC;

  logic [31:0] tx_data [2];
  logic tx_is_k [2];
  logic comreset [2];
  logic tx_ready [2];
  logic [31:0] rx_data [2];
  logic rx_is_k [2];
  logic rx_valid [2];
  logic link_up [2];

  assign tx_data[0] = lane0_tx_data;
  assign tx_data[1] = lane1_tx_data;
  assign tx_is_k[0] = lane0_tx_is_k;
  assign tx_is_k[1] = lane1_tx_is_k;
  assign comreset[0] = lane0_comreset;
  assign comreset[1] = lane1_comreset;
  assign lane0_tx_ready = tx_ready[0];
  assign lane1_tx_ready = tx_ready[1];
  assign lane0_rx_data = rx_data[0];
  assign lane1_rx_data = rx_data[1];
  assign lane0_rx_is_k = rx_is_k[0];
  assign lane1_rx_is_k = rx_is_k[1];
  assign lane0_rx_valid = rx_valid[0];
  assign lane1_rx_valid = rx_valid[1];
  assign lane0_link_up = link_up[0];
  assign lane1_link_up = link_up[1];

  // Whether a dword keeps the link busy, and whether it repeats a primitive after CONT
  function automatic logic [1:0] classify(sata_dword_t word, logic [1:0] state);
    if (word.is_k && word.data == PRIM_CONT) begin
      return {state[1], 1'b1};
    end
    if (word.is_k) begin
      return {word.data != PRIM_SYNC && word.data != PRIM_ALIGN, 1'b0};
    end
    return state[0] ? state : 2'b10;
  endfunction

  always @(posedge clk) begin
    core_cycle++;
    core_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    // Strobe spacing 3,3,3,3,4 gives one dword in 3.2 cycles
    int tx_count = 0;
    int tx_step = 0;
    int rx_count = 1;
    int rx_step = 2;
    int unsigned tx_dwords;
    int unsigned rx_dwords;
    int oob_state = 0;
    int oob_count;

    // Link activity per direction: the primitive that CONT repeats, and the ALIGN slots
    logic [1:0] tx_class = 2'b00;
    logic [1:0] rx_class = 2'b00;
    bit tx_align = 1'b0;
    bit rx_align = 1'b0;

    initial begin
      tx_ready[lane] = 1'b0;
      rx_valid[lane] = 1'b0;
      rx_data[lane] = 32'h0;
      rx_is_k[lane] = 1'b0;
      link_up[lane] = 1'b0;
    end

    always @(posedge clk) begin
      logic next_tx_ready;
      logic next_rx_valid;
      logic next_link_up;
      sata_dword_t word;

      next_link_up = link_up[lane];

      // Take the core's dword and let the drive answer
      if (tx_ready[lane] === 1'b1 && link_up[lane] === 1'b1) begin
        word.is_k = tx_is_k[lane];
        word.data = tx_data[lane];
        tx_class = classify(word, tx_class);
        lane_to_drive[lane].push_back(word);
        if (lane_drive[lane] != null) begin
          lane_drive[lane].strobe();
        end
      end

      // Out-of-band sequence after COMRESET falls
      if (comreset[lane] !== 1'b0) begin
        oob_state = 1;
        next_link_up = 1'b0;
      end else if (oob_state == 1) begin
        oob_state = 2;
        oob_count = lane_oob_cycles;
      end else if (oob_state == 2) begin
        oob_count--;
        if (oob_count <= 0) begin
          if (drive_attached[lane]) begin
            oob_state = 3;
            next_link_up = 1'b1;
            lane_to_drive[lane].delete();
            lane_to_host[lane].delete();
            lane_oob_count[lane]++;
          end else begin
            oob_state = 4;
          end
        end
      end else if (oob_state == 3 && !drive_attached[lane]) begin
        oob_state = 4;
        next_link_up = 1'b0;
      end
      if (!next_link_up) begin
        lane_to_drive[lane].delete();
        lane_to_host[lane].delete();
      end
      lane_link_up[lane] = next_link_up;

      // Transmit strobe, with two ALIGNs in every 256 dwords
      next_tx_ready = 1'b0;
      tx_count++;
      if (tx_count >= ((tx_step == 4) ? 4 : 3)) begin
        tx_count = 0;
        tx_step = (tx_step + 1) % 5;
        tx_dwords++;
        next_tx_ready = next_link_up && (tx_dwords % 256) >= 2;
        tx_align = (tx_dwords % 256) < 2;
      end

      // Receive strobe, ALIGNs removed
      next_rx_valid = 1'b0;
      rx_count++;
      if (rx_count >= ((rx_step == 4) ? 4 : 3)) begin
        rx_count = 0;
        rx_step = (rx_step + 1) % 5;
        rx_dwords++;
        rx_align = (rx_dwords % 256) < 2;
        if (next_link_up && (rx_dwords % 256) >= 2 && lane_to_host[lane].size() > 0) begin
          word = lane_to_host[lane].pop_front();
          rx_class = classify(word, rx_class);
          next_rx_valid = 1'b1;
          rx_data[lane] <= word.data;
          rx_is_k[lane] <= word.is_k;
        end
      end

      // Count the cycle busy while either direction is inside a frame or repeats another primitive
      if (!next_link_up) begin
        tx_class = 2'b00;
        rx_class = 2'b00;
      end
      lane_cycles[lane]++;
      if ((tx_class[1] && !tx_align) || (rx_class[1] && !rx_align)) begin
        lane_busy_cycles[lane]++;
      end

      tx_ready[lane] <= next_tx_ready;
      rx_valid[lane] <= next_rx_valid;
      link_up[lane] <= next_link_up;
    end
  end

endmodule
