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

  // a different number of WQEs through each ring first, so that the rings'
  // heads sit in different banks
  foreach (handles[i]) begin
    init_conn(handles[i], psn_t'(rng.next()));
    for (int j = 0; j < i % 4; j++)
      void'(post(handles[i], 1, OP_SEND, 0));
    if (i % 4 != 0)
      ack(handles[i], sched_nxt[handles[i]] - 24'd1);
  end
  wait_quiet();

  // every ring holds eight WQEs, and the ACK ends on the k-th
  for (int k = 1; k <= 8; k++) begin
    real spacing;
    int longest;
    int expected;
    psn_t ends[8];
    foreach (handles[i]) begin
      init_conn(handles[i], psn_t'(rng.next()));
      for (int j = 0; j < 8; j++) begin
        wqe_t wqe;
        wqe = post(handles[i], 1, OP_WRITE, j == k - 1);
        if (j == k - 1)
          ends[i] = wqe.last_psn;
      end
    end
    wait_posts_visible();
    wait_quiet();
    cqe_times.delete();
    record_cqe_times = 1;
    foreach (handles[i])
      ack(handles[i], ends[i]);
    wait_quiet();
    record_cqe_times = 0;
    spacing = real'(cqe_times[7] - cqe_times[0]) / 7.0;
    longest = 0;
    for (int i = 1; i < 8; i++)
      if (cqe_times[i] - cqe_times[i - 1] > longest)
        longest = int'(cqe_times[i] - cqe_times[i - 1]);
    expected = (k + 3) / 4;
    note($sformatf("ACK over k=%0d WQEs: %0.2f cycles per descriptor, %0d at most", k, spacing, longest));
    if ($rtoi(spacing + 0.5) != expected || longest > expected)
      fail($sformatf("ACK over %0d WQEs took %0.2f cycles of its slice and %0d at most, expected %0d",
                     k, spacing, longest, expected));
  end
endtask
