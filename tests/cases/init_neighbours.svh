// Review row P4 again, with neighbours. An init discards only the stale posts
// of its own connection x: posts of w in the same slice, of x2 with the same
// connection number in slice 1 and of v in slice 2 are kept wherever they
// are at the acceptance edge, and so is a post of x right behind the init.

function automatic void neighbours_handles(output int x, output int w, output int x2, output int v);
  x = handle_at(0, 51);
  w = handle_at(0, 52);
  x2 = handle_at(1, 51);
  v = handle_at(2, 53);
endfunction

task automatic neighbours_start(psn_t old_psn);
  int x;
  int w;
  int x2;
  int v;
  neighbours_handles(x, w, x2, v);
  hold_map(x);
  hold_map(w);
  hold_map(x2);
  hold_map(v);
  init_conn(x, old_psn);
  init_conn(w, psn_t'(rng.next()));
  init_conn(x2, psn_t'(rng.next()));
  init_conn(v, psn_t'(rng.next()));
endtask

// each neighbour's posts all completed by an ACK at its last one
task automatic neighbours_expect(int handle, int count, string what);
  int done;
  if (count == 0)
    return;
  done = model.conn[handle].msn;
  ack(handle, sched_nxt[handle] - 24'd1);
  edge_expect_drained(handle / 64, 600, $sformatf("%s: ACK %06h of %02h", what, sched_nxt[handle] - 24'd1, handle));
  edge_check(model.conn[handle].ring.size() == 0 && model.conn[handle].msn - done == count,
             $sformatf("%s: all %0d posts of %02h kept", what, count, handle));
endtask

// posts at every edge around the acceptance edge in free flow, mixed with
// the neighbours': x at -4 (written at -1) and -1 (in the pin register), w
// at -3 (written at the edge), x2 at -2 (moving into slice 1), x at 0, v at
// 1 and x2 at 2
task automatic neighbours_flow();
  int x;
  int w;
  int x2;
  int v;
  int slot[7];
  int who[7];
  longint accepted;
  psn_t new_psn;
  post_item_t items[$];
  post_item_t stale[$];
  post_item_t kept[$];
  string what;
  neighbours_handles(x, w, x2, v);
  what = $sformatf("neighbours of %02h in flow", x);
  neighbours_start(24'h700000);
  wait_quiet();
  who = '{x, w, x2, x, x, v, x2};
  new_psn = 24'h400000;
  edge_watch_start();
  edge_init_start(x, new_psn, 2, accepted);
  foreach (who[k]) begin
    if (k == 4)
      sched_nxt[x] = new_psn;
    items.push_back(edge_post_item(who[k], k % 2 ? OP_WRITE : OP_SEND));
    if (who[k] == x)
      if (k < 4)
        stale.push_back(items[k]);
      else
        kept.push_back(items[k]);
  end
  edge_at(accepted - 5);
  foreach (items[k])
    post_queue.push_back(items[k]);
  edge_init_finish(x, new_psn, accepted, what);
  while (post_queue.size() > 0 || post_presenting)
    @(posedge clk_core);
  edge_watch_stop();
  foreach (items[k])
    edge_check(edge_post_cycle(who[k], items[k].wqe) == accepted - 4 + k,
               $sformatf("%s: post of %02h taken at edge %0d, %0d from the acceptance edge", what, who[k],
                         edge_post_cycle(who[k], items[k].wqe), k - 4));
  places_expect_kept(x, stale, kept, what);
  neighbours_expect(w, 1, what);
  neighbours_expect(x2, 2, what);
  neighbours_expect(v, 1, what);
endtask

// The held slice has x, w, x and w in its buffer, register and spare entry,
// and the skid holds x and then x2. After the init, which stays held in the
// slice, a post of x made after the INIT_CMD access has completed is kept
// behind it, and v in slice 2 is written meanwhile.
task automatic neighbours_held();
  int x;
  int w;
  int x2;
  int v;
  int who[6];
  longint accepted;
  psn_t new_psn;
  post_item_t items[$];
  post_item_t stale[$];
  post_item_t kept[$];
  string what;
  neighbours_handles(x, w, x2, v);
  what = $sformatf("neighbours of %02h held", x);
  neighbours_start(24'h700000);
  places_hold(0);
  who = '{x, w, x, w, x, x2};
  foreach (who[k]) begin
    items.push_back(edge_post_item(who[k], OP_WRITE));
    post_queue.push_back(items[k]);
    if (who[k] == x)
      stale.push_back(items[k]);
  end
  while (post_queue.size() > 0 || post_presenting)
    @(posedge clk_core);
  wait_cycles(8);
  new_psn = 24'h400000;
  edge_init_start(x, new_psn, 2, accepted);
  edge_expect_still(accepted, $sformatf("%s, six posts above the ring", what));
  edge_init_finish(x, new_psn, accepted, what);

  // the access has completed with the init still in the slice
  sched_nxt[x] = new_psn;
  kept.push_back(edge_post_item(x, OP_WRITE_IMM));
  post_queue.push_back(kept[0]);
  void'(post(v, 1, OP_SEND, 1));
  wait_cycles(40);
  edge_check(post_queue.size() == 0 && !post_presenting && model.conn[v].ring.size() == 1,
             $sformatf("%s: post of %02h after the access and one of %02h taken while the init is held", what, x, v));
  places_release();
  places_expect_kept(x, stale, kept, what);
  neighbours_expect(w, 2, what);
  neighbours_expect(x2, 1, what);
  neighbours_expect(v, 1, what);
endtask

// +part=N runs the Nth part alone
task automatic case_init_neighbours();
  int only;
  if (!$value$plusargs("part=%d", only))
    only = 0;
  if (only == 0 || only == 1)
    neighbours_flow();
  if (only == 0 || only == 2)
    neighbours_held();
endtask
