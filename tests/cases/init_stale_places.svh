// Stale posts of a connection in every place above its ring, and in every
// move between those places, at the edge at which the slice accepts the
// connection's init. Each must be discarded, and a post taken at that edge
// or later kept.
//
// Two stops line posts up. An init of another connection held in s0 of the
// slice's pipeline (the hold of init_post_race.svh with seven ACKs) stops
// the slice from writing posts without stopping the steering unit, so the
// two-entry buffer, the post register and its spare entry fill in that order
// and the north skid buffer takes the rest. A post on a full ring stops the
// steering unit as well, and an ACK of that ring ends the wait at a planned
// edge.

localparam int PLACES_HOLD_ACKS = 7;

// An ACK taken at the west port lets the post waiting on its full ring be
// written ten edges later. Once the hold ends, the first post behind the
// held init is written nine edges after cqe_ready rises.
localparam int PLACES_ACK_WRITE = 10;
localparam int PLACES_RELEASE_WRITE = 9;
localparam psn_t PLACES_OLD_PSN = 24'h500000;
localparam psn_t PLACES_NEW_PSN = 24'h200000;

// connections of a slice: the held ACKs, the held init, the connection under
// test and a full ring
function automatic int places_handle(int slice, int role);
  return handle_at(slice, 36 + role);
endfunction

