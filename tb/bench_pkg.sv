// Bench constants and codecs
package bench_pkg;

  // Register words
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] REG_USB_ADDRESS = 7'h05;
  localparam logic [6:0] REG_FRAME = 7'h06;
  localparam logic [6:0] REG_SCRATCH = 7'h07;
  localparam logic [6:0] REG_RELAY_STATUS = 7'h08;
  localparam logic [6:0] REG_SETUP_LOW = 7'h09;
  localparam logic [6:0] REG_SETUP_HIGH = 7'h0A;
  localparam logic [6:0] REG_OUT_DATA = 7'h0B;
  localparam logic [6:0] REG_OUT_CONTROL = 7'h0C;
  localparam logic [6:0] REG_IN_DATA = 7'h0D;
  localparam logic [6:0] REG_IN_CONTROL = 7'h0E;
  localparam logic [6:0] REG_EP0_CONTROL = 7'h0F;
  localparam logic [6:0] REG_ENDPOINT_CONTROL = 7'h10;
  localparam logic [6:0] REG_ANSWER_STATUS = 7'h11;
  localparam logic [6:0] REG_ANSWER_CONTROL = 7'h12;
  localparam logic [6:0] REG_DRIVE_STATE = 7'h18;
  localparam logic [6:0] REG_LANE_RESTART = 7'h19;
  localparam logic [6:0] REG_REBUILD_CONTROL = 7'h1A;
  localparam logic [6:0] REG_REBUILD_END_LOW = 7'h1B;
  localparam logic [6:0] REG_REBUILD_END_HIGH = 7'h1C;
  localparam logic [6:0] REG_WINDOW_LOW = 7'h1D;
  localparam logic [6:0] REG_WINDOW_HIGH = 7'h1E;
  localparam logic [6:0] REG_MIRROR_STATUS = 7'h1F;
  localparam logic [6:0] REG_LANE0_STATUS = 7'h20;
  localparam logic [6:0] REG_LANE1_STATUS = 7'h24;
  localparam logic [6:0] REG_DRIVE_CONTROL = 7'h28;
  localparam logic [6:0] REG_DRIVE_STATUS = 7'h29;
  localparam logic [6:0] REG_LED_CONTROL = 7'h2A;
  localparam logic [6:0] REG_BIST_CONTROL = 7'h30;
  localparam logic [6:0] REG_BIST_STATUS = 7'h31;
  localparam logic [6:0] REG_BIST_FIRST_FAIL = 7'h32;
  localparam logic [6:0] REG_BIST_RESERVED = 7'h33;
  localparam logic [6:0] REG_PASSTHROUGH0 = 7'h40;
  localparam logic [6:0] REG_PASSTHROUGH1 = 7'h48;

  // Pass-through words, from the lane's base
  localparam logic [6:0] PT_COMMAND = 7'd0;
  localparam logic [6:0] PT_LBA_LOW = 7'd1;
  localparam logic [6:0] PT_LBA_HIGH = 7'd2;
  localparam logic [6:0] PT_CONTROL = 7'd3;
  localparam logic [6:0] PT_STATUS = 7'd4;
  localparam logic [6:0] PT_DATA = 7'd5;
  localparam int PT_START = 0;
  localparam int PT_DATA_IN = 1;
  localparam int PT_DISCARD = 2;
  localparam int PT_PENDING = 0;
  localparam int PT_DONE = 4;
  localparam int PT_FAILED = 5;
  localparam int PT_DATA_ERROR = 6;
  localparam int PT_UNDERRUN = 7;
  localparam int PT_WINDOW_VALID = 8;

  // CONTROL bits
  localparam int CONTROL_JBOD = 0;
  localparam int CONTROL_USB_CONNECT = 1;
  localparam int CONTROL_USB_CONFIGURED = 2;
  localparam int CONTROL_FAST_TIMERS = 3;
  localparam int CONTROL_CORE_RESET = 8;
  localparam int CONTROL_UTMI_RESET = 9;

  // Mirror engine fields
  localparam int DRIVE_MEMBER = 0;
  localparam int DRIVE_FAILED = 1;
  localparam int DRIVE_REBUILDING = 2;
  localparam int DRIVE_ABSENT = 3;
  localparam int REBUILD_START = 0;
  localparam int REBUILD_STOP = 1;
  localparam int REBUILD_SOURCE = 4;
  localparam int REBUILD_ACTIVE = 8;
  localparam int REBUILD_WINDOW_VALID = 9;
  localparam int REBUILD_READ_ERROR = 10;
  localparam int MIRROR_CAUSE_FAILED = 0;
  localparam int MIRROR_CAUSE_DONE = 2;
  localparam int MIRROR_CAUSE_STOPPED = 3;
  localparam int MIRROR_CAUSE_READ_ERROR = 4;
  localparam int MIRROR_IDLE = 16;

  // Memory BIST fields
  localparam int BIST_START = 0;
  localparam int BIST_MODE = 1;
  localparam int BIST_DONE = 0;
  localparam int BIST_RUNNING = 1;
  localparam int BIST_FAIL = 2;

  // IRQ_STATUS bits
  localparam int IRQ_SETUP = 0;
  localparam int IRQ_EP0_DONE = 1;
  localparam int IRQ_RELAYED_IU = 2;
  localparam int IRQ_DRIVE_FAILED = 3;
  localparam int IRQ_REBUILD_DONE = 4;
  localparam int IRQ_BIST_DONE = 5;
  localparam int IRQ_BUS_RESET = 6;
  localparam int IRQ_PRESENCE = 7;

  // Relay fields
  localparam int RELAY_HELD = 0;
  localparam int RELAY_HELD_IU = 1;
  localparam int RELAY_IU_OPEN = 2;
  localparam int RELAY_IN_OPEN = 3;
  localparam logic [31:0] EP0_STALL = 32'h1;
  localparam logic [31:0] EP0_STATUS_READY = 32'h2;
  localparam logic [31:0] IN_OPEN = 32'h1;
  localparam logic [31:0] IN_COMMIT = 32'h2;
  localparam logic [31:0] ANSWER_READ_READY = 32'h1;
  localparam logic [31:0] ANSWER_SENSE = 32'h2;
  localparam logic [31:0] ANSWER_RESPONSE = 32'h4;

  // Rebuild rate R beside the host's mirrored writes, as the specification derives it for this drive model.
  // The workload run holds the rebuild to 80% of it.
  localparam real REBUILD_RATE_MBPS = 71.0;

  localparam logic [31:0] CHIP_ID = 32'h5544_5231;
  localparam logic [31:0] REGISTER_ERROR = 32'hDEAD_DEAD;

  // USB PIDs as sent on the bus
  localparam byte unsigned PID_OUT = 8'hE1;
  localparam byte unsigned PID_IN = 8'h69;
  localparam byte unsigned PID_SOF = 8'hA5;
  localparam byte unsigned PID_SETUP = 8'h2D;
  localparam byte unsigned PID_PING = 8'hB4;
  localparam byte unsigned PID_DATA0 = 8'hC3;
  localparam byte unsigned PID_DATA1 = 8'h4B;
  localparam byte unsigned PID_DATA2 = 8'h87;
  localparam byte unsigned PID_MDATA = 8'h0F;
  localparam byte unsigned PID_ACK = 8'hD2;
  localparam byte unsigned PID_NAK = 8'h5A;
  localparam byte unsigned PID_STALL = 8'h1E;
  localparam byte unsigned PID_NYET = 8'h96;

  // UAS information units
  localparam byte unsigned IU_COMMAND = 8'h01;
  localparam byte unsigned IU_SENSE = 8'h03;
  localparam byte unsigned IU_RESPONSE = 8'h04;
  localparam byte unsigned IU_TASK = 8'h05;
  localparam byte unsigned IU_READ_READY = 8'h06;
  localparam byte unsigned IU_WRITE_READY = 8'h07;

  // SCSI operation codes and status
  localparam byte unsigned OP_TEST_UNIT_READY = 8'h00;
  localparam byte unsigned OP_SYNCHRONIZE_CACHE_10 = 8'h35;
  localparam byte unsigned OP_READ_10 = 8'h28;
  localparam byte unsigned OP_WRITE_10 = 8'h2A;
  localparam byte unsigned OP_READ_16 = 8'h88;
  localparam byte unsigned OP_WRITE_16 = 8'h8A;
  localparam byte unsigned SCSI_GOOD = 8'h00;
  localparam byte unsigned SCSI_CHECK_CONDITION = 8'h02;
  localparam byte unsigned SCSI_TASK_SET_FULL = 8'h28;
  localparam byte unsigned RESPONSE_OVERLAPPED_TAG = 8'h0A;
  localparam byte unsigned SENSE_MEDIUM_ERROR = 8'h03;
  localparam byte unsigned SENSE_ABORTED_COMMAND = 8'h0B;

  // SATA primitives, K28.3 or K28.5 in byte 0
  localparam logic [31:0] PRIM_ALIGN = 32'h7B4A_4ABC;
  localparam logic [31:0] PRIM_CONT = 32'h9999_AA7C;
  localparam logic [31:0] PRIM_DMAT = 32'h3636_B57C;
  localparam logic [31:0] PRIM_EOF = 32'hD5D5_B57C;
  localparam logic [31:0] PRIM_HOLD = 32'hD5D5_AA7C;
  localparam logic [31:0] PRIM_HOLDA = 32'h9595_AA7C;
  localparam logic [31:0] PRIM_PMACK = 32'h9595_957C;
  localparam logic [31:0] PRIM_PMNAK = 32'hF5F5_957C;
  localparam logic [31:0] PRIM_PMREQ_P = 32'h1717_B57C;
  localparam logic [31:0] PRIM_PMREQ_S = 32'h7575_957C;
  localparam logic [31:0] PRIM_R_ERR = 32'h5656_B57C;
  localparam logic [31:0] PRIM_R_IP = 32'h5555_B57C;
  localparam logic [31:0] PRIM_R_OK = 32'h3535_B57C;
  localparam logic [31:0] PRIM_R_RDY = 32'h4A4A_957C;
  localparam logic [31:0] PRIM_SOF = 32'h3737_B57C;
  localparam logic [31:0] PRIM_SYNC = 32'hB5B5_957C;
  localparam logic [31:0] PRIM_WTRM = 32'h5858_B57C;
  localparam logic [31:0] PRIM_X_RDY = 32'h5757_B57C;

  // FIS types
  localparam byte unsigned FIS_REG_H2D = 8'h27;
  localparam byte unsigned FIS_REG_D2H = 8'h34;
  localparam byte unsigned FIS_DMA_ACTIVATE = 8'h39;
  localparam byte unsigned FIS_DMA_SETUP = 8'h41;
  localparam byte unsigned FIS_DATA = 8'h46;
  localparam byte unsigned FIS_SET_DEVICE_BITS = 8'hA1;

  // ATA commands
  localparam byte unsigned ATA_READ_FPDMA = 8'h60;
  localparam byte unsigned ATA_WRITE_FPDMA = 8'h61;
  localparam byte unsigned ATA_READ_LOG_EXT = 8'h2F;
  localparam byte unsigned ATA_FLUSH_CACHE_EXT = 8'hEA;
  localparam byte unsigned ATA_IDENTIFY_DEVICE = 8'hEC;

  // Data pattern of a block, one 32-bit word at a time
  function automatic logic [31:0] block_word(int unsigned lun, longint unsigned lba, int word, int unsigned version);
    logic [63:0] mix;
    mix = {lba[31:0], 32'(word)} ^ {32'(version) * 32'h9E37_79B9, 32'(lun) * 32'h85EB_CA6B};
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return mix[31:0];
  endfunction

  // Content of a block never written, per drive
  function automatic logic [31:0] blank_word(int drive, longint unsigned lba, int word);
    return block_word(32'h100 + drive, lba, word, 0);
  endfunction

  // CRC5 of a token's 11 bits, sent bit 0 first
  function automatic logic [4:0] usb_crc5(logic [10:0] value);
    logic [4:0] crc;
    crc = 5'h1F;
    for (int i = 0; i < 11; i++) begin
      if (crc[4] ^ value[i]) begin
        crc = {crc[3:0], 1'b0} ^ 5'h05;
      end else begin
        crc = {crc[3:0], 1'b0};
      end
    end
    crc = ~crc;
    return {crc[0], crc[1], crc[2], crc[3], crc[4]};
  endfunction

  // CRC16 of a data payload, low byte sent first
  function automatic logic [15:0] usb_crc16(const ref byte unsigned data[$], input int first, input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ 16'(data[i]);
      for (int b = 0; b < 8; b++) begin
        if (crc[0]) begin
          crc = (crc >> 1) ^ 16'hA001;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  // SATA CRC32 step over one dword, bit 31 first
  function automatic logic [31:0] sata_crc_step(logic [31:0] crc, logic [31:0] data);
    logic [31:0] value;
    value = crc ^ data;
    for (int i = 0; i < 32; i++) begin
      if (value[31]) begin
        value = (value << 1) ^ 32'h04C1_1DB7;
      end else begin
        value = value << 1;
      end
    end
    return value;
  endfunction

  localparam logic [31:0] SATA_CRC_SEED = 32'h5232_5032;

  // SATA scrambler, restarted at each SOF
  class sata_scrambler;
    logic [15:0] state;

    function new();
      state = 16'hFFFF;
    endfunction

    function void restart();
      state = 16'hFFFF;
    endfunction

    function logic [31:0] next();
      logic [31:0] value;
      logic bit_out;
      for (int i = 0; i < 32; i++) begin
        bit_out = state[15];
        value[i] = bit_out;
        state = {state[14:0], 1'b0} ^ (bit_out ? 16'hA011 : 16'h0000);
      end
      return value;
    endfunction
  endclass

  function automatic string primitive_name(logic [31:0] value);
    case (value)
      PRIM_ALIGN: return "ALIGN";
      PRIM_CONT: return "CONT";
      PRIM_DMAT: return "DMAT";
      PRIM_EOF: return "EOF";
      PRIM_HOLD: return "HOLD";
      PRIM_HOLDA: return "HOLDA";
      PRIM_R_ERR: return "R_ERR";
      PRIM_R_IP: return "R_IP";
      PRIM_R_OK: return "R_OK";
      PRIM_R_RDY: return "R_RDY";
      PRIM_SOF: return "SOF";
      PRIM_SYNC: return "SYNC";
      PRIM_WTRM: return "WTRM";
      PRIM_X_RDY: return "X_RDY";
      PRIM_PMREQ_P: return "PMREQ_P";
      PRIM_PMREQ_S: return "PMREQ_S";
      PRIM_PMACK: return "PMACK";
      PRIM_PMNAK: return "PMNAK";
      default: return $sformatf("K%08h", value);
    endcase
  endfunction

endpackage
