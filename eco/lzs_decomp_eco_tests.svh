// ============================================================================
// lzs_decomp_eco_tests.svh : test sequences of the stateless revision
// ============================================================================

    // ==========================================================================
    // Common steps
    // ==========================================================================

    function exp_packet send_kind(int c, bytes_t data, int kind, bit stateless = 0, int gate = 0);
      exp_packet packet = send_packet(c, data, stateless, gate);
      packet.intended_kind = kind;
      return packet;
    endfunction

    // short tokens that reach only into the packet's own output
    function bytes_t own_stream(int target);
      int saved_literal = mix_literal;
      int saved_long = mix_long;
      int saved_marker = mix_marker;
      bytes_t data;
      mix_literal = 60;
      mix_long = 0;
      mix_marker = 0;
      data = random_stream(0, target, 1);
      mix_literal = saved_literal;
      mix_long = saved_long;
      mix_marker = saved_marker;
      return data;
    endfunction

    // count literals, a match of the given offset, a few literals
    function bytes_t boundary_stream(int count, int offset, bit wide);
      lzs_writer writer = new;
      literals_into(writer, count);
      writer.match(offset, 4, wide);
      literals_into(writer, 5);
      writer.end_marker(0);
      return writer.to_bytes(0);
    endfunction

    function bytes_t match_stream(int offset, int length);
      lzs_writer writer = new;
      writer.match(offset, length, offset > 127);
      writer.end_marker(0);
      return writer.to_bytes(0);
    endfunction

    // A stateless packet held at the source after its first beats.
    function exp_packet send_stalled_stateless(int c, bytes_t data, int sent_beats, output int gate);
      exp_packet packet = new_packet(c, data);
      beat_item beats[$];
      gate = new_gate();
      packet.stateless = 1;
      gen_restart(c, data);
      make_beats(packet, data, 1, beats);
      if (beats.size() <= sent_beats)
        fail($sformatf("bench: held packet of context %0d has only %0d beats", c, beats.size()));
      foreach (beats[i]) begin
        if (i >= sent_beats)
          beats[i].gate = gate;
        up_queue[c].push_back(beats[i]);
      end
      expect_queue[c].push_back(packet);
      return packet;
    endfunction

    // The first token reads the oldest byte of the history, and a second
    // packet reaches one byte further, which must be an offset error.
    task check_history(int c, input string what, input bit beyond = 1);
      wait_traffic(what, 20000);
      gen_sync(c);
      void'(send_kind(c, reaching_stream(c, 20), KIND_NONE));
      if (beyond && gen_fill(c) < 2047)
        void'(send_kind(c, match_stream(gen_fill(c) + 1, 3), KIND_OFFSET));
      wait_traffic(what, 20000);
    endtask

    // An exchange takes at least 133 cycles, so a packet whose first byte
    // leaves within 40 cycles of its SOP beat found its history in an idle
    // engine.
    task check_resident(int c, input string what);
      exp_packet packet;
      gen_sync(c);
      packet = send_packet(c, random_stream(c, 24));
      packet.track = 1;
      wait_packet(packet, what);
      if (packet.byte_cycle.size() == 0)
        fail($sformatf("%s: context %0d packet gave no bytes", what, c));
      else if (packet.byte_cycle[0] - packet.first_taken > 40)
        fail($sformatf("%s: context %0d took %0d cycles to its first byte, so its history had left its engine", what, c,
                       packet.byte_cycle[0] - packet.first_taken));
      wait_traffic(what, 20000);
      note_use(c);
    endtask

    task check_irq(input logic [31:0] expected, input string what);
      logic [31:0] rdata;
      pclk_wait(20);
      apb_read(ADDR_IRQ_STATUS, rdata);
      if (rdata !== expected)
        fail($sformatf("%s: IRQ_STATUS reads %08h, expected %08h", what, rdata, expected));
      apb_write(ADDR_IRQ_STATUS, 32'hF);
    endtask

    // ==========================================================================
    // stateless_offsets: the offset check against the packet start
    // ==========================================================================

    task test_stateless_offsets();
      int counts[$] = '{1, 2, 7, 8, 9, 15, 16, 63, 64, 100, 126, 127, 128, 200, 700, 1500};
      lzs_writer writer;

      watchdog_ns = 400000.0;
      garbage_sideband = 1;
      quiet_mix();

      // full histories on contexts 0 to 7, so that every engine and the
      // store hold old bytes at every offset
      for (int round = 0; round < 3; round++)
        for (int c = 0; c < 8; c++)
          void'(send_packet(c, random_stream(c, 720)));
      wait_traffic("stateless offsets warm-up", 100000);
      check_counters("stateless offsets warm-up");
      apb_write(ADDR_IRQ_STATUS, 32'hF);

      // An offset equal to the bytes written so far copies the packet's first
      // byte, one more reaches before it. The stateful packets behind read
      // the history that the stateless packet left.
      foreach (counts[i]) begin
        int c = i % 8;
        int n = counts[i];
        bit wide = n >= 127 || i % 2 == 1;
        void'(send_kind(c, boundary_stream(n, n, wide), KIND_NONE, 1));
        void'(send_kind(c, boundary_stream(n, n + 1, wide), KIND_OFFSET, 1));
        void'(send_kind(c, match_stream(n, 3), KIND_NONE));
        void'(send_kind(c, match_stream(n + 4, 3), KIND_OFFSET));
      end
      wait_traffic("offsets at the packet start", 100000);

      // the count includes copied bytes: 3 literals and a match of 20
      for (int c = 0; c < 2; c++) begin
        writer = new;
        literals_into(writer, 3);
        writer.match(3, 20, c == 1);
        writer.match(23, 4, c == 1);
        writer.end_marker(0);
        void'(send_kind(c, writer.to_bytes(0), KIND_NONE, 1));
        writer = new;
        literals_into(writer, 3);
        writer.match(3, 20, c == 1);
        writer.match(24, 4, c == 1);
        writer.end_marker(0);
        void'(send_kind(c, writer.to_bytes(0), KIND_OFFSET, 1));
      end

      // a match as the first token, and the reserved offset
      void'(send_kind(2, match_stream(1, 2), KIND_OFFSET, 1));
      void'(send_kind(3, match_stream(2047, 8), KIND_OFFSET, 1));
      writer = new;
      literals_into(writer, 4);
      writer.match(0, 3, 1);
      writer.end_marker(0);
      void'(send_kind(4, writer.to_bytes(0), KIND_RESERVED, 1));

      // Past 2048 bytes the full flag is set and every offset is valid; at
      // 2046 bytes an offset of 2047 still reaches before the packet.
      writer = new;
      literals_into(writer, 10);
      writer.match(1, 2100, 0);
      writer.match(2047, 6, 1);
      writer.end_marker(0);
      void'(send_kind(5, writer.to_bytes(0), KIND_NONE, 1));
      void'(send_kind(5, match_stream(2047, 5), KIND_NONE));
      writer = new;
      literals_into(writer, 6);
      writer.match(6, 2040, 1);
      writer.match(2047, 4, 1);
      writer.end_marker(0);
      void'(send_kind(6, writer.to_bytes(0), KIND_OFFSET, 1));
      writer = new;
      literals_into(writer, 7);
      writer.match(7, 2040, 1);
      writer.match(2047, 4, 1);
      writer.end_marker(0);
      void'(send_kind(7, writer.to_bytes(0), KIND_NONE, 1));
      wait_traffic("offsets past the wrap", 100000);
      wait_credits("stateless offsets");

      // decode errors only: no framing event for a stateless packet
      check_counters("stateless offsets");
      check_irq(32'h1, "stateless offsets");

      // the model's stateless cases, with back-pressure
      fresh_core();
      traffic_mix(70, 12, 5, 1, 14);
      run_case_file("stateless", 1);
    endtask

    // ==========================================================================
    // stateless_history: the history left behind, engines and exchanges
    // ==========================================================================

    // Probes of the latency bound: literals "ab" and a match of offset 2 in
    // the SOP beat, history in an idle engine. The two literals are decoded
    // first, one per cycle, so the bound counts from their end and allows 8
    // cycles from the beat. A stateful packet of the same tokens goes first
    // and the stateless one may take no longer.
    task stateless_latency(int c, int length);
      lzs_writer writer = new;
      longint latency[2];
      writer.literal(8'h61);
      writer.literal(8'h62);
      writer.match(2, length, 0);
      literals_into(writer, 20);
      writer.end_marker(0);
      for (int i = 0; i < 2; i++) begin
        exp_packet packet;
        clk_wait(40);
        packet = send_kind(c, writer.to_bytes(0), KIND_NONE, i);
        packet.track = 1;
        wait_packet(packet, "stateless latency");
        latency[i] = packet.byte_cycle.size() < 3 ? 1000 : packet.byte_cycle[2] - packet.first_taken;
      end
      $display("stateless latency: context %0d, match of length %0d in the SOP beat: %0d cycles, stateful %0d", c, length,
               latency[1], latency[0]);
      if (latency[1] > 8 || latency[1] > latency[0])
        fail($sformatf("stateless latency: match in the SOP beat of context %0d took %0d cycles, stateful %0d", c,
                       latency[1], latency[0]));
      wait_traffic("stateless latency", 20000);
      note_use(c);
    endtask

    task test_stateless_history();
      lzs_writer writer;
      exp_packet packet;
      int c;
      int others[$];

      watchdog_ns = 400000.0;
      garbage_sideband = 1;
      quiet_mix();
      resident.delete();
      store_next = 0;

      // Context 3 fills its history and leaves for the store, context 9
      // writes 1200 bytes. The engines then hold 9, 5, 7 and 11, with 9
      // least recently used.
      for (int i = 0; i < 3; i++) begin
        void'(send_packet(3, random_stream(3, 720)));
        wait_traffic("context 3", 20000);
      end
      note_use(3);
      void'(send_packet(9, random_stream(9, 1200)));
      wait_traffic("context 9", 20000);
      note_use(9);
      settle('{5, 7, 11});
      if (resident[0] != 9)
        fail("bench: context 9 is not the least recently used history");

      // A stateless packet of context 3 that writes 20 bytes takes the
      // engine of context 9, which keeps 9's bytes in its banks.
      writer = new;
      literals_into(writer, 20);
      writer.end_marker(0);
      void'(send_kind(3, writer.to_bytes(0), KIND_NONE, 1));
      wait_traffic("stateless packet in the engine of another context", 20000);
      note_use(3);

      // The next stateful packets of context 3 run on that engine. Only the
      // 20 bytes are readable, never those of context 9 or the old ones of 3.
      void'(send_kind(3, match_stream(20, 4), KIND_NONE));
      void'(send_kind(3, match_stream(25, 4), KIND_OFFSET));
      void'(send_kind(3, match_stream(100, 4), KIND_OFFSET));
      void'(send_kind(3, match_stream(1200, 4), KIND_OFFSET));
      void'(send_kind(3, match_stream(2047, 4), KIND_OFFSET));
      wait_traffic("stateful packets after the stateless one", 20000);
      note_use(3);

      // Another context on the same engine: 5, 7 and 11 are used, so the
      // engine of context 3 is the least recent. Context 13 has an empty
      // history, so its exchange has no restore and the engine keeps the
      // bytes of contexts 3 and 9.
      settle('{5, 7, 11});
      if (resident[0] != 3)
        fail("bench: context 3 is not the least recently used history");
      void'(send_kind(13, match_stream(1, 2), KIND_OFFSET));
      void'(send_kind(13, match_stream(30, 4), KIND_OFFSET));
      void'(send_kind(13, boundary_stream(6, 6, 0), KIND_NONE));
      void'(send_kind(13, match_stream(15, 3), KIND_NONE));
      void'(send_kind(13, match_stream(19, 3), KIND_OFFSET));
      wait_traffic("empty context on the same engine", 20000);
      note_use(13);

      // Context 9 returns from the store with every one of its 1200 bytes,
      // which the exchange without a restore saved, and context 3 returns on
      // another engine with its 24 bytes.
      check_history(9, "context 9 from the store");
      note_use(9);
      check_history(3, "context 3 from the store");
      note_use(3);

      // A stateless SOP waits while the engine of its context decodes a long
      // match, then decodes there. The other three histories stay in their
      // engines.
      c = resident[resident.size() - 1];
      for (int i = 0; i < resident.size() - 1; i++)
        others.push_back(resident[i]);
      gen_sync(c);
      writer = new;
      literals_into(writer, 4);
      writer.match(3, 1500, 0);
      writer.end_marker(0);
      gen_advance(c, writer.produced);
      void'(send_kind(c, writer.to_bytes(0), KIND_NONE));
      void'(send_kind(c, own_stream(30), KIND_NONE, 1));
      void'(send_kind(c, reaching_stream(c, 30), KIND_NONE));
      void'(send_kind(c, match_stream(gen_fill(c) + 1, 3), KIND_OFFSET));
      wait_traffic("stateless SOP behind a busy engine", 20000);
      note_use(c);
      foreach (others[i])
        check_resident(others[i], "history after a stateless SOP behind a busy engine");
      check_resident(c, "history after a stateless SOP behind a busy engine");

      // A flush in the restore: the error beat leaves the egress while the
      // engine still restores, so the stateless SOP behind it finds the
      // history in a busy engine and waits for that engine.
      c = store_context();
      gen_sync(c);
      packet = send_packet(c, reaching_stream(c, 150));
      packet.may_cut = 1;
      packet.must_error = 1;
      packet.by_command = 1;
      void'(send_kind(c, own_stream(30), KIND_NONE, 1));
      void'(send_kind(c, match_stream(gen_fill(c) + 1, 3), KIND_OFFSET));
      wait_taken(packet, "stateless SOP behind a flush in a restore");
      command(OP_FLUSH, c);
      wait_traffic("stateless SOP behind a flush in a restore", 20000);
      note_use(c);
      others.delete();
      for (int i = 0; i < resident.size() - 1; i++)
        others.push_back(resident[i]);
      foreach (others[i])
        check_resident(others[i], "history after a stateless SOP behind a flush in a restore");

      // The same while the engine restores the context's history: the
      // stateful packet starts an exchange and the stateless SOP follows.
      c = store_context();
      gen_sync(c);
      void'(send_kind(c, reaching_stream(c, 60), KIND_NONE));
      void'(send_kind(c, own_stream(30), KIND_NONE, 1));
      void'(send_kind(c, reaching_stream(c, 30), KIND_NONE));
      wait_traffic("stateless SOP behind a restore", 20000);
      note_use(c);
      others.delete();
      for (int i = 0; i < resident.size() - 1; i++)
        others.push_back(resident[i]);
      foreach (others[i])
        check_resident(others[i], "history after a stateless SOP behind a restore");

      // A context from the store evicts the least recently used history, and
      // the evicted context's stateless SOP follows 0 to 9 cycles later,
      // while its history is being saved.
      for (int k = 0; k < 10; k++) begin
        int evicted = resident[0];
        int fresh = store_context();
        int first_gate = new_gate();
        int second_gate = new_gate();
        gen_sync(fresh);
        gen_sync(evicted);
        void'(send_kind(fresh, reaching_stream(fresh, 30), KIND_NONE, 0, first_gate));
        void'(send_kind(evicted, own_stream(40), KIND_NONE, 1, second_gate));
        void'(send_kind(evicted, reaching_stream(evicted, 20), KIND_NONE, 0, second_gate));
        void'(send_kind(evicted, match_stream(gen_fill(evicted) + 1, 3), KIND_OFFSET, 0, second_gate));
        gate_open[first_gate] = 1;
        clk_wait(k);
        gate_open[second_gate] = 1;
        wait_traffic("stateless SOP of an evicted context", 20000);
        note_use(fresh);
        note_use(evicted);
      end

      // the latency bound for a stateless SOP beat
      for (int i = 0; i < 8; i++)
        stateless_latency(resident[resident.size() - 1 - i % 4], 2 + 7 * i);

      wait_credits("stateless history");
      check_counters("stateless history");

      // engines without a history after reset
      fresh_core();
      resident.delete();
      for (int i = 0; i < 4; i++) begin
        void'(send_kind(i, own_stream(40), KIND_NONE, 1));
        void'(send_kind(i, match_stream(gen_fill(i) + 1, 3), KIND_OFFSET));
      end
      wait_traffic("stateless packets on engines without a history", 20000);
      check_counters("stateless packets after reset");
    endtask

    // ==========================================================================
    // stateless_commands: flush and context reset
    // ==========================================================================

    // Commands at every cycle around the assignment, the exchange and the
    // end of a stateless packet. After a context reset the history is either
    // the packet's output or empty, so only offsets into both are probed.
    task stateless_command_sweep(int op, bit from_store, int steps);
      int outcomes[3] = '{0, 0, 0};
      for (int step = 0; step < steps; step++) begin
        int c = from_store ? store_context() : resident[resident.size() - 1];
        int gate = new_gate();
        exp_packet first;
        exp_packet behind;
        logic [31:0] rdata;
        bit error;
        bit completed;

        first = send_packet(c, own_stream(from_store ? 40 : 24), 1, gate);
        first.may_cut = 1;
        first.by_command = 1;
        first.reset_after = op == OP_RESET;
        first.reset_before_ok = op == OP_RESET;
        behind = send_packet(c, marker_only(), 0, gate);
        behind.may_cut = 1;
        behind.by_command = 1;

        @(negedge pclk);
        fork
          apb_transfer(1, ADDR_CMD, 32'(op << 8 | c), rdata, error, completed);
          begin
            #(real'(step) * period_ns);
            gate_open[gate] = 1;
          end
        join
        judge_write(completed, error, ADDR_CMD, 0);
        wait_status_clear(32'h1, "CMD_BUSY");
        wait_traffic("stateless command sweep", 20000);
        outcomes[first.outcome]++;
        note_use(c);
        check_history(c, "history after a command on a stateless packet", op == OP_FLUSH);
        note_use(c);
      end
      $display("stateless command sweep, %s, %s: %0d whole, %0d with an error after a prefix",
               op == OP_RESET ? "reset" : "flush", from_store ? "history in the store" : "history in an idle engine",
               outcomes[0] + outcomes[2], outcomes[1]);
      if (outcomes[1] == 0 || outcomes[0] + outcomes[2] == 0)
        fail("stateless command sweep: the steps do not reach across the packet");
      check_counters("stateless command sweep");
    endtask

    task test_stateless_commands();
      exp_packet packet;
      exp_packet second;
      lzs_writer writer;
      int gate;
      int gates[$];
      int held[$];
      int c;

      watchdog_ns = 500000.0;
      garbage_sideband = 1;
      quiet_mix();
      resident.delete();
      store_next = 0;

      // history on every context, then the engines hold 0 to 3
      for (int i = 0; i < CONTEXTS; i++)
        void'(send_packet(i, random_stream(i, 300)));
      wait_traffic("stateless commands warm-up", 50000);
      settle('{0, 1, 2, 3});

      // Flush of a stateless packet in progress, in an idle engine and after
      // an exchange: the history holds what it delivered from pointer 0.
      for (int i = 0; i < 2; i++) begin
        c = i == 0 ? resident[resident.size() - 1] : store_context();
        packet = send_stalled_stateless(c, own_stream(400), 2, gate);
        packet.may_cut = 1;
        packet.must_error = 1;
        packet.by_command = 1;
        wait_started(c, "flush of a stateless packet");
        wait_quiet(c, 20);
        command(OP_FLUSH, c);
        wait_packet(packet, "flush of a stateless packet");
        gate_open[gate] = 1;
        wait_traffic("flush of a stateless packet", 20000);
        note_use(c);
        check_history(c, "history after a flush of a stateless packet");
      end

      // Flush and context reset in the exchange of a stateless packet: no
      // byte was delivered, so the history is empty and the old one does not
      // come back.
      for (int op = OP_FLUSH; op <= OP_RESET; op++) begin
        c = store_context();
        packet = send_stalled_stateless(c, own_stream(300), 1, gate);
        packet.may_cut = 1;
        packet.must_error = 1;
        packet.by_command = 1;
        packet.reset_after = op == OP_RESET;
        wait_taken(packet, "command in the exchange of a stateless packet");
        command(op, c);
        wait_packet(packet, "command in the exchange of a stateless packet");
        gate_open[gate] = 1;
        wait_traffic("command in the exchange of a stateless packet", 20000);
        note_use(c);
        if (op == OP_RESET) begin
          packet = probe_cleared(c);
          packet.intended_kind = KIND_OFFSET;
        end
        check_history(c, "history after a command in the exchange of a stateless packet");
      end

      // Context reset of a stateless packet in progress: the next packet
      // starts from an empty history.
      c = resident[resident.size() - 1];
      packet = send_stalled_stateless(c, own_stream(400), 2, gate);
      packet.may_cut = 1;
      packet.must_error = 1;
      packet.by_command = 1;
      packet.reset_after = 1;
      wait_started(c, "context reset of a stateless packet");
      command(OP_RESET, c);
      wait_packet(packet, "context reset of a stateless packet");
      gate_open[gate] = 1;
      wait_traffic("context reset of a stateless packet", 20000);
      packet = probe_cleared(c);
      packet.intended_kind = KIND_OFFSET;
      wait_traffic("probe after a context reset of a stateless packet", 20000);
      note_use(c);

      // Flush and context reset while the stateless SOP waits for the drain
      // of the packet before it: no effect on data, and after a context
      // reset the stateless packet uses it up, so the next packet reads its
      // output.
      for (int op = OP_FLUSH; op <= OP_RESET; op++) begin
        c = resident[resident.size() - 1];
        gen_sync(c);
        ready_force = 1;
        ready_forced_value = 0;
        void'(send_kind(c, random_stream(c, 12), KIND_NONE));
        second = send_kind(c, own_stream(40), KIND_NONE, 1);
        wait_parked(c);
        command(op, c);
        if (second.done)
          fail("bench: the stateless packet ended while the egress was stopped");
        ready_force = 0;
        wait_traffic("command while a stateless SOP waits for the drain", 20000);
        note_use(c);
        check_history(c, "history after a command while a stateless SOP waits");
      end

      // Context reset while the stateless SOP waits for an engine: the
      // other four contexts hold every engine with stalled packets.
      gates.delete();
      held = resident;
      foreach (held[i]) begin
        gen_sync(held[i]);
        void'(send_stalled(held[i], stall_stream(held[i], 300), 2, gate));
        gates.push_back(gate);
        wait_started(held[i], "engines held");
      end
      c = store_context();
      second = send_kind(c, own_stream(40), KIND_NONE, 1);
      clk_wait(100);
      command(OP_RESET, c);
      if (second.first_taken < 0 || second.done)
        fail("bench: the stateless packet did not wait for an engine");
      foreach (gates[i])
        gate_open[gates[i]] = 1;
      wait_traffic("context reset while a stateless SOP waits for an engine", 20000);
      foreach (held[i])
        note_use(held[i]);
      note_use(c);
      check_history(c, "history after a context reset while a stateless SOP waits");
      note_use(c);

      // Context reset after a stateless packet, of a history in an idle
      // engine and of one in the store.
      for (int i = 0; i < 2; i++) begin
        c = i == 0 ? resident[resident.size() - 1] : store_context();
        void'(send_kind(c, own_stream(60), KIND_NONE, 1));
        wait_traffic("stateless packet before a context reset", 20000);
        note_use(c);
        // three other contexts, then one from the store, move it out
        if (i == 1) begin
          settle('{resident[0], resident[1], resident[2]});
          settle('{store_context()});
        end
        command(OP_RESET, c);
        ref_hist[c].clear();
        gen_clear(c);
        packet = probe_cleared(c);
        packet.intended_kind = KIND_OFFSET;
        wait_traffic("probe after a context reset after a stateless packet", 20000);
        note_use(c);
      end

      // A stateless SOP queued behind a packet that a flush or context reset
      // ends. The long match keeps the engine busy while the packet's later
      // beats fill the engine's input and the queue, so it is in progress.
      for (int op = OP_FLUSH; op <= OP_RESET; op++) begin
        c = resident[resident.size() - 1];
        gen_sync(c);
        writer = new;
        literals_into(writer, 4);
        writer.match(3, 2000, 0);
        literals_into(writer, 80);
        writer.end_marker(0);
        gen_advance(c, writer.produced);
        packet = send_packet(c, writer.to_bytes(0));
        packet.may_cut = 1;
        packet.must_error = 1;
        packet.by_command = 1;
        packet.reset_after = op == OP_RESET;
        second = send_kind(c, own_stream(40), KIND_NONE, 1);
        wait_started(c, "stateless SOP behind an ended packet");
        command(op, c);
        wait_traffic("stateless SOP behind an ended packet", 20000);
        note_use(c);
        check_history(c, "history after a stateless SOP behind an ended packet");
      end
      wait_credits("stateless commands");
      check_counters("stateless commands");

      stateless_command_sweep(OP_FLUSH, 0, 16);
      stateless_command_sweep(OP_FLUSH, 1, 24);
      stateless_command_sweep(OP_RESET, 0, 16);
      stateless_command_sweep(OP_RESET, 1, 24);
      wait_credits("stateless command sweeps");
    endtask

    // ==========================================================================
    // stateless_random: random traffic with the bit set at random
    // ==========================================================================

    int mixed_stateless = 0;
    int mixed_resets = 0;

    // Stateless packets mostly reach only into their own output. One in four
    // is written for the context's history and may reach before its start.
    function void queue_mixed_rounds(int rounds, int heavy_contexts, int heavy_low, int heavy_high,
                                      int light_low, int light_high);
      for (int round = 0; round < rounds; round++)
        for (int c = 0; c < CONTEXTS; c++) begin
          int target = c < heavy_contexts ? rng.range(heavy_low, heavy_high) : rng.range(light_low, light_high);
          if (rng.chance(4)) begin
            queue_command(c, OP_RESET);
            gen_clear(c);
            mixed_resets++;
          end
          if (rng.chance(30)) begin
            void'(send_packet(c, rng.chance(75) ? random_stream(c, target, 1) : random_stream(c, target), 1));
            mixed_stateless++;
          end else
            void'(send_packet(c, random_stream(c, target)));
        end
    endfunction

    task test_stateless_random();
      watchdog_ns = 500000.0;
      garbage_sideband = 1;

      traffic_mix(75, 20, 10, 1, 14);
      mix_literal = 35;
      mix_short = 55;
      mix_far = 0;
      mix_long = 4;
      mix_marker = 2;
      mix_alphabet = 16;

      // stateless packets that pass 2048 bytes, then mixed rounds
      for (int c = 0; c < 2; c++)
        void'(send_packet(c, random_stream(c, rng.range(2100, 2600), 1), 1));
      queue_mixed_rounds(6, 6, 400, 900, 10, 250);
      wait_traffic("stateless random", 300000);

      // offsets across the wrap
      mix_short = 30;
      mix_far = 70;
      mix_alphabet = 256;
      sync_generators();
      queue_mixed_rounds(3, 6, 150, 400, 10, 120);
      wait_traffic("stateless random wrap", 200000);
      $display("stateless random: %0d stateless packets, %0d context resets, %0d matches reach back across the history wrap",
               mixed_stateless, mixed_resets, wrap_matches);
      wait_credits("stateless random");
      check_counters("stateless random");

      fresh_core();
      run_case_file("stateless_mix", 1);
    endtask
