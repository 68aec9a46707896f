const
  LANES: 3;
  DEPTH: 4;                   -- rows of one lane's ring
  SPACING: 7;                 -- data blocks between markers
  PERIOD: 8;                  -- SPACING + 1
  IDS: 16;                    -- two marker periods of line positions
  CAPACITY: 1;                -- entries queued per lane between line and deskew
  LIMIT: 3;                   -- window fails at this many data blocks past a marker
  SKEW_MAX: 4;
  ACCEPTED: 2;                -- skew that always aligns without SKEW_ERROR
  GAP: 3;                     -- block times without a marker before a round starts
  WINDOW_RULE: true;          -- false: align once every lane has a marker
  LOCKED_ONLY: true;          -- false: a window may open while a lane is not locked
  ROUND_START: true;          -- false: a window may open at any marker of a round

type
  lane_t: 0..LANES-1;
  id_t: 0..IDS-1;
  skew_t: 0..SKEW_MAX;
  slot_t: 0..CAPACITY-1;
  count_t: 0..CAPACITY;
  unread_t: 0..DEPTH;
  since_t: 0..LIMIT;
  position_t: 0..SPACING;
  quiet_t: 0..GAP;
  port_t: enum { SEARCH, WINDOW, ALIGNED };

var
  -- line and queues
  time: id_t;
  skew: array [lane_t] of skew_t;
  up: array [lane_t] of boolean;
  queue: array [lane_t] of array [slot_t] of id_t;
  queued: array [lane_t] of count_t;
  ticked: boolean;            -- the line has moved since the skews were set

  -- deskew
  port: port_t;
  quiet: quiet_t;             -- block times since the last marker, up to GAP
  have_marker: array [lane_t] of boolean;
  marker_id: array [lane_t] of id_t;
  since: array [lane_t] of since_t;
  overwritten: array [lane_t] of boolean;
  position: array [lane_t] of position_t;   -- data blocks since the lane's last marker
  unread: array [lane_t] of unread_t;
  front: array [lane_t] of id_t;            -- oldest unread block
  next_lane: lane_t;
  read_round: id_t;
  skew_flag: boolean;

function is_marker(id: id_t): boolean;
begin
  return id % PERIOD = 0;
end;

function next_data(id: id_t): id_t;
begin
  if is_marker((id + 1) % IDS) then
    return (id + 2) % IDS;
  endif;
  return (id + 1) % IDS;
end;

function skew_spread(): 0..SKEW_MAX;
var low, high: skew_t;
begin
  low := SKEW_MAX;
  high := 0;
  for l: lane_t do
    if skew[l] < low then low := skew[l]; endif;
    if skew[l] > high then high := skew[l]; endif;
  endfor;
  return high - low;
end;

function all_up(): boolean;
begin
  return forall l: lane_t do up[l] endforall;
end;

procedure restart();
begin
  port := SEARCH;
  for l: lane_t do
    have_marker[l] := false;
    undefine marker_id[l];
    undefine since[l];
    undefine overwritten[l];
    undefine position[l];
    undefine unread[l];
    undefine front[l];
  endfor;
  undefine next_lane;
  undefine read_round;
end;

procedure window_failed();
begin
  skew_flag := true;
  restart();
end;

procedure align();
var round: id_t;
begin
  round := marker_id[0];
  for l: lane_t do
    assert marker_id[l] = round "lanes aligned to markers of different rounds";
  endfor;
  for l: lane_t do
    assert !overwritten[l] "lane read a ring length out of place";
  endfor;
  port := ALIGNED;
  for l: lane_t do
    undefine since[l];
    undefine overwritten[l];
    front[l] := next_data(marker_id[l]);
  endfor;
  next_lane := 0;
  read_round := next_data(round);
end;

-- MESSAGES AT THE DESKEW

procedure marker(lane: lane_t; id: id_t);
var round_start: boolean;
begin
  round_start := quiet = GAP;
  quiet := 0;
  switch port
  case SEARCH:
    if (all_up() | !LOCKED_ONLY) & (round_start | !ROUND_START) then
      port := WINDOW;
      have_marker[lane] := true;
      marker_id[lane] := id;
      since[lane] := 0;
      overwritten[lane] := false;
      unread[lane] := 0;
      position[lane] := 0;
    endif;

  case WINDOW:
    if have_marker[lane] then
      assert !WINDOW_RULE "second marker of a lane in one window";
    endif;
    have_marker[lane] := true;
    marker_id[lane] := id;
    since[lane] := 0;
    overwritten[lane] := false;
    unread[lane] := 0;
    position[lane] := 0;
    if forall l: lane_t do have_marker[l] endforall then
      align();
    endif;

  case ALIGNED:
    assert position[lane] = SPACING "marker off its position";
    position[lane] := 0;
    marker_id[lane] := id;
  endswitch;
