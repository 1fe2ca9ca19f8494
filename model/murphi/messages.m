-- SIZES
const
  NODES: 3;
  LINES: 1;
  SOCKETS_0: 0;         -- sockets at node 0
  SOCKETS_1: 2;
  SOCKETS_2: 1;
  GENERAL: 2;           -- general table entries per node
  LOCAL_CAP: 1;         -- general entries that local requests may hold
  FORWARDS: 1;          -- forward-only entries per node
  SLOTS: 2;             -- request channel slots
  REPLY_SLOTS: 1;       -- forward and response channel slots
  WAITS: 2;             -- waiters per line
  REMOTE_ONLY: false;   -- sockets ask only for remote lines
  HOSTQ: 2;             -- host request queue
  TXQ: 3;               -- block to socket queue
  FAULT: 0;             -- 0 none, 1 forwards wait behind local edits,
                        -- 2 purge of E returns no data, 3 write-back
                        -- buffer not snooped, 4 no local cap

type
  node_t: 0..NODES-1;
  ptr_t: 0..NODES;      -- NODES is the null pointer
  line_t: 0..LINES-1;
  sock_t: 0..1;
  val_t: 0..1;
  vc_t: 0..2;
  slot_t: 0..SLOTS-1;

  sock_state_t: enum {SI, SS, SE, SM, SW};
  node_state_t: enum {NI, NS, NE, NM};
  home_state_t: enum {UNCACHED, FRESH, GONE};
  host_op_t: enum {H_RD_SHARED, H_RD_OWN, H_UPGRADE, H_WB, H_EVICT};
  fab_op_t: enum {F_RD_SHARED, F_RD_OWN, F_UNLINK, F_INSERT, F_PURGE,
                  F_NEIGHBOUR, F_RECALL, F_HEAD, F_DATA, F_ACK, F_DONE};
  tx_op_t: enum {T_DATA, T_ACK, T_SNP};
  kind_t: enum {K_NONE, K_LOCAL, K_EVICT, K_HOME};
  phase_t: enum {P_SNOOP, P_HOME, P_INSERT, P_PURGE, P_UNLINK, P_NEIGHBOUR,
                 P_DONE, P_RECALL};

  msg_t: record
    op: fab_op_t;
    src: node_t;
    line: line_t;
    st: 0..3;           -- granted, reported or home state, or 3 no change
    ptr: ptr_t;
    has: boolean;
    val: val_t;
  end;

  out_t: record
    valid: boolean;
    dst: node_t;
    vc: vc_t;
    m: msg_t;
  end;

  bag_t: record
    n: 0..SLOTS;
    m: array [slot_t] of msg_t;
  end;

  host_req_t: record
    op: host_op_t;
    sock: sock_t;
    line: line_t;
    val: val_t;
  end;

  snoop_rsp_t: record
    sock: sock_t;
    line: line_t;
    has: boolean;
    val: val_t;
  end;

  tx_t: record
    op: tx_op_t;
    line: line_t;
    st: sock_state_t;
    val: val_t;
  end;

  socket_t: record
    st: array [line_t] of sock_state_t;
    val: array [line_t] of val_t;
    busy: boolean;      -- one request outstanding
    op: host_op_t;
    line: line_t;
  end;

  waiter_t: record
    kind: kind_t;
    op: host_op_t;
    fop: fab_op_t;
    sock: sock_t;
    req: node_t;
    val: val_t;         -- write-back data
  end;

  edit_t: record
    kind: kind_t;
    local: boolean;     -- holds a local share of the general entries
    op: host_op_t;      -- local request
    fop: fab_op_t;      -- fabric request at the home
    sock: sock_t;
    req: node_t;
    phase: phase_t;
    cur: ptr_t;
    acks: 0..2;
    gst: node_state_t;
    have: boolean;
    val: val_t;
    from_head: boolean; -- data came from a head in E or M
    out: array [0..1] of out_t;
  end;

  forward_t: record
    busy: boolean;
    op: fab_op_t;
    src: node_t;
    line: line_t;
    waiting: boolean;   -- snoops of the line still outstanding
    old: node_state_t;
    next: ptr_t;
    reply: out_t;
  end;

var
  net: array [node_t] of array [vc_t] of bag_t;
  host_q: array [node_t] of record n: 0..HOSTQ; q: array [0..HOSTQ-1] of host_req_t; end;
  snoop_q: array [node_t] of record n: 0..TXQ; q: array [0..TXQ-1] of snoop_rsp_t; end;
  tx_q: array [node_t] of array [sock_t] of record n: 0..TXQ; q: array [0..TXQ-1] of tx_t; end;
  sock: array [node_t] of array [sock_t] of socket_t;

  nst: array [node_t] of array [line_t] of node_state_t;
  fwd: array [node_t] of array [line_t] of ptr_t;
  bwd: array [node_t] of array [line_t] of ptr_t;
  ndata: array [node_t] of array [line_t] of val_t;
  sharer: array [node_t] of array [line_t] of array [sock_t] of boolean;
  owner: array [node_t] of array [line_t] of boolean;
  snoops: array [node_t] of array [line_t] of array [sock_t] of 0..2;

  hst: array [line_t] of home_state_t;
  head: array [line_t] of ptr_t;
  mem: array [line_t] of val_t;

  edit: array [node_t] of array [line_t] of edit_t;
  waiters: array [node_t] of array [line_t] of record n: 0..WAITS; q: array [0..WAITS-1] of waiter_t; end;
  fwds: array [node_t] of array [0..FORWARDS-1] of forward_t;
  general_used: array [node_t] of 0..GENERAL;
  local_used: array [node_t] of 0..GENERAL;

  latest: array [line_t] of val_t;
  drain: boolean;       -- sockets make no new requests

