-- SIZES
const
  ENTRIES: 4;           -- table entries, the last one takes forwards only
  LINES: 3;             -- all in one set
  WAYS: 2;
  HOST_REQUESTS: 5;     -- requests a run takes from the host link
  HOST_READS: false;    -- host lookups that never update
  FABRIC_REQUESTS: 0;   -- forwards a run takes from the fabric link
  ECC: false;           -- single-bit errors on macro reads
  STUCK: false;         -- way 0 reads with a single-bit error every time
  FAULT: 0;             -- 0 none, 1 one wait queue woken once, 2 waiters
                        -- commit, 3 ECC replay through the bypass, 4 buffer
                        -- count ignores lookups in flight

type
  entry_t: 0..ENTRIES-1;
  eptr_t: 0..ENTRIES;   -- ENTRIES is null
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  ver_t: 0..1;
  op_t: enum {RD, UP, FW, INSTALL};
  state_t: enum {FREE, PIPE, EDIT, WAITING, REPLY};
  result_t: enum {HIT, MISS, FULL, BUSY};
  queue_t: enum {Q_LINE, Q_VICTIM, Q_SET};

  way_word_t: record
    valid: boolean;
    line: line_t;
    ver: ver_t;
    busy: boolean;      -- reserved by an edit
    owner: entry_t;     -- that edit
  end;

  stage_t: record
    valid: boolean;
    entry: entry_t;
    waiter: boolean;    -- S2 verdict
    result: result_t;
    way: way_t;         -- way reserved by a miss, or held by the holder
    holder: entry_t;    -- edit to wait on
    victim: boolean;
    vline: line_t;
    ver: ver_t;         -- data returned by a hit
  end;

  fifo_t: record
    n: 0..ENTRIES;
    q: array [0..ENTRIES-1] of entry_t;
  end;

  entry_rec_t: record
    state: state_t;
    op: op_t;
    line: line_t;
    way: way_t;         -- reserved way of an edit
    victim: boolean;
    vline: line_t;
    committed: boolean;
    replayed: boolean;  -- ECC replay taken
    ahead: array [entry_t] of boolean;  -- older entries on the same line
  end;

  request_t: record
    valid: boolean;
    op: op_t;
    line: line_t;
  end;

var
  macro: array [way_t] of way_word_t;
  buffer: array [0..1] of record valid: boolean; way: way_t; word: way_word_t; end;
  entry: array [entry_t] of entry_rec_t;
  queue: array [entry_t] of array [queue_t] of fifo_t;
  replay: fifo_t;
  host_in: request_t;
  fab_in: request_t;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  s5: stage_t;
  s3_hold: boolean;     -- second cycle of a corrected lookup
  corrected: array [way_t] of way_word_t;
  ghost: array [line_t] of ver_t;
  drain: boolean;
  host_left: 0..HOST_REQUESTS;
  fabric_left: 0..FABRIC_REQUESTS;
  idle: boolean;        -- toggles once everything has drained

-- FUNCTIONS
function general(e: entry_t): boolean;
begin
  return e < ENTRIES - 1;
end;

procedure push(var f: fifo_t; e: entry_t);
begin
  assert f.n < ENTRIES "queue overflow";
  f.q[f.n] := e;
  f.n := f.n + 1;
end;

function pop(var f: fifo_t): entry_t;
var e: entry_t;
begin
  e := f.q[0];
  for i := 0 to ENTRIES - 2 do
    if i + 1 < f.n then f.q[i] := f.q[i + 1]; endif;
  endfor;
  undefine f.q[f.n - 1];
  f.n := f.n - 1;
  return e;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- Newest word of a way, through the write-back buffer.
function word_of(w: way_t): way_word_t;
var r: way_word_t;
begin
  r := macro[w];
  for b := 0 to 1 do
    if buffer[b].valid & buffer[b].way = w then r := buffer[b].word; endif;
  endfor;
  return r;
end;

function from_buffer(w: way_t): boolean;
begin
  return (buffer[0].valid & buffer[0].way = w) | (buffer[1].valid & buffer[1].way = w);
end;

function buffer_count(): 0..2;
var c: 0..2;
begin
  c := 0;
  for b := 0 to 1 do
    if buffer[b].valid then c := c + 1; endif;
  endfor;
  return c;
end;

-- The buffer is a queue: the oldest write drains first and the youngest
-- match wins the bypass.
procedure commit(w: way_t; word: way_word_t);
begin
  assert !buffer[1].valid "write-back buffer overflow";
  if buffer[0].valid then
    buffer[1].valid := true;
    buffer[1].way := w;
    buffer[1].word := word;
  else
    buffer[0].valid := true;
    buffer[0].way := w;
    buffer[0].word := word;
  endif;
