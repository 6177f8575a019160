task automatic case_implied_after_retry();
  int handle;
  wqe_t read;

  // SEND 100 lost, so a sequence error at 100, then in the resend the response
  // 101 of READ 101-102 is lost: the implied NAK moves una and sends again
  handle = handle_at(2, 2);
  init_conn(handle, 24'h000100);
  void'(post(handle, 1, OP_SEND, 1));
  read = post(handle, 2, OP_READ, 1);
  nak_seq(handle, 24'h000100);
  read_resp(handle, read.last_psn);
  wait_quiet();
  read_resp(handle, read.first_psn);
  read_resp(handle, read.last_psn);
  wait_quiet();

  // one lost response of a four-packet READ, the three after it arriving
  init_conn(handle, 24'h000100);
  void'(post(handle, 1, OP_SEND, 1));
  read = post(handle, 4, OP_READ, 1);
  for (int k = 1; k < 4; k++)
    read_resp(handle, read.first_psn + 24'(k));
  wait_quiet();
  for (int k = 0; k < 4; k++)
    read_resp(handle, read.first_psn + 24'(k));
  wait_quiet();
endtask
