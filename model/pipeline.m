const
  -- sizes
  CONNS : 2;
  DEPTH : 3;
  WIDTH : 2;
  POSTS : 4;
  OTHER_POSTS : 1;
  OFFSETS : 3;
  OPERATIONS : 3;
  INIT_CONN : 0;

  -- 0 takes S1's base from the macro output register in every cycle
  HOLD_REGISTER : 1;

  -- 1 puts back the init rule that the interface specification has replaced,
  -- which keeps the posts of the connection that are outside the ring when
  -- the slice accepts the init, as release 1.1 did
  SUPERSEDED_INIT : 0;

  -- 1 puts a register for the places above the slice in front of the slice's
  -- post register, and 0 takes a post straight into the post register
  NORTH_REGISTER : 0;

  -- 1 holds every post in the post path while an init is in S0, S1 or S2, as
  -- the design does; 0 holds it only while the init is in S2
  POST_WAITS_INIT : 1;

  KINDS : 3;
  DESC_CHOICES : KINDS * OFFSETS + 1;
  INIT_CHOICE : DESC_CHOICES + 1;
  POST_CHOICES : 3;

type
  conn_t : 0..CONNS-1;
  -- one packet per WQE and no wrap, and an init restarts the PSNs at 0
  psn_t : 0..POSTS;
  -- ring position, which never wraps here, and its slot is position mod DEPTH
  pointer_t : 0..POSTS;
  lane_t : 0..WIDTH-1;
  slot_t : 0..DEPTH-1;
  level_t : 0..DEPTH;
  opcode_t : enum { SEND, READ };
  kind_t : enum { ACK, NAK, RESP, INIT };
  reason_t : enum { SEQUENCE, IMPLIED };

  entry_t : record
    psn : psn_t;
    opcode : opcode_t;
  end;

  -- state word A, written from the write-back register only
  word_a : record
    una : psn_t;
    head : pointer_t;
    retry : boolean;
  end;

  -- state word B, written by the post path only
  word_b : record
    nxt : psn_t;
    tail : pointer_t;
  end;

  view_t : record
    a : word_a;
    b : word_b;
  end;

  -- a descriptor, or an init with its PSN
  op_t : record
    conn : conn_t;
    kind : kind_t;
    psn : psn_t;
  end;

  outcome_t : record
    a : word_a;
    rtx : boolean;
    rtx_psn : psn_t;
    rtx_reason : reason_t;
  end;

  -- one S2 cycle, where a is the word A that S2 passes on in that cycle
  step_t : record
    retired : level_t;
    final : boolean;
    a : word_a;
    rtx : boolean;
    rtx_psn : psn_t;
    rtx_reason : reason_t;
  end;

var
  -- send scheduler, RX parser and configuration, where the posts that are
  -- kept are listed by ring position and posted is the next free one
  opcode_of : array[conn_t] of array[0..POSTS-1] of opcode_t;
  psn_of : array[conn_t] of array[0..POSTS-1] of psn_t;
  posted : array[conn_t] of pointer_t;
  next_psn : array[conn_t] of psn_t;
  psn_base : array[conn_t] of pointer_t;
  sent : 0..OPERATIONS;

  -- reference, one atomic update per descriptor or init
  ref : array[conn_t] of view_t;

  -- memories
  mem_a : array[conn_t] of word_a;
  mem_b : array[conn_t] of word_b;
  ring : array[conn_t] of array[slot_t] of entry_t;

  -- north register, which stands for every place above the slice, and the
  -- slice's post register
  north_valid : boolean;
  north_conn : conn_t;
  north_entry : entry_t;
  post_valid : boolean;
  post_conn : conn_t;
  post_entry : entry_t;
  occupancy : array[conn_t] of level_t;
  tail_copy : array[conn_t] of pointer_t;

  -- S0, where seen is the tail visible when the operation was accepted
  s0_valid : boolean;
  s0 : op_t;
  s0_seen : pointer_t;

  -- output register of both state macros
  dout : view_t;

  -- S1
  s1_valid : boolean;
  s1 : op_t;
  s1_fresh : boolean;
  s1_seen : pointer_t;
  hold : view_t;

  -- S2
  s2_valid : boolean;
  s2 : op_t;
  s2_drop : boolean;
  s2_view : view_t;
  s2_data : array[lane_t] of entry_t;
  s2_expect : outcome_t;

  -- write-back register, and word A as written at the last edge
  pending_valid : boolean;
  pending_conn : conn_t;
  pending_init : boolean;
  pending_a : word_a;
  pending_b : word_b;
  pending_count : level_t;
  written_valid : boolean;
  written_conn : conn_t;
  written_a : word_a;

  -- checker
  cpl_next : array[conn_t] of pointer_t;

  -- derived from the rest of the state, kept so that guards stay cheap
  step : step_t;
  stall_allowed : boolean;
  commit_now : boolean;
  s0_opens : array[boolean] of boolean;
  op_allowed : array[1..INIT_CHOICE] of boolean;
  post_allowed : array[1..POST_CHOICES] of boolean;
  port_open : array[boolean] of boolean;