end;

-- Wake the head of a queue. The woken entry takes over the rest of the
-- queue, so later waiters stay in arrival order behind it.
procedure wake(e: entry_t; k: queue_t);
var h: entry_t;
begin
  if queue[e][k].n > 0 then
    h := pop(queue[e][k]);
    while queue[e][k].n > 0 do
      push(queue[h][k], pop(queue[e][k]));
    endwhile;
    entry[h].state := PIPE;
    push(replay, h);
  endif;
end;

procedure release(e: entry_t);
begin
  wake(e, Q_LINE);
  if FAULT != 1 then
    wake(e, Q_VICTIM);
    wake(e, Q_SET);
  endif;
  for o: entry_t do
    entry[o].ahead[e] := false;
  endfor;
  undefine entry[e];
  entry[e].state := FREE;
  for o: entry_t do entry[e].ahead[o] := false; endfor;
end;

-- S2 match: the youngest older entry for the line, else the edit that
-- holds the line as its victim.
function holder_of(l: line_t; self: entry_t): eptr_t;
var h: eptr_t; youngest: boolean;
begin
  h := ENTRIES;
  for e: entry_t do
    if entry[self].ahead[e] then
      youngest := true;
      for o: entry_t do
        if o != e & entry[self].ahead[o] & !entry[e].ahead[o] then youngest := false; endif;
      endfor;
      if youngest then h := e; endif;
    endif;
  endfor;
  if h = ENTRIES then
    for e: entry_t do
      if e != self & entry[e].state != FREE & entry[e].victim then
        if entry[e].vline = l then h := e; endif;
      endif;
    endfor;
  endif;
  return h;
end;

-- The holder still has the way reserved, so it will wake its queues.
function still_holds(h: entry_t; w: way_t): boolean;
begin
  return (entry[h].state = EDIT | (entry[h].state = PIPE & entry[h].op = INSTALL)) &
         entry[h].way = w;
end;

function in_flight(): 0..4;
var c: 0..4;
begin
  c := 0;
  if s2.valid & FAULT != 4 then c := c + 1; endif;
  if s3.valid & FAULT != 4 then c := c + 1; endif;
  return c;
end;

-- INITIAL STATE
startstate
begin
  undefine macro;
  undefine buffer;
  undefine entry;
  undefine queue;
  undefine corrected;
  for w: way_t do
    macro[w].valid := false;
    macro[w].busy := false;
  endfor;
  buffer[0].valid := false;
  buffer[1].valid := false;
  for e: entry_t do
    entry[e].state := FREE;
    for o: entry_t do entry[e].ahead[o] := false; endfor;
    for k: queue_t do queue[e][k].n := 0; endfor;
  endfor;
  undefine replay;
  replay.n := 0;
  undefine host_in;
  host_in.valid := false;
  undefine fab_in;
  fab_in.valid := false;
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  s3_hold := false;
  for l: line_t do ghost[l] := 0; endfor;
  drain := false;
  idle := false;
  host_left := HOST_REQUESTS;
  fabric_left := FABRIC_REQUESTS;
end;

-- LINK INPUTS
ruleset l: line_t; op: op_t do
  rule "host request"
    !drain & !host_in.valid & host_left > 0 & (op = UP | (op = RD & HOST_READS))
  ==>
  begin
    host_left := host_left - 1;
    host_in.valid := true;
    host_in.op := op;
    host_in.line := l;
  end;
endruleset;

ruleset l: line_t do
  rule "fabric forward"
    !drain & !fab_in.valid & fabric_left > 0
  ==>
  begin
    fabric_left := fabric_left - 1;
    fab_in.valid := true;
    fab_in.op := FW;
    fab_in.line := l;
  end;
endruleset;

rule "stop new requests"
  !drain
==>
begin
  drain := true;
end;

