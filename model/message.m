const
  -- sizes
  PSN_MOD : 8;
  HALF : 4;
  START_PSN : 6;
  WQES : 4;
  MAX_LEN : 2;
  MAX_SPAN : 3;
  CHANNEL : 2;
  RTX_DEPTH : 2;
  RNR_LIMIT : 1;

  -- 1 puts back a rule that the interface specification has replaced
  SUPERSEDED_FATAL : 0;
  SUPERSEDED_ERP : 0;
  SUPERSEDED_IMPLIED : 0;

type
  psn_t : 0..PSN_MOD-1;
  offset_t : 0..WQES*MAX_LEN;
  wqe_t : 0..WQES-1;
  count_t : 0..WQES;
  part_t : 0..MAX_LEN-1;
  opcode_t : enum { SEND, READ };
  kind_t : enum { ACK, NAK_SEQ, NAK_RNR, NAK_FATAL, READ_RESP };
  status_t : enum { SUCCESS, FATAL, FLUSHED };
  reason_t : enum { SEQUENCE, RNR, IMPLIED };

  -- the environment counts packets from the init PSN and never wraps,
  -- so only the engine compares PSNs modulo PSN_MOD
  wqe_entry : record
    opcode : opcode_t;
    first : offset_t;
    last : offset_t;
    answered : array[part_t] of boolean;
  end;

  response_t : record
    kind : kind_t;
    psn : offset_t;
  end;

  request_t : record
    restart : offset_t;
    reason : reason_t;
  end;

var
  -- work queue
  wqe : array[wqe_t] of wqe_entry;
  posted : count_t;
  post_end : offset_t;

  -- engine, one connection
  in_error : boolean;
  retry : boolean;
  una : psn_t;
  nxt : psn_t;
  -- kept only under the superseded rule for missing(R)
  erp : psn_t;
  ring : array[wqe_t] of wqe_t;
  ring_count : count_t;

  -- send scheduler
  send_next : offset_t;
  rtx_queue : array[0..RTX_DEPTH-1] of request_t;
  rtx_count : 0..RTX_DEPTH;

  -- responder
  expected : offset_t;
  responder_error : boolean;
  fatal_psn : offset_t;
  nak_sent : boolean;
  ack_owed : boolean;
  ack_psn : offset_t;
  reading : boolean;
  read_next : offset_t;
  read_last : offset_t;
  rnr_left : 0..RNR_LIMIT;

  -- channels
  requests : array[0..CHANNEL-1] of offset_t;
  request_count : 0..CHANNEL;
  responses : array[0..CHANNEL-1] of response_t;
  response_count : 0..CHANNEL;

  -- checker
  completed : count_t;
  episode_open : boolean;
  episode_psn : psn_t;

-- serial-number order
function to_psn(offset : offset_t) : psn_t;
begin
  return (START_PSN + offset) % PSN_MOD;
end;

function distance(a : psn_t; b : psn_t) : psn_t;
begin
  return (b + PSN_MOD - a) % PSN_MOD;
end;

function before(a : psn_t; b : psn_t) : boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) <= HALF - 1;
end;

function at_or_before(a : psn_t; b : psn_t) : boolean;
begin
  return a = b | before(a, b);
end;

-- at distance HALF neither value is before the other, and a is taken
function later(a : psn_t; b : psn_t) : psn_t;
begin
  if before(a, b) then
    return b;
  end;
  return a;
end;

function holder(offset : offset_t) : wqe_t;
begin
  for w : wqe_t do
    if w < posted & wqe[w].first <= offset & offset <= wqe[w].last then
      return w;
    end;
  end;
  error "no posted WQE holds this packet";
end;

function oldest_first() : offset_t;
begin
  if completed < posted then
    return wqe[completed].first;
  end;
  return post_end;
end;

function all_done() : boolean;
begin
  return completed = posted & (posted = WQES | in_error);
end;

-- status check
procedure check_leave(w : wqe_t; status : status_t);
var
  complete : boolean;
