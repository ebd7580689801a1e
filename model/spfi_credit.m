-- SIZES
-- A region of 4 words with 2-word FCTs stands for 64 words with 8-word FCTs.
-- One word is reserved and the spare below one FCT is FCT_WORDS - 1, as at
-- full size (63 = 7 * 8 + 7), so one FCT is advertised after a restart.

const
  VC_COUNT : 2;
  REGION : 4;
  FCT_WORDS : 2;
  LANE_DEPTH : 3;              -- words and FCTs in flight per direction
  PIPE_DEPTH : 1;              -- link to core and core to link
  QUEUE_MAX : 9;               -- lane depth and room for INIT and READY runs
  PACKET_WORDS : 2;
  TAGS : 16;
  FAULT_BUDGET : 2;
  CHECK_LIVENESS : false;      -- the liveness run uses one fault

-- RULE VARIANTS
-- The settings below are the corrected rules. The interface note as first
-- written reads VCS_DISCARDED false, HOLD_CORE false and HOLD_LANE false,
-- and leaves the stage of fct_rx_valid open.

  VCS_DISCARDED : true;        -- VCS outside RUN is dropped, not an error
  HOLD_CORE : true;            -- INIT lasts until the core has seen the restart
  HOLD_LANE : true;            -- INIT lasts one lane round trip
  FCT_IN_STEP : true;          -- received FCTs reach the core in step with link_run

type
  vc_t : 0..VC_COUNT-1;
  tag_t : 0..TAGS-1;
  index_t : 0..PACKET_WORDS-1;
  length_t : 1..PACKET_WORDS;
  count_t : 0..REGION;
  request_t : 0..REGION;
  fault_t : 0..FAULT_BUDGET;
  side_t : 0..1;               -- 0 sends data, 1 receives it and returns FCTs
  state_t : enum { OFF, INIT, READY, RUN };
  kind_t : enum { K_INIT, K_READY, K_WORD, K_FCT, K_ERROR, K_UP, K_DOWN };

  item_t : record
    kind : kind_t;
    vc : vc_t;                 -- true VC of a word, VC of an FCT
    vcs : boolean;             -- word follows VCS in its cycle
    tag : tag_t;               -- packet number, for the order check
    index : index_t;           -- word of the packet
    last : boolean;            -- word holds the end marker
    fresh : boolean;           -- sender had heard the receiver's last restart
    current : boolean;         -- sent since the sender's last restart
  end;

  slot_t : 0..QUEUE_MAX-1;
  fill_t : 0..QUEUE_MAX;
  queue_t : record
    count : fill_t;
    item : array [slot_t] of item_t;
  end;

var
  -- LINK
  state : array [side_t] of state_t;
  holding : array [side_t] of boolean;      -- INIT hold after a restart
  behind : array [side_t] of boolean;       -- far end's last restart not yet heard
  lane : array [side_t] of queue_t;         -- characters from side s
  up : array [side_t] of queue_t;           -- link to core of side s
  down : array [side_t] of queue_t;         -- cycle descriptors to the link of side s
  core_run : array [side_t] of boolean;     -- link_run as the core sees it
  rx_vc : vc_t;                             -- cycle VC at the receiving link

  -- TRANSMIT CORE, SIDE 0
  credit : array [vc_t] of count_t;
  tx_vc : vc_t;                             -- undefined until the next VCS
  tx_tag : array [vc_t] of tag_t;           -- packets ahead of the last one written
  tx_index : array [vc_t] of index_t;
  tx_length : array [vc_t] of length_t;     -- undefined between packets

  -- RECEIVE CORE, SIDE 1
  outstanding : array [vc_t] of count_t;
  requests : array [vc_t] of request_t;
  stored : array [vc_t] of count_t;
  open : array [vc_t] of boolean;
  rx_index : array [vc_t] of index_t;       -- next word, undefined unless open

  -- CHECKER
  faults : fault_t;
  calm : boolean;                           -- no more faults from here on
  flowed : array [vc_t] of boolean;         -- a packet ended since calm

-- QUEUES

function room(var q : queue_t; capacity : fill_t) : boolean;
begin
  return q.count < capacity;
end;