end;

procedure data(lane: lane_t; id: id_t);
begin
  switch port
  case SEARCH:

  case WINDOW:
    if have_marker[lane] then
      if unread[lane] = DEPTH then
        assert !WINDOW_RULE "marker row overwritten in the window";
        overwritten[lane] := true;
      else
        unread[lane] := unread[lane] + 1;
      endif;
      position[lane] := position[lane] + 1;
      if WINDOW_RULE then
        since[lane] := since[lane] + 1;
        if since[lane] = LIMIT then
          window_failed();
        endif;
      endif;
    endif;

  case ALIGNED:
    assert position[lane] < SPACING "data where a marker is due";
    assert unread[lane] < DEPTH "unread row overwritten";
    unread[lane] := unread[lane] + 1;
    position[lane] := position[lane] + 1;
  endswitch;
end;

startstate "skews"
begin
  time := 0;
  ticked := false;
  for l: lane_t do
    skew[l] := 0;
    up[l] := false;
    queued[l] := 0;
    undefine queue[l];
  endfor;
  skew_flag := false;
  quiet := 0;
  restart();
end;

ruleset l: lane_t do
  rule "skew"
    !ticked & skew[l] < SKEW_MAX & (forall k: lane_t do !up[k] endforall)
      & (exists k: lane_t do k != l & skew[k] = 0 endexists)
  ==>
  begin
    skew[l] := skew[l] + 1;
  end;
endruleset;

-- LINE AND LANE STATUS

-- The reader is taken to finish before the line moves on; the pipeline
-- model checks its timing.
rule "line"
  (forall l: lane_t do !up[l] | queued[l] < CAPACITY endforall)
    & !(port = ALIGNED & unread[next_lane] > 0)
==>
begin
  for l: lane_t do
    if up[l] then
      queue[l][queued[l]] := (time + IDS - skew[l]) % IDS;
      queued[l] := queued[l] + 1;
    endif;
  endfor;
  time := (time + 1) % IDS;
  ticked := true;
  if quiet < GAP then
    quiet := quiet + 1;
  endif;
end;

ruleset l: lane_t do
  rule "lock"
    !up[l] & queued[l] = 0 & is_marker((time + IDS - skew[l]) % IDS)
  ==>
  begin
    up[l] := true;
  end;

  rule "loss"
    up[l]
  ==>
  begin
    up[l] := false;
    restart();
  end;
endruleset;

rule "realign"
  port != SEARCH
==>
begin
  restart();
end;

ruleset l: lane_t do
  rule "deliver"
    queued[l] > 0
  ==>
  var id: id_t;
  begin
    id := queue[l][0];
    for s: slot_t do
      if s + 1 < queued[l] then
        queue[l][s] := queue[l][s + 1];
      endif;
    endfor;
    undefine queue[l][queued[l] - 1];
    queued[l] := queued[l] - 1;
    if is_marker(id) then
      marker(l, id);
    else
      data(l, id);
    endif;
  end;
endruleset;

-- READER
-- Lanes are read in order, each once its next block has arrived. At every
-- marker round each lane's last marker must line up with the read position.

rule "read"
  port = ALIGNED & unread[next_lane] > 0
==>
begin
  if is_marker((read_round + IDS - 1) % IDS) & read_round != next_data(marker_id[next_lane]) then
    restart();
  else
    assert front[next_lane] = read_round "wrong block read";
    front[next_lane] := next_data(front[next_lane]);
    unread[next_lane] := unread[next_lane] - 1;
    if next_lane = LANES - 1 then
      next_lane := 0;
      read_round := next_data(read_round);
    else
      next_lane := next_lane + 1;
    endif;
  endif;
end;

invariant "SKEW_ERROR only for skew past the accepted limit"
  !skew_flag | skew_spread() > ACCEPTED;

liveness "aligns"
  skew_spread() > ACCEPTED | port = ALIGNED;
