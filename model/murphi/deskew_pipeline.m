const
  LANES: 4;
  BANKS: 2;                   -- lane l is in bank l mod 2
  DEPTH: 4;                   -- rows of one lane's ring
  SPACING: 9;                 -- data blocks between markers
  PERIOD: 10;                 -- SPACING + 1
  IDS: 20;                    -- two marker periods of line positions
  CYCLES: 3;                  -- core cycles per block time
  LIMIT: 2;                   -- window fails at this many data blocks
  SKEW_MAX: 5;
  ACCEPTED: 1;                -- LIMIT - 1: skew that must align
  GAP: 3;                     -- block times without a marker before a round starts
  QUEUE: 3;                   -- partition head register and FIFO entries
  LOSSES: 1;
  LATE_LOCK: true;            -- a lane may lock at any marker, not only its first
  WINDOW_RULE: true;          -- false: align once every lane has a marker
  LOCKED_ONLY: true;          -- false: a window may open while a lane is not locked
  ROUND_START: true;          -- false: a window may open at any marker of a round

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..DEPTH-1;
  id_t: 0..IDS-1;
  phase_t: 0..CYCLES-1;
  skew_t: 0..SKEW_MAX;
  queue_t: 0..QUEUE;
  since_t: 0..LIMIT;
  quiet_t: 0..GAP;
  round_t: 0..SPACING-1;
  pair_t: 0..1;
  port_t: enum { SEARCH, WINDOW, ALIGNED };

  crossbar_t: record
    valid: boolean;
    lane: lane_t;
    id: id_t;
  end;

  bank_input_t: record
    valid: boolean;
    lane: lane_t;
    row: row_t;
    id: id_t;
    keep: boolean;            -- the row will be read after alignment
  end;

  read_address_t: record
    valid: boolean;
    pair: pair_t;
    rows: array [pair_t] of row_t;
    expect: id_t;
  end;

  entry_t: record
    valid: boolean;           -- written and not yet read
    id: id_t;
  end;

var
  -- line and partitions
  time: id_t;
  phase: phase_t;
  skew: array [lane_t] of skew_t;
  up: array [lane_t] of boolean;
  losses: 0..LOSSES;
  queued: array [lane_t] of queue_t;
  head: array [lane_t] of id_t;
  cooldown: array [lane_t] of boolean;

  -- write crossbar and banks
  priority: array [bank_t] of boolean;
  crossbar: array [bank_t] of crossbar_t;
  bank_input: array [bank_t] of bank_input_t;
  rows: array [lane_t] of array [row_t] of entry_t;
  write_pointer: array [lane_t] of row_t;

  -- deskew
  port: port_t;
  quiet: quiet_t;             -- block times since the last marker, up to GAP
  marker_address: array [lane_t] of row_t;
  marker_id: array [lane_t] of id_t;
  have_marker: array [lane_t] of boolean;
  since: array [lane_t] of since_t;
  read_pointer: array [lane_t] of row_t;
  next_pair: pair_t;
  round: round_t;
  first_period: boolean;
  expect: id_t;
  read_address: read_address_t;
  read_done: boolean;

function lane_of(pair: pair_t; slot: pair_t): lane_t;
begin
  return 2 * pair + slot;
end;

function is_marker(id: id_t): boolean;
begin
  return id % PERIOD = 0;
end;

function line_id(lane: lane_t): id_t;
begin
  return (time + IDS - skew[lane]) % IDS;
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

-- A restart drops the alignment, every kept row and the read in flight.
procedure restart();
begin
  port := SEARCH;
  for l: lane_t do
    have_marker[l] := false;
    undefine since[l];
    undefine marker_address[l];
    undefine marker_id[l];
    undefine read_pointer[l];
    for r: row_t do
      rows[l][r].valid := false;
      undefine rows[l][r].id;
    endfor;
  endfor;
  for b: bank_t do
    if bank_input[b].valid then
      bank_input[b].keep := false;
    endif;
  endfor;
  read_address.valid := false;
  undefine read_address.pair;
  undefine read_address.rows;
  undefine read_address.expect;
  undefine next_pair;
  undefine round;
  undefine first_period;
  undefine expect;
end;

procedure align();
begin
  for l: lane_t do
    assert marker_id[l] = marker_id[0] "lanes aligned to markers of different rounds";
  endfor;
  port := ALIGNED;
  for l: lane_t do
    read_pointer[l] := marker_address[l];
    undefine since[l];
  endfor;
  next_pair := 0;
  round := 0;
  first_period := true;
  expect := next_data(marker_id[0]);
end;

procedure open_window();
begin
  port := WINDOW;
  for l: lane_t do
    have_marker[l] := false;
  endfor;
end;

-- PORT_STATUS.SKEW_ERROR is set here; it is left out of the state.
procedure window_failed();
begin
  restart();
