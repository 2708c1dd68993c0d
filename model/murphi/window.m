-- Window protocol of one camera partition, at the smallest size at which
-- requests collide: 4 slots, fed rows reading 3 camera rows,
-- strips numbered mod 4, three strips of one or two rows, counts mod 16.
-- The camera side and the core side run as separate rules; the core side's
-- pipeline advances one stage per core tick and reads the window at its end.

const
  W: 4;                -- slots
  NEED: 3;             -- camera rows a fed row reads (rows f .. f+NEED-1)
  CNT: 16;             -- count modulus, four windows
  STRIPS: 3;           -- strips each source sends
  DEPTH: 2;            -- pipeline stages from the row decision to the read

type
  count_t: 0..CNT-1;
  strip_t: 0..STRIPS;             -- STRIPS stands for no strip
  number_t: 0..3;
  row_t: 0..7;
  len_t: 1..2;
  slot_t: record strip: strip_t; row: row_t; end;
  stage_t: record valid: boolean; sync: boolean; head: count_t; strip: strip_t; row: row_t; last_of_row: boolean; last_of_strip: boolean; end;

var
  -- strip lengths, chosen at the start
  length: array[0..STRIPS-1] of len_t;
  surplus: array[0..STRIPS-1] of 0..2;   -- 0 exact, 1 two rows over, 2 one row short

  -- window contents
  slot: array[0..W-1] of slot_t;

  -- camera source
  src_strip: strip_t;
  src_row: row_t;
  src_stopped: boolean;

  -- camera side
  cam_in_reset: boolean;
  cam_sees_core_live: boolean;
  cam_run: boolean;                -- false: discarding until a first beat
  completed: count_t;
  published: count_t;
  marker_pending: boolean;
  marker_base: count_t;
  cam_strip: strip_t;              -- strip whose rows the camera side is writing
  cam_row: row_t;
  released_seen: count_t;

  -- marker request and acknowledge in flight
  req_full: boolean;
  req_number: number_t;
  req_base: count_t;
  req_strip: strip_t;              -- ghost: the strip index the marker belongs to
  ack_full: boolean;

  -- core side
  core_in_reset: boolean;
  core_sees_cam_live: boolean;
  core_live: boolean;
  completed_seen: count_t;
  released: count_t;
  next_valid: boolean;
  next_number: number_t;
  next_base: count_t;
  next_strip: strip_t;             -- ghost
  in_sync: boolean;
  base: count_t;
  head: count_t;
  rows_done: row_t;
  cur_strip_ghost: strip_t;        -- ghost: strip of the rows held
  pipe: array[0..DEPTH-1] of stage_t;

  -- height source and top
  h_strip: strip_t;                -- strip being started or fed
  h_pending: boolean;
  h_row: row_t;
  h_half: 0..1;                    -- 0: first pixel of the row next, 1: last pixel
  h_done: boolean;

procedure clear_core_crossing();
begin
  core_live := false;
  completed_seen := 0;
  released := 0;
  next_valid := false;
  in_sync := false;
  rows_done := 0;
  req_full := false;
  ack_full := false;
end;

procedure clear_cam_crossing();
begin
  cam_run := false;
  completed := 0;
  published := 0;
  marker_pending := false;
  released_seen := 0;
  cam_strip := STRIPS;
  req_full := false;
  ack_full := false;
end;

function diff(a: count_t; b: count_t): count_t;
begin
  return (a + CNT - b) % CNT;
end;

function rows_in_strip(k: strip_t): row_t;
begin
  if surplus[k] = 0 then return length[k] + NEED - 1;
  elsif surplus[k] = 1 then return length[k] + NEED + 1;
  else return length[k] + NEED - 2;
  endif;
end;

-- a forward distance from b to a within the window; beyond W it is a lag
function ahead(a: count_t; b: count_t; least: count_t): boolean;
begin
  return diff(a, b) >= least & diff(a, b) <= W;
end;

function pipe_sync_busy(): boolean;
begin
  for i: 0..DEPTH-1 do
    if pipe[i].valid & pipe[i].sync then return true; endif;
  endfor;
  return false;
end;

