-- Write hazard pipeline

const
  POSITIONS: 3;
  TRACKED: 2;
  LONGEST: 2;

type
  lba_t: 0..POSITIONS - 1;
  window_t: 0..POSITIONS;
  entry_t: 0..TRACKED - 1;
  choice_t: 0..TRACKED;
  held_t: 0..2;

  stage_r: record
    valid: boolean;
    write: boolean;
    first: lba_t;
    last: lba_t;
    behind: boolean;
  end;

  entry_r: record
    valid: boolean;
    first: lba_t;
    last: lba_t;
  end;

  -- The window holds up to two positions, trailing to position. While it
  -- holds none, trailing is the next position to take.
  window_r: record
    started: boolean;
    active: boolean;
    held: held_t;
    trailing: window_t;
    position: window_t;
    next_free: boolean;
  end;

var
  decode: stage_r;
  hazard: stage_r;
  allocate: stage_r;
  tracker: array [entry_t] of entry_r;
  window: window_r;
  scan_index: entry_t;
  scan_clear: boolean;

function overlaps(first: lba_t; last: lba_t; position: lba_t): boolean;
begin
  return first <= position & position <= last;
end;

function ranges_meet(a_first: lba_t; a_last: lba_t; b_first: lba_t; b_last: lba_t): boolean;
begin
  return a_first <= b_last & b_first <= a_last;
end;

function free_entry(): boolean;
begin
  return exists e: entry_t do !tracker[e].valid end;
end;

function next_position(): window_t;
begin
  if window.held > 0 then
    return window.position + 1;
  end;
  return window.trailing;
end;

function window_ready(): boolean;
begin
  return window.active & window.held < 2 & next_position() < POSITIONS;
end;

function window_covers(first: lba_t; last: lba_t): boolean;
begin
  return window.active & window.held > 0 & ranges_meet(first, last, window.trailing, window.position);
end;

-- Stage A holds a write on the next position
function allocate_on_next(): boolean;
var next: window_t;
begin
  if !window_ready() then
    return false;
  end;
  next := next_position();
  if next = POSITIONS then
    return false;
  end;
  return allocate.valid & allocate.write & overlaps(allocate.first, allocate.last, next);
end;

-- The tracker entry under the scan overlaps the next position
function scan_hit(): boolean;
var next: window_t;
begin
  if !window_ready() then
    return false;
  end;
  next := next_position();
  if next = POSITIONS then
    return false;
  end;
  return tracker[scan_index].valid & overlaps(tracker[scan_index].first, tracker[scan_index].last, next);
end;

-- Stage H stalls a write on any overlap
function hazard_stalls(): boolean;
begin
  if !hazard.valid | !hazard.write then
    return false;
  end;
  if exists e: entry_t do
       tracker[e].valid & ranges_meet(tracker[e].first, tracker[e].last, hazard.first, hazard.last)
     end then
    return true;
  end;
  if allocate.valid & allocate.write
     & ranges_meet(allocate.first, allocate.last, hazard.first, hazard.last) then
    return true;
  end;
  if window_covers(hazard.first, hazard.last) then
    return true;
  end;
  if window_ready() & next_position() < POSITIONS
     & overlaps(hazard.first, hazard.last, next_position()) then
    return true;
  end;
  return false;
end;