end;

-- Marker leaving the crossbar register: record its address, run the window.
procedure marker(lane: lane_t; id: id_t);
var all_in, round_start: boolean;
begin
  round_start := quiet = GAP;
  quiet := 0;
  if port = SEARCH & LOCKED_ONLY & !(forall l: lane_t do up[l] endforall) then
    return;
  endif;
  if port = SEARCH & ROUND_START & !round_start then
    return;
  endif;
  marker_address[lane] := write_pointer[lane];
  marker_id[lane] := id;
  if port = WINDOW & have_marker[lane] then
    -- Without the rule the newer marker replaces the older one.
    assert !WINDOW_RULE "two markers of one lane in one window";
    for r: row_t do
      rows[lane][r].valid := false;
      undefine rows[lane][r].id;
    endfor;
    for b: bank_t do
      if bank_input[b].valid & bank_input[b].lane = lane then
        bank_input[b].keep := false;
      endif;
    endfor;
  endif;
  if port = SEARCH then
    open_window();
  endif;
  if port = WINDOW then
    have_marker[lane] := true;
    if WINDOW_RULE then
      since[lane] := 0;
    endif;
    all_in := true;
    for l: lane_t do
      if !have_marker[l] then all_in := false; endif;
    endfor;
    if all_in then
      align();
    endif;
  endif;
end;

-- Data block leaving the crossbar register for the bank input register.
procedure data(bank: bank_t; lane: lane_t; id: id_t);
var keep: boolean;
begin
  keep := port = ALIGNED | (port = WINDOW & have_marker[lane]);
  bank_input[bank].valid := true;
  bank_input[bank].lane := lane;
  bank_input[bank].row := write_pointer[lane];
  bank_input[bank].id := id;
  bank_input[bank].keep := keep;
  write_pointer[lane] := (write_pointer[lane] + 1) % DEPTH;
  if port = WINDOW & WINDOW_RULE & have_marker[lane] then
    since[lane] := since[lane] + 1;
    if since[lane] = LIMIT then
      window_failed();
    endif;
  endif;
end;

startstate "skews"
begin
  time := 0;
  phase := 0;
  for l: lane_t do
    skew[l] := 0;
    up[l] := false;
    queued[l] := 0;
    undefine head[l];
    cooldown[l] := false;
    write_pointer[l] := 0;
  endfor;
  losses := 0;
  quiet := 0;
  for b: bank_t do
    priority[b] := false;
    crossbar[b].valid := false;
    undefine crossbar[b].lane;
    undefine crossbar[b].id;
    bank_input[b].valid := false;
    undefine bank_input[b].lane;
    undefine bank_input[b].row;
    undefine bank_input[b].id;
    undefine bank_input[b].keep;
  endfor;
  read_done := false;
  restart();
end;

-- Skews are set once, before anything is sent. Only relative skew matters,
-- so one lane keeps skew 0.
ruleset l: lane_t do
  rule "skew"
    time = 0 & phase = 0 & skew[l] < SKEW_MAX
      & forall k: lane_t do !up[k] endforall
      & exists k: lane_t do k != l & skew[k] = 0 endexists
  ==>
  begin
    skew[l] := skew[l] + 1;
  end;
endruleset;

-- A lane locks at a marker on its line, and its marker is the first entry it sends.
ruleset l: lane_t do
  rule "lock"
    phase = 0 & !up[l] & queued[l] = 0 & is_marker(line_id(l))
  ==>
  begin
    up[l] := true;
  end;
endruleset;

-- Lane loss: lane_locked falls and the port restarts; queued entries still drain.
ruleset l: lane_t do
  rule "loss"
    phase = 0 & up[l] & losses < LOSSES
  ==>
  begin
    up[l] := false;
    losses := losses + 1;
    restart();
  end;
endruleset;

rule "cycle"
  LATE_LOCK | forall l: lane_t do up[l] | losses > 0 | !(phase = 0 & queued[l] = 0 & is_marker(line_id(l))) endforall
==>
var
  new_read: read_address_t;
  ready: boolean;
  lane, first, second: lane_t;
  candidate: array [pair_t] of lane_t;
  took: array [lane_t] of boolean;
  choose: pair_t;
  found: boolean;
  mismatch: boolean;