startstate
begin
  for k: 0..STRIPS-1 do length[k] := 1; surplus[k] := 0; endfor;
  for s: 0..W-1 do slot[s].strip := STRIPS; slot[s].row := 0; endfor;
  src_strip := 0; src_row := 0; src_stopped := false;
  cam_in_reset := false; cam_sees_core_live := false; clear_cam_crossing();
  core_in_reset := false; core_sees_cam_live := false; clear_core_crossing();
  req_number := 0; req_base := 0; req_strip := STRIPS;
  next_number := 0; next_base := 0; next_strip := STRIPS;
  base := 0; head := 0; cur_strip_ghost := STRIPS;
  for i: 0..DEPTH-1 do
    pipe[i].valid := false; pipe[i].sync := false; pipe[i].head := 0; pipe[i].strip := STRIPS;
    pipe[i].row := 0; pipe[i].last_of_row := false; pipe[i].last_of_strip := false;
  endfor;
  h_strip := 0; h_pending := true; h_row := 0; h_half := 0; h_done := false;
end;

-- strip lengths and camera strip lengths, chosen before anything moves
ruleset k: 0..STRIPS-1; n: len_t; extra: 0..2 do
  rule "choose lengths"
    src_strip = 0 & src_row = 0 & !cam_run & !core_live & length[k] = 1 & surplus[k] = 0 & (n != 1 | extra != 0)
  ==>
    length[k] := n;
    surplus[k] := extra;
  end;
endruleset;

-- liveness exchange
rule "core sees camera live"
  !core_in_reset & core_sees_cam_live != !cam_in_reset
==>
  core_sees_cam_live := !cam_in_reset;
  if !core_sees_cam_live then clear_core_crossing(); endif;
end;

rule "core goes live"
  !core_in_reset & core_sees_cam_live & !core_live & !pipe_sync_busy()
==>
  core_live := true;
end;

rule "camera sees core live"
  !cam_in_reset & cam_sees_core_live != core_live
==>
  cam_sees_core_live := core_live;
  if !cam_sees_core_live then clear_cam_crossing(); endif;
end;

-- resets: assertion reaches both sides at once, release is separate
rule "camera reset"
  !cam_in_reset
==>
  cam_in_reset := true;
  cam_sees_core_live := false;
  clear_cam_crossing();
  core_sees_cam_live := false;
  clear_core_crossing();
end;

rule "camera reset release"
  cam_in_reset
==>
  cam_in_reset := false;
end;

-- camera source and ingest: one rule writes one whole row
rule "camera beat: first of a strip"
  !cam_in_reset & cam_sees_core_live & !src_stopped & src_strip < STRIPS & src_row = 0 & !marker_pending & diff(completed, released_seen) < W
==>
  cam_run := true;
  marker_pending := true;
  marker_base := completed;
  cam_strip := src_strip;
  cam_row := 0;
  assert !req_full "a marker is sent while one is in flight";
  req_full := true;
  req_number := src_strip % 4;
  req_base := completed;
  req_strip := src_strip;
  slot[completed % W].strip := src_strip;
  slot[completed % W].row := 0;
  completed := (completed + 1) % CNT;
  src_row := 1;
  if src_row >= rows_in_strip(src_strip) then src_strip := src_strip + 1; src_row := 0; endif;
end;

rule "camera row"
  !cam_in_reset & cam_sees_core_live & !src_stopped & src_strip < STRIPS & src_row > 0 & (!cam_run | diff(completed, released_seen) < W)
==>
  if cam_run & cam_strip = src_strip then
    slot[completed % W].strip := src_strip;
    slot[completed % W].row := src_row;
    completed := (completed + 1) % CNT;
  endif;
  src_row := src_row + 1;
  if src_row >= rows_in_strip(src_strip) then src_strip := src_strip + 1; src_row := 0; endif;
end;

rule "camera source stops"
  !src_stopped & src_strip = 1
==>
  src_stopped := true;
end;

rule "camera publishes"
  !cam_in_reset & cam_sees_core_live & published != completed & !(marker_pending & published = marker_base)
==>
  published := (published + 1) % CNT;
end;

rule "camera sees released"
  !cam_in_reset & cam_sees_core_live & released_seen != released & core_live
==>
  released_seen := released;
end;

rule "camera takes acknowledge"
  !cam_in_reset & cam_sees_core_live & ack_full
==>
  assert marker_pending "an acknowledge with no marker pending";
  ack_full := false;
  marker_pending := false;
