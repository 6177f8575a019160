task automatic case_r7_post_meets_ack();
  int handle;
  wqe_t wqe;
  psn_t covered;

  // a first lap leaves an older entry in every ring slot
  handle = handle_at(2, 0);
  init_conn(handle, 24'h00FFF0);
  for (int k = 0; k < 8; k++)
    wqe = post(handle, 1, OP_WRITE, 1);
  ack(handle, wqe.last_psn);
  wait_quiet();

  // an ACK that empties the ring while the next post is written, at several offsets
  for (int offset = -6; offset <= 6; offset++) begin
    repeat (3) void'(post(handle, 1, OP_SEND, 1));
    wait_posts_visible();
    wait_quiet();
    covered = sched_nxt[handle] - 24'd1;
    if (offset >= 0) begin
      ack(handle, covered);
      wait_cycles(offset);
      wqe = post(handle, 1, OP_WRITE, 1);
    end else begin
      wqe = post(handle, 1, OP_WRITE, 1);
      wait_cycles(-offset);
      ack(handle, covered);
    end
    wait_quiet();
    ack(handle, wqe.last_psn);
    wait_quiet();
  end
endtask
