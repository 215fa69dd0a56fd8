-- Pontefract-RSQ egress key pipeline, cycle by cycle
--
-- Three packets of two keys come in on ae_rx and sw_rx. Every rule firing is one
-- clock cycle: E0 picks an event and reads next-expected, E1 decides against the
-- write buffer and the hold-queue table (with the E2 bypass), E2 writes the table,
-- the writers fill hold-buffer cells, the release engine reads them back and the
-- merge sends whole packets to tm in ticket order.

const
  PACKETS: 3;
  SEQS: 8;
  HOLD_WINDOW: 3;
  LATE_WINDOW: 4;
  GAPS: 2;
  MAX_BEATS: 2;
  ENTRIES: 2;
  BANK_CELLS: 3;
  HEADER_CELLS: 3;
  RESERVE: 2;
  QUEUE_LIMIT: 6;
  TIMEOUTS: 1;

type
  key_t: scalarset(2);
  pid_t: 0..PACKETS-1;
  pref_t: -1..PACKETS-1;
  count_t: 0..PACKETS;
  seq_t: 0..SEQS-1;
  beats_t: 1..MAX_BEATS;
  done_t: 0..MAX_BEATS;
  stream_t: enum { AE, SW };
  entry_t: 0..ENTRIES-1;
  eref_t: -1..ENTRIES-1;
  cell_t: 0..BANK_CELLS-1;
  cref_t: -1..BANK_CELLS-1;
  hcell_t: 0..HEADER_CELLS-1;
  href_t: -1..HEADER_CELLS-1;
  stamp_t: 0..1;
  qcells_t: 0..QUEUE_LIMIT + MAX_BEATS + 1;

  packet_t: record
    key: key_t;
    seq: seq_t;
    stream: stream_t;
    beats: beats_t;
  end;

  list_t: record
    count: count_t;
    pid: array [pid_t] of pid_t;
  end;

  state_t: enum { FREE, HOLD, RELEASING };

  entry_rec_t: record
    state: state_t;
    key: key_t;
    chain: array [stream_t] of list_t;
    cells: qcells_t;
    stamp: stamp_t;
  end;

  event_kind_t: enum { NO_EVENT, FIRST, CONTINUE, TIMEOUT };

  event_t: record
    kind: event_kind_t;
    stream: stream_t;
    pid: pid_t;
    key: key_t;
    entry: entry_t;
    stamp: stamp_t;
    word: array [key_t] of seq_t;
  end;

  e2_t: record
    valid: boolean;
    entry: entry_t;
    key: key_t;
    allocating: boolean;
    value: entry_rec_t;
  end;

  mode_t: enum { IDLE, WAITING, PICKED, BYPASS, WRITE };

  input_t: record
    mode: mode_t;
    pid: pid_t;
    done: done_t;
    header: hcell_t;
    first: cell_t;
  end;

  bank_t: record
    head: cref_t;
    tail: cref_t;
    count: 0..BANK_CELLS;
    link: array [cell_t] of cref_t;
  end;

  beat_word_t: record
    pid: pid_t;
    beat: done_t;
  end;

  header_t: record
    written: boolean;
    pid: pid_t;
    first: cell_t;
  end;

  ticket_kind_t: enum { BYPASSED, RELEASED };

  ticket_t: record
    kind: ticket_kind_t;
    pid: pid_t;
    late: boolean;
    gave_up: boolean;
    floor: seq_t;
  end;

  job_t: record
    pid: pid_t;
    key: key_t;
    entry: entry_t;
    walk: boolean;
  end;

  phase_t: enum { ENGINE_IDLE, ENGINE_HEADER, ENGINE_DATA };
  valid_t: array [stream_t] of boolean;

