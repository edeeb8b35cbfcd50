# =============================================================================
# bench.patch : testbench of the stateless revision, for patch -p1
# =============================================================================

diff -ru a/tb/lzs_decomp_tb.sv b/tb/lzs_decomp_tb.sv
--- a/tb/lzs_decomp_tb.sv
+++ b/tb/lzs_decomp_tb.sv
@@ -129,6 +129,7 @@
 
     // outcome rules
     bit        reject;          // stateless in the base revision: empty error beat
+    int        intended_kind;   // error kind the stream was written for, -1 for any
     bit        may_cut;         // may end early with an error and a prefix
     bit        must_error;      // must end with out_error
     bit        by_command;      // a cut is counted in CNT_FLUSH
@@ -156,6 +157,7 @@
       first_taken = -1;
       last_taken = -1;
       eop_cycle = -1;
+      intended_kind = -1;
     endfunction
   endclass
 
@@ -537,7 +539,13 @@
         if (!error || got.size() != 0)
           fail($sformatf("context %0d packet %0d: rejected packet gave %0d bytes, error %0d", c, packet.id, got.size(), error));
       end else begin
+        // a stateless packet discards the context's history
+        if (packet.stateless)
+          ref_hist[c].clear();
         want = decode_packet(ref_hist[c], packet.data);
+        if (packet.intended_kind >= 0 && want.kind != packet.intended_kind)
+          fail($sformatf("bench: context %0d packet %0d decodes with error kind %0d, written for %0d", c, packet.id,
+                         want.kind, packet.intended_kind));
         if (packet.file_known && (want.error != packet.file_error || !same_bytes(want.out, packet.file_out)))
           fail($sformatf("context %0d packet %0d: reference decoder and model file disagree", c, packet.id));
         whole = error == (want.error || packet.force_error) && same_bytes(got, want.out);
@@ -987,6 +995,16 @@
       gen_full[c] = 0;
     endfunction
 
+    // the history that a stateless packet leaves when it decodes whole
+    function void gen_restart(int c, const ref bytes_t data);
+      lzs_history empty = new;
+      decode_result result;
+      empty.clear();
+      result = decode_packet(empty, data);
+      gen_clear(c);
+      gen_advance(c, result.out.size());
+    endfunction
+
     function void gen_advance(int c, int count);
       if (gen_pointer[c] + count >= WINDOW)
         gen_full[c] = 1;
@@ -1097,7 +1115,8 @@
       exp_packet packet = new_packet(c, data);
       beat_item beats[$];
       packet.stateless = stateless;
-      packet.reject = stateless;
+      if (stateless)
+        gen_restart(c, data);
       make_beats(packet, data, stateless, beats);
       foreach (beats[i]) begin
         beats[i].gate = gate;
@@ -1424,6 +1443,10 @@
         "protocol":   test_protocol();
         "decode_count": test_decode_count();
         "long_match": test_long_match();
+        "stateless_offsets":  test_stateless_offsets();
+        "stateless_history":  test_stateless_history();
+        "stateless_commands": test_stateless_commands();
+        "stateless_random":   test_stateless_random();
         default:      fail($sformatf("unknown test %s", test_name));
       endcase
       finish_run();
@@ -1461,6 +1484,7 @@
     endtask
 
     `include "lzs_decomp_tests.svh"
+    `include "lzs_decomp_eco_tests.svh"
 
   endclass
 
diff -ru a/tb/lzs_decomp_tests.svh b/tb/lzs_decomp_tests.svh
--- a/tb/lzs_decomp_tests.svh
+++ b/tb/lzs_decomp_tests.svh
@@ -4,6 +4,15 @@
 
     localparam string CASES = "tests/cases/";
 
+    // results of the stateless revision where a set has its own
+    function string result_file(string name);
+      int handle = $fopen({CASES, name, "_eco.exp"}, "r");
+      if (handle == 0)
+        return {CASES, name, ".exp"};
+      $fclose(handle);
+      return {CASES, name, "_eco.exp"};
+    endfunction
+
     // ==========================================================================
     // Common steps
     // ==========================================================================
@@ -18,11 +27,11 @@
       int misses;
 
       if (check_decoder) begin
