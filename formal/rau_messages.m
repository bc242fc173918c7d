-- Acton-RAU message model

const
  LINES : 2;
  WORDS : 2;
  VALUES : 2;
  TAGS : 2;
  ENTRIES : 2;
  SLOTS : 3;
  COPIES : 1;
  HOLDS : 1;
  RECALL_FREE : 0;
  DEPTH : 1;
  HOST_RFO : false;
  SNOOPS : true;
  EMULATION : true;
  REMOTE_WRITES : 1;
  RESETS : 1;
  RESPONSE_WAITS_FOR_CREDIT : false;

type
  Line : scalarset(LINES);
  Word : scalarset(WORDS);
  Tag : scalarset(TAGS);
  Value : 0..VALUES-1;
  EntryIndex : 0..ENTRIES-1;
  SlotIndex : 0..SLOTS-1;
  CopyIndex : 0..COPIES-1;
  HoldIndex : 0..HOLDS-1;
  Data : array [Word] of Value;
  Mask : array [Word] of boolean;

  -- each channel joins the top's buffer and the slice's buffer of one class
  Channel : enum {
    HOST_REQ, HOST_WB, HOST_SNP, SU_RSP,
    HOST_RSP, HOST_SNPRSP, UP_FIRST, UP_OTHER
  };

  Kind : enum {
    ATOMIC_REQ, RFO_REQ, WRITEBACK, SNOOP,
    ATOMIC_RSP, RFO_DATA, WB_DONE, RECALL, RSP_I, RSP_I_HELD,
    SU_ATOMIC, SU_CAS, SU_READ, SU_WRITE, SU_RESPONSE
  };

  Message : record
    kind : Kind;
    line : Line;
    word : Word;
    tag : Tag;
    native : boolean;
    entry : EntryIndex;
    value : Value;
    swap : Value;
    data : Data;
    mask : Mask;
  end;

  Queue : record
    count : 0..DEPTH;
    message : array [0..DEPTH-1] of Message;
  end;

  HostLineState : enum { LINE_FREE, RFO_SENT, HELD, WB_SENT };

  HostLine : record
    state : HostLineState;
    received : Data;
    current : Data;
    expect : Data;
  end;

  HostTag : record
    busy : boolean;
    line : Line;
    word : Word;
    expect : Value;
  end;

  OpKind : enum { OP_ATOMIC, OP_RFO, OP_WRITEBACK };
  OpState : enum { PARKED, WAITING, ACTIVE };
  Phase : enum { ISSUE, REMOTE, REPLY };

  Operation : record
    state : OpState;
    kind : OpKind;
    line : Line;
    word : Word;
    tag : Tag;
    native : boolean;
    first : boolean;
    phase : Phase;
    reading : boolean;
    value : Value;
    data : Data;
    mask : Mask;
    next : SlotIndex;
    copy : CopyIndex;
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
    data : Data;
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

var
  channel : array [Channel] of Queue;
  credit : array [Channel] of 0..DEPTH;

  host_line : array [Line] of HostLine;
  host_tag : array [Tag] of HostTag;
  snoop_busy : boolean;
  snoop_line : Line;

  slot : array [SlotIndex] of Operation;
  entry : array [EntryIndex] of TableEntry;
  parked : SlotQueue;
  copy : array [CopyIndex] of LineCopy;
  hold : array [HoldIndex] of HeldSnoop;

  memory : array [Line] of Data;
  remote_writes : 0..REMOTE_WRITES;
  resets : 0..RESETS;

  -- match order of the operations on each line, oldest first
  order : array [Line] of SlotQueue;

-- Channels

procedure send(c : Channel; m : Message);
begin
  assert credit[c] > 0 "message sent without a credit";
  credit[c] := credit[c] - 1;
  channel[c].message[channel[c].count] := m;
  channel[c].count := channel[c].count + 1;
end;

