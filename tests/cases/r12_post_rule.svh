task automatic case_r12_post_rule();
  int handles[$];
  int full[2];
  wqe_t oldest[2];
  int behind[2];
  int other;
  int probe_at;
  int others;
  bit [31:0] blocked_before;
  bit [31:0] blocked_during;
  bit [31:0] blocked_after;
  longint blocked_from;
  longint released_at[2];
  longint span;

  // inside the rule, full-rate posting never waits
  for (int i = 0; i < 8; i++)
    handles.push_back(active_list[i]);
  foreach (handles[i])
    init_conn(handles[i], psn_t'(rng.next()));
  wait_cycles(SETTLE_CYCLES + 2);
  post_strict = 1;
  for (int k = 0; k < 8; k++)
    foreach (handles[i])
      void'(post(handles[i], 1, any_send_opcode(), k % 4 == 3));
  wait_posts_visible();
  post_strict = 0;
  foreach (handles[i]) begin
    ack(handles[i], model.conn[handles[i]].ring[3].last_psn);
    ack(handles[i], model.conn[handles[i]].ring[7].last_psn);
  end
  wait_quiet();
  read_counter(CNT_POST_BLOCKED, blocked_before);
  if (blocked_before != 0)
    fail($sformatf("CNT_POST_BLOCKED is %0d with every post inside the rule", blocked_before));

  // a ninth post waits in slice 3 and another in slice 2, with later posts for
  // slice 2 and slice 1 behind them
  full[0] = handle_at(2, 0);
  full[1] = handle_at(3, 0);
  behind[0] = handle_at(2, 1);
  behind[1] = handle_at(2, 2);
  other = handle_at(1, 0);
  foreach (full[i]) begin
    init_conn(full[i], psn_t'(rng.next()));
    init_conn(behind[i], psn_t'(rng.next()));
  end
  init_conn(other, psn_t'(rng.next()));
  foreach (full[i])
    for (int k = 0; k < 8; k++)
      void'(post(full[i], 1, OP_WRITE, 1));
  wait_posts_visible();
  foreach (full[i])
    oldest[i] = model.conn[full[i]].ring[0];
  blocked_allowed = 1;
  void'(post_forced(full[1], 1, OP_SEND, 1, 1));
  void'(post_forced(full[0], 1, OP_SEND, 1, 1));
  for (int k = 0; k < 12; k++) begin
    void'(post(behind[k % 2], 1, OP_WRITE, 1));
    if (k % 3 == 0)
      void'(post(other, 1, OP_WRITE, 1));
  end
  while (model.held.size() == 0)
    @(posedge clk_core);
  blocked_from = cycle;
  wait_cycles(60);
  if (wqe_post_ready !== 1'b0 || !(post_presenting || post_queue.size() > 0))
    fail("later posts were not held behind a post to a full ring");

  // an ACK for the next post of slice 2 finds nothing, because that post is not written yet
  probe_at = -1;
  others = 0;
  foreach (model.held[i]) begin
    if (probe_at < 0 && model.held[i].handle == behind[0])
      probe_at = i;
    if (!model.held[i].waits)
      others++;
  end
  if (probe_at < 0 || !model.held[probe_at].waits)
    fail("no post for a blocked slice was taken behind the one that waits");
  begin
    desc_item_t probe;
    probe = make_desc(behind[0], model.held[probe_at].wqe.last_psn, ack_syndrome(), 1'b0);
    probe.free = 1;
    note($sformatf("ACK at %06h for the post to %02h held behind a full ring, which must find nothing, with %0d posts for slice 1 taken before the stop",
                   model.held[probe_at].wqe.last_psn, behind[0], others));
    send(probe);
    wait_cycles(SETTLE_CYCLES);
  end
  read_counter(CNT_POST_BLOCKED, blocked_during);
  if (blocked_during == 0)
    fail("CNT_POST_BLOCKED did not count a post waiting on a full ring");

  // slice 3 is released first and slice 2 some 80 cycles later
  ack(full[1], oldest[1].last_psn);
  while (model.held.size() > 0 && model.held[0].handle == full[1])
    @(posedge clk_core);
  released_at[1] = cycle;
  wait_cycles(80);
  ack(full[0], oldest[0].last_psn);
  while (model.held.size() > 0)
    @(posedge clk_core);
  released_at[0] = cycle;
  wait_quiet();

  // both slices counted in every cycle that they waited together
  read_counter(CNT_POST_BLOCKED, blocked_after);
  span = released_at[0] + released_at[1] - 2 * blocked_from;
  note($sformatf("posts blocked for about %0d and %0d cycles, CNT_POST_BLOCKED %0d",
                 released_at[0] - blocked_from, released_at[1] - blocked_from, blocked_after - blocked_before));
  if (blocked_after - blocked_before + 32 < span || blocked_after - blocked_before > span + 48)
    fail($sformatf("CNT_POST_BLOCKED grew by %0d over blocks of about %0d cycles in all", blocked_after - blocked_before, span));
  foreach (full[i]) begin
    ack(full[i], model.conn[full[i]].ring[RING_DEPTH - 1].last_psn);
    ack(behind[i], model.conn[behind[i]].ring[model.conn[behind[i]].ring.size() - 1].last_psn);
  end
  ack(other, model.conn[other].ring[model.conn[other].ring.size() - 1].last_psn);
  wait_quiet();

  // slice 2 blocked alone, with four more posts for it and three for slice 3 behind
  for (int k = 0; k < 8; k++)
    void'(post(full[0], 1, OP_WRITE, 1));
  wait_posts_visible();
  oldest[0] = model.conn[full[0]].ring[0];
  void'(post_forced(full[0], 1, OP_SEND, 1, 1));
  for (int k = 0; k < 4; k++)
    void'(post(behind[k % 2], 1, OP_WRITE, 1));
  for (int k = 0; k < 3; k++)
    void'(post(full[1], 1, OP_SEND, 1));
  while (model.held.size() == 0)
    @(posedge clk_core);
  wait_cycles(40);
  ack(full[0], oldest[0].last_psn);
  wait_quiet();
  foreach (behind[i])
    ack(behind[i], model.conn[behind[i]].ring[model.conn[behind[i]].ring.size() - 1].last_psn);
  ack(full[0], model.conn[full[0]].ring[RING_DEPTH - 1].last_psn);
  ack(full[1], model.conn[full[1]].ring[model.conn[full[1]].ring.size() - 1].last_psn);
  wait_quiet();
endtask