-        misses = check_case_pair({CASES, name, ".pkt"}, {CASES, name, ".exp"}, packets);
+        misses = check_case_pair({CASES, name, ".pkt"}, result_file(name), packets);
         if (misses != 0)
           fail($sformatf("reference decoder against %s.exp: %0d misses", name, misses));
       end
-      if (read_case_file({CASES, name, ".pkt"}, stimulus) < 0 || read_case_file({CASES, name, ".exp"}, expected) < 0) begin
+      if (read_case_file({CASES, name, ".pkt"}, stimulus) < 0 || read_case_file(result_file(name), expected) < 0) begin
         fail($sformatf("cannot read case file %s", name));
         stimulus.delete();
       end
@@ -34,13 +43,11 @@
           continue;
         end
         packet = send_packet(stimulus[i].ctx, stimulus[i].data, stimulus[i].stateless != 0);
-        if (index < expected.size() && stimulus[i].stateless == 0) begin
+        if (index < expected.size()) begin
           packet.file_known = 1;
           packet.file_error = expected[index].error != 0;
           packet.file_out = expected[index].data;
         end
-        if (stimulus[i].stateless != 0)
-          tally_framing++;
         index++;
       end
       $display("%s: %0d packets queued", name, index);
@@ -120,6 +127,7 @@
       case_record file_records[$];
       int unsigned state = 32'h4C5A_5344;
       bit have_file;
+      bit stateless = $test$plusargs("stateless");
       int early;
       int file_packets;
       longint start;
@@ -149,7 +157,7 @@
           fail($sformatf("workload packet %0d is %0d bytes", i, data.size()));
         if (have_file && !same_bytes(data, file_records[i].data))
           fail($sformatf("workload packet %0d differs from workload.pkt", i));
-        packets.push_back(send_packet(i % CONTEXTS, data));
+        packets.push_back(send_packet(i % CONTEXTS, data, stateless));
       end
 
       wait_traffic("workload", 100000);
@@ -570,7 +578,7 @@
       // the reference decoder against every result of the model
       foreach (names[i]) begin
         int packets;
-        int misses = check_case_pair({CASES, names[i], ".pkt"}, {CASES, names[i], ".exp"}, packets);
+        int misses = check_case_pair({CASES, names[i], ".pkt"}, result_file(names[i]), packets);
         if (misses != 0)
           fail($sformatf("reference decoder against %s.exp: %0d misses", names[i], misses));
         else
@@ -706,8 +714,8 @@
     endtask
 
     // A packet of total beats with in_stateless on its SOP beat and a byte
-    // count of 0 or above 8 on its EOP beat. It is rejected, and the EOP beat
-    // is a framing error of its own unless it is the SOP beat as well.
+    // count of 0 or above 8 on its EOP beat. It decodes from an empty history
+    // and ends as if its data had ended before the EOP beat.
     task stateless_bad_eop(int c, int total, int bytes);
       bytes_t data = literal_stream(40);
       bytes_t sent;
@@ -726,8 +734,7 @@
       packet.stateless = 1;
       packet.force_error = 1;
       packet.framing_end = 1;
-      packet.reject = 1;
-      tally_framing += total > 1 ? 2 : 1;
+      tally_framing++;
       foreach (beats[i])
         up_queue[c].push_back(beats[i]);
       expect_queue[c].push_back(packet);
@@ -844,10 +851,9 @@
       void'(data.pop_back());
       void'(send_packet(13, data));
 
-      // stateless SOP is rejected and leaves the history alone
+      // stateless SOP decodes from an empty history, which it leaves behind
       void'(send_packet(14, random_stream(14, 200)));
       void'(send_packet(14, random_stream(14, 100), 1));
-      tally_framing++;
       gen_sync(14);
       wait_traffic("framing part 1", 50000);
       gen_sync(14);
@@ -1213,10 +1219,9 @@
         gate_open[gates[i]] = 1;
       wait_traffic("busy command", 20000);
 
-      // stateless SOP is rejected, history unchanged
+      // stateless SOP decodes from an empty history, which it leaves behind
       gen_sync(10);
       packet = send_packet(10, random_stream(10, 100), 1);
-      tally_framing++;
       gen_sync(10);
       wait_traffic("stateless", 20000);
       gen_sync(10);
