// Review row F2 at the ports. A READ of connection x is posted before the
// init of x and waits in slice 0 behind a post on the full ring of y. The
// init must discard it: a sequence-error NAK at una after the init restarts
// at una and not at the READ's first PSN, and the READ never completes.
// This is the walker's example: READ 005000 to 005001, una 000100, NAK at
// 000100.

task automatic case_f2_stale_read();
  int x;
  int y;
  longint start;
  longint read_taken;
  bit [31:0] dropped_before;
  bit [31:0] dropped_after;
  wqe_t stale;
  wqe_t write;
  desc_item_t unblock;
  string what;
  x = handle_at(0, 44);
  y = handle_at(0, 45);
  what = $sformatf("F2, READ of %02h behind the full ring of %02h", x, y);
  hold_map(x);
  init_conn(x, 24'h005000);
  places_full_ring(y, unblock);

  // the READ right behind the post that waits
  edge_watch_start();
  void'(post_forced(y, 1, OP_SEND, 0, 1));
  stale = post_forced(x, 2, OP_READ, 1, 0);
  start = cycle;
  while (post_queue.size() > 0 || post_presenting) begin
    @(posedge clk_core);
    if (cycle - start > 200)
      fail($sformatf("%s: the READ was not taken at the north edge", what));
  end
  wait_cycles(8);
  read_taken = edge_post_cycle(x, stale);
  edge_check(stale.first_psn == 24'h005000 && stale.last_psn == 24'h005001 && wqe_post_ready === 1'b0,
             $sformatf("%s: READ 005000 to 005001 taken at edge %0d, wqe_post_ready low behind the wait", what,
                       read_taken));

  // the init at 000100 while nothing moves
  edge_init_still(x, 24'h000100, what);
  edge_watch_stop();

  // the wait ends, then a WRITE at una
  send(unblock);
  wait_cycles(SETTLE_CYCLES);
  write = post(x, 1, OP_WRITE, 1);
  wait_posts_visible();
  wait_quiet();
  read_counter(CNT_DESC_DROPPED, dropped_before);

  // the model expects the restart at 000100; a READ left in the ring moves it
  nak_seq(x, 24'h000100);
  edge_expect_drained(0, 600, $sformatf("%s: NAK 000100", what));
  edge_check(model.conn[x].una == 24'h000100 && model.conn[x].retry,
             $sformatf("%s: sequence-error NAK at 000100 restarted at 000100, not at 005000", what));
  ack(x, write.last_psn);
  read_resp(x, 24'h005000);
  read_resp(x, 24'h005001);
  edge_expect_drained(0, 600, $sformatf("%s: ACK %06h and responses 005000, 005001", what, write.last_psn));
  read_counter(CNT_DESC_DROPPED, dropped_after);
  edge_check(model.conn[x].msn == 1 && model.conn[x].ring.size() == 0 && dropped_after - dropped_before == 2,
             $sformatf("%s: the WRITE completed with msn 1, responses to the READ dropped (CNT_DESC_DROPPED +%0d), the READ never completed",
                       what, dropped_after - dropped_before));
  ack(y, sched_nxt[y] - 24'd1);
  wait_quiet();
endtask
