-- Mirror engine messages

const
  LBAS: 2;
  SLOTS: 2;
  COMMANDS: 2;
  TAGS: 3;
  TRACKED: 2;
  WRITE_SECTORS: 2;
  READ_SECTORS: 1;
  REBUILD_SECTORS: 2;
  COPIES: 2;
  FAILURES: 2;
  REPLACEMENTS: 1;
  STALE: COMMANDS + 1;
  MEDIUM_ERRORS: 0;
  LANE_EVENTS: 1;
  REBUILD_TAG: TAGS;

type
  lba_t: 0..LBAS - 1;
  window_t: 0..LBAS;
  drive_t: 0..1;
  slot_t: 0..SLOTS - 1;
  tag_t: 0..TAGS - 1;
  qtag_t: 0..TAGS;
  copy_t: 0..COPIES - 1;
  entry_t: 0..TRACKED - 1;
  -- values past STALE stand for data lost to a write error
  value_t: 0..STALE + 1;
  sector_t: 0..WRITE_SECTORS + READ_SECTORS + REBUILD_SECTORS - 1;
  class_t: enum { WRITE_CLASS, READ_CLASS, REBUILD_CLASS };
  ring_count_t: 0..WRITE_SECTORS;
  count_t: 0..TAGS;
  done_index_t: 0..TAGS;
  done_count_t: 0..TAGS + 1;
  feed_index_t: 0..TAGS + COPIES - 1;
  feed_count_t: 0..TAGS + COPIES;

  drive_state_t: enum { MEMBER, FAILED, REBUILDING };

  -- command slot as seen by the command unit and the engine
  slot_state_t: enum { SLOT_IDLE, SLOT_QUEUED, SLOT_ACTIVE, SLOT_STATUS };
  slot_r: record
    state: slot_state_t;
    write: boolean;
    lba: lba_t;
    count: 1..LBAS;
    value: value_t;
    created: 0..LBAS;
    open: 0..LBAS;
    failed: boolean;
  end;

  -- chunk (one NCQ tag, one sector here)
  chunk_state_t: enum {
    CHUNK_FREE,
    WRITE_FILL, WRITE_FILLED, WRITE_ISSUED,
    READ_ISSUE, READ_ISSUED, READ_READY, READ_FAILED
  };
  chunk_r: record
    state: chunk_state_t;
    slot: slot_t;
    lba: lba_t;
    sector: sector_t;
    lanes: array [drive_t] of boolean;
    done: array [drive_t] of boolean;
    bad: array [drive_t] of boolean;
    feed: array [drive_t] of boolean;
    fed: boolean;
    taken: array [drive_t] of boolean;
  end;

  entry_r: record
    valid: boolean;
    slot: slot_t;
    first: lba_t;
    last: lba_t;
  end;

  ring_r: record
    used: ring_count_t;
    oldest: sector_t;
    next: sector_t;
  end;

  -- NCQ state of one tag in a drive
  tag_state_t: enum { TAG_NONE, TAG_WRITE_WAIT, TAG_WRITE_DATA, TAG_READ_WAIT, TAG_READ_DONE };
  queued_r: record
    state: tag_state_t;
    lba: lba_t;
    sector: sector_t;
  end;

  done_r: record
    tag: qtag_t;
    bad: boolean;
  end;

  lane_r: record
    failing: boolean;
    failed: boolean;
    data_tag: qtag_t;
    queue: array [qtag_t] of queued_r;
    done: array [done_index_t] of done_r;
    done_count: done_count_t;
    media: array [lba_t] of value_t;
  end;

  -- Rebuild: copied is the first position not yet copied, and the window
  -- holds the positions copied to next - 1, one copy each, oldest first.
  rebuild_r: record
    active: boolean;
    abort: boolean;
    source: drive_t;
    target: drive_t;
    copied: window_t;
    next: window_t;
  end;

  copy_state_t: enum {
    COPY_IDLE, COPY_READ, COPY_READ_ISSUED, COPY_WRITE, COPY_WRITE_ISSUED, COPY_DROPPED
  };
  copy_r: record
    state: copy_state_t;
    lba: lba_t;
    sector: sector_t;
    done: boolean;
    bad: boolean;
    fed: boolean;
  end;

var
  slots: array [slot_t] of slot_r;
  issued: 0..COMMANDS;
  command_fifo: array [0..SLOTS - 1] of slot_t;
  command_count: 0..SLOTS;
  chunking_fifo: array [0..SLOTS - 1] of slot_t;
  chunking_count: 0..SLOTS;

  chunks: array [tag_t] of chunk_r;
  tracker: array [entry_t] of entry_r;
  drive_state: array [drive_t] of drive_state_t;
  pending_write: array [drive_t] of qtag_t;
  lanes: array [drive_t] of lane_r;
  rebuild: rebuild_r;
  copies: array [copy_t] of copy_r;
  failures: 0..FAILURES;
  replacements: 0..REPLACEMENTS;

  rings: array [class_t] of ring_r;
  sectors: array [sector_t] of value_t;

  fill_fifo: array [tag_t] of tag_t;
  fill_count: count_t;
  write_fifo: array [tag_t] of tag_t;
  write_count: count_t;
  read_fifo: array [tag_t] of tag_t;
  read_count: count_t;
  feed_fifo: array [feed_index_t] of qtag_t;
  feed_count: feed_count_t;
  status_fifo: array [slot_t] of slot_t;
  status_count: 0..SLOTS;
  idle_phase: boolean;

-- Ring helpers

function ring_first(class: class_t): sector_t;
begin
  switch class
  case WRITE_CLASS: return 0;
  case READ_CLASS: return WRITE_SECTORS;
  else return WRITE_SECTORS + READ_SECTORS;
  end;