var
  -- traffic
  packet: array [pid_t] of packet_t;
  stamped: count_t;
  gaps: 0..GAPS;
  next_seq: array [key_t] of seq_t;
  source: array [stream_t] of list_t;

  -- key pipeline
  e1: event_t;
  e2: e2_t;
  memory: array [key_t] of seq_t;
  buffer_valid: boolean;
  buffer_word: array [key_t] of seq_t;
  table: array [entry_t] of entry_rec_t;
  continuation_valid: boolean;
  continuation: job_t;
  timeout_valid: boolean;
  timeout_entry: entry_t;
  timeout_key: key_t;
  timeout_stamp: stamp_t;
  timeouts: 0..TIMEOUTS;

  -- hold buffer
  input: array [stream_t] of input_t;
  bank: array [stream_t] of bank_t;
  data: array [stream_t] of array [cell_t] of beat_word_t;
  header_list: record head: href_t; tail: href_t; count: 0..HEADER_CELLS; link: array [hcell_t] of href_t; end;
  header: array [hcell_t] of header_t;
  packet_header: array [pid_t] of href_t;

  -- release engine and merge
  jobs: record count: count_t; job: array [pid_t] of job_t; end;
  phase: phase_t;
  job: job_t;
  engine_cell: cell_t;
  engine_beat: done_t;
  tickets: record count: 0..PACKETS; ticket: array [pid_t] of ticket_t; end;
  arrived: array [pid_t] of boolean;
  streamed: array [pid_t] of boolean;

  -- observer
  owner: array [stream_t] of array [cell_t] of pref_t;
  header_owner: array [hcell_t] of pref_t;
  sent: array [pid_t] of boolean;
  finished: boolean;
  last_sent: array [key_t] of -1..SEQS-1;
  passed: array [key_t] of seq_t;


-- Small lists

procedure Append(var list: list_t; pid: pid_t);
begin
  assert list.count < PACKETS "list overflow";
  list.pid[list.count] := pid;
  list.count := list.count + 1;
end;

procedure Drop(var list: list_t);
begin
  for index: pid_t do
    if index + 1 < list.count then
      list.pid[index] := list.pid[index + 1];
    endif;
  endfor;
  list.count := list.count - 1;
  undefine list.pid[list.count];
end;

function Distance(key: key_t; seq: seq_t; expected: seq_t): seq_t;
begin
  return (seq - expected + SEQS) % SEQS;
end;


-- Hold-buffer free lists, FIFOs threaded through the links

procedure TakeCell(stream: stream_t; var cell: cell_t);
begin
  assert bank[stream].count > 0 "data bank empty in the middle of a packet";
  cell := bank[stream].head;
  bank[stream].count := bank[stream].count - 1;
  if bank[stream].count = 0 then
    undefine bank[stream].head;
    undefine bank[stream].tail;
  else
    bank[stream].head := bank[stream].link[cell];
  endif;
end;

procedure FreeRun(stream: stream_t; first: cell_t; last: cell_t; length: beats_t);
begin
  if bank[stream].count = 0 then
    bank[stream].head := first;
  else
    bank[stream].link[bank[stream].tail] := first;
  endif;
  bank[stream].tail := last;
  bank[stream].count := bank[stream].count + length;
end;

procedure TakeHeader(var cell: hcell_t);
begin
  cell := header_list.head;
  header_list.count := header_list.count - 1;
  if header_list.count = 0 then
    undefine header_list.head;
    undefine header_list.tail;
  else
    header_list.head := header_list.link[cell];
  endif;
end;

procedure FreeHeader(cell: hcell_t);
begin
  if header_list.count = 0 then
    header_list.head := cell;
  else
    header_list.link[header_list.tail] := cell;
  endif;
  header_list.tail := cell;
  header_list.count := header_list.count + 1;
  undefine header[cell];
  undefine header_list.link[cell];
end;


-- tm

-- The packet that a give-up could not hold may follow higher numbers, but never
-- numbers that left before the give-up.
procedure Send(ticket: ticket_t);
var key: key_t;
    pid: pid_t;
begin
  pid := ticket.pid;
  key := packet[pid].key;
  assert !sent[pid] "packet sent twice";
  sent[pid] := true;
  if ticket.gave_up then
    assert packet[pid].seq >= ticket.floor "give-up packet behind what had left";
    if packet[pid].seq > last_sent[key] then
      last_sent[key] := packet[pid].seq;
    endif;
  elsif !ticket.late then
    assert packet[pid].seq > last_sent[key] "non-late packet out of order";
    last_sent[key] := packet[pid].seq;
  else
    assert packet[pid].seq < passed[key] "late packet that expected had not passed";
  endif;
end;