begin
  assert w = completed "WQE leaves out of order";
  if wqe[w].opcode = READ then
    complete := true;
    for k : part_t do
      if wqe[w].first + k <= wqe[w].last & !wqe[w].answered[k] then
        complete := false;
      end;
    end;
  else
    complete := expected > wqe[w].last;
  end;
  switch status
  case SUCCESS:
    assert complete "WQE succeeds before it was done";
  case FATAL:
    assert responder_error & holder(fatal_psn) = w "fatal status on a WQE the responder did not reject";
  case FLUSHED:
    assert responder_error & holder(fatal_psn) != w "WQE flushed without a fatal NAK";
  end;
  completed := completed + 1;
end;

procedure leave(status : status_t);
begin
  check_leave(ring[0], status);
  for k := 0 to WQES - 2 do
    if k + 1 < ring_count then
      ring[k] := ring[k + 1];
    end;
  end;
  ring_count := ring_count - 1;
  undefine ring[ring_count];
end;

-- restart check
procedure check_restart(restart : psn_t; reason : reason_t; retry_before : boolean);
var
  base : offset_t;
  target : 0..2*WQES*MAX_LEN;
  w : wqe_t;
begin
  base := oldest_first();
  target := base + distance(to_psn(base), restart);
  assert target <= post_end "restart PSN outside the outstanding WQEs";
  for offset := 0 to WQES*MAX_LEN - 1 do
    if base <= offset & offset < target then
      w := holder(offset);
      if wqe[w].opcode = READ then
        assert wqe[w].answered[offset - wqe[w].first] "restart skips a missing read response";
      else
        assert offset < expected "restart skips a request the responder lacks";
      end;
    end;
  end;
  if reason != RNR then
    assert !(retry_before & episode_open & episode_psn = restart) "second request in one loss episode";
  end;
  episode_open := true;
  episode_psn := restart;
  rtx_queue[rtx_count].restart := target;
  rtx_queue[rtx_count].reason := reason;
  rtx_count := rtx_count + 1;
end;

-- the scheduler is already going back to this PSN
procedure check_covered(restart : psn_t);
begin
  assert episode_open & episode_psn = restart "loss episode without a retransmit request";
end;

procedure implied_nak(missing : psn_t);
var
  moved : boolean;
begin
  moved := SUPERSEDED_IMPLIED = 0 & una != missing;
  una := missing;
  if !retry | moved then
    check_restart(missing, IMPLIED, retry);
  else
    check_covered(missing);
  end;
  retry := true;
end;

procedure clear_retry();
begin
  retry := false;
  episode_open := false;
  undefine episode_psn;
end;

-- descriptor processing
procedure engine_receive(message : response_t);
var
  p : psn_t;
  bound : psn_t;
  head : wqe_t;
  head_first : psn_t;
  head_last : psn_t;
  has_r : boolean;
  read_r : boolean;
  missing : psn_t;
  blocks : boolean;
  restart : psn_t;
  retry_before : boolean;
