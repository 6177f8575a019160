const
  -- sizes
  CONNS : 2;
  DEPTH : 3;
  WIDTH : 2;
  POSTS : 4;
  OTHER_POSTS : 3;
  OFFSETS : 3;
  DESCRIPTORS : 3;

  -- 0 takes S1's state from the macro output and forwarding alone
  HOLD_REGISTER : 1;

  KINDS : 3;
  DESC_CHOICES : KINDS * OFFSETS + 1;
  POST_CHOICES : 3;

type
  conn_t : 0..CONNS-1;
  -- one packet per WQE and no wrap, so a PSN is also a WQE number
  psn_t : 0..POSTS;
  pointer_t : 0..POSTS;
  lane_t : 0..WIDTH-1;
  slot_t : 0..DEPTH-1;
  level_t : 0..DEPTH;
  opcode_t : enum { SEND, READ };
  kind_t : enum { ACK, NAK, RESP };
  reason_t : enum { SEQUENCE, IMPLIED };
  field_t : enum { ERP, TAIL };
  refusal_t : enum { NONE, CPL_FULL, RTX_FULL };

  entry_t : record
    psn : psn_t;
    opcode : opcode_t;
  end;

  -- state word A, written by the descriptor pipeline only
  word_a : record
    una : psn_t;
    head : pointer_t;
    retry : boolean;
  end;

  -- state word B, erp from the pipeline and tail (next PSN) from posts
  word_b : record
    erp : psn_t;
    tail : pointer_t;
  end;

  view_t : record
    a : word_a;
    b : word_b;
  end;

  desc_t : record
    conn : conn_t;
    kind : kind_t;
    psn : psn_t;
  end;

  outcome_t : record
    retired : level_t;
    a : word_a;
    erp : psn_t;
    erp_written : boolean;
    rtx : boolean;
    rtx_psn : psn_t;
    rtx_reason : reason_t;
  end;

  step_t : record
    retired : level_t;
    final : boolean;
    outcome : outcome_t;
  end;

var
  -- send scheduler and RX parser
  opcode_of : array[conn_t] of array[0..POSTS-1] of opcode_t;
  posted : array[conn_t] of pointer_t;
  sent : 0..DESCRIPTORS;

  -- reference, one atomic update per descriptor
  ref : array[conn_t] of view_t;

  -- memories
  mem_a : array[conn_t] of word_a;
  mem_b : array[conn_t] of word_b;
  ring : array[conn_t] of array[slot_t] of entry_t;

  -- post path
  post_valid : boolean;
  post_conn : conn_t;
  post_entry : entry_t;
  occupancy : array[conn_t] of level_t;
  tail_copy : array[conn_t] of pointer_t;

  -- S0, where seen is the tail visible when the descriptor entered
  s0_valid : boolean;
  s0 : desc_t;
  s0_seen : pointer_t;

  -- S1
  s1_valid : boolean;
  s1 : desc_t;
  s1_first : boolean;
  s1_seen : pointer_t;
  dout : view_t;
  hold : view_t;

  -- S2
  s2_valid : boolean;
  s2 : desc_t;
  s2_drop : boolean;
  s2_view : view_t;
  s2_pos : level_t;
  s2_data : array[lane_t] of entry_t;
  s2_expect : outcome_t;

  -- write-back register, the words written at the previous edge
  wb_a_valid : boolean;
  wb_a_conn : conn_t;
  wb_a : word_a;
  wb_b_valid : boolean;
  wb_b_conn : conn_t;
  wb_b_field : field_t;
  wb_b_value : psn_t;

  -- checker
  cpl_next : array[conn_t] of pointer_t;

  -- derived from the rest of the state, kept so that guards stay cheap
  step : step_t;
  offer_cpl : boolean;
  offer_rtx : boolean;
  s0_opens : array[refusal_t] of boolean;
  post_opens : array[refusal_t] of boolean;
  desc_allowed : array[1..DESC_CHOICES] of boolean;
  post_allowed : array[1..POST_CHOICES] of boolean;

