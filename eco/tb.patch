diff -ruN a/tb/ack_engine_runs.svh b/tb/ack_engine_runs.svh
--- a/tb/ack_engine_runs.svh
+++ b/tb/ack_engine_runs.svh
@@ -588,6 +588,9 @@
 
   // commands whose data clk_core reads after hresetn has fallen
   case_ahb_reset_mid_command();
+
+  // an init whose access hresetn ends, taken by its slice later
+  case_init_hreset();
   finish_run();
 endtask
 
@@ -1104,9 +1107,10 @@
   reg_read(REG_BIST_STATUS, status);
   if (status[4:1] != 0)
     fail($sformatf("slice done bits %04b right after the start of a run over every word", status[4:1]));
-  wait_bist(5'b11110, 400, status);
+  wait_bist_late(5'b11110, status);
   if (status[12:9] != 0)
     fail($sformatf("slice BIST failed: BIST_STATUS %08h", status));
+  bist_late_retire(5'b11110);
   wait_engine_ready();
   foreach (active_list[i])
     init_conn(active_list[i], psn_t'(rng.next()));
@@ -1309,6 +1313,11 @@
   case_init_post_race();
   case_init_meets_descriptor();
   case_post_spare_entry();
+  case_f2_stale_read();
+  case_init_edge_divide();
+  case_init_stale_places();
+  case_init_neighbours();
+  case_discard_counts();
   finish_run();
 endtask
 
@@ -1334,6 +1343,12 @@
     "post_spare_entry": case_post_spare_entry();
     "ecc_triple_error": case_ecc_triple_error();
     "ahb_reset_mid_command": case_ahb_reset_mid_command();
+    "init_edge_divide": case_init_edge_divide();
+    "init_stale_places": case_init_stale_places();
+    "f2_stale_read": case_f2_stale_read();
+    "discard_counts": case_discard_counts();
+    "init_hreset": case_init_hreset();
+    "init_neighbours": case_init_neighbours();
     default: fail($sformatf("no directed case named %s", test_name));
   endcase
   finish_run();
diff -ruN a/tb/ack_engine_tb.sv b/tb/ack_engine_tb.sv
--- a/tb/ack_engine_tb.sv
+++ b/tb/ack_engine_tb.sv
@@ -135,6 +135,7 @@
   int seed;
 
   longint cycle;
+  real core_edge_ns;
   longint watchdog_limit;
   longint desc_seq;
   int core_reset_edges;
@@ -1001,6 +1002,7 @@
 
     function automatic void on_core_edge();
       cycle++;
+      core_edge_ns = $realtime;
       if (cycle > watchdog_limit)
         fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
 
@@ -1706,6 +1708,13 @@
     `include "ecc_triple_error.svh"
     `include "bist_faults.svh"
     `include "ahb_reset_mid_command.svh"
+    `include "init_edge.svh"
+    `include "init_edge_divide.svh"
+    `include "init_stale_places.svh"
+    `include "f2_stale_read.svh"
+    `include "discard_counts.svh"
+    `include "init_hreset.svh"
+    `include "init_neighbours.svh"
 
     // runs
     `include "ack_engine_runs.svh"
@@ -1732,7 +1741,9 @@
         "review": run_review();
         "random": run_random();
         "post_stop": run_post_stop();
-        "init_post_race", "init_meets_descriptor", "post_spare_entry", "ecc_triple_error", "ahb_reset_mid_command": run_directed();
+        "init_post_race", "init_meets_descriptor", "post_spare_entry", "ecc_triple_error", "ahb_reset_mid_command",
+        "init_edge_divide", "init_stale_places", "f2_stale_read", "discard_counts",
+        "init_hreset", "init_neighbours": run_directed();
         default: fail($sformatf("no test named %s", test_name));
       endcase
 
diff -ruN a/tb/ack_ref_pkg.sv b/tb/ack_ref_pkg.sv
--- a/tb/ack_ref_pkg.sv
+++ b/tb/ack_ref_pkg.sv
@@ -88,6 +88,7 @@
     bit signaled;
     bit [12:0] tag;
     longint visible_cycle;
+    longint taken_cycle;
   } wqe_t;
 
   typedef struct {
@@ -294,6 +295,7 @@
     expect_t rtx_queue[4][$];
     longint produced_cqe;
     longint produced_rtx;
+    longint latest_cycle;
 
     function new();
       for (int h = 0; h < 256; h++)
@@ -306,6 +308,7 @@
       core_reset();
       produced_cqe = 0;
       produced_rtx = 0;
+      latest_cycle = 0;
     endfunction
 
     // rst_n restarts all of clk_core but the map macro keeps its words
@@ -342,9 +345,21 @@
         conn[slice * 64 + c].clear();
     endfunction
 
-    function void init(int handle, psn_t p);
+    // The edge at which the slice accepts the init divides the connection's
+    // posts. Those taken at the north port before it leave with the ring or
+    // are discarded where they wait, uncounted, and those taken at it or later
+    // stay behind the init. Without that edge every post taken so far goes.
+    function void init(int handle, psn_t p, longint accepted = -1);
       connection c;
+      wqe_t kept[$];
       c = conn[handle];
+      if (accepted >= 0)
+        foreach (c.ring[i])
+          if (c.ring[i].taken_cycle >= accepted)
+            kept.push_back(c.ring[i]);
+      for (int i = held.size() - 1; i >= 0; i--)
+        if (held[i].handle == handle && !(accepted >= 0 && held[i].wqe.taken_cycle >= accepted))
+          held.delete(i);
       c.valid = 1;
       c.error = 0;
       c.retry = 0;
@@ -353,6 +368,11 @@
       c.msn = 0;
       c.ring.delete();
       c.hidden = 0;
+      foreach (kept[i]) begin
+        c.ring.push_back(kept[i]);
+        c.nxt = kept[i].last_psn + 24'd1;
+      end
+      release_held(accepted >= 0 ? accepted : latest_cycle);
     endfunction
 
     function void map_write(int index, bit [31:0] data, bit [31:0] flip);
@@ -444,8 +464,10 @@
       post_t p;
       p.wqe = wqe;
       p.wqe.visible_cycle = cycle + SETTLE_CYCLES;
+      p.wqe.taken_cycle = cycle;
       p.handle = handle;
       p.waits = 0;
+      latest_cycle = cycle;
       if (held.size() > 0 || occupancy(handle) >= RING_DEPTH) begin
         held.push_back(p);
         mark_held();
@@ -523,6 +545,7 @@
       bit moved;
 
       prior = count;
+      latest_cycle = cycle;
       result.handle = -1;
       result.retired = 0;
       result.unknown_map = 0;
diff -ruN a/tb/tb.mk b/tb/tb.mk
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -12,10 +12,18 @@
 # cases with the lone post on a full ring (post_stop, R12), the init held in
 # its slice against later posts (init_post_race, P4) and against a descriptor
 # (init_meets_descriptor), and the post register's spare entry
-# (post_spare_entry); test=errors holds the three-bit map errors
-# (ecc_triple_error); test=ahb_reset holds hresetn in mid-command
-# (ahb_reset_mid_command). Each of these also runs alone as test=NAME,
-# outside the twelve.
+# (post_spare_entry), and the init's acceptance edge against the posts of its
+# connection: a stale READ (f2_stale_read, F2), posts on both sides of the
+# edge (init_edge_divide, H5), stale posts in every place and move
+# (init_stale_places, H1), other connections kept (init_neighbours, P4) and
+# the counters of discarded posts (discard_counts, H4 and h3, last because it
+# sleeps); test=errors holds the three-bit map errors (ecc_triple_error);
+# test=ahb_reset holds hresetn in mid-command (ahb_reset_mid_command) and
+# across INIT_CMD (init_hreset, h1). Each of these also runs alone as
+# test=NAME, outside the twelve. In test=bist, mem_fault0 appears in the last
+# elements of the slices' first pass, which must miss it. The run's name is
+# also its log's file name, which allows 251 characters, so it replaces the
+# ring fault that all slices gained in a second phase.
 TB_RUNS := test=workload \
            test=nak_latency \
            test=backpressure \
@@ -24,7 +32,7 @@
            test=power \
            test=psn_wrap \
            test=errors \
-           test=bist,mem_fault_from_ns=85000,mem_fault0=u_ring3:couple:127:1:63:rise:1,mem_fault0_from_ns=114000,mem_fault1=u_slice1.u_state_lo:stuck:63:0:1,mem_fault2=u_qpn_map:couple:2047:1024:38:fall:0 \
+           test=bist,mem_fault_from_ns=85000,mem_fault0=u_slice0.u_ring3:couple:1:0:0:write:1,mem_fault0_from_ns=7600,mem_fault0_late=1,mem_fault1=u_slice1.u_state_lo:stuck:63:0:1,mem_fault2=u_qpn_map:couple:2047:1024:38:fall:0 \
            test=review \
            test=random,seed=1 \
            test=random,seed=2
diff -ruN a/tests/cases/bist_faults.svh b/tests/cases/bist_faults.svh
--- a/tests/cases/bist_faults.svh
+++ b/tests/cases/bist_faults.svh
@@ -46,6 +46,13 @@
 bit [4:0] planted_units[$];
 int planted_from_ns[$];
 
+// A fault given +mem_faultN_late=1 appears in the last elements of the pass
+// that runs at its onset, so that pass misses it and every later pass finds
+// it. The connections whose ring or state words it touches leave the
+// traffic once it has appeared.
+bit planted_late[$];
+int planted_touched[$][$];
+
 // The path may end the name of a macro or of its wrapper, as in the models. A
 // fault that names no macro or does not fit one it names ends the run.
 function automatic void read_planted_faults();
@@ -58,10 +65,14 @@
   int default_from_ns;
   bit [4:0] units;
   bit fits;
+  int late;
+  int touched[$];
 
   list_bist_macros(macros);
   planted_units.delete();
   planted_from_ns.delete();
+  planted_late.delete();
+  planted_touched.delete();
   default_from_ns = 0;
   void'($value$plusargs("mem_fault_from_ns=%d", default_from_ns));
   for (int slot = 0; slot < 8; slot++) begin
@@ -76,6 +87,7 @@
       end
 
     units = 0;
+    touched.delete();
     foreach (macros[m]) begin
       name = {"ack_engine_tb.dut.", macros[m].wrapper};
       if (!ends_with({name, ".u_macro"}, fields[0]) && !ends_with(name, fields[0]))
@@ -94,14 +106,26 @@
         fail($sformatf("mem_fault%0d=%s is not a fault of %s, %0dx%0d", slot, spec, macros[m].wrapper,
                        macros[m].words, macros[m].width));
       units[macros[m].unit] = 1;
+
+      // ring words are {connection, slot[2]}, state words one a connection
+      if (macros[m].unit > 0)
+        for (int f = 2; f <= (fields[1] == "couple" ? 3 : 2); f++)
+          touched.push_back(handle_at(macros[m].unit - 1,
+                                      macros[m].words == 128 ? fields[f].atoi() / 2 : fields[f].atoi()));
     end
     if (units == 0)
       fail($sformatf("mem_fault%0d=%s names no macro of the engine", slot, spec));
 
     from_ns = default_from_ns;
     void'($value$plusargs($sformatf("mem_fault%0d_from_ns=%%d", slot), from_ns));
+    late = 0;
+    void'($value$plusargs($sformatf("mem_fault%0d_late=%%d", slot), late));
+    if (late != 0 && (from_ns == 0 || units[0]))
+      fail($sformatf("mem_fault%0d=%s is late, so it needs an onset and a slice macro", slot, spec));
     planted_units.push_back(units);
     planted_from_ns.push_back(from_ns);
+    planted_late.push_back(late != 0);
+    planted_touched.push_back(touched);
   end
 endfunction
 
@@ -152,7 +176,10 @@
   bit [4:0] units;
   bit [4:0] gained;
 
-  times = planted_from_ns.unique();
+  foreach (planted_from_ns[i])
+    if (!planted_late[i])
+      times.push_back(planted_from_ns[i]);
+  times = times.unique();
   times.sort();
   foreach (times[k]) begin
     if (times[k] > 0 && $realtime > times[k])
@@ -171,3 +198,56 @@
     bist_planted_faults(units, k == 0 ? 5'b11111 : gained);
   end
 endtask
+
+// Waits for a pass of units that has just started, as wait_bist does, and
+// reads the status again at the onset of each late fault of those units,
+// which must find the pass still running.
+task automatic wait_bist_late(bit [4:0] units, output bit [31:0] status);
+  int reads;
+  int next;
+  reads = 0;
+  forever begin
+    next = -1;
+    foreach (planted_late[i])
+      if (planted_late[i] && (planted_units[i] & units) != 0 && planted_from_ns[i] > $realtime
+          && (next < 0 || planted_from_ns[i] < planted_from_ns[next]))
+        next = i;
+    if (next >= 0 && planted_from_ns[next] < $realtime + 100 * HCLK_PERIOD) begin
+      while ($realtime < planted_from_ns[next])
+        @(posedge hclk);
+      reg_read(REG_BIST_STATUS, status);
+      if ((status[4:0] & planted_units[next]) != 0)
+        fail($sformatf("mem_fault%0d is late, but the pass of units %05b had ended by its onset at %0d ns",
+                       next, planted_units[next], planted_from_ns[next]));
+      note($sformatf("mem_fault%0d appears at %0d ns, with the pass of units %05b still running",
+                     next, planted_from_ns[next], units));
+      continue;
+    end
+    reg_read(REG_BIST_STATUS, status);
+    if ((status[4:0] & units) == units)
+      break;
+    reads++;
+    if (reads > 400)
+      fail($sformatf("BIST of units %05b never finished", units));
+    repeat (100) @(posedge hclk);
+  end
+
+  // a late fault still to come finds no pass running
+  foreach (planted_late[i])
+    if (planted_late[i] && (planted_units[i] & units) != 0 && planted_from_ns[i] > $realtime)
+      fail($sformatf("mem_fault%0d is late, but no pass of units %05b runs at its onset at %0d ns",
+                     i, planted_units[i], planted_from_ns[i]));
+endtask
+
+// after that pass ended clean, the late faults' connections leave the traffic
+function automatic void bist_late_retire(bit [4:0] units);
+  foreach (planted_late[i]) begin
+    if (!planted_late[i] || (planted_units[i] & units) == 0 || planted_from_ns[i] > $realtime)
+      continue;
+    note($sformatf("mem_fault%0d missed by the pass it appeared in, as its onset intends", i));
+    foreach (planted_touched[i][k])
+      for (int a = active_list.size() - 1; a >= 0; a--)
+        if (active_list[a] == planted_touched[i][k])
+          active_list.delete(a);
+  end
+endfunction
