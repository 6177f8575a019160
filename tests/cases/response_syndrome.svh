task automatic case_response_syndrome();
  int handle;

  // SEND 49, READ 50-53 and WRITE 54, every response with a syndrome that an ACK or NAK would act on
  handle = handle_at(3, 3);
  init_conn(handle, 24'd49);
  void'(post(handle, 1, OP_SEND, 1));
  void'(post(handle, 4, OP_READ, 1));
  void'(post(handle, 1, OP_WRITE, 1));
  send(make_desc(handle, 24'd50, SYN_SEQ, 1'b1));
  send(make_desc(handle, 24'd52, SYN_INVALID_REQ, 1'b1));
  send(make_desc(handle, 24'd51, SYN_RNR | 8'h1F, 1'b1));
  send(make_desc(handle, 24'd52, 8'hFF, 1'b1));
  send(make_desc(handle, 24'd53, SYN_REMOTE_ACCESS, 1'b1));
  send(make_desc(handle, 24'd54, SYN_INVALID_RD, 1'b1));
  wait_quiet();
  if (model.conn[handle].error || model.conn[handle].ring.size() != 1 || model.conn[handle].una != 24'd54)
    fail("the model took a read response's syndrome into account");
  ack(handle, 24'd54);
  wait_quiet();
endtask
