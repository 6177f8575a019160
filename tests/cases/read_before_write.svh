task automatic case_read_before_write();
  int handle;

  // READ 10-13 then WRITE 14, the READ's responses lost, ACK 14
  handle = handle_at(0, 1);
  init_conn(handle, 24'd10);
  void'(post(handle, 4, OP_READ, 1));
  void'(post(handle, 1, OP_WRITE, 1));
  ack(handle, 24'd14);
  wait_quiet();
  for (int p = 10; p <= 13; p++)
    read_resp(handle, 24'(p));
  ack(handle, 24'd14);
  wait_quiet();

  // the same ring with a sequence error NAK at 15
  handle = handle_at(1, 1);
  init_conn(handle, 24'd10);
  void'(post(handle, 4, OP_READ, 1));
  void'(post(handle, 1, OP_WRITE, 1));
  void'(post(handle, 1, OP_WRITE, 1));
  nak_seq(handle, 24'd15);
  wait_quiet();
  for (int p = 10; p <= 13; p++)
    read_resp(handle, 24'(p));
  ack(handle, 24'd15);
  wait_quiet();
endtask
