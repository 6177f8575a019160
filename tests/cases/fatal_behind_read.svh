task automatic case_fatal_behind_read();
  int handle;
  wqe_t read;
  wqe_t rejected;

  // READ 100 whose response is lost and a SEND 101 rejected with a remote
  // access error, then the same with a SEND 102 behind it
  handle = handle_at(1, 3);
  for (int variant = 0; variant < 2; variant++) begin
    init_conn(handle, 24'h000100);
    read = post(handle, 1, OP_READ, 1);
    rejected = post(handle, 1, OP_SEND, 1);
    if (variant == 1)
      void'(post(handle, 1, OP_SEND, 1));
    nak_fatal(handle, rejected.first_psn, SYN_REMOTE_ACCESS);
    wait_quiet();
    ack(handle, rejected.first_psn);
    wait_quiet();
  end
endtask
