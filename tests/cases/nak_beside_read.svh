task automatic case_nak_beside_read();
  int handle;
  wqe_t read;
  wqe_t send[4];

  // RNR NAKs at each of four SENDs behind a READ whose responses are missing
  // all restart at the READ. Five entries a round move the READ through all
  // four ring banks.
  handle = handle_at(0, 3);
  for (int round = 0; round < 4; round++) begin
    init_conn(handle, psn_t'(rng.next()));
    read = post(handle, 2, OP_READ, 1);
    foreach (send[k])
      send[k] = post(handle, 1, OP_SEND, 1);
    foreach (send[k])
      nak_rnr(handle, send[k].first_psn, 5'(k));
    read_resp(handle, read.first_psn);
    read_resp(handle, read.last_psn);
    ack(handle, send[3].last_psn);
    wait_quiet();
  end
endtask
