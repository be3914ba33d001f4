// SATA lane
module sata_lane
  import sata_pkg::*;
#(
  parameter int LANE = 0,
  parameter int TIMEOUT_BITS = 31
) (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst,
  output logic [31:0] phy_tx_data,
  output logic        phy_tx_is_k,
  input  logic        phy_tx_ready,
  input  logic [31:0] phy_rx_data,
  input  logic        phy_rx_is_k,
  input  logic        phy_rx_valid,
  output logic        phy_comreset,
  input  logic        phy_link_up,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [4:0]  cmd_tag,
  input  logic [47:0] cmd_lba,
  input  logic [4:0]  cmd_count,
  input  logic [5:0]  cmd_sector,
  input  logic [63:0] write_data,
  input  logic        write_data_valid,
  output logic        write_data_ready,
  input  logic [4:0]  write_data_tag,
  output logic        buf_valid,
  output logic        buf_write,
  output logic [11:0] buf_address,
  output logic [63:0] buf_write_data,
  input  logic        buf_ready,
  output logic        done_valid,
  input  logic        done_ready,
  output logic [4:0]  done_tag,
  output logic        done_error,
  output logic        done_aborted,
  input  logic        drive_present,
  input  logic        restart,
  output logic        failed,
  output logic        link_up,
  output logic        busy,
  output logic        idle,
  output logic        buffer_wake,
  output logic [31:0] outstanding,
  output logic        passthrough_busy,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [6:0]  reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  input  logic        pt_start,
  input  logic        pt_data_in,
  input  logic [7:0]  pt_command,
  input  logic [7:0]  pt_device,
  input  logic [15:0] pt_features,
  input  logic [47:0] pt_lba,
  input  logic [15:0] pt_count,
  output logic        pt_end,
  output logic        pt_end_failed,
  output logic        pt_end_refused,
  output logic        pt_data_error,
  output logic [7:0]  pt_status,
  output logic [7:0]  pt_error,
  output logic        window_push,
  output logic [31:0] window_push_data,
  input  logic        window_empty,
  input  logic        window_hold,
  input  logic        window_overflow
);

  logic run;
  logic link_enable;
  logic link_receiving;
  logic abort_all;
  logic failure;
  logic [5:0] fail_cause;
  logic [5:0] fail_request;
  logic [5:0] transport_fail;

  logic tx_request;
  logic tx_frame_start;
  logic [31:0] tx_dword;
  logic tx_dword_valid;
  logic tx_dword_last;
  logic tx_dword_take;
  logic tx_frame_done;
  logic tx_frame_good;
  logic rx_hold;
  logic rx_frame_start;
  logic [31:0] rx_dword;
  logic rx_dword_valid;
  logic rx_frame_done;
  logic rx_frame_good;

  logic request_tag_free;
  logic issue_valid;
  logic [4:0] lookup_tag;
  logic lookup_outstanding;
  logic lookup_write;
  logic [5:0] lookup_sector;
  logic complete_valid;
  logic [31:0] complete_mask;
  logic completion;
  logic [5:0] outstanding_count;

  logic push_valid;
  logic [11:0] push_address;
  logic [63:0] push_data;
  logic [1:0] fifo_count;
  logic fifo_overflow;
  logic drain_done;
  logic [2:0] head_wait;

  logic [7:0] error_status;
  logic [7:0] error_code;

  // NCQ error recovery and pass-through
  logic queue_idle;
  logic reissue_valid;
  logic [4:0] reissue_tag;
  logic reissue_write;
  logic [47:0] reissue_lba;
  logic [4:0] reissue_count;
  logic reissue_take;
  logic abort_queue;
  logic write_started;
  logic write_drop;
  logic [7:0] log_word;
  logic log_tag_aborted;
  logic log_accept;
  logic pt_pending;
  logic pt_issued;
  logic pt_waiting;
  logic pt_relink;
  logic feed_wait;
  logic fifo_head_valid;

  logic tx_ready;
  logic phy_up;

  assign link_up = run;

  // Capture the PHY strobes first, since they arrive late in the cycle
  // The lane then loads its next dword a cycle after the PHY took one; strobes are three or more cycles apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_ready <= 1'b0;
      phy_up <= 1'b0;
    end else begin
      tx_ready <= phy_tx_ready;
      phy_up <= phy_link_up;
    end
  end

  // Bring-up and failure handling
  always_comb begin
    fail_request = transport_fail;
    fail_request[CAUSE_PROTOCOL] = transport_fail[CAUSE_PROTOCOL] || fifo_overflow || window_overflow;
  end

  sata_control #(
    .TIMEOUT_BITS(TIMEOUT_BITS)
  ) u_control (
    .clk(clk),
    .rst(rst),
    .phy_link_up(phy_up),
    .phy_comreset(phy_comreset),
    .drive_present(drive_present),
    .restart(restart),
    .busy(busy),
    .passthrough_waiting(pt_waiting),
    .feed_wait(feed_wait),
    .relink(pt_relink),
    .completion(completion),
    .fail_request(fail_request),
    .link_receiving(link_receiving),
    .run(run),
    .link_enable(link_enable),
    .abort_all(abort_all),
    .failed(failed),
    .failure(failure),
    .fail_cause(fail_cause)
  );

  // Link layer
  sata_link u_link (
    .clk(clk),
    .rst(rst),
    .enable(link_enable),
    .phy_tx_data(phy_tx_data),
    .phy_tx_is_k(phy_tx_is_k),
    .phy_tx_ready(tx_ready),
    .phy_rx_data(phy_rx_data),
    .phy_rx_is_k(phy_rx_is_k),
    .phy_rx_valid(phy_rx_valid),
    .tx_request(tx_request),
    .tx_frame_start(tx_frame_start),
    .tx_dword(tx_dword),
    .tx_dword_valid(tx_dword_valid),
    .tx_dword_last(tx_dword_last),
    .tx_dword_take(tx_dword_take),
    .tx_frame_done(tx_frame_done),
    .tx_frame_good(tx_frame_good),
    .rx_hold(rx_hold),
    .rx_frame_start(rx_frame_start),
    .rx_dword(rx_dword),
    .rx_dword_valid(rx_dword_valid),
    .rx_frame_done(rx_frame_done),
    .rx_frame_good(rx_frame_good),
    .receiving(link_receiving)
  );

  // Transport layer
  sata_transport u_transport (
    .clk(clk),
    .rst(rst),
    .run(run),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_write(cmd_write),
    .cmd_tag(cmd_tag),
    .cmd_lba(cmd_lba),
    .cmd_count(cmd_count),
    .request_tag_free(request_tag_free),
    .queue_idle(queue_idle),
    .issue_valid(issue_valid),
    .reissue_valid(reissue_valid),
    .reissue_tag(reissue_tag),
    .reissue_write(reissue_write),
    .reissue_lba(reissue_lba),
    .reissue_count(reissue_count),
    .reissue_take(reissue_take),
    .abort_queue(abort_queue),
    .write_started(write_started),
    .log_word(log_word),
    .log_tag_aborted(log_tag_aborted),
    .log_accept(log_accept),
    .pt_start(pt_start),
    .pt_data_in(pt_data_in),
    .pt_command(pt_command),
    .pt_device(pt_device),
    .pt_features(pt_features),
    .pt_lba(pt_lba),
    .pt_count(pt_count),
    .pt_drained(window_empty),
    .pt_pending(pt_pending),
    .pt_issued(pt_issued),
    .pt_waiting(pt_waiting),
    .pt_end(pt_end),
    .pt_end_failed(pt_end_failed),
    .pt_end_refused(pt_end_refused),
    .pt_relink(pt_relink),
    .pt_data_error(pt_data_error),
    .pt_status(pt_status),
    .pt_error(pt_error),
    .lookup_tag(lookup_tag),
    .lookup_outstanding(lookup_outstanding),
    .lookup_write(lookup_write),
    .lookup_sector(lookup_sector),
    .complete_valid(complete_valid),
    .complete_mask(complete_mask),
    .write_data(write_data),
    .write_data_valid(write_data_valid),
    .write_data_ready(write_data_ready),
    .write_data_tag(write_data_tag),
    .write_drop(write_drop),
    .feed_wait(feed_wait),
    .window_push(window_push),
    .window_push_data(window_push_data),
    .push_valid(push_valid),
    .push_address(push_address),
    .push_data(push_data),
    .tx_request(tx_request),
    .tx_frame_start(tx_frame_start),
    .tx_dword(tx_dword),
    .tx_dword_valid(tx_dword_valid),
    .tx_dword_last(tx_dword_last),
    .tx_dword_take(tx_dword_take),
    .tx_frame_done(tx_frame_done),
    .tx_frame_good(tx_frame_good),
    .rx_frame_start(rx_frame_start),
    .rx_dword(rx_dword),
    .rx_dword_valid(rx_dword_valid),
    .rx_frame_done(rx_frame_done),
    .rx_frame_good(rx_frame_good),
    .fail_cause(transport_fail),
    .error_status(error_status),
    .error_code(error_code)
  );

  // Tag table and completions
  sata_ncq u_ncq (
    .clk(clk),
    .rst(rst),
    .issue_valid(issue_valid),
    .issue_write(cmd_write),
    .issue_tag(cmd_tag),
    .issue_sector(cmd_sector),
    .issue_lba(cmd_lba),
    .issue_count(cmd_count),
    .request_tag(cmd_tag),
    .request_tag_free(request_tag_free),
    .lookup_tag(lookup_tag),
    .lookup_outstanding(lookup_outstanding),
    .lookup_write(lookup_write),
    .lookup_sector(lookup_sector),
    .write_started(write_started),
    .write_data_tag(write_data_tag),
    .write_drop(write_drop),
    .complete_valid(complete_valid),
    .complete_mask(complete_mask),
    .abort_queue(abort_queue),
    .log_tag(log_word[4:0]),
    .log_tag_aborted(log_tag_aborted),
    .log_accept(log_accept),
    .reissue_valid(reissue_valid),
    .reissue_tag(reissue_tag),
    .reissue_write(reissue_write),
    .reissue_lba(reissue_lba),
    .reissue_count(reissue_count),
    .reissue_take(reissue_take),
    .abort_all(abort_all),
    .drain_done(drain_done),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_tag(done_tag),
    .done_error(done_error),
    .done_aborted(done_aborted),
    .completion(completion),
    .outstanding(outstanding),
    .outstanding_count(outstanding_count),
    .busy(busy)
  );

  // Read data towards the buffer
  sata_read_fifo u_read_fifo (
    .clk(clk),
    .rst(rst),
    .clear(!run),
    .push_valid(push_valid && run),
    .push_address(push_address),
    .push_data(push_data),
    .pop(buf_valid && buf_ready),
    .head_valid(fifo_head_valid),
    .head_address(buf_address),
    .head_data(buf_write_data),
    .count(fifo_count),
    .overflow(fifo_overflow)
  );

  assign buf_write = 1'b1;
  assign buf_valid = fifo_head_valid;
  assign queue_idle = !busy;
  assign passthrough_busy = pt_pending;

  // Send HOLD only after the head word has waited longer than buffer arbitration allows
  // During a pass-through the shared window asks for HOLD instead, with room for the dwords that follow it.
  always_ff @(posedge clk) begin
    if (rst || !fifo_head_valid || (buf_valid && buf_ready)) begin
      head_wait <= '0;
    end else if (head_wait != 3'd4) begin
      head_wait <= head_wait + 3'd1;
    end
  end

  assign rx_hold = pt_issued ? window_hold : ((fifo_count == 2'd2) || (head_wait == 3'd4));
  assign drain_done = (fifo_count == 2'd0);

  // Wake the lane's clock on the free-running clock
  // The lane may stop only when it runs or has failed, has nothing outstanding
  // or pending, no pass-through waiting to start, and holds a SYNC in its
  // transmit register, which the PHY then repeats. A pass-through starts from the
  // lane's own drain, which no outside event would wake.
  sata_wake u_wake (
    .clk(clk_free),
    .rst(rst),
    .phy_rx_code(phy_rx_data[23:8]),
    .phy_rx_is_k(phy_rx_is_k),
    .phy_rx_valid(phy_rx_valid),
    .phy_link_up(phy_link_up),
    .drive_present(drive_present),
    .settled(!phy_comreset && (run || failed) && !restart),
    .quiet(!busy && !pt_pending && !buf_valid && !cmd_valid && !write_data_valid && !tx_request && !link_receiving
           && phy_tx_is_k && (phy_tx_data == PRIM_SYNC_WORD)),
    .idle(idle)
  );

  // Open the crossbar's gate in the cycle before the read FIFO presents a word
  assign buffer_wake = push_valid && run;

  // Register words of this lane
  sata_registers #(
    .LANE(LANE)
  ) u_registers (
    .clk(clk),
    .rst(rst),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .link_up(run),
    .failed(failed),
    .busy(busy),
    .comreset(phy_comreset),
    .drive_present(drive_present),
    .outstanding_count(outstanding_count),
    .outstanding(outstanding),
    .fail_cause(fail_cause),
    .rx_crc_error(rx_frame_done && !rx_frame_good),
    .tx_r_err(tx_frame_done && !tx_frame_good),
    .failure(failure),
    .error_status(error_status),
    .error_code(error_code),
    .log_accept(log_accept),
    .log_word(log_word)
  );

endmodule