-- ONE CORE_CLK CYCLE
-- credit: a reply may leave; done: the edit whose fetch ends; flip: a
-- transient single-bit error on a way read from the macro; pick: which
-- link S1 serves when both wait
ruleset credit: boolean; done: eptr_t; flip: 0..WAYS; pick: 0..1 do
  rule "cycle"
    (flip = 0 | (ECC & !STUCK)) &
    (pick = 0 | (host_in.valid & fab_in.valid)) &
    (done = ENTRIES | entry[done].state = EDIT) &
    (!credit | exists i: entry_t do entry[i].state = REPLY endexists)
  ==>
  var e: entry_t; h: eptr_t; w: way_t; word: way_word_t; hit: boolean;
      lookup: boolean; free_way: eptr_t; any_error: boolean; r: request_t;
      sent: boolean; found: boolean;
  begin
    -- S5 REPLIES: the builder takes one message when it has credit
    sent := false;
    for i: entry_t do
      if credit & !sent & entry[i].state = REPLY then
        release(i);
        sent := true;
      endif;
    endfor;

    -- FETCH ENDS: the install replays ahead of new requests
    if done != ENTRIES then
      if entry[done].state = EDIT then
        entry[done].op := INSTALL;
        entry[done].state := PIPE;
        push(replay, done);
      endif;
    endif;

    -- S5
    if s5.valid then
      e := s5.entry;
      if s5.waiter then
        -- a waiter's lookup result is dropped
      elsif entry[e].op = FW then
        entry[e].state := REPLY;
      elsif entry[e].op = INSTALL then
        entry[e].state := REPLY;
        entry[e].victim := false;
        undefine entry[e].vline;
      elsif s5.result = HIT then
        for o: entry_t do
          assert !entry[e].ahead[o] "request served ahead of an older one";
        endfor;
        entry[e].state := REPLY;
      elsif s5.result = MISS then
        for o: entry_t do
          assert !entry[e].ahead[o] "request served ahead of an older one";
        endfor;
        entry[e].state := EDIT;
        entry[e].way := s5.way;
        entry[e].victim := s5.victim;
        if s5.victim then entry[e].vline := s5.vline; endif;
      elsif !still_holds(s5.holder, s5.way) then
        -- the edit ended while the result was in flight
        entry[e].state := PIPE;
        push(replay, e);
      elsif s5.result = FULL then
        entry[e].state := WAITING;
        push(queue[s5.holder][Q_SET], e);
      else
        entry[e].state := WAITING;
        push(queue[s5.holder][Q_VICTIM], e);
      endif;
    endif;

    -- S4
    s5 := s4;

    -- S3
    lookup := false;
    if s3.valid & s3_hold then
      -- Second cycle of a corrected lookup. The bank takes no lookup, and
      -- the scrub uses the free SRAM cycle instead of the write-back buffer.
      s3_hold := false;
      lookup := true;
      for v: way_t do
        if !from_buffer(v) then macro[v] := corrected[v]; endif;
      endfor;
    elsif s3.valid then
      lookup := true;
      any_error := false;
      for v: way_t do
        corrected[v] := word_of(v);
        if !from_buffer(v) & (flip = v + 1 | (STUCK & v = 0)) then
          any_error := true;
        endif;
      endfor;
      if any_error then
        if FAULT = 3 then
          assert !entry[s3.entry].replayed "ECC replay taken twice";
          entry[s3.entry].replayed := true;
          for v: way_t do
            if !from_buffer(v) then commit(v, corrected[v]); endif;
          endfor;
          entry[s3.entry].state := PIPE;
          push(replay, s3.entry);
          clear_stage(s3);
          undefine corrected;
        else
          s3_hold := true;
        endif;
      endif;
    endif;
    if s3.valid & !s3_hold then
      e := s3.entry;
      hit := false;
      for v: way_t do
        if corrected[v].valid & corrected[v].line = entry[e].line then
          hit := true;
          w := v;
        endif;
      endfor;
      s3.result := HIT;
      if entry[e].op = INSTALL then
        word := corrected[entry[e].way];
        word.valid := true;
        word.line := entry[e].line;
        word.ver := ghost[entry[e].line];
        word.busy := false;
        undefine word.owner;
        commit(entry[e].way, word);
      elsif entry[e].op = FW then
        -- forwards never wait, also on a busy way
        if hit then
          word := corrected[w];
          ghost[entry[e].line] := 1 - ghost[entry[e].line];
          word.ver := ghost[entry[e].line];
          commit(w, word);
        else
          s3.result := MISS;
        endif;
      elsif hit & corrected[w].busy & corrected[w].owner != e then
        s3.result := BUSY;
        s3.holder := corrected[w].owner;
        s3.way := w;
      elsif hit then
        s3.ver := corrected[w].ver;
        if !s3.waiter then
          assert s3.ver = ghost[entry[e].line] "read returns stale data";
        endif;
        if entry[e].op = UP & (!s3.waiter | FAULT = 2) then
          assert !entry[e].committed "request commits twice";
          entry[e].committed := true;
          word := corrected[w];
          ghost[entry[e].line] := 1 - ghost[entry[e].line];
          word.ver := ghost[entry[e].line];
          commit(w, word);
        endif;
      else
        -- replacement skips busy ways and takes an invalid way first
        free_way := ENTRIES;
        for v: way_t do
          if free_way = ENTRIES & !corrected[v].busy & !corrected[v].valid then free_way := v; endif;
        endfor;
        for v: way_t do
          if free_way = ENTRIES & !corrected[v].busy then free_way := v; endif;
        endfor;
        if free_way = ENTRIES then
          s3.result := FULL;
          s3.holder := corrected[0].owner;
          s3.way := 0;
        else
          s3.result := MISS;
          if !s3.waiter then
            s3.way := free_way;
            s3.victim := corrected[free_way].valid;
            if s3.victim then s3.vline := corrected[free_way].line; endif;
            word := corrected[free_way];
            word.busy := true;
            word.owner := e;
            commit(free_way, word);
          endif;
        endif;
      endif;
      s4 := s3;
      clear_stage(s3);
      undefine corrected;
    else
      clear_stage(s4);
    endif;

    -- write-back buffer drains in a cycle with no SRAM access
    if !lookup & buffer[0].valid then
      macro[buffer[0].way] := buffer[0].word;
      buffer[0] := buffer[1];
      undefine buffer[1];
      buffer[1].valid := false;
    endif;

    -- S2 MATCH AND ALLOCATION, which sees this cycle's releases
    if s2.valid & !s3.valid then
      e := s2.entry;
      s2.waiter := false;
      if entry[e].op = RD | entry[e].op = UP then
        h := holder_of(entry[e].line, e);
        if h != ENTRIES & entry[e].ahead[h] then
          if entry[h].line = entry[e].line then
            push(queue[h][Q_LINE], e);
          else
            push(queue[h][Q_VICTIM], e);
          endif;
          s2.waiter := true;
          entry[e].state := WAITING;
        endif;
      endif;
      s3 := s2;
      clear_stage(s2);
    endif;

    -- S1 DISPATCH: replays first, one lookup a cycle, and only with room in
    -- the write-back buffer
    if !s2.valid & buffer_count() + in_flight() < 2 then
      if replay.n > 0 then
        e := pop(replay);
        s2.valid := true;
        s2.entry := e;
        s2.waiter := false;
      else
        found := false;
        for k := 0 to 1 do
          if !found & ((k = pick & host_in.valid) | (k != pick & fab_in.valid)) then
            if k = pick then r := host_in; else r := fab_in; endif;
            for i: entry_t do
              if !found & entry[i].state = FREE & (general(i) = (r.op != FW)) then
                found := true;
                e := i;
              endif;
            endfor;
            if found then
              if k = pick then host_in.valid := false; undefine host_in.op; undefine host_in.line;
              else fab_in.valid := false; undefine fab_in.op; undefine fab_in.line; endif;
              undefine entry[e];
              entry[e].state := PIPE;
              entry[e].op := r.op;
              entry[e].line := r.line;
              entry[e].victim := false;
              entry[e].committed := false;
              entry[e].replayed := false;
              for o: entry_t do
                entry[e].ahead[o] := o != e & r.op != FW & general(o) & entry[o].state != FREE &
                                     entry[o].op != FW & entry[o].line = r.line;
              endfor;
              s2.valid := true;
              s2.entry := e;
              s2.waiter := false;
            endif;
          endif;
        endfor;
      endif;
    endif;
  end;