begin
  p := to_psn(message.psn);

  if message.kind = READ_RESP then
    head := holder(message.psn);
    assert wqe[head].opcode = READ "read response for a request that is not a READ";
    wqe[head].answered[message.psn - wqe[head].first] := true;
  end;

  if in_error | distance(una, p) >= distance(una, nxt) then
    return;
  end;

  -- retire below the bound
  if message.kind = ACK then
    bound := p;
  else
    bound := (p + PSN_MOD - 1) % PSN_MOD;
  end;
  while ring_count > 0 & wqe[ring[0]].opcode != READ & at_or_before(to_psn(wqe[ring[0]].last), bound) do
    leave(SUCCESS);
  end;

  -- stopping entry
  has_r := ring_count > 0;
  read_r := false;
  blocks := false;
  if has_r then
    head := ring[0];
    head_first := to_psn(wqe[head].first);
    head_last := to_psn(wqe[head].last);
    read_r := wqe[head].opcode = READ;
    if SUPERSEDED_ERP = 1 then
      -- erp goes stale over half the PSN space of traffic without READs
      missing := later(erp, head_first);
    else
      missing := later(una, head_first);
    end;
    blocks := read_r & at_or_before(missing, p);
    if message.kind = NAK_SEQ | message.kind = NAK_RNR | message.kind = NAK_FATAL then
      blocks := blocks & before(missing, p);
    end;
  end;

  retry_before := retry;
  switch message.kind
  case ACK:
    if blocks then
      implied_nak(missing);
    else
      una := (p + 1) % PSN_MOD;
      clear_retry();
    end;

  case NAK_SEQ:
    if blocks then
      restart := missing;
    else
      restart := p;
    end;
    if !(retry & una = restart) then
      check_restart(restart, SEQUENCE, retry_before);
    else
      check_covered(restart);
    end;
    una := restart;
    retry := true;

  case NAK_RNR:
    if blocks then
      restart := missing;
    else
      restart := p;
    end;
    una := restart;
    check_restart(restart, RNR, retry_before);

  case NAK_FATAL:
    assert has_r "fatal NAK with an empty ring";
    if SUPERSEDED_FATAL = 0 then
      -- an incomplete READ below p did not fail at the responder
      while !(at_or_before(to_psn(wqe[ring[0]].first), p) & at_or_before(p, to_psn(wqe[ring[0]].last))) do
        leave(FLUSHED);
      end;
    end;
    leave(FATAL);
    while ring_count > 0 do
      leave(FLUSHED);
    end;
    in_error := true;

  case READ_RESP:
    if read_r & at_or_before(head_first, p) & at_or_before(p, head_last) & missing = p then
      una := (p + 1) % PSN_MOD;
      if SUPERSEDED_ERP = 1 then
        erp := una;
      end;
      clear_retry();
      if p = head_last then
        leave(SUCCESS);
      end;
    elsif blocks then
      implied_nak(missing);
    elsif !read_r then
      error "read response whose walk stops outside every READ";
    elsif SUPERSEDED_ERP = 1 then
      -- duplicate response
    else
      -- The specification sets una = p here. With una at or before p a READ
      -- at the stop always blocks or is in order, which the slice relies on.
      error "read response at a READ neither in order nor blocking";
    end;
  end;
end;

-- responder
procedure respond(kind : kind_t; psn : offset_t);
begin
  assert response_count < CHANNEL "response channel overflow";
  responses[response_count].kind := kind;
  responses[response_count].psn := psn;
  response_count := response_count + 1;
end;

procedure pop_request();
begin
  for k := 0 to CHANNEL - 2 do
    if k + 1 < request_count then
      requests[k] := requests[k + 1];
    end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure pop_response();
