diff -ruN a/rtl/slice/ack_slice.sv b/rtl/slice/ack_slice.sv
--- a/rtl/slice/ack_slice.sv
+++ b/rtl/slice/ack_slice.sv
@@ -184,6 +184,8 @@
     .post_valid        (post_valid),
     .post_data         (post_data),
     .post_ready        (post_ready),
+    .discard           (cfg_init_valid && cfg_init_ready),
+    .discard_connection (cfg_init_data[SLICE_INIT_WIDTH-1 -: CONNECTION_WIDTH]),
     .init_write        (init_write),
     .init_busy         (init_busy),
     .init_psn          (init_psn),
diff -ruN a/rtl/slice/slice_post_path.sv b/rtl/slice/slice_post_path.sv
--- a/rtl/slice/slice_post_path.sv
+++ b/rtl/slice/slice_post_path.sv
@@ -12,6 +12,9 @@
   input  logic [SLICE_POST_WIDTH-1:0]   post_data,
   output logic                          post_ready,
 
+  input  logic                          discard,
+  input  logic [CONNECTION_WIDTH-1:0]   discard_connection,
+
   input  logic                          init_write,
   input  logic                          init_busy,
   input  logic [PSN_WIDTH-1:0]          init_psn,
@@ -40,6 +43,9 @@
   logic                                 commit;
   logic                                 full;
   logic [1:0]                           held_next;
+  logic                                 keep_head;
+  logic                                 keep_second;
+  logic                                 keep_incoming;
   slice_post_t                          incoming;
   logic [CONNECTION_WIDTH-1:0]          connection;
   logic [RING_COUNT_WIDTH-1:0]          tail_now;
@@ -63,7 +69,18 @@
   // and a post written before that cycle would be discarded by the init.
   assign commit = held != 2'd0 && !full && !init_busy && !pause;
 
