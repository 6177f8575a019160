task automatic case_response_meets_post();
  int handle;
  wqe_t read;
  wqe_t write;

  // an in-order read response and a post to the same connection meet at
  // several offsets, in slices 0 and 2
  for (int slice = 0; slice < 4; slice += 2) begin
    handle = handle_at(slice, 3);
    init_conn(handle, psn_t'(rng.next()));
    for (int offset = -2; offset <= 8; offset++) begin
      read = post(handle, 2, OP_READ, 1);
      wait_posts_visible();
      wait_quiet();
      if (offset >= 0) begin
        read_resp(handle, read.first_psn);
        wait_cycles(offset);
        write = post(handle, 3, OP_WRITE, 1);
      end else begin
        write = post(handle, 3, OP_WRITE, 1);
        wait_cycles(-offset);
        read_resp(handle, read.first_psn);
      end
      wait_quiet();
      read_resp(handle, read.last_psn);
      ack(handle, write.last_psn);
      wait_quiet();
    end
  end
endtask
