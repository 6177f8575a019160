// An init and a descriptor of one connection both waiting at the entry of a
// held slice (meeting point "Init and descriptor, one connection": processed
// in the order they enter the slice). The hold is that of init_post_race.svh:
// with the CQE path full, the first single-WQE ACKs fill the slice's own
// completion path and the next three wait in its pipeline, so a descriptor
// sent after RING_DEPTH of them waits at the slice's entry, and so does an
// init sent then. The variant with the ACK first relies on this depth: the
// ACK has entered the slice before the INIT_CMD is written, so it goes first.
// An ACK sent after the INIT_CMD access has completed enters after the init
// whatever the depth, and must find the ring empty.

// INIT_CMD at once, without waiting for the connection's traffic to settle
task automatic hold_init_now(int handle, psn_t p);
  busy[handle] = 1;
  init_settled[handle] = 0;
  ahb_lock();
  ahb_ops.delete();
  ahb_add(1, REG_INIT_PSN, 32'(p));
  ahb_add(1, REG_INIT_CMD, 32'(handle));
  ahb_execute();
  foreach (ahb_ops[i])
    if (ahb_ops[i].error || ahb_ops[i].aborted)
      fail($sformatf("init of connection %02h: access %0d failed", handle, i));
  model.init(handle, p);
  sched_nxt[handle] = p;
  wqe_count[handle] = 0;
  push_init_settle(handle);
  ahb_unlock();
  busy[handle] = 0;
endtask

// every CQE and request owed by the slice out within the limit
task automatic hold_expect_drained(int slice, int limit, string what);
  longint start;
  start = cycle;
  while (desc_queue.size() > 0 || desc_presenting || model.cqe_queue[slice].size() > 0
         || model.rtx_queue[slice].size() > 0) begin
    @(posedge clk_core);
    if (cycle - start > limit)
      fail($sformatf("%s: slice %0d still owes %0d CQEs %0d cycles after it was let go, next %s", what, slice,
                     model.cqe_queue[slice].size(), limit,
                     model.cqe_queue[slice].size() > 0 ? cqe_text(model.cqe_queue[slice][0].data) : "none"));
  end
  wait_quiet();
endtask

task automatic case_init_meets_descriptor();
  int g;
  int h;
  wqe_t ring[$];
  wqe_t target;
  desc_item_t item;
  bit [31:0] dropped_before;
  bit [31:0] dropped_after;

  for (int slice = 0; slice < 4; slice += 2)
    for (int init_first = 0; init_first < 2; init_first++) begin
      g = handle_at(slice, 30);
      h = handle_at(slice, 31);
      hold_map(g);
      hold_map(h);
      init_conn(g, psn_t'(rng.next()));
      init_conn(h, psn_t'(rng.next()));
      ring.delete();
      for (int k = 0; k < RING_DEPTH; k++)
        ring.push_back(post(g, 1, OP_SEND, 1));
      target = post(h, 1, OP_WRITE, 1);
      void'(post(h, 1, OP_SEND, 1));
      wait_posts_visible();
      wait_quiet();

      hold_fill_cqe_path(slice == 3 ? 1 : 3);
      foreach (ring[k])
        ack(g, ring[k].last_psn);
      hold_wait_descriptors_taken(200);
      wait_cycles(12);

      // the ACK of h's first WQE, then the init of h, or the other way round
      item = make_desc(h, target.last_psn, ack_syndrome(), 1'b0);
      item.free = 1;
      if (init_first) begin
        hold_init_now(h, psn_t'(rng.next()));
        send(item);
        note($sformatf("slice %0d held: init of %02h, then ACK %06h, which must find the ring empty",
                       slice, h, target.last_psn));
      end else begin
        send(item);
        hold_wait_descriptors_taken(40);
        wait_cycles(12);
        hold_init_now(h, psn_t'(rng.next()));
        note($sformatf("slice %0d held: ACK %06h of %02h, then its init, so the ACK completes the WRITE",
                       slice, target.last_psn, h));
      end
      hold_wait_descriptors_taken(40);
      wait_cycles(HOLD_WAIT_CYCLES);
      read_counter(CNT_DESC_DROPPED, dropped_before);
      cqe_ready_mode = 0;
      hold_expect_drained(slice, 600, init_first ? "init ahead of the ACK" : "ACK ahead of the init");
      read_counter(CNT_DESC_DROPPED, dropped_after);
      if (dropped_after - dropped_before != (init_first ? 1 : 0))
        fail($sformatf("CNT_DESC_DROPPED grew by %0d with the %s", dropped_after - dropped_before,
                       init_first ? "ACK behind the init of its connection" : "ACK ahead of the init of its connection"));
    end
endtask