-- descriptor rule of the specification
function bound_of(d : op_t) : 0..POSTS+1;
begin
  -- one above the bound, so that a bound below PSN 0 stays in range
  if d.kind = ACK then
    return d.psn + 1;
  end;
  return d.psn;
end;

function in_window(v : view_t; d : op_t) : boolean;
begin
  return v.a.una <= d.psn & d.psn < v.b.nxt;
end;

function later(a : psn_t; b : psn_t) : psn_t;
begin
  if a < b then
    return b;
  end;
  return a;
end;

function finish(v : view_t; d : op_t; retired : level_t; has_r : boolean; r : entry_t) : outcome_t;
var
  o : outcome_t;
  missing : psn_t;
  blocks : boolean;
  restart : psn_t;
begin
  o.a := v.a;
  o.a.head := v.a.head + retired;
  o.rtx := false;
  undefine o.rtx_psn;
  undefine o.rtx_reason;

  blocks := false;
  if has_r & r.opcode = READ then
    missing := later(v.a.una, r.psn);
    blocks := missing <= d.psn & (d.kind != NAK | missing < d.psn);
  end;

  switch d.kind
  case ACK:
    if blocks then
      o.rtx := !(v.a.retry & v.a.una = missing);
      o.rtx_reason := IMPLIED;
      o.a.una := missing;
      o.a.retry := true;
    else
      o.a.una := d.psn + 1;
      o.a.retry := false;
    end;

  case NAK:
    if blocks then
      restart := missing;
    else
      restart := d.psn;
    end;
    o.rtx := !(v.a.retry & v.a.una = restart);
    o.rtx_reason := SEQUENCE;
    o.a.una := restart;
    o.a.retry := true;

  case RESP:
    if has_r & r.opcode = READ & r.psn = d.psn & missing = d.psn then
      o.a.una := d.psn + 1;
      o.a.retry := false;
      o.a.head := o.a.head + 1;
    elsif blocks then
      o.rtx := !(v.a.retry & v.a.una = missing);
      o.rtx_reason := IMPLIED;
      o.a.una := missing;
      o.a.retry := true;
    else
      o.a.una := d.psn;
    end;
  end;

  if o.rtx then
    o.rtx_psn := o.a.una;
  else
    undefine o.rtx_reason;
  end;
  return o;
end;

-- reference: the whole walk in one step, from the table of posts
function reference_outcome(v : view_t; d : op_t) : outcome_t;
var
  index : pointer_t;
  r : entry_t;
  has_r : boolean;