// the slice's pipeline held with an init of another connection in it: in
// s0 after seven ACKs, in the init skid buffer after eight, so that the next
// init then waits at the slice port
task automatic places_hold(int slice, int acks = PLACES_HOLD_ACKS);
  int g;
  int z;
  wqe_t ring[$];
  g = places_handle(slice, 0);
  z = places_handle(slice, 1);
  hold_map(g);
  hold_map(z);
  init_conn(g, psn_t'(rng.next()));
  for (int k = 0; k < acks; k++)
    ring.push_back(post(g, 1, OP_SEND, 1));
  wait_posts_visible();
  wait_quiet();
  hold_fill_cqe_path(slice == 3 ? 1 : 3);
  foreach (ring[k])
    ack(g, ring[k].last_psn);
  hold_wait_descriptors_taken(200);
  wait_cycles(12);
  init_conn(z, psn_t'(rng.next()));
  wait_cycles(4);
endtask

task automatic places_release();
  cqe_ready_mode = 0;
  wait_quiet();
endtask

// the hold ends while a post still waits, which keeps the bench from quiet
task automatic places_release_posts_waiting();
  longint start;
  bit owed;
  cqe_ready_mode = 0;
  start = cycle;
  do begin
    @(posedge clk_core);
    owed = desc_queue.size() > 0 || desc_presenting;
    for (int s = 0; s < 4; s++)
      if (model.cqe_queue[s].size() > 0 || model.rtx_queue[s].size() > 0)
        owed = 1;
    if (cycle - start > 4000)
      fail("the held slice's completions did not leave");
  end while (owed);
endtask

// stale posts of x queued for the north port, taken back to back
task automatic places_fill(int x, int count, ref post_item_t stale[$]);
  for (int k = 0; k < count; k++) begin
    stale.push_back(edge_post_item(x, k % 2 ? OP_WRITE : OP_SEND));
    post_queue.push_back(stale[stale.size() - 1]);
  end
  while (post_queue.size() > 0 || post_presenting)
    @(posedge clk_core);
  wait_cycles(8);
endtask

// posts at edges relative to the acceptance edge, stale before it and new
// from it on, queued together so that the north port takes one an edge
task automatic places_around(int x, int first, int last, longint accepted,
                             ref post_item_t stale[$], ref post_item_t kept[$]);
  post_item_t around[$];
  for (int offset = first; offset <= last; offset++) begin
    if (offset == 0)
      sched_nxt[x] = PLACES_NEW_PSN;
    around.push_back(edge_post_item(x, offset < 0 ? OP_WRITE : OP_WRITE_IMM));
    if (offset < 0)
      stale.push_back(around[around.size() - 1]);
    else
      kept.push_back(around[around.size() - 1]);
  end
  if (last < 0)
    sched_nxt[x] = PLACES_NEW_PSN;
  edge_at(accepted + first - 1);
  foreach (around[k])
    post_queue.push_back(around[k]);
endtask

// every post taken at its edge, if one was planned
function automatic void places_check_taken(int x, post_item_t posts[$], longint accepted, int first,
                                           string what);
  foreach (posts[k])
    edge_check(edge_post_cycle(x, posts[k].wqe) == accepted + first + k,
               $sformatf("%s: post %06h taken at edge %0d, %0d from the acceptance edge", what,
                         posts[k].wqe.first_psn, edge_post_cycle(x, posts[k].wqe), first + k));
endfunction

// The ACK at the last kept post completes the kept posts and nothing else.
// A stale post written behind the init holds a later PSN, so it stops the
// ACK at the head of the ring.
task automatic places_expect_kept(int x, post_item_t stale[$], post_item_t kept[$], string what);
  wqe_t last;
  last = kept[kept.size() - 1].wqe;
  ack(x, last.last_psn);
  edge_expect_drained(x / 64, 600, $sformatf("%s: ACK %06h at the last kept post",
                                             what, last.last_psn));
  edge_check(model.conn[x].ring.size() == 0 && model.conn[x].msn == kept.size(),
             $sformatf("%s: %0d stale posts discarded, %0d posts from the acceptance edge on kept",
                       what, stale.size(), kept.size()));
endtask

// stale posts fill the held slice's path and an init arrives while they wait
task automatic places_static(int slice, int fill);
  int x;
  longint accepted;
  post_item_t stale[$];
  post_item_t kept[$];
  string what;
  x = places_handle(slice, 2);
  what = $sformatf("%0d stale posts of %02h held in place", fill, x);
  hold_map(x);
  init_conn(x, PLACES_OLD_PSN);
  places_hold(slice);
  edge_watch_start();
  places_fill(x, fill, stale);
  edge_init_start(x, PLACES_NEW_PSN, 2, accepted);
  sched_nxt[x] = PLACES_NEW_PSN;
  kept.push_back(edge_post_item(x, OP_WRITE_IMM));
  post_queue.push_back(kept[0]);
  edge_expect_still(accepted, what);
  edge_init_finish(x, PLACES_NEW_PSN, accepted, what);
  places_release();
  edge_watch_stop();
  edge_check(edge_post_cycle(x, kept[0].wqe) > accepted,
             $sformatf("%s: the post behind them taken at edge %0d, after the acceptance edge %0d", what,
                       edge_post_cycle(x, kept[0].wqe), accepted));
  places_expect_kept(x, stale, kept, what);
endtask

// stale posts fill part of the held slice's path, then posts at edges around
// the acceptance edge move into it
task automatic places_moving(int slice, int fill, int first, int last, string move);
  int x;
  longint accepted;
  post_item_t stale[$];
  post_item_t around_stale[$];
  post_item_t kept[$];
  string what;
  x = places_handle(slice, 2);
  what = $sformatf("%s at the acceptance edge of %02h", move, x);
  hold_map(x);
  init_conn(x, PLACES_OLD_PSN);
  places_hold(slice);
  edge_watch_start();
  places_fill(x, fill, stale);
  edge_init_start(x, PLACES_NEW_PSN, 2, accepted);
  places_around(x, first, last, accepted, around_stale, kept);
  edge_init_finish(x, PLACES_NEW_PSN, accepted, what);
  wait_cycles(4);
  edge_check(post_queue.size() == 0 && !post_presenting,
             $sformatf("%s: the north port took every post planned around the edge", what));
  places_check_taken(x, around_stale, accepted, first, what);
  places_check_taken(x, kept, accepted, 0, what);
  places_release();
  edge_watch_stop();
  foreach (around_stale[k])
    stale.push_back(around_stale[k]);
  places_expect_kept(x, stale, kept, what);
endtask

// a full ring of y in the slice, and the ACK that frees one slot of it
task automatic places_full_ring(int y, output desc_item_t unblock);
  wqe_t oldest;
  hold_map(y);
  init_conn(y, psn_t'(rng.next()));
  for (int k = 0; k < RING_DEPTH; k++)
    void'(post(y, 1, OP_WRITE, 0));
  wait_posts_visible();
  wait_quiet();
  oldest = model.conn[y].ring[0];
  unblock = make_desc(y, oldest.last_psn, ack_syndrome(), 1'b0);
  unblock.free = 1;
  blocked_allowed = 1;
endtask

// An ACK taken at the west port lag edges before the acceptance edge ends
// the wait of a post on a full ring. The post queued behind the stale ones
// is taken once the north port opens again.
task automatic places_unblock(int x, longint accepted, int lag, desc_item_t unblock,
                              ref post_item_t kept[$], input string what);
  sched_nxt[x] = PLACES_NEW_PSN;
  kept.push_back(edge_post_item(x, OP_WRITE_IMM));
  edge_at(accepted - lag - 1);
  send(unblock);
  post_queue.push_back(kept[0]);
  edge_init_finish(x, PLACES_NEW_PSN, accepted, what);
  while (post_queue.size() > 0 || post_presenting)
    @(posedge clk_core);
  wait_cycles(2);
  edge_watch_stop();
endtask

// The kept post is checked first, so that a stale post written behind the
// init is what fails on an RTL that keeps it. Then the edges that lined the
// move up: the ACK or release at its edge, and the north port open again
// resume edges after the acceptance edge.
task automatic places_expect_aligned(int x, post_item_t stale[$], post_item_t kept[$], longint accepted,
                                     longint released, int lag, int resume, string what);
  places_expect_kept(x, stale, kept, what);
  edge_check(released == accepted - lag,
             $sformatf("%s: wait ended by the edge %0d, %0d before the acceptance edge", what, released, lag));
  edge_check(edge_post_cycle(x, kept[0].wqe) == accepted + resume,
             $sformatf("%s: north port open again at edge %0d, %0d after the acceptance edge", what,
                       edge_post_cycle(x, kept[0].wqe), resume));
endtask

// A post waits on the full ring of y with stale posts of x behind it: one in
// the buffer, one in the register and two in the skid entries.
task automatic places_blocked(int slice, int lag, int resume, string move);
  int x;
  int y;
  longint accepted;
  post_item_t stale[$];
  post_item_t kept[$];
  desc_item_t unblock;
  string what;
  x = places_handle(slice, 2);
  y = places_handle(slice, 3);
  what = $sformatf("%s at the acceptance edge of %02h", move, x);
  hold_map(x);
  init_conn(x, PLACES_OLD_PSN);
  places_full_ring(y, unblock);
  edge_watch_start();
  void'(post_forced(y, 1, OP_SEND, 0, 1));
  places_fill(x, 4, stale);
  edge_init_start(x, PLACES_NEW_PSN, 10, accepted);
  places_unblock(x, accepted, lag, unblock, kept, what);
  places_expect_aligned(x, stale, kept, accepted, edge_desc_cycle(unblock.data), lag, resume, what);
endtask

// The held init stops the slice with stale posts in its buffer, register,
// spare entry and skid. The hold ends so that the slice writes the first of
// them an edge before the acceptance edge.
task automatic places_spare_to_register(int slice, int lag, int resume, string move);
  int x;
  longint accepted;
  longint released;
  post_item_t stale[$];
  post_item_t kept[$];
  string what;
  x = places_handle(slice, 2);
  what = $sformatf("%s at the acceptance edge of %02h", move, x);
  hold_map(x);
  init_conn(x, PLACES_OLD_PSN);
  places_hold(slice);
  edge_watch_start();
  places_fill(x, 6, stale);
  edge_init_start(x, PLACES_NEW_PSN, 10, accepted);
  sched_nxt[x] = PLACES_NEW_PSN;
  kept.push_back(edge_post_item(x, OP_WRITE_IMM));
  post_queue.push_back(kept[0]);
  edge_at(accepted - lag - 1);
  cqe_ready_mode = 0;
  released = cycle + 1;
  edge_init_finish(x, PLACES_NEW_PSN, accepted, what);
  wait_quiet();
  edge_watch_stop();
  places_expect_aligned(x, stale, kept, accepted, released, lag, resume, what);
endtask

// The held init stops slice 0 with stale posts in its buffer and register. A
// post of w waits on the full ring of w in another slice, and stops the skid
// with two stale posts in it, behind two posts of v for a third slice that
// pass before the stop.
task automatic places_skid_to_spare(int slice, int lag, int resume, string move);
  int x;
  int w;
  int v;
  longint accepted;
  post_item_t stale[$];
  post_item_t later[$];
  post_item_t kept[$];
  desc_item_t unblock;
  string what;
  x = places_handle(slice, 2);
  w = places_handle((slice + 2) % 4, 3);
  v = places_handle((slice + 1) % 4, 4);
  what = $sformatf("%s at the acceptance edge of %02h", move, x);
  hold_map(x);
  hold_map(v);
  init_conn(x, PLACES_OLD_PSN);
  init_conn(v, psn_t'(rng.next()));
  places_full_ring(w, unblock);
  places_hold(slice);
  edge_watch_start();
  places_fill(x, 3, stale);
  void'(post_forced(w, 1, OP_SEND, 0, 1));
  void'(post(v, 1, OP_WRITE, 1));
  void'(post(v, 1, OP_WRITE, 1));
  places_fill(x, 2, later);
  foreach (later[k])
    stale.push_back(later[k]);
  edge_init_start(x, PLACES_NEW_PSN, 10, accepted);
  places_unblock(x, accepted, lag, unblock, kept, what);
  places_release();
  places_expect_aligned(x, stale, kept, accepted, edge_desc_cycle(unblock.data), lag, resume, what);
  ack(v, sched_nxt[v] - 24'd1);
  wait_quiet();
endtask

// +part=N runs the Nth alone
task automatic case_init_stale_places();
  int only;
  if (!$value$plusargs("part=%d", only))
    only = 0;

  // every place at once: both buffer entries, the register, the spare entry
  // and both skid entries
  if (only == 0 || only == 1)
    places_static(0, 6);

  // a post leaving the pin register into a skid entry, into the spare entry
  // by the bypass, and into the register by the bypass while the one ahead
  // moves into the slice
  if (only == 0 || only == 2)
    places_moving(0, 4, -1, 0, "pin register to skid entry");
  if (only == 0 || only == 3)
    places_moving(0, 3, -1, 0, "pin register to spare entry");
  if (only == 0 || only == 4)
    places_moving(0, 1, -2, 0, "register into the slice, pin register to register");

  // moves as a wait on a full ring or the held init ends
  if (only == 0 || only == 5)
    places_blocked(0, PLACES_ACK_WRITE + 1, 1, "ring write, register into the slice, skid entry to register");
  if (only == 0 || only == 6)
    places_blocked(0, PLACES_ACK_WRITE, 2, "head written, second buffer entry moving up");
  if (only == 0 || only == 7)
    places_spare_to_register(0, PLACES_RELEASE_WRITE + 1, 1, "spare entry to register");
  if (only == 0 || only == 8)
    places_skid_to_spare(0, PLACES_ACK_WRITE + 1, 1, "skid entry to spare entry");
endtask