procedure PushTicket(kind: ticket_kind_t; pid: pid_t; late: boolean);
begin
  assert tickets.count < PACKETS "ticket overflow";
  tickets.ticket[tickets.count].kind := kind;
  tickets.ticket[tickets.count].pid := pid;
  tickets.ticket[tickets.count].late := late;
  tickets.ticket[tickets.count].gave_up := false;
  tickets.count := tickets.count + 1;
end;

procedure PushJob(pid: pid_t; key: key_t; entry: entry_t; walk: boolean);
begin
  assert jobs.count < PACKETS "job overflow";
  jobs.job[jobs.count].pid := pid;
  jobs.job[jobs.count].key := key;
  jobs.job[jobs.count].entry := entry;
  jobs.job[jobs.count].walk := walk;
  jobs.count := jobs.count + 1;
end;


-- E1 decision

-- These are written by Decide and picked up by the cycle.
var
  decided_write: boolean;
  decided_entry: eref_t;
  decided_key: key_t;
  decided_value: entry_rec_t;
  decided_allocating: boolean;

procedure Lookup(key: key_t; var index: eref_t; var value: entry_rec_t);
begin
  index := -1;
  undefine value;
  value.state := FREE;
  if e2.valid & e2.key = key then
    index := e2.entry;
    value := e2.value;
    return;
  endif;
  for candidate: entry_t do
    if table[candidate].state != FREE then
      if table[candidate].key = key then
        index := candidate;
        value := table[candidate];
      endif;
    endif;
  endfor;
end;

function FreeEntry(): eref_t;
begin
  for candidate: entry_t do
    if table[candidate].state = FREE & !(e2.valid & e2.allocating & e2.entry = candidate) then
      return candidate;
    endif;
  endfor;
  return -1;
end;

-- Releases the chain head that equals expected, if there is one.
function ReleaseHead(var value: entry_rec_t; index: entry_t; var expected: seq_t): boolean;
var pid: pid_t;
begin
  for stream: stream_t do
    if value.chain[stream].count > 0 then
      pid := value.chain[stream].pid[0];
      if packet[pid].seq = expected then
        Drop(value.chain[stream]);
        value.cells := value.cells - (packet[pid].beats + 1);
        PushTicket(RELEASED, pid, false);
        PushJob(pid, value.key, index, true);
        expected := (expected + 1) % SEQS;
        passed[value.key] := expected;
        value.state := RELEASING;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure GiveUp(pid: pid_t; var value: entry_rec_t; index: eref_t; var expected: seq_t);
var furthest: seq_t;
    key: key_t;
    pick: stream_t;
    held: pid_t;
    floor: seq_t;
begin
  key := packet[pid].key;
  floor := expected;
  furthest := packet[pid].seq;
  if index >= 0 then
    while value.chain[AE].count > 0 | value.chain[SW].count > 0 do
      if value.chain[AE].count = 0 then
        pick := SW;
      elsif value.chain[SW].count = 0 then
        pick := AE;
      elsif Distance(key, packet[value.chain[AE].pid[0]].seq, expected)
            < Distance(key, packet[value.chain[SW].pid[0]].seq, expected) then
        pick := AE;
      else
        pick := SW;
      endif;
      held := value.chain[pick].pid[0];
      Drop(value.chain[pick]);
      value.cells := value.cells - (packet[held].beats + 1);
      PushTicket(RELEASED, held, false);
      PushJob(held, key, index, false);
      if Distance(key, packet[held].seq, expected) > Distance(key, furthest, expected) then
        furthest := packet[held].seq;
      endif;
    endwhile;
    -- a walk under way keeps its entry until its continuation comes back
    if value.state = HOLD then
      value.state := FREE;
    endif;
  endif;
  PushTicket(BYPASSED, pid, false);
  tickets.ticket[tickets.count - 1].gave_up := true;
  tickets.ticket[tickets.count - 1].floor := floor;
  expected := (furthest + 1) % SEQS;
  passed[key] := expected;
end;

procedure Decide(event: event_t);
var key: key_t;
    pid: pid_t;
    stream: stream_t;
    word: array [key_t] of seq_t;
    expected: seq_t;
    distance: seq_t;
    index: eref_t;
    value: entry_rec_t;
    holdable: boolean;
    count: count_t;
    nearest: pref_t;
    cell: hcell_t;
    released: boolean;