begin
  index := v.a.head;
  while index < v.b.tail & opcode_of[d.conn][index] != READ & psn_of[d.conn][index] + 1 <= bound_of(d) do
    index := index + 1;
  end;
  has_r := index < v.b.tail;
  if has_r then
    r.psn := psn_of[d.conn][index];
    r.opcode := opcode_of[d.conn][index];
  else
    undefine r;
  end;
  return finish(v, d, index - v.a.head, has_r, r);
end;

-- S2 as the retire walker computes it, WIDTH entries a cycle from the ring banks
function s2_step() : step_t;
var
  st : step_t;
  p : psn_t;
  una : psn_t;
  q : pointer_t;
  e : entry_t;
  run : boolean;
  found : boolean;
  r : entry_t;
  boundary : boolean;
  first_later : boolean;
  missing : psn_t;
  read : boolean;
  blocks : boolean;
  in_order : boolean;
  implied : boolean;
  moved : boolean;
begin
  undefine st;
  if !s2_valid then
    return st;
  end;
  st.retired := 0;
  st.final := true;
  st.a := s2_view.a;
  st.rtx := false;

  -- an init empties the ring by moving the head to the post path's tail
  if s2.kind = INIT then
    st.a.una := s2.psn;
    st.a.head := tail_copy[s2.conn];
    st.a.retry := false;
    return st;
  end;
  if s2_drop then
    return st;
  end;

  -- leading entries that are not READs and are covered by the bound
  p := s2.psn;
  una := s2_view.a.una;
  run := true;
  found := false;
  undefine r;
  for lane : lane_t do
    q := s2_view.a.head + lane;
    if run & q < s2_view.b.tail then
      e := s2_data[lane];
      assert !isundefined(e.psn) "ring slot read before its entry was written";
      assert e.psn = psn_of[s2.conn][q] & e.opcode = opcode_of[s2.conn][q] "stale ring entry";
      if e.opcode != READ & e.psn + 1 <= bound_of(s2) then
        st.retired := st.retired + 1;
      else
        run := false;
        found := true;
        r := e;
      end;
    else
      run := false;
    end;
  end;

  -- an ACK or NAK ending on the last lane cannot be blocked by the next entry
  if st.retired = WIDTH then
    boundary := s2.kind != RESP & s2_data[WIDTH-1].psn + 1 = bound_of(s2);
    if s2_view.b.tail - s2_view.a.head > WIDTH & !boundary then
      st.final := false;
      st.a.head := s2_view.a.head + WIDTH;
      return st;
    end;
  end;

  -- the entry at which the walk stops
  read := found & r.opcode = READ;
  blocks := false;
  in_order := false;
  first_later := false;
  undefine missing;
  if read then
    first_later := una < r.psn;
    if first_later then
      missing := r.psn;
    else
      missing := una;
    end;
    if s2.kind = NAK then
      if first_later then
        blocks := r.psn != p;
      else
        blocks := p != una;
      end;
    else
      blocks := r.psn <= p;
    end;
    if first_later then
      in_order := !(r.psn + 1 <= bound_of(s2)) & r.psn = p;
    else
      in_order := !(r.psn + 1 <= bound_of(s2)) & p = una;
    end;
  end;

  implied := s2.kind = ACK & blocks | s2.kind = RESP & read & !in_order;
  if implied then
    st.a.una := missing;
    st.a.retry := true;
    st.rtx := !(s2_view.a.retry & !first_later);
    st.rtx_psn := missing;
    st.rtx_reason := IMPLIED;
  elsif s2.kind = ACK then
    st.a.una := p + 1;
    st.a.retry := false;
  elsif s2.kind = NAK then
    if blocks then
      st.a.una := missing;
      moved := first_later;
    else
      st.a.una := p;
      moved := p != una;
    end;
    st.a.retry := true;
    st.rtx := !(s2_view.a.retry & !moved);
    st.rtx_psn := st.a.una;
    st.rtx_reason := SEQUENCE;
  elsif in_order then
    st.a.una := p + 1;
    st.a.retry := false;
    if r.psn = p then
      st.retired := st.retired + 1;
    end;
  else
    st.a.una := p;
  end;
  st.a.head := s2_view.a.head + st.retired;
  if !st.rtx then
    undefine st.rtx_psn;
    undefine st.rtx_reason;
  end;
  return st;
