-- Acton-RAU slice pipeline model

const
  ENTRIES : 2;
  SLOTS : 3;
  LINES : 3;
  COPIES : 1;
  HOLDS : 2;
  TAGS : 3;
  HOST_RFO : false;
  REQUEST_BUFFER : 2;
  SNOOP_BUFFER : 2;
  RESPONSE_BEATS : 4;
  LINE_BEATS : 3;
  FIRST_CREDITS : 1;
  OTHER_CREDITS : 1;
  SNOOP_CREDIT_DELAY : 3;
  RECALL_FREE : 0;
  MISS_LIMIT : 5;

type
  Line : scalarset(LINES);
  EntryIndex : 0..ENTRIES-1;
  SlotIndex : 0..SLOTS-1;
  CopyIndex : 0..COPIES-1;
  HoldIndex : 0..HOLDS-1;

  OpKind : enum { OP_ATOMIC, OP_RFO, OP_WRITEBACK };
  OpState : enum { PARKED, WAITING, ACTIVE };
  Phase : enum { ISSUE, REMOTE, REPLY, DONE };

  Operation : record
    state : OpState;
    kind : OpKind;
    line : Line;
    first : boolean;
    phase : Phase;
    changed : boolean;
    copy : CopyIndex;
    next : SlotIndex;
    wait : 0..MISS_LIMIT;
    ahead_of_snoop : boolean;
  end;

  TableEntry : record
    valid : boolean;
    line : Line;
    head : SlotIndex;
    tail : SlotIndex;
  end;

  CopyState : enum { COPY_FREE, COPY_RESERVED, COPY_HELD };

  LineCopy : record
    state : CopyState;
    line : Line;
    recalled : boolean;
  end;

  HeldSnoop : record
    valid : boolean;
    line : Line;
    ready : boolean;
    last : SlotIndex;
  end;

  SlotQueue : record
    count : 0..SLOTS;
    slot : array [0..SLOTS-1] of SlotIndex;
  end;

  EntryQueue : record
    count : 0..ENTRIES;
    entry : array [0..ENTRIES-1] of EntryIndex;
  end;

  -- down-link input buffers
  Request : record
    kind : OpKind;
    line : Line;
    wait : 0..MISS_LIMIT;
  end;

  RequestBuffer : record
    count : 0..REQUEST_BUFFER;
    request : array [0..REQUEST_BUFFER-1] of Request;
  end;

  WritebackBuffer : record
    beats : 0..LINE_BEATS;
    line : Line;
    changed : boolean;
  end;

  SnoopBuffer : record
    count : 0..SNOOP_BUFFER;
    line : array [0..SNOOP_BUFFER-1] of Line;
  end;

  Response : record
    entry : EntryIndex;
    beats : 1..LINE_BEATS;
    received : 1..LINE_BEATS;
    again : boolean;
    slot : SlotIndex;
  end;

  ResponseBuffer : record
    count : 0..RESPONSE_BEATS;
    beats : 0..RESPONSE_BEATS;
    response : array [0..RESPONSE_BEATS-1] of Response;
  end;

  -- remote side, one request at most per entry
  RemoteRequest : record
    busy : boolean;
    read : boolean;
    slot : SlotIndex;
  end;

  HostLineState : enum { LINE_FREE, RFO_SENT, HELD, WB_SENT };

  -- one beat from the top in a cycle
  BeatKind : enum {
    NO_BEAT, ATOMIC_BEAT, RFO_BEAT, WB_FIRST_BEAT, WB_BEAT, SNOOP_BEAT,
    RESPONSE_FIRST_BEAT, RESPONSE_BEAT
  };

  Beat : record
    kind : BeatKind;
    line : Line;
    entry : EntryIndex;
    flag : boolean;
  end;

  CreditReturn : enum { NO_CREDIT, FIRST_CREDIT, OTHER_CREDIT };

  UpClass : enum { UP_NONE, UP_HOST_RSP, UP_SNOOP_RSP, UP_FIRST, UP_OTHER };