@@ -1232,18 +1237,18 @@
       apb_check(ADDR_STATUS, 32'h0, "STATUS after SNAP with bit 0 clear");
       check_counters("apb commands");
 
-      // interrupt: one event of each kind but overflow
+      // interrupt: decode and command events only, because a stateless
+      // packet raises no framing event in this revision
       apb_write(ADDR_IRQ_STATUS, 32'hF);
       apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C of every bit");
       command(OP_FLUSH, 3);
       void'(send_packet(3, reserved_offset_stream()));
       void'(send_packet(4, random_stream(4, 20), 1));
-      tally_framing++;
       wait_traffic("interrupt events", 20000);
       pclk_wait(20);
       apb_read(ADDR_IRQ_STATUS, rdata);
-      if (rdata !== 32'hB)
-        fail($sformatf("IRQ_STATUS reads %08h, expected 0000000B", rdata));
+      if (rdata !== 32'h9)
+        fail($sformatf("IRQ_STATUS reads %08h, expected 00000009", rdata));
       for (int i = 0; i < 4; i++) begin
         apb_write(ADDR_IRQ_ENABLE, 32'(1 << i));
         pclk_wait(1);
@@ -1252,9 +1257,9 @@
       end
       apb_write(ADDR_IRQ_ENABLE, 32'hF);
       apb_write(ADDR_IRQ_STATUS, 32'h1);
-      apb_check(ADDR_IRQ_STATUS, 32'hA, "IRQ_STATUS after W1C of bit 0");
-      apb_write(ADDR_IRQ_STATUS, 32'hA);
-      apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C of bits 1 and 3");
+      apb_check(ADDR_IRQ_STATUS, 32'h8, "IRQ_STATUS after W1C of bit 0");
+      apb_write(ADDR_IRQ_STATUS, 32'h8);
+      apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C of bit 3");
       pclk_wait(1);
       if (apb_irq !== 1'b0)
         fail("apb_irq stays high after W1C");
@@ -1908,8 +1913,8 @@
       int c;
 
       // A stateless SOP waits while the engine that holds its context's
-      // history decodes a long match, and is then rejected without moving
-      // the history.
+      // history decodes a long match, and then decodes from an empty
+      // history in that engine.
       c = resident[resident.size() - 1];
       gen_sync(c);
       writer = new;
@@ -1919,7 +1924,6 @@
       gen_advance(c, writer.produced);
       void'(send_packet(c, writer.to_bytes(0)));
       void'(send_packet(c, random_stream(c, 30, 1), 1));
-      tally_framing++;
       void'(send_packet(c, reaching_stream(c, 40)));
       wait_traffic("stateless SOP behind a busy engine", 20000);
       note_use(c);
@@ -1937,7 +1941,6 @@
         packet.by_command = 1;
         if (i == 0) begin
           void'(send_packet(c, random_stream(c, 30, 1), 1));
-          tally_framing++;
         end else begin
           void'(send_packet(c, random_stream(c, 30, 1)));
         end
@@ -2036,20 +2039,19 @@
         fail($sformatf("%s: no credit came back while two contexts had credits due", what));
     endfunction
 
-    // Three engines wait for data of held packets (contexts in held), the
-    // fourth decodes a packet of context freed. Stateless packets of the
-    // other contexts fill their queues, waiting for an engine. When the
-    // fourth engine ends, the stateless packets are rejected and their beats
-    // dropped, while the held packets' next beats pass the queue. Credits then
-    // fall due faster than one per cycle.
-    task credit_order(int freed, int held[$]);
+    // Two engines wait for data of held packets (contexts in held). The
+    // other two hold the histories of the drained contexts, which each have
+    // a packet parked at the stopped egress and, queued behind it, a
+    // one-beat stateless packet and two stray beats that wait for the
+    // drain. The egress restarts as the held packets' next beats are
+    // released, so the queued beats leave or are dropped while the held
+    // beats pass the queue, and credits fall due faster than one per cycle.
+    task credit_order(int drained[$], int held[$]);
       int gates[$];
-      int freed_gate;
-      int rejected[$];
-      bytes_t data;
       bit seen;
       int waited;
 
+      settle(drained);
       for (int i = 0; i < held.size(); i++) begin
         int gate;
         int c = held[i];
@@ -2060,22 +2062,21 @@
         for (int j = 2; j < 5 && j < up_queue[c].size(); j++)
           up_queue[c][j].prompt = 1;
       end
-      gen_sync(freed);
-      data = literal_stream(20);
-      gen_advance(freed, 20);
-      void'(send_stalled(freed, data, 2, freed_gate));
       foreach (held[i])
         wait_started(held[i], "credit order");
-      wait_started(freed, "credit order");
 
-      for (int c = 0; c < CONTEXTS; c++) begin
-        bit busy = c == freed;
-        foreach (held[i])
-          if (held[i] == c)
-            busy = 1;
-        if (!busy) begin
-          rejected.push_back(c);
-          void'(send_packet(c, random_stream(c, 16, 1), 1));
+      ready_force = 1;
+      ready_forced_value = 0;
+      foreach (drained[i]) begin
+        int c = drained[i];
+        lzs_writer writer = new;
+        gen_sync(c);
+        void'(send_packet(c, random_stream(c, 12)));
+        literals_into(writer, 3);
+        writer.end_marker(0);
+        void'(send_packet(c, writer.to_bytes(0), 1));
+        for (int j = 0; j < 2; j++) begin
+          up_queue[c].push_back(loose_beat(0));
           tally_framing++;
         end
       end
@@ -2083,8 +2084,8 @@
       seen = 0;
       while (!seen && waited < 500) begin
         seen = 1;
-        foreach (rejected[i])
-          if (up_queue[rejected[i]].size() != 0)
+        foreach (drained[i])
+          if (up_queue[drained[i]].size() != 0)
             seen = 0;
         clk_wait(1);
         waited++;
@@ -2097,21 +2098,22 @@
       log_credit_ctx.delete();
       log_credit_cycle.delete();
       credit_log_on = 1;
-      gate_open[freed_gate] = 1;
+      ready_force = 0;
 
-      // the held packets go on once the first rejected beat is dropped
+      // the held packets go on once the first queued beat of a drained
+      // context has left
       waited = 0;
       seen = 0;
       while (!seen && waited < 500) begin
         foreach (log_credit_ctx[i])
-          foreach (rejected[j])
-            if (log_credit_ctx[i] == rejected[j])
+          foreach (drained[j])
+            if (log_credit_ctx[i] == drained[j])
               seen = 1;
         clk_wait(1);
         waited++;
       end
       if (!seen)
-        fail("credit order: no credit of a rejected packet");
+        fail("credit order: no credit of a drained context");
       foreach (gates[i])
         gate_open[gates[i]] = 1;
       wait_traffic("credit order", 20000);
@@ -2120,7 +2122,8 @@
       check_credit_order("credit order");
       foreach (held[i])
         note_use(held[i]);
-      note_use(freed);
+      foreach (drained[i])
+        note_use(drained[i]);
     endtask
 
     // --------------------------------------------------------------------------
@@ -2181,8 +2184,8 @@
       command_sweep(OP_FLUSH, SHAPE_ERROR, 20);
       command_sweep(OP_RESET, SHAPE_IDLE, 20);
       busy_history_cases();
-      credit_order(0, '{5, 10, 15});
-      credit_order(12, '{1, 3, 8});
+      credit_order('{0, 12}, '{5, 10});
+      credit_order('{2, 14}, '{7, 11});
 
       wait_credits("protocol");
       check_counters("protocol");
diff -ru a/tb/lzs_tb_pkg.sv b/tb/lzs_tb_pkg.sv
--- a/tb/lzs_tb_pkg.sv
+++ b/tb/lzs_tb_pkg.sv
@@ -447,15 +447,11 @@
       want = expected[index];
       index++;
       packets++;
-      if (stimulus[i].stateless != 0) begin
-        result = new;
-        result.error = 1;
-        result.kind = KIND_STATELESS;
-      end else begin
-        result = decode_packet(history[stimulus[i].ctx], stimulus[i].data);
-        foreach (result.out[j])
-          history[stimulus[i].ctx].put(result.out[j]);
-      end
+      if (stimulus[i].stateless != 0)
+        history[stimulus[i].ctx].clear();
+      result = decode_packet(history[stimulus[i].ctx], stimulus[i].data);
+      foreach (result.out[j])
+        history[stimulus[i].ctx].put(result.out[j]);
       if (want.ctx != stimulus[i].ctx || want.error != int'(result.error) || want.kind != result.kind ||
           !same_bytes(want.data, result.out)) begin
         if (misses < 5)
