task automatic case_implied_restart();
  int handle;

  // a READ ended at 99, WRITEs 100-103, READ C at 104, READ D at 105
  handle = handle_at(1, 2);
  init_conn(handle, 24'd99);
  void'(post(handle, 1, OP_READ, 1));
  read_resp(handle, 24'd99);
  wait_quiet();
  for (int k = 0; k < 4; k++)
    void'(post(handle, 1, OP_WRITE, k % 2));
  void'(post(handle, 1, OP_READ, 1));
  void'(post(handle, 1, OP_READ, 1));

  // C's response lost, D's arrives
  read_resp(handle, 24'd105);
  wait_quiet();
  read_resp(handle, 24'd104);
  read_resp(handle, 24'd105);
  wait_quiet();
endtask