begin
  decided_write := false;
  decided_entry := -1;
  decided_allocating := false;
  undefine decided_value;
  if event.kind = NO_EVENT then
    return;
  endif;

  if event.kind = FIRST then
    key := packet[event.pid].key;
  else
    key := event.key;
  endif;

  -- next-expected from the write buffer when it holds the word
  if buffer_valid then
    word := buffer_word;
  else
    word := event.word;
  endif;
  expected := word[key];
  assert expected = passed[key] "E1 read a stale next-expected";
  Lookup(key, index, value);
  -- an entry that E2 is freeing is no queue, but it is not free either until written
  if value.state = FREE then
    index := -1;
  endif;
  decided_key := key;

  switch event.kind
  case FIRST:
    pid := event.pid;
    stream := event.stream;
    distance := Distance(key, packet[pid].seq, expected);
    if distance = 0 then
      PushTicket(BYPASSED, pid, false);
      expected := (expected + 1) % SEQS;
      passed[key] := expected;
      input[stream].mode := BYPASS;
      if index >= 0 then
        if value.state = HOLD then
          released := ReleaseHead(value, index, expected);
        endif;
      endif;
    elsif distance >= LATE_WINDOW then
      PushTicket(BYPASSED, pid, true);
      input[stream].mode := BYPASS;
    else
      holdable := distance < HOLD_WINDOW & bank[stream].count >= RESERVE & header_list.count > 0;
      if index < 0 then
        holdable := holdable & FreeEntry() >= 0;
      else
        count := value.chain[stream].count;
        if count > 0 then
          holdable := holdable & distance > Distance(key, packet[value.chain[stream].pid[count - 1]].seq, expected);
        endif;
        holdable := holdable & value.cells < QUEUE_LIMIT;
      endif;

      if holdable then
        if index < 0 then
          index := FreeEntry();
          decided_allocating := true;
          value.state := HOLD;
          value.key := key;
          value.chain[AE].count := 0;
          value.chain[SW].count := 0;
          value.cells := 0;
          value.stamp := 0;
        endif;
        Append(value.chain[stream], pid);
        value.cells := value.cells + packet[pid].beats + 1;
        TakeHeader(cell);
        packet_header[pid] := cell;
        header_owner[cell] := pid;
        header[cell].written := false;
        input[stream].mode := WRITE;
        input[stream].header := cell;
      else
        GiveUp(pid, value, index, expected);
        input[stream].mode := BYPASS;
      endif;
    endif;

  case CONTINUE:
    if index != event.entry | value.state != RELEASING then
      error "continuation for an entry that is not releasing";
    endif;
    if !ReleaseHead(value, index, expected) then
      if value.chain[AE].count = 0 & value.chain[SW].count = 0 then
        value.state := FREE;
      else
        value.state := HOLD;
        value.stamp := 1 - value.stamp;
      endif;
    endif;

  case TIMEOUT:
    if index = event.entry & value.state = HOLD & value.stamp = event.stamp then
      nearest := -1;
      for stream: stream_t do
        if value.chain[stream].count > 0 then
          if nearest < 0 then
            nearest := value.chain[stream].pid[0];
          elsif Distance(key, packet[value.chain[stream].pid[0]].seq, expected)
                < Distance(key, packet[nearest].seq, expected) then
            nearest := value.chain[stream].pid[0];
          endif;
        endif;
      endfor;
      assert nearest >= 0 "holding entry with no packets";
      expected := packet[nearest].seq;
      passed[key] := expected;
      released := ReleaseHead(value, index, expected);
      assert released "timeout released nothing";
    endif;
  endswitch;

  if expected != word[key] then
    word[key] := expected;
    decided_write := true;
    buffer_word := word;
  endif;
  if event.kind = FIRST & index < 0 then
    return;
  endif;
  if index >= 0 then
    decided_entry := index;
    if value.state = FREE then
      undefine value;
      value.state := FREE;
    endif;
    decided_value := value;
  endif;
end;


-- Nothing moves but the timers. Timeouts that can race other events are limited to
-- TIMEOUTS, and further ones come only here, so that a held packet can always leave.
function Quiet(): boolean;
begin
  return forall stream: stream_t do input[stream].mode = IDLE & source[stream].count = 0 endforall
         & e1.kind = NO_EVENT & !e2.valid & phase = ENGINE_IDLE & jobs.count = 0
         & !continuation_valid & tickets.count = 0;
