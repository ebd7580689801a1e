-- SIZES
-- Every step is one core cycle of spfi_tx_sched. A transmit region of 4
-- words holding one packet per VC stands for 64 words, 2-word FCTs and
-- a far-end region of 4 words stand for 8 and 64, an output queue of 2
-- entries for 8, and an FCT request turns urgent after 2 cycles instead of
-- 16. Packets are 1 to 16 bytes, so every byte and pair position of the end
-- marker is reached, in the first, second and third word of a packet, on
-- VC 0. VC 1 carries packets of 1 and 8 bytes, enough to compete for the
-- lane and to end in a word that holds only the end marker.

const
  VC_COUNT : 2;
  TX_REGION : 4;
  PACKETS : 1;
  LENGTH_MAX : 16;
  FCT_WORDS : 2;
  FAR_REGION : 4;
  QUEUE_DEPTH : 2;
  URGENT_AGE : 2;
  REQUEST_MAX : 1;             -- FCT requests pending per VC
  RESTART_BUDGET : 1;
  WAIT_LIMIT : 3;              -- issuing cycles an eligible VC may wait
  AGE_LIMIT : 3;               -- issuing cycles an FCT request may wait

-- RULE VARIANTS
-- FILL_AFTER_END true is the corrected rule: no data character follows the
-- end marker in its cycle. As first written, txd_data_len counts to the end
-- of the end marker's pair and every character up to it is data.

  FILL_AFTER_END : true;

type
  vc_t : 0..VC_COUNT-1;
  length_t : 1..LENGTH_MAX;
  byte_t : 0..LENGTH_MAX+8;
  word_t : 0..TX_REGION;
  packet_t : 0..PACKETS;
  slot_t : 0..PACKETS-1;
  credit_t : 0..FAR_REGION;
  request_t : 0..REQUEST_MAX;
  age_t : 0..AGE_LIMIT;
  wait_t : 0..WAIT_LIMIT;
  queue_t : 0..QUEUE_DEPTH;
  restart_t : 0..RESTART_BUDGET;
  character_t : 0..7;

  -- one entry of the output queue, for the credit check
  entry_t : record
    vc : vc_t;
    starts : boolean;          -- cycle sends the first byte of a word
  end;

var
  -- TRANSMIT BUFFER, PER VC
  length : array [vc_t] of array [slot_t] of length_t;   -- undefined when free
  packets : array [vc_t] of packet_t;
  written : array [vc_t] of word_t;     -- words of the last packet written so far
  position : array [vc_t] of byte_t;    -- read pointer: byte of the head packet
  discard : array [vc_t] of boolean;

  -- SCHEDULER
  run : boolean;                        -- link_run as the core sees it
  current : vc_t;                       -- VC of the last data cycle, undefined after a restart
  credit : array [vc_t] of credit_t;
  requests : array [vc_t] of request_t;
  age : array [vc_t] of age_t;          -- cycles the request has waited, undefined without one
  queue_credit : queue_t;
  returning : boolean;                  -- txq_pop on its way back
  entries : queue_t;
  entry : array [0..QUEUE_DEPTH-1] of entry_t;

  -- FAR END
  advertised : array [vc_t] of credit_t;  -- advertised and not yet received

  -- CHECKER
  wait : array [vc_t] of wait_t;
  restarts : restart_t;

-- TRANSMIT MAP
-- The map entry of a written word holds its end flag and the byte pair of
-- the end marker. Entries of words not yet written are never read.

function words_of(l : length_t) : word_t;
begin
  return (l + 8) / 8;
end;

function complete(v : vc_t; p : slot_t) : boolean;
begin
  return p + 1 < packets[v] | written[v] = words_of(length[v][p]);
end;

function words_written(v : vc_t; p : slot_t) : word_t;
begin
  if p + 1 < packets[v] then
    return words_of(length[v][p]);
  end;
  return written[v];
end;

function stored(v : vc_t) : word_t;
var n : 0..2*TX_REGION;
begin
  n := 0;
  for p : slot_t do
    if p < packets[v] then
      n := n + words_written(v, p);
    end;
  end;
  return n - position[v] / 8;
end;

function map_end(v : vc_t; w : word_t) : boolean;
begin
  -- word w of the head packet
  assert packets[v] > 0 & w < words_written(v, 0) "map read of a word not written";
  return w = length[v][0] / 8;
end;

