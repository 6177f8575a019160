// Review row h1: hresetn ends the INIT_CMD access of x early, while its init
// waits at the port of a held slice. The init stays presented and the slice
// takes it once the hold ends. Posts of x taken before the access and those
// taken after the reset but before the slice took the init are discarded,
// and a post taken after that is kept, at the PSN of the abandoned access.

localparam psn_t HRESET_OLD_PSN = 24'h600000;
localparam psn_t HRESET_NEW_PSN = 24'h300000;

task automatic case_init_hreset();
  int x;
  longint kept_taken;
  post_item_t stale[$];
  post_item_t after_reset[$];
  post_item_t kept[$];
  wqe_t last;
  string what;
  x = handle_at(0, 50);
  what = $sformatf("INIT_CMD of %02h cut short by hresetn", x);
  hold_map(x);
  init_conn(x, HRESET_OLD_PSN);

  // another init in the held slice's init skid, stale posts stopped behind it
  places_hold(0, RING_DEPTH);
  edge_watch_start();
  places_fill(x, 3, stale);

  // the access waits, and hresetn ends it
  busy[x] = 1;
  init_settled[x] = 0;
  reg_write(REG_INIT_PSN, 32'(HRESET_NEW_PSN));
  mid_command_start(REG_INIT_CMD, 32'(x));
  repeat (16) @(posedge hclk);
  edge_check(!mid_command_done, $sformatf("%s: access still open with the slice held", what));
  mid_command_hresetn(0.0);
  wait (mid_command_done);
  edge_check(mid_command_op.aborted, $sformatf("%s: access ended by hresetn, not by the slice", what));

  // posts after the reset and before the slice takes the init
  places_fill(x, 2, after_reset);
  foreach (after_reset[k])
    stale.push_back(after_reset[k]);
  wait_cycles(40);

  // the hold ends and the slice takes the init, then a post at the init's PSN
  places_release_posts_waiting();
  wait_cycles(60);
  sched_nxt[x] = HRESET_NEW_PSN;
  kept.push_back(edge_post_item(x, OP_WRITE_IMM));
  post_queue.push_back(kept[0]);
  while (post_queue.size() > 0 || post_presenting)
    @(posedge clk_core);
  edge_watch_stop();
  kept_taken = edge_post_cycle(x, kept[0].wqe);
  model.init(x, HRESET_NEW_PSN, kept_taken);
  wqe_count[x] = 0;
  push_init_settle(x);
  busy[x] = 0;

  // the ACK at the init's PSN completes the kept post and nothing else
  last = kept[0].wqe;
  ack(x, last.last_psn);
  edge_expect_drained(0, 600, $sformatf("%s: ACK %06h at the last kept post", what, last.last_psn));
  edge_check(model.conn[x].ring.size() == 0 && model.conn[x].msn == 1,
             $sformatf("%s: %0d stale posts discarded, 2 of them taken after hresetn; the post at %06h taken at edge %0d kept",
                       what, stale.size(), HRESET_NEW_PSN, kept_taken));
endtask