-- Free the head buffer and return its credit at once
procedure take(c : Channel);
begin
  for i : 0..DEPTH-1 do
    if i + 1 < channel[c].count then
      channel[c].message[i] := channel[c].message[i + 1];
    else
      undefine channel[c].message[i];
    endif;
  endfor;
  channel[c].count := channel[c].count - 1;
  credit[c] := credit[c] + 1;
end;

procedure clear_channels();
begin
  for c : Channel do
    undefine channel[c].message;
    channel[c].count := 0;
    credit[c] := DEPTH;
  endfor;
end;

-- Slot queues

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

-- Take effect at the remote side, in arrival order
procedure linearize(s : SlotIndex);
begin
  alias q : order[slot[s].line] do
    assert q.count > 0 & q.slot[0] = s "operations on a line complete out of arrival order";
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

-- Check that a match now would not park
function placeable(s : SlotIndex) : boolean;
begin
  return entry_of(slot[s].line) < ENTRIES | free_entry() < ENTRIES;
end;

-- Start the operation at the head of its entry
procedure activate(s : SlotIndex);
var changed : boolean;
begin
  alias op : slot[s] do
    op.state := ACTIVE;
    op.phase := ISSUE;
    switch op.kind
    case OP_ATOMIC:
      op.reading := !op.native;
    case OP_RFO:
    case OP_WRITEBACK:
      changed := false;
      for w : Word do
        op.mask[w] := op.data[w] != copy[op.copy].data[w];
        changed := changed | op.mask[w];
      endfor;
      if !changed then
        assert forall w : Word do host_line[op.line].received[w] = host_line[op.line].current[w] endforall
          "writeback skipped a changed word";
        linearize(s);
        op.phase := REPLY;
      endif;
    endswitch;
  endalias;
end;

-- Enter the table, behind the line's last operation on a hit
procedure place(s : SlotIndex; arriving : boolean);
var e : 0..ENTRIES;
begin
  alias op : slot[s] do
    push(order[op.line], s);
    e := entry_of(op.line);
    if e < ENTRIES then
      cover "an operation joins a line with a held snoop"
        !SNOOPS | exists h : HoldIndex do hold[h].valid & !hold[h].ready & hold[h].line = op.line endexists;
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
      activate(s);
    endif;
  endalias;
end;

-- Finish the head operation of an entry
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

procedure reset_unit();
begin
  clear_channels();
  undefine slot;
  for e : EntryIndex do
    entry[e].valid := false;
    undefine entry[e].line;
    undefine entry[e].head;
    undefine entry[e].tail;
  endfor;
  parked.count := 0;
  undefine parked.slot;
  for c : CopyIndex do
    copy[c].state := COPY_FREE;
    undefine copy[c].line;
    undefine copy[c].data;
    undefine copy[c].recalled;
  endfor;
  for h : HoldIndex do
    hold[h].valid := false;
    undefine hold[h].line;
    undefine hold[h].ready;
    undefine hold[h].last;
  endfor;
  for l : Line do
    order[l].count := 0;
    undefine order[l].slot;
  endfor;
end;

procedure reset_host();
begin
  for l : Line do
    host_line[l].state := LINE_FREE;
    undefine host_line[l].received;
    undefine host_line[l].current;
    undefine host_line[l].expect;
  endfor;
  for t : Tag do
    host_tag[t].busy := false;
    undefine host_tag[t].line;
    undefine host_tag[t].word;
    undefine host_tag[t].expect;
  endfor;
  snoop_busy := false;
  undefine snoop_line;
end;

startstate "idle link"
begin
  reset_unit();
  reset_host();
  for l : Line do
    for w : Word do
      memory[l][w] := 0;
    endfor;
  endfor;
  remote_writes := 0;
  resets := 0;
end;

-- Host

ruleset t : Tag; l : Line; w : Word; native : boolean do
  rule "host sends atomic"
    !host_tag[t].busy & credit[HOST_REQ] > 0 & (native | EMULATION)
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := ATOMIC_REQ;
    m.tag := t;
    m.line := l;
    m.word := w;
    m.native := native;
    send(HOST_REQ, m);
    host_tag[t].busy := true;
    host_tag[t].line := l;
    host_tag[t].word := w;
  end;