endruleset;

-- OWNERSHIP AND DATA
function one_way_a_line(): boolean;
var a: way_word_t; b: way_word_t;
begin
  for v: way_t do
    for u: way_t do
      a := word_of(v);
      b := word_of(u);
      if v != u & a.valid & b.valid then
        if a.line = b.line then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function last_update_kept(): boolean;
var a: way_word_t;
begin
  for v: way_t do
    a := word_of(v);
    if a.valid then
      if a.ver != ghost[a.line] then return false; endif;
    endif;
  endfor;
  return true;
end;

function busy_ways_owned(): boolean;
var a: way_word_t;
begin
  for v: way_t do
    a := word_of(v);
    if a.busy then
      if entry[a.owner].state = FREE then return false; endif;
      if entry[a.owner].state = EDIT then
        if entry[a.owner].way != v then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "one way a line"
  one_way_a_line();

invariant "bank holds the last update"
  last_update_kept();

invariant "a busy way belongs to an open edit"
  busy_ways_owned();

invariant "one edit a line"
  forall e: entry_t do forall o: entry_t do
    (e != o & entry[e].state = EDIT & entry[o].state = EDIT) ->
    entry[e].line != entry[o].line
  end end;

-- DEADLOCK
function drained(): boolean;
begin
  for e: entry_t do
    if entry[e].state != FREE then return false; endif;
  endfor;
  return !host_in.valid & !fab_in.valid & !s2.valid & !s3.valid & !s4.valid & !s5.valid;
end;

-- Once requests stop, every open request must finish. With deadlock
-- detection on stuttering states, a stuck pipeline repeats its state, while
-- a drained one toggles this bit.
rule "drained"
  drain & drained()
==>
begin
  idle := !idle;
end;
