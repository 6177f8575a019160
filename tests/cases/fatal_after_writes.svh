task automatic case_fatal_after_writes();
  int handle;

  // WRITEs at 10, 11, 12 and a remote access error at 12
  handle = handle_at(3, 1);
  init_conn(handle, 24'd10);
  void'(post(handle, 1, OP_WRITE, 1));
  void'(post(handle, 1, OP_WRITE, 1));
  void'(post(handle, 1, OP_WRITE, 0));
  nak_fatal(handle, 24'd12, SYN_REMOTE_ACCESS);
  wait_quiet();

  // the same with two WRITEs behind it, which are flushed
  init_conn(handle, 24'd10);
  void'(post(handle, 1, OP_WRITE, 0));
  void'(post(handle, 1, OP_WRITE, 1));
  void'(post(handle, 1, OP_WRITE, 1));
  void'(post(handle, 1, OP_WRITE, 0));
  void'(post(handle, 1, OP_WRITE, 1));
  nak_fatal(handle, 24'd12, SYN_INVALID_REQ);
  wait_quiet();
  ack(handle, 24'd14);
  wait_quiet();
endtask