endruleset;

ruleset l : Line do
  rule "host sends RFO"
    HOST_RFO & host_line[l].state = LINE_FREE & credit[HOST_REQ] > 0
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := RFO_REQ;
    m.line := l;
    send(HOST_REQ, m);
    host_line[l].state := RFO_SENT;
  end;

  rule "host snoops"
    SNOOPS & !snoop_busy & credit[HOST_SNP] > 0
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := SNOOP;
    m.line := l;
    send(HOST_SNP, m);
    snoop_busy := true;
    snoop_line := l;
  end;
endruleset;

-- Decide the words that the host changed when the line is written back
ruleset l : Line; w : Word; change : 0..2 do
  rule "host writes line back"
    host_line[l].state = HELD & credit[HOST_WB] > 0
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := WRITEBACK;
    m.line := l;
    host_line[l].current := host_line[l].received;
    for v : Word do
      if change = 2 | (change = 1 & v = w) then
        host_line[l].current[v] := (host_line[l].received[v] + 1) % VALUES;
      endif;
    endfor;
    m.data := host_line[l].current;
    send(HOST_WB, m);
    host_line[l].state := WB_SENT;
  end;
endruleset;

rule "host takes response"
  channel[HOST_RSP].count > 0
==>
var m : Message;
begin
  m := channel[HOST_RSP].message[0];
  take(HOST_RSP);
  switch m.kind
  case ATOMIC_RSP:
    alias t : host_tag[m.tag] do
      assert t.busy "ATOMIC for a tag with no request";
      assert m.value = t.expect "atomic returned a value that differs from arrival order";
      t.busy := false;
      undefine t.line;
      undefine t.word;
      undefine t.expect;
    endalias;
  case RFO_DATA:
    alias h : host_line[m.line] do
      assert h.state = RFO_SENT "RFO_DATA for a line that the host holds or did not request";
      assert m.data = h.expect "RFO_DATA differs from the line that was read";
      h.state := HELD;
      h.received := m.data;
      undefine h.expect;
    endalias;
  case WB_DONE:
    alias h : host_line[m.line] do
      assert h.state = WB_SENT "WB_DONE for a line with no writeback";
      h.state := LINE_FREE;
      undefine h.received;
      undefine h.current;
    endalias;
  case RECALL:
    assert host_line[m.line].state = HELD | host_line[m.line].state = WB_SENT
      "RECALL of a line that the host does not hold";
  else
    error "unexpected host response";
  endswitch;
end;

rule "host takes snoop response"
  channel[HOST_SNPRSP].count > 0
==>
var m : Message;
begin
  m := channel[HOST_SNPRSP].message[0];
  take(HOST_SNPRSP);
  assert snoop_busy & snoop_line = m.line "snoop response with no snoop";
  snoop_busy := false;
  undefine snoop_line;
end;

-- Remote side

ruleset c : Channel do
  rule "remote executes request"
    (c = UP_FIRST | c = UP_OTHER) & channel[c].count > 0 & credit[SU_RSP] > 0
  ==>
  var m : Message;
      r : Message;
      s : SlotIndex;
      old : Value;
  begin
    m := channel[c].message[0];
    take(c);
    s := entry[m.entry].head;
    undefine r;
    r.kind := SU_RESPONSE;
    r.entry := m.entry;
    alias cell : memory[m.line] do
      switch m.kind
      case SU_ATOMIC:
        old := cell[m.word];
        cell[m.word] := (old + 1) % VALUES;
        linearize(s);
        host_tag[slot[s].tag].expect := old;
        r.value := old;
      case SU_CAS:
        old := cell[m.word];
        if old = m.value then
          cell[m.word] := m.swap;
          if !slot[s].reading then
            linearize(s);
            host_tag[slot[s].tag].expect := old;
          endif;
        endif;
        r.value := old;
      case SU_READ:
        linearize(s);
        host_line[m.line].expect := cell;
        r.data := cell;
      case SU_WRITE:
        alias h : host_line[m.line] do
          for w : Word do
            assert m.mask[w] = (h.received[w] != h.current[w]) "WRITE mask differs from the words the host changed";
            if m.mask[w] then
              assert m.data[w] = h.current[w] "WRITE carries a stale word";
              cell[w] := m.data[w];
            endif;
          endfor;
        endalias;
        linearize(s);
      else
        error "unexpected scale-up request";
      endswitch;
    endalias;
    send(SU_RSP, r);
  end;
