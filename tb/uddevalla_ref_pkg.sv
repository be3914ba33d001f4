// Transaction-level reference model
package uddevalla_ref_pkg;
  import bench_pkg::*;

  // One UAS command and what came back for it
  class command_record;
    int tag;
    bit write;
    int lun;
    longint unsigned lba;
    int blocks;
    bit long_form;
    int unsigned version;
    realtime issued_at;
    realtime completed_at;
    bit ready_seen;
    bit sense_waiting;
    bit done;
    byte unsigned iu_type;
    byte unsigned status;
    byte unsigned sense_key;
    byte unsigned asc;
    byte unsigned ascq;
    byte unsigned response_code;
    byte unsigned read_data[$];
    int bytes_moved;

    // Outcomes that the run accepts
    bit allow_failure;
    bit expect_task_set_full;
    bit expect_overlapped_tag;
    bit discarded;
  endclass

  // One write of a block, kept for the order-free read rule
  class block_version;
    int unsigned version;
    realtime issued_at;
    realtime completed_at;
    bit completed;
  endclass

  class uddevalla_ref;
    bit jbod;
    int unsigned next_version = 1;
    int blank_seed[2];
    int unsigned errors;
    int unsigned good_writes;
    int unsigned good_reads;
    longint unsigned bytes_written;
    longint unsigned bytes_read;
    block_version history[longint unsigned][$];
    bit uncertain[longint unsigned];

    // Blocks that the drive serving their reads cannot read, and the medium errors seen
    bit unreadable[longint unsigned];
    int unsigned medium_errors;

    function new();
      blank_seed[0] = 0;
      blank_seed[1] = 0;
    endfunction

    function void fault(string text);
      errors++;
      $display("ERROR %0t reference: %s", $realtime, text);
    endfunction

    function longint unsigned key(int lun, longint unsigned lba);
      return (longint'(lun) << 48) | lba;
    endfunction

    // Drive that holds a LUN's block, or -1 for the mirror
    function int lun_drive(int lun);
      return jbod ? lun : -1;
    endfunction

    // Expected word of a block for a given version
    function logic [31:0] expected_word(int lun, longint unsigned lba, int word, int unsigned version);
      int drive;
      if (version != 0) begin
        return block_word(lun, lba, word, version);
      end
      drive = jbod ? lun : 0;
      return blank_word(blank_seed[drive], lba, word);
    endfunction

    function void write_issued(command_record command);
      block_version entry;
      command.version = next_version++;
      for (int i = 0; i < command.blocks; i++) begin
        entry = new;
        entry.version = command.version;
        entry.issued_at = $realtime;
        history[key(command.lun, command.lba + i)].push_back(entry);
      end
    endfunction

    function void write_completed(command_record command, bit good);
      longint unsigned block_key;
      for (int i = 0; i < command.blocks; i++) begin
        block_key = key(command.lun, command.lba + i);
        if (good) begin
          unreadable.delete(block_key);
        end
        foreach (history[block_key][j]) begin
          if (history[block_key][j].version == command.version) begin
            history[block_key][j].completed = good;
            history[block_key][j].completed_at = $realtime;
            if (!good) begin
              history[block_key].delete(j);
              break;
            end
          end
        end
      end
      if (good) begin
        good_writes++;
        bytes_written += command.blocks * 512;
      end
    endfunction

    function void set_unreadable(int lun, longint unsigned lba);
      unreadable[key(lun, lba)] = 1'b1;
    endfunction

    // A read over an unreadable block must end with CHECK CONDITION and MEDIUM ERROR
    function bit hits_unreadable(command_record command);
      for (int i = 0; i < command.blocks; i++) begin
        if (unreadable.exists(key(command.lun, command.lba + i))) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Judge a finished command: MEDIUM ERROR where a read hits an unreadable block, GOOD everywhere else
    function bit medium_error_expected(command_record command);
      if (command.write || !hits_unreadable(command)) begin
        return 1'b0;
      end
      if (command.iu_type != IU_SENSE || command.status != SCSI_CHECK_CONDITION || command.sense_key != SENSE_MEDIUM_ERROR) begin
        fault($sformatf("tag %0d read of LBA %0d over an unreadable block ended with IU %02h status %02h sense key %0h, not MEDIUM ERROR",
                        command.tag, command.lba, command.iu_type, command.status, command.sense_key));
      end else begin
        medium_errors++;
      end
      return 1'b1;
    endfunction

    // A write dropped by a reset may have reached the drives, partly or as zeros
    function void write_discarded(command_record command);
      for (int i = 0; i < command.blocks; i++) begin
        uncertain[key(command.lun, command.lba + i)] = 1'b1;
      end
    endfunction

    // A read may return any version not yet superseded when it was issued
    function bit version_allowed(int lun, longint unsigned lba, int unsigned version, realtime issued_at, realtime completed_at);
      longint unsigned block_key;
      int newest_done;
      block_key = key(lun, lba);
      newest_done = -1;
      if (!history.exists(block_key)) begin
        return version == 0;
      end
      foreach (history[block_key][j]) begin
        if (history[block_key][j].completed && history[block_key][j].completed_at <= issued_at) begin
          newest_done = j;
        end
      end
      if (newest_done < 0 && version == 0) begin
        return 1'b1;
      end
      foreach (history[block_key][j]) begin
        if (j >= newest_done && history[block_key][j].version == version && history[block_key][j].issued_at <= completed_at) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int unsigned candidate_versions(int lun, longint unsigned lba, ref int unsigned versions[$]);
      longint unsigned block_key;
      block_key = key(lun, lba);
      versions.delete();
      versions.push_back(0);
      if (history.exists(block_key)) begin
        foreach (history[block_key][j]) begin
          versions.push_back(history[block_key][j].version);
        end
      end
      return versions.size();
    endfunction

    // Check a read's data block by block
    function void read_completed(command_record command);
      int unsigned versions[$];
      bit matched;
      logic [31:0] value;
      int unsigned found;
      if (command.read_data.size() != command.blocks * 512) begin
        fault($sformatf("tag %0d read returned %0d bytes, expected %0d", command.tag, command.read_data.size(), command.blocks * 512));
        return;
      end
      for (int block = 0; block < command.blocks; block++) begin
        void'(candidate_versions(command.lun, command.lba + block, versions));
        matched = 1'b0;
        foreach (versions[v]) begin
          bit equal;
          equal = 1'b1;
          for (int word = 0; word < 128 && equal; word++) begin
            value = {command.read_data[block * 512 + word * 4 + 3], command.read_data[block * 512 + word * 4 + 2],
                     command.read_data[block * 512 + word * 4 + 1], command.read_data[block * 512 + word * 4]};
            equal = value == expected_word(command.lun, command.lba + block, word, versions[v]);
          end
          if (equal) begin
            matched = 1'b1;
            found = versions[v];
            break;
          end
        end
        if (!matched) begin
          fault($sformatf("tag %0d LUN %0d LBA %0d: read data matches no version written", command.tag, command.lun, command.lba + block));
          return;
        end
        if (!version_allowed(command.lun, command.lba + block, found, command.issued_at, command.completed_at)) begin
          fault($sformatf("tag %0d LUN %0d LBA %0d: read returned version %0d, which was superseded before the read", command.tag, command.lun, command.lba + block, found));
          return;
        end
      end
      good_reads++;
      bytes_read += command.blocks * 512;
    endfunction

    // Newest version of a block that the host issued and did not see fail
    function int unsigned latest_version(int lun, longint unsigned lba);
      longint unsigned block_key;
      block_key = key(lun, lba);
      if (!history.exists(block_key) || history[block_key].size() == 0) begin
        return 0;
      end
      return history[block_key][history[block_key].size() - 1].version;
    endfunction

    // Every written block as (lun, lba) keys
    function void written_keys(ref longint unsigned keys[$]);
      keys.delete();
      foreach (history[k]) begin
        keys.push_back(k);
      end
    endfunction

  endclass

endpackage
