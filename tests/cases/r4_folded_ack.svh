task automatic case_r4_folded_ack();
  int handle;
  wqe_t wqe;

  // SEND at 100 and READ at 101, the response to 101 also acknowledging the SEND
  handle = handle_at(1, 0);
  init_conn(handle, 24'd100);
  void'(post(handle, 1, OP_SEND, 1));
  void'(post(handle, 1, OP_READ, 1));
  read_resp(handle, 24'd101);
  wait_quiet();

  // SEND and WRITE ahead of a three-packet READ
  init_conn(handle, 24'd200);
  void'(post(handle, 2, OP_SEND, 1));
  void'(post(handle, 1, OP_WRITE, 0));
  wqe = post(handle, 3, OP_READ, 1);
  for (int k = 0; k < 3; k++)
    read_resp(handle, wqe.first_psn + 24'(k));
  wait_quiet();

  // READ, SEND and READ, the second READ's response acknowledging the SEND
  init_conn(handle, 24'd300);
  void'(post(handle, 2, OP_READ, 1));
  void'(post(handle, 1, OP_SEND, 1));
  void'(post(handle, 1, OP_READ, 1));
  read_resp(handle, 24'd300);
  read_resp(handle, 24'd301);
  read_resp(handle, 24'd303);
  wait_quiet();
endtask