var
  -- slice
  slot : array [SlotIndex] of Operation;
  entry : array [EntryIndex] of TableEntry;
  parked : SlotQueue;
  first_issue : EntryQueue;
  copy : array [CopyIndex] of LineCopy;
  hold : array [HoldIndex] of HeldSnoop;
  snoop_answer : HeldSnoop;

  request_buffer : RequestBuffer;
  writeback_buffer : WritebackBuffer;
  snoop_buffer : SnoopBuffer;
  response_buffer : ResponseBuffer;

  first_credit : 0..FIRST_CREDITS;
  other_credit : 0..OTHER_CREDITS;
  snoop_credit_wait : 0..SNOOP_CREDIT_DELAY;
  host_rsp_beats : 0..LINE_BEATS-1;
  host_rsp_entry : EntryIndex;
  other_beats : 0..LINE_BEATS-1;
  other_entry : EntryIndex;

  -- host and remote side
  remote : array [EntryIndex] of RemoteRequest;
  host_atomics : 0..TAGS;
  host_line : array [Line] of HostLineState;
  host_snoop : boolean;

  -- match order of the operations on each line, oldest first
  order : array [Line] of SlotQueue;

-- Queues of slots

procedure push(var q : SlotQueue; s : SlotIndex);
begin
  q.slot[q.count] := s;
  q.count := q.count + 1;
end;

procedure pop(var q : SlotQueue);
begin
  for i : 0..SLOTS-1 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    else
      undefine q.slot[i];
    endif;
  endfor;
  q.count := q.count - 1;
end;

procedure linearize(s : SlotIndex);
begin
  alias q : order[slot[s].line] do
    assert q.count > 0 & q.slot[0] = s "operations on a line take effect out of arrival order";
    pop(q);
  endalias;
end;

-- Table lookups

function entry_of(l : Line) : 0..ENTRIES;
begin
  for e : EntryIndex do
    if entry[e].valid & entry[e].line = l then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_entry() : 0..ENTRIES;
begin
  for e : EntryIndex do
    if !entry[e].valid then
      return e;
    endif;
  endfor;
  return ENTRIES;
end;

function free_slot() : 0..SLOTS;
begin
  for s : SlotIndex do
    if isundefined(slot[s].state) then
      return s;
    endif;
  endfor;
  return SLOTS;
end;

function copy_of(l : Line) : 0..COPIES;
begin
  for c : CopyIndex do
    if copy[c].state != COPY_FREE & copy[c].line = l then
      return c;
    endif;
  endfor;
  return COPIES;
end;

function free_copy() : 0..COPIES;
begin
  for c : CopyIndex do
    if copy[c].state = COPY_FREE then
      return c;
    endif;
  endfor;
  return COPIES;
end;

function free_copies() : 0..COPIES;
var n : 0..COPIES;
begin
  n := 0;
  for c : CopyIndex do
    if copy[c].state = COPY_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_hold() : 0..HOLDS;
begin
  for h : HoldIndex do
    if !hold[h].valid then
      return h;
    endif;
  endfor;
  return HOLDS;
end;

function pending(l : Line) : boolean;
begin
  return exists s : SlotIndex do
    !isundefined(slot[s].state) & slot[s].state != PARKED & slot[s].line = l
  endexists;
end;

function placeable(s : SlotIndex) : boolean;
begin
  return entry_of(slot[s].line) < ENTRIES | free_entry() < ENTRIES;
end;

-- Table actions

procedure activate(s : SlotIndex);
begin
  alias op : slot[s] do
    op.state := ACTIVE;
    if op.kind = OP_WRITEBACK & !op.changed then
      linearize(s);
      op.phase := REPLY;
    else
      op.phase := ISSUE;
    endif;
  endalias;
end;

procedure place(s : SlotIndex; arriving : boolean);
var e : 0..ENTRIES;
begin
  alias op : slot[s] do
    push(order[op.line], s);
    e := entry_of(op.line);
    if e < ENTRIES then
      cover "a writeback meets an entry whose last operation is done"
        !HOST_RFO | (op.kind = OP_WRITEBACK & slot[entry[e].head].phase = DONE);
      cover "an operation joins a line with a held snoop"
        exists h : HoldIndex do hold[h].valid & !hold[h].ready & hold[h].line = op.line endexists;
      op.state := WAITING;
      op.first := false;
      slot[entry[e].tail].next := s;
      entry[e].tail := s;
    else
      e := free_entry();
      entry[e].valid := true;
      entry[e].line := op.line;
      entry[e].head := s;
      entry[e].tail := s;
      op.first := arriving & op.kind != OP_WRITEBACK;
      if op.first then
        first_issue.entry[first_issue.count] := e;
        first_issue.count := first_issue.count + 1;
      endif;
      activate(s);
    endif;
  endalias;