end;


-- One clock cycle

procedure Cycle(pick: event_kind_t; pick_stream: stream_t; valid: valid_t; expire: eref_t);
var next_e1: event_t;
    event: event_t;
    old_buffer_valid: boolean;
    old_buffer_word: array [key_t] of seq_t;
    ticket: ticket_t;
    complete: boolean;
    cell: cell_t;
    h: hcell_t;
    pid: pid_t;
begin
  -- merge: one finished packet per cycle, in ticket order
  if tickets.count > 0 then
    ticket := tickets.ticket[0];
    if ticket.kind = BYPASSED then
      complete := arrived[ticket.pid];
    else
      complete := streamed[ticket.pid];
    endif;
    if complete then
      Send(ticket);
      for index: pid_t do
        if index + 1 < tickets.count then
          tickets.ticket[index] := tickets.ticket[index + 1];
        endif;
      endfor;
      tickets.count := tickets.count - 1;
      undefine tickets.ticket[tickets.count];
    endif;
  endif;

  -- release engine
  switch phase
  case ENGINE_IDLE:
    if jobs.count > 0 then
      job := jobs.job[0];
      for index: pid_t do
        if index + 1 < jobs.count then
          jobs.job[index] := jobs.job[index + 1];
        endif;
      endfor;
      jobs.count := jobs.count - 1;
      undefine jobs.job[jobs.count];
      phase := ENGINE_HEADER;
    endif;
  case ENGINE_HEADER:
    h := packet_header[job.pid];
    if header_owner[h] != job.pid then
      error "release reads a header that another packet owns";
    endif;
    -- The header is written at the last beat, so a release waits for its writer.
    -- It also waits while its continuation would find the one E0 slot taken.
    if header[h].written & !(job.walk & continuation_valid) then
      assert header[h].pid = job.pid "header holds another packet";
      engine_cell := header[h].first;
      engine_beat := 0;
      phase := ENGINE_DATA;
      if job.walk then
        continuation_valid := true;
        continuation := job;
      endif;
    endif;
  case ENGINE_DATA:
    pid := job.pid;
    cell := engine_cell;
    assert owner[packet[pid].stream][cell] = pid "release reads a cell that the packet does not own";
    assert data[packet[pid].stream][cell].pid = pid & data[packet[pid].stream][cell].beat = engine_beat
      "release reads the wrong beat";
    engine_beat := engine_beat + 1;
    if engine_beat = packet[pid].beats then
      h := packet_header[pid];
      FreeRun(packet[pid].stream, header[h].first, cell, packet[pid].beats);
      if packet[pid].beats = 2 then
        owner[packet[pid].stream][header[h].first] := -1;
      endif;
      owner[packet[pid].stream][cell] := -1;
      FreeHeader(h);
      header_owner[h] := -1;
      packet_header[pid] := -1;
      streamed[pid] := true;
      undefine job;
      undefine engine_cell;
      undefine engine_beat;
      phase := ENGINE_IDLE;
    else
      engine_cell := bank[packet[pid].stream].link[cell];
    endif;
  endswitch;

  -- E1 decides on the write buffer and the table as they were at the start of the cycle
  old_buffer_valid := buffer_valid;
  old_buffer_word := buffer_word;
  event := e1;
  buffer_word := old_buffer_word;
  Decide(event);

  -- E2 writes the table, then takes E1's result
  if e2.valid then
    table[e2.entry] := e2.value;
  endif;
  if decided_entry >= 0 then
    e2.valid := true;
    e2.entry := decided_entry;
    e2.key := decided_key;
    e2.allocating := decided_allocating;
    e2.value := decided_value;
  else
    undefine e2;
    e2.valid := false;
  endif;

  -- write buffer: E1's word, or drain when E0 leaves the memory free
  if decided_write then
    buffer_valid := true;
  elsif old_buffer_valid & pick = NO_EVENT then
    memory := old_buffer_word;
    buffer_valid := false;
    undefine buffer_word;
  else
    buffer_valid := old_buffer_valid;
    if buffer_valid then
      buffer_word := old_buffer_word;
    else
      undefine buffer_word;
    endif;
  endif;

  -- E0 picks an event and reads next-expected
  undefine next_e1;
  next_e1.kind := pick;
  switch pick
  case FIRST:
    next_e1.stream := pick_stream;
    next_e1.pid := input[pick_stream].pid;
    input[pick_stream].mode := PICKED;
  case CONTINUE:
    next_e1.key := continuation.key;
    next_e1.entry := continuation.entry;
    continuation_valid := false;
    undefine continuation;
  case TIMEOUT:
    next_e1.key := timeout_key;
    next_e1.entry := timeout_entry;
    next_e1.stamp := timeout_stamp;
    timeout_valid := false;
    undefine timeout_entry;
    undefine timeout_key;
    undefine timeout_stamp;
  else
  endswitch;
  if pick != NO_EVENT then
    next_e1.word := memory;
  endif;
  e1 := next_e1;

  -- inputs and writers
  for stream: stream_t do
    switch input[stream].mode
    case IDLE:
      if source[stream].count > 0 & valid[stream] then
        input[stream].pid := source[stream].pid[0];
        Drop(source[stream]);
        input[stream].done := 0;
        input[stream].mode := WAITING;
      endif;
    case BYPASS, WRITE:
      if input[stream].done = 0 | valid[stream] then
        pid := input[stream].pid;
        if input[stream].mode = WRITE then
          TakeCell(stream, cell);
          assert owner[stream][cell] = -1 "writer takes a cell that is in use";
          owner[stream][cell] := pid;
          data[stream][cell].pid := pid;
          data[stream][cell].beat := input[stream].done;
          if input[stream].done = 0 then
            input[stream].first := cell;
          endif;
        endif;
        input[stream].done := input[stream].done + 1;
        if input[stream].done = packet[pid].beats then
          if input[stream].mode = WRITE then
            h := input[stream].header;
            header[h].written := true;
            header[h].pid := pid;
            header[h].first := input[stream].first;
          else
            arrived[pid] := true;
          endif;
          undefine input[stream];
          input[stream].mode := IDLE;
        endif;
      endif;
    else
    endswitch;
  endfor;

  -- timeout scanner
  if expire >= 0 & !timeout_valid & (timeouts < TIMEOUTS | Quiet()) then
    if table[expire].state = HOLD then
      if timeouts < TIMEOUTS then
        timeouts := timeouts + 1;
      endif;
      timeout_valid := true;
      timeout_entry := expire;
      timeout_key := table[expire].key;
      timeout_stamp := table[expire].stamp;
    endif;
  endif;

  undefine decided_key;
  undefine decided_value;
  decided_write := false;
  decided_entry := -1;
  decided_allocating := false;