-- FUNCTIONS
function home_of(l: line_t): node_t;
begin
  return l;
end;

function sockets_at(n: node_t): 0..2;
begin
  if n = 0 then return SOCKETS_0;
  elsif n = 1 then return SOCKETS_1;
  else return SOCKETS_2;
  endif;
end;

function present(n: node_t; s: sock_t): boolean;
begin
  return s < sockets_at(n);
end;

function other(s: sock_t): sock_t;
begin
  return 1 - s;
end;

function local_cap(): 0..GENERAL;
begin
  if FAULT = 4 then return GENERAL; else return LOCAL_CAP; endif;
end;

function room(n: node_t; vc: vc_t): boolean;
begin
  if vc = 0 then return net[n][vc].n < SLOTS; else return net[n][vc].n < REPLY_SLOTS; endif;
end;

function node_ptr(p: ptr_t): node_t;
begin
  assert p != NODES "null pointer used";
  return p;
end;

procedure send(n: node_t; l: line_t; dst: node_t; vc: vc_t; m: msg_t);
begin
  if !edit[n][l].out[0].valid then
    edit[n][l].out[0].valid := true;
    edit[n][l].out[0].dst := dst;
    edit[n][l].out[0].vc := vc;
    edit[n][l].out[0].m := m;
  else
    assert !edit[n][l].out[1].valid "two messages already pending";
    edit[n][l].out[1].valid := true;
    edit[n][l].out[1].dst := dst;
    edit[n][l].out[1].vc := vc;
    edit[n][l].out[1].m := m;
  endif;
end;

function msg(op: fab_op_t; src: node_t; l: line_t): msg_t;
var m: msg_t;
begin
  undefine m;
  m.op := op;
  m.src := src;
  m.line := l;
  m.st := 0;
  m.ptr := NODES;
  m.has := false;
  return m;
end;

procedure to_socket(n: node_t; s: sock_t; op: tx_op_t; l: line_t; st: sock_state_t; v: val_t);
var t: tx_t;
begin
  assert tx_q[n][s].n < TXQ "socket queue overflow";
  undefine t;
  t.op := op;
  t.line := l;
  if op = T_DATA then
    t.st := st;
    t.val := v;
  elsif op = T_ACK then
    t.st := st;
  endif;
  tx_q[n][s].q[tx_q[n][s].n] := t;
  tx_q[n][s].n := tx_q[n][s].n + 1;
end;

-- The sharer bit clears when the snoop is sent, so that no later grant or
-- acknowledgement counts on a copy that is being invalidated.
procedure snoop(n: node_t; l: line_t; s: sock_t);
begin
  snoops[n][l][s] := snoops[n][l][s] + 1;
  sharer[n][l][s] := false;
  if !(present(n, 1 - s) & sharer[n][l][1 - s]) then
    owner[n][l] := false;
  endif;
  to_socket(n, s, T_SNP, l, SI, 0);
end;

-- Snoop every socket with a copy, except one.
procedure snoop_all(n: node_t; l: line_t; keep: 0..2);
begin
  for s: sock_t do
    if present(n, s) & s != keep & sharer[n][l][s] then
      snoop(n, l, s);
    endif;
  endfor;
end;

function snoops_out(n: node_t; l: line_t): boolean;
begin
  return snoops[n][l][0] != 0 | snoops[n][l][1] != 0;
end;

function other_copy(n: node_t; l: line_t; s: sock_t): boolean;
begin
  return present(n, other(s)) & sharer[n][l][other(s)];
end;

procedure grant(n: node_t; l: line_t; s: sock_t; st: sock_state_t; v: val_t);
begin
  to_socket(n, s, T_DATA, l, st, v);
  sharer[n][l][s] := true;
  if st = SE | st = SM then
    owner[n][l] := true;
  endif;
end;

procedure free_entry(n: node_t; local: boolean);
begin
  general_used[n] := general_used[n] - 1;
  if local then
    local_used[n] := local_used[n] - 1;
  endif;
end;

-- The edit's own messages are sent before its entry is released.
function edit_idle(n: node_t; l: line_t): boolean;
begin
  return !edit[n][l].out[0].valid & !edit[n][l].out[1].valid;
end;

function edit_busy(n: node_t; l: line_t): boolean;
begin
  return edit[n][l].kind != K_NONE | !edit_idle(n, l);
end;

-- LOCAL REQUEST AT A REMOTE LINE
procedure local_remote(n: node_t; l: line_t);
var s: sock_t; op: host_op_t; m: msg_t;
begin
  s := edit[n][l].sock;
  op := edit[n][l].op;
  if op = H_RD_SHARED then
    if nst[n][l] != NI then
      if (nst[n][l] = NE | nst[n][l] = NM) & !other_copy(n, l, s) then
        grant(n, l, s, SE, ndata[n][l]);
      else
        grant(n, l, s, SS, ndata[n][l]);
      endif;
      edit[n][l].kind := K_NONE;
    else
      m := msg(F_RD_SHARED, n, l);
      send(n, l, home_of(l), 0, m);
      edit[n][l].phase := P_HOME;
    endif;
  else
    if nst[n][l] = NE | nst[n][l] = NM then
      nst[n][l] := NM;
      if op = H_UPGRADE & sharer[n][l][s] then
        to_socket(n, s, T_ACK, l, SM, 0);
        owner[n][l] := true;
      else
        grant(n, l, s, SM, ndata[n][l]);
      endif;
      edit[n][l].kind := K_NONE;
    else
      m := msg(F_RD_OWN, n, l);
      send(n, l, home_of(l), 0, m);
      edit[n][l].phase := P_HOME;
    endif;
  endif;
