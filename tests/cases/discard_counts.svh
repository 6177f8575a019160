// Review rows H4 and h3: a discarded post counts nowhere. A post of x waiting
// on the full ring of x adds to CNT_POST_BLOCKED until the init of x discards
// it, and not one cycle after, even while the init itself is still held in
// the slice. Stale posts of x behind a post on the full ring of y are not
// counted as held, so a sleep request drops and counts only the post of y and
// a post of w behind them.

localparam int COUNTS_HELD_CYCLES = 200;

task automatic counts_blocked(int slice);
  int x;
  longint accepted;
  bit [31:0] at_start;
  bit [31:0] waiting;
  bit [31:0] discarded;
  bit [31:0] later;
  wqe_t last;
  string what;
  x = handle_at(slice, 47);
  what = $sformatf("post on the full ring of %02h", x);
  hold_map(x);
  init_conn(x, psn_t'(rng.next()));
  for (int k = 0; k < RING_DEPTH; k++)
    void'(post(x, 1, OP_WRITE, 0));
  wait_posts_visible();
  wait_quiet();

  // the slice held with an init of another connection, then the ninth post
  places_hold(slice);
  blocked_allowed = 1;
  read_counter(CNT_POST_BLOCKED, at_start);
  void'(post_forced(x, 1, OP_SEND, 1, 1));
  wait_cycles(40);
  read_counter(CNT_POST_BLOCKED, waiting);
  edge_check(waiting - at_start >= 30 && wqe_post_ready === 1'b0,
             $sformatf("%s: CNT_POST_BLOCKED +%0d while it waits, wqe_post_ready low", what, waiting - at_start));

  // the init is taken while the slice stays held
  edge_init_start(x, psn_t'(rng.next()), 2, accepted);
  sched_nxt[x] = model.conn[x].una;
  edge_init_finish(x, sched_nxt[x], accepted, what);
  sched_nxt[x] = model.conn[x].nxt;
  read_counter(CNT_POST_BLOCKED, discarded);
  wait_cycles(COUNTS_HELD_CYCLES);
  read_counter(CNT_POST_BLOCKED, later);
  edge_check(later == discarded,
             $sformatf("%s: CNT_POST_BLOCKED +%0d over %0d cycles after the init discarded it, the init still held",
                       what, later - discarded, COUNTS_HELD_CYCLES));
  edge_check(wqe_post_ready === 1'b1,
             $sformatf("%s: wqe_post_ready high again with no post waiting", what));
  places_release();

  // the ring holds only what is posted after the init
  last = post(x, 1, OP_WRITE_IMM, 1);
  ack(x, last.last_psn);
  edge_expect_drained(slice, 600, $sformatf("%s: ACK %06h", what, last.last_psn));
  edge_check(model.conn[x].msn == 1, $sformatf("%s: the first post after the init completed with msn 1", what));
endtask

task automatic counts_dropped(int slice);
  int x;
  int y;
  int w;
  post_item_t stale[$];
  post_item_t behind[$];
  desc_item_t unblock;
  bit [31:0] dropped_before;
  bit [31:0] dropped_after;
  string what;
  x = handle_at(slice, 47);
  y = handle_at(slice, 48);
  w = handle_at(slice, 49);
  what = $sformatf("stale posts of %02h behind the full ring of %02h", x, y);
  hold_map(x);
  hold_map(w);
  init_conn(x, psn_t'(rng.next()));
  init_conn(w, psn_t'(rng.next()));
  places_full_ring(y, unblock);

  // a post of y waits, three of x and one of w behind it
  void'(post_forced(y, 1, OP_SEND, 1, 1));
  for (int k = 0; k < 3; k++) begin
    stale.push_back(edge_post_item(x, OP_WRITE));
    post_queue.push_back(stale[k]);
  end
  behind.push_back(edge_post_item(w, OP_WRITE));
  post_queue.push_back(behind[0]);
  while (post_queue.size() > 0 || post_presenting)
    @(posedge clk_core);
  wait_cycles(8);
  edge_check(wqe_post_ready === 1'b0 && model.held.size() == 5,
             $sformatf("%s: a post of %02h and one of %02h held with them, wqe_post_ready low", what, y, w));
  edge_init_still(x, psn_t'(rng.next()), what);
  edge_check(model.held.size() == 2, $sformatf("%s: the model holds the post of %02h and the one of %02h", what, y, w));

  // sleep drops the two real posts
  read_counter(CNT_POST_DROPPED, dropped_before);
  check_dropped(dropped_before);
  reg_write(REG_POWER_CMD, 32'h1);
  wait_power_state(PWR_OFF, 4000);
  model.slices_off();
  for (int h = 0; h < 256; h++)
    init_settled[h] = 0;
  read_counter(CNT_POST_DROPPED, dropped_after);
  edge_check(dropped_after - dropped_before == 2,
             $sformatf("%s: sleep counted %0d dropped posts, the post of %02h and the one of %02h", what,
                       dropped_after - dropped_before, y, w));
  check_dropped(dropped_after);

  // every connection again after the wake
  reg_write(REG_POWER_CMD, 32'h2);
  wait_power_state(PWR_ON, 4000);
  wait_engine_ready();
  foreach (active_list[i])
    init_conn(active_list[i], psn_t'(rng.next()));
endtask

// The sleep request clears every connection, so this goes last in its run.
// +part=N runs the Nth part alone.
task automatic case_discard_counts();
  int only;
  if (!$value$plusargs("part=%d", only))
    only = 0;
  if (only == 0 || only == 1)
    counts_blocked(0);
  if (only == 0 || only == 2)
    counts_dropped(0);
endtask