end;


-- Rules

ruleset key: key_t; stream: stream_t; beats: beats_t; gap: 0..1 do
  rule "stamp a packet"
    stamped < PACKETS & gaps + gap <= GAPS & next_seq[key] + gap < LATE_WINDOW
  ==>
  begin
    packet[stamped].key := key;
    packet[stamped].seq := next_seq[key] + gap;
    packet[stamped].stream := stream;
    packet[stamped].beats := beats;
    next_seq[key] := next_seq[key] + gap + 1;
    gaps := gaps + gap;
    Append(source[stream], stamped);
    stamped := stamped + 1;
  end;
end;

-- E0 takes any waiting event, and idles only when none waits.
ruleset pick: event_kind_t; pick_stream: stream_t; valid_ae: boolean; valid_sw: boolean; expire: eref_t do
  rule "clock"
    stamped = PACKETS
    & (pick != NO_EVENT | !(input[AE].mode = WAITING | input[SW].mode = WAITING | continuation_valid | timeout_valid))
    & (pick != FIRST | input[pick_stream].mode = WAITING)
    & (pick = FIRST | pick_stream = AE)
    & (pick != CONTINUE | continuation_valid)
    & (pick != TIMEOUT | timeout_valid)
  ==>
  var valid: valid_t;
  begin
    valid[AE] := valid_ae;
    valid[SW] := valid_sw;
    Cycle(pick, pick_stream, valid, expire);
  end;
end;


