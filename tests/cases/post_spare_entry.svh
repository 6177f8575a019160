task automatic case_post_spare_entry();
  int g;
  int h;
  int other;
  wqe_t posted[$];
  wqe_t last_other;

  // Six posts to a connection whose init waits in its held slice: the slice
  // takes two and stops, the register above it takes the third and its spare
  // entry the fourth, and the rest wait at the north edge with a post for
  // slice 1 behind them. Once the init is through, all six reach the ring in
  // the order they were posted, and the ACK at the last completes them in
  // that order. Slices 2 and 0.
  other = handle_at(1, 31);
  hold_map(other);
  init_conn(other, psn_t'(rng.next()));
  for (int slice = 2; slice >= 0; slice -= 2) begin
    g = handle_at(slice, 30);
    h = handle_at(slice, 31);
    hold_init_and_post(g, h, RING_DEPTH, psn_t'(rng.next()), 6, 13'(rng.next()), posted, other);
    hold_expect_posts_kept(h, posted, $sformatf("six posts behind the init of slice %0d", slice));
    last_other = model.conn[other].ring[model.conn[other].ring.size() - 1];
    ack(other, last_other.last_psn);
    wait_quiet();
  end
endtask
