task automatic case_r12_post_rule();
  int handles[$];
  int full;
  wqe_t oldest;
  bit [31:0] blocked_before;
  bit [31:0] blocked_during;
  bit [31:0] blocked_after;
  longint blocked_from;
  longint released_at;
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

  // a ninth post waits at the head of the post path and holds every later post
  full = handles[1];
  init_conn(full, psn_t'(rng.next()));
  init_conn(handles[2], psn_t'(rng.next()));
  init_conn(handles[3], psn_t'(rng.next()));
  for (int k = 0; k < 8; k++)
    void'(post(full, 1, OP_WRITE, 1));
  wait_posts_visible();
  oldest = model.conn[full].ring[0];
  blocked_allowed = 1;
  void'(post_forced(full, 1, OP_SEND, 1, 1));
  for (int k = 0; k < 6; k++) begin
    void'(post(handles[2], 1, OP_WRITE, 1));
    void'(post(handles[3], 1, OP_WRITE, 1));
  end
  while (model.held.size() == 0)
    @(posedge clk_core);
  blocked_from = cycle;
  wait_cycles(60);
  if (wqe_post_ready !== 1'b0 || !(post_presenting || post_queue.size() > 0))
    fail("later posts were not held behind a post to a full ring");

  // an ACK for the post right behind it finds nothing, because that post is not written yet
  begin
    desc_item_t probe;
    probe = make_desc(model.held[1].handle, model.held[1].wqe.last_psn, ack_syndrome(), 1'b0);
    probe.free = 1;
    note($sformatf("ACK at %06h for the post to %02h held behind the full ring, which must find nothing",
                   model.held[1].wqe.last_psn, model.held[1].handle));
    send(probe);
    wait_cycles(SETTLE_CYCLES);
  end
  read_counter(CNT_POST_BLOCKED, blocked_during);
  if (blocked_during == 0)
    fail("CNT_POST_BLOCKED did not count a post waiting on a full ring");

  // one retirement lets the queue move
  ack(full, oldest.last_psn);
  while (model.held.size() > 0)
    @(posedge clk_core);
  released_at = cycle;
  wait_quiet();
  read_counter(CNT_POST_BLOCKED, blocked_after);
  span = released_at - blocked_from;
  note($sformatf("post blocked for about %0d cycles, CNT_POST_BLOCKED %0d", span, blocked_after - blocked_before));
  if (blocked_after - blocked_before + 16 < span || blocked_after - blocked_before > span + 24)
    fail($sformatf("CNT_POST_BLOCKED grew by %0d over a block of about %0d cycles", blocked_after - blocked_before, span));
  foreach (handles[i])
    if (model.conn[handles[i]].ring.size() > 0)
      ack(handles[i], model.conn[handles[i]].ring[model.conn[handles[i]].ring.size() - 1].last_psn);
  wait_quiet();
endtask