-- descriptor rule of the specification
function bound_of(d : desc_t) : 0..POSTS+1;
begin
  -- one above the bound, so that a bound below PSN 0 stays in range
  if d.kind = ACK then
    return d.psn + 1;
  end;
  return d.psn;
end;

function in_window(v : view_t; d : desc_t) : boolean;
begin
  return v.a.una <= d.psn & d.psn < v.b.tail;
end;

function later(a : psn_t; b : psn_t) : psn_t;
begin
  if a < b then
    return b;
  end;
  return a;
end;

function finish(v : view_t; d : desc_t; retired : level_t; has_r : boolean; r : entry_t) : outcome_t;
var
  o : outcome_t;
  missing : psn_t;
  blocks : boolean;
  restart : psn_t;
begin
  o.retired := retired;
  o.a := v.a;
  o.a.head := v.a.head + retired;
  o.erp := v.b.erp;
  o.erp_written := false;
  o.rtx := false;
  undefine o.rtx_psn;
  undefine o.rtx_reason;

  blocks := false;
  if has_r & r.opcode = READ then
    missing := later(v.b.erp, r.psn);
    blocks := missing <= d.psn & (d.kind != NAK | missing < d.psn);
  end;

  switch d.kind
  case ACK:
    if blocks then
      o.a.una := missing;
      o.rtx := !v.a.retry;
      o.rtx_reason := IMPLIED;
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
      o.erp := d.psn + 1;
      o.erp_written := true;
      o.a.una := d.psn + 1;
      o.a.retry := false;
      o.retired := retired + 1;
      o.a.head := o.a.head + 1;
    elsif blocks then
      o.a.una := missing;
      o.rtx := !v.a.retry;
      o.rtx_reason := IMPLIED;
      o.a.retry := true;
    elsif has_r & r.opcode = READ then
      -- duplicate response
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

-- reference: the whole walk in one step
function reference_outcome(v : view_t; d : desc_t) : outcome_t;
var
  index : pointer_t;
  r : entry_t;
  has_r : boolean;
begin
  index := v.a.head;
  while index < v.b.tail & opcode_of[d.conn][index] != READ & index + 1 <= bound_of(d) do
    index := index + 1;
  end;
  has_r := index < v.b.tail;
  if has_r then
    r.psn := index;
    r.opcode := opcode_of[d.conn][index];
  else
    undefine r;
  end;
  return finish(v, d, index - v.a.head, has_r, r);
end;

-- S2: this cycle's part of the walk, up to WIDTH entries
function s2_step() : step_t;
var
  step : step_t;
  stop : boolean;
  has_r : boolean;
  r : entry_t;
  q : pointer_t;
begin
  step.retired := 0;
  step.final := true;
  undefine step.outcome;
  if !s2_valid | s2_drop then
    return step;
  end;

  stop := false;
  has_r := false;
  undefine r;
  for lane : lane_t do
    if !stop then
      q := s2_view.a.head + s2_pos + lane;
      if q >= s2_view.b.tail then
        stop := true;
      else
        assert !isundefined(s2_data[lane].psn) "ring slot read before its entry was written";
        assert s2_data[lane].psn = q & s2_data[lane].opcode = opcode_of[s2.conn][q] "stale ring entry";
        if s2_data[lane].opcode != READ & q + 1 <= bound_of(s2) then
          step.retired := step.retired + 1;
          -- an ACK or NAK ending on a WQE boundary needs no further entry
          if s2.kind != RESP & q + 1 = bound_of(s2) then
            stop := true;
          end;
        else
          stop := true;
          has_r := true;
          r := s2_data[lane];
        end;
      end;
    end;
  end;
  if !stop & s2_view.a.head + s2_pos + WIDTH >= s2_view.b.tail then
    stop := true;
  end;

  step.final := stop;
  if stop then
    step.outcome := finish(s2_view, s2, s2_pos + step.retired, has_r, r);
    step.retired := step.outcome.retired - s2_pos;
  end;
  return step;
end;