end;

procedure arrive(s : SlotIndex);
begin
  if parked.count > 0 | !placeable(s) then
    slot[s].state := PARKED;
    push(parked, s);
  else
    place(s, true);
  endif;
end;

procedure free_copy_of(c : CopyIndex);
begin
  copy[c].state := COPY_FREE;
  undefine copy[c].line;
  undefine copy[c].recalled;
end;

procedure retire(e : EntryIndex);
var s : SlotIndex;
begin
  s := entry[e].head;
  -- release the snoops that wait for this operation
  for h : HoldIndex do
    if hold[h].valid & !hold[h].ready & hold[h].last = s then
      assert forall t : SlotIndex do
          t = s | isundefined(slot[t].state) | isundefined(slot[t].ahead_of_snoop)
        endforall "held snoop released before an operation that was pending at its arrival";
      hold[h].ready := true;
      undefine hold[h].last;
    endif;
  endfor;
  -- free the entry or start its next operation
  if s = entry[e].tail then
    entry[e].valid := false;
    undefine entry[e].line;
    undefine entry[e].head;
    undefine entry[e].tail;
  else
    entry[e].head := slot[s].next;
    activate(slot[s].next);
  endif;
  undefine slot[s];
end;

-- Take one event into the table, in this order: remote response, snoop,
-- writeback, advance of an entry whose head operation is done, request,
-- oldest parked request
procedure table_step();
var s : SlotIndex;
    e : EntryIndex;
    h : HoldIndex;
    found : 0..ENTRIES;