end;

-- LOCAL REQUEST AT A HOME LINE
procedure local_home(n: node_t; l: line_t);
var s: sock_t; op: host_op_t; m: msg_t;
begin
  s := edit[n][l].sock;
  op := edit[n][l].op;
  if op = H_RD_SHARED then
    if hst[l] = GONE then
      m := msg(F_RECALL, n, l);
      send(n, l, node_ptr(head[l]), 1, m);
      edit[n][l].phase := P_RECALL;
    else
      if hst[l] = UNCACHED & !other_copy(n, l, s) then
        grant(n, l, s, SE, mem[l]);
      else
        grant(n, l, s, SS, mem[l]);
      endif;
      edit[n][l].kind := K_NONE;
    endif;
  else
    if hst[l] = UNCACHED then
      if op = H_UPGRADE & sharer[n][l][s] then
        to_socket(n, s, T_ACK, l, SM, 0);
        owner[n][l] := true;
      else
        grant(n, l, s, SM, mem[l]);
      endif;
      edit[n][l].kind := K_NONE;
    else
      edit[n][l].cur := head[l];
      m := msg(F_PURGE, n, l);
      send(n, l, node_ptr(head[l]), 1, m);
      edit[n][l].phase := P_PURGE;
    endif;
  endif;
end;

-- FABRIC REQUEST AT THE HOME
procedure home_request(n: node_t; l: line_t);
var m: msg_t;
begin
  m := msg(F_DATA, n, l);
  if edit[n][l].fop = F_UNLINK then
    m.op := F_ACK;
  elsif hst[l] = GONE then
    m.op := F_HEAD;
    m.ptr := head[l];
    m.st := 2;
  else
    m.has := true;
    m.val := mem[l];
    if hst[l] = FRESH then
      m.ptr := head[l];
    endif;
    if edit[n][l].fop = F_RD_OWN then
      m.st := 3;
    elsif hst[l] = UNCACHED & !sharer[n][l][0] & !sharer[n][l][1] then
      m.st := 2;
    else
      m.st := 1;
    endif;
  endif;
  send(n, l, edit[n][l].req, 2, m);
  edit[n][l].phase := P_DONE;
end;

-- Start or resume an edit once its snoops are answered.
procedure advance(n: node_t; l: line_t);
var s: sock_t;
begin
  alias e: edit[n][l] do
  if e.kind = K_LOCAL then
    s := e.sock;
  endif;
  if snoops_out(n, l) & (e.kind != K_LOCAL | (e.op != H_WB & e.op != H_EVICT)) then
    e.phase := P_SNOOP;
  elsif e.kind = K_LOCAL then
    if e.op = H_WB then
      if sharer[n][l][s] & e.have then
        if home_of(l) = n then
          mem[l] := e.val;
        else
          assert nst[n][l] = NE | nst[n][l] = NM "write-back to a line the node does not own";
          ndata[n][l] := e.val;
          nst[n][l] := NM;
        endif;
        sharer[n][l][s] := false;
        owner[n][l] := false;
      endif;
      to_socket(n, s, T_ACK, l, SI, 0);
      e.kind := K_NONE;
    elsif e.op = H_EVICT then
      if sharer[n][l][s] then
        sharer[n][l][s] := false;
        if !other_copy(n, l, s) then
          owner[n][l] := false;
        endif;
      endif;
      to_socket(n, s, T_ACK, l, SI, 0);
      e.kind := K_NONE;
    elsif e.op = H_RD_SHARED & owner[n][l] & other_copy(n, l, s) then
      snoop(n, l, other(s));
      e.phase := P_SNOOP;
    elsif e.op != H_RD_SHARED & other_copy(n, l, s) then
      snoop(n, l, other(s));
      e.phase := P_SNOOP;
    elsif home_of(l) = n then
      local_home(n, l);
    else
      local_remote(n, l);
    endif;
  elsif e.kind = K_EVICT then
    if sharer[n][l][0] | sharer[n][l][1] then
      snoop_all(n, l, 2);
      e.phase := P_SNOOP;
    else
      send(n, l, home_of(l), 0, msg(F_UNLINK, n, l));
      e.phase := P_UNLINK;
    endif;
  elsif e.kind = K_HOME then
    if e.fop = F_RD_OWN & (sharer[n][l][0] | sharer[n][l][1]) then
      snoop_all(n, l, 2);
      e.phase := P_SNOOP;
    elsif e.fop = F_RD_SHARED & owner[n][l] then
      snoop_all(n, l, 2);
      e.phase := P_SNOOP;
    else
      home_request(n, l);
    endif;
  endif;
  endalias;
end;

