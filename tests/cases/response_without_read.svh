task automatic case_response_without_read();
  int handle;
  wqe_t send;

  // a read response that stops at a SEND moves una to its PSN, so a NAK
  // below that PSN is out of the window
  for (int slice = 0; slice < 4; slice++) begin
    handle = handle_at(slice, 3);
    init_conn(handle, psn_t'(rng.next()));
    send = post(handle, 3, OP_SEND, 1);
    read_resp(handle, send.first_psn + 24'd1);
    nak_seq(handle, send.first_psn);
    ack(handle, send.last_psn);
    wait_quiet();
  end
endtask
