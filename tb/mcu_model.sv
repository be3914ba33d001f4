// Microcontroller on the SPI register port
// Its tasks are automatic, because the interrupt service and the run call them at the same time.
// With static tasks a call waiting for the bus takes the address that a later call wrote.
module automatic mcu_model (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input wire spi_miso,
  input wire spi_irq_n
);
  import bench_pkg::*;

  localparam realtime HALF_PERIOD = 25ns;

  bit busy;
  bit service_enabled;
  bit quiet;
  int unsigned errors;
  int unsigned frames;
  realtime last_rise;
  bit miso_checked;

  // Events seen by the interrupt service
  int unsigned setups_seen;
  int unsigned drive_failures;
  int unsigned rebuilds_done;
  int unsigned rebuilds_stopped;
  int unsigned rebuild_causes;
  int unsigned rebuild_read_errors;
  logic [31:0] last_mirror_status;
  int unsigned bist_done_seen;
  int unsigned bus_resets;
  int unsigned presence_changes;
  int unsigned relayed_seen;
  logic [31:0] last_irq_status;

  // SYNCHRONIZE CACHE answered by FLUSH CACHE EXT to each linked drive
  bit flush_on_sync = 1'b1;
  int unsigned syncs_seen;
  int unsigned flushes_sent[2];
  int unsigned flushes_failed;
  logic [6:0] usb_address;
  bit configured;
  logic [31:0] control_shadow;

  initial begin
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  function void fault(string text);
    errors++;
    $display("ERROR %0t mcu: %s", $realtime, text);
  endfunction

  function void note(string text);
    if (!quiet) begin
      $display("%0t mcu: %s", $realtime, text);
    end
  endfunction

  // MISO may change only up to 22 ns after a rising spi_sck, also between frames
  always @(spi_miso) begin
    if (miso_checked && $realtime - last_rise > 22ns) begin
      fault($sformatf("spi_miso changed %0t after the rising spi_sck edge (spi_cs_n %b)", $realtime - last_rise, spi_cs_n));
    end
  end

  // Rising spi_sck edge n of a frame, counted from 1, after spi_cs_n falls
  function realtime edge_time(int number);
    return HALF_PERIOD + (number - 1) * 2 * HALF_PERIOD;
  endfunction

  task acquire();
    while (busy) begin
      #(HALF_PERIOD);
    end
    busy = 1'b1;
  endtask

  // One frame, MSB first; abort_bits >= 0 raises spi_cs_n after that many bits
  task frame(input byte unsigned out_bytes[$], output byte unsigned in_bytes[$], input int abort_bits = -1, input realtime select_gap = 60ns);
    byte unsigned value;
    int bit_count;
    in_bytes.delete();
    spi_cs_n = 1'b0;
    miso_checked = 1'b1;
    bit_count = 0;
    foreach (out_bytes[i]) begin
      value = 8'h00;
      for (int b = 7; b >= 0; b--) begin
        if (abort_bits >= 0 && bit_count == abort_bits) begin
          break;
        end
        spi_mosi = out_bytes[i][b];
        #(HALF_PERIOD);

        // Sample MISO just ahead of the rising edge.
        // The first bit of a frame holds the previous frame's last bit, which
        // is undefined after power-up and carries no data.
        value[b] = spi_miso;
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1 && !(i == 0 && b == 7)) begin
          fault($sformatf("spi_miso is %b in byte %0d bit %0d", spi_miso, i, b));
        end
        spi_sck = 1'b1;
        last_rise = $realtime;
        #(HALF_PERIOD);
        spi_sck = 1'b0;
        bit_count++;
      end
      in_bytes.push_back(value);
      if (abort_bits >= 0 && bit_count == abort_bits) begin
        break;
      end
    end
    #(HALF_PERIOD);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    frames++;
    #(select_gap);
  endtask

  task write_register(logic [6:0] address, logic [31:0] data);
    byte unsigned in_bytes[$];
    acquire();
    frame('{{1'b0, address}, data[31:24], data[23:16], data[15:8], data[7:0]}, in_bytes);
    busy = 1'b0;

    // Ignore the first bit, which holds the previous frame's last bit
    if ({in_bytes[0][6:0], in_bytes[1], in_bytes[2], in_bytes[3], in_bytes[4]} != 39'h0) begin
      fault($sformatf("spi_miso not low during a write of %02h", address));
    end
  endtask

  task read_register(logic [6:0] address, output logic [31:0] data);
    byte unsigned in_bytes[$];
    acquire();
    frame('{{1'b1, address}, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, in_bytes);
    busy = 1'b0;
    if (in_bytes[0][6:0] != 7'h00 || in_bytes[1] != 8'h00) begin
      fault($sformatf("command and turnaround bytes of a read of %02h are %02h %02h", address, in_bytes[0], in_bytes[1]));
    end
    data = {in_bytes[2], in_bytes[3], in_bytes[4], in_bytes[5]};
  endtask

  task expect_register(logic [6:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (expected & mask)) begin
      fault($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
    end
  endtask

  task poll_register(logic [6:0] address, logic [31:0] expected, logic [31:0] mask, input int timeout_us, input string what);
    logic [31:0] data;
    realtime limit;
    limit = $realtime + timeout_us * 1us;
    forever begin
      read_register(address, data);
      if ((data & mask) == (expected & mask)) begin
        return;
      end
      if ($realtime > limit) begin
        fault($sformatf("%s: register %02h stays %08h, waiting for %08h under mask %08h", what, address, data, expected, mask));
        return;
      end
    end
  endtask

  task set_control(logic [31:0] value);
    control_shadow = value;
    write_register(REG_CONTROL, value);
  endtask

  // Interrupt service for the relayed control endpoint and the drive events
  task service();
    logic [31:0] status;
    forever begin
      wait (service_enabled && spi_irq_n === 1'b0);
      read_register(REG_IRQ_STATUS, status);
      if (status == REGISTER_ERROR) begin
        continue;
      end
      last_irq_status = status;
      write_register(REG_IRQ_STATUS, status);
      if (status[IRQ_SETUP]) begin
        setups_seen++;
        control_request();
      end
      if (status[IRQ_RELAYED_IU]) begin
        relayed_seen++;
        relayed_iu();
      end
      if (status[IRQ_DRIVE_FAILED]) begin
        drive_failures++;
        note("drive failure reported");
      end
      if (status[IRQ_REBUILD_DONE]) begin
        note("rebuild done");
      end

      // Clear the mirror engine's own causes, so that the next one raises its interrupt again
      if (status[IRQ_DRIVE_FAILED] || status[IRQ_REBUILD_DONE]) begin
        read_register(REG_MIRROR_STATUS, last_mirror_status);
        if (last_mirror_status != REGISTER_ERROR) begin
          if (last_mirror_status[MIRROR_CAUSE_DONE]) begin
            rebuild_causes++;
          end
          if (last_mirror_status[MIRROR_CAUSE_STOPPED]) begin
            rebuilds_stopped++;
            note("rebuild stopped early");
          end
          if (last_mirror_status[MIRROR_CAUSE_READ_ERROR]) begin
            rebuild_read_errors++;
            note("rebuild read error");
          end
          write_register(REG_MIRROR_STATUS, {27'h0, last_mirror_status[4:0]});
        end
      end
      if (status[IRQ_REBUILD_DONE]) begin
        rebuilds_done++;
      end
      if (status[IRQ_BIST_DONE]) begin
        bist_done_seen++;
      end
      if (status[IRQ_BUS_RESET]) begin
        bus_resets++;
        configured = 1'b0;
        control_shadow[CONTROL_USB_CONFIGURED] = 1'b0;
        write_register(REG_USB_ADDRESS, 32'h0);
        write_register(REG_CONTROL, control_shadow);
      end
      if (status[IRQ_PRESENCE]) begin
        presence_changes++;
      end
    end
  endtask

  // Answer a relayed SETUP
  task control_request();
    logic [31:0] low;
    logic [31:0] high;
    byte unsigned request;
    byte unsigned request_type;
    int length;
    read_register(REG_SETUP_LOW, low);
    read_register(REG_SETUP_HIGH, high);
    request_type = low[7:0];
    request = low[15:8];
    length = high[31:16];
    note($sformatf("SETUP %02h %02h value %04h length %0d", request_type, request, low[31:16], length));
    case (request)
      8'h05: begin
        usb_address = low[22:16];
        write_register(REG_EP0_CONTROL, EP0_STATUS_READY);
        poll_register(REG_EP0_CONTROL, 32'h0, EP0_STATUS_READY, 200, "SET_ADDRESS status stage");
        write_register(REG_USB_ADDRESS, 32'(usb_address));
      end
      8'h09: begin
        configured = low[23:16] != 0;
        control_shadow[CONTROL_USB_CONFIGURED] = configured;
        write_register(REG_CONTROL, control_shadow);
        write_register(REG_EP0_CONTROL, EP0_STATUS_READY);
      end
      8'h06: begin
        send_descriptor(low[31:24], length);
      end
      default: begin
        write_register(REG_EP0_CONTROL, EP0_STALL);
      end
    endcase
  endtask

  // Fill and commit one IN packet on an endpoint
  task send_packet(byte unsigned data[$], int endpoint);
    logic [31:0] word;
    write_register(REG_IN_CONTROL, IN_OPEN);
    poll_register(REG_RELAY_STATUS, 32'(1) << RELAY_IN_OPEN, 32'(1) << RELAY_IN_OPEN, 200, "IN packet opens");
    for (int i = 0; i < data.size(); i += 4) begin
      word = 32'h0;
      for (int j = 0; j < 4 && i + j < data.size(); j++) begin
        word[8 * j +: 8] = data[i + j];
      end
      write_register(REG_IN_DATA, word);
    end
    write_register(REG_IN_CONTROL, IN_COMMIT | (32'(endpoint) << 4) | (32'(data.size()) << 16));
  endtask

  // Device descriptor, 18 bytes, high speed, one configuration
  task send_descriptor(byte unsigned kind, int length);
    byte unsigned data[$];
    if (kind != 8'h01) begin
      write_register(REG_EP0_CONTROL, EP0_STALL);
      return;
    end
    data = '{8'd18, 8'h01, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'd64, 8'h34, 8'h12, 8'h31, 8'h52,
             8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h01};
    while (data.size() > length) begin
      void'(data.pop_back());
    end
    send_packet(data, 0);
    write_register(REG_EP0_CONTROL, EP0_STATUS_READY);
  endtask

  // Take a relayed IU and answer it: GOOD for a command, complete for task management
  byte unsigned last_iu[$];

  task relayed_iu();
    logic [31:0] status;
    logic [31:0] word;
    int length;
    read_register(REG_RELAY_STATUS, status);
    if (!status[RELAY_HELD] || !status[RELAY_HELD_IU]) begin
      return;
    end
    length = status[25:16];
    last_iu.delete();
    for (int i = 0; i < (length + 3) / 4; i++) begin
      read_register(REG_OUT_DATA, word);
      for (int j = 0; j < 4 && 4 * i + j < length; j++) begin
        last_iu.push_back(word[8 * j +: 8]);
      end
    end
    write_register(REG_OUT_CONTROL, 32'h1);
    note($sformatf("relayed IU %02h of %0d bytes", last_iu[0], length));
    if (last_iu[0] == IU_COMMAND && length >= 17 && last_iu[16] == OP_SYNCHRONIZE_CACHE_10 && flush_on_sync) begin
      flush_drives();
    end
    write_register(REG_ANSWER_STATUS, 32'h0);
    if (last_iu[0] == IU_TASK) begin
      write_register(REG_ANSWER_CONTROL, ANSWER_RESPONSE);
    end else begin
      write_register(REG_ANSWER_CONTROL, ANSWER_SENSE);
    end
  endtask

  // Flush every drive whose link is up, one lane after the other
  task flush_drives();
    logic [31:0] status;
    logic [7:0] ata_status;
    logic [7:0] ata_error;
    logic [31:0] data[$];
    bit good;
    syncs_seen++;
    read_register(REG_STATUS, status);
    for (int lane = 0; lane < 2; lane++) begin
      if (!status[4 + lane]) begin
        continue;
      end
      ata_command(lane, ATA_FLUSH_CACHE_EXT, 48'h0, 16'h0, 1'b0, ata_status, ata_error, data, good);
      flushes_sent[lane]++;
      if (!good || ata_status[0]) begin
        flushes_failed++;
        fault($sformatf("FLUSH CACHE EXT on lane %0d ended with status %02h error %02h", lane, ata_status, ata_error));
      end
    end
  endtask

  // One non-queued ATA command through a lane's pass-through registers, with its PIO data-in
  task ata_command(input int lane, input logic [7:0] command, input logic [47:0] lba, input logic [15:0] count,
                   input bit data_in, output logic [7:0] ata_status, output logic [7:0] ata_error,
                   output logic [31:0] data[$], output bit good, input int timeout_us = 1500);
    logic [6:0] base;
    logic [31:0] control;
    logic [31:0] value;
    realtime limit;
    base = lane == 0 ? REG_PASSTHROUGH0 : REG_PASSTHROUGH1;
    data.delete();
    good = 1'b0;
    ata_status = 8'h00;
    ata_error = 8'h00;
    write_register(base + PT_COMMAND, {16'h0, 8'h40, command});
    write_register(base + PT_LBA_LOW, lba[31:0]);
    write_register(base + PT_LBA_HIGH, {count, lba[47:32]});
    control = 32'h0;
    control[PT_START] = 1'b1;
    control[PT_DATA_IN] = data_in;
    write_register(base + PT_CONTROL, control);
    note($sformatf("command %02h sent to the pass-through of lane %0d", command, lane));

    // Wait for the window or the end, then take the whole block without pauses
    limit = $realtime + timeout_us * 1us;
    forever begin
      read_register(base + PT_CONTROL, control);
      if (control == REGISTER_ERROR) begin
        fault($sformatf("pass-through of lane %0d in reset", lane));
        return;
      end
      if (data_in && control[PT_WINDOW_VALID] && data.size() == 0) begin
        for (int i = 0; i < 128; i++) begin
          read_register(base + PT_DATA, value);
          data.push_back(value);
        end
        continue;
      end
      if (control[PT_DONE] && !control[PT_PENDING]) begin
        break;
      end
      if ($realtime > limit) begin
        fault($sformatf("pass-through command %02h on lane %0d not done after %0d us (control %08h)", command, lane,
                        timeout_us, control));
        return;
      end
    end
    read_register(base + PT_STATUS, value);
    ata_status = value[7:0];
    ata_error = value[15:8];
    good = !control[PT_FAILED] && !control[PT_DATA_ERROR] && !control[PT_UNDERRUN];
    note($sformatf("pass-through command %02h on lane %0d done: control %08h, status %02h, error %02h, %0d dwords",
                   command, lane, control, ata_status, ata_error, data.size()));
  endtask

endmodule