-  assign held_next = held + {1'b0, push} - {1'b0, commit};
+  // An init accepted at this edge discards the posts of its connection that
+  // stay in the buffer and one pushed at the same edge; a post committed at
+  // this edge is in the ring. The acceptance reaches only registers, never
+  // this cycle's commit.
+  assign keep_head = held != 2'd0 && !commit
+                  && !(discard && entry[0].connection == discard_connection);
+  assign keep_second = held == 2'd2
+                    && !(discard && entry[1].connection == discard_connection);
+  assign keep_incoming = push
+                      && !(discard && incoming.connection == discard_connection);
+
+  assign held_next = {1'b0, keep_head} + {1'b0, keep_second} + {1'b0, keep_incoming};
 
   // input buffer
   always_ff @(posedge clk) begin
@@ -76,8 +93,10 @@
     end
   end
 
+  // A discarded head is replaced as a committed one is. A discarded second
+  // entry or incoming post needs no move, because held no longer counts it.
   always_ff @(posedge clk) begin
-    if (commit) begin
+    if (commit || (held != 2'd0 && !keep_head)) begin
       entry[0] <= (held == 2'd2) ? entry[1] : incoming;
     end else if (push && held == 2'd0) begin
       entry[0] <= incoming;
diff -ruN a/rtl/top/ack_engine.sv b/rtl/top/ack_engine.sv
--- a/rtl/top/ack_engine.sv
+++ b/rtl/top/ack_engine.sv
@@ -405,6 +405,8 @@
     .post_data     (post_data),
     .post_ready    (slice_post_ready),
     .slice_blocked (slice_blocked),
+    .init_accept   (init_valid & slice_init_ready),
+    .init_connection (init_data[SLICE_INIT_WIDTH-1 -: CONNECTION_WIDTH]),
     .held          (posts_held),
     .drained       (posts_drained)
   );
diff -ruN a/rtl/top/ingress_steering.sv b/rtl/top/ingress_steering.sv
--- a/rtl/top/ingress_steering.sv
+++ b/rtl/top/ingress_steering.sv
@@ -93,6 +93,8 @@
     .out_valid (skid_valid),
     .out_data  (skid_data),
     .out_ready (transit_load),
+    .discard   (1'b0),
+    .discard_key (1'b0),
     .arrived   (desc_accepted),
     .held      (skid_held)
   );
diff -ruN a/rtl/top/input_skid_buffer.sv b/rtl/top/input_skid_buffer.sv
--- a/rtl/top/input_skid_buffer.sv
+++ b/rtl/top/input_skid_buffer.sv
@@ -1,5 +1,7 @@
 module input_skid_buffer #(
-  parameter int WIDTH = 8
+  parameter int WIDTH = 8,
+  parameter int KEY_LSB = 0,
+  parameter int KEY_WIDTH = 1
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -11,6 +13,8 @@
   output logic             out_valid,
   output logic [WIDTH-1:0] out_data,
   input  logic             out_ready,
+  input  logic             discard,
+  input  logic [KEY_WIDTH-1:0] discard_key,
   output logic             arrived,
   output logic [1:0]       held
 );
@@ -27,6 +31,9 @@
   logic             stored;
   logic             pop;
   logic             push;
+  logic             head_discard;
+  logic             second_discard;
+  logic             capture_discard;
 
   // pin registers with nothing in front of them
   always_ff @(posedge clk) begin
@@ -46,13 +53,24 @@
   assign arrived = capture_valid && capture_ready;
   assign stored = count != 2'd0;
 
+  // Items whose key matches at a discard leave at this edge: a head is
+  // popped unseen, a second entry is given back to the write side, and the
+  // captured item is neither stored nor passed on.
+  assign head_discard = stored && discard
+                     && entry[read_pointer][KEY_LSB +: KEY_WIDTH] == discard_key;
+  assign second_discard = count == 2'd2 && discard
+                       && entry[!read_pointer][KEY_LSB +: KEY_WIDTH] == discard_key;
+  assign capture_discard = arrived && discard
+                        && capture_data[KEY_LSB +: KEY_WIDTH] == discard_key;
+
   // the captured item bypasses the entries when they are empty
-  assign out_valid = stored || arrived;
+  assign out_valid = stored ? !head_discard : arrived && !capture_discard;
   assign out_data = stored ? entry[read_pointer] : capture_data;
 
-  assign pop = stored && out_ready;
-  assign push = arrived && !flush && (stored || !out_ready);
-  assign count_next = flush ? 2'd0 : count + {1'b0, push} - {1'b0, pop};
+  assign pop = stored && (out_ready || head_discard);
+  assign push = arrived && !capture_discard && !flush && (stored || !out_ready);
+  assign count_next = flush ? 2'd0
+                    : count + {1'b0, push} - {1'b0, pop} - {1'b0, second_discard};
 
   // The free tail entry takes the captured word in every cycle, so that the
   // consumer's ready moves only the pointers.
@@ -72,7 +90,7 @@
       ready_q <= 1'b0;
     end else begin
       count <= count_next;
-      write_pointer <= write_pointer ^ push;
+      write_pointer <= write_pointer ^ push ^ second_discard;
       read_pointer <= read_pointer ^ pop;
       ready_q <= enable && ({1'b0, count_next} + {2'd0, ready_q} <= 3'd1);
     end
diff -ruN a/rtl/top/post_steering.sv b/rtl/top/post_steering.sv
--- a/rtl/top/post_steering.sv
+++ b/rtl/top/post_steering.sv
@@ -17,6 +17,10 @@
   input  logic [SLICES-1:0]                    post_ready,
   input  logic [SLICES-1:0]                    slice_blocked,
 
+  // init acceptance at the slice ports
+  input  logic [SLICES-1:0]                    init_accept,
+  input  logic [CONNECTION_WIDTH-1:0]          init_connection,
+
   output logic [3:0]                           held,
   output logic                                 drained
 );
@@ -31,13 +35,26 @@
   logic                   take;
   logic                   blocked;
   logic [3:0]             register_count;
+  logic [SLICE_WIDTH-1:0] init_slice;
+
+  // at most one slice takes an init at a time
+  always_comb begin
+    init_slice = '0;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      if (init_accept[slice]) begin
+        init_slice = SLICE_WIDTH'(slice);
+      end
+    end
+  end
 
   // north skid buffer, arrivals are counted on the rx side only; it stops
   // taking posts while any slice holds a post on a full ring, so that
   // wqe_post_ready falls a cycle after the slice reports the wait
   /* verilator lint_off PINCONNECTEMPTY */
   input_skid_buffer #(
-    .WIDTH (72)
+    .WIDTH     (72),
+    .KEY_LSB   (64),
+    .KEY_WIDTH (SLICE_WIDTH + CONNECTION_WIDTH)
   ) u_skid (
     .clk       (clk),
     .rst_n     (rst_n),
@@ -49,6 +66,8 @@
     .out_valid (skid_valid),
     .out_data  (skid_data),
     .out_ready (skid_ready),
+    .discard   (|init_accept),
+    .discard_key ({init_slice, init_connection}),
     .arrived   (),
     .held      (skid_held)
   );
@@ -73,9 +92,19 @@
     logic [SLICE_POST_WIDTH-1:0] spare_data;
     logic                        to_register;
     logic                        to_spare;
+    logic                        register_discard;
+    logic                        spare_discard;
+
+    // An init accepted by this slice drops the posts of its connection held
+    // here. A dropped register frees itself without a transfer, and a
+    // dropped spare is not moved on. The skid never offers such a post.
+    assign register_discard = register_full && init_accept[slice]
+                           && register_data[SLICE_POST_WIDTH-1 -: CONNECTION_WIDTH] == init_connection;
+    assign spare_discard = spare_valid && init_accept[slice]
+                        && spare_data[SLICE_POST_WIDTH-1 -: CONNECTION_WIDTH] == init_connection;
 
     assign selected = take && head_slice == SLICE_WIDTH'(slice);
-    assign register_load = !register_full || post_ready[slice];
+    assign register_load = !register_full || post_ready[slice] || register_discard;
     assign to_register = selected && register_load && !spare_valid;
     assign to_spare = selected && !to_register;
 
@@ -85,11 +114,11 @@
         spare_valid <= 1'b0;
       end else begin
         if (register_load) begin
-          register_full <= spare_valid || selected;
+          register_full <= (spare_valid && !spare_discard) || selected;
         end
         if (to_spare) begin
           spare_valid <= 1'b1;
-        end else if (register_load) begin
+        end else if (register_load || spare_discard) begin
           spare_valid <= 1'b0;
         end
       end
