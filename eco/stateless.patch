# =============================================================================
# stateless.patch : stateless revision of the RTL, for patch -p1
# =============================================================================

diff -ru a/rtl/ingress_dispatch.v b/rtl/ingress_dispatch.v
--- a/rtl/ingress_dispatch.v
+++ b/rtl/ingress_dispatch.v
@@ -24,7 +24,7 @@
   // assignment
   output reg [NUM_ENGINES-1:0] asg_valid,
   output reg [3:0]             asg_ctx,
-  output reg                   asg_reject,
+  output                       asg_reject,
   output reg                   asg_load,
   output reg [10:0]            asg_wptr,
   output reg                   asg_full,
@@ -52,6 +52,7 @@
   output reg                   swap_save,
   output reg [3:0]             swap_save_ctx,
   output reg [3:0]             swap_restore_ctx,
+  output                       swap_restore,
   input  [NUM_ENGINES-1:0]     swap_done,
 
   // egress drain
@@ -96,7 +97,6 @@
   localparam [2:0] P_DISCARD = 3'd1;
   localparam [2:0] P_SEND    = 3'd2;
   localparam [2:0] P_RUN     = 3'd3;
-  localparam [2:0] P_REJECT  = 3'd4;
   localparam [2:0] P_DROP    = 3'd5;
 
   // lowest set bit of 16, in two levels of four
@@ -389,7 +389,6 @@
       wire       in_discard;
       wire       in_send;
       wire       in_run;
-      wire       in_reject;
       wire       in_drop;
       wire       head_valid;
 
@@ -398,7 +397,6 @@
       assign in_discard = state == P_DISCARD;
       assign in_send    = state == P_SEND;
       assign in_run     = state == P_RUN;
-      assign in_reject  = state == P_REJECT;
       assign in_drop    = state == P_DROP;
 
       // a bad EOP beat takes the queue, where its framing event is counted
@@ -410,10 +408,10 @@
       assign engine_ready[c] = |(packet_engine[NE*c +: NE] & safe_ready);
 
       assign action_send[c]    = (in_send | (in_run & ~head_sop[c])) & engine_ready[c];
-      assign action_drop[c]    = ((in_idle | in_discard) & ~head_sop[c]) | in_reject | in_drop;
+      assign action_drop[c]    = ((in_idle | in_discard) & ~head_sop[c]) | in_drop;
       assign action_abort[c]   = in_run & head_sop[c];
       assign action[c]         = head_valid & (action_send[c] | action_drop[c] | action_abort[c]);
-      assign action_framing[c] = (in_idle & ~head_sop[c]) | in_reject | action_abort[c] |
+      assign action_framing[c] = (in_idle & ~head_sop[c]) | action_abort[c] |
                                  (action_send[c] & head_bad[c]) |
                                  (((in_discard & ~head_sop[c]) | in_drop) & head_bad[c]);
 
@@ -552,7 +550,6 @@
   reg                 swap_valid_last;
   wire                slow_fire;
   reg  [NE-1:0]       slow_engine;
-  reg                 slow_reject;
   reg                 slow_swap;
   reg                 slow_clear;
   reg  [10:0]         slow_wptr;
@@ -591,8 +588,7 @@
 
   generate
     for (c = 0; c < CONTEXTS; c = c + 1) begin : g_route
-      assign route_ok[c] = head_stateless[c] ? any_idle :
-                           (location_idle[c] | (location_store[c] & any_idle & swap_ok));
+      assign route_ok[c] = location_idle[c] | (location_store[c] & any_idle & swap_ok);
     end
   endgenerate
 
