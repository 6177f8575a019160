// An init held inside a slice's pipeline, and posts made after its INIT_CMD
// access completed (meeting point "Init and post, one connection"; review P4,
// tests/cases/model_post_after_init.txt).
//
// A slice's pipeline is held when its completion records find no room: with
// cqe_ready low, signaled completions of a filler slice fill the engine's CQE
// staging, and then a few single-WQE ACKs to the slice under test fill its own
// path. Every ACK after that waits in the slice in front of the init, so the
// number of ACKs chooses where the init waits. Whatever that place, a post
// accepted after the INIT_CMD access completed must stay in the ring.

localparam int HOLD_FILLERS = 17;
localparam int HOLD_FILLER_FIRST = 40;
localparam int HOLD_WAIT_CYCLES = 40;
localparam int HOLD_FILL_CYCLES = 200;

bit hold_mapped[int];

task automatic hold_map(int handle);
  if (!hold_mapped.exists(handle)) begin
    map_handle(handle);
    hold_mapped[handle] = 1;
  end
endtask

// eight signaled completions on each filler connection of filler_slice, with
// cqe_ready held low from before the first: the engine's CQE staging fills,
// at one CQE a cycle
task automatic hold_fill_cqe_path(int filler_slice);
  int fillers[$];
  for (int c = 0; c < HOLD_FILLERS; c++)
    fillers.push_back(handle_at(filler_slice, HOLD_FILLER_FIRST + c));
  foreach (fillers[i])
    if (!hold_mapped.exists(fillers[i])) begin
      hold_map(fillers[i]);
      init_conn(fillers[i], psn_t'(rng.next()));
    end
  foreach (fillers[i])
    for (int k = 0; k < RING_DEPTH; k++)
      void'(post(fillers[i], 1, any_send_opcode(), 1));
  wait_posts_visible();
  cqe_ready_mode = 3;
  foreach (fillers[i])
    ack(fillers[i], sched_nxt[fillers[i]] - 24'd1);
  hold_wait_descriptors_taken(400);
  wait_cycles(HOLD_FILL_CYCLES);
endtask

// every queued descriptor taken at the west edge, or the limit reached
task automatic hold_wait_descriptors_taken(int limit);
  longint start;
  start = cycle;
  while ((desc_queue.size() > 0 || desc_presenting) && cycle - start < limit)
    @(posedge clk_core);
endtask

// every queued post taken at the north edge, or the limit reached: posts
// behind those that the held slice cannot take wait at the edge
task automatic hold_wait_posts_taken(int limit);
  longint start;
  start = cycle;
  while ((post_queue.size() > 0 || post_presenting) && cycle - start < limit)
    @(posedge clk_core);
endtask

// The ACK at the last of the posts must retire them all. A post that the
// init discarded leaves the ring short, and then the ACK is outside the
// window and dropped.
task automatic hold_expect_posts_kept(int handle, wqe_t posted[$], string what);
  longint start;
  bit [31:0] dropped;
  int slice;
  slice = handle / 64;
  ack(handle, posted[posted.size() - 1].last_psn);
  start = cycle;
  while (desc_queue.size() > 0 || desc_presenting || model.cqe_queue[slice].size() > 0) begin
    @(posedge clk_core);
    if (cycle - start > 600) begin
      read_counter(CNT_DESC_DROPPED, dropped);
      fail($sformatf("%s: the ACK at %06h to connection %02h completed %0d of the %0d WQEs posted after its INIT_CMD access had completed (next expected %s); CNT_DESC_DROPPED %0d, expected %0d",
                     what, posted[posted.size() - 1].last_psn, handle,
                     posted.size() - model.cqe_queue[slice].size(), posted.size(),
                     model.cqe_queue[slice].size() > 0 ? cqe_text(model.cqe_queue[slice][0].data) : "none",
                     dropped, model.count[CNT_DESC_DROPPED]));
    end
  end
  wait_quiet();
endtask

// Connection g of the slice takes acks single-WQE ACKs with the CQE path full,
// then connection h is initialized with init_psn and gets posts posts, which
// are taken at the north edge while the init still waits, and then connection
// other, if given, gets one. The slice is let go HOLD_WAIT_CYCLES later.
task automatic hold_init_and_post(int g, int h, int acks, psn_t init_psn, int posts,
                                  bit [12:0] first_tag, output wqe_t posted[$], input int other = -1);
  int slice;
  int filler_slice;
  wqe_t ring[$];
  slice = g / 64;
  filler_slice = slice == 3 ? 1 : 3;
  hold_map(g);
  hold_map(h);
  if (!model.conn[g].valid || model.conn[g].ring.size() != 0)
    init_conn(g, psn_t'(rng.next()));
  if (!model.conn[h].valid)
    init_conn(h, psn_t'(rng.next()));
  for (int k = 0; k < acks; k++)
    ring.push_back(post(g, 1, OP_SEND, 1));
  wait_posts_visible();
  wait_quiet();

  hold_fill_cqe_path(filler_slice);
  foreach (ring[k])
    ack(g, ring[k].last_psn);
  hold_wait_descriptors_taken(200);
  wait_cycles(12);

  // the access completes once the slice has taken the init, which then waits
  // behind the held ACKs
  init_conn(h, init_psn);
  posted.delete();
  for (int k = 0; k < posts; k++) begin
    posted.push_back(post_forced(h, 1, k % 2 == 0 ? OP_SEND : OP_WRITE_IMM, 1, 0));
    post_queue[post_queue.size() - 1].wqe.tag = first_tag + 13'(k);
    posted[k].tag = first_tag + 13'(k);
  end
  if (other >= 0)
    void'(post(other, 1, OP_WRITE, 1));
  hold_wait_posts_taken(HOLD_WAIT_CYCLES);
  wait_cycles(HOLD_WAIT_CYCLES);
  if (post_queue.size() > 0 || post_presenting)
    note($sformatf("%0d posts wait at the north edge while the init of slice %0d is held",
                   post_queue.size() + post_presenting, slice));
  cqe_ready_mode = 0;
  wait_quiet();
endtask

task automatic case_init_post_race();
  int g;
  int h;
  wqe_t posted[$];

  // the counterexample: G and H of slice 0, eight ACKs to G on consecutive
  // cycles hold the pipeline, INIT_CMD for H at 000200, then SEND H 000200
  // signaled with tag 1, which the ACK at 000200 must complete
  g = handle_at(0, 30);
  h = handle_at(0, 31);
  hold_map(g);
  hold_map(h);
  init_conn(h, 24'h000100);
  init_conn(g, 24'h000000);
  hold_init_and_post(g, h, RING_DEPTH, 24'h000200, 1, 13'd1, posted);
  if (posted[0].first_psn != 24'h000200 || posted[0].last_psn != 24'h000200 || posted[0].tag != 13'd1)
    fail("the counterexample's post was not SEND 000200 with tag 1");
  hold_expect_posts_kept(h, posted, "counterexample");

  // the init waiting in each place of slices 0 and 2, two posts behind it
  for (int slice = 0; slice < 4; slice += 2)
    for (int acks = 3; acks <= RING_DEPTH; acks++) begin
      g = handle_at(slice, 30);
      h = handle_at(slice, 31);
      hold_init_and_post(g, h, acks, psn_t'(rng.next()), 2, 13'(rng.next()), posted);
      hold_expect_posts_kept(h, posted, $sformatf("slice %0d held by %0d ACKs", slice, acks));
    end
endtask
