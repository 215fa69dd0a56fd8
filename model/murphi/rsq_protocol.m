-- Pontefract-RSQ per-key ordering, one message at a time
--
-- Two keys share a one-entry hold-queue table. Packets are stamped at ingress, come
-- back on two lossy return paths that keep each key's order, and are decided one
-- event at a time: arrivals, release continuations and timeouts. The sequence space
-- is 8 with the window scaled from 1024 (d = 1..2 early, 3 give-up, 4..7 late), and
-- the stamps start at 6 so that they wrap.

const
  KEYS: 2;
  PACKETS: 4;
  SEQS: 8;
  HOLD_WINDOW: 3;
  LATE_WINDOW: 4;
  SEQ_START: 6;
  ENTRIES: 1;
  SECOND_KEY_PACKETS: 2;
  MAX_BEATS: 1;
  CELLS: 4;
  RESERVE: 2;
  QUEUE_LIMIT: 4;
  LOSSES: 1;
  RESETS: 1;

type
  key_t: 0..KEYS-1;
  seq_t: 0..SEQS-1;
  ordinal_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  last_t: -1..PACKETS-1;
  epoch_t: 0..RESETS;
  entry_t: 0..ENTRIES-1;
  beats_t: 1..MAX_BEATS;
  cells_t: 0..CELLS;
  stamp_t: 0..1;
  stream_t: enum { AE, SW };
  state_t: enum { FREE, HOLD, RELEASING };
  fate_t: enum { NONE, OUTSIDE, SENT, LOST, DROPPED };

  packet_t: record
    key: key_t;
    seq: seq_t;
    epoch: epoch_t;
    ordinal: ordinal_t;
    beats: beats_t;
  end;

  fifo_t: record
    count: count_t;
    slot: array [ordinal_t] of packet_t;
  end;

  entry_rec_t: record
    state: state_t;
    key: key_t;
    chain: array [stream_t] of fifo_t;
    cells: cells_t;
    stamp: stamp_t;
  end;

var
  epoch: epoch_t;
  stamped: array [key_t] of count_t;
  total: array [key_t] of count_t;
  path: array [stream_t] of array [key_t] of fifo_t;
  expected: array [key_t] of seq_t;
  entry: array [entry_t] of entry_rec_t;
  continuation: array [entry_t] of boolean;
  timeout_posted: boolean;
  timeout_entry: entry_t;
  timeout_stamp: stamp_t;
  losses: 0..LOSSES;
  resets: 0..RESETS;

  -- observer
  fate: array [epoch_t] of array [key_t] of array [ordinal_t] of fate_t;
  last_sent: array [key_t] of last_t;
  passed: array [key_t] of count_t;


-- FIFOs

procedure Push(var queue: fifo_t; packet: packet_t);
begin
  assert queue.count < PACKETS "FIFO overflow";
  queue.slot[queue.count] := packet;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue: fifo_t);