function s2_done(refusal : refusal_t) : boolean;
begin
  return step.final & !(refusal = CPL_FULL & offer_cpl) & !(refusal = RTX_FULL & offer_rtx);
end;

-- inputs
-- every kind on connection 0, and on connection 1 an ACK of all it has
function desc_of(choice : 1..DESC_CHOICES) : desc_t;
var
  d : desc_t;
begin
  undefine d.psn;
  if choice = DESC_CHOICES then
    d.conn := 1;
    d.kind := ACK;
    if ref[1].b.tail > 0 then
      d.psn := ref[1].b.tail - 1;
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

function desc_ok(choice : 0..DESC_CHOICES) : boolean;
var
  d : desc_t;
begin
  if choice = 0 then
    return true;
  end;
  if sent = DESCRIPTORS then
    return false;
  end;
  d := desc_of(choice);
  if isundefined(d.psn) then
    return false;
  end;
  if d.kind = RESP then
    if d.psn >= posted[d.conn] then
      return false;
    end;
    return opcode_of[d.conn][d.psn] = READ;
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

function post_ok(choice : 0..POST_CHOICES) : boolean;
begin
  if choice = 0 then
    return true;
  end;
  if choice = 3 then
    return posted[1] < OTHER_POSTS;
  end;
  return posted[0] < POSTS;
end;

procedure derive();
begin
  step := s2_step();
  offer_cpl := s2_valid & !s2_drop & step.retired > 0;
  offer_rtx := s2_valid & !s2_drop & step.final & step.outcome.rtx;
  for refusal : refusal_t do
    s0_opens[refusal] := !s0_valid | !s1_valid | !s2_valid | s2_done(refusal);
    if !post_valid then
      post_opens[refusal] := true;
    elsif occupancy[post_conn] = DEPTH then
      post_opens[refusal] := false;
    else
      -- the post loses state word B to a pipeline write of erp
      post_opens[refusal] := !(s2_valid & !s2_drop & s2_done(refusal) & step.outcome.erp_written);
    end;
  end;
  for choice : 1..DESC_CHOICES do
    desc_allowed[choice] := desc_ok(choice);
  end;
  for choice : 1..POST_CHOICES do
    post_allowed[choice] := post_ok(choice);
  end;
end;

function idle() : boolean;
begin
  return !s0_valid & !s1_valid & !s2_valid & !post_valid;
end;

-- a post held by a ring whose entries are all live waits for an ACK, as specified
function settled() : boolean;
begin
  return !s0_valid & !s1_valid & !s2_valid
    & (!post_valid | tail_copy[post_conn] - cpl_next[post_conn] = DEPTH);
end;

-- work left, which every cycle without input or refusal must reduce
function rank() : 0..16*DEPTH;
var
  total : 0..16*DEPTH;
begin
  total := 0;
  if s0_valid then
    total := total + 3 * (DEPTH + 2);
  end;
  if s1_valid then
    total := total + 2 * (DEPTH + 2);
  end;
  if s2_valid then
    total := total + (DEPTH + 2) + DEPTH - s2_pos;
  end;
  if post_valid then
    total := total + 1;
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

startstate "all connections initialized"
begin
  undefine opcode_of;
  sent := 0;
  for c : conn_t do
    posted[c] := 0;
    ref[c].a.una := 0;
    ref[c].a.head := 0;
    ref[c].a.retry := false;
    ref[c].b.erp := 0;
    ref[c].b.tail := 0;
    mem_a[c] := ref[c].a;
    mem_b[c] := ref[c].b;
    occupancy[c] := 0;
    tail_copy[c] := 0;
    cpl_next[c] := 0;
  end;
  undefine ring;

  post_valid := false;
  undefine post_conn;
  undefine post_entry;

  s0_valid := false;
  undefine s0;
  undefine s0_seen;
  s1_valid := false;
  undefine s1;
  s1_first := false;
  undefine s1_seen;
  undefine dout;
  undefine hold;
  s2_valid := false;
  undefine s2;
  s2_drop := false;
  undefine s2_view;
  s2_pos := 0;
  undefine s2_data;
  undefine s2_expect;

  wb_a_valid := false;
  undefine wb_a_conn;
  undefine wb_a;
  wb_b_valid := false;
  undefine wb_b_conn;
  undefine wb_b_field;
  undefine wb_b_value;

  derive();