begin
  -- remote response into its entry, without waiting for credit
  if response_buffer.count > 0 & response_buffer.response[0].received = response_buffer.response[0].beats then
    alias r : response_buffer.response[0] do
      e := r.entry;
      assert entry[e].valid & entry[e].head = r.slot & slot[r.slot].phase = REMOTE
        "remote response reached an operation that did not send the request";
      alias op : slot[r.slot] do
        if op.kind = OP_ATOMIC & r.again then
          op.phase := ISSUE;
        else
          op.phase := REPLY;
        endif;
      endalias;
    endalias;
    response_buffer.beats := response_buffer.beats - response_buffer.response[0].beats;
    for i : 0..RESPONSE_BEATS-1 do
      if i + 1 < response_buffer.count then
        response_buffer.response[i] := response_buffer.response[i + 1];
      else
        undefine response_buffer.response[i];
      endif;
    endfor;
    response_buffer.count := response_buffer.count - 1;

  -- snoop, held or answered
  elsif snoop_buffer.count > 0 &
        (entry_of(snoop_buffer.line[0]) < ENTRIES ? free_hold() < HOLDS : !snoop_answer.valid) then
    if entry_of(snoop_buffer.line[0]) < ENTRIES then
      cover "a snoop meets an entry whose last operation is done"
        slot[entry[entry_of(snoop_buffer.line[0])].head].phase = DONE;
      h := free_hold();
      hold[h].valid := true;
      hold[h].line := snoop_buffer.line[0];
      hold[h].ready := false;
      hold[h].last := entry[entry_of(snoop_buffer.line[0])].tail;
      -- mark the operations that the snoop waits for
      for t : SlotIndex do
        if !isundefined(slot[t].state) & slot[t].state != PARKED & slot[t].line = snoop_buffer.line[0] then
          slot[t].ahead_of_snoop := true;
        endif;
      endfor;
    else
      assert !pending(snoop_buffer.line[0]) "RSP_I while an operation on the line is pending";
      snoop_answer.valid := true;
      snoop_answer.line := snoop_buffer.line[0];
      snoop_answer.ready := true;
    endif;
    for i : 0..SNOOP_BUFFER-1 do
      if i + 1 < snoop_buffer.count then
        snoop_buffer.line[i] := snoop_buffer.line[i + 1];
      else
        undefine snoop_buffer.line[i];
      endif;
    endfor;
    snoop_buffer.count := snoop_buffer.count - 1;

  -- writeback
  elsif writeback_buffer.beats = LINE_BEATS & free_slot() < SLOTS then
    assert copy_of(writeback_buffer.line) < COPIES & copy[copy_of(writeback_buffer.line)].state = COPY_HELD
      "writeback of a line with no copy";
    s := free_slot();
    slot[s].kind := OP_WRITEBACK;
    slot[s].line := writeback_buffer.line;
    slot[s].changed := writeback_buffer.changed;
    slot[s].copy := copy_of(writeback_buffer.line);
    arrive(s);
    writeback_buffer.beats := 0;
    undefine writeback_buffer.line;
    undefine writeback_buffer.changed;

  -- advance or free an entry
  elsif exists f : EntryIndex do entry[f].valid & slot[entry[f].head].phase = DONE endexists then
    found := ENTRIES;
    for f : EntryIndex do
      if found = ENTRIES & entry[f].valid & slot[entry[f].head].phase = DONE then
        found := f;
      endif;
    endfor;
    retire(found);

  -- request, an RFO with its line copy
  elsif request_buffer.count > 0 & free_slot() < SLOTS &
        (request_buffer.request[0].kind != OP_RFO | free_copy() < COPIES) then
    s := free_slot();
    slot[s].kind := request_buffer.request[0].kind;
    slot[s].line := request_buffer.request[0].line;
    if !isundefined(request_buffer.request[0].wait) then
      slot[s].wait := request_buffer.request[0].wait;
    endif;
    if slot[s].kind = OP_RFO then
      assert copy_of(slot[s].line) = COPIES "RFO of a line that has a copy";
      slot[s].copy := free_copy();
      copy[slot[s].copy].state := COPY_RESERVED;
      copy[slot[s].copy].line := slot[s].line;
      copy[slot[s].copy].recalled := false;
    endif;
    arrive(s);
    if slot[s].state != ACTIVE | !slot[s].first then
      undefine slot[s].wait;
    endif;
    for i : 0..REQUEST_BUFFER-1 do
      if i + 1 < request_buffer.count then
        request_buffer.request[i] := request_buffer.request[i + 1];
      else
        undefine request_buffer.request[i];
      endif;
    endfor;
    request_buffer.count := request_buffer.count - 1;

  -- oldest parked request
  elsif parked.count > 0 & placeable(parked.slot[0]) then
    s := parked.slot[0];
    pop(parked);
    place(s, false);
  endif;
end;

-- Pick the up-link class. One beat leaves a cycle, in this order: snoop
-- response, first-issue request, host response, other scale-up request.
function up_choice() : UpClass;
begin
  if snoop_credit_wait = 0 &
     (snoop_answer.valid | exists h : HoldIndex do hold[h].valid & hold[h].ready endexists) then
    return UP_SNOOP_RSP;
  endif;
  if first_credit > 0 & first_issue.count > 0 then
    return UP_FIRST;
  endif;
  if host_rsp_beats > 0 |
     exists e : EntryIndex do entry[e].valid & slot[entry[e].head].phase = REPLY endexists |
     exists c : CopyIndex do
       copy[c].state = COPY_HELD & !copy[c].recalled & free_copies() <= RECALL_FREE
     endexists then
    return UP_HOST_RSP;
  endif;
  if other_credit > 0 &
     (other_beats > 0 |
      exists e : EntryIndex do
        entry[e].valid & slot[entry[e].head].phase = ISSUE & !slot[entry[e].head].first
      endexists) then
    return UP_OTHER;
  endif;
  return UP_NONE;
end;

-- Hand a complete request to the remote side
procedure issue(e : EntryIndex);
var s : SlotIndex;
begin
  s := entry[e].head;
  assert !remote[e].busy "two scale-up requests of one entry";
  remote[e].busy := true;
  remote[e].read := slot[s].kind = OP_RFO;
  remote[e].slot := s;
  slot[s].phase := REMOTE;
  slot[s].first := false;
  undefine slot[s].wait;
end;

procedure send_snoop_response(var h : HeldSnoop);
begin
  assert host_snoop "snoop response with no snoop";
  if !h.ready then
    error "snoop answered before its operations finished";
  endif;
  host_snoop := false;
  h.valid := false;
  undefine h.line;
  undefine h.ready;
  undefine h.last;
  snoop_credit_wait := SNOOP_CREDIT_DELAY;