begin
  for index: ordinal_t do
    if index + 1 < queue.count then
      queue.slot[index] := queue.slot[index + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

procedure ClearFifo(var queue: fifo_t);
begin
  queue.count := 0;
  undefine queue.slot;
end;


-- Sequence arithmetic

function Distance(key: key_t; seq: seq_t): seq_t;
begin
  return (seq - expected[key] + SEQS) % SEQS;
end;

function Next(seq: seq_t): seq_t;
begin
  return (seq + 1) % SEQS;
end;


-- Sending to tm, with the order checks

procedure Send(packet: packet_t; late: boolean; bound: last_t);
begin
  assert fate[packet.epoch][packet.key][packet.ordinal] = OUTSIDE "packet sent twice";
  fate[packet.epoch][packet.key][packet.ordinal] := SENT;
  if packet.epoch = epoch then
    if late then
      assert packet.ordinal < passed[packet.key] "late packet that expected had not passed";
    else
      assert packet.ordinal > bound "non-late packet out of order";
      if packet.ordinal > last_sent[packet.key] then
        last_sent[packet.key] := packet.ordinal;
        passed[packet.key] := packet.ordinal + 1;
      endif;
    endif;
  endif;
end;


-- Hold-queue table

function FindEntry(key: key_t): -1..ENTRIES-1;
begin
  for index: entry_t do
    if entry[index].state != FREE & entry[index].key = key then
      return index;
    endif;
  endfor;
  return -1;
end;

function FreeEntry(): -1..ENTRIES-1;
begin
  for index: entry_t do
    if entry[index].state = FREE then
      return index;
    endif;
  endfor;
  return -1;
end;

function FreeCells(): cells_t;
var used: 0..CELLS;
begin
  used := 0;
  for index: entry_t do
    if entry[index].state != FREE then
      used := used + entry[index].cells;
    endif;
  endfor;
  return CELLS - used;
end;

function Empty(index: entry_t): boolean;
begin
  return entry[index].chain[AE].count = 0 & entry[index].chain[SW].count = 0;
end;

procedure FreeEntryState(index: entry_t);
begin
  assert Empty(index) "entry freed with packets in it";
  assert !continuation[index] "entry freed with a continuation in flight";
  entry[index].state := FREE;
  undefine entry[index];
  entry[index].state := FREE;
end;

function ReleaseHead(index: entry_t): boolean;
var key: key_t;
    head: packet_t;
begin
  key := entry[index].key;
  for stream: stream_t do
    if entry[index].chain[stream].count > 0 then
      if entry[index].chain[stream].slot[0].seq = expected[key] then
        head := entry[index].chain[stream].slot[0];
        Pop(entry[index].chain[stream]);
        entry[index].cells := entry[index].cells - (head.beats + 1);
        Send(head, false, last_sent[key]);
        expected[key] := Next(head.seq);
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- The trigger's own decision releases the first packet, and every further packet
-- is decided by a continuation that comes back through the decision stage.
procedure StartRelease(index: entry_t);
begin
  if continuation[index] then
    error "a second release walk on one entry";
  endif;
  if !ReleaseHead(index) then
    error "release started with no packet in order";
  endif;
  entry[index].state := RELEASING;
  continuation[index] := true;
end;

function HeadIsExpected(index: entry_t): boolean;
var key: key_t;
begin
  key := entry[index].key;
  for stream: stream_t do
    if entry[index].chain[stream].count > 0 then
      if entry[index].chain[stream].slot[0].seq = expected[key] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;


-- Give-up: both chains in sequence order, then the packet that could not be held

procedure GiveUp(packet: packet_t; index: -1..ENTRIES-1);
var key: key_t;
    bound: last_t;
    furthest: seq_t;
    pick: stream_t;
    head: packet_t;
begin
  key := packet.key;
  bound := last_sent[key];
  furthest := packet.seq;
  if index >= 0 then
    while entry[index].chain[AE].count > 0 | entry[index].chain[SW].count > 0 do
      if entry[index].chain[AE].count = 0 then
        pick := SW;
      elsif entry[index].chain[SW].count = 0 then
        pick := AE;
      elsif Distance(key, entry[index].chain[AE].slot[0].seq) < Distance(key, entry[index].chain[SW].slot[0].seq) then
        pick := AE;
      else
        pick := SW;
      endif;
      head := entry[index].chain[pick].slot[0];
      Pop(entry[index].chain[pick]);
      entry[index].cells := entry[index].cells - (head.beats + 1);
      Send(head, false, last_sent[key]);
      if Distance(key, head.seq) > Distance(key, furthest) then
        furthest := head.seq;
      endif;
    endwhile;
    -- a walk already under way keeps the entry until its continuation comes back
    if !continuation[index] then
      FreeEntryState(index);
    endif;
  endif;
  Send(packet, false, bound);
  expected[key] := Next(furthest);
end;


-- Decisions

procedure Arrive(packet: packet_t; stream: stream_t; crowded: boolean);
var key: key_t;
    index: -1..ENTRIES-1;
    distance: seq_t;
    holdable: boolean;
    chain_count: count_t;
begin
  key := packet.key;
  if packet.epoch != epoch then
    Send(packet, true, -1);
    return;
  endif;

  distance := Distance(key, packet.seq);
  index := FindEntry(key);
  if distance = 0 then
    Send(packet, false, last_sent[key]);
    expected[key] := Next(packet.seq);
    if index >= 0 then
      if entry[index].state = HOLD & HeadIsExpected(index) then
        StartRelease(index);
      endif;
    endif;
    return;
  endif;

  if distance >= LATE_WINDOW then
    Send(packet, true, -1);
    return;
  endif;

  holdable := distance < HOLD_WINDOW & FreeCells() >= RESERVE & !crowded;
  if index < 0 then
    holdable := holdable & FreeEntry() >= 0;
  else
    chain_count := entry[index].chain[stream].count;
    if chain_count > 0 then
      holdable := holdable & distance > Distance(key, entry[index].chain[stream].slot[chain_count - 1].seq);
    endif;
    holdable := holdable & entry[index].cells < QUEUE_LIMIT;
  endif;

  if !holdable then
    GiveUp(packet, index);
    return;
  endif;

  if index < 0 then
    index := FreeEntry();
    entry[index].state := HOLD;
    entry[index].key := key;
    ClearFifo(entry[index].chain[AE]);
    ClearFifo(entry[index].chain[SW]);
    entry[index].cells := 0;
    entry[index].stamp := 0;
  endif;
  Push(entry[index].chain[stream], packet);
  entry[index].cells := entry[index].cells + packet.beats + 1;
end;

procedure Continue(index: entry_t);
begin
  continuation[index] := false;
  if entry[index].state != RELEASING then
    error "continuation for an entry that is not releasing";
  endif;
  if ReleaseHead(index) then
    continuation[index] := true;
  elsif Empty(index) then
    FreeEntryState(index);
  else
    entry[index].state := HOLD;
    entry[index].stamp := 1 - entry[index].stamp;
  endif;
end;

procedure TimeOut(index: entry_t);
var key: key_t;
    nearest: seq_t;
    nearest_ordinal: ordinal_t;
    first: boolean;
begin
  if entry[index].state != HOLD | entry[index].stamp != timeout_stamp then
    return;
  endif;
  key := entry[index].key;
  first := true;
  for stream: stream_t do
    if entry[index].chain[stream].count > 0 then
      if first | Distance(key, entry[index].chain[stream].slot[0].seq) < Distance(key, nearest) then
        nearest := entry[index].chain[stream].slot[0].seq;
        nearest_ordinal := entry[index].chain[stream].slot[0].ordinal;
        first := false;
      endif;
    endif;
  endfor;
  assert !first "holding entry with no packets";
  expected[key] := nearest;
  passed[key] := nearest_ordinal;
  StartRelease(index);
end;


-- Rules

-- key 1 gets fewer packets: enough to be early and to want the table
ruleset key: key_t; stream: stream_t; beats: beats_t do
  rule "classifier packet"
    total[key] < (key = 0 ? PACKETS : SECOND_KEY_PACKETS)
  ==>
  var packet: packet_t;
  begin
    packet.key := key;
    packet.seq := (SEQ_START + stamped[key]) % SEQS;
    packet.epoch := epoch;
    packet.ordinal := stamped[key];
    packet.beats := beats;
    fate[epoch][key][stamped[key]] := OUTSIDE;
    stamped[key] := stamped[key] + 1;
    total[key] := total[key] + 1;
    Push(path[stream][key], packet);
  end;
end;

-- Keys outside the model share the hold buffer, so any early packet may find the
-- buffer at its reserve.
ruleset key: key_t; stream: stream_t; crowded: boolean do
  rule "return path delivers"
    path[stream][key].count > 0
  ==>
  var packet: packet_t;
  begin
    packet := path[stream][key].slot[0];
    Pop(path[stream][key]);
    Arrive(packet, stream, crowded);
  end;
end;

ruleset key: key_t; stream: stream_t do
  rule "return path loses"
    path[stream][key].count > 0 & losses < LOSSES
  ==>
  var packet: packet_t;
  begin
    packet := path[stream][key].slot[0];
    Pop(path[stream][key]);
    fate[packet.epoch][packet.key][packet.ordinal] := LOST;
    losses := losses + 1;
  end;
end;

ruleset index: entry_t do
  rule "release continuation"
    continuation[index]
  ==>
  begin
    Continue(index);
  end;

  rule "timer expires"
    entry[index].state = HOLD & !timeout_posted
  ==>
  begin
    timeout_posted := true;
    timeout_entry := index;
    timeout_stamp := entry[index].stamp;
  end;
end;

rule "timeout decided"
  timeout_posted
==>
begin
  timeout_posted := false;
  TimeOut(timeout_entry);
  undefine timeout_entry;
  undefine timeout_stamp;
end;

rule "core reset"
  resets < RESETS
==>
begin
  for index: entry_t do
    if entry[index].state != FREE then
      for stream: stream_t do
        for slot: ordinal_t do
          if slot < entry[index].chain[stream].count then
            fate[epoch][entry[index].key][entry[index].chain[stream].slot[slot].ordinal] := DROPPED;
          endif;
        endfor;
      endfor;
    endif;
    undefine entry[index];
    entry[index].state := FREE;
    continuation[index] := false;
  endfor;
  timeout_posted := false;
  undefine timeout_entry;
  undefine timeout_stamp;
  for key: key_t do
    expected[key] := SEQ_START;
    stamped[key] := 0;
    last_sent[key] := -1;
    passed[key] := 0;
  endfor;
  epoch := epoch + 1;
  resets := resets + 1;
end;

rule "quiet"
  forall stream: stream_t do forall key: key_t do path[stream][key].count = 0 endforall endforall
  & forall index: entry_t do entry[index].state = FREE & !continuation[index] endforall
  & !timeout_posted
==>
begin
end;


startstate
begin
  epoch := 0;
  losses := 0;
  resets := 0;
  timeout_posted := false;
  undefine timeout_entry;
  undefine timeout_stamp;
  for key: key_t do
    stamped[key] := 0;
    total[key] := 0;
    expected[key] := SEQ_START;
    last_sent[key] := -1;
    passed[key] := 0;
    for stream: stream_t do
      ClearFifo(path[stream][key]);
    endfor;
  endfor;
  for index: entry_t do
    undefine entry[index];
    entry[index].state := FREE;
    continuation[index] := false;
  endfor;
  for e: epoch_t do
    for key: key_t do
      for ordinal: ordinal_t do
        fate[e][key][ordinal] := NONE;
      endfor;
    endfor;
  endfor;
end;


-- Properties

function Place(e: epoch_t; key: key_t; ordinal: ordinal_t): 0..2 * PACKETS;
var found: 0..2 * PACKETS;
begin
  found := 0;
  for stream: stream_t do
    for slot: ordinal_t do
      if slot < path[stream][key].count then
        if path[stream][key].slot[slot].epoch = e & path[stream][key].slot[slot].ordinal = ordinal then
          found := found + 1;
        endif;
      endif;
    endfor;
    for index: entry_t do
      if entry[index].state != FREE & entry[index].key = key & e = epoch then
        for slot: ordinal_t do
          if slot < entry[index].chain[stream].count then
            if entry[index].chain[stream].slot[slot].ordinal = ordinal then
              found := found + 1;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
  return found;
end;

invariant "every packet on its way is in exactly one place"
  forall e: epoch_t do forall key: key_t do forall ordinal: ordinal_t do
    (fate[e][key][ordinal] = OUTSIDE) = (Place(e, key, ordinal) = 1)
    & Place(e, key, ordinal) <= 1
  endforall endforall endforall;

-- a releasing entry may hold the packet that its continuation will send next
invariant "held packets are ahead of expected and inside the window"
  forall index: entry_t do forall stream: stream_t do forall slot: ordinal_t do
    (entry[index].state != FREE & slot < entry[index].chain[stream].count)
    -> ((Distance(entry[index].key, entry[index].chain[stream].slot[slot].seq) >= 1
         | entry[index].state = RELEASING)
        & Distance(entry[index].key, entry[index].chain[stream].slot[slot].seq) < HOLD_WINDOW)
  endforall endforall endforall;

function ChainCells(index: entry_t): 0..2 * PACKETS * (MAX_BEATS + 1);
var cells: 0..2 * PACKETS * (MAX_BEATS + 1);
begin
  cells := 0;
  for stream: stream_t do
    for slot: ordinal_t do
      if slot < entry[index].chain[stream].count then
        cells := cells + entry[index].chain[stream].slot[slot].beats + 1;
      endif;
    endfor;
  endfor;
  return cells;
end;

invariant "the cell count matches the chains"
  forall index: entry_t do
    entry[index].state != FREE -> entry[index].cells = ChainCells(index)
  endforall;

invariant "a packet leaves only after it was stamped"
  forall e: epoch_t do forall key: key_t do forall ordinal: ordinal_t do
    (e > epoch) -> fate[e][key][ordinal] = NONE
  endforall endforall endforall;

invariant "expected follows what has left"
  forall key: key_t do
    expected[key] = (SEQ_START + passed[key]) % SEQS
  endforall;

liveness "every held packet leaves"
  forall index: entry_t do entry[index].state = FREE endforall;
