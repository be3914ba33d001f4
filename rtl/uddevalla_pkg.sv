// Shared constants
package uddevalla_pkg;

  // Buffer geometry
  localparam int SECTORS = 64;
  localparam int WORDS_PER_SECTOR = 64;
  localparam int BANKS = 8;
  localparam int CHUNK_SECTORS = 16;
  localparam int TAG_SLOTS = 32;

  // Tracked mirrored writes, 8 to 32; each entry costs about 600 cells
  localparam int TRACKED_WRITES = 8;

  // Sector rings per class
  localparam logic [5:0] WRITE_FIRST = 6'd0;
  localparam logic [5:0] WRITE_LAST = 6'd31;
  localparam logic [5:0] READ_FIRST = 6'd32;
  localparam logic [5:0] READ_LAST = 6'd47;
  localparam logic [5:0] REBUILD_FIRST = 6'd48;
  localparam logic [5:0] REBUILD_LAST = 6'd63;

  localparam logic [1:0] CLASS_WRITE = 2'd0;
  localparam logic [1:0] CLASS_READ = 2'd1;
  localparam logic [1:0] CLASS_REBUILD = 2'd2;

  // Status codes towards the status IU
  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_MEDIUM_ERROR = 2'd1;
  localparam logic [1:0] STATUS_ABORTED = 2'd2;
  localparam logic [1:0] STATUS_WRITE_ERROR = 2'd3;

  // USB endpoints
  localparam logic [3:0] EP_CONTROL = 4'd0;
  localparam logic [3:0] EP_COMMAND = 4'd1;
  localparam logic [3:0] EP_STATUS = 4'd2;
  localparam logic [3:0] EP_DATA_IN = 4'd3;
  localparam logic [3:0] EP_DATA_OUT = 4'd4;

  // Root clock gates of clk_core, in enable vector order
  localparam int GATE_UAS = 0;
  localparam int GATE_MIRROR = 1;
  localparam int GATE_FEEDER = 2;
  localparam int GATE_ALLOCATOR = 3;
  localparam int GATE_LANE0 = 4;
  localparam int GATE_LANE1 = 5;
  localparam int GATE_BUFFER = 6;
  localparam int GATE_BIST = 7;
  localparam int GATE_PASSTHROUGH = 8;
  localparam int GATES = 9;

  // Register port
  localparam logic [31:0] CHIP_ID = 32'h5544_5231;
  localparam logic [31:0] REGISTER_ERROR = 32'hDEAD_DEAD;

  // Next sector of the same class ring
  function automatic logic [5:0] sector_next(logic [5:0] sector);
    if (sector == WRITE_LAST) begin
      return WRITE_FIRST;
    end
    if (sector == READ_LAST) begin
      return READ_FIRST;
    end
    if (sector == REBUILD_LAST) begin
      return REBUILD_FIRST;
    end
    return sector + 6'd1;
  endfunction

  // Class of a sector number
  function automatic logic [1:0] sector_class(logic [5:0] sector);
    if (sector <= WRITE_LAST) begin
      return CLASS_WRITE;
    end
    if (sector <= READ_LAST) begin
      return CLASS_READ;
    end
    return CLASS_REBUILD;
  endfunction

endpackage