procedure start(n: node_t; l: line_t; w: waiter_t);
begin
  undefine edit[n][l];
  edit[n][l].kind := w.kind;
  edit[n][l].local := w.kind != K_HOME;
  edit[n][l].out[0].valid := false;
  edit[n][l].out[1].valid := false;
  edit[n][l].phase := P_HOME;
  edit[n][l].have := false;
  edit[n][l].from_head := false;
  edit[n][l].acks := 0;
  if w.kind = K_LOCAL then
    edit[n][l].op := w.op;
    edit[n][l].sock := w.sock;
    if w.op = H_WB then
      edit[n][l].have := true;
      edit[n][l].val := w.val;
    endif;
  elsif w.kind = K_HOME then
    edit[n][l].fop := w.fop;
    edit[n][l].req := w.req;
  endif;
  advance(n, l);
end;

-- The entry stays until its last message has gone, then the first waiter
-- starts.
procedure finish(n: node_t; l: line_t);
var local: boolean; w: waiter_t;
begin
  local := edit[n][l].local;
  if edit_idle(n, l) then
    undefine edit[n][l];
    edit[n][l].kind := K_NONE;
    edit[n][l].out[0].valid := false;
    edit[n][l].out[1].valid := false;
    free_entry(n, local);
    if waiters[n][l].n > 0 then
      w := waiters[n][l].q[0];
      for i := 0 to WAITS - 2 do
        waiters[n][l].q[i] := waiters[n][l].q[i + 1];
      endfor;
      undefine waiters[n][l].q[WAITS - 1];
      waiters[n][l].n := waiters[n][l].n - 1;
      start(n, l, w);
      if edit[n][l].kind = K_NONE then finish(n, l); endif;
    endif;
  endif;
end;

-- Requester side: the list work is over.
procedure read_done(n: node_t; l: line_t);
var m: msg_t; s: sock_t;
begin
  alias e: edit[n][l] do
  s := e.sock;
  assert e.have "read miss ends without data";
  nst[n][l] := e.gst;
  ndata[n][l] := e.val;
  fwd[n][l] := e.cur;
  bwd[n][l] := NODES;
  if e.gst = NE then
    grant(n, l, s, SE, e.val);
  else
    grant(n, l, s, SS, e.val);
  endif;
  m := msg(F_DONE, n, l);
  m.ptr := n;
  if e.gst = NE then m.st := 2; else m.st := 1; endif;
  if e.from_head then
    m.has := true;
    m.val := e.val;
  endif;
  send(n, l, home_of(l), 2, m);
  e.kind := K_NONE;
  endalias;
end;

procedure own_done(n: node_t; l: line_t);
var m: msg_t; s: sock_t;
begin
  alias e: edit[n][l] do
  s := e.sock;
  if home_of(l) = n then
    if e.have then mem[l] := e.val; endif;
    hst[l] := UNCACHED;
    head[l] := NODES;
    if e.op = H_UPGRADE & sharer[n][l][s] then
      to_socket(n, s, T_ACK, l, SM, 0);
      owner[n][l] := true;
    else
      grant(n, l, s, SM, mem[l]);
    endif;
    e.kind := K_NONE;
  else
    if !e.have then
      assert nst[n][l] = NS "ownership ends without data";
      e.val := ndata[n][l];
    endif;
    nst[n][l] := NM;
    ndata[n][l] := e.val;
    fwd[n][l] := NODES;
    bwd[n][l] := NODES;
    if e.op = H_UPGRADE & sharer[n][l][s] then
      to_socket(n, s, T_ACK, l, SM, 0);
      owner[n][l] := true;
    else
      grant(n, l, s, SM, e.val);
    endif;
    m := msg(F_DONE, n, l);
    m.ptr := n;
    m.st := 2;
    send(n, l, home_of(l), 2, m);
    e.kind := K_NONE;
  endif;
  endalias;
end;

-- Next purge target, skipping this node.
procedure purge_next(n: node_t; l: line_t);
begin
  alias e: edit[n][l] do
  if e.cur = n then
    e.cur := fwd[n][l];
  endif;
  if e.cur = NODES then
    own_done(n, l);
  else
    send(n, l, e.cur, 1, msg(F_PURGE, n, l));
    e.phase := P_PURGE;
  endif;
  endalias;
end;

procedure unlink_done(n: node_t; l: line_t);
var m: msg_t;
begin
  m := msg(F_DONE, n, l);
  m.st := 3;
  if edit[n][l].gst != NI then
    if bwd[n][l] = NODES then
      m.ptr := fwd[n][l];
      if fwd[n][l] = NODES then m.st := 0; else m.st := 1; endif;
    endif;
    if nst[n][l] = NM then
      m.has := true;
      m.val := ndata[n][l];
    endif;
    nst[n][l] := NI;
    fwd[n][l] := NODES;
    bwd[n][l] := NODES;
    undefine ndata[n][l];
  endif;
  send(n, l, home_of(l), 2, m);
  edit[n][l].kind := K_NONE;
end;