procedure push(var q : queue_t; capacity : fill_t; it : item_t);
begin
  assert q.count < capacity "queue overflow in the model";
  q.item[q.count] := it;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for i : slot_t do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    end;
  end;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

function count_kind(var q : queue_t; k : kind_t; v : vc_t) : count_t;
var n : count_t;
begin
  n := 0;
  for i : slot_t do
    if i < q.count then
      if q.item[i].kind = k & q.item[i].vc = v then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function has_kind(var q : queue_t; k : kind_t) : boolean;
begin
  for i : slot_t do
    if i < q.count then
      if q.item[i].kind = k then
        return true;
      end;
    end;
  end;
  return false;
end;

function mark(k : kind_t) : item_t;
var it : item_t;
begin
  undefine it;
  it.kind := k;
  return it;
end;

-- A side in INIT or READY sends its code in every cycle. One INIT or READY
-- item stands for a run of one or more of those characters, so a new one is
-- queued only when the run changes. The run at the tail of a lane whose
-- sender still sends it has not ended and is never used up.

-- Every item carries two flags for the checker. An item is stale for its
-- receiver when its sender had not yet heard the receiver's last restart
-- from OFF, READY or RUN.

function status(s : side_t) : item_t;
var it : item_t;
begin
  undefine it;
  if state[s] = INIT then
    it.kind := K_INIT;
  else
    it.kind := K_READY;
  end;
  it.fresh := !behind[s];
  it.current := true;
  return it;
end;

function same_status(a : item_t; b : item_t) : boolean;
begin
  return a.kind = b.kind & a.fresh = b.fresh & a.current = b.current;
end;

function tail_is_status(s : side_t) : boolean;
begin
  if lane[s].count = 0 then return false; end;
  if lane[s].item[lane[s].count - 1].kind != K_INIT
     & lane[s].item[lane[s].count - 1].kind != K_READY then
    return false;
  end;
  return same_status(lane[s].item[lane[s].count - 1], status(s));
end;

function status_room(s : side_t) : boolean;
begin
  -- a received status may split the run and add one more
  return lane[s].count + 2 <= QUEUE_MAX;
end;

procedure send_status(s : side_t);
begin
  if (state[s] = INIT | state[s] = READY) & !tail_is_status(s) then
    push(lane[s], QUEUE_MAX, status(s));
  end;
end;

procedure send(s : side_t; it : item_t);
var stamped : item_t;
begin
  stamped := it;
  stamped.fresh := !behind[s];
  stamped.current := true;
  push(lane[s], LANE_DEPTH, stamped);
end;

function other(s : side_t) : side_t;
begin
  return 1 - s;
end;

function head_held(s : side_t) : boolean;
begin
  -- head of the lane from s is a status run that s still sends
  return lane[s].count = 1 & (state[s] = INIT | state[s] = READY)
       & tail_is_status(s);
end;

function lane_fresh(s : side_t) : boolean;
begin
  for i : slot_t do
    if i < lane[other(s)].count then
      if !lane[other(s)].item[i].fresh then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure new_epoch(s : side_t);
begin
  -- the checker marks what is in flight both ways as older than the restart
  for i : slot_t do
    if i < lane[s].count then
      lane[s].item[i].current := false;
    end;
    if i < lane[other(s)].count then
      lane[other(s)].item[i].fresh := false;
    end;
  end;
  behind[other(s)] := true;
end;

-- Packet numbers count from the last packet written at the receiver, so
-- that states differ only in what is in flight.

procedure shift(var q : queue_t; v : vc_t; amount : tag_t);
begin
  for i : slot_t do
    if i < q.count then
      if q.item[i].kind = K_WORD & q.item[i].vc = v then
        q.item[i].tag := (q.item[i].tag + TAGS - amount) % TAGS;
      end;
    end;
  end;
end;

procedure rebase(v : vc_t; amount : tag_t);
begin
  tx_tag[v] := (tx_tag[v] + TAGS - amount) % TAGS;
  shift(down[0], v, amount);
  shift(lane[0], v, amount);
  shift(up[1], v, amount);
end;

-- The request condition is a level that spfi_credit evaluates in every
-- cycle, so requests are made at once after each change.

procedure request_fcts();
begin
  for v : vc_t do
    while core_run[1] & stored[v] + outstanding[v] + FCT_WORDS <= REGION - 1 do
      outstanding[v] := outstanding[v] + FCT_WORDS;
      requests[v] := requests[v] + 1;
    end;
  end;