end;

-- inputs
-- every kind on connection 0, an ACK of all it has on connection 1, and an
-- init of connection 0 with PSN 0
function op_of(choice : 1..INIT_CHOICE) : op_t;
var
  d : op_t;
begin
  undefine d.psn;
  if choice = INIT_CHOICE then
    d.conn := INIT_CONN;
    d.kind := INIT;
    d.psn := 0;
    return d;
  end;
  if choice = DESC_CHOICES then
    d.conn := 1;
    d.kind := ACK;
    if ref[1].b.nxt > 0 then
      d.psn := ref[1].b.nxt - 1;
    end;
    return d;
  end;
  d.conn := 0;
  switch (choice - 1) / OFFSETS
  case 0: d.kind := ACK;
  case 1: d.kind := NAK;
  else d.kind := RESP;
  end;
  if ref[0].a.una + (choice - 1) % OFFSETS <= POSTS then
    d.psn := ref[0].a.una + (choice - 1) % OFFSETS;
  end;
  return d;
end;

function op_ok(choice : 1..INIT_CHOICE) : boolean;
var
  d : op_t;
  position : 0..2*POSTS;
begin
  if sent = OPERATIONS then
    return false;
  end;
  d := op_of(choice);
  if d.kind = INIT then
    return true;
  end;
  if isundefined(d.psn) then
    return false;
  end;
  if d.kind = RESP then
    position := psn_base[d.conn] + d.psn;
    if position >= posted[d.conn] then
      return false;
    end;
    return opcode_of[d.conn][position] = READ;
  end;
  return true;
end;

-- SEND or READ on connection 0, SEND on connection 1
function post_conn_of(choice : 1..POST_CHOICES) : conn_t;
begin
  if choice = 3 then
    return 1;
  end;
  return 0;
end;

function post_opcode_of(choice : 1..POST_CHOICES) : opcode_t;
begin
  if choice = 2 then
    return READ;
  end;
  return SEND;
end;

function post_ok(choice : 1..POST_CHOICES) : boolean;
var
  c : conn_t;
begin
  c := post_conn_of(choice);
  if c = 1 then
    return posted[1] < OTHER_POSTS;
  end;
  return posted[0] < POSTS;
end;

-- posts of the init's connection outside the ring when the slice accepts it
function register_discards(accepting : boolean) : boolean;
begin
  return SUPERSEDED_INIT = 0 & accepting & post_valid & post_conn = INIT_CONN
    & !commit_now;
end;

function north_discards(accepting : boolean) : boolean;
begin
  return SUPERSEDED_INIT = 0 & accepting & north_valid & north_conn = INIT_CONN;
end;

-- the move down to the slice, into a register that empties at this edge
function north_moves(accepting : boolean) : boolean;
begin
  return north_valid & !north_discards(accepting)
    & (!post_valid | commit_now | register_discards(accepting));
end;

procedure derive();
begin
  step := s2_step();
  -- a full completion or retransmit queue holds every S2 cycle but an init's
  stall_allowed := s2_valid & s2.kind != INIT;
  for stall : boolean do
    s0_opens[stall] := !s0_valid | !s1_valid | !s2_valid | step.final & !(stall & stall_allowed);
  end;
  -- the post path waits while an init in S2 writes word B through it, and
  -- with POST_WAITS_INIT while an init is anywhere in the pipeline
  commit_now := post_valid & occupancy[post_conn] < DEPTH & !(s2_valid & s2.kind = INIT)
    & !(POST_WAITS_INIT = 1 & (s0_valid & s0.kind = INIT | s1_valid & s1.kind = INIT));
  for choice : 1..INIT_CHOICE do
    op_allowed[choice] := op_ok(choice);
  end;
  for choice : 1..POST_CHOICES do
    post_allowed[choice] := post_ok(choice);
  end;
  for accepting : boolean do
    if NORTH_REGISTER = 1 then
      port_open[accepting] := !north_valid | north_discards(accepting) | north_moves(accepting);
    else
      port_open[accepting] := !post_valid | commit_now | register_discards(accepting);
    end;
  end;