-- RESPONSES
procedure response(n: node_t; m: msg_t);
var l: line_t; nm: msg_t;
begin
  l := m.line;
  alias e: edit[n][l] do
  if e.kind = K_NONE then
    error "response with no open edit";
  elsif m.op = F_DONE then
    if e.kind != K_HOME | e.phase != P_DONE | m.src != e.req then
      error "unexpected F_DONE";
    endif;
    if m.st != 3 then
      if m.st = 0 then hst[l] := UNCACHED;
      elsif m.st = 1 then hst[l] := FRESH;
      else hst[l] := GONE;
      endif;
      head[l] := m.ptr;
    endif;
    if m.has then mem[l] := m.val; endif;
    e.kind := K_NONE;
  elsif e.phase = P_HOME & (m.op = F_DATA | m.op = F_HEAD) & e.kind = K_LOCAL then
    if m.op = F_DATA then
      e.have := true;
      e.val := m.val;
    endif;
    e.cur := m.ptr;
    if e.op = H_RD_SHARED then
      if m.op = F_DATA & m.st = 2 then e.gst := NE; else e.gst := NS; endif;
      if e.cur = NODES then
        read_done(n, l);
      else
        send(n, l, e.cur, 1, msg(F_INSERT, n, l));
        e.phase := P_INSERT;
      endif;
    else
      purge_next(n, l);
    endif;
  elsif e.phase = P_INSERT & (m.op = F_DATA | m.op = F_ACK) then
    if m.op = F_DATA then
      e.have := true;
      e.val := m.val;
      e.from_head := true;
    endif;
    read_done(n, l);
  elsif e.phase = P_PURGE & m.op = F_ACK then
    if m.has then
      e.have := true;
      e.val := m.val;
    endif;
    if m.ptr = NODES then
      e.cur := NODES;
      if home_of(l) = n then own_done(n, l); else purge_next(n, l); endif;
    else
      e.cur := m.ptr;
      if home_of(l) = n then
        send(n, l, e.cur, 1, msg(F_PURGE, n, l));
      else
        purge_next(n, l);
      endif;
    endif;
  elsif e.phase = P_RECALL & m.op = F_DATA then
    mem[l] := m.val;
    hst[l] := FRESH;
    grant(n, l, e.sock, SS, m.val);
    e.kind := K_NONE;
  elsif e.phase = P_UNLINK & m.op = F_ACK & e.kind = K_EVICT then
    if nst[n][l] = NI then
      e.gst := NI;
      unlink_done(n, l);
    else
      e.gst := nst[n][l];
      if bwd[n][l] != NODES then
        nm := msg(F_NEIGHBOUR, n, l);
        nm.st := 1;
        nm.ptr := fwd[n][l];
        send(n, l, bwd[n][l], 1, nm);
        e.acks := e.acks + 1;
      endif;
      if fwd[n][l] != NODES then
        nm := msg(F_NEIGHBOUR, n, l);
        nm.st := 0;
        nm.ptr := bwd[n][l];
        send(n, l, fwd[n][l], 1, nm);
        e.acks := e.acks + 1;
      endif;
      if e.acks = 0 then
        unlink_done(n, l);
      else
        e.phase := P_NEIGHBOUR;
      endif;
    endif;
  elsif e.phase = P_NEIGHBOUR & m.op = F_ACK then
    e.acks := e.acks - 1;
    if e.acks = 0 then
      unlink_done(n, l);
    endif;
  else
    error "unexpected response";
  endif;
  if e.kind = K_NONE then
    finish(n, l);
  endif;
  endalias;
end;

procedure bag_remove(n: node_t; vc: vc_t; i: slot_t);
begin
  alias b: net[n][vc] do
  if i < b.n - 1 then
    b.m[i] := b.m[b.n - 1];
  endif;
  undefine b.m[b.n - 1];
  b.n := b.n - 1;
  endalias;
end;

-- FORWARDS
procedure forward_reply(n: node_t; f: 0..FORWARDS-1);
var m: msg_t; l: line_t;
begin
  alias w: fwds[n][f] do
  l := w.line;
  m := msg(F_ACK, n, l);
  if w.op = F_INSERT then
    if w.old = NE | w.old = NM then
      m.op := F_DATA;
      m.st := 1;
      m.has := true;
      m.val := ndata[n][l];
    endif;
  elsif w.op = F_RECALL then
    m.op := F_DATA;
    m.st := 1;
    m.has := true;
    m.val := ndata[n][l];
  elsif w.op = F_PURGE then
    m.ptr := w.next;
    if w.old = NM | (w.old = NE & FAULT != 2) then
      m.has := true;
      m.val := ndata[n][l];
    endif;
    if w.old = NS then m.st := 1; elsif w.old = NE then m.st := 2; else m.st := 3; endif;
    undefine ndata[n][l];
  endif;
  w.waiting := false;
  w.reply.valid := true;
  w.reply.dst := w.src;
  w.reply.vc := 2;
  w.reply.m := m;
  endalias;
end;

-- INITIAL STATE
startstate
begin
  undefine net;
  undefine host_q;
  undefine snoop_q;
  undefine tx_q;
  undefine sock;
  undefine edit;
  undefine waiters;
  undefine fwds;
  undefine ndata;
  for n: node_t do
    for vc: vc_t do net[n][vc].n := 0; endfor;
    host_q[n].n := 0;
    snoop_q[n].n := 0;
    general_used[n] := 0;
    local_used[n] := 0;
    for s: sock_t do
      tx_q[n][s].n := 0;
      sock[n][s].busy := false;
      for l: line_t do
        sock[n][s].st[l] := SI;
      endfor;
    endfor;
    for f := 0 to FORWARDS - 1 do
      fwds[n][f].busy := false;
    endfor;
    for l: line_t do
      nst[n][l] := NI;
      fwd[n][l] := NODES;
      bwd[n][l] := NODES;
      owner[n][l] := false;
      edit[n][l].kind := K_NONE;
      edit[n][l].out[0].valid := false;
      edit[n][l].out[1].valid := false;
      waiters[n][l].n := 0;
      for s: sock_t do
        sharer[n][l][s] := false;
        snoops[n][l][s] := 0;
      endfor;
    endfor;
  endfor;
  for l: line_t do
    hst[l] := UNCACHED;
    head[l] := NODES;
    mem[l] := 0;
    latest[l] := 0;
  endfor;
  drain := false;