@@ -603,7 +599,6 @@
   always @* begin : b_slow
     integer i;
     slow_engine = {NE{1'b0}};
-    slow_reject = 1'b0;
     slow_swap   = 1'b0;
     slow_clear  = 1'b0;
     slow_wptr   = 11'd0;
@@ -611,9 +606,8 @@
     for (i = 0; i < CONTEXTS; i = i + 1) begin
       if (assign_pick[i]) begin
         slow_engine = location_idle[i] ? location[NE*i +: NE] : victim;
-        slow_reject = head_stateless[i];
-        slow_swap   = ~head_stateless[i] & ~location_idle[i];
-        slow_clear  = clear_pending[i] | reset_hit[i];
+        slow_swap   = ~location_idle[i];
+        slow_clear  = clear_pending[i] | reset_hit[i] | head_stateless[i];
         slow_wptr   = table_wptr[11*i +: 11];
         slow_full   = table_full[i];
       end
@@ -660,20 +654,21 @@
     end
   end
 
-  assign fast_fire  = port_take & in_sop & ~in_stateless & port_fast_ok & ~slow_fire;
-  assign fast_clear = clear_pending[in_ctx] | (command_reset & (cmd_ctx == in_ctx));
+  assign fast_fire  = port_take & in_sop & port_fast_ok & ~slow_fire;
+  assign fast_clear = clear_pending[in_ctx] | (command_reset & (cmd_ctx == in_ctx)) | in_stateless;
 
   wire [NE-1:0] assign_engine;
-  wire          assign_reject;
 
   assign assign_engine = fast_fire ? fast_engine : (slow_fire ? slow_engine : {NE{1'b0}});
-  assign assign_reject = slow_fire & slow_reject;
+
+  // The engines keep the base revision's reject input, held low, so that
+  // their netlists stay as they are.
+  assign asg_reject = 1'b0;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       asg_valid    <= {NE{1'b0}};
       asg_ctx      <= 4'd0;
-      asg_reject   <= 1'b0;
       asg_load     <= 1'b0;
       asg_wptr     <= 11'd0;
       asg_full     <= 1'b0;
@@ -683,15 +678,13 @@
       asg_valid <= assign_engine;
       if (slow_fire) begin
         asg_ctx      <= slow_ctx;
-        asg_reject   <= slow_reject;
-        asg_load     <= ~slow_reject & (slow_swap | slow_clear);
+        asg_load     <= slow_swap | slow_clear;
         asg_wptr     <= slow_clear ? 11'd0 : slow_wptr;
         asg_full     <= ~slow_clear & slow_full;
         asg_swap     <= slow_swap;
         assign_above <= above_of(assign_pick);
       end else if (fast_fire) begin
         asg_ctx    <= in_ctx;
-        asg_reject <= 1'b0;
         asg_load   <= fast_clear;
         asg_wptr   <= 11'd0;
         asg_full   <= 1'b0;
@@ -700,6 +693,10 @@
     end
   end
 
+  // An empty history is not restored. The request goes out with the
+  // assignment registers, so they still hold the pointer it loads.
+  assign swap_restore = asg_full | (|asg_wptr);
+
   always @(posedge clk) begin
     if (!rst_n) begin
       swap_valid       <= 1'b0;
@@ -732,8 +729,8 @@
       assign done_hit[c]      = busy[c] & |(packet_engine[NE*c +: NE] & done);
       assign ending_hit[c]    = |(packet_engine[NE*c +: NE] & ending);
       // A command ends only a packet in progress: one whose EOP beat has not
-      // yet gone to its engine. A packet that already ends (reject, abort
-      // sent, done now) is not aborted again or counted as flushed.
+      // yet gone to its engine. A packet that already ends (abort sent,
+      // done now) is not aborted again or counted as flushed.
       assign command_abort[c] = command_hit[c] & busy[c] & packet_open[c] & ~ending_hit[c] &
                                 ~done_hit[c] & ~(winner[c] & action_abort[c]);
       assign assign_hit[c]    = (fast_fire & (in_ctx == c)) | (slow_fire & assign_pick[c]);
@@ -770,7 +767,6 @@
             P_DISCARD: state_after_beat = head_eop[c] ? P_IDLE : P_DISCARD;
             P_SEND:    state_after_beat = head_eop[c] ? P_IDLE : P_RUN;
             P_RUN:     state_after_beat = (head_sop[c] | head_eop[c]) ? P_IDLE : P_RUN;
-            P_REJECT:  state_after_beat = head_eop[c] ? P_IDLE : P_DISCARD;
             P_DROP:    state_after_beat = head_eop[c] ? P_IDLE : P_DISCARD;
             default:   state_after_beat = state;
           endcase
@@ -784,7 +780,7 @@
         if (end_early & (state_after_beat == P_SEND))
           state_next = P_DROP;
         if (assign_hit[c])
-          state_next = assign_reject ? P_REJECT : P_SEND;
+          state_next = P_SEND;
       end
 
       always @(posedge clk) begin
@@ -806,7 +802,7 @@
             drain[c] <= 1'b1;
           else if (drain_valid & (drain_ctx == c))
             drain[c] <= 1'b0;
-          if (assign_hit[c] & ~assign_reject)
+          if (assign_hit[c])
             clear_pending[c] <= 1'b0;
           else if (reset_hit[c])
             clear_pending[c] <= 1'b1;
@@ -877,7 +873,7 @@
 
       assign abort_next[e]  = |aborting;
       assign flush_next[e]  = |flushing;
-      assign engine_used[e] = assign_engine[e] & ~assign_reject;
+      assign engine_used[e] = assign_engine[e];
 
       always @(posedge clk) begin
         if (!rst_n) begin
@@ -899,7 +895,7 @@
             owner_ctx[4*e +: 4] <= slow_ctx;
           end
           if (assign_engine[e])
-            ending[e] <= assign_reject;
+            ending[e] <= 1'b0;
           else if (abort_next[e])
             ending[e] <= 1'b1;
         end
diff -ru a/rtl/lzs_decomp.v b/rtl/lzs_decomp.v
--- a/rtl/lzs_decomp.v
+++ b/rtl/lzs_decomp.v
@@ -189,6 +189,7 @@
   wire                      swap_save;
   wire [3:0]                swap_save_ctx;
   wire [3:0]                swap_restore_ctx;
+  wire                      swap_restore;
   wire [NUM_ENGINES-1:0]    swap_done;
 
   // history and store ports of the swap sequencer
@@ -268,6 +269,7 @@
     .swap_save        (swap_save),
     .swap_save_ctx    (swap_save_ctx),
     .swap_restore_ctx (swap_restore_ctx),
+    .swap_restore     (swap_restore),
     .swap_done        (swap_done),
     .drain_valid      (drain_valid),
     .drain_ctx        (drain_ctx),
@@ -344,6 +346,7 @@
     .swap_save        (swap_save),
     .swap_save_ctx    (swap_save_ctx),
     .swap_restore_ctx (swap_restore_ctx),
+    .swap_restore     (swap_restore),
     .swap_done        (swap_done),
     .sw_rd_en         (sw_rd_en),
     .sw_rd_addr       (sw_rd_addr),
diff -ru a/rtl/swap_sequencer.v b/rtl/swap_sequencer.v
--- a/rtl/swap_sequencer.v
+++ b/rtl/swap_sequencer.v
@@ -14,6 +14,7 @@
   input                          swap_save,
   input  [3:0]                   swap_save_ctx,
   input  [3:0]                   swap_restore_ctx,
+  input                          swap_restore,
   output [NUM_ENGINES-1:0]       swap_done,
 
   output [NUM_ENGINES-1:0]       sw_rd_en,
@@ -35,7 +36,8 @@
   // old history in step p + 2. The new pair p is written in step p + 4 and
   // store word k of the saved context in step 2k + 6, so the store is read
   // in odd steps and written in even ones, never twice in one cycle. Every
-  // exchange takes the same steps, with swap_done in step 133.
+  // exchange takes the same steps, with swap_done in step 133. Without a
+  // restore, no store word is read and no pair is written.
   localparam [7:0] LAST_STEP        = 8'd132;
   localparam [7:0] LAST_READ_WORD   = 8'd126;
   localparam [7:0] FIRST_WRITE_WORD = 8'd5;
@@ -59,8 +61,11 @@
   // ==========================================================================
 
   // The head entry is the exchange in progress. It stays in slot 0 until the
-  // exchange ends, so no read multiplexer sits on the head.
+  // exchange ends, so no read multiplexer sits on the head. Each slot's
+  // restore flag moves with its entry in a register of its own, so that the
+  // entry keeps the base revision's bits and names.
   reg  [ENTRY*NUM_ENGINES-1:0] queue;
+  reg  [NUM_ENGINES-1:0]       queue_restore;
   reg  [2:0]                   count;
   reg  [7:0]                   step;
 
@@ -81,15 +86,20 @@
     for (i = 0; i < NUM_ENGINES; i = i + 1) begin : g_slot
       if (i < NUM_ENGINES - 1) begin : g_shift
         always @(posedge clk) begin
-          if (push & (write_slot == i))
+          if (push & (write_slot == i)) begin
             queue[ENTRY*i +: ENTRY] <= request;
-          else if (finish)
+            queue_restore[i]        <= swap_restore;
+          end else if (finish) begin
             queue[ENTRY*i +: ENTRY] <= queue[ENTRY*(i+1) +: ENTRY];
+            queue_restore[i]        <= queue_restore[i+1];
+          end
         end
       end else begin : g_tail
         always @(posedge clk) begin
-          if (push & (write_slot == i))
+          if (push & (write_slot == i)) begin
             queue[ENTRY*i +: ENTRY] <= request;
+            queue_restore[i]        <= swap_restore;
+          end
         end
       end
     end
@@ -110,6 +120,7 @@
   wire                   head_save;
   wire [3:0]             head_save_ctx;
   wire [3:0]             head_restore_ctx;
+  wire                   head_restore;
   wire [NUM_ENGINES-1:0] engine_hot;
   wire [3:0]             save_bank_hot;
   wire [3:0]             restore_bank_hot;
@@ -118,6 +129,7 @@
   assign head_save        = queue[3];
   assign head_save_ctx    = queue[7:4];
   assign head_restore_ctx = queue[11:8];
+  assign head_restore     = queue_restore[0];
 
   generate
     for (e = 0; e < NUM_ENGINES; e = e + 1) begin : g_engine_hot
@@ -146,10 +158,10 @@
   wire [5:0] read_word;
   wire [5:0] write_word;
 
-  assign word_read  = active & ~step[0] & (step <= LAST_READ_WORD);
+  assign word_read  = active & head_restore & ~step[0] & (step <= LAST_READ_WORD);
   assign word_write = active & head_save & step[0] & (step >= FIRST_WRITE_WORD) & (step <= LAST_WRITE_WORD);
   assign pair_read  = active & head_save & (step >= FIRST_READ_PAIR) & (step <= LAST_READ_PAIR);
-  assign pair_write = active & (step >= FIRST_WRITE_PAIR) & (step <= LAST_WRITE_PAIR);
+  assign pair_write = active & head_restore & (step >= FIRST_WRITE_PAIR) & (step <= LAST_WRITE_PAIR);
   assign read_word  = step[6:1];
   assign write_word = step[6:1] - 6'd2;
 