endruleset;

ruleset l : Line; w : Word do
  rule "other node updates word"
    remote_writes < REMOTE_WRITES
  ==>
  begin
    memory[l][w] := (memory[l][w] + 1) % VALUES;
    remote_writes := remote_writes + 1;
  end;
endruleset;

-- Link reset drops every message and operation. The host drops the lines it
-- holds, because the unit's line copies are cleared with its other state.
rule "link reset"
  resets < RESETS
==>
begin
  reset_unit();
  reset_host();
  resets := resets + 1;
end;

-- Slice: messages into the table

-- Find the channel of the message that a remote response leads to
function follow_on(m : Message) : Channel;
begin
  alias op : slot[entry[m.entry].head] do
    if op.kind = OP_ATOMIC & !op.native & (op.reading | m.value != op.value) then
      return UP_OTHER;
    endif;
  endalias;
  return HOST_RSP;
end;

rule "slice takes remote response"
  channel[SU_RSP].count > 0 &
  (!RESPONSE_WAITS_FOR_CREDIT | credit[follow_on(channel[SU_RSP].message[0])] > 0)
==>
var m : Message;
    s : SlotIndex;
begin
  m := channel[SU_RSP].message[0];
  assert entry[m.entry].valid "remote response for a free entry";
  s := entry[m.entry].head;
  take(SU_RSP);
  alias op : slot[s] do
    assert op.phase = REMOTE "remote response for an entry that is not waiting";
    switch op.kind
    case OP_ATOMIC:
      if op.native then
        op.value := m.value;
        op.phase := REPLY;
      elsif op.reading then
        op.value := m.value;
        op.reading := false;
        op.phase := ISSUE;
      elsif m.value = op.value then
        op.phase := REPLY;
      else
        op.value := m.value;
        op.phase := ISSUE;
      endif;
    case OP_RFO:
      copy[op.copy].data := m.data;
      op.phase := REPLY;
    case OP_WRITEBACK:
      op.phase := REPLY;
    endswitch;
  endalias;
end;

function hold_free() : 0..HOLDS;
begin
  for h : HoldIndex do
    if !hold[h].valid then
      return h;
    endif;
  endfor;
  return HOLDS;
end;

rule "slice takes snoop"
  channel[HOST_SNP].count > 0 &
  (entry_of(channel[HOST_SNP].message[0].line) < ENTRIES ? hold_free() < HOLDS : credit[HOST_SNPRSP] > 0)
==>
var m : Message;
    r : Message;
    h : HoldIndex;
begin
  m := channel[HOST_SNP].message[0];
  take(HOST_SNP);
  if entry_of(m.line) < ENTRIES then
    h := hold_free();
    hold[h].valid := true;
    hold[h].line := m.line;
    hold[h].ready := false;
    hold[h].last := entry[entry_of(m.line)].tail;
    -- mark the operations that the snoop waits for
    for t : SlotIndex do
      if !isundefined(slot[t].state) & slot[t].state != PARKED & slot[t].line = m.line then
        slot[t].ahead_of_snoop := true;
      endif;
    endfor;
  else
    undefine r;
    r.kind := RSP_I;
    r.line := m.line;
    send(HOST_SNPRSP, r);
  endif;
end;

rule "slice takes writeback"
  channel[HOST_WB].count > 0 & free_slot() < SLOTS
==>
var m : Message;
    s : SlotIndex;
    c : 0..COPIES;
