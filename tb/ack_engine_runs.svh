// steps used by several runs

function automatic bit [1:0] any_send_opcode();
  case (rng.below(3))
    0: return OP_SEND;
    1: return OP_WRITE;
    default: return OP_WRITE_IMM;
  endcase
endfunction

task automatic finish_run();
  traffic_mode = 0;
  cqe_ready_mode = 0;
  rtx_ready_mode = 0;
  wait_quiet();
  check_counters();
endtask

bit ahb_thread_done;

task automatic start_ahb_traffic();
  ahb_stop = 0;
  fork
    begin
      ahb_random_traffic();
      ahb_stop = 0;
      ahb_thread_done = 1;
    end
  join_none
endtask

task automatic stop_ahb_traffic();
  ahb_thread_done = 0;
  ahb_stop = 1;
  wait (ahb_thread_done);
endtask

// sustained workload

task automatic run_workload();
  bit all_empty;
  int rate;
  watchdog_limit = 40000;
  post_strict = 1;
  active_list.delete();
  for (int i = 0; i < 256; i++)
    active_list.push_back(handle_at(i % 4, i / 4));

  // fill every ring
  reg_write(REG_MAP_FLIP, 0);
  foreach (active_list[i]) begin
    int handle;
    handle = active_list[i];
    map_handle(handle);
    init_conn(handle, psn_t'(rng.next()));
    for (int k = 0; k < RING_DEPTH; k++)
      void'(post(handle, 1, any_send_opcode(), k % 4 == 3));
  end
  while (post_queue.size() > 0 || post_presenting)
    @(posedge clk_core);
  note("all 256 rings full");

  // cumulative ACKs over four WQEs with posting at full rate
  window_armed = 1;
  workload_posting = 1;
  workload_ack_budget = -1;
  traffic_mode = 1;
  wait (window_done);
  workload_posting = 0;
  do begin
    @(posedge clk_core);
    all_empty = !post_presenting;
    foreach (active_list[i])
      if (model.conn[active_list[i]].ring.size() > 0 || wqe_count[active_list[i]] % 4 != 0)
        all_empty = 0;
  end while (!all_empty);
  traffic_mode = 0;
  post_strict = 0;
  finish_run();

  rate = window_count * 1000 / WINDOW_CYCLES;
  note($sformatf("window of %0d cycles: %0d descriptors and %0d posts accepted", WINDOW_CYCLES, window_count, window_posts));
  $display("FIGURE desc_per_kcycle %0d", rate);
  $display("FIGURE window_start_ns %0d", $rtoi(window_start_ns + 0.5));
  $display("FIGURE window_end_ns %0d", $rtoi(window_end_ns + 0.5));
  if (rate < 1000)
    fail($sformatf("%0d descriptors accepted in %0d cycles of full-rate traffic", window_count, WINDOW_CYCLES));

  // one connection a slice runs past 128 completions, so that the high msn bits
  // meet the CQE merge while the port takes one CQE in two cycles
  active_list.delete();
  for (int s = 0; s < 4; s++)
    active_list.push_back(handle_at(s, 5));
  foreach (active_list[i])
    init_conn(active_list[i], psn_t'(rng.next()));
  cqe_ready_mode = 1;
  workload_posting = 1;
  traffic_mode = 1;
  do begin
    @(posedge clk_core);
    all_empty = 1;
    foreach (active_list[i])
      if (wqe_count[active_list[i]] < LONG_RUN_WQES)
        all_empty = 0;
  end while (!all_empty);
  workload_posting = 0;
  do begin
    @(posedge clk_core);
    all_empty = !post_presenting;
    foreach (active_list[i])
      if (model.conn[active_list[i]].ring.size() > 0 || wqe_count[active_list[i]] % 4 != 0)
        all_empty = 0;
  end while (!all_empty);
  traffic_mode = 0;

  // then eight signaled CQEs from every slice at once, so that the slices take
  // turns at the merge
  foreach (active_list[i])
    for (int k = 0; k < RING_DEPTH; k++)
      void'(post(active_list[i], 1, any_send_opcode(), 1));
  wait_posts_visible();
  check_turns = 1;
  turn_slice = -1;
  turn_backlog = 4;
  foreach (active_list[i])
    ack(active_list[i], sched_nxt[active_list[i]] - 24'd1);
  wait_quiet();
  check_turns = 0;
  finish_run();
endtask

// descriptor to retransmit request latency

task automatic latency_case(int kind, int handle);
  psn_t p0;
  init_conn(handle, psn_t'(rng.next()));
  p0 = sched_nxt[handle];
  case (kind)
    0: begin
      repeat (3) void'(post(handle, 1, OP_WRITE, 1));
      nak_seq(handle, p0 + 24'd1);
    end
    1: begin
      repeat (8) void'(post(handle, 1, OP_WRITE, 1));
      nak_seq(handle, p0 + 24'd7);
    end
    2: begin
      repeat (8) void'(post(handle, 1, OP_SEND, 0));
      nak_seq(handle, p0 + 24'd4);
    end
    3: begin
      void'(post(handle, 2, OP_WRITE, 1));
      nak_rnr(handle, p0 + 24'd1, 5'h13);
    end
    4: begin
      repeat (5) void'(post(handle, 1, OP_WRITE, 1));
      void'(post(handle, 4, OP_READ, 1));
      read_resp(handle, p0 + 24'd6);
    end
    5: begin
      void'(post(handle, 1, OP_WRITE, 1));
      void'(post(handle, 2, OP_READ, 1));
      void'(post(handle, 1, OP_WRITE, 1));
      ack(handle, p0 + 24'd3);
    end
    6: begin
      void'(post(handle, 4, OP_READ, 1));
      read_resp(handle, p0 + 24'd2);
    end
    default: begin
      repeat (4) void'(post(handle, 1, OP_WRITE_IMM, 1));
      void'(post(handle, 2, OP_READ, 1));
      void'(post(handle, 1, OP_WRITE, 1));
      nak_seq(handle, p0 + 24'd6);
    end
  endcase
  wait_quiet();
  note($sformatf("latency case %0d on connection %02h: %0d cycles", kind, handle, rtx_latency_last));
endtask

task automatic run_nak_latency();
  int expected;
  watchdog_limit = 20000;
  set_active_interleaved(2);
  setup_active(24'h001000, 1);
  rtx_latency_max = 0;
  rtx_latency_count = 0;
  expected = 0;
  for (int round = 0; round < 2; round++)
    for (int kind = 0; kind < 8; kind++) begin
      latency_case(kind, active_list[(kind + round * 3) % active_list.size()]);
      expected++;
    end
  finish_run();
  $display("FIGURE rtx_latency_cycles %0d", rtx_latency_max);
  if (rtx_latency_count != expected)
    fail($sformatf("measured %0d retransmit latencies, expected %0d", rtx_latency_count, expected));
  if (rtx_latency_max > 12)
    fail($sformatf("retransmit latency %0d cycles, limit 12", rtx_latency_max));
endtask

// back-pressure on both sending interfaces

task automatic run_backpressure();
  longint low_before;
  watchdog_limit = 30000;
  set_active_interleaved(8);
  setup_active(0, 1);
  setup_spares();
  default_mix();
  desc_gap_percent = 20;
  post_gap_percent = 20;
  traffic_mode = 2;

  cqe_ready_mode = 1;
  rtx_ready_mode = 1;
  wait_cycles(800);
  cqe_ready_mode = 2;
  rtx_ready_mode = 2;
  cqe_ready_percent = 35;
  rtx_ready_percent = 60;
  wait_cycles(800);

  // bursts of ACKs and NAKs with nothing taken for 350 cycles
  mix_ack = 50;
  mix_rnr = 25;
  mix_seq = 10;
  mix_resp = 15;
  mix_fatal = 0;
  mix_malformed = 0;
  mix_window = 0;
  mix_miss = 0;
  mix_invalid = 0;
  random_desc_percent = 100;
  random_post_percent = 80;
  desc_gap_percent = 0;
  low_before = ready_low_cycles;
  cqe_ready_mode = 3;
  rtx_ready_mode = 3;
  wait_cycles(350);
  note($sformatf("rx_desc_ready held low for %0d cycles while nothing was taken", ready_low_cycles - low_before));
  if (ready_low_cycles == low_before)
    fail("the engine never pushed back with both readies low");
  cqe_ready_mode = 0;
  rtx_ready_mode = 0;
  default_mix();
  desc_gap_percent = 20;
  wait_cycles(300);
  cqe_ready_mode = 2;
  rtx_ready_mode = 2;
  cqe_ready_percent = 70;
  rtx_ready_percent = 20;
  wait_cycles(400);
  finish_run();
endtask

// rst_n alone in mid-traffic

task automatic run_core_reset();
  bit open_error;
  bit open_done;
  int open_waits;
  bit [31:0] value;
  bit error;
  longint release_cycle;
  longint first_ready;
  int kept_index;
  watchdog_limit = 30000;
  set_active_interleaved(4);
  setup_active(0, 1);
  setup_spares();
  default_mix();
  traffic_mode = 2;
  cqe_ready_mode = 2;
  rtx_ready_mode = 2;
  cqe_ready_percent = 60;
  rtx_ready_percent = 60;
  wait_cycles(500);

  // register block values that must survive
  kept_index = map_index_of(active_list[0]);
  reg_write(REG_MAP_INDEX, 32'(kept_index));
  reg_write(REG_INIT_PSN, 32'h003C3C3C);
  reg_write(REG_MAP_WDATA, 32'hDEADBEEF);

  // lookups every cycle keep a map command waiting for its 16 cycles
  random_flood = 1;
  random_desc_percent = 100;
  cqe_ready_mode = 0;
  rtx_ready_mode = 0;
  wait_cycles(40);
  open_done = 0;
  fork
    begin
      reg_write_resp(REG_MAP_CMD, 32'h1, open_error, open_waits);
      open_done = 1;
    end
  join_none
  wait (ahb_data_phase);
  @(posedge hclk);
  @(posedge hclk);
  if (open_done)
    fail("the map command finished before rst_n could meet it");
  @(posedge clk_core);
  #(drive_delay);
  rst_n = 1'b0;
  traffic_mode = 0;
  wait (open_done);
  if (!open_error)
    fail("a command open when rst_n fell ended OKAY");

  // during the reset
  begin
    int polls;
    polls = 0;
    do begin
      reg_read(REG_CORE_STATUS, value);
      polls++;
      if (polls > 20)
        fail("CORE_STATUS never showed the core reset");
    end while (value[0] != 1'b1);
  end
  reg_read_resp(REG_POWER_STATUS, value, error);
  if (!error)
    fail("POWER_STATUS read during rst_n ended OKAY");
  reg_read_resp(REG_CNT_BASE + 12'(4 * CNT_DESC), value, error);
  if (!error)
    fail("counter read during rst_n ended OKAY");
  reg_read(REG_MAP_INDEX, value);
  if (value[10:0] != 11'(kept_index))
    fail($sformatf("MAP_INDEX lost in rst_n: %03h", value[10:0]));
  reg_read(REG_INIT_PSN, value);
  if (value[23:0] != 24'h3C3C3C)
    fail($sformatf("INIT_PSN lost in rst_n: %06h", value[23:0]));
  reg_read(REG_MAP_WDATA, value);
  if (value != 32'hDEADBEEF)
    fail($sformatf("MAP_WDATA lost in rst_n: %08h", value));
  while (core_reset_edges < 40)
    @(posedge clk_core);

  // release, with an access in the first cycle after
  @(posedge clk_core);
  #(drive_delay);
  rst_n = 1'b1;
  release_cycle = cycle;
  first_ready = 0;
  fork
    begin
      while (!(rx_desc_ready === 1'b1 || wqe_post_ready === 1'b1))
        @(posedge clk_core);
      first_ready = cycle;
    end
  join_none
  ahb_lock();
  ahb_ops.delete();
  ahb_add(0, REG_ID, 0);
  ahb_add(0, REG_POWER_STATUS, 0);
  ahb_execute();
  if (ahb_ops[0].error || ahb_ops[0].rdata != ID_VALUE)
    fail($sformatf("ID read right after rst_n: error=%0d data=%08h", ahb_ops[0].error, ahb_ops[0].rdata));
  power_seen.delete();
  if (!ahb_ops[1].error)
    power_seen.push_back(int'(ahb_ops[1].rdata[2:0]));
  ahb_unlock();
  begin
    int polls;
    polls = 0;
    forever begin
      reg_read_resp(REG_POWER_STATUS, value, error);
      polls++;
      if (!error && (power_seen.size() == 0 || power_seen[power_seen.size() - 1] != int'(value[2:0])))
        power_seen.push_back(int'(value[2:0]));
      if (!error && value[2:0] == PWR_ON)
        break;
      if (polls > 3000)
        fail("sequencer never reached ON after rst_n");
    end
  end
  note($sformatf("POWER_STATUS after rst_n: %s", states_text(power_seen)));
  check_state_order(power_seen, PWR_POWER_UP, 4, "after rst_n");
  wait_engine_ready();
  wait (first_ready != 0);
  if (first_ready - release_cycle < 128)
    fail($sformatf("a ready rose %0d cycles after rst_n, before the slices could clear", first_ready - release_cycle));
  reg_read(REG_CORE_STATUS, value);
  if (value[0] != 1'b0)
    fail("CORE_STATUS still shows reset with the engine running");

  // the map macro keeps its words, and the connections come back through init
  foreach (active_list[i])
    map_read_check(map_index_of(active_list[i]));
  map_read_check(invalid_index);
  foreach (active_list[i])
    init_conn(active_list[i], psn_t'(rng.next()));
  random_flood = 0;
  default_mix();
  traffic_mode = 2;
  cqe_ready_mode = 2;
  rtx_ready_mode = 2;
  wait_cycles(600);

  // a pulse too short for the register block to see still ends the open command
  traffic_mode = 0;
  cqe_ready_mode = 0;
  rtx_ready_mode = 0;
  wait_quiet();
  check_counters();
  random_flood = 1;
  random_desc_percent = 100;
  traffic_mode = 2;
  wait_cycles(40);
  open_done = 0;
  fork
    begin
      reg_write_resp(REG_MAP_CMD, 32'h1, open_error, open_waits);
      open_done = 1;
    end
  join_none
  wait (ahb_data_phase);
  @(posedge hclk);
  @(posedge clk_core);
  #(drive_delay);
  if (open_done)
    fail("the map command finished before the short rst_n pulse could meet it");
  rst_n = 1'b0;
  traffic_mode = 0;
  repeat (3) @(posedge clk_core);
  #(drive_delay);
  rst_n = 1'b1;
  wait (open_done);
  if (!open_error)
    fail("a command open across a short rst_n pulse ended OKAY");
  wait_engine_ready();
  foreach (active_list[i])
    init_conn(active_list[i], psn_t'(rng.next()));
  random_flood = 0;
  default_mix();
  traffic_mode = 2;
  wait_cycles(300);
  finish_run();
endtask

// hresetn alone in mid-traffic

task automatic ahb_write_in_reset(bit [11:0] offset, bit [31:0] data);
  @(posedge hclk);
  #(AHB_DRIVE);
  ahb_hsel = 1'b1;
  ahb_htrans = 2'b10;
  ahb_hwrite = 1'b1;
  ahb_hsize = 3'b010;
  ahb_haddr = reg_address(offset);
  @(posedge hclk);
  #(AHB_DRIVE);
  ahb_idle();
  ahb_hwdata = data;
  @(posedge hclk);
  #(AHB_DRIVE);
endtask

task automatic run_ahb_reset();
  bit [31:0] value;
  int spare_index;
  int unsigned low;
  bit open_done;
  int idle;
  psn_t idle_psn;
  watchdog_limit = 40000;
  set_active_interleaved(4);
  setup_active(0, 1);
  setup_spares();
  default_mix();
  traffic_mode = 2;
  cqe_ready_mode = 2;
  rtx_ready_mode = 2;
  wait_cycles(400);
  random_flood = 1;
  random_desc_percent = 100;
  wait_cycles(40);

  // every hclk register holds a value that hresetn must clear
  spare_index = 1000;
  while (index_in_use(spare_index))
    spare_index++;
  map_write(spare_index, 32'hC0FFEE00 | 32'(spare_index), 32'h00000100);
  map_read_check(spare_index);
  reg_write(REG_MAP_WDATA, 32'hA5A5A5A5);
  reg_write(REG_MAP_FLIP, 32'h00010000);
  reg_write(REG_INIT_PSN, 32'h005A5A5A);

  // a map command half way through its handshake
  open_done = 0;
  fork
    begin
      ahb_lock();
      ahb_ops.delete();
      ahb_add(1, REG_MAP_INDEX, 32'(map_index_of(active_list[1])));
      ahb_add(1, REG_MAP_CMD, 32'h1);
      ahb_execute();
      if (!ahb_ops[1].aborted)
        fail("map command completed before hresetn could meet it");
      ahb_unlock();
      open_done = 1;
    end
  join_none
  wait (ahb_data_phase && ahb_ops.size() == 2 && ahb_hwrite === 1'b0);
  @(posedge hclk);
  @(posedge hclk);
  #(AHB_DRIVE);
  hresetn = 1'b0;
  wait (open_done);

  // nothing is taken during the reset
  ahb_lock();
  ahb_write_in_reset(REG_INIT_PSN, 32'h00ABCDEF);
  repeat (20) @(posedge hclk);
  #(AHB_DRIVE);
  hresetn = 1'b1;

  // first transfer after the reset, in the cycle right after it ends
  low = settled_count[CNT_DESC];
  ahb_ops.delete();
  ahb_add(0, REG_CNT_BASE + 12'(4 * CNT_DESC), 0);
  ahb_add(0, REG_ID, 0);
  ahb_execute(1);
  if (ahb_ops[0].error)
    fail("first counter read after hresetn got ERROR");
  if (ahb_ops[0].rdata < low || ahb_ops[0].rdata > model.count[CNT_DESC])
    fail($sformatf("CNT_DESC right after hresetn is %0d, expected %0d to %0d", ahb_ops[0].rdata, low, model.count[CNT_DESC]));
  if (ahb_ops[1].error || ahb_ops[1].rdata != ID_VALUE)
    fail("ID read after hresetn failed");
  ahb_unlock();
  begin
    bit [11:0] cleared[$];
    cleared = '{REG_MAP_INDEX, REG_MAP_WDATA, REG_MAP_RDATA, REG_MAP_RSTATUS, REG_MAP_FLIP, REG_INIT_PSN};
    foreach (cleared[i]) begin
      reg_read(cleared[i], value);
      if (value != 0)
        fail($sformatf("register %03h reads %08h after hresetn", cleared[i], value));
    end
  end

  // the register block works again, the core kept its traffic and counters
  reg_write(REG_MAP_FLIP, 0);
  for (int i = 0; i < NUM_COUNTERS; i++)
    check_counter_bounds(i);
  foreach (active_list[i])
    map_read_check(map_index_of(active_list[i]));
  random_flood = 0;
  default_mix();
  map_handle(active_list[2]);
  init_conn(active_list[3], psn_t'(rng.next()));
  wait_cycles(400);

  // an init half way across when hresetn falls, on an idle connection that it
  // would leave exactly as it is, so dropping it and carrying it out look the same
  idle = handle_at(2, 40);
  idle_psn = psn_t'(rng.next());
  map_handle(idle);
  init_conn(idle, idle_psn);
  reg_write(REG_INIT_PSN, 32'(idle_psn));
  open_done = 0;
  fork
    begin
      ahb_lock();
      ahb_ops.delete();
      ahb_add(1, REG_INIT_CMD, 32'(idle));
      ahb_execute();
      ahb_unlock();
      open_done = 1;
    end
  join_none
  wait (ahb_data_phase);
  @(posedge hclk);
  #(AHB_DRIVE);
  hresetn = 1'b0;
  wait (open_done);
  repeat (4) @(posedge hclk);
  #(AHB_DRIVE);
  hresetn = 1'b1;
  reg_write(REG_MAP_FLIP, 0);
  wait_cycles(SETTLE_CYCLES);
  begin
    wqe_t wqe;
    wqe = post(idle, 2, OP_WRITE, 1);
    ack(idle, wqe.last_psn);
  end

  // commands whose data clk_core reads after hresetn has fallen
  case_ahb_reset_mid_command();

  // an init whose access hresetn ends, taken by its slice later
  case_init_hreset();
  finish_run();
endtask

// power-down and power-up

task automatic run_power();
  int violated;
  int expected_dropped;
  bit [31:0] value;
  bit error;
  int waits;
  int state;
  psn_t stale_psn[int];
  int same_slice;
  int other_slice;
  watchdog_limit = 50000;
  set_active_interleaved(8);
  setup_active(0, 1);
  setup_spares();
  same_slice = handle_at(0, 50);
  other_slice = handle_at(2, 50);
  init_conn(same_slice, psn_t'(rng.next()));
  init_conn(other_slice, psn_t'(rng.next()));

  // half the rings full, half with room for a group of four
  foreach (active_list[i]) begin
    int depth;
    depth = i % 2 == 0 ? RING_DEPTH : 4;
    for (int k = 0; k < depth; k++)
      void'(post(active_list[i], 1, any_send_opcode(), k % 4 == 3));
  end
  wait_posts_visible();

  // one full ring gets no ACKs, and a post beyond its depth
  violated = active_list[0];
  active_list.delete(0);

  // full-rate ACKs and posts, CQEs not taken
  cqe_ready_mode = 3;
  workload_posting = 1;
  workload_ack_budget = 100;
  traffic_mode = 1;
  wait_cycles(4);

  // the post beyond the ring depth is followed by one for its own slice and one
  // for another, and these are the last posts
  blocked_allowed = 1;
  workload_post_enable = 0;
  void'(post_forced(violated, 1, OP_WRITE, 1, 1));
  void'(post(same_slice, 1, OP_WRITE, 1));
  void'(post(other_slice, 1, OP_WRITE, 1));

  // sleep while traffic flows
  reg_write(REG_POWER_CMD, 32'h1);
  if (model.produced_cqe == cqe_transfers || !desc_presenting)
    fail("sleep request arrived after the traffic had stopped");
  wait_power_state(PWR_OFF, 4000);
  traffic_mode = 0;
  note($sformatf("POWER_STATUS down to OFF: %s", states_text(power_seen)));
  check_state_order(power_seen, PWR_ON, 5, "sleep");
  if (post_presenting || post_queue.size() > 0)
    fail("posts behind the one on a full ring were not taken before the sleep request");
  if (model.held.size() != 3 || model.held_waiting() != 2)
    fail($sformatf("%0d posts held at power-down, %0d of them waiting in their slice, the run meant 3 and 2",
                   model.held.size(), model.held_waiting()));
  expected_dropped = model.held.size();
  foreach (active_list[i]) begin
    connection state;
    state = model.conn[active_list[i]];
    stale_psn[active_list[i]] = state.ring.size() > 0 ? state.ring[0].last_psn : state.una;
  end
  stale_psn[violated] = model.conn[violated].ring[0].last_psn;
  model.slices_off();
  for (int h = 0; h < 256; h++)
    init_settled[h] = 0;
  wait (pwr_sw_good === 1'b0);
  @(posedge clk_core);
  if (pwr_sw_req !== 1'b0 || rx_desc_ready !== 1'b0 || wqe_post_ready !== 1'b0)
    fail($sformatf("while off: pwr_sw_req=%b rx_desc_ready=%b wqe_post_ready=%b", pwr_sw_req, rx_desc_ready, wqe_post_ready));

  // commands that need the slices are refused at once
  reg_write_resp(REG_INIT_CMD, 32'(active_list[0]), error, waits);
  if (!error || waits > 20)
    fail($sformatf("INIT_CMD while off: error=%0d after %0d wait states", error, waits));
  reg_write_resp(REG_BIST_CMD, 32'h02, error, waits);
  if (!error || waits > 20)
    fail($sformatf("slice BIST while off: error=%0d after %0d wait states", error, waits));
  expect_refused(REG_BIST_CMD, 32'h1E, "BIST of all slices while off");
  expect_refused(REG_POWER_CMD, 32'h1, "sleep request while off");
  read_counter(CNT_POST_DROPPED, value);
  check_dropped(value);
  note($sformatf("%0d of %0d held posts dropped at power-down", value, expected_dropped));

  // the top's CQEs leave while the slices are off
  cqe_ready_mode = 0;
  begin
    longint start;
    bit owed;
    start = cycle;
    do begin
      @(posedge clk_core);
      owed = 0;
      for (int s = 0; s < 4; s++)
        if (model.cqe_queue[s].size() > 0 || model.rtx_queue[s].size() > 0)
          owed = 1;
      if (cycle - start > 3000)
        fail("CQEs held in the top did not leave while off");
    end while (owed);
  end
  read_power_state(state);
  if (state != PWR_OFF)
    fail($sformatf("POWER_STATUS left OFF on its own: %0d", state));

  // wake, then every connection must be initialized again
  reg_write(REG_POWER_CMD, 32'h2);
  wait_power_state(PWR_ON, 4000);
  note($sformatf("POWER_STATUS up to ON: %s", states_text(power_seen)));
  check_state_order(power_seen, PWR_OFF, 5, "wake");
  if (pwr_sw_req !== 1'b1)
    fail("pwr_sw_req low after wake");
  wait_engine_ready();
  active_list.push_back(violated);

  // connection state is lost while off, so an ACK into an old window finds nothing
  foreach (active_list[i]) begin
    desc_item_t item;
    item = make_desc(active_list[i], stale_psn[active_list[i]], ack_syndrome(), 1'b0);
    item.free = 1;
    send(item);
  end
  while (desc_queue.size() > 0 || desc_presenting)
    @(posedge clk_core);
  wait_cycles(40);
  foreach (active_list[i])
    init_conn(active_list[i], psn_t'(rng.next()));
  default_mix();
  traffic_mode = 2;
  cqe_ready_mode = 2;
  wait_cycles(500);

  // A sleep request waits while slice 3 alone still holds retransmit requests.
  // Five to seven requests leave a few in the slice's queue or output buffer
  // once the top's path is full.
  for (int requests = 5; requests <= 7; requests++) begin
    traffic_mode = 0;
    cqe_ready_mode = 0;
    wait_quiet();
    for (int c = 0; c < requests; c++)
      init_conn(handle_at(3, c), psn_t'(rng.next()));
    rtx_ready_mode = 3;
    for (int c = 0; c < requests; c++) begin
      wqe_t wqe;
      wqe = post(handle_at(3, c), 1, OP_WRITE, 1);
      nak_rnr(handle_at(3, c), wqe.first_psn, 5'(c));
    end
    while (desc_queue.size() > 0 || desc_presenting)
      @(posedge clk_core);
    wait_cycles(40);
    reg_write(REG_POWER_CMD, 32'h1);
    wait_cycles(200);
    read_power_state(state);
    if (state != PWR_DRAIN)
      fail($sformatf("POWER_STATUS %0d with %0d retransmit requests held back in slice 3", state, requests));
    rtx_ready_mode = 0;
    wait_power_state(PWR_OFF, 4000);
    model.slices_off();
    for (int h = 0; h < 256; h++)
      init_settled[h] = 0;
    reg_write(REG_POWER_CMD, 32'h2);
    wait_power_state(PWR_ON, 4000);
    wait_engine_ready();
    foreach (active_list[i])
      init_conn(active_list[i], psn_t'(rng.next()));
    traffic_mode = 2;
    wait_cycles(200);
  end

  // a second cycle with posts in flight and no full ring drops nothing
  random_post_percent = 100;
  wait_cycles(50);
  reg_write(REG_POWER_CMD, 32'h1);
  wait_power_state(PWR_OFF, 4000);
  traffic_mode = 0;
  if (model.held.size() != 0)
    fail("a post was held at the second power-down");
  model.slices_off();
  for (int h = 0; h < 256; h++)
    init_settled[h] = 0;
  read_counter(CNT_POST_DROPPED, value);
  if (value != model.count[CNT_POST_DROPPED])
    fail($sformatf("CNT_POST_DROPPED is %0d after a power-down with no held post, expected %0d", value, model.count[CNT_POST_DROPPED]));
  reg_write(REG_POWER_CMD, 32'h2);
  wait_power_state(PWR_ON, 4000);
  wait_engine_ready();
  foreach (active_list[i])
    init_conn(active_list[i], psn_t'(rng.next()));
  default_mix();
  traffic_mode = 2;
  wait_cycles(300);
  finish_run();
  read_counter(CNT_POST_BLOCKED, value);
  if (value == 0)
    fail("CNT_POST_BLOCKED stayed zero with a post held on a full ring");
endtask

// psn wrap

task automatic run_psn_wrap();
  int handle;
  watchdog_limit = 20000;
  set_active_interleaved(4);
  reg_write(REG_MAP_FLIP, 0);
  foreach (active_list[i]) begin
    map_handle(active_list[i]);
    init_conn(active_list[i], 24'hFFFFFF - 24'(rng.below(40)));
  end
  setup_spares();

  handle = active_list[0];
  init_conn(handle, 24'hFFFFFD);
  void'(post(handle, 3, OP_WRITE, 1));
  void'(post(handle, 2, OP_WRITE, 1));
  void'(post(handle, 2, OP_READ, 1));
  void'(post(handle, 4, OP_SEND, 1));
  ack(handle, 24'hFFFFFC);
  ack(handle, 24'h000000);
  read_resp(handle, 24'h000002);
  read_resp(handle, 24'h000003);
  nak_seq(handle, 24'h000005);
  ack(handle, 24'h000007);
  ack(handle, 24'h000008);
  wait_quiet();

  handle = active_list[1];
  init_conn(handle, 24'hFFFFF8);
  void'(post(handle, 16, OP_READ, 1));
  for (int k = 0; k < 16; k++)
    if (k != 9)
      read_resp(handle, 24'hFFFFF8 + 24'(k));
  wait_quiet();
  for (int k = 9; k < 16; k++)
    read_resp(handle, 24'hFFFFF8 + 24'(k));
  wait_quiet();

  default_mix();
  traffic_mode = 2;
  cqe_ready_mode = 2;
  rtx_ready_mode = 2;
  wait_cycles(1500);
  finish_run();
endtask

// errors and drops

task automatic fatal_case(int handle, bit [7:0] syndrome);
  wqe_t first;
  wqe_t second;
  init_conn(handle, psn_t'(rng.next()));
  first = post(handle, 2, OP_WRITE, 1);
  second = post(handle, 3, OP_SEND, 0);
  void'(post(handle, 1, OP_READ, 0));
  void'(post(handle, 2, OP_WRITE, 1));
  nak_fatal(handle, second.first_psn + 24'd1, syndrome);
  wait_quiet();

  // a connection in its error state drops descriptors and hides posts until its next init
  ack(handle, second.last_psn);
  wait_quiet();
  void'(post_forced(handle, 1, OP_WRITE, 1, 0));
  wait_quiet();
  init_conn(handle, psn_t'(rng.next()));
  first = post(handle, 1, OP_WRITE, 1);
  ack(handle, first.last_psn);
  wait_quiet();
endtask

task automatic run_errors();
  int handle;
  int ecc_single[4];
  int ecc_double[2];
  bit [31:0] value;
  wqe_t wqe;
  psn_t p;
  bit [11:0] undefined[$];
  bit [7:0] malformed[$];
  int spare_index;
  undefined.push_back(12'h038);
  undefined.push_back(12'h03C);
  undefined.push_back(12'h05C);
  undefined.push_back(12'h100);
  undefined.push_back(12'hFFC);
  undefined.push_back(12'h404);
  undefined.push_back(12'h418);
  undefined.push_back(12'h42C);
  undefined.push_back(12'h858);
  malformed.push_back(8'h65);
  malformed.push_back(8'h6F);
  malformed.push_back(8'h7F);
  malformed.push_back(8'h80);
  malformed.push_back(8'hA5);
  malformed.push_back(8'hC0);
  malformed.push_back(8'hFF);
  watchdog_limit = 30000;
  ahb_random_upper = 1;
  set_active_interleaved(3);
  setup_active(24'h100000, 0);
  setup_spares();

  // register map
  reg_read(REG_ID, value);
  if (value != ID_VALUE)
    fail($sformatf("ID reads %08h", value));
  foreach (undefined[i]) begin
    bit [11:0] offset;
    offset = undefined[i];
    reg_write(offset, rng.next());
    reg_read(offset, value);
    if (value != 0)
      fail($sformatf("undefined address %03h reads %08h", offset, value));
  end
  reg_write(REG_INIT_PSN, 32'hFFFFFFFF);
  reg_read(REG_INIT_PSN, value);
  if (value[23:0] != 24'hFFFFFF)
    fail("INIT_PSN does not hold 24 bits");
  reg_write(REG_MAP_INDEX, 32'hFFFFFFFF);
  reg_read(REG_MAP_INDEX, value);
  if (value[10:0] != 11'h7FF)
    fail("MAP_INDEX does not hold 11 bits");
  reg_write(REG_MAP_FLIP, 32'h0);
  expect_refused(REG_POWER_CMD, 32'h2, "wake request while ON");
  expect_refused(REG_BIST_CMD, 32'h0, "BIST_CMD of 0");

  // single-bit errors in several fields are corrected on every lookup
  for (int s = 0; s < 4; s++)
    ecc_single[s] = handle_at(s, 20);
  map_handle(ecc_single[0], 32'h1 << 3);
  map_handle(ecc_single[1], 32'h1 << 25);
  map_handle(ecc_single[2], 32'h1 << 31);
  map_handle(ecc_single[3], 32'h1 << 16);
  foreach (ecc_single[i]) begin
    map_read_check(map_index_of(ecc_single[i]));
    init_conn(ecc_single[i], psn_t'(rng.next()));
    wqe = post(ecc_single[i], 2, OP_WRITE, 1);
    wqe = post(ecc_single[i], 1, OP_SEND, 1);
    ack(ecc_single[i], wqe.first_psn - 24'd1);
    ack(ecc_single[i], wqe.last_psn);
  end
  wait_quiet();

  // read-only registers ignore writes with OKAY, write-only registers read 0
  begin
    bit [11:0] read_only[$];
    bit [11:0] write_only[$];
    bit [31:0] original;
    read_only = '{REG_ID, REG_POWER_STATUS, REG_CORE_STATUS, REG_MAP_RDATA, REG_MAP_RSTATUS, REG_BIST_STATUS};
    for (int i = 0; i < NUM_COUNTERS; i++)
      read_only.push_back(REG_CNT_BASE + 12'(4 * i));
    foreach (read_only[i]) begin
      reg_read(read_only[i], original);
      reg_write(read_only[i], ~original);
      reg_read(read_only[i], value);
      if (value != original)
        fail($sformatf("read-only register %03h went from %08h to %08h on a write", read_only[i], original, value));
    end
    write_only = '{REG_POWER_CMD, REG_MAP_CMD, REG_INIT_CMD, REG_BIST_CMD};
    foreach (write_only[i]) begin
      reg_read(write_only[i], value);
      if (value != 0)
        fail($sformatf("write-only register %03h reads %08h", write_only[i], value));
    end

    // MAP_CMD with neither bit does nothing
    reg_read(REG_MAP_RDATA, original);
    reg_write(REG_MAP_INDEX, 32'(invalid_index));
    reg_write(REG_MAP_CMD, 32'h0);
    reg_read(REG_MAP_RDATA, value);
    if (value != original)
      fail($sformatf("MAP_CMD of 0 changed MAP_RDATA from %08h to %08h", original, value));
  end

  // double-bit errors drop the descriptor
  for (int s = 0; s < 2; s++)
    ecc_double[s] = handle_at(s, 21);
  map_handle(ecc_double[0], 32'h00000003);
  map_handle(ecc_double[1], 32'h80000001);
  foreach (ecc_double[i]) begin
    map_read_check(map_index_of(ecc_double[i]));
    init_conn(ecc_double[i], psn_t'(rng.next()));
    wqe = post(ecc_double[i], 1, OP_WRITE, 1);
    ack(ecc_double[i], wqe.last_psn);
  end
  wait_quiet();
  foreach (ecc_double[i]) begin
    map_write_read_check(map_index_of(ecc_double[i]), map_entry_of(ecc_double[i]), 0);
    ack(ecc_double[i], model.conn[ecc_double[i]].ring[0].last_psn);
  end
  wait_quiet();

  // three-bit errors that the code detects drop the descriptor as well
  case_ecc_triple_error();

  // MAP_CMD with both bits reads back the word it has just written
  spare_index = 1000;
  while (index_in_use(spare_index) || spare_index == invalid_index)
    spare_index++;
  map_write_read_check(spare_index, rng.next(), 32'h1 << rng.below(32));
  map_write_read_check(spare_index, rng.next(), 32'h3 << rng.below(31));
  map_write_read_check(spare_index, rng.next(), 0);

  // map misses: an invalid entry and a tag that does not match
  send(make_raw_desc({13'h0ABC, 11'(invalid_index)}, 24'h10, 8'h00, 1'b0));
  handle = active_list[0];
  send(make_raw_desc(qpn_of(handle) ^ 24'h800000, 24'h10, 8'h00, 1'b0));
  send(make_raw_desc(qpn_of(handle) ^ 24'h000800, 24'h10, 8'h60, 1'b0));
  wait_quiet();

  // sequence errors: a repeat at the same PSN sends nothing, a moved restart sends again
  handle = active_list[1];
  init_conn(handle, 24'h7FFFF0);
  repeat (4) void'(post(handle, 1, OP_WRITE, 1));
  nak_seq(handle, 24'h7FFFF1);
  nak_seq(handle, 24'h7FFFF1);
  nak_seq(handle, 24'h7FFFF2);
  ack(handle, 24'h7FFFF3);
  nak_seq(handle, 24'h7FFFF3);
  wait_quiet();

  // RNR NAKs always send and keep retry as it was
  handle = active_list[2];
  init_conn(handle, 24'h000400);
  repeat (3) void'(post(handle, 2, OP_SEND, 1));
  nak_rnr(handle, 24'h000400, 5'd0);
  nak_rnr(handle, 24'h000400, 5'd31);
  nak_rnr(handle, 24'h000402, 5'h15);
  ack(handle, 24'h000405);
  wait_quiet();

  // every fatal NAK, with entries behind it flushed
  fatal_case(active_list[3], SYN_INVALID_REQ);
  fatal_case(active_list[4], SYN_REMOTE_ACCESS);
  fatal_case(active_list[5], SYN_REMOTE_OP);
  fatal_case(active_list[6], SYN_INVALID_RD);

  // out of the window, malformed, and a connection never initialized
  handle = active_list[7];
  init_conn(handle, 24'h123456);
  wqe = post(handle, 4, OP_WRITE, 1);
  p = wqe.first_psn;
  ack(handle, p - 24'd1);
  ack(handle, p + 24'd4);
  ack(handle, p + 24'h400000);
  nak_seq(handle, p - 24'd2);
  read_resp(handle, p + 24'd9);
  foreach (malformed[i])
    send(make_desc(handle, p + 24'd1, malformed[i], 1'b0));
  send(make_raw_desc(qpn_of(spare_handle), 24'h000010, 8'h00, 1'b0));
  ack(handle, wqe.last_psn);
  wait_quiet();

  // 64-packet READ with one response lost
  handle = active_list[8];
  init_conn(handle, 24'hFFFFE0);
  wqe = post(handle, 64, OP_READ, 1);
  for (int k = 0; k < 64; k++)
    if (k != 10)
      read_resp(handle, wqe.first_psn + 24'(k));
  nak_seq(handle, wqe.first_psn + 24'd10);
  wait_quiet();
  for (int k = 10; k < 64; k++)
    read_resp(handle, wqe.first_psn + 24'(k));
  wait_quiet();

  ahb_random_upper = 0;
  finish_run();
endtask

// BIST of every macro

task automatic wait_bist(bit [4:0] units, int limit_reads, output bit [31:0] status);
  for (int i = 0; i < limit_reads; i++) begin
    reg_read(REG_BIST_STATUS, status);
    if ((status[4:0] & units) == units)
      return;
    repeat (100) @(posedge hclk);
  end
  fail($sformatf("BIST of units %05b never finished", units));
endtask

task automatic run_bist();
  bit [31:0] status;
  int removed[$];
  longint bist_from;
  watchdog_limit = 110000;

  // faults present from the start leave no fault-free pass to make
  read_planted_faults();
  if (faults_from_start()) begin
    bist_fault_phases();
    check_counters();
    return;
  end

  set_active_interleaved(2);
  setup_active(24'h010000, 1);
  setup_spares();
  expect_refused(REG_BIST_CMD, 32'h0, "BIST_CMD of 0");

  // all four slices at once
  reg_write(REG_BIST_CMD, 32'h1E);
  for (int s = 0; s < 4; s++)
    model.slice_clear(s);
  for (int h = 0; h < 256; h++)
    init_settled[h] = 0;
  reg_read(REG_BIST_STATUS, status);
  if (status[4:1] != 0)
    fail($sformatf("slice done bits %04b right after the start of a run over every word", status[4:1]));
  wait_bist_late(5'b11110, status);
  if (status[12:9] != 0)
    fail($sformatf("slice BIST failed: BIST_STATUS %08h", status));
  bist_late_retire(5'b11110);
  wait_engine_ready();
  foreach (active_list[i])
    init_conn(active_list[i], psn_t'(rng.next()));
  default_mix();
  traffic_mode = 2;
  wait_cycles(300);

  // slices 2 and 3 alone while the others carry traffic, with descriptors
  // offered to the slice under test that it must not take
  for (int s = 2; s < 4; s++) begin
    removed.delete();
    for (int i = active_list.size() - 1; i >= 0; i--)
      if (active_list[i] / 64 == s) begin
        removed.push_back(active_list[i]);
        active_list.delete(i);
      end
    foreach (removed[i]) begin
      busy[removed[i]] = 1;
      while (!handle_quiet(removed[i]))
        @(posedge clk_core);
    end
    reg_write(REG_BIST_CMD, 32'(1 << (s + 1)));
    model.slice_clear(s);
    reg_read(REG_BIST_STATUS, status);
    if (status[s + 1])
      fail($sformatf("slice %0d done bit not cleared by its start", s));
    traffic_mode = 0;
    for (int k = 0; k < BIST_OFFERED; k++) begin
      desc_item_t item;
      item = make_desc(removed[k % removed.size()], psn_t'(rng.next()), ack_syndrome(), 1'b0);
      item.free = 1;
      send(item);
    end
    begin
      longint start;
      start = cycle;
      while ((desc_queue.size() > 0 || desc_presenting) && cycle - start < 8 * BIST_OFFERED)
        @(posedge clk_core);
    end
    reg_read(REG_BIST_STATUS, status);
    if (status[s + 1])
      fail($sformatf("slice %0d BIST ended before the offered descriptors could meet it", s));
    if (desc_queue.size() == 0 && !desc_presenting)
      fail($sformatf("all %0d descriptors offered to slice %0d were taken during its BIST", BIST_OFFERED, s));
    traffic_mode = 2;
    wait_bist(5'(1 << (s + 1)), 400, status);
    if (status[s + 9])
      fail($sformatf("slice %0d BIST failed", s));
    foreach (removed[i]) begin
      busy[removed[i]] = 0;
      init_settled[removed[i]] = 0;
      init_conn(removed[i], psn_t'(rng.next()));
      active_list.push_back(removed[i]);
    end
  end
  traffic_mode = 0;
  wait_quiet();

  // the top waits for its staging buffer, then holds rx_desc_ready low
  for (int i = 0; i < 4; i++)
    init_conn(active_list[i], psn_t'(rng.next()));
  cqe_ready_mode = 3;
  for (int i = 0; i < 4; i++) begin
    wqe_t wqe;
    wqe = post(active_list[i], 1, OP_WRITE, 1);
    ack(active_list[i], wqe.last_psn);
  end
  wait_posts_visible();
  while (desc_queue.size() > 0 || desc_presenting)
    @(posedge clk_core);
  wait_cycles(60);
  reg_write(REG_BIST_CMD, 32'h01);
  bist_ready_high = -1;
  bist_watch = 1;
  bist_from = cycle;

  // a second start while the first waits is ignored
  reg_write(REG_BIST_CMD, 32'h01);
  reg_read(REG_BIST_STATUS, status);
  if (status[0])
    fail("top BIST done bit set while its start waits");
  cqe_ready_mode = 0;
  wait_quiet();

  // rx_desc_ready must have stayed low up to every status read that still finds the run going
  begin
    int reads;
    longint asked;
    reads = 0;
    forever begin
      asked = cycle;
      reg_read(REG_BIST_STATUS, status);
      if (status[0])
        break;
      if (bist_ready_high >= 0 && bist_ready_high <= asked)
        fail($sformatf("rx_desc_ready high %0d cycles after the top BIST command, before the run ended",
                       bist_ready_high - bist_from));
      reads++;
      if (reads > 5000)
        fail("top BIST never finished");
      repeat (16) @(posedge hclk);
    end
    note($sformatf("top BIST done within %0d cycles of its command", cycle - bist_from));
  end
  bist_watch = 0;
  if (status[8])
    fail($sformatf("top BIST failed: BIST_STATUS %08h", status));
  if (status[4:1] != 4'hF || status[12:9] != 0)
    fail($sformatf("slice BIST results lost by a top BIST: %08h", status));

  // the run wrote every word, so no entry reads back as it was
  foreach (active_list[i]) begin
    bit [31:0] data;
    bit [1:0] map_status;
    map_read_raw(map_index_of(active_list[i]), data, map_status);
    if (map_status == 0 && data == map_entry_of(active_list[i]))
      fail($sformatf("map index %0d kept its entry through the top BIST", map_index_of(active_list[i])));
  end

  // a map command issued with a second run waits for its end, so its entry survives
  reg_write(REG_BIST_CMD, 32'h01);
  reg_read(REG_BIST_STATUS, status);
  if (status[0])
    fail("top BIST done bit not cleared by its start");
  ahb_wait_limit = 40000;
  map_write_read_check(map_index_of(active_list[0]), map_entry_of(active_list[0]), 0);
  ahb_wait_limit = AHB_WAIT_LIMIT;
  reg_read(REG_BIST_STATUS, status);
  if (!status[0] || status[8])
    fail($sformatf("BIST_STATUS %08h after a map command that waited for the top BIST", status));
  map_read_check(map_index_of(active_list[0]));

  // the map is undefined after a top BIST
  reg_write(REG_MAP_FLIP, 0);
  foreach (active_list[i])
    map_handle(active_list[i]);
  setup_spares();
  wait_engine_ready();
  default_mix();
  traffic_mode = 2;
  cqe_ready_mode = 2;
  wait_cycles(400);
  finish_run();

  // the slices' results are clamped to 0 while they are off, and lost with their power
  reg_read(REG_BIST_STATUS, status);
  if (status[4:0] != 5'b11111)
    fail($sformatf("BIST_STATUS %08h before power-down, every unit has run", status));
  reg_write(REG_POWER_CMD, 32'h1);
  wait_power_state(PWR_OFF, 4000);
  model.slices_off();
  for (int h = 0; h < 256; h++)
    init_settled[h] = 0;
  reg_read(REG_BIST_STATUS, status);
  if (status[12:0] != 13'h0001)
    fail($sformatf("BIST_STATUS %08h while the slices are off, expected only the top's done bit", status));
  reg_write(REG_POWER_CMD, 32'h2);
  wait_power_state(PWR_ON, 4000);
  wait_engine_ready();
  reg_read(REG_BIST_STATUS, status);
  if (status[12:0] != 13'h0001)
    fail($sformatf("BIST_STATUS %08h after power-up, expected only the top's done bit", status));
  check_counters();

  // every unit again as the planted faults appear
  if (planted_from_ns.size() > 0) begin
    bist_fault_phases();
    check_counters();
  end
endtask

// review cases

task automatic run_review();
  watchdog_limit = 60000;
  set_active_interleaved(4);
  setup_active(24'h200000, 0);
  case_r1_ready_toggle();
  case_r2_queues_full();
  case_r3_back_to_back();
  case_r4_folded_ack();
  case_r5_lost_response();
  case_r6_eight_posts();
  case_r7_post_meets_ack();
  case_m3_walk_cycles();
  case_read_before_write();
  case_interleaved_acks();
  case_fatal_after_writes();
  case_implied_restart();
  case_response_syndrome();
  case_response_without_read();
  case_response_meets_post();
  case_read_far_ahead();
  case_read_after_half_space();
  case_fatal_behind_read();
  case_implied_after_retry();
  case_nak_beside_read();
  case_r12_post_rule();
  case_post_stop();
  case_init_post_race();
  case_init_meets_descriptor();
  case_post_spare_entry();
  case_f2_stale_read();
  case_init_edge_divide();
  case_init_stale_places();
  case_init_neighbours();
  case_discard_counts();
  finish_run();
endtask

// a lone post on a full ring

task automatic run_post_stop();
  watchdog_limit = 20000;
  set_active_interleaved(2);
  setup_active(24'h300000, 0);
  case_post_stop();
  finish_run();
endtask

// a directed case of the regression on its own, +test=NAME

task automatic run_directed();
  watchdog_limit = 30000;
  set_active_interleaved(2);
  setup_active(24'h300000, 0);
  case (test_name)
    "init_post_race": case_init_post_race();
    "init_meets_descriptor": case_init_meets_descriptor();
    "post_spare_entry": case_post_spare_entry();
    "ecc_triple_error": case_ecc_triple_error();
    "ahb_reset_mid_command": case_ahb_reset_mid_command();
    "init_edge_divide": case_init_edge_divide();
    "init_stale_places": case_init_stale_places();
    "f2_stale_read": case_f2_stale_read();
    "discard_counts": case_discard_counts();
    "init_hreset": case_init_hreset();
    "init_neighbours": case_init_neighbours();
    default: fail($sformatf("no directed case named %s", test_name));
  endcase
  finish_run();
endtask

// constrained-random traffic on every interface

task automatic run_random();
  int per_slice;
  watchdog_limit = 30000;
  per_slice = 3 + seed % 4;
  set_active_interleaved(per_slice);
  reg_write(REG_MAP_FLIP, 0);
  foreach (active_list[i]) begin
    psn_t p;
    p = rng.chance(25) ? 24'hFFFFFF - 24'(rng.below(64)) : psn_t'(rng.next());
    if (i == 1)
      map_handle(active_list[i], 32'h1 << rng.below(32));
    else
      map_handle(active_list[i]);
    init_conn(active_list[i], p);
  end
  setup_spares();
  default_mix();
  random_desc_percent = rng.range(50, 100);
  random_post_percent = rng.range(30, 70);
  desc_gap_percent = rng.below(30);
  post_gap_percent = rng.below(30);
  traffic_mode = 2;
  ahb_random_upper = 1;
  start_ahb_traffic();
  for (int phase = 0; phase < 4; phase++) begin
    cqe_ready_mode = phase == 0 ? 0 : rng.range(1, 2);
    rtx_ready_mode = phase == 0 ? 0 : rng.range(1, 2);
    cqe_ready_percent = rng.range(30, 90);
    rtx_ready_percent = rng.range(30, 90);
    wait_cycles(600);
  end
  stop_ahb_traffic();
  ahb_random_upper = 0;
  finish_run();
endtask
