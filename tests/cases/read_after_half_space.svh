task automatic case_read_after_half_space();
  int handle;
  psn_t base;
  wqe_t read;

  // a READ posted after half the PSN space of traffic without a read response,
  // first behind a SEND and then straight after the acknowledged WRITE
  handle = handle_at(0, 2);
  for (int variant = 0; variant < 2; variant++) begin
    base = psn_t'(rng.next());
    init_conn(handle, base);
    void'(post(handle, 24'h400000, OP_SEND, 1));
    ack(handle, base + 24'h3FFFFF);
    void'(post(handle, 24'h400000, OP_WRITE, 1));
    ack(handle, base + 24'h7FFFFF);
    if (variant == 0)
      void'(post(handle, 1, OP_SEND, 1));
    read = post(handle, 1, OP_READ, 1);
    read_resp(handle, read.first_psn);
    wait_quiet();
    if (model.conn[handle].ring.size() != 0)
      fail("the model kept the READ after its in-order response");
  end
endtask
