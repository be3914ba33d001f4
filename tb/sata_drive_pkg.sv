// SATA drive model at the dword level
package sata_drive_pkg;
  import bench_pkg::*;
  import phy_link_pkg::*;

  // One FIS waiting to be sent
  class fis_frame;
    logic [31:0] dw[$];
    int tag;
    bit read_data;
    bit corrupt;
    bit signature;
    int retries;
  endclass

  // One queued FPDMA command
  class ncq_command;
    int tag;
    bit write;
    longint unsigned lba;
    int count;
    longint unsigned ready_at;
  endclass

  // Set Device Bits FIS of a good completion
  localparam logic [31:0] SDB_COMPLETION = 32'h0040_40A1;

  // Set Device Bits FIS of an NCQ error: ERR with ABRT, or ERR with UNC for an unreadable sector
  localparam logic [31:0] SDB_ABORTED = 32'h0441_40A1;
  localparam logic [31:0] SDB_UNREADABLE = 32'h4041_40A1;

  // Set Device Bits FIS that completes nothing, as a drive may send on an idle link
  localparam logic [31:0] SDB_IDLE = 32'h0040_00A1;

  // NCQ Command Error log address
  localparam logic [7:0] LOG_NCQ_ERROR = 8'h10;

  // One non-queued command as the drive took it
  class plain_command;
    logic [7:0] opcode;
    logic [7:0] log_address;
    bit queue_empty;
    realtime taken_at;
  endclass

  typedef enum int {
    LINK_IDLE,
    LINK_RX_READY,
    LINK_RX_DATA,
    LINK_RX_END,
    LINK_TX_READY,
    LINK_TX_DATA,
    LINK_TX_WAIT
  } link_state_t;

  class sata_drive extends lane_peer;
    int lane;
    int blank_seed;
    longint unsigned capacity = 64'h0000_0100_0000;
    logic [31:0] media[longint unsigned];

    // Behaviour knobs
    int latency_min = 30;
    int latency_max = 300;
    int completion_delay_max = 40;
    bit hold_completions = 1'b0;
    bit use_cont = 1'b1;
    int hold_percent = 0;
    int rerr_count = 0;
    bit rerr_on_data = 1'b0;
    int crc_error_count = 0;
    int auto_activate_percent = 0;
    int ncq_error_after = -1;
    int hold_tag = -1;
    int hold_release_after = -1;
    bit one_write_pending_check = 1'b1;
    int sync_lead_in = 2;
    bit signature_once = 1'b0;
    bit unreadable[longint unsigned];
    logic [7:0] pio_error = 8'h00;
    logic [7:0] pio_end_status = 8'h50;
    bit quiet = 1'b0;
    int trace = 0;
    link_state_t traced_state;

    // Statistics for the checks
    int unsigned commands_taken;
    int unsigned reads_done;
    int unsigned writes_done;
    int unsigned blocks_written;
    int unsigned blocks_read;
    int unsigned resets_seen;
    int unsigned ncq_errors_sent;
    int unsigned rerr_sent;
    int unsigned crc_errors_sent;
    int unsigned rerr_received;
    int unsigned auto_activates;
    int unsigned aborted_after_error;
    int unsigned unexpected_commands;
    int unsigned medium_errors_sent;
    int unsigned log_reads;
    int unsigned flushes;
    int unsigned identifies;
    int unsigned plain_with_queue;
    int unsigned idle_sdbs_sent;
    int unsigned idle_sdbs_taken;
    logic [7:0] register_error;
    int unsigned signatures_sent;
    int unsigned signatures_dropped;
    plain_command plain_log[$];
    longint unsigned write_lbas[$];
    ncq_command command_log[$];
    realtime block_done_at[longint unsigned];

    // Link layer
    link_state_t state;
    sata_scrambler rx_scrambler;
    sata_scrambler tx_scrambler;
    logic [31:0] rx_frame[$];
    logic [31:0] rx_primitive;
    bit rx_cont;
    bit rx_frame_bad;
    bit answer_error;
    fis_frame tx_queue[$];
    fis_frame tx_current;
    int tx_index;
    logic [31:0] tx_crc;
    logic [31:0] last_primitive;
    int primitive_repeats;
    int own_hold;
    int idle_dwords;
    bit x_rdy_sent;
    longint unsigned strobes;
    int unsigned seen_oob;

    // Command layer
    ncq_command queue[int];
    ncq_command active;
    bit active_write_waiting;
    int completions[$];
    ncq_command finished[int];
    longint unsigned completion_at;
    int held_tag = -1;
    longint unsigned release_at;
    bit error_state;

    // NCQ error log: the failing command, or none (NQ)
    bit log_pending;
    int log_tag;
    longint unsigned log_lba;
    int log_count;
    logic [7:0] log_status;
    logic [7:0] log_error;

    function new(int lane_number, int seed);
      lane = lane_number;
      blank_seed = seed;
      rx_scrambler = new;
      tx_scrambler = new;
      state = LINK_IDLE;
    endfunction

    function void fault(string text);
      phy_link_pkg::fault($sformatf("drive %0d: %s", lane, text));
    endfunction

    function void note(string text);
      if (!quiet) begin
        $display("%0t drive %0d: %s", $realtime, lane, text);
      end
    endfunction

    function logic [31:0] read_word(longint unsigned lba, int word);
      longint unsigned key;
      key = lba * 128 + word;
      if (media.exists(key)) begin
        return media[key];
      end
      return blank_word(blank_seed, lba, word);
    endfunction

    function void write_word(longint unsigned lba, int word, logic [31:0] value);
      media[lba * 128 + word] = value;
    endfunction

    // Power-on state after each COMRESET
    function void restart();
      fis_frame signature;
      state = LINK_IDLE;
      rx_cont = 1'b0;
      rx_primitive = PRIM_SYNC;
      tx_queue.delete();
      tx_current = null;
      queue.delete();
      active = null;
      active_write_waiting = 1'b0;
      completions.delete();
      finished.delete();
      held_tag = -1;
      error_state = 1'b0;
      log_pending = 1'b0;
      primitive_repeats = 0;
      own_hold = 0;
      idle_dwords = 2 - sync_lead_in;
      x_rdy_sent = 1'b0;
      resets_seen++;
      signature = new;
      signature.dw = '{32'h0150_0034, 32'h0000_0001, 32'h0, 32'h0000_0001, 32'h0};
      signature.tag = -1;
      signature.signature = 1'b1;
      tx_queue.push_back(signature);
    endfunction

    virtual function void strobe();
      sata_dword_t word;
      strobes++;
      if (lane_oob_count[lane] != seen_oob) begin
        seen_oob = lane_oob_count[lane];
        restart();
      end
      while (lane_to_drive[lane].size() > 0) begin
        word = lane_to_drive[lane].pop_front();
        receive(word);
      end
      schedule();

      // Keep one dword ahead inside a frame, so that the lane's HOLD stops data within two dwords
      if (lane_to_host[lane].size() < ((state == LINK_TX_DATA) ? 1 : 2)) begin
        lane_to_host[lane].push_back(transmit());
      end
      if (trace > 0 && state != traced_state) begin
        trace--;
        note($sformatf("link state %s", state.name()));
      end
      traced_state = state;
    endfunction

    function void attach();
      lane_drive[lane] = this;
    endfunction

    // Receive side of the link
    function void receive(sata_dword_t word);
      logic [31:0] value;
      value = word.data;
      if (word.is_k) begin
        if (value[7:0] != 8'hBC && value[7:0] != 8'h7C) begin
          fault($sformatf("code with byte 0 %02h", value[7:0]));
        end
        if (value == PRIM_ALIGN) begin
          fault("ALIGN passed to the drive");
          return;
        end
        if (value == PRIM_CONT) begin
          rx_cont = 1'b1;
          return;
        end
        rx_cont = 1'b0;

        // A new link starts idle, so an R_RDY ahead of the drive's first X_RDY answers one from before the COMRESET
        if (value == PRIM_R_RDY && !x_rdy_sent) begin
          fault($sformatf("R_RDY on the new link before the drive's first X_RDY (state %s)", state.name()));
        end
        if (trace > 0 && value != rx_primitive) begin
          trace--;
          note($sformatf("host sends %s in state %s", primitive_name(value), state.name()));
        end
        rx_primitive = value;
        primitive_received(value);
        return;
      end
      if (rx_cont) begin
        return;
      end
      if (state == LINK_RX_DATA) begin
        rx_frame.push_back(value ^ rx_scrambler.next());
      end else begin
        fault($sformatf("data dword %08h outside a frame (state %s)", value, state.name()));
      end
    endfunction

    function void primitive_received(logic [31:0] value);
      case (state)
        LINK_IDLE: begin
          if (value == PRIM_X_RDY) begin
            state = LINK_RX_READY;
          end
        end
        LINK_RX_READY: begin
          if (value == PRIM_SOF) begin
            state = LINK_RX_DATA;
            rx_scrambler.restart();
            rx_frame.delete();
          end else if (value == PRIM_SYNC) begin
            state = LINK_IDLE;
          end
        end
        LINK_RX_DATA: begin
          if (value == PRIM_EOF) begin
            frame_received();
          end else if (value == PRIM_SYNC) begin
            // The lane cuts its frame with SYNC only when it fails the drive
            if (!error_state) begin
              fault("host ended a frame with SYNC");
            end
            state = LINK_IDLE;
            idle_dwords = 0;
          end else if (value == PRIM_WTRM) begin
            fault("WTRM without EOF");
          end else if (value != PRIM_HOLD && value != PRIM_HOLDA && value != PRIM_X_RDY && value != PRIM_SOF) begin
            fault($sformatf("%s inside a frame", primitive_name(value)));
          end
        end
        LINK_RX_END: begin
          if (value == PRIM_SYNC) begin
            state = LINK_IDLE;
            idle_dwords = 0;
          end
        end
        LINK_TX_READY: begin
          if (value == PRIM_R_RDY) begin
            state = LINK_TX_DATA;
            tx_current = tx_queue[0];
            tx_index = -1;
            tx_scrambler.restart();
            tx_crc = SATA_CRC_SEED;
            if (crc_error_count > 0 && !tx_current.read_data && tx_current.dw[0][7:0] != FIS_DATA) begin
              crc_error_count--;
              crc_errors_sent++;
              tx_current.corrupt = 1'b1;
              note($sformatf("bad CRC sent on FIS %02h", tx_current.dw[0][7:0]));
            end
          end
        end
        LINK_TX_DATA: begin
          if (value == PRIM_SYNC) begin
            fault("host aborted a drive frame with SYNC");
            state = LINK_IDLE;
            if (signature_once && tx_queue.size() > 0 && tx_queue[0].signature) begin
              void'(tx_queue.pop_front());
              tx_current = null;
              drop_signature();
            end
          end
        end
        LINK_TX_WAIT: begin
          if (value == PRIM_R_OK) begin
            frame_sent(1'b1);
            state = LINK_IDLE;
            idle_dwords = 0;
          end else if (value == PRIM_R_ERR) begin
            rerr_received++;
            frame_sent(1'b0);
            state = LINK_IDLE;
            idle_dwords = 0;
          end else if (value == PRIM_SYNC) begin
            fault("host answered a drive frame with SYNC");
            frame_sent(1'b0);
            state = LINK_IDLE;
            idle_dwords = 0;
          end
        end
        default: begin
        end
      endcase
    endfunction

    function void frame_received();
      logic [31:0] crc;
      state = LINK_RX_END;
      answer_error = 1'b0;
      if (rx_frame.size() < 2) begin
        fault("frame shorter than two dwords");
        answer_error = 1'b1;
        return;
      end
      crc = SATA_CRC_SEED;
      for (int i = 0; i < rx_frame.size() - 1; i++) begin
        crc = sata_crc_step(crc, rx_frame[i]);
      end
      if (crc != rx_frame[rx_frame.size() - 1]) begin
        fault($sformatf("CRC %08h, expected %08h, FIS type %02h, %0d dwords", rx_frame[rx_frame.size() - 1], crc, rx_frame[0][7:0], rx_frame.size()));
        answer_error = 1'b1;
        return;
      end
      void'(rx_frame.pop_back());
      if (rerr_count > 0 && (!rerr_on_data || rx_frame[0][7:0] == FIS_DATA)) begin
        rerr_count--;
        rerr_sent++;
        answer_error = 1'b1;
        note($sformatf("R_ERR injected on FIS %02h", rx_frame[0][7:0]));
        return;
      end
      fis_received();
    endfunction

    // Transmit side of the link
    function sata_dword_t transmit();
      sata_dword_t word;
      logic [31:0] code;
      code = PRIM_SYNC;
      case (state)
        LINK_IDLE: begin
          // Send SYNC at least twice after a frame before the next X_RDY, as a drive's link returns to idle
          if (tx_queue.size() > 0 && idle_dwords >= 2) begin
            state = LINK_TX_READY;
            code = PRIM_X_RDY;
            x_rdy_sent = 1'b1;
          end
          idle_dwords++;
        end
        LINK_RX_READY: code = PRIM_R_RDY;
        LINK_RX_DATA: begin
          if (rx_primitive == PRIM_HOLD) begin
            code = PRIM_HOLDA;
          end else begin
            code = PRIM_R_IP;
          end
        end
        LINK_RX_END: code = answer_error ? PRIM_R_ERR : PRIM_R_OK;
        LINK_TX_READY: code = PRIM_X_RDY;
        LINK_TX_DATA: return transmit_frame();
        LINK_TX_WAIT: code = PRIM_WTRM;
        default: code = PRIM_SYNC;
      endcase
      return emit_primitive(code, 1'b1);
    endfunction

    function sata_dword_t emit_primitive(logic [31:0] code, bit may_continue);
      sata_dword_t word;
      if (code == last_primitive) begin
        primitive_repeats++;
      end else begin
        primitive_repeats = 0;
      end
      last_primitive = code;
      word.is_k = 1'b1;
      word.data = code;
      if (use_cont && may_continue && primitive_repeats == 2) begin
        word.data = PRIM_CONT;
      end else if (use_cont && may_continue && primitive_repeats > 2) begin
        word.is_k = 1'b0;
        word.data = $urandom();
      end
      return word;
    endfunction

    function sata_dword_t transmit_frame();
      sata_dword_t word;
      int length;
      length = tx_current.dw.size();
      if (rx_primitive == PRIM_HOLD && tx_index >= 0 && tx_index <= length) begin
        return emit_primitive(PRIM_HOLDA, 1'b0);
      end
      if (own_hold > 0) begin
        own_hold--;
        return emit_primitive(PRIM_HOLD, 1'b0);
      end
      if (hold_percent > 0 && tx_index > 0 && tx_index < length && ($urandom() % 100) < hold_percent) begin
        own_hold = 1 + $urandom() % 6;
      end
      last_primitive = 32'h0;
      if (tx_index < 0) begin
        tx_index = 0;
        word.is_k = 1'b1;
        word.data = PRIM_SOF;
        return word;
      end
      word.is_k = 1'b0;
      if (tx_index < length) begin
        tx_crc = sata_crc_step(tx_crc, tx_current.dw[tx_index]);
        word.data = tx_current.dw[tx_index] ^ tx_scrambler.next();
      end else if (tx_index == length) begin
        word.data = (tx_crc ^ 32'(tx_current.corrupt)) ^ tx_scrambler.next();
      end else begin
        word.is_k = 1'b1;
        word.data = PRIM_EOF;
        state = LINK_TX_WAIT;
      end
      tx_index++;
      return word;
    endfunction

    function void frame_sent(bit good);
      fis_frame frame;
      frame = tx_queue.pop_front();
      tx_current = null;
      if (!good && signature_once && frame.signature) begin
        drop_signature();
        return;
      end
      if (good && frame.signature) begin
        signatures_sent++;
      end
      if (!good) begin
        frame.retries++;
        frame.corrupt = 1'b0;
        if (frame.read_data) begin
          fault($sformatf("host answered R_ERR to the Data FIS of tag %0d", frame.tag));
        end else if (frame.retries > 3) begin
          fault($sformatf("host refused FIS %02h four times", frame.dw[0][7:0]));
        end else begin
          tx_queue.push_front(frame);
        end
        return;
      end
      if (frame.read_data && active != null && active.tag == frame.tag) begin
        reads_done++;
        blocks_read += active.count;
        finished[active.tag] = active;
        queue_completion(active.tag);
        active = null;
      end

      if (frame.dw[0] == SDB_IDLE) begin
        idle_sdbs_taken++;
      end

      // Error byte of the last Register or Set Device Bits FIS that the host took
      if (frame.dw[0][7:0] == FIS_REG_D2H || frame.dw[0][7:0] == FIS_SET_DEVICE_BITS) begin
        register_error = frame.dw[0][31:24];
      end

      // Note when each block's command was reported complete
      if (frame.dw[0] == SDB_COMPLETION) begin
        for (int tag = 0; tag < 32; tag++) begin
          if (frame.dw[1][tag] && finished.exists(tag)) begin
            for (int block = 0; block < finished[tag].count; block++) begin
              block_done_at[finished[tag].lba + block] = $realtime;
            end
            finished.delete(tag);
          end
        end
      end
    endfunction

    // A drive may send its signature once only, so a refused or cut one is not sent again
    function void drop_signature();
      signatures_dropped++;
      note("signature not sent again");
    endfunction

    // Transport and command layers
    function void fis_received();
      logic [7:0] fis_type;
      fis_type = rx_frame[0][7:0];
      case (fis_type)
        FIS_REG_H2D: command_received();
        FIS_DATA: data_received();
        default: fault($sformatf("unexpected FIS type %02h from the host", fis_type));
      endcase
    endfunction

    function void send_fis(logic [31:0] dw[$], int tag, bit read_data);
      fis_frame frame;
      frame = new;
      frame.dw = dw;
      frame.tag = tag;
      frame.read_data = read_data;
      tx_queue.push_back(frame);
    endfunction

    function void command_received();
      ncq_command command;
      logic [7:0] opcode;
      int pending_writes;
      if (rx_frame.size() != 5) begin
        fault($sformatf("Register FIS of %0d dwords", rx_frame.size()));
        return;
      end
      if (!rx_frame[0][15]) begin
        note("device control FIS ignored");
        return;
      end
      opcode = rx_frame[0][23:16];
      if (opcode == ATA_READ_LOG_EXT || opcode == ATA_FLUSH_CACHE_EXT || opcode == ATA_IDENTIFY_DEVICE) begin
        plain_command_received(opcode);
        return;
      end
      if (opcode != ATA_READ_FPDMA && opcode != ATA_WRITE_FPDMA) begin
        unexpected_commands++;
        note($sformatf("command %02h aborted", opcode));
        send_fis('{32'h0451_4034, 32'h0, 32'h0, 32'h0, 32'h0}, -1, 1'b0);
        return;
      end
      command = new;
      command.write = opcode == ATA_WRITE_FPDMA;
      command.tag = rx_frame[3][7:3];
      command.count = {rx_frame[2][31:24], rx_frame[0][31:24]};
      command.lba = {rx_frame[2][23:0], rx_frame[1][23:0]};
      command.ready_at = strobes + latency_min + $urandom() % (latency_max - latency_min + 1);
      commands_taken++;

      // Abort a command that crossed the NCQ error on the wire, as a drive does until the host reads the log
      if (error_state) begin
        aborted_after_error++;
        note($sformatf("tag %0d aborted after the NCQ error", command.tag));
        send_fis('{32'h0441_4034, 32'h0, 32'h0, 32'h0, 32'h0}, -1, 1'b0);
        return;
      end
      if (rx_frame[1][31:24] != 8'h40) begin
        fault($sformatf("FPDMA command for tag %0d with Device %02h, not 40", command.tag, rx_frame[1][31:24]));
      end
      if (rx_frame[3][2:0] != 3'b000 || rx_frame[3][31:8] != 24'h0 || rx_frame[4] != 32'h0) begin
        fault($sformatf("FPDMA command for tag %0d with nonzero reserved fields (%08h %08h)", command.tag, rx_frame[3], rx_frame[4]));
      end
      if (command.count < 1 || command.count > 16) begin
        fault($sformatf("FPDMA command for tag %0d with %0d sectors", command.tag, command.count));
      end
      if (command.lba + command.count > capacity) begin
        fault($sformatf("FPDMA command for tag %0d past the end of the drive", command.tag));
      end
      if (queue.exists(command.tag) || (active != null && active.tag == command.tag)) begin
        fault($sformatf("tag %0d issued while still queued", command.tag));
      end
      queue[command.tag] = command;
      command_log.push_back(command);

      // Hold the mirror's rule of one write waiting for its data phase
      pending_writes = 0;
      foreach (queue[tag]) begin
        if (queue[tag].write) begin
          pending_writes++;
        end
      end
      if (one_write_pending_check && pending_writes > 1) begin
        fault($sformatf("%0d write chunks wait for their data phase", pending_writes));
      end
      send_fis('{32'h0040_0034, 32'h0, 32'h0, 32'h0, 32'h0}, -1, 1'b0);
      if (ncq_error_after >= 0) begin
        if (ncq_error_after == 0) begin
          raise_ncq_error();
        end
        ncq_error_after--;
      end
    endfunction

    function void raise_ncq_error();
      note("NCQ error, queue aborted");
      ncq_errors_sent++;
      abort_queue(-1, 0, 0, SDB_ABORTED);
    endfunction

    // Abort the whole queue with ERR, after reporting what had already completed
    function void abort_queue(int tag, longint unsigned lba, int count, logic [31:0] sdb);
      logic [31:0] bitmap;
      bitmap = 32'h0;
      foreach (completions[i]) begin
        bitmap[completions[i]] = 1'b1;
      end
      if (bitmap != 32'h0) begin
        send_fis('{SDB_COMPLETION, bitmap}, -1, 1'b0);
      end
      queue.delete();
      active = null;
      active_write_waiting = 1'b0;
      completions.delete();
      error_state = 1'b1;
      log_pending = 1'b1;
      log_tag = tag;
      log_lba = lba;
      log_count = count;
      log_status = sdb[23:16];
      log_error = sdb[31:24];
      send_fis('{sdb, 32'h0}, -1, 1'b0);
    endfunction

    // Unreadable sector in a read: the drive fails the command and aborts its queue
    function bit hits_unreadable(ncq_command command, output longint unsigned first);
      for (int block = 0; block < command.count; block++) begin
        if (unreadable.exists(command.lba + block)) begin
          first = command.lba + block;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Non-queued commands, answered by Register FIS or by PIO data-in
    function void plain_command_received(logic [7:0] opcode);
      plain_command command;
      logic [7:0] page[512];
      command = new;
      command.opcode = opcode;
      command.log_address = rx_frame[1][7:0];
      command.taken_at = $realtime;
      command.queue_empty = queued() == 0 && completions.size() == 0 && held_tag < 0 && finished.size() == 0;
      plain_log.push_back(command);
      if (!command.queue_empty) begin
        plain_with_queue++;
      end
      note($sformatf("command %02h taken with the queue %s", opcode, command.queue_empty ? "empty" : "not empty"));
      case (opcode)
        ATA_FLUSH_CACHE_EXT: begin
          flushes++;
          send_fis('{32'h0050_4034, 32'h0, 32'h0, 32'h0, 32'h0}, -1, 1'b0);
        end
        ATA_IDENTIFY_DEVICE: begin
          identifies++;
          for (int i = 0; i < 256; i++) begin
            page[2 * i] = identify_word(i) & 16'hFF;
            page[2 * i + 1] = identify_word(i) >> 8;
          end
          send_pio_in(page);
        end
        default: begin
          if (command.log_address != LOG_NCQ_ERROR || rx_frame[3][15:0] != 16'd1 || rx_frame[1][15:8] != 8'h0) begin
            unexpected_commands++;
            send_fis('{32'h0451_4034, 32'h0, 32'h0, 32'h0, 32'h0}, -1, 1'b0);
            return;
          end
          log_reads++;
          error_log(page);
          send_pio_in(page);
          error_state = 1'b0;
          log_pending = 1'b0;
        end
      endcase
    endfunction

    // PIO Setup (device to host, interrupt, Error and E_Status as set) and one Data FIS of 512 bytes
    function void send_pio_in(logic [7:0] page[512]);
      logic [31:0] frame[$];
      send_fis('{{pio_error, 24'h58_605F}, 32'h0, 32'h0, {pio_end_status, 24'h00_0001}, 32'h0000_0200}, -1, 1'b0);
      frame.push_back(32'h0000_0046);
      for (int i = 0; i < 128; i++) begin
        frame.push_back({page[4 * i + 3], page[4 * i + 2], page[4 * i + 1], page[4 * i]});
      end
      send_fis(frame, -1, 1'b1);
    endfunction

    // NCQ Command Error log page: tag or NQ, status, error, LBA and count, checksum in byte 511
    function void error_log(output logic [7:0] page[512]);
      logic [7:0] sum;
      for (int i = 0; i < 512; i++) begin
        page[i] = 8'h00;
      end
      if (log_pending && log_tag >= 0) begin
        page[0] = 8'(log_tag);
        page[2] = log_status;
        page[3] = log_error;
        page[4] = log_lba[7:0];
        page[5] = log_lba[15:8];
        page[6] = log_lba[23:16];
        page[7] = 8'h40;
        page[8] = log_lba[31:24];
        page[9] = log_lba[39:32];
        page[10] = log_lba[47:40];
        page[12] = 8'(log_count);
        page[13] = 8'(log_count >> 8);
      end else begin
        page[0] = 8'h80;
      end
      sum = 8'h00;
      for (int i = 0; i < 511; i++) begin
        sum += page[i];
      end
      page[511] = -sum;
    endfunction

    // IDENTIFY DEVICE words: the fields that a host reads, and word index and lane in every other word
    function logic [15:0] identify_word(int index);
      logic [7:0] sum;
      logic [15:0] value;
      case (index)
        0: return 16'h0040;
        49: return 16'h0300;
        53: return 16'h0006;
        75: return 16'h001F;
        76: return 16'h0106;
        80: return 16'h01F0;
        83: return 16'h4400;
        86: return 16'h0400;
        100: return capacity[15:0];
        101: return capacity[31:16];
        102: return capacity[47:32];
        103: return 16'h0;
        255: begin
          sum = 8'hA5;
          for (int i = 0; i < 255; i++) begin
            value = identify_word(i);
            sum += value[7:0] + value[15:8];
          end
          return {-sum, 8'hA5};
        end
        default: return {4'hB, 4'(lane), 8'(index)};
      endcase
    endfunction

    function void data_received();
      int expected;
      if (active == null || !active.write || !active_write_waiting) begin
        fault("Data FIS without a write data phase");
        return;
      end
      expected = active.count * 128;
      if (rx_frame.size() != expected + 1) begin
        fault($sformatf("Data FIS of %0d dwords for tag %0d, expected %0d", rx_frame.size() - 1, active.tag, expected));
        return;
      end
      for (int block = 0; block < active.count; block++) begin
        for (int word = 0; word < 128; word++) begin
          write_word(active.lba + block, word, rx_frame[1 + block * 128 + word]);
        end
        unreadable.delete(active.lba + block);
        write_lbas.push_back(active.lba + block);
      end
      writes_done++;
      blocks_written += active.count;
      finished[active.tag] = active;
      queue_completion(active.tag);
      active = null;
      active_write_waiting = 1'b0;
    endfunction

    function void queue_completion(int tag);
      if (tag == hold_tag && held_tag < 0) begin
        held_tag = tag;
        release_at = (hold_release_after >= 0) ? strobes + hold_release_after : 64'hFFFF_FFFF_FFFF_FFFF;
        return;
      end
      if (completions.size() == 0) begin
        completion_at = strobes + $urandom() % (completion_delay_max + 1);
      end
      completions.push_back(tag);
    endfunction

    // Start data phases and completions, out of order
    function void schedule();
      int ready[$];
      int pick;
      logic [31:0] bitmap;
      logic [31:0] frame[$];
      longint unsigned first_bad;
      if (error_state) begin
        return;
      end
      if (held_tag >= 0 && strobes >= release_at) begin
        if (completions.size() == 0) begin
          completion_at = strobes;
        end
        completions.push_back(held_tag);
        held_tag = -1;
      end
      if (completions.size() > 0 && !hold_completions && strobes >= completion_at && tx_queue.size() == 0) begin
        bitmap = 32'h0;
        foreach (completions[i]) begin
          bitmap[completions[i]] = 1'b1;
        end
        completions.delete();
        send_fis('{SDB_COMPLETION, bitmap}, -1, 1'b0);
      end
      if (active != null || tx_queue.size() > 0) begin
        return;
      end
      foreach (queue[tag]) begin
        if (queue[tag].ready_at <= strobes) begin
          ready.push_back(tag);
        end
      end
      if (ready.size() == 0) begin
        return;
      end
      pick = ready[$urandom() % ready.size()];
      active = queue[pick];
      queue.delete(pick);
      if (!active.write && hits_unreadable(active, first_bad)) begin
        medium_errors_sent++;
        note($sformatf("tag %0d reads unreadable LBA %0d, queue aborted", active.tag, first_bad));
        abort_queue(active.tag, active.lba, active.count, SDB_UNREADABLE);
        return;
      end
      if (active.write) begin
        active_write_waiting = 1'b1;
        if (($urandom() % 100) < auto_activate_percent) begin
          auto_activates++;
          send_fis('{32'h0000_8041, 32'(active.tag), 32'h0, 32'h0, 32'h0, 32'(active.count * 512), 32'h0}, active.tag, 1'b0);
        end else begin
          send_fis('{32'h0000_0041, 32'(active.tag), 32'h0, 32'h0, 32'h0, 32'(active.count * 512), 32'h0}, active.tag, 1'b0);
          send_fis('{32'h0000_0039}, active.tag, 1'b0);
        end
      end else begin
        send_fis('{32'h0000_2041, 32'(active.tag), 32'h0, 32'h0, 32'h0, 32'(active.count * 512), 32'h0}, active.tag, 1'b0);
        frame.push_back(32'h0000_0046);
        for (int block = 0; block < active.count; block++) begin
          for (int word = 0; word < 128; word++) begin
            frame.push_back(read_word(active.lba + block, word));
          end
        end
        send_fis(frame, active.tag, 1'b1);
      end
    endfunction

    // Send a Set Device Bits FIS with no tag on an idle link
    function void send_idle_sdb();
      idle_sdbs_sent++;
      send_fis('{SDB_IDLE, 32'h0}, -1, 1'b0);
    endfunction

    // Queue state for the checks
    function int queued();
      return queue.size() + (active != null ? 1 : 0);
    endfunction

    // Let a held completion go after a number of dwords
    function void release_held(int delay);
      release_at = strobes + delay;
    endfunction

  endclass

endpackage