end;

-- Decide this cycle's up-link beat from the registered state
procedure up_select(var class : UpClass; var which : 0..ENTRIES; var recall : 0..COPIES);
begin
  class := up_choice();
  which := ENTRIES;
  recall := COPIES;
  switch class
  case UP_FIRST:
    which := first_issue.entry[0];
  case UP_HOST_RSP:
    if host_rsp_beats > 0 then
      which := host_rsp_entry;
    else
      for e : EntryIndex do
        if which = ENTRIES & entry[e].valid & slot[entry[e].head].phase = REPLY then
          which := e;
        endif;
      endfor;
      if which = ENTRIES then
        for c : CopyIndex do
          if recall = COPIES & copy[c].state = COPY_HELD & !copy[c].recalled then
            recall := c;
          endif;
        endfor;
      endif;
    endif;
  case UP_OTHER:
    if other_beats > 0 then
      which := other_entry;
    else
      for e : EntryIndex do
        if which = ENTRIES & entry[e].valid & slot[entry[e].head].phase = ISSUE & !slot[entry[e].head].first then
          which := e;
        endif;
      endfor;
    endif;
  endswitch;
end;

procedure up_apply(class : UpClass; which : 0..ENTRIES; recall : 0..COPIES);
var s : SlotIndex;
    sent : boolean;
begin
  switch class
  case UP_NONE:
  case UP_SNOOP_RSP:
    if snoop_answer.valid then
      send_snoop_response(snoop_answer);
    else
      sent := false;
      for h : HoldIndex do
        if !sent & hold[h].valid & hold[h].ready then
          send_snoop_response(hold[h]);
          sent := true;
        endif;
      endfor;
    endif;
  case UP_FIRST:
    first_credit := first_credit - 1;
    for i : 0..ENTRIES-1 do
      if i + 1 < first_issue.count then
        first_issue.entry[i] := first_issue.entry[i + 1];
      else
        undefine first_issue.entry[i];
      endif;
    endfor;
    first_issue.count := first_issue.count - 1;
    issue(which);
  case UP_OTHER:
    other_credit := other_credit - 1;
    s := entry[which].head;
    if slot[s].kind = OP_WRITEBACK & other_beats < LINE_BEATS - 1 then
      other_beats := other_beats + 1;
      other_entry := which;
    else
      other_beats := 0;
      undefine other_entry;
      issue(which);
    endif;
  case UP_HOST_RSP:
    if recall < COPIES then
      assert host_line[copy[recall].line] = HELD | host_line[copy[recall].line] = WB_SENT
        "RECALL of a line that the host does not hold";
      copy[recall].recalled := true;
    else
      s := entry[which].head;
      alias op : slot[s] do
        switch op.kind
        case OP_ATOMIC:
          assert host_atomics > 0 "ATOMIC with no request";
          host_atomics := host_atomics - 1;
          slot[entry[which].head].phase := DONE;
        case OP_RFO:
          if host_rsp_beats < LINE_BEATS - 1 then
            host_rsp_beats := host_rsp_beats + 1;
            host_rsp_entry := which;
          else
            host_rsp_beats := 0;
            undefine host_rsp_entry;
            assert host_line[op.line] = RFO_SENT "RFO_DATA for a line that the host holds or did not request";
            assert copy[op.copy].state = COPY_RESERVED & copy[op.copy].line = op.line "RFO_DATA from a wrong copy";
            host_line[op.line] := HELD;
            copy[op.copy].state := COPY_HELD;
            slot[entry[which].head].phase := DONE;
          endif;
        case OP_WRITEBACK:
          assert host_line[op.line] = WB_SENT "WB_DONE with no writeback";
          host_line[op.line] := LINE_FREE;
          free_copy_of(op.copy);
          slot[entry[which].head].phase := DONE;
        endswitch;
      endalias;
    endif;
  endswitch;
end;

-- Take a beat from the top into its input buffer at the end of the cycle