end;

-- one rising edge of clk_core, where a queue can refuse only a record offered to it
ruleset desc_choice : 0..DESC_CHOICES; post_choice : 0..POST_CHOICES; refusal : refusal_t do
  rule "clock"
    (refusal = NONE | refusal = CPL_FULL & offer_cpl | refusal = RTX_FULL & offer_rtx)
    & (desc_choice = 0 | desc_allowed[desc_choice] & s0_opens[refusal])
    & (post_choice = 0 | post_allowed[post_choice] & post_opens[refusal])
  ==>
  var
    c2 : conn_t;
    progress : boolean;
    done : boolean;
    write_a : boolean;
    write_erp : boolean;
    view : view_t;
    s1_go : boolean;
    s0_go : boolean;
    post_go : boolean;
    slot : slot_t;
    new_tail : pointer_t;
    next_data : array[lane_t] of entry_t;
    first_data : array[lane_t] of entry_t;
    next_dout : view_t;
    d : desc_t;
    draining : boolean;
    work : 0..16*DEPTH;
  begin
    draining := desc_choice = 0 & post_choice = 0 & refusal = NONE & !settled();
    work := rank();
    undefine d;
    if desc_choice > 0 then
      d := desc_of(desc_choice);
    end;

    -- S2 and the queues
    undefine c2;
    if s2_valid then
      c2 := s2.conn;
    end;
    progress := s2_valid & !(refusal = CPL_FULL & offer_cpl) & !(refusal = RTX_FULL & offer_rtx);
    done := progress & step.final;
    write_a := done & !s2_drop;
    write_erp := write_a & step.outcome.erp_written;

    -- S1 forwarded state, newest first
    s1_go := s1_valid & (!s2_valid | done);
    undefine view;
    if s1_valid then
      if s1_first | HOLD_REGISTER = 0 then
        view := dout;
      else
        view := hold;
      end;
      if wb_a_valid & wb_a_conn = s1.conn then
        view.a := wb_a;
      end;
      if wb_b_valid & wb_b_conn = s1.conn then
        if wb_b_field = ERP then
          view.b.erp := wb_b_value;
        else
          view.b.tail := wb_b_value;
        end;
      end;
      if write_a & c2 = s1.conn then
        view.a := step.outcome.a;
      end;
      if write_erp & c2 = s1.conn then
        view.b.erp := step.outcome.erp;
      end;
    end;
    s0_go := s0_valid & (!s1_valid | s1_go);

    -- post path, loses state word B to the pipeline
    post_go := post_valid & occupancy[post_conn] < DEPTH & !write_erp;

    -- the descriptor leaving S1 comes before the post written at this edge.
    -- A post written after the descriptor entered may be seen or not.
    if s1_go then
      assert view.a = ref[s1.conn].a & view.b.erp = ref[s1.conn].b.erp "descriptor sees a state other than the reference";
      assert view.b.tail >= s1_seen "descriptor misses a post written before it entered";
      assert view.b.tail <= ref[s1.conn].b.tail "descriptor sees a post not yet written";
    end;

    -- reads at this edge return the old contents of anything written at it
    undefine next_data;
    if progress & !step.final then
      next_data := read_lanes(c2, s2_view, s2_view.a.head + s2_pos + WIDTH);
    end;
    undefine first_data;
    if s1_go & in_window(view, s1) then
      first_data := read_lanes(s1.conn, view, view.a.head);
    end;
    undefine next_dout;
    if s0_go then
      next_dout.a := mem_a[s0.conn];
      next_dout.b := mem_b[s0.conn];
    end;

    -- S2 records
    if progress & !s2_drop then
      for k : level_t do
        if k < step.retired then
          assert s2_view.a.head + s2_pos + k = cpl_next[c2] "completion lost or duplicated";
          cpl_next[c2] := cpl_next[c2] + 1;
          undefine ring[c2][(s2_view.a.head + s2_pos + k) % DEPTH];
        end;
      end;
      occupancy[c2] := occupancy[c2] - step.retired;
      if step.final then
        assert step.outcome.retired = s2_expect.retired "walk retired a different count";
        assert step.outcome.rtx = s2_expect.rtx "retransmit record lost or added";
        if step.outcome.rtx then
          assert step.outcome.rtx_psn = s2_expect.rtx_psn & step.outcome.rtx_reason = s2_expect.rtx_reason "retransmit record differs";
        end;
      else
        s2_pos := s2_pos + WIDTH;
        s2_data := next_data;
      end;
    end;

    -- S1 into S2
    if done then
      s2_valid := false;
      undefine s2;
      s2_drop := false;
      undefine s2_view;
      s2_pos := 0;
      undefine s2_data;
      undefine s2_expect;
    end;
    if s1_go then
      s2_valid := true;
      s2 := s1;
      s2_view := view;
      s2_pos := 0;
      s2_drop := !in_window(view, s1);
      if !s2_drop then
        s2_data := first_data;
        s2_expect := reference_outcome(view, s1);
        ref[s1.conn].a := s2_expect.a;
        ref[s1.conn].b.erp := s2_expect.erp;
      end;
    end;

    -- S1 register and its hold copy
    if s1_valid & !s1_go then
      s1_first := false;
      -- a write at this edge reaches the copy next cycle through the write-back register
      if HOLD_REGISTER = 1 then
        hold := view;
      end;
    end;
    if s1_go then
      s1_valid := false;
      undefine s1;
      s1_first := false;
      undefine s1_seen;
      undefine dout;
      undefine hold;
    end;
    if s0_go then
      s1_valid := true;
      s1 := s0;
      s1_first := true;
      s1_seen := s0_seen;
      dout := next_dout;
      s0_valid := false;
      undefine s0;
      undefine s0_seen;
    end;

    if desc_choice > 0 then
      assert !s0_valid "input register still full";
      s0_valid := true;
      s0 := d;
      sent := sent + 1;
    end;

    -- memory writes and the write-back register
    wb_a_valid := false;
    undefine wb_a_conn;
    undefine wb_a;
    wb_b_valid := false;
    undefine wb_b_conn;
    undefine wb_b_field;
    undefine wb_b_value;
    if write_a then
      mem_a[c2] := step.outcome.a;
      wb_a_valid := true;
      wb_a_conn := c2;
      wb_a := step.outcome.a;
    end;
    if write_erp then
      mem_b[c2].erp := step.outcome.erp;
      wb_b_valid := true;
      wb_b_conn := c2;
      wb_b_field := ERP;
      wb_b_value := step.outcome.erp;
    end;
    if post_go then
      slot := tail_copy[post_conn] % DEPTH;
      assert isundefined(ring[post_conn][slot].psn) "post overwrites a live ring entry";
      ring[post_conn][slot] := post_entry;
      new_tail := tail_copy[post_conn] + 1;
      tail_copy[post_conn] := new_tail;
      occupancy[post_conn] := occupancy[post_conn] + 1;
      mem_b[post_conn].tail := new_tail;
      wb_b_valid := true;
      wb_b_conn := post_conn;
      wb_b_field := TAIL;
      wb_b_value := new_tail;
      ref[post_conn].b.tail := new_tail;
      post_valid := false;
      undefine post_conn;
      undefine post_entry;
    end;

    if post_choice > 0 then
      assert !post_valid "post register still full";
      post_valid := true;
      post_conn := post_conn_of(post_choice);
      post_entry.psn := posted[post_conn];
      post_entry.opcode := post_opcode_of(post_choice);
      opcode_of[post_conn][post_entry.psn] := post_entry.opcode;
      posted[post_conn] := posted[post_conn] + 1;
    end;

    if desc_choice > 0 then
      s0_seen := ref[d.conn].b.tail;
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
  end;