end;

function idle() : boolean;
begin
  return !s0_valid & !s1_valid & !s2_valid & !pending_valid & !post_valid & !north_valid;
end;

-- a post held by a ring whose entries are all live waits for an ACK, as specified
function settled() : boolean;
begin
  return !s0_valid & !s1_valid & !s2_valid & !pending_valid
    & (post_valid & tail_copy[post_conn] - cpl_next[post_conn] = DEPTH | !post_valid & !north_valid);
end;

-- work left, which every cycle without input or refusal must reduce
function rank() : 0..32*DEPTH;
var
  total : 0..32*DEPTH;
begin
  total := 0;
  if s0_valid then
    total := total + 3 * (POSTS + 2);
  end;
  if s1_valid then
    total := total + 2 * (POSTS + 2);
  end;
  if s2_valid then
    total := total + POSTS + 2;
    if s2.kind != INIT then
      total := total + s2_view.b.tail - s2_view.a.head;
    end;
  end;
  if pending_valid then
    total := total + 1;
  end;
  if post_valid then
    total := total + 1;
  end;
  if north_valid then
    total := total + 2;
  end;
  return total;
end;

function read_lanes(c : conn_t; v : view_t; first : pointer_t) : array[lane_t] of entry_t;
var
  data : array[lane_t] of entry_t;
begin
  for lane : lane_t do
    if first + lane < v.b.tail then
      data[lane] := ring[c][(first + lane) % DEPTH];
    else
      undefine data[lane];
    end;
  end;
  return data;
end;

startstate "all connections initialized with PSN 0"
begin
  undefine opcode_of;
  undefine psn_of;
  sent := 0;
  for c : conn_t do
    posted[c] := 0;
    next_psn[c] := 0;
    psn_base[c] := 0;
    ref[c].a.una := 0;
    ref[c].a.head := 0;
    ref[c].a.retry := false;
    ref[c].b.nxt := 0;
    ref[c].b.tail := 0;
    mem_a[c] := ref[c].a;
    mem_b[c] := ref[c].b;
    occupancy[c] := 0;
    tail_copy[c] := 0;
    cpl_next[c] := 0;
  end;
  undefine ring;

  north_valid := false;
  undefine north_conn;
  undefine north_entry;
  post_valid := false;
  undefine post_conn;
  undefine post_entry;

  s0_valid := false;
  undefine s0;
  undefine s0_seen;
  undefine dout;
  s1_valid := false;
  undefine s1;
  s1_fresh := false;
  undefine s1_seen;
  undefine hold;
  s2_valid := false;
  undefine s2;
  s2_drop := false;
  undefine s2_view;
  undefine s2_data;
  undefine s2_expect;

  pending_valid := false;
  undefine pending_conn;
  pending_init := false;
  undefine pending_a;
  undefine pending_b;
  undefine pending_count;
  written_valid := false;
  undefine written_conn;
  undefine written_a;

  derive();
end;