function beat_allowed(b : Beat) : boolean;
begin
  switch b.kind
  case NO_BEAT:
    return true;
  case ATOMIC_BEAT:
    return host_atomics < TAGS & request_buffer.count < REQUEST_BUFFER;
  case RFO_BEAT:
    return HOST_RFO & host_line[b.line] = LINE_FREE & request_buffer.count < REQUEST_BUFFER;
  case WB_FIRST_BEAT:
    return host_line[b.line] = HELD & writeback_buffer.beats = 0;
  case WB_BEAT:
    return writeback_buffer.beats > 0 & writeback_buffer.beats < LINE_BEATS;
  case SNOOP_BEAT:
    return !host_snoop & snoop_buffer.count < SNOOP_BUFFER;
  case RESPONSE_FIRST_BEAT:
    return remote[b.entry].busy & response_buffer.beats < RESPONSE_BEATS &
           forall i : 0..RESPONSE_BEATS-1 do
             i >= response_buffer.count | response_buffer.response[i].received = response_buffer.response[i].beats
           endforall;
  case RESPONSE_BEAT:
    return response_buffer.beats < RESPONSE_BEATS &
           exists i : 0..RESPONSE_BEATS-1 do
             i < response_buffer.count & response_buffer.response[i].received < response_buffer.response[i].beats
           endexists;
  endswitch;
end;

procedure take_beat(b : Beat);
var n : 0..RESPONSE_BEATS;
    s : SlotIndex;
begin
  switch b.kind
  case NO_BEAT:
  case ATOMIC_BEAT, RFO_BEAT:
    n := request_buffer.count;
    request_buffer.request[n].kind := b.kind = ATOMIC_BEAT ? OP_ATOMIC : OP_RFO;
    request_buffer.request[n].line := b.line;
    -- watch a miss that the bound covers
    if parked.count = 0 & free_entry() < ENTRIES & free_slot() < SLOTS &
       (b.kind = ATOMIC_BEAT | free_copy() < COPIES) &
       n = 0 & writeback_buffer.beats = 0 & snoop_buffer.count = 0 & response_buffer.count = 0 then
      request_buffer.request[n].wait := 0;
    endif;
    request_buffer.count := n + 1;
    if b.kind = ATOMIC_BEAT then
      host_atomics := host_atomics + 1;
    else
      host_line[b.line] := RFO_SENT;
    endif;
  case WB_FIRST_BEAT:
    writeback_buffer.beats := 1;
    writeback_buffer.line := b.line;
    writeback_buffer.changed := b.flag;
    host_line[b.line] := WB_SENT;
  case WB_BEAT:
    writeback_buffer.beats := writeback_buffer.beats + 1;
  case SNOOP_BEAT:
    snoop_buffer.line[snoop_buffer.count] := b.line;
    snoop_buffer.count := snoop_buffer.count + 1;
    host_snoop := true;
  case RESPONSE_FIRST_BEAT:
    -- the remote side executes the request here
    s := remote[b.entry].slot;
    n := response_buffer.count;
    response_buffer.response[n].entry := b.entry;
    response_buffer.response[n].beats := remote[b.entry].read ? LINE_BEATS : 1;
    response_buffer.response[n].received := 1;
    response_buffer.response[n].slot := s;
    response_buffer.response[n].again := b.flag;
    if !b.flag then
      linearize(s);
    endif;
    response_buffer.count := n + 1;
    response_buffer.beats := response_buffer.beats + 1;
    remote[b.entry].busy := false;
    undefine remote[b.entry].read;
    undefine remote[b.entry].slot;
  case RESPONSE_BEAT:
    for i : 0..RESPONSE_BEATS-1 do
      if i < response_buffer.count then
        if response_buffer.response[i].received < response_buffer.response[i].beats then
          response_buffer.response[i].received := response_buffer.response[i].received + 1;
        endif;
      endif;
    endfor;
    response_buffer.beats := response_buffer.beats + 1;
  endswitch;
end;

-- Both stages act on the registered state of the cycle. An entry advances or
-- frees only as a table event, because a request or snoop that was matched in
-- the cycle in which the up-link freed its entry was left behind for good.
procedure cycle(b : Beat; back : CreditReturn);
var class : UpClass;
    which : 0..ENTRIES;
    recall : 0..COPIES;