function map_pair(v : vc_t; w : word_t) : character_t;
begin
  assert map_end(v, w) "pair read from a word without an end marker";
  return (length[v][0] % 8) / 2;
end;

-- CYCLE PLAN
-- For VC v with data from character first, the scheduler finds from the map
-- how many characters it sends and whether the packet ends in the cycle.

function reach(v : vc_t; first : character_t) : byte_t;
var n : word_t;
    ends_at : byte_t;
begin
  -- byte after the last one the cycle can send, as far as the map tells
  n := position[v] / 8;
  if map_end(v, n) then
    ends_at := 8 * n + 2 * map_pair(v, n) + 2;
  elsif position[v] + 8 - first > 8 * (n + 1) & n + 1 < words_written(v, 0)
        & map_end(v, n + 1) then
    ends_at := 8 * (n + 1) + 2 * map_pair(v, n + 1) + 2;
  else
    return position[v] + 8 - first;
  end;
  if ends_at < position[v] + 8 - first then
    return ends_at;
  end;
  return position[v] + 8 - first;
end;

function ends(v : vc_t; first : character_t) : boolean;
var n : word_t;
begin
  n := position[v] / 8;
  if map_end(v, n) then
    return 8 * n + 2 * map_pair(v, n) + 2 <= position[v] + 8 - first;
  end;
  if position[v] + 8 - first > 8 * (n + 1) & n + 1 < words_written(v, 0) then
    if map_end(v, n + 1) then
      return 8 * (n + 1) + 2 * map_pair(v, n + 1) + 2 <= position[v] + 8 - first;
    end;
  end;
  return false;
end;

function next_written(v : vc_t; first : character_t) : boolean;
var n : word_t;
begin
  -- the words that the cycle reads are written
  n := position[v] / 8;
  if n >= words_written(v, 0) then return false; end;
  if map_end(v, n) then return true; end;
  if position[v] + 8 - first <= 8 * (n + 1) then return true; end;
  return n + 1 < words_written(v, 0);
end;

function starts_word(v : vc_t; first : character_t) : boolean;
var last : byte_t;
begin
  last := reach(v, first);
  -- a byte at a multiple of 8 that is part of the packet
  return position[v] % 8 = 0
       | (position[v] / 8 + 1) * 8 < last & (position[v] / 8 + 1) * 8 <= length[v][0];
end;

function has_data(v : vc_t) : boolean;
begin
  if packets[v] = 0 | discard[v] then return false; end;
  if stored(v) >= 2 then return true; end;
  return stored(v) = 1 & words_written(v, 0) > position[v] / 8 & map_end(v, position[v] / 8);
end;

function eligible(v : vc_t; first : character_t) : boolean;
begin
  return run & has_data(v) & next_written(v, first)
       & (!starts_word(v, first) | credit[v] > 0);
end;

function urgent() : boolean;
begin
  for v : vc_t do
    if !isundefined(age[v]) then
      if age[v] >= URGENT_AGE then return true; end;
    end;
  end;
  return false;
end;

function oldest() : vc_t;
var pick : vc_t;
    best : age_t;
begin
  undefine pick;
  best := 0;
  for v : vc_t do
    if !isundefined(age[v]) then
      if isundefined(pick) | age[v] > best then
        pick := v;
        best := age[v];
      end;
    end;
  end;
  return pick;
end;

-- FAR END
-- The far end takes the characters of a cycle in order and counts a word
-- at every byte of a packet whose index is a multiple of 8. It returns the
-- number of words that the cycle started.

function far_words(v : vc_t; first : byte_t; last : byte_t; fill_after_end : boolean) : word_t;
var ended : boolean;
    words : word_t;
begin
  ended := false;
  words := 0;
  for b : byte_t do
    if b >= first & b < last then
      if ended then
        if !fill_after_end then
          error "data character after the end marker in the same cycle";
        end;
      else
        if b % 8 = 0 then
          words := words + 1;
        end;
        if b = length[v][0] then
          ended := true;
        end;
      end;
    end;
  end;
  return words;
end;

-- PACKET DONE

procedure next_packet(v : vc_t);
begin
  for p : slot_t do
    if p + 1 < packets[v] then
      length[v][p] := length[v][p + 1];
    end;
  end;
  undefine length[v][packets[v] - 1];
  packets[v] := packets[v] - 1;
  if packets[v] = 0 then
    written[v] := 0;
  end;
  position[v] := 0;
end;

-- START

