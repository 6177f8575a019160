task automatic case_post_stop();
  int full;
  wqe_t oldest;
  longint waiting_from;

  // a ninth post with nothing behind it still lowers wqe_post_ready
  full = active_list[1];
  init_conn(full, psn_t'(rng.next()));
  for (int k = 0; k < 8; k++)
    void'(post(full, 1, OP_WRITE, 1));
  wait_posts_visible();
  oldest = model.conn[full].ring[0];
  blocked_allowed = 1;
  void'(post_forced(full, 1, OP_SEND, 1, 1));
  while (model.held.size() == 0)
    @(posedge clk_core);
  waiting_from = cycle;
  while (wqe_post_ready !== 1'b0 && cycle - waiting_from < POST_STOP_CYCLES)
    @(posedge clk_core);
  if (wqe_post_ready !== 1'b0)
    fail($sformatf("wqe_post_ready still high %0d cycles after a post began to wait on a full ring",
                   POST_STOP_CYCLES));
  note($sformatf("wqe_post_ready fell %0d cycles after the post to a full ring", cycle - waiting_from));

  // the ready stays low until a retirement ends the wait
  ack(full, oldest.last_psn);
  while (model.held.size() > 0) begin
    @(posedge clk_core);
    if (wqe_post_ready !== 1'b0)
      fail("wqe_post_ready rose while the post still waited on a full ring");
  end
  wait_quiet();
  ack(full, model.conn[full].ring[RING_DEPTH - 1].last_psn);
  wait_quiet();
endtask