end;

-- core side: the synchronizer samples whenever it likes
rule "core sees completed"
  core_live & completed_seen != published & cam_sees_core_live
==>
  completed_seen := published;
end;

rule "core takes marker"
  core_live & req_full & !next_valid & !ack_full
==>
  req_full := false;
  ack_full := true;
  next_valid := true;
  next_number := req_number;
  next_base := req_base;
  next_strip := req_strip;
end;

-- one core clock: pipeline, read, window control, height side
rule "core tick"
  !core_in_reset
==>
  -- read at the end of the pipeline
  if pipe[DEPTH-1].valid & pipe[DEPTH-1].sync then
    for v: 0..NEED-1 do
      assert slot[(pipe[DEPTH-1].head + v) % W].strip = pipe[DEPTH-1].strip
             & slot[(pipe[DEPTH-1].head + v) % W].row = pipe[DEPTH-1].row + v
        "a fed row reads a slot that does not hold its camera row";
    endfor;
    if pipe[DEPTH-1].last_of_row & core_live then rows_done := rows_done + 1; endif;
  endif;

  -- release: one step per tick toward a target that lies ahead
  -- a crossing that is not live ignores reads still in flight from before its reset
  if !core_live then
  elsif in_sync | pipe_sync_busy() then
    if ahead((base + rows_done) % CNT, released, 1) then released := (released + 1) % CNT; endif;
  else
    if next_valid then
      if ahead(next_base, released, 1) then released := (released + 1) % CNT; endif;
    else
      if ahead(completed_seen, released, 1) then released := (released + 1) % CNT; endif;
    endif;
  endif;

  for i := DEPTH-1 to 1 by -1 do pipe[i] := pipe[i-1]; endfor;
  pipe[0].valid := false;
  pipe[0].sync := false;

  -- height side
  if h_pending & h_strip < STRIPS then
    -- behind markers are dropped while a start is pending
    if core_live & next_valid & ((next_number + 4 - h_strip % 4) % 4 >= 2) then
      next_valid := false;
    endif;
  elsif !h_pending & h_strip < STRIPS then
    pipe[0].valid := true;
    if h_half = 0 then
      if h_row = 0 then
        -- strip start decision
        if core_live & next_valid & next_number = h_strip % 4 & ahead(completed_seen, next_base, NEED) then
          in_sync := true;
          base := next_base;
          head := next_base;
          rows_done := 0;
          next_valid := false;
          cur_strip_ghost := next_strip;
          assert next_strip = h_strip "a camera strip is fused with the wrong height strip";
        else
          in_sync := false;
          if next_valid & (next_number + 4 - h_strip % 4) % 4 != 1 then next_valid := false; endif;
        endif;
      else
        head := (head + 1) % CNT;
        if in_sync & (!ahead(completed_seen, head, NEED) | (next_valid & !ahead(next_base, head, NEED))) then
          in_sync := false;
        endif;
      endif;
      pipe[0].last_of_row := false;
      h_half := 1;
    else
      pipe[0].last_of_row := true;
      h_half := 0;
    endif;
    pipe[0].sync := in_sync;
    pipe[0].head := head;
    pipe[0].strip := cur_strip_ghost;
    pipe[0].row := h_row;
    pipe[0].last_of_strip := (h_half = 0 & h_row = length[h_strip] - 1);
    if h_half = 0 then
      if h_row = length[h_strip] - 1 then
        in_sync := false;
        h_strip := h_strip + 1;
        h_row := 0;
        h_pending := true;
      else
        h_row := h_row + 1;
      endif;
    endif;
  endif;
end;

-- the top starts a pending strip when the camera is ready or ahead, or at the time limit
rule "strip start"
  h_pending & h_strip < STRIPS & !pipe_sync_busy()
==>
  h_pending := false;
end;

invariant "the camera writes only released slots"
  cam_in_reset | !cam_run | diff(completed, released_seen) <= W;

invariant "no in-flight read of a slot the camera may write"
  forall i: 0..DEPTH-1 do
    (pipe[i].valid & pipe[i].sync & !cam_in_reset & cam_sees_core_live & diff(completed, released_seen) < W)
    -> diff(completed, pipe[i].head) >= NEED
  endforall;