procedure clear_stage(var stage: stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

startstate "idle"
begin
  clear_stage(decode);
  clear_stage(hazard);
  clear_stage(allocate);
  for e: entry_t do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  undefine window;
  window.started := false;
  window.active := false;
  window.held := 0;
  window.next_free := false;
  scan_index := 0;
  scan_clear := false;
end;

-- One clock cycle with every input choice
ruleset arrive: boolean; write: boolean; first: lba_t; count: 1..LONGEST;
        complete: choice_t; copy_done: boolean; start: boolean do
  rule "cycle"
    (arrive | (write & first = 0 & count = 1))
    & first + count <= POSITIONS
    & (!copy_done | (window.active & window.held > 0))
    & (!start | !window.started)
  ==>
  var advance: boolean;
      next_is_free: boolean;
      scan_run: boolean;
      scan_now_hit: boolean;
      stall: boolean;
      allocate_moves: boolean;
      hazard_moves: boolean;
      decode_moves: boolean;
      placed: boolean;
      freeing: boolean;
      next_allocate: stage_r;
      next_hazard: stage_r;
      next_decode: stage_r;
  begin
    -- evaluate this cycle from the registers
    -- the advance uses the clear flag registered in the cycle before
    -- the tracker is scanned one entry a cycle, and the scan restarts while
    -- the window is not ready, while stage A holds a write on the next position,
    -- and in the cycle of an advance, after which the window can stay ready
    advance := window_ready() & window.next_free;
    scan_run := window_ready() & !allocate_on_next() & !advance;
    scan_now_hit := scan_hit();
    next_is_free := window_ready() & scan_clear & !allocate_on_next() & !advance;
    stall := hazard_stalls();

    allocate_moves := allocate.valid & (!allocate.write | free_entry());
    hazard_moves := hazard.valid & !stall & (!allocate.valid | allocate_moves);
    decode_moves := decode.valid & (!hazard.valid | hazard_moves);

    -- reads check the window only
    next_allocate := allocate;
    if hazard_moves then
      next_allocate := hazard;
      if !hazard.write then
        next_allocate.behind := window.active & hazard.last < window.trailing;
      end;
    elsif allocate_moves then
      clear_stage(next_allocate);
    end;

    next_hazard := hazard;
    if decode_moves then
      next_hazard := decode;
    elsif hazard_moves then
      clear_stage(next_hazard);
    end;

    next_decode := decode;
    if arrive & (!decode.valid | decode_moves) then
      next_decode.valid := true;
      next_decode.write := write;
      next_decode.first := first;
      next_decode.last := first + count - 1;
      undefine next_decode.behind;
    elsif decode_moves then
      clear_stage(next_decode);
    end;

    freeing := complete < TRACKED;
    if freeing then
      freeing := tracker[complete].valid;
    end;

    -- issue from stage A
    if allocate_moves then
      if allocate.write then
        placed := false;
        for e: entry_t do
          if !placed & !tracker[e].valid then
            tracker[e].valid := true;
            tracker[e].first := allocate.first;
            tracker[e].last := allocate.last;
            placed := true;
          end;
        end;
      else
        assert !allocate.behind | !window.active | allocate.last < window.trailing
          "read sent to the rebuilding drive ahead of the window";
      end;
    end;

    -- both drives completed an older write
    if freeing then
      undefine tracker[complete];
      tracker[complete].valid := false;
    end;

    -- the trailing chunk completes, then the window takes its next position
    if copy_done then
      if window.held = 2 then
        window.trailing := window.position;
      else
        window.trailing := window.position + 1;
      end;
      window.held := window.held - 1;
    end;
    if advance then
      if window.held = 0 then
        window.trailing := next_position();
      end;
      window.position := next_position();
      window.held := window.held + 1;
    end;
    if window.active & window.held = 0 & window.trailing = POSITIONS then
      window.active := false;
    end;
    window.next_free := next_is_free;
    if !scan_run | scan_now_hit then
      scan_index := 0;
      scan_clear := false;
    elsif !scan_clear then
      if scan_index = TRACKED - 1 then
        scan_clear := true;
      else
        scan_index := scan_index + 1;
      end;
    end;
    if start then
      window.started := true;
      window.active := true;
      window.held := 0;
      window.trailing := 0;
      window.position := 0;
    end;

    allocate := next_allocate;
    hazard := next_hazard;
    decode := next_decode;
  end;
end;

invariant "window never overtakes a tracked write"
  forall e: entry_t do
    !tracker[e].valid | !window_covers(tracker[e].first, tracker[e].last)
  end;

invariant "window never overtakes a write in stage A"
  (allocate.valid & allocate.write) -> !window_covers(allocate.first, allocate.last);

invariant "window holds at most two adjacent positions"
  window.active & window.held > 0
  -> window.position = window.trailing + window.held - 1;

invariant "tracker entries never overlap"
  forall a: entry_t do forall b: entry_t do
    (a < b & tracker[a].valid & tracker[b].valid)
    -> !ranges_meet(tracker[a].first, tracker[a].last, tracker[b].first, tracker[b].last)
  end end;

liveness "stage H drains"
  !hazard.valid;

liveness "rebuild finishes"
  !window.active;