end;

-- SOCKETS
ruleset n: node_t; s: sock_t; l: line_t; op: host_op_t do
  rule "socket request"
    !drain & present(n, s) & !sock[n][s].busy & host_q[n].n < HOSTQ &
    (!REMOTE_ONLY | home_of(l) != n) &
    ((op = H_RD_SHARED & sock[n][s].st[l] = SI) |
     (op = H_RD_OWN & sock[n][s].st[l] = SI) |
     (op = H_UPGRADE & sock[n][s].st[l] = SS) |
     (op = H_WB & sock[n][s].st[l] = SM) |
     (op = H_EVICT & (sock[n][s].st[l] = SS | sock[n][s].st[l] = SE)))
  ==>
  var r: host_req_t;
  begin
    undefine r;
    r.op := op;
    r.sock := s;
    r.line := l;
    if op = H_WB then
      r.val := sock[n][s].val[l];
      sock[n][s].st[l] := SW;
    elsif op = H_EVICT then
      sock[n][s].st[l] := SI;
      undefine sock[n][s].val[l];
    endif;
    sock[n][s].busy := true;
    sock[n][s].op := op;
    sock[n][s].line := l;
    host_q[n].q[host_q[n].n] := r;
    host_q[n].n := host_q[n].n + 1;
  end;
endruleset;

ruleset n: node_t; s: sock_t; l: line_t do
  rule "socket writes"
    !drain & present(n, s) & sock[n][s].st[l] = SE
  ==>
  begin
    assert sock[n][s].val[l] = latest[l] "owner holds stale data";
    latest[l] := 1 - latest[l];
    sock[n][s].val[l] := latest[l];
    sock[n][s].st[l] := SM;
  end;

  rule "socket drops a clean line"
    !drain & present(n, s) & (sock[n][s].st[l] = SS | sock[n][s].st[l] = SE) &
    !(sock[n][s].busy & sock[n][s].line = l)
  ==>
  begin
    sock[n][s].st[l] := SI;
    undefine sock[n][s].val[l];
  end;
endruleset;

ruleset n: node_t; s: sock_t do
  rule "socket receives"
    present(n, s) & tx_q[n][s].n > 0 & snoop_q[n].n < TXQ
  ==>
  var t: tx_t; r: snoop_rsp_t; l: line_t;
  begin
    t := tx_q[n][s].q[0];
    for i := 0 to TXQ - 2 do
      tx_q[n][s].q[i] := tx_q[n][s].q[i + 1];
    endfor;
    undefine tx_q[n][s].q[TXQ - 1];
    tx_q[n][s].n := tx_q[n][s].n - 1;
    l := t.line;
    alias k: sock[n][s] do
    if t.op = T_SNP then
      undefine r;
      r.sock := s;
      r.line := l;
      r.has := false;
      if k.st[l] = SM | (k.st[l] = SW & FAULT != 3) then
        r.has := true;
        r.val := k.val[l];
      endif;
      if k.st[l] != SW then
        k.st[l] := SI;
        undefine k.val[l];
      endif;
      snoop_q[n].q[snoop_q[n].n] := r;
      snoop_q[n].n := snoop_q[n].n + 1;
    elsif t.op = T_DATA then
      if !(k.busy & k.line = l & k.op != H_WB & k.op != H_EVICT) then
        error "socket gets data it did not ask for";
      endif;
      assert t.val = latest[l] "socket reads stale data";
      k.st[l] := t.st;
      k.val[l] := t.val;
      if t.st = SM then
        latest[l] := 1 - latest[l];
        k.val[l] := latest[l];
      endif;
      k.busy := false;
      undefine k.op;
      undefine k.line;
    else
      if !(k.busy & k.line = l) | k.op = H_RD_SHARED | k.op = H_RD_OWN then
        error "socket gets an acknowledgement it did not ask for";
      endif;
      if k.op = H_UPGRADE then
        if k.st[l] != SS then
          error "upgrade acknowledged without a copy";
        endif;
        k.st[l] := SM;
        latest[l] := 1 - latest[l];
        k.val[l] := latest[l];
      elsif k.op = H_WB then
        k.st[l] := SI;
        undefine k.val[l];
      endif;
      k.busy := false;
      undefine k.op;
      undefine k.line;
    endif;
    endalias;
  end;
endruleset;