end;

-- CORE ACTIONS WHEN LINK_RUN FALLS

procedure core_down(s : side_t);
begin
  core_run[s] := false;
  if s = 0 then
    for v : vc_t do
      credit[v] := 0;
      if tx_index[v] > 0 then
        -- rest of a partly sent packet is dropped
        tx_tag[v] := (tx_tag[v] + 1) % TAGS;
        tx_index[v] := 0;
        undefine tx_length[v];
      end;
    end;
    undefine tx_vc;
  else
    for v : vc_t do
      outstanding[v] := 0;
      requests[v] := 0;
      if open[v] then
        -- error end marker into the reserved word
        assert stored[v] < REGION "no word left for the error end marker";
        stored[v] := stored[v] + 1;
        open[v] := false;
        undefine rx_index[v];
      end;
    end;
  end;
end;

-- LINK STATE CHANGES

function restart_room(s : side_t) : boolean;
begin
  return status_room(s) & (state[s] != RUN | room(up[s], PIPE_DEPTH));
end;

procedure restart(s : side_t);
begin
  if state[s] = RUN then
    push(up[s], PIPE_DEPTH, mark(K_DOWN));
  end;
  -- a restart in INIT changes nothing the far end could have used
  if state[s] != INIT then
    new_epoch(s);
    holding[s] := HOLD_CORE | HOLD_LANE;
  end;
  state[s] := INIT;
  send_status(s);
  if s = 1 then
    undefine rx_vc;
  end;
end;

function hold_over(s : side_t) : boolean;
begin
  return (!HOLD_CORE | (up[s].count = 0 & !core_run[s] & down[s].count = 0))
       & (!HOLD_LANE | lane_fresh(s));
end;

procedure hear(s : side_t; it : item_t);
begin
  -- the checker notes that the far end's last restart is heard
  if behind[s] & it.current & (it.kind = K_INIT | it.kind = K_READY) then
    behind[s] := false;
    send_status(s);
  end;
end;

procedure enter_ready(s : side_t);
begin
  state[s] := READY;
  send_status(s);
end;

procedure enter_run(s : side_t);
begin
  state[s] := RUN;
  push(up[s], PIPE_DEPTH, mark(K_UP));
end;

-- RECEIVE ONE CHARACTER RUN OR WORD

function accept_room(s : side_t; it : item_t) : boolean;
begin
  switch state[s]
  case OFF:
    return true;
  case INIT:
    if it.kind = K_ERROR then return restart_room(s); end;
    return status_room(s);
  case READY:
    if it.kind = K_ERROR then return restart_room(s); end;
    if it.kind = K_READY then
      return status_room(s) & room(up[s], PIPE_DEPTH);
    end;
    return status_room(s);
  case RUN:
    if it.kind = K_INIT | it.kind = K_ERROR then
      return restart_room(s) & status_room(s);
    end;
    if it.kind = K_WORD | (it.kind = K_FCT & FCT_IN_STEP) then
      return room(up[s], PIPE_DEPTH) & status_room(s);
    end;
    return status_room(s);
  end;
end;

procedure accept(s : side_t; it : item_t);
begin
  if state[s] != OFF then
    hear(s, it);
  end;

  switch state[s]
  case OFF:
    -- receive path held in reset

  case INIT:
    switch it.kind
    case K_INIT:
      if !holding[s] then enter_ready(s); end;
    case K_READY:
      if !holding[s] then enter_ready(s); end;
    case K_WORD:
      if it.vcs & !VCS_DISCARDED then
        error "VCS received in INIT";
      end;
    case K_FCT:
    case K_ERROR:
      restart(s);
    else
      error "unexpected character in INIT";
    end;

  case READY:
    switch it.kind
    case K_INIT:
    case K_READY:
      enter_run(s);
    case K_WORD:
      if it.vcs & !VCS_DISCARDED then
        error "VCS received in READY";
      end;
    case K_FCT:
    case K_ERROR:
      restart(s);
    else
      error "unexpected character in READY";
    end;

  case RUN:
    switch it.kind
    case K_INIT:
      restart(s);
    case K_READY:
    case K_ERROR:
      restart(s);
    case K_WORD:
      assert s = 1 "word received by the side that sends none";
      if it.vcs then
        rx_vc := it.vc;
      elsif isundefined(rx_vc) then
        error "data without VCS after a restart";
      elsif rx_vc != it.vc then
        error "word taken for the wrong VC";
      end;
      push(up[s], PIPE_DEPTH, it);
    case K_FCT:
      assert s = 0 "FCT received by the side that sends no data";
      if FCT_IN_STEP then
        push(up[s], PIPE_DEPTH, it);
      elsif core_run[s] then
        assert credit[it.vc] + FCT_WORDS <= REGION - 1 "credit above the region";
        credit[it.vc] := credit[it.vc] + FCT_WORDS;
      end;
    else
      error "unexpected character in RUN";
    end;
  end;