begin
  for k := 0 to CHANNEL - 2 do
    if k + 1 < response_count then
      responses[k] := responses[k + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

procedure drop_owed_ack();
begin
  ack_owed := false;
  undefine ack_psn;
end;

startstate "connection initialized"
begin
  undefine wqe;
  posted := 0;
  post_end := 0;

  in_error := false;
  retry := false;
  una := START_PSN;
  nxt := START_PSN;
  if SUPERSEDED_ERP = 1 then
    erp := START_PSN;
  else
    undefine erp;
  end;
  undefine ring;
  ring_count := 0;

  send_next := 0;
  undefine rtx_queue;
  rtx_count := 0;

  expected := 0;
  responder_error := false;
  undefine fatal_psn;
  nak_sent := false;
  ack_owed := false;
  undefine ack_psn;
  reading := false;
  undefine read_next;
  undefine read_last;
  rnr_left := RNR_LIMIT;

  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;

  completed := 0;
  episode_open := false;
  undefine episode_psn;
end;

-- posting
ruleset opcode : opcode_t; length : 1..MAX_LEN do
  rule "post"
    posted < WQES & !in_error
    & post_end + length - oldest_first() <= MAX_SPAN
  ==>
  begin
    wqe[posted].opcode := opcode;
    wqe[posted].first := post_end;
    wqe[posted].last := post_end + length - 1;
    for k : part_t do
      wqe[posted].answered[k] := false;
    end;
    ring[ring_count] := posted;
    ring_count := ring_count + 1;
    posted := posted + 1;
    post_end := post_end + length;
    nxt := to_psn(post_end);
  end;
end;

-- send scheduler
rule "send request packet"
  send_next < post_end & request_count < CHANNEL
==>
var
  w : wqe_t;
begin
  w := holder(send_next);
  requests[request_count] := send_next;
  request_count := request_count + 1;
  if wqe[w].opcode = READ then
    send_next := wqe[w].last + 1;
  else
    send_next := send_next + 1;
  end;
end;

rule "take retransmit request"
  rtx_count > 0
==>
begin
  send_next := rtx_queue[0].restart;
  if rtx_count > 1 then
    rtx_queue[0] := rtx_queue[1];
  end;
  rtx_count := rtx_count - 1;
  undefine rtx_queue[rtx_count];
end;

-- abstract retransmit timer, fires only on a quiet connection
rule "timeout"
  completed < posted & send_next = post_end & rtx_count = 0
  & request_count = 0 & response_count = 0 & !reading
==>
begin
  send_next := oldest_first();
end;

-- channels
rule "lose request"
  request_count > 0
==>
begin
  pop_request();
end;

rule "lose response"
  response_count > 0
==>
begin
  pop_response();
end;

rule "engine takes response"
  response_count > 0 & rtx_count < RTX_DEPTH
==>
var
  message : response_t;
begin
  message := responses[0];
  pop_response();
  engine_receive(message);
end;

-- responder, where a choice with no action drops the request as a loss would
ruleset choice : 0..3 do
  rule "responder takes request"
    request_count > 0 & !reading & response_count < CHANNEL
  ==>
  var
    q : offset_t;
    w : wqe_t;
  begin
    q := requests[0];
    w := holder(q);

    if responder_error then
      -- stands in for the retry limit when the fatal NAK was lost
      if choice = 0 then
        respond(NAK_FATAL, fatal_psn);
      end;

    elsif q > expected then
      if choice = 0 & !nak_sent then
        drop_owed_ack();
        respond(NAK_SEQ, expected);
        nak_sent := true;
      end;

    elsif q < expected then
      if choice = 0 then
        if wqe[w].opcode = READ then
          reading := true;
          read_next := q;
          read_last := wqe[w].last;
        else
          respond(ACK, q);
        end;
      end;

    elsif choice = 0 then
      -- execute and acknowledge at once, or start the read
      nak_sent := false;
      if wqe[w].opcode = READ then
        drop_owed_ack();
        reading := true;
        read_next := q;
        read_last := wqe[w].last;
        expected := wqe[w].last + 1;
      else
        drop_owed_ack();
        respond(ACK, q);
        expected := q + 1;
      end;

    elsif choice = 1 & wqe[w].opcode = SEND then
      -- execute and coalesce the acknowledgment
      nak_sent := false;
      ack_owed := true;
      ack_psn := q;
      expected := q + 1;

    elsif choice = 2 & rnr_left > 0 & wqe[w].opcode = SEND & q = wqe[w].first then
      nak_sent := false;
      drop_owed_ack();
      respond(NAK_RNR, q);
      rnr_left := rnr_left - 1;

    elsif choice = 3 then
      nak_sent := false;
      drop_owed_ack();
      respond(NAK_FATAL, q);
      responder_error := true;
      fatal_psn := q;
    end;

    pop_request();
  end;
end;

rule "responder sends coalesced ACK"
  ack_owed & !reading & response_count < CHANNEL
==>
begin
  respond(ACK, ack_psn);
  drop_owed_ack();
end;

rule "responder sends read response"
  reading & response_count < CHANNEL
==>
begin
  respond(READ_RESP, read_next);
  if read_next = read_last then
    reading := false;
    undefine read_next;
    undefine read_last;
  else
    read_next := read_next + 1;
  end;
end;

-- properties
liveness "every WQE can still complete"
  all_done();