end;

function ring_size(class: class_t): ring_count_t;
begin
  switch class
  case WRITE_CLASS: return WRITE_SECTORS;
  case READ_CLASS: return READ_SECTORS;
  else return REBUILD_SECTORS;
  end;
end;

function sector_class(sector: sector_t): class_t;
begin
  if sector < WRITE_SECTORS then
    return WRITE_CLASS;
  elsif sector < WRITE_SECTORS + READ_SECTORS then
    return READ_CLASS;
  end;
  return REBUILD_CLASS;
end;

function sector_next(sector: sector_t): sector_t;
var class: class_t;
begin
  class := sector_class(sector);
  if sector = ring_first(class) + ring_size(class) - 1 then
    return ring_first(class);
  end;
  return sector + 1;
end;

function reserve(class: class_t): sector_t;
var sector: sector_t;
begin
  assert rings[class].used < ring_size(class) "reserve beyond the share";
  sector := rings[class].next;
  rings[class].next := sector_next(sector);
  rings[class].used := rings[class].used + 1;
  return sector;
end;

-- Free a sector, which must be the oldest of its class
procedure release(sector: sector_t);
var class: class_t;
begin
  class := sector_class(sector);
  assert rings[class].used > 0 "release of a free sector";
  assert rings[class].oldest = sector "release out of ring order";
  rings[class].oldest := sector_next(sector);
  rings[class].used := rings[class].used - 1;
  undefine sectors[sector];
end;

-- FIFO helpers on tag queues

procedure push_feed(tag: qtag_t);
begin
  assert feed_count < TAGS + COPIES "feeder queue overflow";
  feed_fifo[feed_count] := tag;
  feed_count := feed_count + 1;
end;

procedure pop_feed();
begin
  for i: 0..TAGS + COPIES - 2 do
    if i + 1 < feed_count then
      feed_fifo[i] := feed_fifo[i + 1];
    end;
  end;
  feed_count := feed_count - 1;
  undefine feed_fifo[feed_count];
end;