end;

-- START

startstate "both links off"
begin
  for s : side_t do
    state[s] := OFF;
    holding[s] := false;
    behind[s] := false;
    lane[s].count := 0;
    undefine lane[s].item;
    up[s].count := 0;
    undefine up[s].item;
    down[s].count := 0;
    undefine down[s].item;
    core_run[s] := false;
  end;
  undefine rx_vc;
  undefine tx_vc;
  for v : vc_t do
    credit[v] := 0;
    tx_tag[v] := 1;
    tx_index[v] := 0;
    undefine tx_length[v];
    outstanding[v] := 0;
    requests[v] := 0;
    stored[v] := 0;
    open[v] := false;
    undefine rx_index[v];
    flowed[v] := false;
  end;
  faults := 0;
  calm := false;
end;

-- LINK RULES

ruleset s : side_t do

  rule "link reset released"
    state[s] = OFF & status_room(s)
  ==>
  begin
    restart(s);
  end;

  rule "receive"
    lane[other(s)].count > 0
    & accept_room(s, lane[other(s)].item[0])
  ==>
  var it : item_t;
  begin
    it := lane[other(s)].item[0];
    if !head_held(other(s)) then
      pop(lane[other(s)]);
    end;
    accept(s, it);
  end;

  rule "valid low for 64 cycles"
    state[s] != OFF & state[other(s)] = OFF & lane[other(s)].count = 0
    & restart_room(s)
  ==>
  begin
    restart(s);
  end;

  rule "INIT hold ends"
    state[s] = INIT & holding[s] & hold_over(s)
  ==>
  begin
    holding[s] := false;
  end;

  rule "render descriptor"
    down[s].count > 0 & state[s] != OFF
    & (state[s] != RUN | room(lane[s], LANE_DEPTH))
  ==>
  var it : item_t;
  begin
    it := down[s].item[0];
    pop(down[s]);
    if state[s] = RUN then
      send(s, it);
    end;
  end;

  rule "core sees link event"
    up[s].count > 0
  ==>
  var it : item_t;
  begin
    it := up[s].item[0];
    pop(up[s]);
    switch it.kind
    case K_UP:
      core_run[s] := true;
      if s = 0 then undefine tx_vc; end;
    case K_DOWN:
      core_down(s);
    case K_FCT:
      if core_run[s] then
        assert credit[it.vc] + FCT_WORDS <= REGION - 1 "credit above the region";
        credit[it.vc] := credit[it.vc] + FCT_WORDS;
      end;
    case K_WORD:
      assert core_run[s] "word reached the core outside a run";
      assert outstanding[it.vc] > 0 "word received without credit";
      outstanding[it.vc] := outstanding[it.vc] - 1;
      assert stored[it.vc] < REGION "receive buffer overflow";
      stored[it.vc] := stored[it.vc] + 1;
      if open[it.vc] then
        assert it.tag = 0 & it.index = rx_index[it.vc]
          "word out of order within a packet";
      else
        assert it.index = 0 "tail of a packet taken as a new packet";
        assert it.tag != 0 & it.tag <= tx_tag[it.vc]
          "packet repeated or out of order";
        rebase(it.vc, it.tag);
      end;
      if it.last then
        open[it.vc] := false;
        undefine rx_index[it.vc];
        if calm then flowed[it.vc] := true; end;
      else
        open[it.vc] := true;
        rx_index[it.vc] := it.index + 1;
      end;
    else
      error "unexpected event from the link";
    end;
    request_fcts();
  end;