-- NODE: HOST REQUESTS
ruleset n: node_t do
  rule "admit host request"
    host_q[n].n > 0 & general_used[n] < GENERAL & local_used[n] < local_cap()
  ==>
  var r: host_req_t; w: waiter_t; l: line_t;
  begin
    r := host_q[n].q[0];
    for i := 0 to HOSTQ - 2 do
      host_q[n].q[i] := host_q[n].q[i + 1];
    endfor;
    undefine host_q[n].q[HOSTQ - 1];
    host_q[n].n := host_q[n].n - 1;
    l := r.line;
    general_used[n] := general_used[n] + 1;
    local_used[n] := local_used[n] + 1;
    undefine w;
    w.kind := K_LOCAL;
    w.op := r.op;
    w.sock := r.sock;
    if r.op = H_WB then w.val := r.val; endif;
    if edit_busy(n, l) | waiters[n][l].n > 0 then
      assert waiters[n][l].n < WAITS "waiter queue overflow";
      waiters[n][l].q[waiters[n][l].n] := w;
      waiters[n][l].n := waiters[n][l].n + 1;
    else
      start(n, l, w);
      if edit[n][l].kind = K_NONE then finish(n, l); endif;
    endif;
  end;

  rule "snoop response"
    snoop_q[n].n > 0
  ==>
  var r: snoop_rsp_t; l: line_t; s: sock_t;
  begin
    r := snoop_q[n].q[0];
    for i := 0 to TXQ - 2 do
      snoop_q[n].q[i] := snoop_q[n].q[i + 1];
    endfor;
    undefine snoop_q[n].q[TXQ - 1];
    snoop_q[n].n := snoop_q[n].n - 1;
    l := r.line;
    s := r.sock;
    assert snoops[n][l][s] > 0 "snoop response without a snoop";
    snoops[n][l][s] := snoops[n][l][s] - 1;
    if r.has then
      if home_of(l) = n then
        mem[l] := r.val;
      else
        ndata[n][l] := r.val;
        if nst[n][l] = NE then nst[n][l] := NM; endif;
      endif;
    endif;
    alias e: edit[n][l] do
    if e.kind != K_NONE & e.phase = P_SNOOP & !snoops_out(n, l) then
      e.phase := P_HOME;
      advance(n, l);
      if e.kind = K_NONE then finish(n, l); endif;
    endif;
    endalias;
    for f := 0 to FORWARDS - 1 do
      if fwds[n][f].busy & fwds[n][f].waiting & fwds[n][f].line = l & !snoops_out(n, l) then
        forward_reply(n, f);
      endif;
    endfor;
  end;

endruleset;

-- A miss elsewhere in the set picks this line as its victim.
ruleset n: node_t; l: line_t do
  rule "evict a line"
    !drain & general_used[n] < GENERAL & local_used[n] < local_cap() &
    home_of(l) != n & nst[n][l] != NI & !edit_busy(n, l) & waiters[n][l].n = 0
  ==>
  var w: waiter_t;
  begin
    general_used[n] := general_used[n] + 1;
    local_used[n] := local_used[n] + 1;
    undefine w;
    w.kind := K_EVICT;
    start(n, l, w);
  end;
endruleset;

-- NODE: FABRIC INPUT
ruleset n: node_t; i: slot_t do
  rule "fabric request"
    i < net[n][0].n & general_used[n] < GENERAL
  ==>
  var m: msg_t; w: waiter_t; l: line_t;
  begin
    m := net[n][0].m[i];
    bag_remove(n, 0, i);
    l := m.line;
    assert home_of(l) = n "request away from the home";
    general_used[n] := general_used[n] + 1;
    undefine w;
    w.kind := K_HOME;
    w.fop := m.op;
    w.req := m.src;
    if edit_busy(n, l) | waiters[n][l].n > 0 then
      assert waiters[n][l].n < WAITS "waiter queue overflow";
      waiters[n][l].q[waiters[n][l].n] := w;
      waiters[n][l].n := waiters[n][l].n + 1;
    else
      start(n, l, w);
    endif;
  end;

  rule "fabric response"
    i < net[n][2].n
  ==>
  var m: msg_t;
  begin
    m := net[n][2].m[i];
    bag_remove(n, 2, i);
    response(n, m);
  end;
endruleset;

ruleset n: node_t; i: slot_t; f: 0..FORWARDS-1 do
  rule "fabric forward"
    i < net[n][1].n & !fwds[n][f].busy &
    (FAULT != 1 | edit[n][net[n][1].m[i].line].kind != K_EVICT)
  ==>
  var m: msg_t; l: line_t;
  begin
    m := net[n][1].m[i];
    bag_remove(n, 1, i);
    l := m.line;
    alias w: fwds[n][f] do
    undefine w;
    w.busy := true;
    w.op := m.op;
    w.src := m.src;
    w.line := l;
    w.reply.valid := false;
    w.old := nst[n][l];
    if nst[n][l] = NI then
      error "forward to a node that is not a member";
    endif;
    if m.op = F_INSERT then
      bwd[n][l] := m.src;
      if nst[n][l] = NE | nst[n][l] = NM then
        snoop_all(n, l, 2);
        nst[n][l] := NS;
      endif;
    elsif m.op = F_PURGE then
      w.next := fwd[n][l];
      snoop_all(n, l, 2);
      nst[n][l] := NI;
      fwd[n][l] := NODES;
      bwd[n][l] := NODES;
    elsif m.op = F_NEIGHBOUR then
      if m.st = 1 then fwd[n][l] := m.ptr; else bwd[n][l] := m.ptr; endif;
    elsif m.op = F_RECALL then
      if !(nst[n][l] = NE | nst[n][l] = NM) then
        error "recall of a line not owned";
      endif;
      snoop_all(n, l, 2);
      nst[n][l] := NS;
    else
      error "unexpected forward";
    endif;
    if snoops_out(n, l) then
      w.waiting := true;
    else
      forward_reply(n, f);
    endif;
    endalias;
  end;
endruleset;

-- NODE: OUTPUT
ruleset n: node_t; l: line_t; k: 0..1 do
  rule "edit sends"
    edit[n][l].out[k].valid & room(edit[n][l].out[k].dst, edit[n][l].out[k].vc)
  ==>
  begin
    alias o: edit[n][l].out[k]; b: net[o.dst][o.vc] do
    b.m[b.n] := o.m;
    b.n := b.n + 1;
    undefine o;
    o.valid := false;
    if edit[n][l].kind = K_NONE then finish(n, l); endif;
    endalias;
  end;
