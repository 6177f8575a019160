// Posts of one connection at every edge across the one at which its slice
// accepts the init. In free flow a post is written into the ring three edges
// after the north port takes it, so at the acceptance edge the post taken
// three edges earlier is written, the one taken two edges earlier moves into
// the slice and the one taken an edge earlier leaves the pin register. The
// first is in the ring and the init empties it, the other two are discarded,
// and the posts taken at the edge and after it are kept.

localparam int EDGE_DIVIDE_STALE = 5;
localparam int EDGE_DIVIDE_KEPT = 3;

task automatic edge_divide_once(int handle, psn_t old_psn, psn_t new_psn);
  int slice;
  longint accepted;
  post_item_t stale[$];
  post_item_t kept[$];
  wqe_t last;
  string what;
  slice = handle / 64;
  what = $sformatf("acceptance edge of connection %02h", handle);
  hold_map(handle);
  init_conn(handle, old_psn);
  wait_quiet();

  edge_watch_start();
  edge_init_start(handle, new_psn, 2, accepted);
  for (int k = 0; k < EDGE_DIVIDE_STALE; k++)
    stale.push_back(edge_post_item(handle, k % 2 ? OP_WRITE : OP_SEND));
  sched_nxt[handle] = new_psn;
  for (int k = 0; k < EDGE_DIVIDE_KEPT; k++)
    kept.push_back(edge_post_item(handle, OP_WRITE_IMM));
  edge_at(accepted - EDGE_DIVIDE_STALE - 1);
  foreach (stale[k])
    post_queue.push_back(stale[k]);
  foreach (kept[k])
    post_queue.push_back(kept[k]);
  edge_init_finish(handle, new_psn, accepted, what);
  while (post_queue.size() > 0 || post_presenting)
    @(posedge clk_core);
  edge_watch_stop();

  // every post taken at its own edge, the last stale one just before the init
  foreach (stale[k])
    edge_check(edge_post_cycle(handle, stale[k].wqe) == accepted - EDGE_DIVIDE_STALE + k,
               $sformatf("%s: stale post %06h taken at edge %0d, %0d before the init",
                         what, stale[k].wqe.first_psn, edge_post_cycle(handle, stale[k].wqe), EDGE_DIVIDE_STALE - k));
  foreach (kept[k])
    edge_check(edge_post_cycle(handle, kept[k].wqe) == accepted + k,
               $sformatf("%s: post %06h taken at edge %0d, %0d after the init", what, kept[k].wqe.first_psn,
                         edge_post_cycle(handle, kept[k].wqe), k));

  // the ACK at the last kept post completes exactly the kept ones; a stale
  // post left in the ring would stop it at the head, its PSNs being later
  last = kept[EDGE_DIVIDE_KEPT - 1].wqe;
  ack(handle, last.last_psn);
  edge_expect_drained(slice, 600, $sformatf("%s: ACK %06h", what, last.last_psn));
  edge_check(model.conn[handle].ring.size() == 0 && model.conn[handle].msn == EDGE_DIVIDE_KEPT,
             $sformatf("%s: ring written at edges %0d to %0d emptied, posts taken at %0d and %0d discarded, %0d from %0d on kept",
                       what, accepted - 2, accepted, accepted - 2, accepted - 1, EDGE_DIVIDE_KEPT, accepted));
endtask

task automatic case_init_edge_divide();
  edge_divide_once(handle_at(0, 33), 24'h400100, 24'h100200);
  edge_divide_once(handle_at(3, 33), 24'h7FFF00, 24'h3FFF80);
endtask