end;

-- SENDING CORE

ruleset v : vc_t; length : length_t do
  rule "scheduler issues a word"
    core_run[0] & credit[v] > 0 & room(down[0], PIPE_DEPTH)
    & (tx_index[v] > 0 -> length = tx_length[v])
  ==>
  var it : item_t;
  begin
    it.kind := K_WORD;
    it.vc := v;
    it.vcs := isundefined(tx_vc) | tx_vc != v;
    it.tag := tx_tag[v];
    it.index := tx_index[v];
    it.last := tx_index[v] + 1 = length;
    push(down[0], PIPE_DEPTH, it);
    credit[v] := credit[v] - 1;
    tx_vc := v;
    if it.last then
      tx_tag[v] := (tx_tag[v] + 1) % TAGS;
      tx_index[v] := 0;
      undefine tx_length[v];
    else
      tx_index[v] := tx_index[v] + 1;
      tx_length[v] := length;
    end;
  end;
end;

-- RECEIVING CORE

ruleset v : vc_t do

  rule "FCT placed"
    core_run[1] & requests[v] > 0 & room(down[1], PIPE_DEPTH)
  ==>
  var it : item_t;
  begin
    undefine it;
    it.kind := K_FCT;
    it.vc := v;
    push(down[1], PIPE_DEPTH, it);
    requests[v] := requests[v] - 1;
  end;

  -- A middle word leaves only once the next word is written.
  rule "user reads a word"
    stored[v] > 1 | (stored[v] = 1 & !open[v])
  ==>
  begin
    stored[v] := stored[v] - 1;
    request_fcts();
  end;

end;

-- FAULTS

ruleset s : side_t do

  rule "error restarts a side"
    !calm & faults < FAULT_BUDGET & state[s] != OFF & restart_room(s)
  ==>
  begin
    faults := faults + 1;
    restart(s);
  end;

  rule "link reset"
    !calm & faults < FAULT_BUDGET & state[s] != OFF
  ==>
  begin
    faults := faults + 1;
    -- clamps close first, so the core sees link_run low at once
    if core_run[s] then
      core_down(s);
    end;
    state[s] := OFF;
    holding[s] := false;
    up[s].count := 0;
    undefine up[s].item;
    down[s].count := 0;
    undefine down[s].item;
    if s = 1 then undefine rx_vc; end;
  end;

  rule "character lost"
    !calm & faults < FAULT_BUDGET & lane[s].count > 0 & !head_held(s)
  ==>
  begin
    faults := faults + 1;
    lane[s].item[0].kind := K_ERROR;
    undefine lane[s].item[0].vc;
    undefine lane[s].item[0].vcs;
    undefine lane[s].item[0].tag;
    undefine lane[s].item[0].index;
    undefine lane[s].item[0].last;
  end;

end;

rule "faults stop"
  !calm
==>
begin
  calm := true;
end;

-- PROPERTIES

invariant "credit matches what the receiver advertised"
  forall v : vc_t do
    (state[0] = RUN & state[1] = RUN & core_run[0] & core_run[1]
     & !has_kind(up[0], K_UP) & !has_kind(up[1], K_UP)
     & !has_kind(lane[0], K_INIT) & !has_kind(lane[1], K_INIT)
     & !has_kind(lane[0], K_ERROR) & !has_kind(lane[1], K_ERROR))
    ->
    credit[v] + count_kind(down[0], K_WORD, v) + count_kind(lane[0], K_WORD, v)
      + count_kind(up[1], K_WORD, v)
      + FCT_WORDS * (count_kind(up[0], K_FCT, v) + count_kind(lane[1], K_FCT, v)
                     + count_kind(down[1], K_FCT, v) + requests[v])
    = outstanding[v]
  end;

invariant "credit never above the region"
  forall v : vc_t do credit[v] <= REGION - 1 end;

invariant "room for the error end marker"
  forall v : vc_t do
    open[v] -> stored[v] + outstanding[v] <= REGION - 1
  end;

invariant "packet numbers stay inside the window"
  forall v : vc_t do tx_tag[v] != 0 | tx_index[v] > 0 end;

liveness "both sides run and every VC delivers packets"
  !CHECK_LIVENESS | calm & flowed[0] & flowed[1];
