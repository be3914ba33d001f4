// Drive model with link flow control and cut frames

// Declared outside the bench module, because a class inside it keeps the simulator from flattening the
// module, and the bench then compiled several times slower
class sata_flow_drive extends sata_drive_pkg::sata_drive;
  int receive_hold_percent = 0;
  int sync_cut_every = 0;
  int unsigned receive_holds = 0;
  int unsigned holda_seen = 0;
  int unsigned frames_started = 0;
  int unsigned sync_cuts = 0;
  int hold_left = 0;

  function new(int lane_number, int seed);
    super.new(lane_number, seed);
  endfunction

  // Rewrite the dword just queued for the PHY: HOLD in place of R_IP, or SYNC in place of a FIS dword
  virtual function void strobe();
    phy_link_pkg::sata_dword_t word;
    int last;
    int queued;
    bit own_fis;
    queued = phy_link_pkg::lane_to_host[lane].size();
    super.strobe();
    last = phy_link_pkg::lane_to_host[lane].size() - 1;
    if (last < queued) begin
      return;
    end
    word = phy_link_pkg::lane_to_host[lane][last];

    // HOLD while a frame from the lane is coming in
    if (state == sata_drive_pkg::LINK_RX_DATA && rx_primitive == bench_pkg::PRIM_HOLDA) begin
      holda_seen++;
    end
    if (state == sata_drive_pkg::LINK_RX_DATA && word.is_k && word.data == bench_pkg::PRIM_R_IP) begin
      if (hold_left == 0 && receive_hold_percent > 0 && ($urandom() % 100) < receive_hold_percent) begin
        hold_left = 2 + $urandom() % 6;
      end
      if (hold_left > 0) begin
        hold_left--;
        receive_holds++;
        word.data = bench_pkg::PRIM_HOLD;
      end
    end

    // Cut every few own non-data FISes after two dwords with SYNC; the FIS stays queued and is sent again
    own_fis = 1'b0;
    if (state == sata_drive_pkg::LINK_TX_DATA && sync_cut_every > 0 && tx_current != null && tx_index == 3) begin
      own_fis = !tx_current.read_data && tx_current.dw[0][7:0] != bench_pkg::FIS_DATA;
    end
    if (own_fis) begin
      frames_started++;
      if (frames_started % sync_cut_every == 0) begin
        sync_cuts++;
        word.is_k = 1'b1;
        word.data = bench_pkg::PRIM_SYNC;
        tx_current = null;
        state = sata_drive_pkg::LINK_IDLE;
        idle_dwords = 0;
        note("own frame cut with SYNC");
      end
    end
    phy_link_pkg::lane_to_host[lane][last] = word;
  endfunction
endclass