startstate
begin
  undefine packet;
  stamped := 0;
  gaps := 0;
  for key: key_t do
    next_seq[key] := 0;
    memory[key] := 0;
    last_sent[key] := -1;
    passed[key] := 0;
  endfor;
  for stream: stream_t do
    source[stream].count := 0;
    undefine source[stream].pid;
    undefine input[stream];
    input[stream].mode := IDLE;
    bank[stream].head := 0;
    bank[stream].tail := BANK_CELLS - 1;
    bank[stream].count := BANK_CELLS;
    for cell: cell_t do
      if cell + 1 < BANK_CELLS then
        bank[stream].link[cell] := cell + 1;
      else
        undefine bank[stream].link[cell];
      endif;
      owner[stream][cell] := -1;
    endfor;
    undefine data[stream];
  endfor;
  header_list.head := 0;
  header_list.tail := HEADER_CELLS - 1;
  header_list.count := HEADER_CELLS;
  for cell: hcell_t do
    if cell + 1 < HEADER_CELLS then
      header_list.link[cell] := cell + 1;
    else
      undefine header_list.link[cell];
    endif;
    header_owner[cell] := -1;
  endfor;
  undefine header;
  for pid: pid_t do
    packet_header[pid] := -1;
    arrived[pid] := false;
    streamed[pid] := false;
    sent[pid] := false;
  endfor;
  finished := false;

  undefine e1;
  e1.kind := NO_EVENT;
  undefine e2;
  e2.valid := false;
  buffer_valid := false;
  undefine buffer_word;
  for index: entry_t do
    undefine table[index];
    table[index].state := FREE;
  endfor;
  continuation_valid := false;
  undefine continuation;
  timeout_valid := false;
  undefine timeout_entry;
  undefine timeout_key;
  undefine timeout_stamp;
  timeouts := 0;

  jobs.count := 0;
  undefine jobs.job;
  phase := ENGINE_IDLE;
  undefine job;
  undefine engine_cell;
  undefine engine_beat;
  tickets.count := 0;
  undefine tickets.ticket;
  decided_write := false;
  decided_entry := -1;
  undefine decided_key;
  undefine decided_value;
  decided_allocating := false;
end;


-- Properties

function InFreeList(stream: stream_t; cell: cell_t): boolean;
var walk: cref_t;
begin
  if bank[stream].count = 0 then
    return false;
  endif;
  walk := bank[stream].head;
  for step: 0..BANK_CELLS - 1 do
    if step < bank[stream].count then
      if walk = cell then
        return true;
      endif;
      if step + 1 < bank[stream].count then
        walk := bank[stream].link[walk];
      endif;
    endif;
  endfor;
  return false;
end;

function HeaderFree(cell: hcell_t): boolean;
var walk: href_t;
begin
  if header_list.count = 0 then
    return false;
  endif;
  walk := header_list.head;
  for step: 0..HEADER_CELLS - 1 do
    if step < header_list.count then
      if walk = cell then
        return true;
      endif;
      if step + 1 < header_list.count then
        walk := header_list.link[walk];
      endif;
    endif;
  endfor;
  return false;
end;

invariant "a data cell is free or owned by one packet"
  forall stream: stream_t do forall cell: cell_t do
    InFreeList(stream, cell) = (owner[stream][cell] = -1)
  endforall endforall;

invariant "a header cell is free or owned by one packet"
  forall cell: hcell_t do
    HeaderFree(cell) = (header_owner[cell] = -1)
  endforall;

invariant "one entry per key"
  forall first: entry_t do forall second: entry_t do
    (first != second & table[first].state != FREE & table[second].state != FREE)
    -> table[first].key != table[second].key
  endforall endforall;

invariant "a held packet is in one chain of its own key"
  forall pid: pid_t do forall index: entry_t do forall stream: stream_t do forall slot: pid_t do
    (table[index].state != FREE & slot < table[index].chain[stream].count)
    -> (table[index].chain[stream].pid[slot] = pid ->
          (packet[pid].key = table[index].key & packet[pid].stream = stream & packet_header[pid] >= 0))
  endforall endforall endforall endforall;

-- With every packet sent the model has nothing left to do. This rule keeps that
-- state from counting as a deadlock, which is checked as stuttering.
rule "finished"
  stamped = PACKETS & forall pid: pid_t do sent[pid] endforall
==>
begin
  finished := !finished;
end;
