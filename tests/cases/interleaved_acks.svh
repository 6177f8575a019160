task automatic case_interleaved_acks();
  int x;
  int y;
  wqe_t wx[8];
  wqe_t wy[8];

  // A and C on X, B between them on Y over eight WQEs
  x = handle_at(2, 1);
  y = handle_at(2, 2);
  for (int round = 0; round < 2; round++) begin
    init_conn(x, psn_t'(rng.next()));
    init_conn(y, psn_t'(rng.next()));
    for (int k = 0; k < 8; k++) begin
      wx[k] = post(x, 1 + round * (k % 3), OP_WRITE, 1);
      wy[k] = post(y, 1 + round * (k % 2), OP_SEND, 1);
    end
    wait_posts_visible();
    if (round == 0) begin
      ack(x, wx[2].last_psn);
      ack(y, wy[7].last_psn);
      ack(x, wx[7].last_psn);
    end else begin
      ack(y, wy[0].last_psn);
      ack(x, wx[7].last_psn);
      ack(y, wy[7].last_psn);
    end
    wait_quiet();
  end
endtask
