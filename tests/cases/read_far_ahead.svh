task automatic case_read_far_ahead();
  int handle;
  psn_t start;
  wqe_t read;
  wqe_t write;

  // A READ whose first PSN lies 2^k packets past una, behind one long SEND.
  // Three ring entries a round move the READ through all four ring banks.
  handle = handle_at(3, 2);
  for (int k = 0; k <= 12; k++)
    for (int round = 0; round < 4; round++) begin
      start = psn_t'(rng.next()) & ~(24'd1 << k);
      init_conn(handle, start);
      void'(post(handle, 1 << k, OP_SEND, 1));
      read = post(handle, 2, OP_READ, 1);
      write = post(handle, 1, OP_WRITE, 1);
      ack(handle, read.last_psn);
      read_resp(handle, read.first_psn);
      read_resp(handle, read.last_psn);
      ack(handle, write.last_psn);
      wait_quiet();
    end
endtask