startstate "link running, buffers empty"
begin
  for v : vc_t do
    undefine length[v];
    packets[v] := 0;
    written[v] := 0;
    position[v] := 0;
    discard[v] := false;
    credit[v] := 0;
    requests[v] := 0;
    undefine age[v];
    advertised[v] := 0;
    wait[v] := 0;
  end;
  run := true;
  undefine current;
  queue_credit := QUEUE_DEPTH;
  returning := false;
  entries := 0;
  undefine entry;
  restarts := 0;
end;

-- ONE CORE CYCLE
-- The inputs of the cycle are chosen first: the packer writes a word on
-- one VC or none, an FCT arrives for one VC or none, the credit logic adds
-- an FCT request for one VC or none, and the link pops a queue entry or not.

function continues(v : vc_t; first : character_t) : boolean;
begin
  return run & !discard[v] & packets[v] > 0 & position[v] > 0
       & next_written(v, first)
       & (!starts_word(v, first) | credit[v] > 0);
end;

function first_of(v : vc_t; place_urgent : boolean) : character_t;
begin
  return (isundefined(current) | v != current ? 2 : 0) + (place_urgent ? 2 : 0);
end;

procedure place_fct(v : vc_t);
begin
  requests[v] := requests[v] - 1;
  -- with requests left the count goes on, so the next one is placed soon
  if requests[v] = 0 then
    undefine age[v];
  end;
end;

-- Write w is 0 for none, 1 to LENGTH_MAX for VC 0 and LENGTH_MAX + 1 or + 2
-- for VC 1, which give the length if the word starts a packet.

function write_vc(w : 0..LENGTH_MAX+2) : vc_t;
begin
  return (w > LENGTH_MAX ? 1 : 0);
end;

function write_length(w : 0..LENGTH_MAX+2) : length_t;
begin
  if w <= LENGTH_MAX then return w; end;
  return (w = LENGTH_MAX + 1 ? 1 : 8);
end;

function write_ok(w : 0..LENGTH_MAX+2) : boolean;
var v : vc_t;
begin
  if w = 0 then return true; end;
  v := write_vc(w);
  if stored(v) >= TX_REGION then return false; end;
  if packets[v] > 0 then
    if !complete(v, packets[v] - 1) then
      -- a word of the packet being written, chosen once
      return write_length(w) = 1;
    end;
  end;
  return packets[v] < PACKETS;
end;

ruleset write : 0..LENGTH_MAX+2; fct : 0..VC_COUNT;
        ask : 0..VC_COUNT; pop : boolean do
rule "cycle"
  write_ok(write)
  & (fct = VC_COUNT | run & advertised[fct] + FCT_WORDS <= FAR_REGION - 1)
  & (ask = VC_COUNT | run & requests[ask] < REQUEST_MAX)
  & (!pop | entries > 0)
==>
var pack : vc_t;
    vcs : boolean;
    place_urgent : boolean;
    first : character_t;
    pick : vc_t;
    found : boolean;
    last : byte_t;
    slots : 0..4;
    placed : 0..2;
    chosen : array [vc_t] of boolean;
    starts : boolean;
    arbitrated : boolean;
    could : array [vc_t] of boolean;
