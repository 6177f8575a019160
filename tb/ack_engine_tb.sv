`timescale 1ns/1ps
module ack_engine_tb;
  import ack_ref_pkg::*;

  localparam real HCLK_PERIOD = 2.0;
  localparam real HCLK_PHASE = 0.737;
  localparam real AHB_DRIVE = 0.5;
  localparam int AHB_WAIT_LIMIT = 4000;
  localparam int WINDOW_CYCLES = 512;
  localparam int TURN_LIMIT = 4;
  localparam int BIST_OFFERED = 40;
  localparam int LONG_RUN_WQES = 192;
  localparam longint NEVER = 64'h7FFFFFFFFFFFFFFF;

  // ports
  logic clk_core;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic rx_desc_valid;
  logic [127:0] rx_desc_data;
  wire rx_desc_ready;
  logic wqe_post_valid;
  logic [95:0] wqe_post_data;
  wire wqe_post_ready;
  wire rtx_req_valid;
  wire [63:0] rtx_req_data;
  logic rtx_req_ready;
  wire cqe_valid;
  wire [127:0] cqe_data;
  logic cqe_ready;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire pwr_sw_req;
  logic pwr_sw_good;
  logic scan_en;
  logic test_mode;
  logic [20:0] scan_in;
  wire [20:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  ack_engine dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .rx_desc_valid(rx_desc_valid),
    .rx_desc_data(rx_desc_data),
    .rx_desc_ready(rx_desc_ready),
    .wqe_post_valid(wqe_post_valid),
    .wqe_post_data(wqe_post_data),
    .wqe_post_ready(wqe_post_ready),
    .rtx_req_valid(rtx_req_valid),
    .rtx_req_data(rtx_req_data),
    .rtx_req_ready(rtx_req_ready),
    .cqe_valid(cqe_valid),
    .cqe_data(cqe_data),
    .cqe_ready(cqe_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .pwr_sw_req(pwr_sw_req),
    .pwr_sw_good(pwr_sw_good),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state

  typedef struct {
    bit [127:0] data;
    int handle;
    bit quiet;
    bit free;
    int gap;
  } desc_item_t;

  typedef struct {
    wqe_t wqe;
    int handle;
    bit violate;
    bit free;
    int gap;
  } post_item_t;

  typedef struct {
    bit write;
    bit [31:0] addr;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit error;
    bit aborted;
    int waits;
  } ahb_op_t;

  typedef struct {
    longint seq;
    longint accept;
    longint released;
    int handle;
    int retired;
    bit is_init;
    int unsigned delta[NUM_COUNTERS];
  } settle_t;

  engine_model model;
  prng rng;
  prng rng_ahb;
  prng rng_idle;

  real period_ns;
  real drive_delay;
  bit clocks_started = 1'b0;
  string test_name;
  bit failed = 1'b0;
  int seed;

  longint cycle;
  real core_edge_ns;
  longint watchdog_limit;
  longint desc_seq;
  int core_reset_edges;
  int core_reset_check_from;
  int hreset_edges;
  bit core_checks_armed;
  bit ahb_checks_armed;

  // scheduler view of each connection
  psn_t sched_nxt[256];
  int wqe_count[256];
  bit busy[256];
  bit hold_posts[256];
  bit init_settled[256];
  int unsettled_retired[256];
  int desc_inflight[256];
  int active_list[$];

  settle_t settle_queue[$];
  int unsigned settled_count[NUM_COUNTERS];
  bit blocked_allowed;

  // drivers
  desc_item_t desc_queue[$];
  desc_item_t desc_current;
  bit desc_presenting;
  bit desc_taken;
  int desc_gap_left;
  int desc_gap_percent;
  post_item_t post_queue[$];
  post_item_t post_current;
  bit post_presenting;
  bit post_taken;
  int post_gap_left;
  int post_gap_percent;
  int cqe_ready_mode;
  int rtx_ready_mode;
  int cqe_ready_percent;
  int rtx_ready_percent;

  // traffic generators: 0 queues only, 1 workload, 2 random
  int traffic_mode;
  int workload_ack_next;
  int workload_post_next;
  bit workload_posting;
  bit workload_post_enable;
  int workload_ack_budget;
  int random_desc_percent;
  int random_post_percent;
  bit random_flood;
  int mix_ack;
  int mix_resp;
  int mix_seq;
  int mix_rnr;
  int mix_fatal;
  int mix_malformed;
  int mix_window;
  int mix_miss;
  int mix_invalid;
  int invalid_index;
  int spare_handle;

  // measurements
  bit post_strict;
  bit window_armed;
  bit window_open;
  bit window_done;
  longint window_start_cycle;
  int window_count;
  int window_posts;
  real window_start_ns;
  real window_end_ns;
  bit rtx_seen_armed;
  int rtx_latency_max;
  int rtx_latency_last;
  int rtx_latency_count;
  bit record_cqe_times;
  bit check_turns;
  int turn_backlog;
  int turn_slice;
  int turn_length;
  longint cqe_times[$];
  longint cqe_transfers;
  longint rtx_transfers;
  longint desc_accepts;
  longint post_accepts;
  bit cqe_hold;
  bit [127:0] cqe_hold_data;
  bit rtx_hold;
  bit [63:0] rtx_hold_data;
  longint ready_low_cycles;
  bit bist_watch;
  longint bist_ready_high;

  // bus
  ahb_op_t ahb_ops[$];
  bit ahb_busy;
  bit ahb_data_phase;
  bit last_hready;
  bit last_hresp;
  bit ahb_random_upper;
  int ahb_wait_limit;

  // regulator
  localparam real REGULATOR_RISE_NS = 97.3;
  localparam real REGULATOR_FALL_NS = 41.7;

  // steps live in a class so that each is compiled once rather than at every call
  class bench;

    // reporting

    function automatic string now_text();
      return $sformatf("%0.3f ns", $realtime);
    endfunction

    // the first failure ends the run, later ones in the same time step are not printed
    function automatic void fail(string message);
      if (failed)
        return;
      failed = 1;
      $display("BENCH FAIL at %s (cycle %0d): %s", now_text(), cycle, message);
      $finish;
    endfunction

    function automatic void note(string message);
      $display("[%s] %s", now_text(), message);
    endfunction

    // handles and map entries

    function automatic int map_index_of(int handle);
      return (handle * 37 + 5) % 2048;
    endfunction

    function automatic bit [12:0] tag_of(int handle);
      return 13'((handle * 2533 + 935) % 8192);
    endfunction

    function automatic bit [23:0] qpn_of(int handle);
      return {tag_of(handle), 11'(map_index_of(handle))};
    endfunction

    function automatic bit [31:0] map_entry_of(int handle);
      return {1'b1, tag_of(handle), 2'(handle / 64), 6'(handle % 64), 10'((handle * 13 + 7) % 1024)};
    endfunction

    function automatic int handle_at(int slice, int connection);
      return slice * 64 + connection;
    endfunction

    // item construction

    function automatic desc_item_t make_desc(int handle, psn_t p, bit [7:0] syndrome, bit read_resp);
      desc_item_t item;
      bit [127:0] noise;
      noise = rng.wide();
      item.data = descriptor_word(p, qpn_of(handle), syndrome, read_resp, noise[70:0]);
      item.handle = handle;
      item.quiet = 0;
      item.free = 0;
      item.gap = 0;
      return item;
    endfunction

    function automatic desc_item_t make_raw_desc(bit [23:0] qpn, psn_t p, bit [7:0] syndrome, bit read_resp);
      desc_item_t item;
      bit [127:0] noise;
      noise = rng.wide();
      item.data = descriptor_word(p, qpn, syndrome, read_resp, noise[70:0]);
      item.handle = -1;
      item.quiet = 0;
      item.free = 1;
      item.gap = 0;
      return item;
    endfunction

    function automatic bit [7:0] ack_syndrome();
      return {3'b000, 5'(rng.below(32))};
    endfunction

    function automatic void send(desc_item_t item);
      desc_queue.push_back(item);
    endfunction

    function automatic void ack(int handle, psn_t p);
      send(make_desc(handle, p, ack_syndrome(), 1'b0));
    endfunction

    function automatic void nak_seq(int handle, psn_t p);
      send(make_desc(handle, p, SYN_SEQ, 1'b0));
    endfunction

    function automatic void nak_rnr(int handle, psn_t p, bit [4:0] timer);
      send(make_desc(handle, p, SYN_RNR | timer, 1'b0));
    endfunction

    function automatic void nak_fatal(int handle, psn_t p, bit [7:0] syndrome);
      desc_item_t item;
      item = make_desc(handle, p, syndrome, 1'b0);
      item.quiet = 1;
      send(item);
    endfunction

    // a read response carries no AETH, so its syndrome field is noise
    function automatic bit [7:0] response_syndrome();
      return rng.chance(50) ? 8'h00 : 8'(rng.next());
    endfunction

    function automatic void read_resp(int handle, psn_t p);
      send(make_desc(handle, p, response_syndrome(), 1'b1));
    endfunction

    function automatic wqe_t new_wqe(int handle, int packets, bit [1:0] opcode, bit signaled);
      wqe_t wqe;
      wqe.first_psn = sched_nxt[handle];
      wqe.last_psn = sched_nxt[handle] + 24'(packets - 1);
      wqe.opcode = opcode;
      wqe.signaled = signaled;
      wqe.tag = 13'(rng.next());
      wqe.visible_cycle = NEVER;
      sched_nxt[handle] = wqe.last_psn + 24'd1;
      wqe_count[handle]++;
      return wqe;
    endfunction

    function automatic wqe_t post(int handle, int packets, bit [1:0] opcode, bit signaled);
      post_item_t item;
      item.wqe = new_wqe(handle, packets, opcode, signaled);
      item.handle = handle;
      item.violate = 0;
      item.free = 0;
      item.gap = 0;
      post_queue.push_back(item);
      return item.wqe;
    endfunction

    // posts that a test places beyond the ring depth or onto a connection it knows to be unusable
    function automatic wqe_t post_forced(int handle, int packets, bit [1:0] opcode, bit signaled, bit violate);
      post_item_t item;
      item.wqe = new_wqe(handle, packets, opcode, signaled);
      item.handle = handle;
      item.violate = violate;
      item.free = !violate;
      item.gap = 0;
      post_queue.push_back(item);
      return item.wqe;
    endfunction

    // ordering rules for the drivers

    function automatic bit post_pending_before(int handle, psn_t p, bit any);
      if (post_presenting && post_current.handle == handle && (any || psn_at_or_before(post_current.wqe.first_psn, p)))
        return 1;
      foreach (post_queue[i])
        if (post_queue[i].handle == handle && (any || psn_at_or_before(post_queue[i].wqe.first_psn, p)))
          return 1;
      foreach (model.held[i])
        if (model.held[i].handle == handle
            && (any || !model.held[i].waits || psn_at_or_before(model.held[i].wqe.first_psn, p)))
          return 1;
      return 0;
    endfunction

    function automatic bit ring_unsettled_before(int handle, psn_t p, bit any);
      connection state;
      state = model.conn[handle];
      foreach (state.ring[i])
        if (state.ring[i].visible_cycle > cycle && (any || psn_at_or_before(state.ring[i].first_psn, p)))
          return 1;
      return 0;
    endfunction

    // which descriptors see a post still on its way is left open by the specification,
    // so a descriptor waits until every post at or before its PSN has been in its ring
    // for SETTLE_CYCLES, and a fatal NAK waits for every post of its connection
    function automatic bit desc_allowed(desc_item_t item);
      psn_t p;
      if (item.free || item.handle < 0)
        return 1;
      if (busy[item.handle] || !init_settled[item.handle])
        return 0;
      p = item.data[23:0];
      if (ring_unsettled_before(item.handle, p, item.quiet))
        return 0;
      if (post_pending_before(item.handle, p, item.quiet))
        return 0;
      return 1;
    endfunction

    function automatic int settled_occupancy(int handle);
      return model.occupancy(handle) + unsettled_retired[handle] + model.held_for(handle);
    endfunction

    function automatic bit post_room(int handle);
      connection state;
      state = model.conn[handle];
      if (busy[handle] || !init_settled[handle] || hold_posts[handle])
        return 0;
      if (!state.valid || state.error)
        return 0;
      return settled_occupancy(handle) < RING_DEPTH;
    endfunction

    function automatic bit post_allowed(post_item_t item);
      if (item.free)
        return 1;
      if (busy[item.handle] || !init_settled[item.handle] || hold_posts[item.handle])
        return 0;
      if (item.violate)
        return unsettled_retired[item.handle] == 0;
      return settled_occupancy(item.handle) < RING_DEPTH;
    endfunction

    // workload generators

    function automatic bit workload_desc(output desc_item_t item);
      int n;
      n = active_list.size();
      if (workload_ack_budget == 0 || n == 0)
        return 0;
      for (int k = 0; k < n; k++) begin
        int handle;
        connection state;
        handle = active_list[(workload_ack_next + k) % n];
        state = model.conn[handle];
        if (busy[handle] || !init_settled[handle] || state.ring.size() < 4)
          continue;
        if (state.ring[3].visible_cycle > cycle)
          continue;
        item = make_desc(handle, state.ring[3].last_psn, ack_syndrome(), 1'b0);
        workload_ack_next = (workload_ack_next + k + 1) % n;
        if (workload_ack_budget > 0)
          workload_ack_budget--;
        return 1;
      end
      return 0;
    endfunction

    function automatic bit workload_post(output post_item_t item);
      int n;
      n = active_list.size();
      if (!workload_post_enable)
        return 0;
      for (int k = 0; k < n; k++) begin
        int handle;
        bit [1:0] opcode;
        handle = active_list[(workload_post_next + k) % n];
        if (!post_room(handle))
          continue;
        if (!workload_posting && wqe_count[handle] % 4 == 0)
          continue;
        case (rng.below(3))
          0: opcode = OP_SEND;
          1: opcode = OP_WRITE;
          default: opcode = OP_WRITE_IMM;
        endcase
        item.wqe = new_wqe(handle, 1, opcode, wqe_count[handle] % 4 == 3);
        item.handle = handle;
        item.violate = 0;
        item.free = 0;
        item.gap = 0;
        workload_post_next = (workload_post_next + k + 1) % n;
        return 1;
      end
      return 0;
    endfunction

    // random generators

    function automatic int pick_handle();
      int n;
      n = active_list.size();
      if (n == 0)
        return -1;
      for (int attempt = 0; attempt < 8; attempt++) begin
        int handle;
        handle = active_list[rng.below(n)];
        if (!busy[handle] && init_settled[handle])
          return handle;
      end
      return -1;
    endfunction

    function automatic desc_item_t miss_desc();
      bit [23:0] qpn;
      int handle;
      if (rng.chance(50) || active_list.size() == 0) begin
        qpn = {13'(rng.next()), 11'(invalid_index)};
      end else begin
        handle = active_list[rng.below(active_list.size())];
        qpn = qpn_of(handle) ^ (24'h1 << rng.range(11, 23));
      end
      return make_raw_desc(qpn, 24'(rng.next()), ack_syndrome(), 1'b0);
    endfunction

    // span of psns that every settled post covers, from una
    function automatic void settled_span(int handle, output psn_t low, output int size);
      connection state;
      psn_t high;
      int visible;
      state = model.conn[handle];
      visible = 0;
      while (visible < state.ring.size() && state.ring[visible].visible_cycle <= cycle)
        visible++;
      high = visible < state.ring.size() ? state.ring[visible].first_psn : state.nxt;
      low = state.una;
      size = psn_before(low, high) ? int'(psn_t'(high - low)) : 0;
    endfunction

    function automatic psn_t psn_in_span(psn_t low, int size);
      if (size <= 0)
        return low - 24'd1 - 24'(rng.below(4));
      if (rng.chance(30))
        return low;
      return low + 24'(rng.below(size));
    endfunction

    function automatic bit random_desc(output desc_item_t item);
      int handle;
      connection state;
      psn_t low;
      int size;
      int roll;
      int total;
      psn_t p;
      if (!rng.chance(random_desc_percent)) begin
        if (random_flood) begin
          item = miss_desc();
          return 1;
        end
        return 0;
      end
      handle = pick_handle();
      if (handle < 0) begin
        if (random_flood) begin
          item = miss_desc();
          return 1;
        end
        return 0;
      end
      state = model.conn[handle];
      settled_span(handle, low, size);
      total = mix_ack + mix_resp + mix_seq + mix_rnr + mix_fatal + mix_malformed + mix_window + mix_miss + mix_invalid;
      roll = rng.below(total);

      if (roll < mix_ack) begin
        int visible;
        visible = 0;
        while (visible < state.ring.size() && state.ring[visible].visible_cycle <= cycle)
          visible++;
        if (visible > 0 && rng.chance(70)) begin
          wqe_t wqe;
          wqe = state.ring[rng.below(visible)];
          p = rng.chance(75) ? wqe.last_psn : wqe.first_psn + 24'(rng.below(int'(psn_t'(wqe.last_psn - wqe.first_psn)) + 1));
          if (size > 0 && !psn_in_window(p, low, low + 24'(size)))
            p = psn_in_span(low, size);
        end else begin
          p = psn_in_span(low, size);
        end
        item = make_desc(handle, p, ack_syndrome(), 1'b0);
        return 1;
      end
      roll -= mix_ack;

      if (roll < mix_resp) begin
        int read_at;
        read_at = -1;
        for (int i = 0; i < state.ring.size() && state.ring[i].visible_cycle <= cycle; i++)
          if (state.ring[i].opcode == OP_READ) begin
            read_at = i;
            break;
          end
        if (read_at >= 0) begin
          wqe_t r;
          psn_t missing;
          int done;
          int choice;
          r = state.ring[read_at];
          missing = psn_later(state.una, r.first_psn);
          done = int'(psn_t'(missing - r.first_psn));
          choice = rng.below(100);
          if (choice < 65 && psn_at_or_before(missing, r.last_psn))
            p = missing;
          else if (choice < 80)
            p = missing + 24'(rng.range(1, 3));
          else if (choice < 90 && done > 0 && done < 4096)
            p = r.first_psn + 24'(rng.below(done));
          else
            p = psn_in_span(low, size);
          if (size > 0 && !psn_in_window(p, low, low + 24'(size)))
            p = psn_in_span(low, size);
        end else begin
          p = psn_in_span(low, size);
        end
        item = make_desc(handle, p, response_syndrome(), 1'b1);
        return 1;
      end
      roll -= mix_resp;

      if (roll < mix_seq) begin
        item = make_desc(handle, psn_in_span(low, size), SYN_SEQ, 1'b0);
        return 1;
      end
      roll -= mix_seq;

      if (roll < mix_rnr) begin
        item = make_desc(handle, psn_in_span(low, size), SYN_RNR | 8'(rng.below(32)), 1'b0);
        return 1;
      end
      roll -= mix_rnr;

      if (roll < mix_fatal) begin
        if (ring_unsettled_before(handle, 0, 1) || post_pending_before(handle, 0, 1) || hold_posts[handle]) begin
          item = make_desc(handle, psn_in_span(low, size), ack_syndrome(), 1'b0);
          return 1;
        end
        item = make_desc(handle, psn_in_span(low, size), SYN_INVALID_REQ + 8'(rng.below(4)), 1'b0);
        item.quiet = 1;
        hold_posts[handle] = 1;
        return 1;
      end
      roll -= mix_fatal;

      if (roll < mix_malformed) begin
        bit [7:0] syndrome;
        syndrome = rng.chance(50) ? 8'(8'h65 + rng.below(27)) : 8'(8'h80 + rng.below(128));
        item = make_desc(handle, psn_in_span(low, size), syndrome, 1'b0);
        return 1;
      end
      roll -= mix_malformed;

      if (roll < mix_window) begin
        if (rng.chance(50))
          p = state.una - 24'd1 - 24'(rng.below(200));
        else
          p = state.nxt + 24'h800000 + 24'(rng.below(4096));
        item = make_desc(handle, p, rng.chance(50) ? ack_syndrome() : SYN_SEQ, 1'b0);
        return 1;
      end
      roll -= mix_window;

      if (roll < mix_miss) begin
        item = miss_desc();
        return 1;
      end

      // a mapped connection that was never initialized
      item = make_desc(spare_handle, 24'(rng.next()), ack_syndrome(), 1'b0);
      item.free = 1;
      item.handle = -1;
      return 1;
    endfunction

    function automatic bit random_post(output post_item_t item);
      int handle;
      bit [1:0] opcode;
      int packets;
      int roll;
      if (!rng.chance(random_post_percent))
        return 0;
      handle = -1;
      for (int attempt = 0; attempt < 8 && handle < 0; attempt++) begin
        int candidate;
        candidate = pick_handle();
        if (candidate >= 0 && post_room(candidate))
          handle = candidate;
      end
      if (handle < 0)
        return 0;
      roll = rng.below(100);
      opcode = roll < 25 ? OP_READ : (roll < 50 ? OP_SEND : (roll < 80 ? OP_WRITE : OP_WRITE_IMM));
      roll = rng.below(100);
      if (opcode == OP_READ && roll < 3)
        packets = 64;
      else if (roll < 50)
        packets = 1;
      else if (roll < 85)
        packets = rng.range(2, 4);
      else
        packets = rng.range(5, 16);
      item.wqe = new_wqe(handle, packets, opcode, rng.chance(60));
      item.handle = handle;
      item.violate = 0;
      item.free = 0;
      item.gap = 0;
      return 1;
    endfunction

    // drivers, acting a quarter period after the edge

    function automatic bit next_desc(output desc_item_t item);
      if (desc_queue.size() > 0) begin
        if (!desc_allowed(desc_queue[0]))
          return 0;
        item = desc_queue.pop_front();
        return 1;
      end
      if (traffic_mode == 1)
        return workload_desc(item);
      if (traffic_mode == 2)
        return random_desc(item);
      return 0;
    endfunction

    function automatic bit next_post(output post_item_t item);
      if (post_queue.size() > 0) begin
        if (!post_allowed(post_queue[0]))
          return 0;
        item = post_queue.pop_front();
        return 1;
      end
      if (traffic_mode == 1)
        return workload_post(item);
      if (traffic_mode == 2)
        return random_post(item);
      return 0;
    endfunction

    function automatic void drive_desc();
      desc_item_t item;
      if (desc_taken) begin
        desc_presenting = 0;
        desc_taken = 0;
        desc_gap_left = desc_current.gap;
        if (desc_gap_percent > 0 && rng.chance(desc_gap_percent))
          desc_gap_left += rng.range(1, 3);
      end
      if (!desc_presenting) begin
        if (desc_gap_left > 0) begin
          desc_gap_left--;
        end else if (next_desc(item)) begin
          desc_current = item;
          desc_presenting = 1;
        end
      end
      rx_desc_valid = desc_presenting;
      rx_desc_data = desc_presenting ? desc_current.data : rng_idle.wide();
    endfunction

    function automatic void drive_post();
      post_item_t item;
      if (post_taken) begin
        post_presenting = 0;
        post_taken = 0;
        post_gap_left = post_current.gap;
        if (post_gap_percent > 0 && rng.chance(post_gap_percent))
          post_gap_left += rng.range(1, 3);
      end
      if (!post_presenting) begin
        if (post_gap_left > 0) begin
          post_gap_left--;
        end else if (next_post(item)) begin
          post_current = item;
          post_presenting = 1;
        end
      end
      wqe_post_valid = post_presenting;
      if (post_presenting)
        wqe_post_data = post_word(post_current.wqe, post_current.handle, 24'(rng_idle.next()));
      else
        wqe_post_data = rng_idle.wide();
    endfunction

    function automatic bit ready_value(int mode, int percent, bit previous);
      case (mode)
        0: return 1'b1;
        1: return !previous;
        2: return rng_idle.chance(percent);
        default: return 1'b0;
      endcase
    endfunction

    // settling: a descriptor counts as processed once every output of it and of
    // all earlier descriptors has left the engine, plus a margin for those without any

    function automatic longint frontier();
      longint oldest;
      oldest = NEVER;
      for (int s = 0; s < 4; s++) begin
        if (model.cqe_queue[s].size() > 0 && model.cqe_queue[s][0].seq < oldest)
          oldest = model.cqe_queue[s][0].seq;
        if (model.rtx_queue[s].size() > 0 && model.rtx_queue[s][0].seq < oldest)
          oldest = model.rtx_queue[s][0].seq;
      end
      return oldest;
    endfunction

    function automatic void update_settle();
      longint oldest;
      oldest = frontier();
      for (int i = 0; i < settle_queue.size(); i++) begin
        if (settle_queue[i].seq >= oldest)
          break;
        if (settle_queue[i].released < 0)
          settle_queue[i].released = cycle;
      end
      while (settle_queue.size() > 0) begin
        settle_t entry;
        longint start;
        entry = settle_queue[0];
        if (entry.released < 0)
          break;
        start = entry.accept > entry.released ? entry.accept : entry.released;
        if (cycle < start + SETTLE_CYCLES)
          break;
        void'(settle_queue.pop_front());
        if (entry.is_init) begin
          init_settled[entry.handle] = 1;
        end else begin
          if (entry.handle >= 0) begin
            unsettled_retired[entry.handle] -= entry.retired;
            desc_inflight[entry.handle]--;
          end
          for (int i = 0; i < NUM_COUNTERS; i++)
            settled_count[i] += entry.delta[i];
        end
      end
    endfunction

    function automatic void push_init_settle(int handle);
      settle_t entry;
      entry.seq = desc_seq;
      entry.accept = cycle;
      entry.released = -1;
      entry.handle = handle;
      entry.retired = 0;
      entry.is_init = 1;
      for (int i = 0; i < NUM_COUNTERS; i++)
        entry.delta[i] = 0;
      settle_queue.push_back(entry);
    endfunction

    // scoreboard

    function automatic void check_cqe(bit [127:0] data);
      int slice;
      expect_t expected;
      slice = int'(data[55:54]);
      if (model.cqe_queue[slice].size() == 0)
        fail($sformatf("unexpected CQE from slice %0d: %s", slice, cqe_text(data)));
      expected = model.cqe_queue[slice].pop_front();
      if (expected.data != data)
        fail($sformatf("CQE mismatch on slice %0d\n  got      %s\n  expected %s", slice, cqe_text(data), cqe_text(expected.data)));
      cqe_transfers++;
      if (record_cqe_times)
        cqe_times.push_back(cycle);
      if (check_turns)
        check_turn(slice);
    endfunction

    // Slices take turns at the CQE port. While every other slice still owes
    // turn_backlog CQEs, one slice must not send more than TURN_LIMIT in a row.
    function automatic void check_turn(int slice);
      bit others_owe;
      others_owe = 1;
      for (int s = 0; s < 4; s++)
        if (s != slice && model.cqe_queue[s].size() < turn_backlog)
          others_owe = 0;
      if (slice == turn_slice) begin
        turn_length++;
      end else begin
        turn_slice = slice;
        turn_length = 1;
      end
      if (others_owe && turn_length > TURN_LIMIT)
        fail($sformatf("slice %0d sent %0d CQEs in a row while every other slice owed at least %0d",
                       slice, turn_length, turn_backlog));
    endfunction

    function automatic void check_rtx(bit [63:0] data);
      int slice;
      expect_t expected;
      slice = int'(data[58:57]);
      if (model.rtx_queue[slice].size() == 0)
        fail($sformatf("unexpected retransmit request from slice %0d: %s", slice, rtx_text(data)));
      expected = model.rtx_queue[slice].pop_front();
      if (expected.data[63:0] != data)
        fail($sformatf("retransmit request mismatch on slice %0d\n  got      %s\n  expected %s", slice, rtx_text(data), rtx_text(expected.data[63:0])));
      rtx_transfers++;
    endfunction

    function automatic void note_rtx_seen(bit [63:0] data);
      int slice;
      int latency;
      slice = int'(data[58:57]);
      if (!rtx_seen_armed || model.rtx_queue[slice].size() == 0)
        return;
      rtx_seen_armed = 0;
      latency = int'(cycle - model.rtx_queue[slice][0].cycle);
      rtx_latency_count++;
      rtx_latency_last = latency;
      if (latency > rtx_latency_max)
        rtx_latency_max = latency;
    endfunction

    function automatic void core_reset_model();
      model.core_reset();
      settle_queue.delete();
      for (int h = 0; h < 256; h++) begin
        unsettled_retired[h] = 0;
        desc_inflight[h] = 0;
        init_settled[h] = 0;
        hold_posts[h] = 0;
      end
      for (int i = 0; i < NUM_COUNTERS; i++)
        settled_count[i] = 0;
      rtx_seen_armed = 1;
      cqe_hold = 0;
      rtx_hold = 0;
      blocked_allowed = 0;
    endfunction

    function automatic void accept_desc_edge();
      desc_result_t result;
      settle_t entry;
      desc_taken = 1;
      desc_seq++;
      desc_accepts++;
      result = model.accept_descriptor(rx_desc_data, desc_seq, cycle);
      if (result.unknown_map)
        fail($sformatf("bench sent QPN %06h whose map entry it never wrote", rx_desc_data[47:24]));
      if (desc_current.quiet && desc_current.handle >= 0)
        hold_posts[desc_current.handle] = 0;
      entry.seq = desc_seq;
      entry.accept = cycle;
      entry.released = -1;
      entry.handle = result.handle;
      entry.retired = result.retired;
      entry.is_init = 0;
      entry.delta = result.delta;
      settle_queue.push_back(entry);
      if (result.handle >= 0) begin
        unsettled_retired[result.handle] += result.retired;
        desc_inflight[result.handle]++;
      end
      if (window_armed && !window_open && !window_done) begin
        window_open = 1;
        window_start_cycle = cycle;
        window_start_ns = $realtime;
        window_count = 0;
        window_posts = 0;
      end
      if (window_open)
        window_count++;
    endfunction

    function automatic void accept_post_edge();
      wqe_t wqe;
      int handle;
      post_taken = 1;
      post_accepts++;
      if (window_open)
        window_posts++;
      wqe.first_psn = wqe_post_data[23:0];
      wqe.last_psn = wqe_post_data[47:24];
      wqe.opcode = wqe_post_data[49:48];
      wqe.signaled = wqe_post_data[50];
      wqe.tag = wqe_post_data[63:51];
      wqe.visible_cycle = NEVER;
      handle = int'(wqe_post_data[71:64]);
      model.accept_post(wqe, handle, cycle);
    endfunction

    function automatic void on_core_edge();
      cycle++;
      core_edge_ns = $realtime;
      if (cycle > watchdog_limit)
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));

      if (rst_n !== 1'b1) begin
        core_reset_edges++;
        if (core_reset_edges == 1) begin
          // the edge that meets the reset may still complete output transfers
          if (core_checks_armed && cqe_valid === 1'b1 && cqe_ready)
            check_cqe(cqe_data);
          if (core_checks_armed && rtx_req_valid === 1'b1 && rtx_req_ready)
            check_rtx(rtx_req_data);
          if (rx_desc_valid && rx_desc_ready === 1'b1)
            desc_taken = 1;
          if (wqe_post_valid && wqe_post_ready === 1'b1)
            post_taken = 1;
          core_reset_model();
        end else if (core_reset_edges >= core_reset_check_from) begin
          if (rx_desc_ready !== 1'b0 || wqe_post_ready !== 1'b0 || cqe_valid !== 1'b0 || rtx_req_valid !== 1'b0)
            fail($sformatf("ports not idle during rst_n: rx_desc_ready=%b wqe_post_ready=%b cqe_valid=%b rtx_req_valid=%b",
                           rx_desc_ready, wqe_post_ready, cqe_valid, rtx_req_valid));
          if (pwr_sw_req !== 1'b1)
            fail($sformatf("pwr_sw_req=%b during rst_n", pwr_sw_req));
          core_checks_armed = 1;
        end
        return;
      end
      core_reset_edges = 0;
      if (!core_checks_armed)
        return;

      if ($isunknown({rx_desc_ready, wqe_post_ready, cqe_valid, rtx_req_valid, pwr_sw_req}))
        fail("unknown value on a control output");
      if (cqe_valid === 1'b1 && $isunknown(cqe_data))
        fail("unknown bits in cqe_data");
      if (rtx_req_valid === 1'b1 && $isunknown(rtx_req_data))
        fail("unknown bits in rtx_req_data");

      // a held output keeps its item
      if (cqe_hold && !(cqe_valid === 1'b1 && cqe_data === cqe_hold_data))
        fail($sformatf("CQE withdrawn or changed before its transfer: held %s", cqe_text(cqe_hold_data)));
      if (rtx_hold && !(rtx_req_valid === 1'b1 && rtx_req_data === rtx_hold_data))
        fail($sformatf("retransmit request withdrawn or changed before its transfer: held %s", rtx_text(rtx_hold_data)));

      if (cqe_valid === 1'b1 && cqe_ready)
        check_cqe(cqe_data);
      if (rtx_req_valid === 1'b1) begin
        note_rtx_seen(rtx_req_data);
        if (rtx_req_ready) begin
          check_rtx(rtx_req_data);
          rtx_seen_armed = 1;
        end
      end else begin
        rtx_seen_armed = 1;
      end
      cqe_hold = cqe_valid === 1'b1 && !cqe_ready;
      cqe_hold_data = cqe_data;
      rtx_hold = rtx_req_valid === 1'b1 && !rtx_req_ready;
      rtx_hold_data = rtx_req_data;

      if (bist_watch && rx_desc_ready === 1'b1 && bist_ready_high < 0)
        bist_ready_high = cycle;
      if (rx_desc_valid && rx_desc_ready === 1'b1)
        accept_desc_edge();
      else if (rx_desc_valid)
        ready_low_cycles++;
      if (post_strict && wqe_post_valid && wqe_post_ready !== 1'b1)
        fail("wqe_post_ready low while posting within the ring rule");
      if (wqe_post_valid && wqe_post_ready === 1'b1)
        accept_post_edge();

      if (window_open && cycle == window_start_cycle + WINDOW_CYCLES - 1) begin
        window_open = 0;
        window_done = 1;
        window_end_ns = $realtime + period_ns;
      end

      update_settle();
    endfunction

    function automatic void on_hclk_edge();
      if (hresetn !== 1'b1) begin
        hreset_edges++;
        if (ahb_checks_armed && hreset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("AHB not idle OKAY during hresetn: hreadyout=%b hresp=%b", ahb_hreadyout, ahb_hresp));
        last_hready = 1;
        last_hresp = 0;
        return;
      end
      hreset_edges = 0;
      if (!ahb_checks_armed)
        return;
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown value on ahb_hreadyout or ahb_hresp");
      if (!ahb_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail("AHB slave not ready and OKAY outside a data phase");
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1 && !(last_hresp && !last_hready))
        fail("ERROR response without its first cycle");
      if (last_hresp && !last_hready && ahb_hresp !== 1'b1)
        fail("ERROR response cut short");
      last_hready = ahb_hreadyout;
      last_hresp = ahb_hresp;
    endfunction

    // AHB master

    function automatic bit [31:0] reg_address(bit [11:0] offset);
      bit [19:0] upper;
      upper = ahb_random_upper ? 20'(rng_ahb.next()) : 20'h0;
      return {upper, offset};
    endfunction

    function automatic bit hclk_side(bit [11:0] offset);
      case (offset)
        REG_POWER_CMD, REG_POWER_STATUS, REG_MAP_CMD, REG_INIT_CMD, REG_BIST_CMD, REG_BIST_STATUS: return 0;
        default: return !(offset >= REG_CNT_BASE && offset < REG_CNT_BASE + 4 * NUM_COUNTERS);
      endcase
    endfunction

    function automatic void ahb_idle();
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'b010;
      ahb_haddr = 32'(rng_idle.next());
    endfunction

    task automatic ahb_lock();
      while (ahb_busy)
        @(posedge hclk);
      ahb_busy = 1;
    endtask

    function automatic void ahb_unlock();
      ahb_busy = 0;
    endfunction

    function automatic void ahb_add(bit write, bit [11:0] offset, bit [31:0] wdata);
      ahb_op_t op;
      op.write = write;
      op.addr = reg_address(offset);
      op.wdata = wdata;
      op.rdata = 0;
      op.error = 0;
      op.aborted = 0;
      op.waits = 0;
      ahb_ops.push_back(op);
    endfunction

    // runs ahb_ops back to back, each address phase overlapping the previous data phase,
    // starting at once when the caller is already a drive delay past an hclk edge
    task automatic ahb_execute(bit aligned = 0);
      int count;
      int address_slot;
      int data_slot;
      count = ahb_ops.size();
      address_slot = 0;
      data_slot = -1;
      if (count == 0)
        return;
      if (!aligned) begin
        @(posedge hclk);
        #(AHB_DRIVE);
      end
      forever begin
        if (address_slot < count) begin
          ahb_hsel = 1'b1;
          ahb_htrans = 2'b10;
          ahb_hwrite = ahb_ops[address_slot].write;
          ahb_hsize = 3'b010;
          ahb_haddr = ahb_ops[address_slot].addr;
        end else begin
          ahb_idle();
        end
        if (data_slot >= 0)
          ahb_hwdata = ahb_ops[data_slot].write ? ahb_ops[data_slot].wdata : rng_idle.next();
        ahb_data_phase = data_slot >= 0;
        @(posedge hclk);
        if (hresetn !== 1'b1) begin
          for (int i = (data_slot >= 0 ? data_slot : address_slot); i < count; i++)
            ahb_ops[i].aborted = 1;
          #(AHB_DRIVE);
          ahb_idle();
          ahb_data_phase = 0;
          return;
        end
        if (ahb_hreadyout === 1'b1) begin
          if (data_slot >= 0) begin
            ahb_ops[data_slot].rdata = ahb_hrdata;
            ahb_ops[data_slot].error = ahb_hresp === 1'b1;
            if (ahb_ops[data_slot].waits > 0 && hclk_side(ahb_ops[data_slot].addr[11:0]))
              fail($sformatf("register %03h answered after %0d wait states", ahb_ops[data_slot].addr[11:0], ahb_ops[data_slot].waits));
          end
          if (address_slot < count) begin
            data_slot = address_slot;
            address_slot++;
          end else begin
            data_slot = -1;
          end
          if (data_slot < 0) begin
            #(AHB_DRIVE);
            ahb_data_phase = 0;
            return;
          end
        end else if (data_slot >= 0) begin
          ahb_ops[data_slot].waits++;
          if (ahb_ops[data_slot].waits > ahb_wait_limit)
            fail($sformatf("AHB access to %03h never completed", ahb_ops[data_slot].addr[11:0]));
        end
        #(AHB_DRIVE);
      end
    endtask

    task automatic reg_write_resp(bit [11:0] offset, bit [31:0] data, output bit error, output int waits);
      ahb_lock();
      ahb_ops.delete();
      ahb_add(1, offset, data);
      ahb_execute();
      error = ahb_ops[0].error;
      waits = ahb_ops[0].waits;
      if (ahb_ops[0].aborted)
        fail($sformatf("write to %03h cut off by hresetn", offset));
      ahb_unlock();
    endtask

    task automatic reg_read_resp(bit [11:0] offset, output bit [31:0] data, output bit error);
      ahb_lock();
      ahb_ops.delete();
      ahb_add(0, offset, 0);
      ahb_execute();
      data = ahb_ops[0].rdata;
      error = ahb_ops[0].error;
      if (ahb_ops[0].aborted)
        fail($sformatf("read of %03h cut off by hresetn", offset));
      ahb_unlock();
    endtask

    task automatic reg_write(bit [11:0] offset, bit [31:0] data);
      bit error;
      int waits;
      reg_write_resp(offset, data, error, waits);
      if (error)
        fail($sformatf("write of %08h to %03h got ERROR", data, offset));
    endtask

    task automatic reg_read(bit [11:0] offset, output bit [31:0] data);
      bit error;
      reg_read_resp(offset, data, error);
      if (error)
        fail($sformatf("read of %03h got ERROR", offset));
    endtask

    task automatic expect_refused(bit [11:0] offset, bit [31:0] data, string what);
      bit error;
      int waits;
      reg_write_resp(offset, data, error, waits);
      if (!error)
        fail($sformatf("%s was accepted, expected ERROR", what));
    endtask

    // register access steps

    task automatic map_write(int index, bit [31:0] data, bit [31:0] flip);
      ahb_lock();
      ahb_ops.delete();
      ahb_add(1, REG_MAP_FLIP, flip);
      ahb_add(1, REG_MAP_INDEX, 32'(index));
      ahb_add(1, REG_MAP_WDATA, data);
      ahb_add(1, REG_MAP_CMD, 32'h2);
      ahb_execute();
      foreach (ahb_ops[i])
        if (ahb_ops[i].error || ahb_ops[i].aborted)
          fail($sformatf("map write to index %0d: access %0d failed", index, i));
      model.map_write(index, data, flip);
      ahb_unlock();
    endtask

    task automatic map_read_raw(int index, output bit [31:0] data, output bit [1:0] status);
      ahb_lock();
      ahb_ops.delete();
      ahb_add(1, REG_MAP_INDEX, 32'(index));
      ahb_add(1, REG_MAP_CMD, 32'h1);
      ahb_add(0, REG_MAP_RDATA, 0);
      ahb_add(0, REG_MAP_RSTATUS, 0);
      ahb_execute();
      foreach (ahb_ops[i])
        if (ahb_ops[i].error || ahb_ops[i].aborted)
          fail($sformatf("map read of index %0d: access %0d failed", index, i));
      data = ahb_ops[2].rdata;
      status = ahb_ops[3].rdata[1:0];
      ahb_unlock();
    endtask

    // MAP_CMD with both bits, then the read's result
    task automatic map_write_read_check(int index, bit [31:0] data, bit [31:0] flip);
      bit [31:0] expected_data;
      bit [1:0] expected_status;
      ahb_lock();
      ahb_ops.delete();
      ahb_add(1, REG_MAP_FLIP, flip);
      ahb_add(1, REG_MAP_INDEX, 32'(index));
      ahb_add(1, REG_MAP_WDATA, data);
      ahb_add(1, REG_MAP_CMD, 32'h3);
      ahb_add(0, REG_MAP_RDATA, 0);
      ahb_add(0, REG_MAP_RSTATUS, 0);
      ahb_execute();
      foreach (ahb_ops[i])
        if (ahb_ops[i].error || ahb_ops[i].aborted)
          fail($sformatf("map write and read of index %0d: access %0d failed", index, i));
      model.map_write(index, data, flip);
      model.map_read(index, expected_data, expected_status);
      if (ahb_ops[5].rdata[1:0] != expected_status)
        fail($sformatf("MAP_RSTATUS after write and read of index %0d is %0d, expected %0d",
                       index, ahb_ops[5].rdata[1:0], expected_status));
      if (expected_status != 2 && ahb_ops[4].rdata != expected_data)
        fail($sformatf("MAP_RDATA after write and read of index %0d is %08h, expected %08h",
                       index, ahb_ops[4].rdata, expected_data));
      ahb_unlock();
    endtask

    task automatic map_read_check(int index);
      bit [31:0] data;
      bit [1:0] status;
      bit [31:0] expected_data;
      bit [1:0] expected_status;
      map_read_raw(index, data, status);
      model.map_read(index, expected_data, expected_status);
      if (status != expected_status)
        fail($sformatf("MAP_RSTATUS of index %0d is %0d, expected %0d", index, status, expected_status));
      if (status != 2 && data != expected_data)
        fail($sformatf("MAP_RDATA of index %0d is %08h, expected %08h", index, data, expected_data));
    endtask

    task automatic map_handle(int handle, bit [31:0] flip = 0);
      map_write(map_index_of(handle), map_entry_of(handle), flip);
    endtask

    function automatic bit handle_quiet(int handle);
      if (desc_inflight[handle] != 0 || unsettled_retired[handle] != 0)
        return 0;
      if (desc_presenting && desc_current.handle == handle)
        return 0;
      foreach (desc_queue[i])
        if (desc_queue[i].handle == handle)
          return 0;
      if (post_pending_before(handle, 0, 1) || ring_unsettled_before(handle, 0, 1))
        return 0;
      return 1;
    endfunction

    task automatic init_conn(int handle, psn_t p);
      longint start;
      busy[handle] = 1;
      start = cycle;
      while (!handle_quiet(handle)) begin
        @(posedge clk_core);
        if (cycle - start > 20000)
          fail($sformatf("connection %02h never went quiet for its init (in flight %0d, unsettled retirements %0d, descriptor queue %0d, post queue %0d, held posts %0d)",
                       handle, desc_inflight[handle], unsettled_retired[handle], desc_queue.size(), post_queue.size(), model.held.size()));
      end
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

    function automatic bit quiet();
      if (desc_presenting || desc_queue.size() > 0 || post_presenting || post_queue.size() > 0)
        return 0;
      if (settle_queue.size() > 0 || model.held.size() > 0)
        return 0;
      for (int s = 0; s < 4; s++)
        if (model.cqe_queue[s].size() > 0 || model.rtx_queue[s].size() > 0)
          return 0;
      for (int h = 0; h < 256; h++)
        if (ring_unsettled_before(h, 0, 1))
          return 0;
      return 1;
    endfunction

    task automatic wait_quiet(int limit = 20000);
      longint start;
      start = cycle;
      while (!quiet()) begin
        @(posedge clk_core);
        if (cycle - start > limit) begin
          for (int s = 0; s < 4; s++)
            if (model.cqe_queue[s].size() > 0 || model.rtx_queue[s].size() > 0)
              note($sformatf("slice %0d still owes %0d CQEs and %0d retransmit requests, next CQE %s",
                             s, model.cqe_queue[s].size(), model.rtx_queue[s].size(),
                             model.cqe_queue[s].size() > 0 ? cqe_text(model.cqe_queue[s][0].data) : "none"));
          fail($sformatf("engine did not drain within %0d cycles (descriptor queue %0d, post queue %0d, held posts %0d, unsettled %0d)",
                         limit, desc_queue.size(), post_queue.size(), model.held.size(), settle_queue.size()));
        end
      end
    endtask

    task automatic wait_cycles(int n);
      repeat (n) @(posedge clk_core);
    endtask

    task automatic wait_posts_visible(int limit = 5000);
      longint start;
      bit pending;
      start = cycle;
      forever begin
        pending = post_presenting || post_queue.size() > 0 || model.held.size() > 0;
        for (int h = 0; h < 256; h++)
          if (ring_unsettled_before(h, 0, 1))
            pending = 1;
        if (!pending)
          break;
        @(posedge clk_core);
        if (cycle - start > limit)
          fail($sformatf("posts did not reach the rings (post queue %0d, next to %02h, held %0d)", post_queue.size(),
                         post_queue.size() > 0 ? post_queue[0].handle : -1, model.held.size()));
      end
    endtask

    task automatic wait_engine_ready(int limit = 5000);
      longint start;
      start = cycle;
      while (!(rx_desc_ready === 1'b1 && wqe_post_ready === 1'b1)) begin
        @(posedge clk_core);
        if (cycle - start > limit)
          fail("engine never raised rx_desc_ready and wqe_post_ready");
      end
    endtask

    task automatic read_counter(int index, output bit [31:0] value);
      reg_read(REG_CNT_BASE + 12'(4 * index), value);
    endtask

    function automatic string counter_name(int index);
      case (index)
        CNT_ECC_CORRECTED: return "CNT_ECC_CORRECTED";
        CNT_ECC_FATAL: return "CNT_ECC_FATAL";
        CNT_MAP_MISS: return "CNT_MAP_MISS";
        CNT_DESC_DROPPED: return "CNT_DESC_DROPPED";
        CNT_POST_DROPPED: return "CNT_POST_DROPPED";
        CNT_POST_BLOCKED: return "CNT_POST_BLOCKED";
        default: return "CNT_DESC";
      endcase
    endfunction

    // exact when quiet, with CNT_POST_BLOCKED at zero unless a test broke the ring rule
    // The counters are read back to back, so that each core access starts while
    // the acknowledge of the one before is still falling.
    task automatic check_counters();
      bit [31:0] values[NUM_COUNTERS];
      bit [31:0] value;
      ahb_lock();
      ahb_ops.delete();
      for (int i = 0; i < NUM_COUNTERS; i++)
        ahb_add(0, REG_CNT_BASE + 12'(4 * i), 0);
      ahb_execute();
      foreach (ahb_ops[i]) begin
        if (ahb_ops[i].error || ahb_ops[i].aborted)
          fail($sformatf("read of %s failed", counter_name(i)));
        values[i] = ahb_ops[i].rdata;
      end
      ahb_unlock();
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        value = values[i];
        if (i == CNT_POST_BLOCKED) begin
          if (!blocked_allowed && value != 0)
            fail($sformatf("CNT_POST_BLOCKED is %0d with every post inside the ring rule", value));
        end else if (i == CNT_POST_DROPPED) begin
          check_dropped(value);
        end else if (value != model.count[i]) begin
          fail($sformatf("%s is %0d, expected %0d", counter_name(i), value, model.count[i]));
        end
      end
    endtask

    task automatic check_dropped(bit [31:0] value);
      int unsigned high;
      high = model.count[CNT_POST_DROPPED];
      if (!model.settle_dropped(value))
        fail($sformatf("CNT_POST_DROPPED is %0d, expected between %0d and %0d", value,
                       high - model.dropped_slack, high));
    endtask

    // in traffic: at least what had settled before the read, at most what had arrived after it
    task automatic check_counter_bounds(int index);
      bit [31:0] value;
      int unsigned low;
      low = settled_count[index];
      read_counter(index, value);
      if (index == CNT_POST_BLOCKED) begin
        if (!blocked_allowed && value != 0)
          fail($sformatf("CNT_POST_BLOCKED is %0d with every post inside the ring rule", value));
        return;
      end
      if (value < low || value > model.count[index])
        fail($sformatf("%s is %0d, expected between %0d and %0d", counter_name(index), value, low, model.count[index]));
    endtask

    task automatic read_power_state(output int state);
      bit [31:0] value;
      reg_read(REG_POWER_STATUS, value);
      state = int'(value[2:0]);
    endtask

    int power_seen[$];

    task automatic wait_power_state(int wanted, int limit_reads);
      int state;
      power_seen.delete();
      for (int i = 0; i < limit_reads; i++) begin
        read_power_state(state);
        if (power_seen.size() == 0 || power_seen[power_seen.size() - 1] != state)
          power_seen.push_back(state);
        if (state == wanted)
          return;
      end
      fail($sformatf("POWER_STATUS never reached %0d, went through %s", wanted, states_text(power_seen)));
    endtask

    function automatic string states_text(int seen[$]);
      string text;
      text = "";
      foreach (seen[i])
        text = {text, $sformatf("%0d ", seen[i])};
      return text;
    endfunction

    // codes seen must follow the sequencer order, count states from first
    function automatic void check_state_order(int seen[$], int first, int count, string what);
      int position;
      position = 0;
      foreach (seen[i]) begin
        while (position < count && (first + position) % 8 != seen[i])
          position++;
        if (position == count)
          fail($sformatf("%s: POWER_STATUS went through %s", what, states_text(seen)));
      end
    endfunction

    // setup

    function automatic bit index_in_use(int index);
      for (int h = 0; h < 256; h++)
        if (map_index_of(h) == index)
          return 1;
      return 0;
    endfunction

    function automatic void set_active_interleaved(int per_slice);
      active_list.delete();
      for (int c = 0; c < per_slice; c++)
        for (int s = 0; s < 4; s++)
          active_list.push_back(handle_at(s, c));
    endfunction

    task automatic setup_active(psn_t base, bit random_psn);
      reg_write(REG_MAP_FLIP, 0);
      foreach (active_list[i]) begin
        psn_t p;
        p = random_psn ? psn_t'(rng.next()) : base + 24'(i * 4096);
        map_handle(active_list[i]);
        init_conn(active_list[i], p);
      end
    endtask

    // extra map entries for random traffic: an invalid index and a never-initialized connection
    task automatic setup_spares();
      invalid_index = 2047;
      while (index_in_use(invalid_index))
        invalid_index--;
      map_write(invalid_index, {1'b0, 31'(rng.next())}, 0);
      spare_handle = handle_at(3, 63);
      map_handle(spare_handle);
    endtask

    function automatic void default_mix();
      random_desc_percent = 70;
      random_post_percent = 45;
      random_flood = 0;
      mix_ack = 40;
      mix_resp = 22;
      mix_seq = 8;
      mix_rnr = 6;
      mix_fatal = 2;
      mix_malformed = 3;
      mix_window = 4;
      mix_miss = 3;
      mix_invalid = 2;
    endfunction

    task automatic reinit_errors();
      foreach (active_list[i]) begin
        int handle;
        handle = active_list[i];
        if (model.conn[handle].error)
          init_conn(handle, psn_t'(rng.next()));
      end
    endtask

    // random register traffic beside the streams, until stop is raised
    bit ahb_stop;

    task automatic ahb_random_traffic();
      bit [31:0] value;
      bit error;
      int waits;
      int handle;
      while (!ahb_stop) begin
        case (rng_ahb.below(10))
          0: begin
            reg_read(REG_ID, value);
            if (value != ID_VALUE)
              fail($sformatf("ID reads %08h", value));
          end
          1, 2: check_counter_bounds(rng_ahb.below(NUM_COUNTERS));
          3: begin
            handle = active_list[rng_ahb.below(active_list.size())];
            map_read_check(map_index_of(handle));
          end
          4: begin
            bit [31:0] pattern;
            pattern = rng_ahb.next();
            reg_write(REG_MAP_WDATA, pattern);
            reg_read(REG_MAP_WDATA, value);
            if (value != pattern)
              fail($sformatf("MAP_WDATA reads %08h after %08h", value, pattern));
            pattern = rng_ahb.next();
            reg_write(REG_INIT_PSN, pattern);
            reg_read(REG_INIT_PSN, value);
            if (value[23:0] != pattern[23:0])
              fail($sformatf("INIT_PSN reads %06h after %06h", value[23:0], pattern[23:0]));
            reg_write(REG_MAP_INDEX, pattern);
            reg_read(REG_MAP_INDEX, value);
            if (value[10:0] != pattern[10:0])
              fail($sformatf("MAP_INDEX reads %03h after %03h", value[10:0], pattern[10:0]));
          end
          5: begin
            reg_read(REG_POWER_STATUS, value);
            if (value[2:0] != PWR_ON)
              fail($sformatf("POWER_STATUS reads %0d in traffic", value[2:0]));
            reg_read(REG_CORE_STATUS, value);
            if (value[0] != 0)
              fail("CORE_STATUS shows reset in traffic");
          end
          6: begin
            reg_write(12'h05C + 12'(4 * rng_ahb.below(8)), rng_ahb.next());
            reg_read(12'h05C + 12'(4 * rng_ahb.below(8)), value);
            if (value != 0)
              fail($sformatf("undefined address reads %08h", value));
          end
          7: begin
            reinit_errors();
            if (rng_ahb.chance(20)) begin
              handle = active_list[rng_ahb.below(active_list.size())];
              init_conn(handle, psn_t'(rng_ahb.next()));
            end
          end
          8: map_read_check(invalid_index);
          default: begin
            reg_read(REG_MAP_RSTATUS, value);
          end
        endcase
        repeat (rng_ahb.below(12)) @(posedge hclk);
      end
    endtask

    // review cases
    `include "r1_ready_toggle.svh"
    `include "r2_queues_full.svh"
    `include "r3_back_to_back.svh"
    `include "r4_folded_ack.svh"
    `include "r5_lost_response.svh"
    `include "r6_eight_posts.svh"
    `include "r7_post_meets_ack.svh"
    `include "r12_post_rule.svh"
    `include "m3_walk_cycles.svh"
    `include "read_before_write.svh"
    `include "interleaved_acks.svh"
    `include "fatal_after_writes.svh"
    `include "implied_restart.svh"
    `include "response_syndrome.svh"
    `include "response_without_read.svh"
    `include "response_meets_post.svh"
    `include "read_far_ahead.svh"
    `include "read_after_half_space.svh"
    `include "fatal_behind_read.svh"
    `include "implied_after_retry.svh"
    `include "nak_beside_read.svh"
    `include "post_stop.svh"
    `include "init_post_race.svh"
    `include "init_meets_descriptor.svh"
    `include "post_spare_entry.svh"
    `include "ecc_triple_error.svh"
    `include "bist_faults.svh"
    `include "ahb_reset_mid_command.svh"
    `include "init_edge.svh"
    `include "init_edge_divide.svh"
    `include "init_stale_places.svh"
    `include "f2_stale_read.svh"
    `include "discard_counts.svh"
    `include "init_hreset.svh"
    `include "init_neighbours.svh"

    // runs
    `include "ack_engine_runs.svh"

    task automatic run_test();
      wait_engine_ready();
      begin
        int state;
        read_power_state(state);
        if (state != PWR_ON)
          fail($sformatf("POWER_STATUS is %0d with the engine ready", state));
      end

      case (test_name)
        "workload": run_workload();
        "nak_latency": run_nak_latency();
        "backpressure": run_backpressure();
        "core_reset": run_core_reset();
        "ahb_reset": run_ahb_reset();
        "power": run_power();
        "psn_wrap": run_psn_wrap();
        "errors": run_errors();
        "bist": run_bist();
        "review": run_review();
        "random": run_random();
        "post_stop": run_post_stop();
        "init_post_race", "init_meets_descriptor", "post_spare_entry", "ecc_triple_error", "ahb_reset_mid_command",
        "init_edge_divide", "init_stale_places", "f2_stale_read", "discard_counts",
        "init_hreset", "init_neighbours": run_directed();
        default: fail($sformatf("no test named %s", test_name));
      endcase

      note($sformatf("%0d descriptors, %0d posts, %0d CQEs and %0d retransmit requests checked",
                     desc_accepts, post_accepts, cqe_transfers, rtx_transfers));
    endtask
  endclass

  bench b = null;

  // clocks

  initial begin : core_clock
    real high;
    real low;
    period_ns = 1.111;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    drive_delay = period_ns / 4.0;
    high = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    clk_core = 1'b0;
    clocks_started = 1'b1;
    forever begin
      #(low);
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
    end
  end

  initial begin : ahb_clock
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // regulator model: power good follows the request after a delay
  initial begin : regulator
    pwr_sw_good = 1'b0;
    forever begin
      if (pwr_sw_req === 1'b1 && pwr_sw_good !== 1'b1) begin
        #(REGULATOR_RISE_NS);
        if (pwr_sw_req === 1'b1)
          pwr_sw_good = 1'b1;
      end else if (pwr_sw_req !== 1'b1 && pwr_sw_good !== 1'b0) begin
        #(REGULATOR_FALL_NS);
        if (pwr_sw_req !== 1'b1)
          pwr_sw_good = 1'b0;
      end else begin
        @(pwr_sw_req);
      end
    end
  end

  initial begin : core_drivers
    wait (clocks_started);
    forever begin
      @(posedge clk_core);
      #(drive_delay);
      b.drive_desc();
      b.drive_post();
      cqe_ready = b.ready_value(cqe_ready_mode, cqe_ready_percent, cqe_ready);
      rtx_req_ready = b.ready_value(rtx_ready_mode, rtx_ready_percent, rtx_req_ready);
    end
  end

  always @(posedge clk_core)
    b.on_core_edge();

  always @(posedge hclk)
    b.on_hclk_edge();

  // reset and test selection

  initial begin : main
    int value;
    b = new();
    model = new();
    seed = 1;
    if ($value$plusargs("seed=%d", value))
      seed = value;
    rng = new(64'(seed));
    rng_ahb = new(64'(seed) + 64'd7919);
    rng_idle = new(64'(seed) + 64'd104729);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    rst_n = 1'b0;
    hresetn = 1'b0;
    rx_desc_valid = 1'b0;
    rx_desc_data = '0;
    wqe_post_valid = 1'b0;
    wqe_post_data = '0;
    cqe_ready = 1'b1;
    rtx_req_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    cycle = 0;
    watchdog_limit = 60000;
    desc_seq = 0;
    core_reset_edges = 0;
    core_reset_check_from = 4;
    hreset_edges = 0;
    core_checks_armed = 0;
    ahb_checks_armed = 0;
    for (int h = 0; h < 256; h++) begin
      sched_nxt[h] = 0;
      wqe_count[h] = 0;
      busy[h] = 0;
      hold_posts[h] = 0;
      init_settled[h] = 0;
      unsettled_retired[h] = 0;
      desc_inflight[h] = 0;
    end
    for (int i = 0; i < NUM_COUNTERS; i++)
      settled_count[i] = 0;
    blocked_allowed = 0;
    desc_presenting = 0;
    desc_taken = 0;
    desc_gap_left = 0;
    desc_gap_percent = 0;
    post_presenting = 0;
    post_taken = 0;
    post_gap_left = 0;
    post_gap_percent = 0;
    cqe_ready_mode = 0;
    rtx_ready_mode = 0;
    cqe_ready_percent = 50;
    rtx_ready_percent = 50;
    traffic_mode = 0;
    workload_ack_next = 0;
    workload_post_next = 0;
    workload_posting = 0;
    workload_post_enable = 1;
    workload_ack_budget = -1;
    b.default_mix();
    invalid_index = 2047;
    spare_handle = 255;
    post_strict = 0;
    window_armed = 0;
    window_open = 0;
    window_done = 0;
    window_start_cycle = 0;
    window_count = 0;
    window_posts = 0;
    window_start_ns = 0.0;
    window_end_ns = 0.0;
    rtx_seen_armed = 1;
    rtx_latency_max = 0;
    rtx_latency_last = 0;
    rtx_latency_count = 0;
    record_cqe_times = 0;
    check_turns = 0;
    turn_backlog = 16;
    turn_slice = -1;
    turn_length = 0;
    cqe_transfers = 0;
    rtx_transfers = 0;
    desc_accepts = 0;
    post_accepts = 0;
    cqe_hold = 0;
    rtx_hold = 0;
    ready_low_cycles = 0;
    bist_watch = 0;
    bist_ready_high = -1;
    ahb_busy = 0;
    ahb_data_phase = 0;
    last_hready = 1;
    last_hresp = 0;
    ahb_random_upper = 0;
    ahb_wait_limit = AHB_WAIT_LIMIT;
    b.ahb_stop = 0;

    wait (clocks_started);
    repeat (6) @(posedge hclk);
    #(AHB_DRIVE);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    ahb_checks_armed = 1;
    repeat (20) @(posedge clk_core);
    #(drive_delay);
    rst_n = 1'b1;
    core_reset_check_from = 2;
    b.run_test();
    $display("BENCH PASS");
    $finish;
  end

endmodule