begin
  up_select(class, which, recall);

  -- count the cycles of each miss that the bound covers
  if first_credit > 0 then
    for i : 0..REQUEST_BUFFER-1 do
      if i < request_buffer.count then
        if !isundefined(request_buffer.request[i].wait) then
          assert request_buffer.request[i].wait < MISS_LIMIT "miss held in the slice beyond its share of the bound";
          request_buffer.request[i].wait := request_buffer.request[i].wait + 1;
        endif;
      endif;
    endfor;
    for s : SlotIndex do
      if !isundefined(slot[s].wait) then
        assert slot[s].wait < MISS_LIMIT "miss held in the slice beyond its share of the bound";
        slot[s].wait := slot[s].wait + 1;
      endif;
    endfor;
  endif;

  -- advance the credit counters
  if snoop_credit_wait > 0 then
    snoop_credit_wait := snoop_credit_wait - 1;
  endif;
  switch back
  case FIRST_CREDIT:
    first_credit := first_credit + 1;
  case OTHER_CREDIT:
    other_credit := other_credit + 1;
  else
  endswitch;

  table_step();
  up_apply(class, which, recall);
  take_beat(b);
end;

procedure reset_slice();
begin
  undefine slot;
  for e : EntryIndex do
    entry[e].valid := false;
    undefine entry[e].line;
    undefine entry[e].head;
    undefine entry[e].tail;
  endfor;
  parked.count := 0;
  undefine parked.slot;
  first_issue.count := 0;
  undefine first_issue.entry;
  for c : CopyIndex do
    copy[c].state := COPY_FREE;
    undefine copy[c].line;
    undefine copy[c].recalled;
  endfor;
  for h : HoldIndex do
    hold[h].valid := false;
    undefine hold[h].line;
    undefine hold[h].ready;
    undefine hold[h].last;
  endfor;
  snoop_answer.valid := false;
  undefine snoop_answer.line;
  undefine snoop_answer.ready;
  request_buffer.count := 0;
  undefine request_buffer.request;
  writeback_buffer.beats := 0;
  undefine writeback_buffer.line;
  undefine writeback_buffer.changed;
  snoop_buffer.count := 0;
  undefine snoop_buffer.line;
  response_buffer.count := 0;
  response_buffer.beats := 0;
  undefine response_buffer.response;
  first_credit := FIRST_CREDITS;
  other_credit := OTHER_CREDITS;
  snoop_credit_wait := 0;
  host_rsp_beats := 0;
  undefine host_rsp_entry;
  other_beats := 0;
  undefine other_entry;
  for e : EntryIndex do
    remote[e].busy := false;
    undefine remote[e].read;
    undefine remote[e].slot;
  endfor;
  host_atomics := 0;
  for l : Line do
    host_line[l] := LINE_FREE;
    order[l].count := 0;
    undefine order[l].slot;
  endfor;
  host_snoop := false;
end;

startstate "slice out of reset"
begin
  reset_slice();
end;

-- One clock cycle for each choice of down-link beat and credit return

function credit_allowed(back : CreditReturn) : boolean;
begin
  switch back
  case FIRST_CREDIT:
    return first_credit < FIRST_CREDITS;
  case OTHER_CREDIT:
    return other_credit < OTHER_CREDITS;
  else
    return true;
  endswitch;
end;

function host_beat(kind : BeatKind; l : Line; flag : boolean) : Beat;
var b : Beat;
begin
  undefine b;
  b.kind := kind;
  b.line := l;
  if kind = WB_FIRST_BEAT then
    b.flag := flag;
  endif;
  return b;
end;

function remote_beat(kind : BeatKind; e : EntryIndex; again : boolean) : Beat;
var b : Beat;
begin
  undefine b;
  b.kind := kind;
  if kind = RESPONSE_FIRST_BEAT then
    b.entry := e;
    b.flag := again;
  endif;
  return b;
end;

-- Allow another compare-swap step only for an atomic
function again_allowed(e : EntryIndex; again : boolean) : boolean;
begin
  return !again | slot[remote[e].slot].kind = OP_ATOMIC;
end;

