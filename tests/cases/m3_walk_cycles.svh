task automatic case_m3_walk_cycles();
  int handles[8];
  static bit mapped = 0;

  // slice 1, connections 8 to 15
  for (int i = 0; i < 8; i++)
    handles[i] = handle_at(1, 8 + i);
  if (!mapped) begin
    foreach (handles[i])
      map_handle(handles[i]);
    mapped = 1;
  end
  for (int k = 1; k <= 8; k++) begin
    real spacing;
    int expected;
    foreach (handles[i]) begin
      init_conn(handles[i], psn_t'(rng.next()));
      for (int j = 0; j < k; j++)
        void'(post(handles[i], 1, OP_WRITE, j == k - 1));
    end
    wait_posts_visible();
    wait_quiet();
    cqe_times.delete();
    record_cqe_times = 1;
    foreach (handles[i])
      ack(handles[i], sched_nxt[handles[i]] - 24'd1);
    wait_quiet();
    record_cqe_times = 0;
    spacing = real'(cqe_times[7] - cqe_times[0]) / 7.0;
    expected = (k + 3) / 4;
    note($sformatf("ACK over k=%0d WQEs: %0.2f cycles per descriptor", k, spacing));
    if ($rtoi(spacing + 0.5) != expected)
      fail($sformatf("ACK over %0d WQEs took %0.2f cycles of its slice, expected %0d", k, spacing, expected));
  end
endtask