-- one rising edge of clk_core, where a full completion or retransmit queue
-- can hold S2 for any number of cycles
ruleset op_choice : 0..INIT_CHOICE; post_choice : 0..POST_CHOICES; stall : boolean do
  rule "clock"
    (!stall | stall_allowed)
    & (op_choice = 0 | op_allowed[op_choice] & s0_opens[stall])
    & (post_choice = 0 | post_allowed[post_choice] & port_open[op_choice = INIT_CHOICE])
  ==>
  var
    c2 : conn_t;
    s2_init : boolean;
    held : boolean;
    advance : boolean;
    done : boolean;
    s1_go : boolean;
    s0_go : boolean;
    view : view_t;
    init_b : word_b;
    slot : slot_t;
    next_data : array[lane_t] of entry_t;
    first_data : array[lane_t] of entry_t;
    next_dout : view_t;
    read_dout : boolean;
    old_pending_valid : boolean;
    old_pending_conn : conn_t;
    old_pending_init : boolean;
    old_pending_a : word_a;
    old_pending_count : level_t;
    d : op_t;
    accepting : boolean;
    register_discard : boolean;
    north_discard : boolean;
    north_move : boolean;
    draining : boolean;
    work : 0..32*DEPTH;
  begin
    draining := op_choice = 0 & post_choice = 0 & !stall & !settled();
    work := rank();
    undefine d;
    if op_choice > 0 then
      d := op_of(op_choice);
    end;
    accepting := op_choice = INIT_CHOICE;
    register_discard := register_discards(accepting);
    north_discard := north_discards(accepting);
    north_move := north_moves(accepting);

    -- S2
    undefine c2;
    undefine init_b;
    s2_init := s2_valid & s2.kind = INIT;
    if s2_valid then
      c2 := s2.conn;
    end;
    if s2_init then
      init_b.nxt := s2.psn;
      init_b.tail := tail_copy[c2];
    end;
    held := s2_valid & !s2_init & stall;
    advance := s2_valid & !held;
    done := advance & step.final;
    s1_go := s1_valid & (!s2_valid | done);
    s0_go := s0_valid & (!s1_valid | s1_go);

    -- S1: the S2 result, the write-back register, the word written at the
    -- last edge, then the macro output in the first cycle or the hold register
    undefine view;
    if s1_valid & s1.kind != INIT then
      if s1_fresh | HOLD_REGISTER = 0 then
        view := dout;
      else
        view := hold;
      end;
      if pending_valid & pending_conn = s1.conn then
        view.a := pending_a;
      elsif written_valid & written_conn = s1.conn then
        view.a := written_a;
      end;
      if s2_valid & c2 = s1.conn then
        view.a := step.a;
      end;
      if s2_init & c2 = s1.conn then
        view.b := init_b;
      elsif pending_valid & pending_init & pending_conn = s1.conn then
        view.b := pending_b;
      end;
    end;

    -- A descriptor's state is fixed at the edge at which it leaves S1, ahead
    -- of the post written at that edge. Word B may be any that the post path
    -- wrote from the descriptor's acceptance on, because whether a post
    -- written in between is seen is free. Every post since the last init
    -- moves nxt and tail together.
    if s1_go & s1.kind != INIT then
      assert view.a = ref[s1.conn].a
        & s1_seen <= view.b.tail & view.b.tail <= ref[s1.conn].b.tail
        & view.b.nxt + ref[s1.conn].b.tail = ref[s1.conn].b.nxt + view.b.tail
        "descriptor sees a state other than the reference";
    end;

    -- reads at this edge return the old contents of anything written at it
    undefine next_data;
    if held then
      next_data := read_lanes(c2, s2_view, s2_view.a.head);
    elsif advance & !step.final then
      next_data := read_lanes(c2, s2_view, step.a.head);
    end;
    undefine first_data;
    if s1_go & s1.kind != INIT & in_window(view, s1) then
      first_data := read_lanes(s1.conn, view, view.a.head);
    end;
    undefine next_dout;
    read_dout := s0_valid;
    if s0_valid then
      next_dout.a := mem_a[s0.conn];
      next_dout.b := mem_b[s0.conn];
    end;

    -- S2 records
    if advance & !s2_init & !s2_drop then
      for k : level_t do
        if k < step.retired then
          assert s2_view.a.head + k = cpl_next[c2] "completion lost or duplicated";
          cpl_next[c2] := cpl_next[c2] + 1;
          undefine ring[c2][(s2_view.a.head + k) % DEPTH];
        end;
      end;
      if step.final then
        assert step.a.head = s2_expect.a.head "walk retired a different count";
        assert step.a = s2_expect.a "walk leaves a state other than the reference";
        assert step.rtx = s2_expect.rtx "retransmit record lost or added";
        if step.rtx then
          assert step.rtx_psn = s2_expect.rtx_psn & step.rtx_reason = s2_expect.rtx_reason "retransmit record differs";
        end;
      end;
    end;

    -- S2 register
    if done then
      s2_valid := false;
      undefine s2;
      s2_drop := false;
      undefine s2_view;
      undefine s2_data;
      undefine s2_expect;
    elsif advance then
      s2_view.a.head := step.a.head;
      s2_data := next_data;
    elsif held then
      s2_data := next_data;
    end;
    if s1_go then
      s2_valid := true;
      s2 := s1;
      s2_view := view;
      s2_drop := false;
      if s1.kind != INIT then
        s2_drop := !in_window(view, s1);
        if !s2_drop then
          s2_data := first_data;
          s2_expect := reference_outcome(view, s1);
          ref[s1.conn].a := s2_expect.a;
        end;
      end;
    end;

    -- write-back register, every S2 cycle that is not held
    old_pending_valid := pending_valid;
    old_pending_init := pending_init;
    undefine old_pending_conn;
    undefine old_pending_a;
    undefine old_pending_count;
    undefine written_conn;
    undefine written_a;
    written_valid := pending_valid;
    if pending_valid then
      old_pending_conn := pending_conn;
      old_pending_a := pending_a;
      if !pending_init then
        old_pending_count := pending_count;
      end;
      written_conn := pending_conn;
      written_a := pending_a;
    end;
    pending_valid := advance;
    pending_init := s2_init & advance;
    undefine pending_conn;
    undefine pending_a;
    undefine pending_b;
    undefine pending_count;
    if advance then
      pending_conn := c2;
      pending_a := step.a;
      if s2_init then
        pending_b := init_b;
      else
        pending_count := step.retired;
      end;
    end;

    -- word A from the write-back register, and the occupancy one cycle
    -- behind S2, so a post can only wait longer
    if old_pending_valid then
      mem_a[old_pending_conn] := old_pending_a;
      if old_pending_init then
        occupancy[old_pending_conn] := 0;
      else
        occupancy[old_pending_conn] := occupancy[old_pending_conn] - old_pending_count;
      end;
    end;

    -- word B: an init's in its S2 cycle, else a post with its ring entry
    if s2_init then
      mem_b[c2] := init_b;
    end;
    if commit_now then
      assert !s2_init "two writes of word B at one edge";
      assert tail_copy[post_conn] < POSTS
        & !isundefined(psn_of[post_conn][tail_copy[post_conn]])
        & psn_of[post_conn][tail_copy[post_conn]] = post_entry.psn
        & opcode_of[post_conn][tail_copy[post_conn]] = post_entry.opcode
        "ring write other than the next kept post";
      slot := tail_copy[post_conn] % DEPTH;
      assert isundefined(ring[post_conn][slot].psn) "post overwrites a live ring entry";
      ring[post_conn][slot] := post_entry;
      tail_copy[post_conn] := tail_copy[post_conn] + 1;
      occupancy[post_conn] := occupancy[post_conn] + 1;
      mem_b[post_conn].nxt := post_entry.psn + 1;
      mem_b[post_conn].tail := tail_copy[post_conn];
      ref[post_conn].b := mem_b[post_conn];
      post_valid := false;
      undefine post_conn;
      undefine post_entry;
    end;

    -- an init takes its head from the tail after the post written at this edge
    if s1_go & s1.kind = INIT then
      assert tail_copy[s1.conn] = s1_seen "init discards a post accepted after it";
      for k := 0 to POSTS - 1 do
        if cpl_next[s1.conn] <= k & k < tail_copy[s1.conn] then
          undefine ring[s1.conn][k % DEPTH];
        end;
      end;
      cpl_next[s1.conn] := tail_copy[s1.conn];
      ref[s1.conn].a.una := s1.psn;
      ref[s1.conn].a.head := tail_copy[s1.conn];
      ref[s1.conn].a.retry := false;
      ref[s1.conn].b.nxt := s1.psn;
    end;

    -- S1 register and its hold copy, which keeps the merged words
    if s1_valid & !s1_go then
      s1_fresh := false;
      if HOLD_REGISTER = 1 then
        hold := view;
      end;
    end;
    if s1_go then
      s1_valid := false;
      undefine s1;
      s1_fresh := false;
      undefine s1_seen;
      undefine hold;
    end;
    if s0_go then
      s1_valid := true;
      s1 := s0;
      s1_fresh := true;
      s1_seen := s0_seen;
      s0_valid := false;
      undefine s0;
      undefine s0_seen;
    end;

    -- the macros are read at every edge with S0 full, and without the hold
    -- register a held S1 uses that output
    if HOLD_REGISTER = 0 then
      if read_dout then
        dout := next_dout;
      end;
    elsif s0_go & s1.kind != INIT then
      dout := next_dout;
    else
      undefine dout;
    end;

    -- S0 and the scheduler
    if op_choice > 0 then
      assert !s0_valid "input register still full";
      s0_valid := true;
      s0 := d;
      s0_seen := tail_copy[d.conn];
      sent := sent + 1;
      -- The acceptance edge divides the posts. Those in the ring after this
      -- edge's write stay until the init empties it, every other one taken
      -- before this edge is gone, and the next one taken follows them.
      if d.kind = INIT then
        next_psn[d.conn] := d.psn;
        for k := 0 to POSTS - 1 do
          if tail_copy[d.conn] <= k then
            undefine opcode_of[d.conn][k];
            undefine psn_of[d.conn][k];
          end;
        end;
        posted[d.conn] := tail_copy[d.conn];
        psn_base[d.conn] := posted[d.conn];
      end;
    end;

    -- discards at the init's acceptance, then the move down to the slice
    if register_discard then
      post_valid := false;
      undefine post_conn;
      undefine post_entry;
    end;
    if north_discard then
      north_valid := false;
      undefine north_conn;
      undefine north_entry;
    end;
    if north_move then
      assert !post_valid "post register still full";
      post_valid := true;
      post_conn := north_conn;
      post_entry := north_entry;
      north_valid := false;
      undefine north_conn;
      undefine north_entry;
    end;

    if post_choice > 0 then
      assert !north_valid "north register still full";
      north_valid := true;
      north_conn := post_conn_of(post_choice);
      north_entry.psn := next_psn[north_conn];
      north_entry.opcode := post_opcode_of(post_choice);
      opcode_of[north_conn][posted[north_conn]] := north_entry.opcode;
      psn_of[north_conn][posted[north_conn]] := north_entry.psn;
      posted[north_conn] := posted[north_conn] + 1;
      next_psn[north_conn] := next_psn[north_conn] + 1;
      if NORTH_REGISTER = 0 then
        assert !post_valid "post register still full";
        post_valid := true;
        post_conn := north_conn;
        post_entry := north_entry;
        north_valid := false;
        undefine north_conn;
        undefine north_entry;
      end;
    end;

    if draining then
      assert rank() < work "pipeline makes no progress without input";
    end;

    derive();
  end;
end;

invariant "idle memories equal the reference"
  idle() -> forall c : conn_t do
    mem_a[c] = ref[c].a & mem_b[c] = ref[c].b & cpl_next[c] = ref[c].a.head
    & occupancy[c] = ref[c].b.tail - ref[c].a.head
  end;

invariant "kept post missing from the ring"
  idle() -> forall c : conn_t do
    tail_copy[c] = posted[c]
  end;
