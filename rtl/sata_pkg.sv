// SATA lane constants
package sata_pkg;

  // Primitive dwords, byte 0 first on the wire
  localparam logic [31:0] PRIM_SYNC_WORD = 32'hB5B5_957C;
  localparam logic [31:0] PRIM_X_RDY_WORD = 32'h5757_B57C;
  localparam logic [31:0] PRIM_R_RDY_WORD = 32'h4A4A_957C;
  localparam logic [31:0] PRIM_SOF_WORD = 32'h3737_B57C;
  localparam logic [31:0] PRIM_EOF_WORD = 32'hD5D5_B57C;
  localparam logic [31:0] PRIM_WTRM_WORD = 32'h5858_B57C;
  localparam logic [31:0] PRIM_R_IP_WORD = 32'h5555_B57C;
  localparam logic [31:0] PRIM_R_OK_WORD = 32'h3535_B57C;
  localparam logic [31:0] PRIM_R_ERR_WORD = 32'h5656_B57C;
  localparam logic [31:0] PRIM_HOLD_WORD = 32'hD5D5_AA7C;
  localparam logic [31:0] PRIM_HOLDA_WORD = 32'h9595_AA7C;
  localparam logic [31:0] PRIM_CONT_WORD = 32'h9999_AA7C;
  localparam logic [31:0] PRIM_DMAT_WORD = 32'h3636_B57C;

  // Decoded primitive codes
  typedef enum logic [3:0] {
    PRIM_OTHER = 4'd0,
    PRIM_SYNC = 4'd1,
    PRIM_X_RDY = 4'd2,
    PRIM_R_RDY = 4'd3,
    PRIM_SOF = 4'd4,
    PRIM_EOF = 4'd5,
    PRIM_WTRM = 4'd6,
    PRIM_R_IP = 4'd7,
    PRIM_R_OK = 4'd8,
    PRIM_R_ERR = 4'd9,
    PRIM_HOLD = 4'd10,
    PRIM_HOLDA = 4'd11,
    PRIM_CONT = 4'd12,
    PRIM_DMAT = 4'd13
  } primitive_t;

  // FIS types
  localparam logic [7:0] FIS_REG_H2D = 8'h27;
  localparam logic [7:0] FIS_REG_D2H = 8'h34;
  localparam logic [7:0] FIS_DMA_ACTIVATE = 8'h39;
  localparam logic [7:0] FIS_DMA_SETUP = 8'h41;
  localparam logic [7:0] FIS_DATA = 8'h46;
  localparam logic [7:0] FIS_PIO_SETUP = 8'h5F;
  localparam logic [7:0] FIS_SET_DEVICE_BITS = 8'hA1;

  // ATA commands
  localparam logic [7:0] ATA_READ_FPDMA_QUEUED = 8'h60;
  localparam logic [7:0] ATA_WRITE_FPDMA_QUEUED = 8'h61;
  localparam logic [7:0] ATA_READ_LOG_EXT = 8'h2F;

  // NCQ command error log page
  localparam logic [7:0] LOG_NCQ_ERROR = 8'h10;

  // Status register bits
  localparam int STATUS_ERR = 0;
  localparam int STATUS_DF = 5;
  localparam int STATUS_BSY = 7;

  // Frame checks
  localparam logic [31:0] CRC_SEED = 32'h5232_5032;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [15:0] SCRAMBLER_SEED = 16'hF0F6;

  // Failure causes, one bit each
  localparam int CAUSE_LINK_LOST = 0;
  localparam int CAUSE_ABSENT = 1;
  localparam int CAUSE_TIMEOUT = 2;
  localparam int CAUSE_NCQ_ERROR = 3;
  localparam int CAUSE_LINK_ERROR = 4;
  localparam int CAUSE_PROTOCOL = 5;

endpackage
