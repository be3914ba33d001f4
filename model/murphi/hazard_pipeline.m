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

  window_r: record
    started: boolean;
    active: boolean;
    holding: boolean;
    position: window_t;
    copied: boolean;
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
  if window.holding then
    return window.position + 1;
  end;
  return window.position;
end;

function window_ready(): boolean;
begin
  return window.active & (!window.holding | window.copied);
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
  if window.active & window.holding & overlaps(hazard.first, hazard.last, window.position) then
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
  window.holding := false;
  window.copied := false;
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
    & (!copy_done | (window.active & window.holding & !window.copied))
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
    -- the window is not ready or stage A holds a write on the next position
    advance := window_ready() & window.next_free;
    scan_run := window_ready() & !allocate_on_next();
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
        next_allocate.behind := window.active & window.holding & hazard.last < window.position;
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
        assert !allocate.behind | !window.active | allocate.last < window.position
          "read sent to the rebuilding drive ahead of the window";
      end;
    end;

    -- both drives completed an older write
    if freeing then
      undefine tracker[complete];
      tracker[complete].valid := false;
    end;

    -- move the rebuild window
    if copy_done then
      window.copied := true;
    end;
    if advance then
      window.position := next_position();
      window.holding := true;
      window.copied := false;
      if window.position = POSITIONS then
        window.active := false;
        window.holding := false;
      end;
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
      window.holding := false;
      window.position := 0;
      window.copied := false;
    end;

    allocate := next_allocate;
    hazard := next_hazard;
    decode := next_decode;
  end;
end;

invariant "window never overtakes a tracked write"
  window.active & window.holding
  -> forall e: entry_t do
       !tracker[e].valid | !overlaps(tracker[e].first, tracker[e].last, window.position)
     end;

invariant "window never overtakes a write in stage A"
  (window.active & window.holding & allocate.valid & allocate.write)
  -> !overlaps(allocate.first, allocate.last, window.position);

invariant "tracker entries never overlap"
  forall a: entry_t do forall b: entry_t do
    (a < b & tracker[a].valid & tracker[b].valid)
    -> !ranges_meet(tracker[a].first, tracker[a].last, tracker[b].first, tracker[b].last)
  end end;

liveness "stage H drains"
  !hazard.valid;

liveness "rebuild finishes"
  !window.active;