procedure pop_write();
begin
  for i: 0..TAGS - 2 do
    if i + 1 < write_count then
      write_fifo[i] := write_fifo[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine write_fifo[write_count];
end;

procedure pop_fill();
begin
  for i: 0..TAGS - 2 do
    if i + 1 < fill_count then
      fill_fifo[i] := fill_fifo[i + 1];
    end;
  end;
  fill_count := fill_count - 1;
  undefine fill_fifo[fill_count];
end;

procedure pop_read();
begin
  for i: 0..TAGS - 2 do
    if i + 1 < read_count then
      read_fifo[i] := read_fifo[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine read_fifo[read_count];
end;

procedure pop_done(d: drive_t);
begin
  for i: 0..TAGS - 1 do
    if i + 1 < lanes[d].done_count then
      lanes[d].done[i] := lanes[d].done[i + 1];
    end;
  end;
  lanes[d].done_count := lanes[d].done_count - 1;
  undefine lanes[d].done[lanes[d].done_count];
end;

procedure push_done(d: drive_t; tag: qtag_t; bad: boolean);
begin
  assert lanes[d].done_count < TAGS + 1 "completion queue overflow";
  lanes[d].done[lanes[d].done_count].tag := tag;
  lanes[d].done[lanes[d].done_count].bad := bad;
  lanes[d].done_count := lanes[d].done_count + 1;
end;

procedure push_status(s: slot_t);
begin
  status_fifo[status_count] := s;
  status_count := status_count + 1;
  slots[s].state := SLOT_STATUS;
end;

-- Engine views

function usable(d: drive_t): boolean;
begin
  return drive_state[d] != FAILED & !lanes[d].failing;
end;

function overlaps(first: lba_t; last: lba_t; position: lba_t): boolean;
begin
  return first <= position & position <= last;
end;

function tracked(position: lba_t): boolean;
begin
  return exists e: entry_t do
    tracker[e].valid & overlaps(tracker[e].first, tracker[e].last, position)
  end;
end;

function read_eligible(d: drive_t; lba: lba_t): boolean;
begin
  if !usable(d) then
    return false;
  end;
  if drive_state[d] = MEMBER then
    return true;
  end;
  return rebuild.active & lba < rebuild.copied;
end;

-- The window holds a position while a copy of it is in flight
function held(lba: lba_t): boolean;
begin
  return rebuild.active & rebuild.copied <= lba & lba < rebuild.next;
end;

function lowest_free(tag: tag_t): boolean;
begin
  return chunks[tag].state = CHUNK_FREE
         & forall t: tag_t do t >= tag | chunks[t].state != CHUNK_FREE end;
end;

function lowest_idle(s: slot_t): boolean;
begin
  return slots[s].state = SLOT_IDLE
         & forall i: slot_t do i >= s | slots[i].state != SLOT_IDLE end;
end;

procedure free_chunk(tag: tag_t);
begin
  undefine chunks[tag];
  chunks[tag].state := CHUNK_FREE;
end;

procedure clear_lanes(tag: tag_t);
begin
  for d: drive_t do
    chunks[tag].lanes[d] := false;
    chunks[tag].done[d] := false;
    chunks[tag].bad[d] := false;
    chunks[tag].feed[d] := false;
    chunks[tag].taken[d] := false;
  end;
end;

-- Free the tracker entry of a slot and queue its status
procedure finish_write(s: slot_t);
begin
  for e: entry_t do
    if tracker[e].valid & tracker[e].slot = s then
      undefine tracker[e];
      tracker[e].valid := false;
    end;
  end;
  push_status(s);
end;

-- Join of a write chunk: every issued lane completed and the feeder is done
procedure write_join(tag: tag_t);
var s: slot_t; good: boolean;
begin
  if chunks[tag].fed & forall d: drive_t do !chunks[tag].lanes[d] | chunks[tag].done[d] end then
    s := chunks[tag].slot;
    good := false;
    for d: drive_t do
      if chunks[tag].lanes[d] & !chunks[tag].bad[d] & !lanes[d].failing then
        assert lanes[d].media[chunks[tag].lba] = slots[s].value "completed write not on the drive";
        good := true;
      end;
    end;
    if !good then
      slots[s].failed := true;
    end;
    free_chunk(tag);
    slots[s].open := slots[s].open - 1;
    if slots[s].open = 0 & slots[s].created = slots[s].count then
      finish_write(s);
    end;
  end;
end;

procedure stop_rebuild();
begin
  if rebuild.source != rebuild.target & drive_state[rebuild.source] = FAILED then
    drive_state[rebuild.target] := FAILED;
  end;
  undefine rebuild;
  rebuild.active := false;
  rebuild.abort := false;
  for c: copy_t do
    undefine copies[c];
    copies[c].state := COPY_IDLE;
  end;
end;

-- Retire the older copy once the target has it and the feeder has passed it
procedure copy_retire();
begin
  if copies[0].done & copies[0].fed then
    if copies[0].bad then
      rebuild.abort := true;
    elsif !rebuild.abort then
      rebuild.copied := rebuild.copied + 1;
    end;
    copies[0] := copies[1];
    undefine copies[1];
    copies[1].state := COPY_IDLE;
  end;
end;

-- Leave or finish once no copy holds a sector or a command
procedure copy_settle();
begin
  if forall c: copy_t do copies[c].state = COPY_IDLE end then
    if rebuild.abort then
      stop_rebuild();
    elsif rebuild.copied = LBAS then
      drive_state[rebuild.target] := MEMBER;
      stop_rebuild();
    end;
  end;
end;

procedure copy_fed(c: copy_t);
begin
  if copies[c].state = COPY_DROPPED then
    undefine copies[c];
    copies[c].state := COPY_IDLE;
    if c = 0 then
      copies[0] := copies[1];
      undefine copies[1];
      copies[1].state := COPY_IDLE;
    end;
  else
    assert copies[c].state = COPY_WRITE_ISSUED & c = 0 "feed of a copy that does not write";
    copies[c].fed := true;
    copy_retire();
  end;
  copy_settle();
end;

procedure copy_completion(d: drive_t; bad: boolean);
var c: copy_t; found: boolean;
begin
  found := false;
  if rebuild.active & d = rebuild.source then
    for o: copy_t do
      if copies[o].state = COPY_READ_ISSUED then
        found := true;
        c := o;
      end;
    end;
    if found then
      if bad | rebuild.abort then
        rebuild.abort := true;
        copies[c].state := COPY_READ;
      else
        copies[c].state := COPY_WRITE;
      end;
    end;
  end;
  if !found & rebuild.active & d = rebuild.target & copies[0].state = COPY_WRITE_ISSUED & !copies[0].done then
    found := true;
    copies[0].done := true;
    copies[0].bad := bad;
    copy_retire();
  end;
  if !found then
    error "rebuild completion that no copy expects";
  end;
  copy_settle();
end;

-- Medium errors: declarations ---------------------------------------------------

-- A drive ends one tag with an error and keeps running. The engine cannot tell
-- that from a failing lane's flush, so the same policy takes both: a write error
-- fails the drive while the other drive is a member whose lane has not raised
-- failed, and otherwise marks the command for the write error. The model orders
-- completions, so drive 0's error being judged first in a cycle with both is one
-- of its interleavings.
const
  LOST: STALE + 1;

var
  medium_errors: 0..MEDIUM_ERRORS;

procedure reset_medium_errors();
begin
  medium_errors := 0;
end;

procedure write_error(d: drive_t; tag: tag_t);
begin
  if drive_state[d] != FAILED then
    if drive_state[1 - d] = MEMBER & !lanes[1 - d].failed then
      drive_state[d] := FAILED;
      for t: tag_t do
        if chunks[t].state = WRITE_ISSUED & chunks[t].lanes[d] then
          chunks[t].bad[d] := true;
        end;
      end;
      if rebuild.active & (rebuild.source = d | rebuild.target = d) then
        rebuild.abort := true;
        copy_settle();
      end;
    else
      slots[chunks[tag].slot].failed := true;
    end;
  end;
end;

-- End of medium error declarations ------------------------------------------------

-- Lane NCQ error recovery and pass-through: declarations -----------------------

-- One NCQ error or one pass-through per run, before any drive has failed, on
-- drive 0 or on the drive that is being rebuilt. The event counts against the
-- failure budget of the rule "drive fails", so one drive can still fail after
-- it, also in the middle of a recovery.
type
  recovery_state_t: enum { RECOVERY_NONE, RECOVERY_LOG, RECOVERY_REISSUE };
  passthrough_t: enum { PASSTHROUGH_NONE, PASSTHROUGH_PENDING, PASSTHROUGH_RUNNING };

  -- what a lane keeps besides the drive's own queue
  recovery_r: record
    state: recovery_state_t;
    aborted: array [qtag_t] of boolean;
    saved: array [qtag_t] of queued_r;
    failing: tag_t;
    passthrough: passthrough_t;
  end;

var
  recovery: array [drive_t] of recovery_r;
  lane_events: 0..LANE_EVENTS;

-- The lane takes no new tag while it recovers or holds a pass-through
function lane_accepts(d: drive_t): boolean;
begin
  return recovery[d].state = RECOVERY_NONE & recovery[d].passthrough = PASSTHROUGH_NONE;
end;

procedure clear_recovery(d: drive_t);
begin
  undefine recovery[d];
  recovery[d].state := RECOVERY_NONE;
  recovery[d].passthrough := PASSTHROUGH_NONE;
  for t: qtag_t do
    recovery[d].aborted[t] := false;
  end;
end;

procedure reset_lane_recovery();
begin
  for d: drive_t do
    clear_recovery(d);
  end;
  lane_events := 0;
end;

-- A failing lane ends the tags it still held for a reissue, and its pass-through
procedure end_aborted(d: drive_t);
begin
  for t: qtag_t do
    if recovery[d].aborted[t] then
      push_done(d, t, true);
    end;
  end;
  clear_recovery(d);
end;

-- End of lane NCQ error recovery and pass-through declarations -----------------

procedure reset_all();
begin
  reset_medium_errors();
  reset_lane_recovery();
  for s: slot_t do
    undefine slots[s];
    slots[s].state := SLOT_IDLE;
  end;
  issued := 0;
  undefine command_fifo;
  command_count := 0;
  undefine chunking_fifo;
  chunking_count := 0;
  for t: tag_t do
    undefine chunks[t];
    chunks[t].state := CHUNK_FREE;
  end;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  for d: drive_t do
    drive_state[d] := MEMBER;
    undefine pending_write[d];
    undefine lanes[d];
    lanes[d].failing := false;
    lanes[d].failed := false;
    for t: qtag_t do
      lanes[d].queue[t].state := TAG_NONE;
    end;
    lanes[d].done_count := 0;
    for l: lba_t do
      lanes[d].media[l] := 0;
    end;
  end;
  undefine rebuild;
  rebuild.active := false;
  rebuild.abort := false;
  for c: copy_t do
    undefine copies[c];
    copies[c].state := COPY_IDLE;
  end;
  failures := 0;
  replacements := 0;
  for c: class_t do
    rings[c].used := 0;
    rings[c].oldest := ring_first(c);
    rings[c].next := ring_first(c);
  end;
  undefine sectors;
  undefine fill_fifo;
  fill_count := 0;
  undefine write_fifo;
  write_count := 0;
  undefine read_fifo;
  read_count := 0;
  undefine feed_fifo;
  feed_count := 0;
  undefine status_fifo;
  status_count := 0;
  idle_phase := false;
end;

startstate "mirrored"
begin
  reset_all();
end;

startstate "rebuilding drive 1"
begin
  reset_all();
  for l: lba_t do
    lanes[1].media[l] := STALE;
  end;
  drive_state[1] := REBUILDING;
  replacements := REPLACEMENTS;
  rebuild.active := true;
  rebuild.source := 0;
  rebuild.target := 1;
  rebuild.copied := 0;
  rebuild.next := 0;
end;

-- Command unit

ruleset s: slot_t; write: boolean; lba: lba_t; count: 1..LBAS do
  rule "command"
    lowest_idle(s) & issued < COMMANDS & lba + count <= LBAS
  ==>
  begin
    issued := issued + 1;
    slots[s].state := SLOT_QUEUED;
    slots[s].write := write;
    slots[s].lba := lba;
    slots[s].count := count;
    if write then
      slots[s].value := issued;
    else
      undefine slots[s].value;
    end;
    slots[s].created := 0;
    slots[s].open := 0;
    slots[s].failed := false;
    command_fifo[command_count] := s;
    command_count := command_count + 1;
  end;
end;

rule "fill"
  fill_count > 0
==>
var tag: tag_t;
begin
  tag := fill_fifo[0];
  if chunks[tag].state != WRITE_FILL then
    error "fill for a chunk that does not wait for data";
  end;
  sectors[chunks[tag].sector] := slots[chunks[tag].slot].value;
  chunks[tag].state := WRITE_FILLED;
  pop_fill();
end;

rule "send"
  read_count > 0 & (chunks[read_fifo[0]].state = READ_READY | chunks[read_fifo[0]].state = READ_FAILED)
==>
var tag: tag_t; s: slot_t;
begin
  tag := read_fifo[0];
  s := chunks[tag].slot;
  if chunks[tag].state = READ_READY then
    assert sectors[chunks[tag].sector] != STALE "read returned data the rebuild had not copied";
  else
    slots[s].failed := true;
  end;
  release(chunks[tag].sector);
  pop_read();
  free_chunk(tag);
  slots[s].open := slots[s].open - 1;
  if slots[s].open = 0 & slots[s].created = slots[s].count then
    push_status(s);
  end;
end;

rule "status"
  status_count > 0
==>
var s: slot_t;
begin
  s := status_fifo[0];
  if slots[s].state != SLOT_STATUS then
    error "status for a slot without a finished command";
  end;
  undefine slots[s];
  slots[s].state := SLOT_IDLE;
  for i: 0..SLOTS - 2 do
    if i + 1 < status_count then
      status_fifo[i] := status_fifo[i + 1];
    end;
  end;
  status_count := status_count - 1;
  undefine status_fifo[status_count];
end;

-- Hazard check and tracker

rule "accept"
  command_count > 0
  & (!slots[command_fifo[0]].write
     | ((exists e: entry_t do !tracker[e].valid end)
        & !(exists e: entry_t do
              tracker[e].valid
              & tracker[e].first <= slots[command_fifo[0]].lba + slots[command_fifo[0]].count - 1
              & slots[command_fifo[0]].lba <= tracker[e].last
            end)
        & !(exists l: lba_t do
              held(l)
              & overlaps(slots[command_fifo[0]].lba, slots[command_fifo[0]].lba + slots[command_fifo[0]].count - 1, l)
            end)))
==>
var s: slot_t; placed: boolean;
begin
  s := command_fifo[0];
  if slots[s].write then
    placed := false;
    for e: entry_t do
      if !placed & !tracker[e].valid then
        tracker[e].valid := true;
        tracker[e].slot := s;
        tracker[e].first := slots[s].lba;
        tracker[e].last := slots[s].lba + slots[s].count - 1;
        placed := true;
      end;
    end;
  end;
  slots[s].state := SLOT_ACTIVE;
  for i: 0..SLOTS - 2 do
    if i + 1 < command_count then
      command_fifo[i] := command_fifo[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine command_fifo[command_count];
  chunking_fifo[chunking_count] := s;
  chunking_count := chunking_count + 1;
end;

-- Chunking with sector reservation

ruleset tag: tag_t do
  rule "chunk"
    chunking_count > 0 & lowest_free(tag)
    & rings[slots[chunking_fifo[0]].write ? WRITE_CLASS : READ_CLASS].used
      < ring_size(slots[chunking_fifo[0]].write ? WRITE_CLASS : READ_CLASS)
  ==>
  var s: slot_t;
  begin
    s := chunking_fifo[0];
    clear_lanes(tag);
    chunks[tag].slot := s;
    chunks[tag].lba := slots[s].lba + slots[s].created;
    chunks[tag].fed := false;
    if slots[s].write then
      chunks[tag].sector := reserve(WRITE_CLASS);
      chunks[tag].state := WRITE_FILL;
      fill_fifo[fill_count] := tag;
      fill_count := fill_count + 1;
      write_fifo[write_count] := tag;
      write_count := write_count + 1;
    else
      chunks[tag].sector := reserve(READ_CLASS);
      chunks[tag].state := READ_ISSUE;
      read_fifo[read_count] := tag;
      read_count := read_count + 1;
    end;
    slots[s].created := slots[s].created + 1;
    slots[s].open := slots[s].open + 1;
    if slots[s].created = slots[s].count then
      for i: 0..SLOTS - 2 do
        if i + 1 < chunking_count then
          chunking_fifo[i] := chunking_fifo[i + 1];
        end;
      end;
      chunking_count := chunking_count - 1;
      undefine chunking_fifo[chunking_count];
    end;
  end;
end;

-- Write issue to every usable drive at once

rule "issue write"
  write_count > 0 & chunks[write_fifo[0]].state = WRITE_FILLED
  & forall d: drive_t do !usable(d) | isundefined(pending_write[d]) end
  & forall d: drive_t do !usable(d) | lane_accepts(d) end
==>
var tag: tag_t;
begin
  tag := write_fifo[0];
  pop_write();
  chunks[tag].state := WRITE_ISSUED;
  for d: drive_t do
    if usable(d) then
      chunks[tag].lanes[d] := true;
      chunks[tag].feed[d] := true;
      pending_write[d] := tag;
      lanes[d].queue[tag].state := TAG_WRITE_WAIT;
      lanes[d].queue[tag].lba := chunks[tag].lba;
      lanes[d].queue[tag].sector := chunks[tag].sector;
    end;
  end;
  push_feed(tag);
end;

-- Read issue to one drive

ruleset tag: tag_t; d: drive_t do
  rule "issue read"
    chunks[tag].state = READ_ISSUE & read_eligible(d, chunks[tag].lba)
    & lanes[d].queue[tag].state = TAG_NONE & lane_accepts(d)
  ==>
  begin
    chunks[tag].state := READ_ISSUED;
    chunks[tag].lanes[d] := true;
    chunks[tag].done[d] := false;
    chunks[tag].bad[d] := false;
    lanes[d].queue[tag].state := TAG_READ_WAIT;
    lanes[d].queue[tag].lba := chunks[tag].lba;
    lanes[d].queue[tag].sector := chunks[tag].sector;
  end;
end;

ruleset tag: tag_t do
  rule "read without a drive"
    chunks[tag].state = READ_ISSUE
    & !(exists d: drive_t do read_eligible(d, chunks[tag].lba) end)
  ==>
  begin
    chunks[tag].state := READ_FAILED;
  end;
end;

-- Lane feeder

-- The oldest copy that waits for a pass of the feeder
function feeding_copy(): copy_t;
begin
  if (copies[0].state = COPY_WRITE_ISSUED & !copies[0].fed) | copies[0].state = COPY_DROPPED then
    return 0;
  end;
  return 1;
end;

-- Whether a feed of this tag goes to lane d
function feeds(tag: qtag_t; d: drive_t): boolean;
begin
  if tag = REBUILD_TAG then
    return copies[feeding_copy()].state = COPY_WRITE_ISSUED & d = rebuild.target;
  end;
  return chunks[tag].feed[d];
end;

rule "feed"
  feed_count > 0
  & forall d: drive_t do
      !feeds(feed_fifo[0], d)
      | lanes[d].failing
      | (!isundefined(lanes[d].data_tag) & lanes[d].data_tag = feed_fifo[0])
    end
==>
var tag: qtag_t; sector: sector_t; lba: lba_t; c: copy_t;
begin
  tag := feed_fifo[0];
  if tag = REBUILD_TAG then
    c := feeding_copy();
    sector := copies[c].sector;
    lba := copies[c].lba;
  else
    sector := chunks[tag].sector;
    lba := chunks[tag].lba;
  end;
  for d: drive_t do
    if feeds(tag, d) then
      if !lanes[d].failing then
        lanes[d].media[lba] := sectors[sector];
        lanes[d].queue[tag].state := TAG_WRITE_DATA;
        undefine lanes[d].data_tag;
      end;
      undefine pending_write[d];
    end;
  end;
  release(sector);
  pop_feed();
  if tag = REBUILD_TAG then
    copy_fed(c);
  else
    for d: drive_t do
      if chunks[tag].feed[d] then
        chunks[tag].taken[d] := true;
      end;
      assert !chunks[tag].feed[d] | chunks[tag].taken[d] "sector freed before a lane took it";
    end;
    chunks[tag].fed := true;
    switch chunks[tag].state
    case WRITE_ISSUED:
      write_join(tag);
    case WRITE_FILLED, WRITE_FILL:
      error "feed of a chunk that was not issued";
    else
      error "feed of a chunk that is not a write";
    end;
  end;
end;

ruleset d: drive_t do
  rule "feeder waits on another tag"
    feed_count > 0 & feeds(feed_fifo[0], d) & !lanes[d].failing
    & !isundefined(lanes[d].data_tag) & lanes[d].data_tag != feed_fifo[0]
  ==>
  begin
    error "drive asks for data of a tag the feeder does not serve";
  end;
end;

-- Drives with NCQ in any order

ruleset d: drive_t; tag: qtag_t do
  rule "drive starts data phase"
    !lanes[d].failing & isundefined(lanes[d].data_tag)
    & lanes[d].queue[tag].state = TAG_WRITE_WAIT
  ==>
  begin
    lanes[d].data_tag := tag;
  end;

  rule "drive reads"
    !lanes[d].failing & lanes[d].queue[tag].state = TAG_READ_WAIT
  ==>
  begin
    sectors[lanes[d].queue[tag].sector] := lanes[d].media[lanes[d].queue[tag].lba];
    lanes[d].queue[tag].state := TAG_READ_DONE;
  end;

  rule "drive completes"
    !lanes[d].failing
    & (lanes[d].queue[tag].state = TAG_WRITE_DATA | lanes[d].queue[tag].state = TAG_READ_DONE)
  ==>
  begin
    undefine lanes[d].queue[tag];
    lanes[d].queue[tag].state := TAG_NONE;
    push_done(d, tag, false);
  end;
end;

-- Drive failure aborts the whole queue

ruleset d: drive_t do
  rule "drive fails"
    !lanes[d].failing & failures + lane_events < FAILURES
  ==>
  begin
    failures := failures + 1;
    lanes[d].failing := true;
    undefine lanes[d].data_tag;
    for tag: qtag_t do
      if lanes[d].queue[tag].state != TAG_NONE then
        undefine lanes[d].queue[tag];
        lanes[d].queue[tag].state := TAG_NONE;
        push_done(d, tag, true);
      end;
    end;
    end_aborted(d);
  end;

  rule "lane raises failed"
    lanes[d].failing & !lanes[d].failed & lanes[d].done_count = 0
  ==>
  begin
    lanes[d].failed := true;
  end;

  rule "engine marks drive failed"
    lanes[d].failed & drive_state[d] != FAILED
  ==>
  begin
    drive_state[d] := FAILED;

    -- drop the drive from every completion join
    for tag: tag_t do
      if chunks[tag].state = WRITE_ISSUED & chunks[tag].lanes[d] then
        chunks[tag].bad[d] := true;
      end;
    end;
    if rebuild.active & (rebuild.source = d | rebuild.target = d) then
      rebuild.abort := true;
      copy_settle();
    end;
  end;
end;

-- Completions

ruleset d: drive_t do
  rule "completion"
    lanes[d].done_count > 0
  ==>
  var tag: qtag_t; bad: boolean;
  begin
    tag := lanes[d].done[0].tag;
    bad := lanes[d].done[0].bad;
    pop_done(d);
    if tag = REBUILD_TAG then
      copy_completion(d, bad);
    else
      if chunks[tag].state = CHUNK_FREE | !chunks[tag].lanes[d] | chunks[tag].done[d] then
        error "completion for a tag the engine does not expect";
      end;
      chunks[tag].done[d] := true;
      chunks[tag].bad[d] := bad | drive_state[d] = FAILED;
      switch chunks[tag].state
      case WRITE_ISSUED:
        if bad then
          write_error(d, tag);
        end;
        write_join(tag);
      case READ_ISSUED:
        if bad then
          -- reissue with the same sector and order
          chunks[tag].lanes[d] := false;
          chunks[tag].done[d] := false;
          chunks[tag].bad[d] := false;
          chunks[tag].state := READ_ISSUE;
        else
          chunks[tag].state := READ_READY;
        end;
      else
        error "completion in a state that expects none";
      end;
    end;
  end;
end;

-- Rebuild with two copies in flight
-- The source serves one copy read at a time and the target one copy write,
-- both under the one rebuild tag, so copy 0 (the older) writes while copy 1
-- reads. A copy's sector goes back through the feeder in ring order.

ruleset d: drive_t do
  rule "replace and start rebuild"
    drive_state[d] = FAILED & lanes[d].failed & replacements < REPLACEMENTS
    & !rebuild.active & drive_state[1 - d] = MEMBER & !lanes[1 - d].failing
    & isundefined(pending_write[d])
  ==>
  begin
    replacements := replacements + 1;
    lanes[d].failing := false;
    lanes[d].failed := false;
    for l: lba_t do
      lanes[d].media[l] := STALE;
    end;
    drive_state[d] := REBUILDING;
    rebuild.active := true;
    rebuild.abort := false;
    rebuild.source := 1 - d;
    rebuild.target := d;
    rebuild.copied := 0;
    rebuild.next := 0;
  end;
end;

-- Take the next position with its sector, once no tracked write overlaps it
rule "window takes position"
  rebuild.active & !rebuild.abort & rebuild.next < LBAS & rebuild.next - rebuild.copied < COPIES
  & !tracked(rebuild.next)
==>
var c: copy_t;
begin
  c := rebuild.next - rebuild.copied;
  assert copies[c].state = COPY_IDLE "window takes a position over a copy";
  copies[c].state := COPY_READ;
  copies[c].lba := rebuild.next;
  copies[c].sector := reserve(REBUILD_CLASS);
  copies[c].done := false;
  copies[c].bad := false;
  copies[c].fed := false;
  rebuild.next := rebuild.next + 1;
end;

ruleset c: copy_t do
  rule "copy reads source"
    rebuild.active & !rebuild.abort & copies[c].state = COPY_READ
    & (c = 0 | copies[0].state != COPY_READ)
    & !(exists o: copy_t do copies[o].state = COPY_READ_ISSUED end)
    & usable(rebuild.source) & lane_accepts(rebuild.source)
  ==>
  begin
    assert lanes[rebuild.source].queue[REBUILD_TAG].state = TAG_NONE "second copy read on the source";
    copies[c].state := COPY_READ_ISSUED;
    lanes[rebuild.source].queue[REBUILD_TAG].state := TAG_READ_WAIT;
    lanes[rebuild.source].queue[REBUILD_TAG].lba := copies[c].lba;
    lanes[rebuild.source].queue[REBUILD_TAG].sector := copies[c].sector;
  end;

  -- Hand the sector back without moving data, after the older copy's own pass
  rule "copy dropped"
    rebuild.abort & (copies[c].state = COPY_READ | copies[c].state = COPY_WRITE)
    & (c = 0 | copies[0].state = COPY_IDLE | copies[0].state = COPY_DROPPED
       | copies[0].state = COPY_WRITE_ISSUED)
  ==>
  begin
    copies[c].state := COPY_DROPPED;
    push_feed(REBUILD_TAG);
  end;
end;

rule "copy writes target"
  rebuild.active & !rebuild.abort & copies[0].state = COPY_WRITE & usable(rebuild.target)
  & isundefined(pending_write[rebuild.target]) & lane_accepts(rebuild.target)
==>
begin
  assert lanes[rebuild.target].queue[REBUILD_TAG].state = TAG_NONE "second copy write on the target";
  copies[0].state := COPY_WRITE_ISSUED;
  pending_write[rebuild.target] := REBUILD_TAG;
  lanes[rebuild.target].queue[REBUILD_TAG].state := TAG_WRITE_WAIT;
  lanes[rebuild.target].queue[REBUILD_TAG].lba := copies[0].lba;
  lanes[rebuild.target].queue[REBUILD_TAG].sector := copies[0].sector;
  push_feed(REBUILD_TAG);
end;

-- Medium errors: rules ------------------------------------------------------------

-- A write that the drive refuses leaves neither the old nor the new data, and a
-- read that it cannot serve returns no data
ruleset d: drive_t; tag: qtag_t do
  rule "drive reports a medium error"
    !lanes[d].failing & medium_errors < MEDIUM_ERRORS
    & (lanes[d].queue[tag].state = TAG_WRITE_DATA | lanes[d].queue[tag].state = TAG_READ_WAIT)
  ==>
  begin
    medium_errors := medium_errors + 1;
    if lanes[d].queue[tag].state = TAG_WRITE_DATA then
      lanes[d].media[lanes[d].queue[tag].lba] := LOST;
    end;
    undefine lanes[d].queue[tag];
    lanes[d].queue[tag].state := TAG_NONE;
    push_done(d, tag, true);
  end;
end;

-- GOOD status means the data, or a later write's, is on every drive that is a
-- member, and on a rebuilding drive where the copy has passed; where it has not,
-- the source is checked and the copy will bring the data
invariant "good write status only with the data on every member"
  forall s: slot_t do
    (slots[s].state = SLOT_STATUS & slots[s].write & !slots[s].failed)
    -> forall l: lba_t do
         (slots[s].lba <= l & l < slots[s].lba + slots[s].count)
         -> forall d: drive_t do
              lanes[d].failing | drive_state[d] = FAILED
              | (drive_state[d] = REBUILDING & !(rebuild.active & l < rebuild.copied))
              | (slots[s].value <= lanes[d].media[l] & lanes[d].media[l] <= COMMANDS)
            end
       end
  end;

-- End of medium error rules ---------------------------------------------------------

-- Drained system, so that deadlock detection sees only stuck work
rule "idle"
  issued = COMMANDS & command_count = 0 & chunking_count = 0 & status_count = 0
  & feed_count = 0 & !rebuild.active
  & forall s: slot_t do slots[s].state = SLOT_IDLE end
==>
begin
  idle_phase := !idle_phase;
end;

-- Properties

invariant "drives equal behind the window"
  forall l: lba_t do
    (read_eligible(0, l) & read_eligible(1, l) & !tracked(l)
     & lanes[0].media[l] != LOST & lanes[1].media[l] != LOST)
    -> lanes[0].media[l] = lanes[1].media[l]
  end;

invariant "tracker within its size"
  forall s: slot_t do
    (slots[s].state = SLOT_ACTIVE & slots[s].write)
    -> exists e: entry_t do tracker[e].valid & tracker[e].slot = s end
  end;

invariant "status only after every chunk"
  forall s: slot_t do
    slots[s].state = SLOT_STATUS
    -> forall t: tag_t do
         !(chunks[t].state = WRITE_FILL | chunks[t].state = WRITE_FILLED | chunks[t].state = WRITE_ISSUED
           | chunks[t].state = READ_ISSUE | chunks[t].state = READ_ISSUED
           | chunks[t].state = READ_READY | chunks[t].state = READ_FAILED)
         | chunks[t].slot != s
       end
  end;

invariant "copy commands only for the copy that issued them"
  rebuild.active & rebuild.source != rebuild.target
  -> ((lanes[rebuild.source].queue[REBUILD_TAG].state = TAG_NONE
       | exists c: copy_t do copies[c].state = COPY_READ_ISSUED end)
      & (lanes[rebuild.target].queue[REBUILD_TAG].state = TAG_NONE
         | copies[0].state = COPY_WRITE_ISSUED));

invariant "copies in window order"
  rebuild.active
  -> (rebuild.copied <= rebuild.next & rebuild.next - rebuild.copied <= COPIES
      & forall c: copy_t do
          copies[c].state = COPY_IDLE | rebuild.abort | copies[c].lba = rebuild.copied + c
        end);

-- Lane NCQ error recovery and pass-through: rules ------------------------------

-- The drive reports an error on one queued tag and aborts its whole queue. It
-- never does so inside a data phase, which the lane takes as a protocol error.
-- The log names a host read only. A named write or copy would end by the
-- engine's medium-error rules, which the part "Medium errors" already drives.
-- Every other tag is aborted, the rebuild tag included, and the lane sends it
-- again or ends it with the rest.
ruleset d: drive_t; bad_tag: tag_t do
  rule "drive aborts its queue on an NCQ error"
    failures = 0 & lane_events < LANE_EVENTS & (d = 0 | drive_state[d] = REBUILDING)
    & recovery[d].state = RECOVERY_NONE
    & isundefined(lanes[d].data_tag) & lanes[d].queue[bad_tag].state != TAG_NONE
    & chunks[bad_tag].state = READ_ISSUED
  ==>
  begin
    lane_events := lane_events + 1;
    recovery[d].state := RECOVERY_LOG;
    recovery[d].failing := bad_tag;
    for t: qtag_t do
      if lanes[d].queue[t].state != TAG_NONE then
        recovery[d].aborted[t] := true;
        recovery[d].saved[t] := lanes[d].queue[t];
        undefine lanes[d].queue[t];
        lanes[d].queue[t].state := TAG_NONE;
      end;
    end;
  end;
end;

-- The log names the failing tag. It and every write whose data the lane has
-- sent end with an error, a copy write included, and the other tags wait for
-- a reissue.
ruleset d: drive_t do
  rule "lane reads the NCQ error log"
    !lanes[d].failing & recovery[d].state = RECOVERY_LOG
  ==>
  begin
    for t: qtag_t do
      if recovery[d].aborted[t]
         & (t = recovery[d].failing | recovery[d].saved[t].state = TAG_WRITE_DATA) then
        push_done(d, t, true);
        recovery[d].aborted[t] := false;
        undefine recovery[d].saved[t];
      end;
    end;
    undefine recovery[d].failing;
    if exists t: qtag_t do recovery[d].aborted[t] end then
      recovery[d].state := RECOVERY_REISSUE;
    else
      recovery[d].state := RECOVERY_NONE;
    end;
  end;
end;

-- A read whose data had arrived is read again
ruleset d: drive_t; t: qtag_t do
  rule "lane issues an aborted tag again"
    !lanes[d].failing & recovery[d].state = RECOVERY_REISSUE & recovery[d].aborted[t]
    & lanes[d].queue[t].state = TAG_NONE
  ==>
  begin
    lanes[d].queue[t] := recovery[d].saved[t];
    if recovery[d].saved[t].state = TAG_READ_DONE then
      lanes[d].queue[t].state := TAG_READ_WAIT;
    end;
    recovery[d].aborted[t] := false;
    undefine recovery[d].saved[t];
    if !(exists i: qtag_t do recovery[d].aborted[i] end) then
      recovery[d].state := RECOVERY_NONE;
    end;
  end;
end;

-- A pass-through holds new tags, waits for the queue and its completions to
-- drain, then runs alone on the drive
ruleset d: drive_t do
  rule "pass-through requested"
    failures = 0 & lane_events < LANE_EVENTS & (d = 0 | drive_state[d] = REBUILDING)
    & recovery[d].passthrough = PASSTHROUGH_NONE
  ==>
  begin
    lane_events := lane_events + 1;
    recovery[d].passthrough := PASSTHROUGH_PENDING;
  end;

  rule "pass-through starts on a drained lane"
    !lanes[d].failing & recovery[d].passthrough = PASSTHROUGH_PENDING
    & recovery[d].state = RECOVERY_NONE & lanes[d].done_count = 0
    & forall t: qtag_t do lanes[d].queue[t].state = TAG_NONE end
  ==>
  begin
    recovery[d].passthrough := PASSTHROUGH_RUNNING;
  end;

  rule "pass-through ends"
    recovery[d].passthrough = PASSTHROUGH_RUNNING
  ==>
  begin
    recovery[d].passthrough := PASSTHROUGH_NONE;
  end;
end;

invariant "pass-through runs on an empty queue"
  forall d: drive_t do
    recovery[d].passthrough = PASSTHROUGH_RUNNING
    -> forall t: qtag_t do lanes[d].queue[t].state = TAG_NONE & !recovery[d].aborted[t] end
  end;

invariant "aborted tags only while the lane recovers"
  forall d: drive_t do
    (exists t: qtag_t do recovery[d].aborted[t] end) -> recovery[d].state != RECOVERY_NONE
  end;

-- End of lane NCQ error recovery and pass-through rules ------------------------