endruleset;

ruleset n: node_t; f: 0..FORWARDS-1 do
  rule "forward replies"
    fwds[n][f].busy & fwds[n][f].reply.valid &
    room(fwds[n][f].reply.dst, 2)
  ==>
  begin
    alias o: fwds[n][f].reply; b: net[o.dst][2] do
    b.m[b.n] := o.m;
    b.n := b.n + 1;
    endalias;
    undefine fwds[n][f];
    fwds[n][f].busy := false;
  end;
endruleset;

-- OWNERSHIP AND DATA
invariant "single writer"
  forall l: line_t do
    forall n1: node_t do forall s1: sock_t do
      (sock[n1][s1].st[l] = SE | sock[n1][s1].st[l] = SM) ->
      forall n2: node_t do forall s2: sock_t do
        (n1 = n2 & s1 = s2) | sock[n2][s2].st[l] = SI | sock[n2][s2].st[l] = SW
      end end
    end end
  end;

invariant "every copy holds the last write"
  forall l: line_t do forall n: node_t do forall s: sock_t do
    (sock[n][s].st[l] = SS | sock[n][s].st[l] = SE | sock[n][s].st[l] = SM) ->
    sock[n][s].val[l] = latest[l]
  end end end;

invariant "the node tracks every socket copy"
  forall l: line_t do forall n: node_t do forall s: sock_t do
    (sock[n][s].st[l] = SS | sock[n][s].st[l] = SE | sock[n][s].st[l] = SM) ->
    (snoops[n][l][s] > 0 | (sharer[n][l][s] & ((sock[n][s].st[l] = SS) | owner[n][l])))
  end end end;

invariant "a socket copy of a remote line sits under a node copy"
  forall l: line_t do forall n: node_t do forall s: sock_t do
    (home_of(l) != n & !snoops_out(n, l) &
     (sock[n][s].st[l] = SS | sock[n][s].st[l] = SE | sock[n][s].st[l] = SM)) ->
    (nst[n][l] != NI & ((sock[n][s].st[l] = SS) | nst[n][l] = NE | nst[n][l] = NM))
  end end end;

-- List and home state agree whenever nothing is in flight for the line.
function quiet(l: line_t): boolean;
begin
  for n: node_t do
    if edit_busy(n, l) | waiters[n][l].n != 0 | snoops_out(n, l) then return false; endif;
    for vc: vc_t do
      for i: slot_t do
        if i < net[n][vc].n & net[n][vc].m[i].line = l then return false; endif;
      endfor;
    endfor;
    for f := 0 to FORWARDS - 1 do
      if fwds[n][f].busy & fwds[n][f].line = l then return false; endif;
    endfor;
    for s: sock_t do
      if sock[n][s].busy & sock[n][s].line = l then return false; endif;
      if sock[n][s].st[l] = SW then return false; endif;
    endfor;
  endfor;
  return true;
end;

function list_ok(l: line_t): boolean;
var p: ptr_t; prev: ptr_t; seen: 0..NODES; members: 0..NODES;
begin
  members := 0;
  for n: node_t do
    if nst[n][l] != NI then members := members + 1; endif;
  endfor;
  if hst[l] = UNCACHED then return members = 0 & head[l] = NODES; endif;
  if head[l] = NODES then return false; endif;
  if hst[l] = GONE then
    return members = 1 & (nst[head[l]][l] = NE | nst[head[l]][l] = NM) &
           fwd[head[l]][l] = NODES & bwd[head[l]][l] = NODES;
  endif;
  p := head[l];
  prev := NODES;
  seen := 0;
  while p != NODES & seen < members do
    if nst[p][l] != NS | bwd[p][l] != prev then return false; endif;
    seen := seen + 1;
    prev := p;
    p := fwd[p][l];
  endwhile;
  return p = NODES & seen = members;
end;

function value_kept(l: line_t): boolean;
begin
  if mem[l] = latest[l] then return true; endif;
  for n: node_t do
    if (nst[n][l] = NE | nst[n][l] = NM) & ndata[n][l] = latest[l] then return true; endif;
    for s: sock_t do
      if sock[n][s].st[l] = SM then return true; endif;
    endfor;
  endfor;
  return false;
end;

invariant "list matches the home state"
  forall l: line_t do quiet(l) -> list_ok(l) end;

invariant "the last write is kept"
  forall l: line_t do quiet(l) -> value_kept(l) end;

invariant "memory is current unless a node owns the line"
  forall l: line_t do
    (quiet(l) & hst[l] != GONE & !owner[home_of(l)][l]) -> mem[l] = latest[l]
  end;

-- DEADLOCK
-- Once the sockets stop making requests, every open request must finish.
-- The check runs with deadlock detection on stuck states, and only a fully
-- drained system may stay where it is.
rule "stop new requests"
  !drain
==>
begin
  drain := true;
end;

function drained(): boolean;
begin
  for n: node_t do
    if host_q[n].n != 0 | snoop_q[n].n != 0 | general_used[n] != 0 then return false; endif;
    for vc: vc_t do
      if net[n][vc].n != 0 then return false; endif;
    endfor;
    for s: sock_t do
      if sock[n][s].busy | tx_q[n][s].n != 0 then return false; endif;
    endfor;
    for f := 0 to FORWARDS - 1 do
      if fwds[n][f].busy then return false; endif;
    endfor;
  endfor;
  return true;
end;

rule "drained"
  drain & drained()
==>
begin
end;
