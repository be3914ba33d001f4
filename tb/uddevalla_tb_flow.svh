// Flow-control drives in the jbod run

  // Put flow-control drives in place of both drive models, before any setting of the run. Each sends HOLD in
  // one of ten dwords of a frame, and cuts every seventh of its own non-data FISes.
  task use_flow_drives();
    sata_flow_drive flow;
    for (int n = 0; n < 2; n++) begin
      flow = new(n, 0);

      // CONT would repeat a HOLD that replaced R_IP, so the drives send every primitive in full
      flow.use_cont = 1'b0;
      flow.hold_percent = 10;
      flow.receive_hold_percent = 10;
      flow.sync_cut_every = 7;
      drive[n] = flow;
      drive[n].attach();
    end
  endtask

  // Both directions of flow control seen, and each cut frame counted by its lane
  task check_flow_drives();
    sata_flow_drive flow;
    logic [31:0] value;
    $display("%0t link flow control and cut frames", $realtime);
    for (int n = 0; n < 2; n++) begin
      void'($cast(flow, drive[n]));
      check(flow.receive_holds > 0, $sformatf("drive %0d sent HOLD while receiving (%0d dwords)", n, flow.receive_holds));
      check(flow.holda_seen > 0, $sformatf("lane %0d answered the drive's HOLD with HOLDA (%0d dwords)", n, flow.holda_seen));
      check(flow.sync_cuts > 0, $sformatf("drive %0d cut %0d own frames with SYNC", n, flow.sync_cuts));
      u_mcu.read_register(REG_LANE0_STATUS + 7'(4 * n) + 7'd2, value);
      check(value[7:0] == 8'(flow.sync_cuts) && value[15:8] == 8'h0,
            $sformatf("LANE_ERRORS %08h of lane %0d counts %0d frames cut by SYNC and no refused frame", value, n, flow.sync_cuts));
      u_mcu.write_register(REG_LANE0_STATUS + 7'(4 * n) + 7'd2, 32'h1);
      u_mcu.read_register(REG_LANE0_STATUS + 7'(4 * n) + 7'd2, value);
      check(value[7:0] == 8'h0, $sformatf("LANE_ERRORS %08h of lane %0d after write 1 to bit 0", value, n));
    end
  endtask

  // Run these checks in a process of their own. The simulator's C++ compiler slows down sharply on one
  // very long initial block, and every task that the run calls is expanded into it.
  string flow_check_name;
  bit flow_check_busy;
  event flow_check_start;

  initial begin
    forever begin
      @(flow_check_start);
      case (flow_check_name)
        "flow drives": use_flow_drives();
        "flow checks": check_flow_drives();
        default: check(1'b0, {"unknown check ", flow_check_name});
      endcase
      flow_check_busy = 1'b0;
    end
  end

  task flow_check(string name);
    flow_check_name = name;
    flow_check_busy = 1'b1;
    -> flow_check_start;
    wait (!flow_check_busy);
  endtask