begin
  m := channel[HOST_WB].message[0];
  take(HOST_WB);
  c := copy_of(m.line);
  assert c < COPIES & copy[c].state = COPY_HELD "writeback of a line with no copy";
  s := free_slot();
  slot[s].kind := OP_WRITEBACK;
  slot[s].line := m.line;
  slot[s].data := m.data;
  slot[s].copy := c;
  if parked.count > 0 | !placeable(s) then
    slot[s].state := PARKED;
    push(parked, s);
  else
    place(s, true);
  endif;
end;

-- An RFO takes its line copy on arrival, parked or not. With no free copy it
-- stays in the request buffer, because a parked RFO waiting for a copy would
-- block the writeback that frees one.
rule "slice takes request"
  channel[HOST_REQ].count > 0 & free_slot() < SLOTS &
  (channel[HOST_REQ].message[0].kind != RFO_REQ | free_copy() < COPIES)
==>
var m : Message;
    s : SlotIndex;
begin
  m := channel[HOST_REQ].message[0];
  take(HOST_REQ);
  s := free_slot();
  alias op : slot[s] do
    op.line := m.line;
    if m.kind = ATOMIC_REQ then
      op.kind := OP_ATOMIC;
      op.word := m.word;
      op.tag := m.tag;
      op.native := m.native;
    else
      op.kind := OP_RFO;
      assert copy_of(m.line) = COPIES "RFO of a line that has a copy";
      op.copy := free_copy();
      copy[op.copy].state := COPY_RESERVED;
      copy[op.copy].line := m.line;
      copy[op.copy].recalled := false;
    endif;
  endalias;
  if parked.count > 0 | !placeable(s) then
    slot[s].state := PARKED;
    push(parked, s);
  else
    place(s, true);
  endif;
end;

rule "slice matches oldest parked request"
  parked.count > 0 & placeable(parked.slot[0])
==>
var s : SlotIndex;
begin
  s := parked.slot[0];
  pop(parked);
  place(s, false);
end;

-- Slice: messages out

ruleset e : EntryIndex do
  rule "slice issues scale-up request"
    entry[e].valid & slot[entry[e].head].phase = ISSUE &
    credit[slot[entry[e].head].first ? UP_FIRST : UP_OTHER] > 0
  ==>
  var m : Message;
  begin
    alias op : slot[entry[e].head] do
      undefine m;
      m.entry := e;
      m.line := op.line;
      switch op.kind
      case OP_ATOMIC:
        m.word := op.word;
        if op.native then
          m.kind := SU_ATOMIC;
        elsif op.reading then
          m.kind := SU_CAS;
          m.value := 0;
          m.swap := 0;
        else
          m.kind := SU_CAS;
          m.value := op.value;
          m.swap := (op.value + 1) % VALUES;
        endif;
      case OP_RFO:
        m.kind := SU_READ;
      case OP_WRITEBACK:
        m.kind := SU_WRITE;
        m.data := op.data;
        m.mask := op.mask;
      endswitch;
      send(op.first ? UP_FIRST : UP_OTHER, m);
      op.first := false;
      op.phase := REMOTE;
    endalias;
  end;

  rule "slice replies to host"
    entry[e].valid & slot[entry[e].head].phase = REPLY & credit[HOST_RSP] > 0
  ==>
  var m : Message;
  begin
    alias op : slot[entry[e].head] do
      undefine m;
      m.line := op.line;
      switch op.kind
      case OP_ATOMIC:
        m.kind := ATOMIC_RSP;
        m.tag := op.tag;
        m.value := op.value;
      case OP_RFO:
        m.kind := RFO_DATA;
        m.data := copy[op.copy].data;
        copy[op.copy].state := COPY_HELD;
      case OP_WRITEBACK:
        m.kind := WB_DONE;
        copy[op.copy].state := COPY_FREE;
        undefine copy[op.copy].line;
        undefine copy[op.copy].data;
        undefine copy[op.copy].recalled;
      endswitch;
      send(HOST_RSP, m);
    endalias;
    retire(e);
  end;
endruleset;

