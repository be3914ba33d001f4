// SATA link layer
module sata_link
  import sata_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  output logic [31:0] phy_tx_data,
  output logic        phy_tx_is_k,
  input  logic        phy_tx_ready,
  input  logic [31:0] phy_rx_data,
  input  logic        phy_rx_is_k,
  input  logic        phy_rx_valid,
  input  logic        tx_request,
  output logic        tx_frame_start,
  input  logic [31:0] tx_dword,
  input  logic        tx_dword_valid,
  input  logic        tx_dword_last,
  output logic        tx_dword_take,
  output logic        tx_frame_done,
  output logic        tx_frame_good,
  input  logic        rx_hold,
  output logic        rx_frame_start,
  output logic [31:0] rx_dword,
  output logic        rx_dword_valid,
  output logic        rx_frame_done,
  output logic        rx_frame_good,
  output logic        receiving
);

  typedef enum logic [3:0] {
    PHASE_IDLE = 4'd0,
    PHASE_TX_READY = 4'd1,
    PHASE_TX_DATA = 4'd2,
    PHASE_TX_CRC = 4'd3,
    PHASE_TX_LAST = 4'd4,
    PHASE_TX_WAIT = 4'd5,
    PHASE_RX_READY = 4'd6,
    PHASE_RX_DATA = 4'd7,
    PHASE_RX_DONE = 4'd8
  } phase_t;

  typedef enum logic [3:0] {
    SEND_SYNC = 4'd0,
    SEND_X_RDY = 4'd1,
    SEND_R_RDY = 4'd2,
    SEND_SOF = 4'd3,
    SEND_DATA = 4'd4,
    SEND_CRC = 4'd5,
    SEND_HOLD = 4'd6,
    SEND_HOLDA = 4'd7,
    SEND_EOF = 4'd8,
    SEND_WTRM = 4'd9,
    SEND_R_IP = 4'd10,
    SEND_R_OK = 4'd11,
    SEND_R_ERR = 4'd12
  } send_t;

  phase_t phase;
  phase_t phase_next;
  send_t send;

  logic [31:0] in_data;
  logic in_is_k;
  logic in_valid;
  primitive_t in_primitive;
  primitive_t rx_primitive;
  logic cont_active;
  logic sync_seen;
  logic in_strobe;
  logic data_strobe;

  logic in_frame;
  logic frame_has_data;
  logic frame_open;
  logic frame_data;
  logic frame_close;
  logic frame_good;
  logic result_pending;
  logic result_good;
  logic result_taken;

  logic send_data;
  logic send_crc;
  logic tx_end_now;
  logic tx_end_good;

  logic [31:0] mask;
  logic [31:0] crc;

  // Capture the receive dword with no logic ahead of the flops, because it arrives late
  // in_data and in_is_k are used only while in_valid is set.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_data <= '0;
      in_is_k <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      in_valid <= phy_rx_valid;
      in_data <= phy_rx_data;
      in_is_k <= phy_rx_is_k;
    end
  end

  // Decode primitives from bytes 1 and 2
  always_comb begin
    case (in_data[23:8])
      PRIM_SYNC_WORD[23:8]: in_primitive = PRIM_SYNC;
      PRIM_X_RDY_WORD[23:8]: in_primitive = PRIM_X_RDY;
      PRIM_R_RDY_WORD[23:8]: in_primitive = PRIM_R_RDY;
      PRIM_SOF_WORD[23:8]: in_primitive = PRIM_SOF;
      PRIM_EOF_WORD[23:8]: in_primitive = PRIM_EOF;
      PRIM_WTRM_WORD[23:8]: in_primitive = PRIM_WTRM;
      PRIM_R_IP_WORD[23:8]: in_primitive = PRIM_R_IP;
      PRIM_R_OK_WORD[23:8]: in_primitive = PRIM_R_OK;
      PRIM_R_ERR_WORD[23:8]: in_primitive = PRIM_R_ERR;
      PRIM_HOLD_WORD[23:8]: in_primitive = PRIM_HOLD;
      PRIM_HOLDA_WORD[23:8]: in_primitive = PRIM_HOLDA;
      PRIM_CONT_WORD[23:8]: in_primitive = PRIM_CONT;
      PRIM_DMAT_WORD[23:8]: in_primitive = PRIM_DMAT;
      default: in_primitive = PRIM_OTHER;
    endcase
  end

  // Track the last primitive; CONT repeats it and the data after CONT is ignored
  assign in_strobe = in_valid && in_is_k && (in_primitive != PRIM_CONT);
  assign data_strobe = in_valid && !in_is_k && !cont_active;

  // Forget the received primitive while the link is off, so that none from
  // before a restart or COMRESET is answered afterwards
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      rx_primitive <= PRIM_OTHER;
      cont_active <= 1'b0;
    end else if (in_valid && in_is_k) begin
      cont_active <= (in_primitive == PRIM_CONT);
      if (in_primitive != PRIM_CONT) begin
        rx_primitive <= in_primitive;
      end
    end
  end

  // Hold a SYNC until the next transmit strobe, because the drive may send only one before X_RDY
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      sync_seen <= 1'b0;
    end else begin
      sync_seen <= (in_strobe && (in_primitive == PRIM_SYNC)) || (sync_seen && !phy_tx_ready);
    end
  end

  // Frame events on the receive side
  assign frame_open = enable && in_strobe && (in_primitive == PRIM_SOF) &&
                      ((phase == PHASE_RX_READY) || (phase == PHASE_RX_DATA));
  assign frame_data = enable && data_strobe && in_frame;
  assign frame_close = in_strobe && in_frame &&
                       ((in_primitive == PRIM_EOF) || (in_primitive == PRIM_WTRM) ||
                        (in_primitive == PRIM_SYNC));
  assign frame_good = (in_primitive == PRIM_EOF) && frame_has_data && (crc == 32'b0);

  // Pass every payload dword on; the CRC dword is the last before EOF
  assign rx_dword = in_data ^ mask;
  assign rx_dword_valid = frame_data;
  assign rx_frame_start = frame_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      frame_has_data <= 1'b0;
      rx_frame_done <= 1'b0;
      rx_frame_good <= 1'b0;
    end else begin
      rx_frame_done <= frame_close && enable;
      if (frame_close) begin
        rx_frame_good <= frame_good;
      end
      if (!enable) begin
        in_frame <= 1'b0;
      end else if (frame_open) begin
        in_frame <= 1'b1;
      end else if (frame_close) begin
        in_frame <= 1'b0;
      end
      if (frame_open) begin
        frame_has_data <= 1'b0;
      end else if (frame_data) begin
        frame_has_data <= 1'b1;
      end
    end
  end

  // Latch the frame check until R_OK or R_ERR goes out
  always_ff @(posedge clk) begin
    if (rst) begin
      result_pending <= 1'b0;
      result_good <= 1'b0;
    end else begin
      if (frame_close && (phase != PHASE_IDLE)) begin
        result_pending <= 1'b1;
        result_good <= frame_good;
      end else if (result_taken || (phase == PHASE_IDLE)) begin
        result_pending <= 1'b0;
      end
    end
  end

  // Shared frame checks; transmit and receive frames never overlap
  sata_scrambler u_scrambler (
    .clk(clk),
    .rst(rst),
    .seed(frame_open || tx_frame_start),
    .advance(frame_data || send_data || send_crc),
    .mask(mask)
  );

  sata_crc32 u_crc (
    .clk(clk),
    .rst(rst),
    .seed(frame_open || tx_frame_start),
    .update(frame_data || send_data),
    .data(frame_data ? rx_dword : tx_dword),
    .crc(crc)
  );

  // Choose the next dword to send
  always_comb begin
    phase_next = phase;
    send = SEND_SYNC;
    tx_end_now = 1'b0;
    tx_end_good = 1'b0;
    result_taken = 1'b0;
    case (phase)
      PHASE_IDLE: begin
        if (rx_primitive == PRIM_X_RDY) begin
          send = SEND_R_RDY;
          phase_next = PHASE_RX_READY;
        end else if (tx_request) begin
          send = SEND_X_RDY;
          phase_next = PHASE_TX_READY;
        end
      end
      PHASE_TX_READY: begin
        if (rx_primitive == PRIM_X_RDY) begin
          send = SEND_R_RDY;
          phase_next = PHASE_RX_READY;
        end else if (!tx_request) begin
          phase_next = PHASE_IDLE;
        end else if (rx_primitive == PRIM_R_RDY) begin
          send = SEND_SOF;
          phase_next = PHASE_TX_DATA;
        end else begin
          send = SEND_X_RDY;
        end
      end
      PHASE_TX_DATA, PHASE_TX_CRC, PHASE_TX_LAST: begin
        if (rx_primitive == PRIM_SYNC) begin
          phase_next = PHASE_IDLE;
          tx_end_now = 1'b1;
        end else if (rx_primitive == PRIM_HOLD) begin
          send = SEND_HOLDA;
        end else if (phase == PHASE_TX_LAST) begin
          send = SEND_EOF;
          phase_next = PHASE_TX_WAIT;
        end else if (phase == PHASE_TX_CRC) begin
          send = SEND_CRC;
          phase_next = PHASE_TX_LAST;
        end else if (tx_dword_valid) begin
          send = SEND_DATA;
          if (tx_dword_last) begin
            phase_next = PHASE_TX_CRC;
          end
        end else begin
          send = SEND_HOLD;
        end
      end
      PHASE_TX_WAIT: begin
        if (rx_primitive == PRIM_R_OK) begin
          phase_next = PHASE_IDLE;
          tx_end_now = 1'b1;
          tx_end_good = 1'b1;
        end else if ((rx_primitive == PRIM_R_ERR) || (rx_primitive == PRIM_SYNC)) begin
          phase_next = PHASE_IDLE;
          tx_end_now = 1'b1;
        end else begin
          send = SEND_WTRM;
        end
      end
      PHASE_RX_READY, PHASE_RX_DATA: begin
        if (rx_primitive == PRIM_SYNC) begin
          phase_next = PHASE_IDLE;
        end else if (result_pending) begin
          send = result_good ? SEND_R_OK : SEND_R_ERR;
          phase_next = PHASE_RX_DONE;
          result_taken = phy_tx_ready;
        end else if ((phase == PHASE_RX_READY) && !in_frame) begin
          send = SEND_R_RDY;
        end else if (rx_primitive == PRIM_HOLD) begin
          send = SEND_HOLDA;
          phase_next = PHASE_RX_DATA;
        end else if (rx_hold) begin
          send = SEND_HOLD;
          phase_next = PHASE_RX_DATA;
        end else begin
          send = SEND_R_IP;
          phase_next = PHASE_RX_DATA;
        end
      end
      default: begin
        if ((rx_primitive == PRIM_SYNC) || sync_seen) begin
          phase_next = PHASE_IDLE;
        end else begin
          send = result_good ? SEND_R_OK : SEND_R_ERR;
        end
      end
    endcase
  end

  // Scramble payload as it goes out
  assign send_data = enable && phy_tx_ready && (send == SEND_DATA);
  assign send_crc = enable && phy_tx_ready && (send == SEND_CRC);
  assign tx_dword_take = send_data;
  assign tx_frame_start = enable && phy_tx_ready && (send == SEND_SOF);

  // Load the transmit register when the PHY takes a dword
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      phase <= PHASE_IDLE;
      phy_tx_data <= PRIM_SYNC_WORD;
      phy_tx_is_k <= 1'b1;
    end else if (phy_tx_ready) begin
      phase <= phase_next;
      phy_tx_is_k <= (send != SEND_DATA) && (send != SEND_CRC);
      case (send)
        SEND_X_RDY: phy_tx_data <= PRIM_X_RDY_WORD;
        SEND_R_RDY: phy_tx_data <= PRIM_R_RDY_WORD;
        SEND_SOF: phy_tx_data <= PRIM_SOF_WORD;
        SEND_DATA: phy_tx_data <= tx_dword ^ mask;
        SEND_CRC: phy_tx_data <= crc ^ mask;
        SEND_HOLD: phy_tx_data <= PRIM_HOLD_WORD;
        SEND_HOLDA: phy_tx_data <= PRIM_HOLDA_WORD;
        SEND_EOF: phy_tx_data <= PRIM_EOF_WORD;
        SEND_WTRM: phy_tx_data <= PRIM_WTRM_WORD;
        SEND_R_IP: phy_tx_data <= PRIM_R_IP_WORD;
        SEND_R_OK: phy_tx_data <= PRIM_R_OK_WORD;
        SEND_R_ERR: phy_tx_data <= PRIM_R_ERR_WORD;
        default: phy_tx_data <= PRIM_SYNC_WORD;
      endcase
    end
  end

  assign receiving = (phase == PHASE_RX_READY) || (phase == PHASE_RX_DATA) || (phase == PHASE_RX_DONE);

  // Report the end of a transmitted frame
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_frame_done <= 1'b0;
      tx_frame_good <= 1'b0;
    end else begin
      tx_frame_done <= tx_end_now && phy_tx_ready && enable;
      tx_frame_good <= tx_end_good;
    end
  end

endmodule