begin
  -- OUTPUT QUEUE
  -- an entry popped now returns its credit in the next cycle
  if returning then
    queue_credit := queue_credit + 1;
    returning := false;
  end;
  if pop then
    if entry[0].starts & run then
      advertised[entry[0].vc] := advertised[entry[0].vc] - 1;
    end;
    for i : 0..QUEUE_DEPTH-2 do
      if i + 1 < entries then entry[i] := entry[i + 1]; end;
    end;
    entries := entries - 1;
    undefine entry[entries];
    returning := true;
  end;

  -- PACKER AND FCT INPUT
  if write > 0 then
    pack := write_vc(write);
    if packets[pack] = 0 | complete(pack, packets[pack] - 1) then
      length[pack][packets[pack]] := write_length(write);
      packets[pack] := packets[pack] + 1;
      written[pack] := 1;
    else
      written[pack] := written[pack] + 1;
    end;
  end;
  if fct < VC_COUNT then
    credit[fct] := credit[fct] + FCT_WORDS;
    advertised[fct] := advertised[fct] + FCT_WORDS;
  end;

  -- DISCARD
  -- after a restart a partly sent packet is skipped once it is complete
  for v : vc_t do
    if discard[v] & packets[v] > 0 then
      if complete(v, 0) then
        next_packet(v);
        discard[v] := false;
      end;
    end;
  end;

  -- ARBITRATION
  arbitrated := run & queue_credit > 0;
  found := false;
  for v : vc_t do
    chosen[v] := false;
    could[v] := false;
  end;
  if arbitrated then
    place_urgent := urgent();
    for v : vc_t do
      could[v] := eligible(v, first_of(v, place_urgent));
    end;

    -- the current VC continues without VCS inside its packet
    vcs := false;
    if !isundefined(current) then
      if continues(current, (place_urgent ? 2 : 0)) then
        pick := current;
        found := true;
      end;
    end;
    if !found then
      for step : 1..VC_COUNT do
        if !found then
          if isundefined(current) then
            pick := step - 1;
          else
            pick := (current + step) % VC_COUNT;
          end;
          if could[pick] then
            found := true;
            vcs := isundefined(current) | pick != current;
          end;
        end;
      end;
    end;

    -- CYCLE DESCRIPTOR
    placed := 0;
    if place_urgent then
      chosen[oldest()] := true;
      placed := 1;
    end;
    starts := false;
    if found then
      first := (vcs ? 2 : 0) + (place_urgent ? 2 : 0);
      last := reach(pick, first);
      starts := starts_word(pick, first);
      if starts then
        credit[pick] := credit[pick] - 1;
      end;
      assert far_words(pick, position[pick], last, FILL_AFTER_END) = (starts ? 1 : 0)
        "credit spent differs from the words the far end counts";
      assert (last - position[pick]) % 2 = 0 "data ends at an odd character";
      if ends(pick, first) then
        slots := (8 - first - (last - position[pick])) / 2;
        assert length[pick][0] >= position[pick] & length[pick][0] < last
          "map says the packet ends, the words do not";
      else
        slots := 0;
        assert !(length[pick][0] >= position[pick] & length[pick][0] < last)
          "words end the packet, the map does not";
      end;
      if ends(pick, first) then
        next_packet(pick);
      else
        position[pick] := last;
      end;
      current := pick;
    else
      slots := 4 - (place_urgent ? 1 : 0);
    end;

    -- FCTs in free slots, two in a cycle at most and one per VC
    for v : vc_t do
      if placed < 2 & slots > 0 & requests[v] > 0 & !chosen[v] then
        chosen[v] := true;
        placed := placed + 1;
        slots := slots - 1;
      end;
    end;
    for v : vc_t do
      if chosen[v] then place_fct(v); end;
    end;

    queue_credit := queue_credit - 1;
    entry[entries].vc := (found ? pick : 0);
    entry[entries].starts := starts;
    entries := entries + 1;
  end;

  -- REQUEST AGES
  -- a request waits only in cycles that the queue lets the scheduler issue
  for v : vc_t do
    if arbitrated & !isundefined(age[v]) then
      assert age[v] < AGE_LIMIT "FCT request waited too long";
      age[v] := age[v] + 1;
    end;
  end;
  if ask < VC_COUNT then
    requests[ask] := requests[ask] + 1;
    if isundefined(age[ask]) then
      age[ask] := 0;
    end;
  end;

  -- STARVATION
  for v : vc_t do
    if found & pick = v then
      wait[v] := 0;
    elsif arbitrated & could[v] then
      assert wait[v] < WAIT_LIMIT "VC with data and credit starves";
      wait[v] := wait[v] + 1;
    elsif !could[v] then
      wait[v] := 0;
    end;
  end;
end;
end;

-- RESTART

rule "link_run falls"
  run & restarts < RESTART_BUDGET
==>
begin
  run := false;
  restarts := restarts + 1;
  undefine current;
  for v : vc_t do
    credit[v] := 0;
    advertised[v] := 0;
    requests[v] := 0;
    undefine age[v];
    wait[v] := 0;
    if position[v] > 0 then
      discard[v] := true;
    end;
  end;
end;

rule "link_run rises"
  !run & entries = 0 & !returning
==>
begin
  run := true;
end;

-- PROPERTIES

function started(v : vc_t) : queue_t;
var n : queue_t;
begin
  n := 0;
  for i : 0..QUEUE_DEPTH-1 do
    if i < entries then
      if entry[i].starts & entry[i].vc = v then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "credit plus queued words equals what the far end advertised"
  run -> forall v : vc_t do credit[v] + started(v) = advertised[v] end;

invariant "output queue credit is conserved"
  queue_credit + entries + (returning ? 1 : 0) = QUEUE_DEPTH;
