// The register block raises its request at the hclk edge after the address
// phase of INIT_CMD. The command unit sees it at the second core edge after
// that request, presents the init two edges later, and a slice with no init
// waiting in it takes the init at the next edge. The bench can therefore
// name the acceptance edge before it starts the access, and place posts and
// descriptors at chosen edges around it. Each case keeps a post of the
// connection on both sides of the predicted edge where it can, so that an
// edge one cycle off fails the case at the scoreboard.
localparam int EDGE_INIT_LATENCY = 4;

// edges at which the north and west ports took an item, with the item
bit edge_watching;
longint edge_post_cycles[$];
post_item_t edge_post_items[$];
longint edge_desc_cycles[$];
desc_item_t edge_desc_items[$];

// the access in flight
bit edge_access_done;
ahb_op_t edge_access_op;

function automatic void edge_check(bit ok, string what);
  if (ok)
    note($sformatf("check passed: %s", what));
  else
    fail($sformatf("check failed: %s", what));
endfunction

// an eighth of a period after core edge n, with cycle at n and ahead of the
// drivers
task automatic edge_at(longint n);
  if (cycle >= n)
    fail($sformatf("edge %0d planned, but cycle %0d has passed it", n, cycle));
  do begin
    @(posedge clk_core);
    #(drive_delay / 2.0);
  end while (cycle < n);
endtask

task automatic edge_watch_start();
  edge_post_cycles.delete();
  edge_post_items.delete();
  edge_desc_cycles.delete();
  edge_desc_items.delete();
  edge_watching = 1;
  fork
    while (edge_watching) begin
      @(posedge clk_core);
      #(drive_delay / 2.0);
      if (post_taken) begin
        edge_post_cycles.push_back(cycle);
        edge_post_items.push_back(post_current);
      end
      if (desc_taken) begin
        edge_desc_cycles.push_back(cycle);
        edge_desc_items.push_back(desc_current);
      end
    end
  join_none
endtask

task automatic edge_watch_stop();
  edge_watching = 0;
  @(posedge clk_core);
  #(drive_delay);
endtask

// the edge at which the north port took the post with this tag and first PSN
function automatic longint edge_post_cycle(int handle, wqe_t wqe);
  foreach (edge_post_items[i])
    if (edge_post_items[i].handle == handle && edge_post_items[i].wqe.tag == wqe.tag
        && edge_post_items[i].wqe.first_psn == wqe.first_psn)
      return edge_post_cycles[i];
  return -1;
endfunction

function automatic longint edge_desc_cycle(bit [127:0] data);
  foreach (edge_desc_items[i])
    if (edge_desc_items[i].data == data)
      return edge_desc_cycles[i];
  return -1;
endfunction

// a post the north port can take at once, with PSNs from the scheduler's count
function automatic post_item_t edge_post_item(int handle, bit [1:0] opcode, int packets = 1, bit signaled = 1);
  post_item_t item;
  item.wqe = new_wqe(handle, packets, opcode, signaled);
  item.handle = handle;
  item.violate = 0;
  item.free = 1;
  item.gap = 0;
  return item;
endfunction

// The access starts lead hclk cycles from now and its init is taken at the
// edge returned. A plan whose request meets a core edge within 1% of a
// period is moved one hclk cycle later, so that the crossing has one outcome.
task automatic edge_init_start(int handle, psn_t p, int lead, output longint accepted);
  real request_ns;
  real offset;
  int waits;
  busy[handle] = 1;
  init_settled[handle] = 0;
  reg_write(REG_INIT_PSN, 32'(p));
  ahb_lock();
  repeat (4) @(posedge hclk);
  waits = lead;
  forever begin
    @(posedge hclk);
    #(AHB_DRIVE);
    request_ns = $realtime - AHB_DRIVE + (waits + 2) * HCLK_PERIOD;
    offset = (request_ns - core_edge_ns) / period_ns;
    if (offset - $floor(offset) > 0.01 && offset - $floor(offset) < 0.99)
      break;
  end
  accepted = cycle + longint'($floor(offset)) + 1 + EDGE_INIT_LATENCY;
  edge_access_done = 0;
  fork
    begin
      repeat (waits) @(posedge hclk);
      #(AHB_DRIVE);
      ahb_ops.delete();
      ahb_add(1, REG_INIT_CMD, 32'(handle));
      ahb_execute(1);
      edge_access_op = ahb_ops[0];
      edge_access_done = 1;
    end
  join_none
endtask

// the access ends with OKAY, and the model takes the init at its edge
task automatic edge_init_finish(int handle, psn_t p, longint accepted, string what);
  wait (edge_access_done);
  if (edge_access_op.error || edge_access_op.aborted)
    fail($sformatf("%s: INIT_CMD of %02h ended with %s", what, handle, edge_access_op.error ? "ERROR" : "hresetn"));
  if (cycle < accepted)
    fail($sformatf("%s: INIT_CMD of %02h ended at cycle %0d, before the edge %0d at which its init was due",
                   what, handle, cycle, accepted));
  model.init(handle, p, accepted);
  wqe_count[handle] = 0;
  push_init_settle(handle);
  ahb_unlock();
  busy[handle] = 0;
endtask

// wqe_post_ready low in every cycle up to the given edge, so that nothing
// above the ring moves until then
task automatic edge_expect_still(longint accepted, string what);
  bit moved;
  moved = 0;
  while (cycle < accepted - 1) begin
    edge_at(cycle + 1);
    if (wqe_post_ready !== 1'b0)
      moved = 1;
  end
  edge_check(!moved, $sformatf("%s: wqe_post_ready low up to the acceptance edge %0d", what, accepted));
endtask

// INIT_CMD at once, with wqe_post_ready low from before the access until
// after it, so that the init meets the posts where they stand
task automatic edge_init_still(int handle, psn_t p, string what);
  bit moved;
  bit done;
  moved = 0;
  done = 0;
  fork
    while (!done) begin
      @(posedge clk_core);
      if (wqe_post_ready !== 1'b0)
        moved = 1;
    end
  join_none
  hold_init_now(handle, p);
  @(posedge clk_core);
  done = 1;
  edge_check(!moved, $sformatf("%s: wqe_post_ready low from before INIT_CMD until after it", what));
endtask

// every CQE and request owed by the slice out within the limit
task automatic edge_expect_drained(int slice, int limit, string what);
  longint start;
  start = cycle;
  while (desc_queue.size() > 0 || desc_presenting || model.cqe_queue[slice].size() > 0
         || model.rtx_queue[slice].size() > 0) begin
    @(posedge clk_core);
    if (cycle - start > limit)
      fail($sformatf("%s: slice %0d still owes %0d CQEs and %0d requests %0d cycles on, next CQE %s",
                     what, slice, model.cqe_queue[slice].size(), model.rtx_queue[slice].size(), limit,
                     model.cqe_queue[slice].size() > 0 ? cqe_text(model.cqe_queue[slice][0].data) : "none"));
  end
  wait_quiet();
endtask
