task automatic case_r2_queues_full();
  int handles[$];
  longint low_before;
  wqe_t ring[32][8];

  // eight connections a slice, every WQE signaled, three RNR NAKs each
  for (int c = 0; c < 8; c++)
    for (int s = 0; s < 4; s++)
      handles.push_back(handle_at(s, c));
  for (int i = 16; i < 32; i++)
    map_handle(handles[i]);
  foreach (handles[i]) begin
    init_conn(handles[i], psn_t'(rng.next()));
    for (int k = 0; k < 8; k++)
      ring[i][k] = post(handles[i], 1 + k % 2, any_send_opcode(), 1);
  end
  wait_posts_visible();

  // more records than the CQE staging buffer and the retransmit queues hold,
  // and the backlog then leaves with the slices taking turns
  check_turns = 1;
  turn_slice = -1;
  turn_backlog = 16;
  cqe_ready_mode = 3;
  rtx_ready_mode = 3;
  low_before = ready_low_cycles;
  for (int k = 0; k < 8; k++)
    foreach (handles[i]) begin
      if (k == 1 || k == 4 || k == 6)
        nak_rnr(handles[i], ring[i][k].first_psn, 5'(k));
      ack(handles[i], ring[i][k].last_psn);
    end
  wait_cycles(320);
  note($sformatf("queues full: rx_desc_ready low for %0d cycles, %0d descriptors still waiting",
                 ready_low_cycles - low_before, desc_queue.size()));
  if (ready_low_cycles == low_before)
    fail("rx_desc_ready never fell with both sending interfaces stalled");
  cqe_ready_mode = 0;
  rtx_ready_mode = 0;
  wait_quiet();
  check_turns = 0;
endtask