ruleset h : HoldIndex do
  rule "slice answers held snoop"
    hold[h].valid & hold[h].ready & credit[HOST_SNPRSP] > 0
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := RSP_I_HELD;
    m.line := hold[h].line;
    send(HOST_SNPRSP, m);
    hold[h].valid := false;
    undefine hold[h].line;
    undefine hold[h].ready;
    undefine hold[h].last;
  end;
endruleset;

ruleset c : CopyIndex do
  rule "slice recalls a line"
    copy[c].state = COPY_HELD & !copy[c].recalled &
    free_copies() <= RECALL_FREE & credit[HOST_RSP] > 0 &
    forall d : CopyIndex do d >= c | copy[d].state != COPY_HELD | copy[d].recalled endforall
  ==>
  var m : Message;
  begin
    undefine m;
    m.kind := RECALL;
    m.line := copy[c].line;
    send(HOST_RSP, m);
    copy[c].recalled := true;
  end;
endruleset;

-- Properties

invariant "credits and buffers add up"
  forall c : Channel do credit[c] + channel[c].count = DEPTH endforall;

invariant "at most one copy of a line"
  forall c : CopyIndex do forall d : CopyIndex do
    c = d | copy[c].state = COPY_FREE | copy[d].state = COPY_FREE | copy[c].line != copy[d].line
  endforall endforall;

invariant "a line that the host holds has no RFO in the unit"
  forall l : Line do
    host_line[l].state != HELD |
    forall s : SlotIndex do isundefined(slot[s].state) | slot[s].kind != OP_RFO | slot[s].line != l endforall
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

liveness "every request is answered"
  snoop_busy = false &
  forall t : Tag do !host_tag[t].busy endforall &
  forall l : Line do host_line[l].state = LINE_FREE | host_line[l].state = HELD endforall;

-- Scenarios that each run must reach

function compare_swap_lost(m : Message) : boolean;
begin
  alias op : slot[entry[m.entry].head] do
    return op.kind = OP_ATOMIC & !op.native & !op.reading & m.value != op.value;
  endalias;
end;

function write_skips_changed_word(m : Message) : boolean;
begin
  return m.kind = SU_WRITE &
         exists w : Word do !m.mask[w] & memory[m.line][w] != host_line[m.line].received[w] endexists;
end;

cover "two operations on one line"
  exists e : EntryIndex do entry[e].valid & entry[e].head != entry[e].tail endexists;

cover "a compare-swap loses and is retried"
  !(EMULATION & REMOTE_WRITES > 0) |
  (channel[SU_RSP].count > 0 & compare_swap_lost(channel[SU_RSP].message[0]));

cover "a remote response arrives while the other request class is full"
  !EMULATION | (channel[SU_RSP].count > 0 & credit[UP_OTHER] = 0);

cover "a snoop is held"
  !SNOOPS | exists h : HoldIndex do hold[h].valid & !hold[h].ready endexists;

cover "a writeback arrives while an RFO waits for a line copy"
  !HOST_RFO |
  (channel[HOST_REQ].count > 0 & channel[HOST_REQ].message[0].kind = RFO_REQ &
   free_copy() = COPIES & channel[HOST_WB].count > 0);

cover "an atomic runs on a line that the host holds"
  !HOST_RFO |
  exists s : SlotIndex do
    !isundefined(slot[s].state) & slot[s].kind = OP_ATOMIC & slot[s].state = ACTIVE &
    host_line[slot[s].line].state = HELD
  endexists;

cover "a RECALL crosses the writeback of its line"
  !HOST_RFO |
  (channel[HOST_RSP].count > 0 & channel[HOST_RSP].message[0].kind = RECALL &
   host_line[channel[HOST_RSP].message[0].line].state = WB_SENT);

cover "a writeback leaves a remotely changed word alone"
  !HOST_RFO |
  (channel[UP_OTHER].count > 0 & write_skips_changed_word(channel[UP_OTHER].message[0]));

cover "a link reset"
  RESETS = 0 | resets > 0;