ruleset back : CreditReturn do
  rule "cycle with no beat"
    credit_allowed(back)
  ==>
  var b : Beat;
  begin
    undefine b;
    b.kind := NO_BEAT;
    cycle(b, back);
  end;

  ruleset kind : BeatKind; l : Line; flag : boolean do
    rule "cycle with a host beat"
      (kind = ATOMIC_BEAT | kind = RFO_BEAT | kind = SNOOP_BEAT | kind = WB_FIRST_BEAT) &
      (flag | kind = WB_FIRST_BEAT) &
      credit_allowed(back) & beat_allowed(host_beat(kind, l, flag))
    ==>
    begin
      cycle(host_beat(kind, l, flag), back);
    end;
  endruleset;

  ruleset kind : BeatKind; e : EntryIndex; again : boolean do
    rule "cycle with a remote or later beat"
      (kind = RESPONSE_FIRST_BEAT | ((kind = WB_BEAT | kind = RESPONSE_BEAT) & e = 0 & !again)) &
      credit_allowed(back) & beat_allowed(remote_beat(kind, e, again)) &
      (kind != RESPONSE_FIRST_BEAT | again_allowed(e, again))
    ==>
    begin
      cycle(remote_beat(kind, e, again), back);
    end;
  endruleset;
endruleset;

-- Properties

invariant "one entry per line"
  forall e : EntryIndex do forall f : EntryIndex do
    e = f | !entry[e].valid | !entry[f].valid | entry[e].line != entry[f].line
  endforall endforall;

invariant "one active operation per line"
  forall s : SlotIndex do forall t : SlotIndex do
    s = t | isundefined(slot[s].state) | isundefined(slot[t].state) |
    slot[s].state != ACTIVE | slot[t].state != ACTIVE | slot[s].line != slot[t].line
  endforall endforall;

invariant "every waiting operation has its line's entry"
  forall s : SlotIndex do
    isundefined(slot[s].state) | slot[s].state = PARKED | entry_of(slot[s].line) < ENTRIES
  endforall;

invariant "a held snoop waits for a pending operation on its line"
  forall h : HoldIndex do
    !hold[h].valid | hold[h].ready |
    (!isundefined(slot[hold[h].last].state) & slot[hold[h].last].state != PARKED &
     slot[hold[h].last].line = hold[h].line)
  endforall;

invariant "a held snoop waits only while an operation pending at its arrival remains"
  forall h : HoldIndex do
    !hold[h].valid | hold[h].ready |
    exists s : SlotIndex do !isundefined(slot[s].state) & !isundefined(slot[s].ahead_of_snoop) endexists
  endforall;

invariant "one copy per line"
  forall c : CopyIndex do forall d : CopyIndex do
    c = d | copy[c].state = COPY_FREE | copy[d].state = COPY_FREE | copy[c].line != copy[d].line
  endforall endforall;

liveness "every request is answered"
  host_atomics = 0 & !host_snoop &
  forall l : Line do host_line[l] = LINE_FREE | host_line[l] = HELD endforall;

-- Scenarios that each run must reach

cover "two parked requests to one line"
  ENTRIES >= LINES |
  exists s : SlotIndex do exists t : SlotIndex do
    s != t & !isundefined(slot[s].state) & !isundefined(slot[t].state) &
    slot[s].state = PARKED & slot[t].state = PARKED & slot[s].line = slot[t].line
  endexists endexists;

cover "a compare-swap is retried while another operation waits on its line"
  exists i : 0..RESPONSE_BEATS-1 do
    i < response_buffer.count & response_buffer.response[i].again &
    entry[response_buffer.response[i].entry].head != entry[response_buffer.response[i].entry].tail
  endexists;

cover "a snoop is held"
  exists h : HoldIndex do hold[h].valid & !hold[h].ready endexists;

cover "a miss waits behind other work within the bound"
  ENTRIES = 1 |
  exists s : SlotIndex do !isundefined(slot[s].wait) & slot[s].wait >= 3 endexists;

cover "an RFO waits for a line copy"
  !HOST_RFO |
  (request_buffer.count > 0 & request_buffer.request[0].kind = OP_RFO & free_copy() = COPIES);

cover "a request overtakes a writeback to its line that is still arriving"
  !HOST_RFO |
  (writeback_buffer.beats > 0 & writeback_buffer.beats < LINE_BEATS &
   exists i : 0..REQUEST_BUFFER-1 do
     i < request_buffer.count & request_buffer.request[i].line = writeback_buffer.line
   endexists);
