`timescale 1ns/1ps
package ack_ref_pkg;

  typedef bit [23:0] psn_t;

  // opcodes
  localparam bit [1:0] OP_SEND = 2'd0;
  localparam bit [1:0] OP_WRITE = 2'd1;
  localparam bit [1:0] OP_READ = 2'd2;
  localparam bit [1:0] OP_WRITE_IMM = 2'd3;

  // syndromes
  localparam bit [7:0] SYN_ACK = 8'h00;
  localparam bit [7:0] SYN_RNR = 8'h20;
  localparam bit [7:0] SYN_SEQ = 8'h60;
  localparam bit [7:0] SYN_INVALID_REQ = 8'h61;
  localparam bit [7:0] SYN_REMOTE_ACCESS = 8'h62;
  localparam bit [7:0] SYN_REMOTE_OP = 8'h63;
  localparam bit [7:0] SYN_INVALID_RD = 8'h64;

  localparam bit [7:0] STATUS_SUCCESS = 8'h00;
  localparam bit [7:0] STATUS_FLUSHED = 8'hFF;

  localparam bit [2:0] REASON_SEQ = 3'b001;
  localparam bit [2:0] REASON_RNR = 3'b010;
  localparam bit [2:0] REASON_IMPLIED = 3'b100;

  localparam int RING_DEPTH = 8;

  // a post or an init must be this many cycles old before traffic relies on it
  localparam int SETTLE_CYCLES = 24;

  // cycles allowed for wqe_post_ready to fall once a post waits on a full ring
  localparam int POST_STOP_CYCLES = 16;

  // register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_POWER_CMD = 12'h004;
  localparam bit [11:0] REG_POWER_STATUS = 12'h008;
  localparam bit [11:0] REG_CORE_STATUS = 12'h00C;
  localparam bit [11:0] REG_MAP_INDEX = 12'h010;
  localparam bit [11:0] REG_MAP_WDATA = 12'h014;
  localparam bit [11:0] REG_MAP_CMD = 12'h018;
  localparam bit [11:0] REG_MAP_RDATA = 12'h01C;
  localparam bit [11:0] REG_MAP_RSTATUS = 12'h020;
  localparam bit [11:0] REG_MAP_FLIP = 12'h024;
  localparam bit [11:0] REG_INIT_PSN = 12'h028;
  localparam bit [11:0] REG_INIT_CMD = 12'h02C;
  localparam bit [11:0] REG_BIST_CMD = 12'h030;
  localparam bit [11:0] REG_BIST_STATUS = 12'h034;
  localparam bit [11:0] REG_CNT_BASE = 12'h040;

  localparam bit [31:0] ID_VALUE = 32'h41434B45;

  // counters, in register order from CNT_ECC_CORRECTED
  localparam int CNT_ECC_CORRECTED = 0;
  localparam int CNT_ECC_FATAL = 1;
  localparam int CNT_MAP_MISS = 2;
  localparam int CNT_DESC_DROPPED = 3;
  localparam int CNT_POST_DROPPED = 4;
  localparam int CNT_POST_BLOCKED = 5;
  localparam int CNT_DESC = 6;
  localparam int NUM_COUNTERS = 7;

  // power sequencer states
  localparam int PWR_ON = 0;
  localparam int PWR_DRAIN = 1;
  localparam int PWR_ISOLATE = 2;
  localparam int PWR_RESET = 3;
  localparam int PWR_OFF = 4;
  localparam int PWR_POWER_UP = 5;
  localparam int PWR_SETTLE = 6;
  localparam int PWR_RELEASE = 7;

  typedef enum int {
    KIND_ACK,
    KIND_RNR,
    KIND_SEQ,
    KIND_FATAL,
    KIND_MALFORMED,
    KIND_READ_RESP
  } kind_e;

  typedef struct {
    psn_t first_psn;
    psn_t last_psn;
    bit [1:0] opcode;
    bit signaled;
    bit [12:0] tag;
    longint visible_cycle;
    longint taken_cycle;
  } wqe_t;

  typedef struct {
    wqe_t wqe;
    int handle;
    bit waits;
  } post_t;

  typedef struct {
    bit [127:0] data;
    longint seq;
    longint cycle;
  } expect_t;

  typedef struct {
    int handle;
    int retired;
    bit unknown_map;
    int unsigned delta[NUM_COUNTERS];
  } desc_result_t;

  // psn arithmetic

  function automatic bit psn_before(psn_t a, psn_t b);
    psn_t distance;
    distance = b - a;
    return distance != 0 && distance < 24'h800000;
  endfunction

  function automatic bit psn_at_or_before(psn_t a, psn_t b);
    return a == b || psn_before(a, b);
  endfunction

  function automatic psn_t psn_later(psn_t a, psn_t b);
    return psn_before(a, b) ? b : a;
  endfunction

  function automatic bit psn_in_window(psn_t p, psn_t una, psn_t nxt);
    psn_t offset;
    psn_t size;
    offset = p - una;
    size = nxt - una;
    return offset < size;
  endfunction

  function automatic kind_e classify(bit [7:0] syndrome, bit read_resp);
    if (read_resp)
      return KIND_READ_RESP;
    if (syndrome[7:5] == 3'b000)
      return KIND_ACK;
    if (syndrome[7:5] == 3'b001)
      return KIND_RNR;
    if (syndrome == SYN_SEQ)
      return KIND_SEQ;
    if (syndrome >= SYN_INVALID_REQ && syndrome <= SYN_INVALID_RD)
      return KIND_FATAL;
    return KIND_MALFORMED;
  endfunction

  // field packing

  function automatic bit [63:0] ring_entry(wqe_t wqe);
    bit [63:0] e;
    e[23:0] = wqe.first_psn;
    e[47:24] = wqe.last_psn;
    e[49:48] = wqe.opcode;
    e[50] = wqe.signaled;
    e[63:51] = wqe.tag;
    return e;
  endfunction

  function automatic bit [95:0] post_word(wqe_t wqe, int handle, bit [23:0] reserved);
    bit [95:0] d;
    d[63:0] = ring_entry(wqe);
    d[69:64] = handle[5:0];
    d[71:70] = handle[7:6];
    d[95:72] = reserved;
    return d;
  endfunction

  function automatic bit [127:0] descriptor_word(psn_t p, bit [23:0] qpn, bit [7:0] syndrome,
                                                 bit read_resp, bit [70:0] reserved);
    bit [127:0] d;
    d[23:0] = p;
    d[47:24] = qpn;
    d[55:48] = syndrome;
    d[56] = read_resp;
    d[127:57] = reserved;
    return d;
  endfunction

  function automatic bit [127:0] cqe_word(wqe_t wqe, bit [7:0] status, bit [23:0] qpn, int handle,
                                          bit [23:0] msn);
    bit [127:0] c;
    c[7:0] = status;
    c[9:8] = wqe.opcode;
    c[10] = wqe.signaled;
    c[23:11] = wqe.tag;
    c[47:24] = qpn;
    c[55:48] = handle[7:0];
    c[79:56] = wqe.first_psn;
    c[103:80] = wqe.last_psn;
    c[127:104] = msn;
    return c;
  endfunction

  function automatic bit [63:0] rtx_word(psn_t restart, bit [23:0] qpn, bit [2:0] reason, int handle,
                                         bit [4:0] timer);
    bit [63:0] r;
    r[23:0] = restart;
    r[47:24] = qpn;
    r[50:48] = reason;
    r[58:51] = handle[7:0];
    r[63:59] = timer;
    return r;
  endfunction

  function automatic string cqe_text(bit [127:0] c);
    return $sformatf("status=%02h op=%0d sig=%0d tag=%04h qpn=%06h handle=%02h first=%06h last=%06h msn=%0d",
                     c[7:0], c[9:8], c[10], c[23:11], c[47:24], c[55:48], c[79:56], c[103:80], c[127:104]);
  endfunction

  function automatic string rtx_text(bit [63:0] r);
    return $sformatf("restart=%06h qpn=%06h reason=%0d handle=%02h timer=%0d",
                     r[23:0], r[47:24], r[50:48], r[58:51], r[63:59]);
  endfunction

  // xorshift generator, so that a seed gives the same traffic in every simulator
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545F4914F6CDD1D;
      return product[63:32];
    endfunction

    function int below(int n);
      bit [31:0] value;
      if (n <= 1)
        return 0;
      value = next();
      return int'(value % n);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  class connection;
    bit valid;
    bit error;
    bit retry;
    psn_t una;
    psn_t nxt;
    bit [23:0] msn;
    wqe_t ring[$];
    int hidden;

    function void clear();
      valid = 0;
      error = 0;
      retry = 0;
      una = 0;
      nxt = 0;
      msn = 0;
      ring.delete();
      hidden = 0;
    endfunction

    function new();
      clear();
    endfunction
  endclass

  class engine_model;
    bit [31:0] map_data[2048];
    bit [31:0] map_flip[2048];
    bit map_known[2048];
    connection conn[256];
    int unsigned count[NUM_COUNTERS];
    post_t held[$];
    int unsigned dropped_slack;
    expect_t cqe_queue[4][$];
    expect_t rtx_queue[4][$];
    longint produced_cqe;
    longint produced_rtx;
    longint latest_cycle;

    function new();
      for (int h = 0; h < 256; h++)
        conn[h] = new();
      for (int i = 0; i < 2048; i++) begin
        map_data[i] = 0;
        map_flip[i] = 0;
        map_known[i] = 0;
      end
      core_reset();
      produced_cqe = 0;
      produced_rtx = 0;
      latest_cycle = 0;
    endfunction

    // rst_n restarts all of clk_core but the map macro keeps its words
    function void core_reset();
      for (int h = 0; h < 256; h++)
        conn[h].clear();
      for (int i = 0; i < NUM_COUNTERS; i++)
        count[i] = 0;
      dropped_slack = 0;
      held.delete();
      flush_expected();
    endfunction

    function void flush_expected();
      for (int s = 0; s < 4; s++) begin
        cqe_queue[s].delete();
        rtx_queue[s].delete();
      end
    endfunction

    // power-down at ISOLATE. A held post for a slice that kept running may be
    // in its ring already, so the count is known only within a range.
    function void slices_off();
      count[CNT_POST_DROPPED] += held.size();
      dropped_slack += held.size() - held_waiting();
      held.delete();
      for (int h = 0; h < 256; h++)
        conn[h].clear();
    endfunction

    // slice BIST clears the connections of its slice
    function void slice_clear(int slice);
      for (int c = 0; c < 64; c++)
        conn[slice * 64 + c].clear();
    endfunction

    // The edge at which the slice accepts the init divides the connection's
    // posts. Those taken at the north port before it leave with the ring or
    // are discarded where they wait, uncounted, and those taken at it or later
    // stay behind the init. Without that edge every post taken so far goes.
    function void init(int handle, psn_t p, longint accepted = -1);
      connection c;
      wqe_t kept[$];
      c = conn[handle];
      if (accepted >= 0)
        foreach (c.ring[i])
          if (c.ring[i].taken_cycle >= accepted)
            kept.push_back(c.ring[i]);
      for (int i = held.size() - 1; i >= 0; i--)
        if (held[i].handle == handle && !(accepted >= 0 && held[i].wqe.taken_cycle >= accepted))
          held.delete(i);
      c.valid = 1;
      c.error = 0;
      c.retry = 0;
      c.una = p;
      c.nxt = p;
      c.msn = 0;
      c.ring.delete();
      c.hidden = 0;
      foreach (kept[i]) begin
        c.ring.push_back(kept[i]);
        c.nxt = kept[i].last_psn + 24'd1;
      end
      release_held(accepted >= 0 ? accepted : latest_cycle);
    endfunction

    function void map_write(int index, bit [31:0] data, bit [31:0] flip);
      map_data[index] = data;
      map_flip[index] = flip;
      map_known[index] = 1;
    endfunction

    // status 0 clean, 1 corrected, 2 uncorrectable, for at most two flipped
    // bits; of three, SECDED detects only those whose syndrome names no bit of
    // the word, and those are the only three-bit flips that the bench plants
    function void map_read(int index, output bit [31:0] data, output bit [1:0] status);
      int flips;
      flips = $countones(map_flip[index]);
      data = map_data[index];
      status = flips == 0 ? 2'd0 : (flips == 1 ? 2'd1 : 2'd2);
    endfunction

    function int occupancy(int handle);
      return conn[handle].ring.size() + conn[handle].hidden;
    endfunction

    function int held_for(int handle);
      int n;
      n = 0;
      foreach (held[i])
        if (held[i].handle == handle)
          n++;
      return n;
    endfunction

    function int held_waiting();
      int n;
      n = 0;
      foreach (held[i])
        if (held[i].waits)
          n++;
      return n;
    endfunction

    // a read of CNT_POST_DROPPED inside its range settles the value
    function bit settle_dropped(int unsigned value);
      if (value > count[CNT_POST_DROPPED] || value + dropped_slack < count[CNT_POST_DROPPED])
        return 0;
      count[CNT_POST_DROPPED] = value;
      dropped_slack = 0;
      return 1;
    endfunction

    // A held post waits for certain when its ring, with the earlier held posts
    // of its connection, is full, or when an earlier post of its slice waits.
    // Any other held post belongs to a slice that kept running, so it may be
    // in its ring already.
    function void mark_held();
      bit stopped[4];
      int ahead[int];
      foreach (stopped[s])
        stopped[s] = 0;
      foreach (held[i]) begin
        int handle;
        int slice;
        handle = held[i].handle;
        slice = handle / 64;
        if (!ahead.exists(handle))
          ahead[handle] = 0;
        if (stopped[slice] || occupancy(handle) + ahead[handle] >= RING_DEPTH)
          stopped[slice] = 1;
        held[i].waits = stopped[slice];
        ahead[handle]++;
      end
    endfunction

    function void apply_post(post_t p);
      connection c;
      c = conn[p.handle];
      if (c.valid && !c.error) begin
        c.ring.push_back(p.wqe);
        c.nxt = p.wqe.last_psn + 24'd1;
      end else begin
        c.hidden++;
      end
    endfunction

    // A post to a full ring stops the steering unit. Every post accepted after it
    // is held here in order until the wait ends, also those for other slices,
    // which the engine may write earlier. The bench sends no descriptor that such
    // a post could change.
    function void accept_post(wqe_t wqe, int handle, longint cycle);
      post_t p;
      p.wqe = wqe;
      p.wqe.visible_cycle = cycle + SETTLE_CYCLES;
      p.wqe.taken_cycle = cycle;
      p.handle = handle;
      p.waits = 0;
      latest_cycle = cycle;
      if (held.size() > 0 || occupancy(handle) >= RING_DEPTH) begin
        held.push_back(p);
        mark_held();
      end else begin
        apply_post(p);
      end
    endfunction

    function void release_held(longint cycle);
      while (held.size() > 0 && occupancy(held[0].handle) < RING_DEPTH) begin
        post_t p;
        p = held.pop_front();
        p.wqe.visible_cycle = cycle + SETTLE_CYCLES;
        apply_post(p);
      end
      mark_held();
    endfunction

    function void retire(int handle, bit [7:0] status, bit [23:0] qpn, longint seq, longint cycle);
      connection c;
      wqe_t wqe;
      expect_t e;
      c = conn[handle];
      wqe = c.ring.pop_front();
      c.msn = c.msn + 24'd1;
      if (status != STATUS_SUCCESS || wqe.signaled) begin
        e.data = cqe_word(wqe, status, qpn, handle, c.msn);
        e.seq = seq;
        e.cycle = cycle;
        cqe_queue[handle / 64].push_back(e);
        produced_cqe++;
      end
    endfunction

    function void request(int handle, psn_t restart, bit [23:0] qpn, bit [2:0] reason, bit [4:0] timer,
                          longint seq, longint cycle);
      expect_t e;
      e.data = {64'b0, rtx_word(restart, qpn, reason, handle, timer)};
      e.seq = seq;
      e.cycle = cycle;
      rtx_queue[handle / 64].push_back(e);
      produced_rtx++;
    endfunction

    function void implied_nak(int handle, psn_t missing, bit [23:0] qpn, longint seq, longint cycle);
      connection c;
      bit moved;
      c = conn[handle];
      moved = missing != c.una;
      c.una = missing;
      if (!(c.retry && !moved))
        request(handle, missing, qpn, REASON_IMPLIED, 5'd0, seq, cycle);
      c.retry = 1;
    endfunction

    function desc_result_t accept_descriptor(bit [127:0] d, longint seq, longint cycle);
      desc_result_t result;
      int unsigned prior[NUM_COUNTERS];
      psn_t p;
      bit [23:0] qpn;
      bit [7:0] syndrome;
      int index;
      int flips;
      bit [31:0] entry;
      int handle;
      connection c;
      kind_e kind;
      psn_t bound;
      bit have_r;
      bit r_is_read;
      wqe_t r;
      psn_t missing;
      bit blocks;
      psn_t restart;
      bit moved;

      prior = count;
      latest_cycle = cycle;
      result.handle = -1;
      result.retired = 0;
      result.unknown_map = 0;
      p = d[23:0];
      qpn = d[47:24];
      syndrome = d[55:48];
      count[CNT_DESC]++;

      // steering
      index = int'(qpn[10:0]);
      if (!map_known[index]) begin
        result.unknown_map = 1;
        return finish(result, prior);
      end
      flips = $countones(map_flip[index]);
      if (flips >= 2) begin
        count[CNT_ECC_FATAL]++;
        return finish(result, prior);
      end
      if (flips == 1)
        count[CNT_ECC_CORRECTED]++;
      entry = map_data[index];
      if (!entry[31] || entry[30:18] != qpn[23:11]) begin
        count[CNT_MAP_MISS]++;
        return finish(result, prior);
      end
      handle = int'(entry[17:10]);
      result.handle = handle;
      c = conn[handle];
      kind = classify(syndrome, d[56]);

      // drop checks
      if (!c.valid || c.error || kind == KIND_MALFORMED || !psn_in_window(p, c.una, c.nxt)) begin
        count[CNT_DESC_DROPPED]++;
        return finish(result, prior);
      end

      // walk
      bound = kind == KIND_ACK ? p : p - 24'd1;
      while (c.ring.size() > 0 && c.ring[0].opcode != OP_READ && psn_at_or_before(c.ring[0].last_psn, bound)) begin
        retire(handle, STATUS_SUCCESS, qpn, seq, cycle);
        result.retired++;
      end
      have_r = c.ring.size() > 0;
      r_is_read = 0;
      missing = 0;
      blocks = 0;
      if (have_r) begin
        r = c.ring[0];
        r_is_read = r.opcode == OP_READ;
        missing = psn_later(c.una, r.first_psn);
        if (r_is_read && psn_at_or_before(missing, p)) begin
          if (kind == KIND_SEQ || kind == KIND_RNR || kind == KIND_FATAL)
            blocks = psn_before(missing, p);
          else
            blocks = 1;
        end
      end

      // outcome
      case (kind)
        KIND_ACK: begin
          if (blocks) begin
            implied_nak(handle, missing, qpn, seq, cycle);
          end else begin
            c.una = p + 24'd1;
            c.retry = 0;
          end
        end
        KIND_SEQ: begin
          restart = blocks ? missing : p;
          moved = restart != c.una;
          c.una = restart;
          if (!(c.retry && !moved))
            request(handle, restart, qpn, REASON_SEQ, 5'd0, seq, cycle);
          c.retry = 1;
        end
        KIND_RNR: begin
          restart = blocks ? missing : p;
          c.una = restart;
          request(handle, restart, qpn, REASON_RNR, syndrome[4:0], seq, cycle);
        end
        KIND_FATAL: begin
          // the rejected WQE carries the syndrome, everything else left is flushed
          while (c.ring.size() > 0) begin
            if (psn_at_or_before(c.ring[0].first_psn, p) && psn_at_or_before(p, c.ring[0].last_psn))
              retire(handle, syndrome, qpn, seq, cycle);
            else
              retire(handle, STATUS_FLUSHED, qpn, seq, cycle);
            result.retired++;
          end
          c.error = 1;
        end
        KIND_READ_RESP: begin
          if (have_r && r_is_read && psn_at_or_before(r.first_psn, p) && psn_at_or_before(p, r.last_psn)
              && missing == p) begin
            c.una = p + 24'd1;
            c.retry = 0;
            if (p == r.last_psn) begin
              retire(handle, STATUS_SUCCESS, qpn, seq, cycle);
              result.retired++;
            end
          end else if (blocks) begin
            implied_nak(handle, missing, qpn, seq, cycle);
          end else begin
            c.una = p;
          end
        end
        default: ;
      endcase
      release_held(cycle);
      return finish(result, prior);
    endfunction

    function desc_result_t finish(desc_result_t result, int unsigned prior[NUM_COUNTERS]);
      for (int i = 0; i < NUM_COUNTERS; i++)
        result.delta[i] = count[i] - prior[i];
      return result;
    endfunction
  endclass

endpackage
