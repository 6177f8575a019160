task automatic case_r6_eight_posts();
  int handle;
  wqe_t wqe[8];

  // eight posts in eight cycles, then one ACK each
  handle = handle_at(3, 2);
  init_conn(handle, psn_t'(rng.next()));
  wait_cycles(SETTLE_CYCLES + 2);
  post_strict = 1;
  for (int k = 0; k < 8; k++)
    wqe[k] = post(handle, 1 + k % 3, k % 2 == 0 ? OP_WRITE : OP_SEND, 1);
  wait_posts_visible();
  post_strict = 0;
  for (int k = 0; k < 8; k++)
    ack(handle, wqe[k].last_psn);
  wait_quiet();

  // eight more, then one ACK over all of them
  post_strict = 1;
  for (int k = 0; k < 8; k++)
    wqe[k] = post(handle, 1 + k % 2, OP_WRITE_IMM, 1);
  wait_posts_visible();
  post_strict = 0;
  ack(handle, wqe[7].last_psn);
  wait_quiet();
endtask