begin
  -- READ DECISION
  -- A pair is read once both rows were written at an earlier edge.
  new_read.valid := false;
  undefine new_read.pair;
  undefine new_read.rows;
  undefine new_read.expect;
  read_done := false;
  if port = ALIGNED then
    first := lane_of(next_pair, 0);
    second := lane_of(next_pair, 1);
    ready := rows[first][read_pointer[first]].valid & rows[second][read_pointer[second]].valid;
    if ready & round = 0 & !first_period then
      mismatch := marker_address[first] != read_pointer[first]
                | marker_address[second] != read_pointer[second];
      if mismatch then
        restart();
        ready := false;
      endif;
    endif;
    if ready then
      new_read.valid := true;
      new_read.pair := next_pair;
      new_read.rows[0] := read_pointer[first];
      new_read.rows[1] := read_pointer[second];
      new_read.expect := expect;
      read_pointer[first] := (read_pointer[first] + 1) % DEPTH;
      read_pointer[second] := (read_pointer[second] + 1) % DEPTH;
      read_done := true;
      if next_pair = 1 then
        next_pair := 0;
        expect := next_data(expect);
        if round = SPACING - 1 then
          round := 0;
          first_period := false;
        else
          round := round + 1;
        endif;
      else
        next_pair := 1;
      endif;
    endif;
  endif;

  -- MACRO EDGE
  if read_address.valid then
    for slot: pair_t do
      lane := lane_of(read_address.pair, slot);
      assert !(bank_input[lane % BANKS].valid & bank_input[lane % BANKS].lane = lane
               & bank_input[lane % BANKS].row = read_address.rows[slot])
        "row read and written at one edge";
      assert rows[lane][read_address.rows[slot]].valid "read of a row not written";
      assert rows[lane][read_address.rows[slot]].id = read_address.expect "wrong block read";
      rows[lane][read_address.rows[slot]].valid := false;
      undefine rows[lane][read_address.rows[slot]].id;
    endfor;
  endif;
  for b: bank_t do
    if bank_input[b].valid then
      lane := bank_input[b].lane;
      -- Without the rule a kept row can be overwritten in the window; the
      -- read of that row then shows the fault.
      assert !rows[lane][bank_input[b].row].valid | (port = WINDOW & !WINDOW_RULE)
        "unread row overwritten";
      if bank_input[b].keep then
        rows[lane][bank_input[b].row].valid := true;
        rows[lane][bank_input[b].row].id := bank_input[b].id;
      endif;
    endif;
  endfor;

  -- CROSSBAR REGISTER TO BANK INPUT REGISTER
  for b: bank_t do
    bank_input[b].valid := false;
    undefine bank_input[b].lane;
    undefine bank_input[b].row;
    undefine bank_input[b].id;
    undefine bank_input[b].keep;
  endfor;
  for b: bank_t do
    if crossbar[b].valid then
      if is_marker(crossbar[b].id) then
        marker(crossbar[b].lane, crossbar[b].id);
      else
        data(b, crossbar[b].lane, crossbar[b].id);
      endif;
    endif;
  endfor;

  -- PARTITION HEADS TO CROSSBAR REGISTER
  -- One entry per bank, round robin; a partition gives one entry every two cycles.
  for l: lane_t do
    took[l] := false;
  endfor;
  for b: bank_t do
    candidate[0] := b;
    candidate[1] := b + BANKS;
    if priority[b] then
      candidate[0] := b + BANKS;
      candidate[1] := b;
    endif;
    found := false;
    for slot: pair_t do
      if !found & queued[candidate[slot]] > 0 & !cooldown[candidate[slot]] then
        found := true;
        choose := slot;
      endif;
    endfor;
    if found then
      lane := candidate[choose];
      crossbar[b].valid := true;
      crossbar[b].lane := lane;
      crossbar[b].id := head[lane];
      took[lane] := true;
      priority[b] := lane = b;
      queued[lane] := queued[lane] - 1;
      if queued[lane] = 0 then
        undefine head[lane];
      else
        head[lane] := (head[lane] + 1) % IDS;
      endif;
    else
      crossbar[b].valid := false;
      undefine crossbar[b].lane;
      undefine crossbar[b].id;
    endif;
  endfor;
  for l: lane_t do
    cooldown[l] := took[l];
  endfor;

  -- LINE
  if phase = 0 then
    for l: lane_t do
      if up[l] then
        assert queued[l] < QUEUE "partition queue overflow";
        if queued[l] = 0 then
          head[l] := line_id(l);
        endif;
        queued[l] := queued[l] + 1;
      endif;
    endfor;
  endif;

  read_address := new_read;

  -- A lane's ring is the same under rotation until it holds a marker address,
  -- so its write pointer is kept at 0 until then to keep the state space small.
  for l: lane_t do
    if port = SEARCH | (port = WINDOW & !have_marker[l]) then
      write_pointer[l] := 0;
      for b: bank_t do
        if bank_input[b].valid & bank_input[b].lane = l then
          bank_input[b].row := 0;
        endif;
      endfor;
    endif;
  endfor;

  if phase = CYCLES - 1 then
    phase := 0;
    time := (time + 1) % IDS;
    if quiet < GAP then
      quiet := quiet + 1;
    endif;
  else
    phase := phase + 1;
  endif;
end;

liveness "reads go on"
  skew_spread() > ACCEPTED | read_done;
