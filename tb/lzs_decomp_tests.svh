// ============================================================================
// lzs_decomp_tests.svh : test sequences of the lzs_decomp testbench
// ============================================================================

    localparam string CASES = "tests/cases/";

    // ==========================================================================
    // Common steps
    // ==========================================================================

    // Queues one case file (packets and context resets) with the model's
    // results attached.
    task queue_case_file(input string name, input bit check_decoder);
      case_record stimulus[$];
      case_record expected[$];
      int index = 0;
      int packets;
      int misses;

      if (check_decoder) begin
        misses = check_case_pair({CASES, name, ".pkt"}, {CASES, name, ".exp"}, packets);
        if (misses != 0)
          fail($sformatf("reference decoder against %s.exp: %0d misses", name, misses));
      end
      if (read_case_file({CASES, name, ".pkt"}, stimulus) < 0 || read_case_file({CASES, name, ".exp"}, expected) < 0) begin
        fail($sformatf("cannot read case file %s", name));
        stimulus.delete();
      end

      foreach (stimulus[i]) begin
        exp_packet packet;
        if (stimulus[i].tag == "C") begin
          queue_command(stimulus[i].ctx, OP_RESET);
          continue;
        end
        packet = send_packet(stimulus[i].ctx, stimulus[i].data, stimulus[i].stateless != 0);
        if (index < expected.size() && stimulus[i].stateless == 0) begin
          packet.file_known = 1;
          packet.file_error = expected[index].error != 0;
          packet.file_out = expected[index].data;
        end
        if (stimulus[i].stateless != 0)
          tally_framing++;
        index++;
      end
      $display("%s: %0d packets queued", name, index);
    endtask

    task run_case_file(input string name, input bit check_decoder, input bit counters = 1);
      queue_case_file(name, check_decoder);
      wait_traffic(name, 400000);
      wait_credits(name);
      if (counters)
        check_counters(name);
    endtask

    // core reset at its minimum length, then wait until both ports work again
    task fresh_core();
      clk_wait(2);
      core_reset_pulse(core_reset_minimum());
      wait_in_ready();
      wait_core_status_clear();
    endtask

    // STATUS.CORE_RESET must drop within 3 pclk cycles of the release; one
    // more cycle is allowed for the read itself
    task wait_core_status_clear();
      logic [31:0] rdata;
      forever begin
        apb_read(ADDR_STATUS, rdata);
        if (rdata[2] == 0)
          break;
        if (rst_n === 1'b1 && pcycle - core_release_pcycle > 5) begin
          fail($sformatf("STATUS.CORE_RESET still set %0d pclk cycles after the core reset", pcycle - core_release_pcycle));
          break;
        end
      end
    endtask

    function void traffic_mix(int ready, int burst, int idle, int response_low, int response_high);
      ready_percent = ready;
      ready_burst = burst;
      idle_percent = idle;
      response_min = response_low;
      response_max = response_high;
      random_pick = 1;
    endfunction

    function void quiet_mix();
      ready_force = 0;
      ready_percent = 100;
      ready_burst = 0;
      idle_percent = 0;
      response_min = 14;
      response_max = 14;
      random_pick = 0;
    endfunction

    // random traffic of a few rounds over all contexts
    function void queue_random_rounds(int rounds, int heavy_contexts, int heavy_low, int heavy_high,
                                                 int light_low, int light_high);
      for (int round = 0; round < rounds; round++)
        for (int c = 0; c < CONTEXTS; c++) begin
          int target = c < heavy_contexts ? rng.range(heavy_low, heavy_high) : rng.range(light_low, light_high);
          void'(send_packet(c, random_stream(c, target)));
        end
    endfunction

    function void sync_generators();
      for (int c = 0; c < CONTEXTS; c++)
        gen_sync(c);
    endfunction

    // ==========================================================================
    // workload: sustained throughput
    // ==========================================================================

    task test_workload();
      exp_packet packets[$];
      case_record file_records[$];
      int unsigned state = 32'h4C5A_5344;
      bit have_file;
      int early;
      int file_packets;
      longint start;
      longint finish;
      real rate;

      watchdog_ns = 120000.0;
      quiet_mix();
      have_file = read_case_file({CASES, "workload.pkt"}, file_records) >= 256;
      if (!have_file)
        fail("cannot read workload.pkt");
      if (check_case_pair({CASES, "workload.pkt"}, {CASES, "workload.exp"}, file_packets) != 0)
        fail("reference decoder against workload.exp: misses");

      for (int i = 0; i < 256; i++) begin
        lzs_writer writer = new;
        bytes_t data;
        for (int j = 0; j < 576; j++) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          writer.literal(state[7:0]);
        end
        writer.end_marker(0);
        data = writer.to_bytes(0);
        if (data.size() != 650)
          fail($sformatf("workload packet %0d is %0d bytes", i, data.size()));
        if (have_file && !same_bytes(data, file_records[i].data))
          fail($sformatf("workload packet %0d differs from workload.pkt", i));
        packets.push_back(send_packet(i % CONTEXTS, data));
      end

      wait_traffic("workload", 100000);

      // Throughput over packet completions: from the end of the last of
      // packets 0 to 63 to the end of the last of packets 64 to 255. A window
      // that opens when the first beat of packet 64 is taken also holds that
      // beat's wait in its queue, three rounds of four packets, because the
      // source sends on every credit.
      start = 0;
      for (int i = 0; i < 64; i++)
        if (packets[i].eop_cycle > start)
          start = packets[i].eop_cycle;
      finish = 0;
      for (int i = 64; i < 256; i++)
        if (packets[i].eop_cycle > finish)
          finish = packets[i].eop_cycle;
      if (start <= 0 || finish <= start) begin
        fail("workload: no measurement window");
      end else begin
        rate = 577.0 * 192.0 / real'(finish - start);
        $display("workload: packets 64 to 255 ended within %0d cycles", finish - start);
        $display("workload: from the first beat of packet 64, %0d cycles, %0.2f tokens per cycle",
                 finish - packets[64].first_taken, 577.0 * 192.0 / real'(finish - packets[64].first_taken));
        if ($test$plusargs("workload_detail"))
          for (int i = 60; i < 100; i++)
            $display("workload: packet %0d context %0d first beat %0d last beat %0d end %0d", i, packets[i].ctx,
                     packets[i].first_taken, packets[i].last_taken, packets[i].eop_cycle);
        $display("FIGURE tokens_per_cycle %0.2f", rate);
        if (rate < 3.1)
          fail($sformatf("workload: %0.3f tokens per cycle, below 3.1", rate));

        // The window holds packets 64 to 255 only while each of them ends
        // after the last of packets 0 to 63. A starved early packet moves the
        // window's start and can make any rate appear, up to above the
        // engines' limit of one token per cycle each.
        early = 0;
        for (int i = 64; i < 256; i++)
          if (packets[i].eop_cycle <= start)
            early++;
        if (early != 0 || rate > 4.0)
          fail($sformatf("workload: %0d of packets 64 to 255 ended before the window, rate %0.2f", early, rate));
      end
      wait_credits("workload");
      check_counters("workload");
    endtask

    // ==========================================================================
    // latency: port to port cycles of a match
    // ==========================================================================


    // a match token of at least minimum bits: (bits, length, wide)
    function void probe_form(int minimum, int choice, output int bits, output int length, output bit wide);
      int options_bits[$];
      int options_length[$];
      bit options_wide[$];
      int extra;
      for (int form = 0; form < 40; form++) begin
        // short: 11, 13, 17, 21 ...; wide: 15, 17, 21, 25 ...
        int short_bits;
        int wide_bits;
        int short_length;
        int wide_length;
        case (form % 20)
          0: begin short_bits = 11; short_length = rng.range(2, 4); end
          1: begin short_bits = 13; short_length = rng.range(5, 7); end
          default: begin
            extra = form % 20 - 2;
            short_bits = 17 + 4 * extra;
            short_length = 8 + 15 * extra + rng.range(0, 14);
          end
        endcase
        wide_bits = short_bits + 4;
        wide_length = short_length;
        if (form < 20 && short_bits >= minimum) begin
          options_bits.push_back(short_bits);
          options_length.push_back(short_length);
          options_wide.push_back(0);
        end
        if (form >= 20 && wide_bits >= minimum) begin
          options_bits.push_back(wide_bits);
          options_length.push_back(wide_length);
          options_wide.push_back(1);
        end
      end
      // smallest first
      for (int i = 0; i < options_bits.size(); i++)
        for (int j = i + 1; j < options_bits.size(); j++)
          if (options_bits[j] < options_bits[i]) begin
            int b = options_bits[i];
            int l = options_length[i];
            bit w = options_wide[i];
            options_bits[i] = options_bits[j];
            options_length[i] = options_length[j];
            options_wide[i] = options_wide[j];
            options_bits[j] = b;
            options_length[j] = l;
            options_wide[j] = w;
          end
      if (choice >= options_bits.size())
        choice = options_bits.size() - 1;
      bits = options_bits[choice];
      length = options_length[choice];
      wide = options_wide[choice];
    endfunction

    // filler of exactly count bits from literals (9) and short matches (11, 13)
    function bit filler(lzs_writer writer, int count, int fill);
      for (int z = 0; z * 13 <= count; z++)
        for (int y = 0; y * 11 + z * 13 <= count; y++) begin
          int rest = count - 11 * y - 13 * z;
          if (rest % 9 == 0) begin
            int x = rest / 9;
            int kinds[$];
            for (int i = 0; i < x; i++)
              kinds.push_back(0);
            for (int i = 0; i < y; i++)
              kinds.push_back(1);
            for (int i = 0; i < z; i++)
              kinds.push_back(2);
            kinds.shuffle();
            foreach (kinds[i]) begin
              int available = fill + writer.produced;
              if (kinds[i] == 0)
                writer.literal(8'(rng.next()));
              else
                writer.match(rng.range(1, available < 100 ? available : 100), kinds[i] == 1 ? 2 : 5, 0);
            end
            return 1;
          end
        end
      return 0;
    endfunction

    int latency_worst = 0;
    int latency_count = 0;

    // Sends a packet beat by beat: before each probe beat every earlier beat has
    // been taken and the egress has been quiet, so the engine has decoded every
    // earlier token.
    task run_probe_packet(int c, bytes_t data, latency_probe probes[$]);
      exp_packet packet = new_packet(c, data);
      beat_item beats[$];
      int gates[$];
      bit probe_beat[int];

      packet.track = 1;
      make_beats(packet, data, 0, beats);
      foreach (probes[i])
        probe_beat[probes[i].beat] = 1;
      foreach (beats[i]) begin
        gates.push_back(new_gate());
        beats[i].gate = gates[i];
        up_queue[c].push_back(beats[i]);
      end
      expect_queue[c].push_back(packet);

      foreach (beats[i]) begin
        if (probe_beat.exists(i) && i > 0) begin
          int waited = 0;
          while (beats[i - 1].taken_cycle < 0 && waited < 2000) begin
            clk_wait(1);
            waited++;
          end
          while ((cycle - beats[i - 1].taken_cycle < 30 || cycle - rx_last_cycle[c] < 30) && waited < 4000) begin
            clk_wait(1);
            waited++;
          end
        end
        gate_open[gates[i]] = 1;
      end
      wait_packet(packet, "latency packet", 20000);

      foreach (probes[i]) begin
        latency_probe probe = probes[i];
        if (probe.out_index >= packet.byte_cycle.size()) begin
          fail($sformatf("latency: probe at bit %0d produced no output", probe.position));
          continue;
        end
        probe.latency = packet.byte_cycle[probe.out_index] - beats[probe.beat].taken_cycle;
        latency_count++;
        if (probe.latency > latency_worst)
          latency_worst = int'(probe.latency);
        $display("latency: beat %0d bit %2d, %2d-bit match offset %4d length %4d%s: %0d cycles", probe.beat,
                 probe.position, probe.bits, probe.offset, probe.length, probe.wide ? " (11-bit offset)" : "",
                 probe.latency);
        if (probe.latency > 6)
          fail($sformatf("latency: match ending at bit %0d of beat %0d took %0d cycles", probe.position, probe.beat,
                         probe.latency));
      end
    endtask

    task test_latency();
      int offsets[$] = '{1, 2, 3, 5, 7, 8, 9, 12, 15, 16, 17, 31, 64, 100, 127, 128, 200, 500, 1000, 1500};

      watchdog_ns = 400000.0;
      quiet_mix();

      // History of 1600 bytes in contexts 0 to 3. Each first packet takes an
      // engine without a history, so every engine holds one of them and the
      // probes below reach all four parsers.
      for (int c = 0; c < 4; c++)
        for (int i = 0; i < 4; i++) begin
          lzs_writer warm = new;
          for (int j = 0; j < 400; j++)
            warm.literal(8'(rng.next()));
          warm.end_marker(0);
          void'(send_packet(c, warm.to_bytes(0)));
        end
      wait_traffic("latency warm-up", 40000);

      // a match ending at every bit of a beat, as the first token the beat completes
      for (int pass = 0; pass < 8; pass++) begin
        int c = pass / 2;
        int round = pass % 2;
        lzs_writer writer = new;
        latency_probe probes[$];
        int fill = ref_hist[c].fill();
        for (int position = 0; position < 64; position++) begin
          latency_probe probe = new;
          int beat;
          int start;
          probe_form(position + 1, round, probe.bits, probe.length, probe.wide);
          probe.position = position;
          probe.offset = offsets[(position + 7 * round + 3 * c) % offsets.size()];
          if (!probe.wide && probe.offset > 127)
            probe.offset = 100;
          // first beat whose filler fits
          beat = writer.size() / 64 + 1;
          forever begin
            start = 64 * beat + position + 1 - probe.bits;
            if (start - writer.size() >= 0) begin
              lzs_writer trial = new;
              if (filler(trial, start - writer.size(), fill + writer.produced))
                break;
            end
            beat++;
          end
          void'(filler(writer, start - writer.size(), fill));
          probe.beat = beat;
          probe.out_index = writer.produced;
          writer.match(probe.offset, probe.length, probe.wide);
          probes.push_back(probe);
        end
        writer.end_marker(0);
        run_probe_packet(c, writer.to_bytes(0), probes);
      end

      // A length code that ends in the first bits of a beat, followed by a
      // match whose chain of 15 nibbles runs past the window. Only the first
      // nibbles decide whether the first code is complete. A code that starts
      // after bit 0 shares its beat with the end of the token before it, so
      // only the one at bit 0 is timed.
      for (int c = 0; c < 4; c++) begin
        lzs_writer writer = new;
        latency_probe probes[$];
        int fill = ref_hist[c].fill();
        for (int k = 0; k < 8; k++) begin
          latency_probe probe = new;
          int beat = writer.size() / 64 + 1;
          int start;
          forever begin
            start = 64 * beat + k % 4;
            if (start - writer.size() >= 0) begin
              lzs_writer trial = new;
              if (filler(trial, start - writer.size(), fill + writer.produced))
                break;
            end
            beat++;
          end
          void'(filler(writer, start - writer.size(), fill));
          probe.bits = 21;
          probe.length = rng.range(23, 37);
          probe.wide = 0;
          probe.offset = rng.range(1, 100);
          probe.position = k % 4 + 20;
          probe.beat = beat;
          probe.out_index = writer.produced;
          writer.match(probe.offset, probe.length, 0);
          writer.match(127, rng.range(300, 700), 0);
          if (k % 4 == 0)
            probes.push_back(probe);
        end
        writer.end_marker(0);
        run_probe_packet(c, writer.to_bytes(0), probes);
      end

      // a match at the start of the SOP beat, history in an idle engine
      for (int i = 0; i < 10; i++) begin
        lzs_writer writer = new;
        latency_probe probes[$];
        latency_probe probe = new;
        int context_index = i % 4;
        probe_form(11 + 2 * (i % 5), 0, probe.bits, probe.length, probe.wide);
        probe.offset = offsets[(3 * i) % offsets.size()];
        if (!probe.wide && probe.offset > 127)
          probe.offset = 64;
        if (probe.offset > ref_hist[context_index].fill())
          probe.offset = 1;
        probe.position = probe.bits - 1;
        probe.beat = 0;
        probe.out_index = 0;
        writer.match(probe.offset, probe.length, probe.wide);
        for (int j = 0; j < 20; j++)
          writer.literal(8'(rng.next()));
        writer.end_marker(0);
        probes.push_back(probe);
        clk_wait(40);
        run_probe_packet(context_index, writer.to_bytes(0), probes);
      end
      $display("latency: %0d matches, worst %0d cycles", latency_count, latency_worst);
      wait_credits("latency");

      // first packets of every context from the model's cases, with back-pressure
      fresh_core();
      traffic_mix(70, 12, 5, 1, 14);
      garbage_sideband = 1;
      run_case_file("first", 1);
      fresh_core();
      run_case_file("literals", 1);
    endtask

    // ==========================================================================
    // hazards: forwarding, overlap, long lengths, end markers
    // ==========================================================================

    function void literals_into(lzs_writer writer, int count);
      for (int i = 0; i < count; i++)
        writer.literal(8'(rng.next()));
    endfunction

    task queue_hazards(int c, int shift);
      lzs_writer writer;
      int lengths[$] = '{22, 23, 24, 37, 38, 52, 53, 255, 256, 2047, 2048, 2049, 3000};

      // "ababab" and "abcabc"
      writer = new;
      literals_into(writer, shift);
      writer.literal(8'h61);
      writer.literal(8'h62);
      writer.match(2, 4, 0);
      writer.end_marker(0);
      void'(send_packet(c, writer.to_bytes(0)));
      writer = new;
      literals_into(writer, shift);
      writer.literal(8'h61);
      writer.literal(8'h62);
      writer.literal(8'h63);
      writer.match(3, 3, 0);
      writer.match(3, 9, 0);
      writer.end_marker(0);
      void'(send_packet(c, writer.to_bytes(0)));

      // offset 16 length 32, offset 9 after an 8-byte match
      writer = new;
      literals_into(writer, shift + 16);
      writer.match(16, 32, 0);
      writer.match(8, 8, 0);
      foreach (lengths[i])
        if (i < 4) begin
          writer.match(9, i == 0 ? 2 : 8 * i, 0);
          writer.match(8, 8, 0);
        end
      writer.match(9, 9, 0);
      writer.match(16, 16, 0);
      writer.match(17, 8, 0);
      writer.end_marker(0);
      void'(send_packet(c, writer.to_bytes(0)));

      // offset 1 runs
      writer = new;
      literals_into(writer, shift + 1);
      writer.match(1, 100, 0);
      writer.match(1, 777, 0);
      writer.literal(8'hA5);
      writer.match(1, 9, 0);
      writer.match(2, 2, 0);
      writer.match(1, 2, 1);
      writer.end_marker(0);
      void'(send_packet(c, writer.to_bytes(0)));

      // long extended lengths at offsets 1, 5, 64 and 250, then 2047
      writer = new;
      literals_into(writer, 300);
      foreach (lengths[i])
        writer.match(i % 4 == 0 ? 1 : (i % 4 == 1 ? 5 : (i % 4 == 2 ? 64 : 250)), lengths[i], i % 4 == 3);
      writer.match(2047, 40, 1);
      writer.end_marker(0);
      void'(send_packet(c, writer.to_bytes(0)));

      // end markers mid-packet, at every bit of a byte, with padding
      writer = new;
      for (int i = 0; i < 8; i++) begin
        literals_into(writer, i);
        writer.match(rng.range(1, 8), rng.range(2, 12), 0);
        writer.end_marker(rng.range(0, 127));
      end
      writer.end_marker(8'h7F);
      writer.literal(8'h7A);
      writer.end_marker(0);
      void'(send_packet(c, writer.to_bytes(0)));

      // back-to-back short offsets
      writer = new;
      literals_into(writer, 24 + shift);
      for (int i = 0; i < 40; i++)
        writer.match(rng.range(1, 17), rng.range(2, 24), 0);
      writer.end_marker(0);
      void'(send_packet(c, writer.to_bytes(0)));
    endtask

    task test_hazards();
      string names[$] = '{"literals", "offsets", "lengths", "marker", "hazards", "first", "wrap", "corrupt",
                          "empty", "stateless", "context_reset", "random", "workload"};
      watchdog_ns = 400000.0;

      // the reference decoder against every result of the model
      foreach (names[i]) begin
        int packets;
        int misses = check_case_pair({CASES, names[i], ".pkt"}, {CASES, names[i], ".exp"}, packets);
        if (misses != 0)
          fail($sformatf("reference decoder against %s.exp: %0d misses", names[i], misses));
        else
          $display("reference decoder agrees with %s.exp on %0d packets", names[i], packets);
      end

      garbage_sideband = 1;
      traffic_mix(75, 16, 5, 1, 14);
      for (int c = 0; c < CONTEXTS; c++)
        queue_hazards(c, c % 8);
      wait_traffic("hazards", 200000);
      wait_credits("hazards");
      check_counters("hazards");

      fresh_core();
      run_case_file("hazards", 0);
      fresh_core();
      run_case_file("marker", 0);
      fresh_core();
      run_case_file("lengths", 0);
      fresh_core();
      run_case_file("offsets", 0);
    endtask

    // ==========================================================================
    // random: all contexts, short offsets, histories past 2 KB
    // ==========================================================================

    task test_random();
      watchdog_ns = 400000.0;
      garbage_sideband = 1;

      // the source leaves reset 12 cycles after the block
      up_release_delay = 12;
      fresh_core();
      up_release_delay = 0;

      traffic_mix(75, 20, 10, 1, 14);
      mix_literal = 35;
      mix_short = 55;
      mix_far = 0;
      mix_long = 4;
      mix_marker = 2;
      mix_alphabet = 16;
      queue_random_rounds(6, 6, 400, 900, 10, 250);
      wait_traffic("random", 300000);

      // offsets across the wrap
      mix_short = 30;
      mix_far = 70;
      mix_alphabet = 256;
      sync_generators();
      queue_random_rounds(3, 6, 150, 400, 10, 120);
      wait_traffic("random wrap", 200000);
      $display("random: %0d matches reach back across the history wrap", wrap_matches);
      wait_credits("random");
      check_counters("random");

      fresh_core();
      run_case_file(seed % 2 == 1 ? "wrap" : "random", 1);
    endtask

    // ==========================================================================
    // framing: stray beats, cut packets, bad lengths, overflow, errors
    // ==========================================================================

    function beat_item loose_beat(bit uncredited);
      beat_item item = new;
      item.data = {rng.next(), rng.next()};
      item.nbytes = 8;
      item.uncredited = uncredited;
      return item;
    endfunction

    // Reserved long offset 0 whose length code runs on into beats that the
    // source holds back. The offset alone makes it a decode error, so each
    // packet must end before the rest of its length code is sent. Four
    // contexts at once put one packet in every engine.
    task reserved_offset_held();
      int gates[4];
      exp_packet held[4];

      for (int i = 0; i < 4; i++) begin
        lzs_writer writer = new;
        int reserved_end;
        literals_into(writer, 60 + 3 * i);
        reserved_end = writer.size() + 21;
        writer.match(0, 1000, 1);
        writer.end_marker(0);
        held[i] = send_stalled(12 + i, writer.to_bytes(0), (reserved_end + 63) / 64, gates[i]);
      end

      foreach (held[i])
        wait_packet(held[i], "reserved offset with its length code held back", 1000);
      foreach (gates[i])
        gate_open[gates[i]] = 1;
      wait_traffic("reserved offset held", 20000);
      for (int c = 12; c < 16; c++)
        gen_sync(c);
    endtask

    // A flush ends a packet after its SOP beat, and the packet's EOP beat,
    // with a byte count of 0 or above 8, follows delay cycles after the end.
    task flush_before_bad_eop(int c, int bytes, int delay);
      bytes_t data = literal_stream(20);
      exp_packet packet = new_packet(c, data);
      beat_item beats[$];
      beat_item last = new;
      int gate = new_gate();

      make_beats(packet, data, 0, beats);
      packet.may_cut = 1;
      packet.must_error = 1;
      packet.by_command = 1;
      last.data = {rng.next(), rng.next()};
      last.nbytes = bytes;
      last.eop = 1;
      last.owner = packet;
      last.index = 1;
      last.gate = gate;
      up_queue[c].push_back(beats[0]);
      up_queue[c].push_back(last);
      expect_queue[c].push_back(packet);
      tally_framing++;

      wait_started(c, "flush ahead of a bad EOP beat");
      command(OP_FLUSH, c);
      wait_packet(packet, "flush ahead of a bad EOP beat");
      clk_wait(delay);
      gate_open[gate] = 1;
      wait_traffic("flush ahead of a bad EOP beat", 2000);
      gen_sync(c);
    endtask

    // A packet of total beats with in_stateless on its SOP beat and a byte
    // count of 0 or above 8 on its EOP beat. It is rejected, and the EOP beat
    // is a framing error of its own unless it is the SOP beat as well.
    task stateless_bad_eop(int c, int total, int bytes);
      bytes_t data = literal_stream(40);
      bytes_t sent;
      beat_item beats[$];
      exp_packet packet = new_packet(c, data);

      make_beats(packet, data, 1, beats);
      while (beats.size() > total)
        void'(beats.pop_back());
      beats[total - 1].eop = 1;
      beats[total - 1].nbytes = bytes;
      for (int i = 0; i < total - 1; i++)
        for (int k = 0; k < 8; k++)
          sent.push_back(beats[i].data[8 * k +: 8]);
      packet.data = sent;
      packet.stateless = 1;
      packet.force_error = 1;
      packet.framing_end = 1;
      packet.reject = 1;
      tally_framing += total > 1 ? 2 : 1;
      foreach (beats[i])
        up_queue[c].push_back(beats[i]);
      expect_queue[c].push_back(packet);
    endtask

    task test_framing();
      int delays[12] = '{0, 1, 2, 3, 5, 8, 13, 20, 40, 80, 140, 200};
      int counts[4] = '{0, 9, 12, 15};
      lzs_writer writer;
      exp_packet packet;
      exp_packet errored;
      bytes_t data;
      beat_item beats[$];
      logic [31:0] rdata;

      watchdog_ns = 400000.0;
      garbage_sideband = 1;

      // model cases with decode errors, each from reset
      traffic_mix(80, 10, 5, 1, 14);
      run_case_file("corrupt", 1);
      fresh_core();
      run_case_file("empty", 1);
      fresh_core();
      quiet_mix();

      // reserved offset found before its length code is complete
      reserved_offset_held();

      // stray beat, then a good packet
      up_queue[1].push_back(loose_beat(0));
      tally_framing++;
      void'(send_packet(1, random_stream(1, 100)));

      // SOP while a packet is in progress: the first packet is cut
      data = literal_stream(30);
      packet = new_packet(2, data);
      make_beats(packet, data, 0, beats);
      packet.data.delete();
      for (int i = 0; i < 16; i++)
        packet.data.push_back(beats[i / 8].data[8 * (i % 8) +: 8]);
      packet.may_cut = 1;
      packet.must_error = 1;
      packet.framing_end = 1;
      up_queue[2].push_back(beats[0]);
      up_queue[2].push_back(beats[1]);
      expect_queue[2].push_back(packet);
      tally_framing++;
      void'(send_packet(2, random_stream(2, 80, 1)));
      beats.delete();

      // EOP beat with in_bytes 0, 9 and 15: decoded as if the data ended before it
      for (int i = 0; i < 3; i++) begin
        int c = 3 + i;
        data = random_stream(c, 30, 1);
        packet = new_packet(c, data);
        make_beats(packet, data, 0, beats);
        packet.data.delete();
        for (int j = 0; j < beats.size() - 1; j++)
          for (int k = 0; k < 8; k++)
            packet.data.push_back(beats[j].data[8 * k +: 8]);
        beats[beats.size() - 1].nbytes = i == 0 ? 0 : (i == 1 ? 9 : 15);
        packet.force_error = 1;
        packet.framing_end = 1;
        foreach (beats[j])
          up_queue[c].push_back(beats[j]);
        expect_queue[c].push_back(packet);
        tally_framing++;
        beats.delete();
        gen_clear(c);
        void'(send_packet(c, random_stream(c, 40, 1)));
      end

      // empty packets
      writer = new;
      writer.end_marker(0);
      void'(send_packet(7, writer.to_bytes(0)));
      writer = new;
      writer.end_marker(8'h55);
      writer.end_marker(0);
      void'(send_packet(7, writer.to_bytes(0)));

      // errors at the first token
      writer = new;
      writer.match(1, 3, 0);
      writer.end_marker(0);
      void'(send_packet(8, writer.to_bytes(0)));
      writer = new;
      writer.match(0, 3, 1);
      writer.end_marker(0);
      void'(send_packet(8, writer.to_bytes(0)));
      data.delete();
      data.push_back(8'h80);
      void'(send_packet(9, data));

      // offset error in the first beat, then four beats that are dropped
      writer = new;
      literals_into(writer, 3);
      writer.match(9, 4, 0);
      literals_into(writer, 30);
      writer.end_marker(0);
      void'(send_packet(10, writer.to_bytes(0)));
      gen_clear(10);
      void'(send_packet(10, random_stream(10, 50, 1)));

      // no end marker, and a token cut by the end of the data
      writer = new;
      literals_into(writer, 8);
      void'(send_packet(12, writer.to_bytes(0)));
      writer = new;
      literals_into(writer, 5);
      writer.match(2, 30, 0);
      data = writer.to_bytes(0);
      void'(data.pop_back());
      void'(send_packet(13, data));

      // stateless SOP is rejected and leaves the history alone
      void'(send_packet(14, random_stream(14, 200)));
      void'(send_packet(14, random_stream(14, 100), 1));
      tally_framing++;
      gen_sync(14);
      wait_traffic("framing part 1", 50000);
      gen_sync(14);
      void'(send_packet(14, random_stream(14, 100)));
      wait_traffic("framing part 2", 20000);

      // an early end discards up to the next SOP, which is no framing error
      writer = new;
      writer.match(5, 4, 0);
      literals_into(writer, 20);
      writer.end_marker(0);
      data = writer.to_bytes(0);
      errored = new_packet(11, data);
      make_beats(errored, data, 0, beats);
      up_queue[11].push_back(beats[0]);
      up_queue[11].push_back(beats[1]);
      expect_queue[11].push_back(errored);
      errored.data.delete();
      for (int i = 0; i < 16; i++)
        errored.data.push_back(beats[i / 8].data[8 * (i % 8) +: 8]);
      beats.delete();
      wait_packet(errored, "early end");
      void'(send_packet(11, random_stream(11, 60, 1)));
      wait_traffic("framing part 3", 20000);

      // beats without credit: egress stopped, so the queue of context 6 fills
      ready_force = 1;
      ready_forced_value = 0;
      writer = new;
      literals_into(writer, 5);
      writer.end_marker(0);
      gen_clear(6);
      void'(send_packet(6, writer.to_bytes(0)));
      writer = new;
      literals_into(writer, 18);
      writer.end_marker(0);
      void'(send_packet(6, writer.to_bytes(0)));
      up_queue[6].push_back(loose_beat(1));
      up_queue[6].push_back(loose_beat(1));
      tally_overflow += 2;
      while (up_queue[6].size() != 0 && cycle < 1000000)
        clk_wait(1);
      clk_wait(60);
      ready_force = 0;
      wait_traffic("overflow", 20000);
      check_counters("framing, overflow");

      // flush, then an EOP beat with a bad byte count
      foreach (delays[i])
        flush_before_bad_eop(i, i % 8 == 0 ? 0 : 8 + i % 8, delays[i]);
      check_counters("framing, flush ahead of a bad EOP beat");

      // stateless SOP, then an EOP beat with a bad byte count
      for (int c = 0; c < CONTEXTS; c++)
        stateless_bad_eop(c, 1 + c % 4, counts[c / 4]);
      wait_traffic("framing, stateless packets with a bad EOP beat", 20000);
      check_counters("framing, stateless packets with a bad EOP beat");

      // clean traffic on every context
      sync_generators();
      traffic_mix(80, 10, 5, 1, 14);
      mix_alphabet = 64;
      queue_random_rounds(2, 0, 0, 0, 20, 200);
      wait_traffic("framing clean", 100000);
      wait_credits("framing");
      check_counters("framing");
      apb_read(ADDR_IRQ_STATUS, rdata);
      if (rdata !== 32'hF)
        fail($sformatf("framing: IRQ_STATUS reads %08h, expected 0000000F", rdata));
    endtask

    // ==========================================================================
    // apb: registers, commands, interrupt
    // ==========================================================================

    // waits until the packet has sent bytes out, so it is surely in an engine
    task wait_started(int c, input string what);
      int waited = 0;
      while (!(rx_active[c] && rx_bytes[c].size() > 0) && waited < 3000) begin
        clk_wait(1);
        waited++;
      end
      if (waited >= 3000)
        fail($sformatf("%s: context %0d produced no output", what, c));
    endtask

    // With the egress stopped: the packet's first beat waits at the port, and
    // a swap before it (up to 140 cycles) has long ended.
    task wait_parked(int c);
      int waited = 0;
      while (!(out_valid === 1'b1 && out_ctx == 4'(c)) && waited < 2000) begin
        clk_wait(1);
        waited++;
      end
      if (waited >= 2000)
        fail($sformatf("context %0d: no output at the stopped egress", c));
      clk_wait(60);
    endtask

    function bytes_t literal_stream(int count);
      lzs_writer writer = new;
      for (int i = 0; i < count; i++)
        writer.literal(8'(rng.next()));
      writer.end_marker(0);
      return writer.to_bytes(0);
    endfunction

    function bytes_t reserved_offset_stream();
      lzs_writer writer = new;
      writer.literal(8'h11);
      writer.match(0, 3, 1);
      writer.end_marker(0);
      return writer.to_bytes(0);
    endfunction

    // probe of a history that must be empty: three literals and a match of offset 5
    function exp_packet probe_cleared(int c);
      lzs_writer writer = new;
      literals_into(writer, 3);
      writer.match(5, 4, 0);
      writer.end_marker(0);
      return send_packet(c, writer.to_bytes(0));
    endfunction

    task test_registers();
      logic [31:0] rdata;
      logic [11:0] unmapped[$] = '{12'h008, 12'h00C, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h048, 12'h100, 12'hFFC};

      apb_check(ADDR_ID, ID_VALUE, "ID");
      apb_check(12'h003, ID_VALUE, "ID at byte address 3");
      apb_check(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
      apb_write(ADDR_ID, 32'hFFFF_FFFF);
      apb_write(ADDR_CONFIG, 32'h0);
      apb_check(ADDR_ID, ID_VALUE, "ID after a write");
      apb_check(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write");
      apb_check(ADDR_STATUS, 32'h0, "STATUS when idle");
      apb_check(ADDR_CMD, 32'h0, "CMD after reset");
      apb_check(ADDR_SNAP, 32'h0, "SNAP read");
      for (int i = 0; i < 5; i++)
        apb_check(ADDR_CNT_DECODE + 12'(4 * i), 32'h0, "counter before a snapshot");
      apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
      apb_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
      apb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
      apb_check(ADDR_IRQ_ENABLE, 32'hF, "IRQ_ENABLE reserved bits");
      apb_write(ADDR_IRQ_ENABLE, 32'h0);
      apb_write(ADDR_CMD, 32'hFFFF_FD0F);
      wait_status_clear(32'h1, "CMD_BUSY");
      apb_check(ADDR_CMD, 32'h0000_010F, "CMD reserved bits");
      apb_write(ADDR_IRQ_STATUS, 32'hF);
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], rdata, 1);
        apb_write(unmapped[i], 32'hFFFF_FFFF, 1);
      end
      if (apb_irq !== 1'b0)
        fail("apb_irq high with nothing enabled");
    endtask

    task test_apb();
      exp_packet packet;
      exp_packet held[$];
      exp_packet queued;
      exp_packet behind;
      int gates[$];
      int gate;
      logic [31:0] rdata;
      bit error;
      bit completed;

      watchdog_ns = 400000.0;
      garbage_sideband = 1;
      quiet_mix();
      test_registers();

      // history on every context
      for (int c = 0; c < CONTEXTS; c++)
        void'(send_packet(c, random_stream(c, 300)));
      wait_traffic("apb warm-up", 50000);

      // flush of a packet in progress; the history keeps what was delivered
      packet = send_stalled(2, stall_stream(2, 400), 2, gate);
      wait_started(2, "flush in progress");
      wait_quiet(2, 20);
      packet.may_cut = 1;
      packet.must_error = 1;
      packet.by_command = 1;
      command(OP_FLUSH, 2);
      apb_check(ADDR_CMD, 32'h0000_0102, "CMD readback");
      wait_packet(packet, "flush in progress");
      gate_open[gate] = 1;
      wait_traffic("flush in progress", 20000);
      gen_sync(2);
      void'(send_packet(2, random_stream(2, 200)));
      wait_traffic("after flush", 20000);

      // four stalled packets hold every engine; a packet of context 11 and one
      // behind it are queued; flushes must free the engines
      for (int c = 3; c < 7; c++) begin
        packet = send_stalled(c, stall_stream(c, 600), 2, gate);
        packet.may_cut = 1;
        packet.must_error = 1;
        packet.by_command = 1;
        held.push_back(packet);
        gates.push_back(gate);
        wait_started(c, "stalled packet");
      end
      for (int c = 7; c < 11; c++)
        void'(send_packet(c, random_stream(c, 100)));
      queued = send_packet(11, literal_stream(8));
      queued.may_cut = 1;
      queued.by_command = 1;
      behind = send_packet(11, literal_stream(3));
      packet = send_packet(12, literal_stream(8));
      packet.may_cut = 1;
      packet.by_command = 1;
      packet.reset_after = 1;
      packet.reset_before_ok = 1;
      void'(send_packet(12, literal_stream(3)));
      clk_wait(200);
      command(OP_FLUSH, 11);
      command(OP_RESET, 12);
      for (int i = 0; i < 4; i++)
        command(OP_FLUSH, 3 + i);
      foreach (held[i])
        wait_packet(held[i], "flush of a stalled packet");
      foreach (gates[i])
        gate_open[gates[i]] = 1;
      wait_traffic("four stalled packets", 50000);
      // context 12 may hold 0, 3 or 11 bytes now, so its next packet reaches
      // only into its own output
      for (int c = 3; c < 13; c++) begin
        gen_sync(c);
        void'(send_packet(c, random_stream(c, 150, c == 12)));
      end
      wait_traffic("after the stalled packets", 50000);

      // contexts 0 and 1 in turn; contexts 14 and 15 are in the store
      for (int c = 0; c < 2; c++) begin
        gen_sync(c);
        void'(send_packet(c, random_stream(c, 100)));
        wait_traffic("engine order", 20000);
      end

      // flush and context reset during a restore: the SOP starts a swap
      packet = send_stalled(15, stall_stream(15, 300), 1, gate);
      packet.may_cut = 1;
      packet.must_error = 1;
      packet.by_command = 1;
      wait_taken(packet, "flush in a swap");
      command(OP_FLUSH, 15);
      wait_packet(packet, "flush in a swap");
      gate_open[gate] = 1;
      wait_traffic("flush in a swap", 20000);
      gen_sync(15);
      void'(send_packet(15, random_stream(15, 200)));
      wait_traffic("after a flush in a swap", 20000);

      gen_sync(14);
      packet = send_stalled(14, stall_stream(14, 300), 1, gate);
      packet.may_cut = 1;
      packet.must_error = 1;
      packet.by_command = 1;
      packet.reset_after = 1;
      wait_taken(packet, "context reset in a swap");
      command(OP_RESET, 14);
      wait_packet(packet, "context reset in a swap");
      gate_open[gate] = 1;
      wait_traffic("context reset in a swap", 20000);
      void'(probe_cleared(14));
      wait_traffic("probe after a context reset in a swap", 20000);

      // context reset of the history being saved: engines hold 0, 1, 15, 14 with
      // 0 least recently used, so a packet of context 7 evicts context 0
      packet = send_packet(7, random_stream(7, 50));
      wait_taken(packet, "context reset of a saved history");
      command(OP_RESET, 0);
      wait_traffic("context reset of a saved history", 20000);
      gen_clear(0);
      ref_hist[0].clear();
      void'(probe_cleared(0));
      wait_traffic("probe after a context reset of a saved history", 20000);

      // flush and context reset while a finished packet drains
      ready_force = 1;
      ready_forced_value = 0;
      gen_sync(1);
      packet = send_packet(1, random_stream(1, 12));
      wait_parked(1);
      command(OP_FLUSH, 1);
      ready_force = 0;
      wait_traffic("flush while draining", 20000);
      ready_force = 1;
      gen_sync(1);
      packet = send_packet(1, random_stream(1, 12));
      packet.reset_after = 1;
      wait_parked(1);
      command(OP_RESET, 1);
      ready_force = 0;
      wait_traffic("context reset while draining", 20000);
      void'(probe_cleared(1));
      wait_traffic("probe after a context reset while draining", 20000);

      // context reset of a history in an idle engine and of one in the store
      gen_sync(13);
      void'(send_packet(13, random_stream(13, 100)));
      wait_traffic("context 13", 20000);
      command(OP_RESET, 13);
      ref_hist[13].clear();
      void'(probe_cleared(13));
      command(OP_RESET, 4);
      ref_hist[4].clear();
      void'(probe_cleared(4));
      command(OP_RESET, 15);
      ref_hist[15].clear();
      void'(probe_cleared(15));
      wait_traffic("probes after context resets", 20000);

      // context reset of a packet in progress
      gen_sync(5);
      packet = send_stalled(5, stall_stream(5, 400), 2, gate);
      packet.may_cut = 1;
      packet.must_error = 1;
      packet.by_command = 1;
      packet.reset_after = 1;
      wait_started(5, "context reset in progress");
      command(OP_RESET, 5);
      wait_packet(packet, "context reset in progress");
      gate_open[gate] = 1;
      wait_traffic("context reset in progress", 20000);
      void'(probe_cleared(5));
      wait_traffic("probe after a context reset in progress", 20000);

      // a command while one is busy is refused; OP 0 and 3 are ignored
      gen_sync(6);
      gen_sync(8);
      packet = send_stalled(6, stall_stream(6, 300), 2, gate);
      packet.may_cut = 1;
      packet.must_error = 1;
      packet.by_command = 1;
      gates.delete();
      gates.push_back(gate);
      behind = send_stalled(8, stall_stream(8, 300), 2, gate);
      gates.push_back(gate);
      wait_started(6, "busy command");
      wait_started(8, "busy command");
      apb_write(ADDR_IRQ_STATUS, 32'hF);
      apb_write(ADDR_CMD, 32'h0000_0106);
      apb_write(ADDR_CMD, 32'h0000_0108, 1);
      wait_status_clear(32'h1, "CMD_BUSY");
      apb_check(ADDR_CMD, 32'h0000_0106, "CMD after a refused write");
      wait_packet(packet, "busy command");
      apb_write(ADDR_IRQ_STATUS, 32'hF);
      apb_write(ADDR_CMD, 32'h0000_0008);
      apb_check(ADDR_STATUS, 32'h0, "STATUS after OP 0");
      apb_write(ADDR_CMD, 32'h0000_0308);
      apb_check(ADDR_STATUS, 32'h0, "STATUS after OP 3");
      pclk_wait(40);
      apb_read(ADDR_IRQ_STATUS, rdata);
      if (rdata[3])
        fail("CMD_DONE set by an ignored command");
      if (behind.done)
        fail("a refused or ignored command ended a packet of context 8");
      foreach (gates[i])
        gate_open[gates[i]] = 1;
      wait_traffic("busy command", 20000);

      // stateless SOP is rejected, history unchanged
      gen_sync(10);
      packet = send_packet(10, random_stream(10, 100), 1);
      tally_framing++;
      gen_sync(10);
      wait_traffic("stateless", 20000);
      gen_sync(10);
      void'(send_packet(10, random_stream(10, 100)));
      wait_traffic("after stateless", 20000);
      wait_credits("apb commands");

      // snapshot while busy, counters
      apb_write(ADDR_SNAP, 32'h1);
      apb_write(ADDR_SNAP, 32'h1, 1);
      wait_status_clear(32'h2, "SNAP_BUSY");
      apb_write(ADDR_SNAP, 32'h0);
      apb_check(ADDR_STATUS, 32'h0, "STATUS after SNAP with bit 0 clear");
      check_counters("apb commands");

      // interrupt: one event of each kind but overflow
      apb_write(ADDR_IRQ_STATUS, 32'hF);
      apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C of every bit");
      command(OP_FLUSH, 3);
      void'(send_packet(3, reserved_offset_stream()));
      void'(send_packet(4, random_stream(4, 20), 1));
      tally_framing++;
      wait_traffic("interrupt events", 20000);
      pclk_wait(20);
      apb_read(ADDR_IRQ_STATUS, rdata);
      if (rdata !== 32'hB)
        fail($sformatf("IRQ_STATUS reads %08h, expected 0000000B", rdata));
      for (int i = 0; i < 4; i++) begin
        apb_write(ADDR_IRQ_ENABLE, 32'(1 << i));
        pclk_wait(1);
        if (apb_irq !== rdata[i])
          fail($sformatf("apb_irq is %0d with IRQ_STATUS %08h and enable bit %0d", apb_irq, rdata, i));
      end
      apb_write(ADDR_IRQ_ENABLE, 32'hF);
      apb_write(ADDR_IRQ_STATUS, 32'h1);
      apb_check(ADDR_IRQ_STATUS, 32'hA, "IRQ_STATUS after W1C of bit 0");
      apb_write(ADDR_IRQ_STATUS, 32'hA);
      apb_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after W1C of bits 1 and 3");
      pclk_wait(1);
      if (apb_irq !== 1'b0)
        fail("apb_irq stays high after W1C");
      command(OP_FLUSH, 3);
      pclk_wait(1);
      if (apb_irq !== 1'b1)
        fail("apb_irq low after CMD_DONE with its enable set");
      apb_write(ADDR_IRQ_STATUS, 32'h8);
      apb_write(ADDR_IRQ_ENABLE, 32'h0);
      check_counters("apb interrupt");

      // model cases, each from reset
      fresh_core();
      run_case_file("context_reset", 1);
      fresh_core();
      run_case_file("stateless", 1);
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================

    bit error_unused;
    bit completed_unused;
    int trials_flushed = 0;
    int trials_written = 0;

    localparam int RESET_CORE = 1;
    localparam int RESET_APB  = 2;
    localparam int RESET_BOTH = 3;

    // state of the current command trial
    exp_packet trial_first;
    exp_packet trial_second;
    int        trial_first_gate;
    int        trial_second_gate;
    bit        trial_watch;

    // Starts the second packet of the context as soon as the first one ends.
    task trial_follow(int c);
      while (trial_watch) begin
        if (trial_first != null && trial_first.done && trial_second == null) begin
          gate_open[trial_first_gate] = 1;
          gen_sync(c);
          trial_second = send_stalled(c, stall_stream(c, 300), 2, trial_second_gate);
        end
        clk_wait(1);
      end
    endtask

    task apply_reset(int which, real length_ns);
      if (which == RESET_CORE) begin
        core_reset_pulse(length_ns);
      end else if (which == RESET_APB) begin
        apb_reset_assert();
        #(length_ns);
        apb_reset_release();
      end else begin
        core_reset_assert();
        apb_reset_assert();
        #(length_ns);
        core_reset_release();
        apb_reset_release();
      end
    endtask

    // One trial of a command handshake cut by a reset that starts delay_ns after
    // the CMD write begins. A flush may run once or not at all, and never later.
    task command_trial(int which, int c, real delay_ns);
      exp_packet first;
      int first_gate;
      real length_ns = which == RESET_APB ? apb_reset_minimum() : core_reset_minimum();
      logic [31:0] rdata;
      bit error;
      bit completed;
      bit first_ended;

      gen_sync(c);
      first = send_stalled(c, stall_stream(c, 300), 2, first_gate);
      first.may_cut = 1;
      first.must_error = 1;
      first.by_command = 1;
      wait_started(c, "command trial");
      trial_first = first;
      trial_first_gate = first_gate;
      trial_second = null;
      trial_watch = which == RESET_APB;
      fork
        if (which == RESET_APB)
          trial_follow(c);
      join_none

      @(negedge pclk);
      fork
        apb_transfer(1, ADDR_CMD, 32'(OP_FLUSH << 8 | c), rdata, error, completed);
        begin
          #(delay_ns);
          apply_reset(which, length_ns);
        end
      join

      if (completed && !error)
        trials_written++;

      // an access in the first pclk cycle after presetn rises
      if (which != RESET_CORE)
        apb_read_now(ADDR_ID, ID_VALUE, "ID just after the APB reset");

      if (which == RESET_APB) begin
        clk_wait(300);
        trial_watch = 0;
        apb_check(ADDR_STATUS, 32'h0, "STATUS after an APB reset in a command");
        first_ended = first.done;
        if (first_ended)
          trials_flushed++;
        if (!first_ended) begin
          first.may_cut = 0;
          first.must_error = 0;
          gate_open[first_gate] = 1;
        end else if (trial_second != null) begin
          if (trial_second.done)
            fail($sformatf("a flush ran twice: the packet after the flushed one on context %0d ended early", c));
          gate_open[trial_second_gate] = 1;
        end
        gate_open[first_gate] = 1;
        wait_traffic("command trial", 20000);
      end else begin
        // everything was cleared: the next packet starts at once and must not be flushed
        exp_packet second;
        int second_gate;
        lzs_writer writer = new;
        literals_into(writer, 3);
        writer.match(2, 3, 0);
        for (int i = 0; i < 40; i++) begin
          if (rng.chance(50))
            writer.literal(8'(rng.next()));
          else
            writer.match(rng.range(1, 3), rng.range(2, 9), 0);
        end
        writer.end_marker(0);
        if (first.done)
          trials_flushed++;
        second = send_stalled(c, writer.to_bytes(0), 1, second_gate);
        wait_core_status_clear();
        apb_check(ADDR_CMD, 32'h0, "CMD after a core reset");
        clk_wait(300);
        if (second.done)
          fail($sformatf("a command ran after a core reset: the packet on context %0d ended early", c));
        apb_check(ADDR_STATUS, 32'h0, "STATUS after a core reset in a command");
        gate_open[second_gate] = 1;
        wait_traffic("command trial", 20000);
      end
    endtask

    // One trial of a snapshot handshake cut by a reset. The APB-side copies
    // read 0 afterwards until the next snapshot, which must work.
    task snapshot_trial(int which, real delay_ns);
      real length_ns = which == RESET_APB ? apb_reset_minimum() : core_reset_minimum();
      logic [31:0] rdata;
      bit error;
      bit completed;

      @(negedge pclk);
      fork
        apb_transfer(1, ADDR_SNAP, 32'h1, rdata, error, completed);
        begin
          #(delay_ns);
          apply_reset(which, length_ns);
        end
      join
      if (which != RESET_CORE)
        apb_read_now(ADDR_ID, ID_VALUE, "ID just after the APB reset");
      if (which != RESET_APB)
        wait_core_status_clear();
      for (int i = 0; i < 5; i++)
        apb_check(ADDR_CNT_DECODE + 12'(4 * i), 32'h0, "counter copy just after a reset in a snapshot");
      pclk_wait(40);
      apb_check(ADDR_STATUS, 32'h0, "STATUS after a reset in a snapshot");
      apb_check(ADDR_CNT_PACKETS, 32'h0, "CNT_PACKETS copy 40 cycles after a reset in a snapshot");
    endtask

    // mid-traffic reset of one domain or both
    task reset_in_traffic(int which);
      logic [31:0] rdata;
      exp_packet first;

      sync_generators();
      traffic_mix(75, 10, 5, 1, 14);
      queue_random_rounds(2, 4, 200, 500, 20, 150);
      clk_wait(1500);

      if (which == RESET_APB) begin
        // the core keeps going; an access four edges into the reset never completes
        apb_reset_assert();
        fork
          begin
            pclk_wait(4);
            apb_transfer(0, ADDR_ID, 0, rdata, error_unused, completed_unused);
          end
          begin
            #(2.0 * apb_reset_minimum());
          end
        join
        apb_reset_release();
        if (completed_unused)
          fail("an APB access completed while presetn was low");
        apb_read_now(ADDR_ID, ID_VALUE, "ID just after the APB reset");
        apb_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the APB reset");
        wait_traffic("traffic across an APB reset", 200000);
        wait_credits("traffic across an APB reset");
        check_counters("traffic across an APB reset");
      end else begin
        reset_core_in_traffic(which);
      end
    endtask

    task reset_core_in_traffic(int which);
      logic [31:0] rdata;
      exp_packet first;

      // core reset: STATUS.CORE_RESET and core registers during it
      if (which == RESET_CORE) begin
        fork
          apply_reset(which, 10.0 * core_reset_minimum());
          begin
            pclk_wait(4);
            apb_read(ADDR_STATUS, rdata);
            if (!rdata[2])
              fail("STATUS.CORE_RESET clear during a core reset");
            apb_read(ADDR_CNT_PACKETS, rdata, 1);
            apb_write(ADDR_CMD, 32'h0000_0101, 1);
            apb_write(ADDR_SNAP, 32'h1, 1);
          end
        join
      end else begin
        apply_reset(which, core_reset_minimum());
        apb_read_now(ADDR_ID, ID_VALUE, "ID just after both resets");
      end
      // the first beat as soon as in_ready is high: histories are empty
      first = probe_cleared(0);
      wait_core_status_clear();
      apb_check(ADDR_CMD, 32'h0, "CMD after a core reset");
      wait_traffic("after a reset in traffic", 20000);
      sync_generators();
      queue_random_rounds(1, 0, 0, 0, 20, 150);
      wait_traffic("after a reset in traffic", 50000);
      wait_credits("after a reset in traffic");
      check_counters("after a reset in traffic");
    endtask

    // APB reset while a decode error is reported: the event reaches IRQ_STATUS after it
    task interrupt_across_reset();
      logic [31:0] rdata;
      exp_packet packet;
      apb_write(ADDR_IRQ_STATUS, 32'hF);
      apb_reset_assert();
      packet = send_packet(CONTEXTS - 1, reserved_offset_stream());
      wait_packet(packet, "interrupt across an APB reset");
      clk_wait(20);
      @(negedge pclk);
      apb_reset_release();
      pclk_wait(30);
      apb_read(ADDR_IRQ_STATUS, rdata);
      if (!rdata[0])
        fail($sformatf("decode error during an APB reset lost: IRQ_STATUS %08h", rdata));
    endtask

    // Every engine copies a long match into a running egress and the source
    // offers a beat when rst_n falls, at a phase between two clk edges. The
    // source keeps the beat at the port until the reset ends.
    task reset_phase_sweep(int which, int phases);
      for (int k = 0; k < phases; k++) begin
        real phase = period_ns * (real'(k) + 0.5) / real'(phases);
        exp_packet copies[4];

        for (int c = 0; c < 4; c++) begin
          lzs_writer writer = new;
          writer.literal(8'(rng.next()));
          writer.match(1, 5000, 0);
          writer.end_marker(0);
          copies[c] = send_packet(c, writer.to_bytes(0));
        end
        ready_force = 1;
        ready_forced_value = 1;
        for (int c = 0; c < 4; c++)
          wait_started(c, "reset between clk edges");
        for (int c = 0; c < 4; c++)
          if (copies[c].done)
            fail($sformatf("bench: context %0d ended its match before the reset", c));

        // offer and fall at one time
        @(posedge clk);
        #(phase);
        offer_in_reset = 1;
        drive_in_valid = 1;
        drive_in_data = {rng.next(), rng.next()};
        drive_in_ctx = 4'(CONTEXTS - 1);
        drive_in_sop = 1;
        drive_in_eop = 1;
        drive_in_bytes = 4'd8;
        drive_in_stateless = 0;
        core_reset_assert();
        if (which == RESET_BOTH)
          apb_reset_assert();
        #(core_reset_minimum());

        offer_in_reset = 0;
        upstream_reset();
        core_reset_release();
        if (which == RESET_BOTH)
          apb_reset_release();
        ready_force = 0;
        wait_in_ready();
        wait_core_status_clear();
      end
      $display("reset between clk edges: %0d phases", phases);
    endtask

    // A read is between its setup and access edges and apb_irq is high when
    // presetn falls, at a phase between two pclk edges.
    task apb_phase_sweep(int phases);
      logic [31:0] rdata;
      bit error;
      bit completed;

      for (int k = 0; k < phases; k++) begin
        real phase = PCLK_PERIOD_NS * (real'(k) + 0.5) / real'(phases);

        apb_write(ADDR_IRQ_ENABLE, 32'hF);
        command(OP_FLUSH, CONTEXTS - 1);
        pclk_wait(2);
        if (apb_irq !== 1'b1)
          fail("apb_irq low with IRQ_STATUS.CMD_DONE set and enabled");

        @(negedge pclk);
        fork
          apb_transfer(0, ADDR_ID, 0, rdata, error, completed);
          begin
            @(posedge pclk);
            #(phase);
            apb_reset_assert();
            #(apb_reset_minimum());
            apb_reset_release();
          end
        join
        if (completed)
          fail($sformatf("APB read completed after presetn fell %0.3f ns past its setup edge", phase));
        apb_read_now(ADDR_ID, ID_VALUE, "ID just after an APB reset between pclk edges");
        apb_check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an APB reset between pclk edges");
      end
      $display("APB reset between pclk edges: %0d phases", phases);
    endtask

    task reset_sweeps(int which);
      real step = period_ns;
      int trials = 48;
      logic [31:0] rdata;

      // command handshake
      for (int i = 0; i < trials; i++)
        command_trial(which, i % CONTEXTS, step * real'(i));
      $display("command trials: CMD write completed in %0d of %0d, flush ran in %0d", trials_written, trials,
               trials_flushed);
      wait_credits("command trials");

      // snapshot handshake, with counts in the core
      if (which != RESET_CORE) begin
        sync_generators();
        queue_random_rounds(1, 0, 0, 0, 10, 60);
        wait_traffic("snapshot trials", 50000);
      end
      for (int i = 0; i < trials; i++)
        snapshot_trial(which, step * real'(i));
      if (which != RESET_APB)
        clear_tallies();
      check_counters("after the snapshot trials");
    endtask

    task test_reset_core();
      watchdog_ns = 500000.0;
      garbage_sideband = 1;
      quiet_mix();
      apb_check(ADDR_ID, ID_VALUE, "ID after power-on");
      reset_phase_sweep(RESET_CORE, 16);
      reset_in_traffic(RESET_CORE);
      quiet_mix();
      reset_sweeps(RESET_CORE);
    endtask

    task test_reset_apb();
      watchdog_ns = 500000.0;
      garbage_sideband = 1;
      quiet_mix();
      apb_check(ADDR_ID, ID_VALUE, "ID after power-on");
      apb_phase_sweep(10);
      reset_in_traffic(RESET_APB);
      quiet_mix();
      interrupt_across_reset();
      reset_sweeps(RESET_APB);
    endtask

    task test_reset_both();
      logic [31:0] rdata;
      watchdog_ns = 500000.0;
      garbage_sideband = 1;
      quiet_mix();
      apb_check(ADDR_ID, ID_VALUE, "ID after power-on");
      reset_phase_sweep(RESET_BOTH, 8);
      reset_in_traffic(RESET_BOTH);
      quiet_mix();

      // overlapping resets: APB reset inside a core reset, and the reverse
      core_reset_assert();
      #(core_reset_minimum() / 4.0);
      apb_reset_assert();
      #(apb_reset_minimum());
      apb_reset_release();
      apb_read_now(ADDR_ID, ID_VALUE, "ID after overlapping resets");
      #(core_reset_minimum());
      core_reset_release();
      wait_in_ready();
      wait_core_status_clear();
      apb_reset_assert();
      #(apb_reset_minimum() / 2.0);
      core_reset_pulse(core_reset_minimum());
      #(apb_reset_minimum());
      apb_reset_release();
      apb_read_now(ADDR_ID, ID_VALUE, "ID after overlapping resets");
      wait_in_ready();
      wait_core_status_clear();
      sync_generators();
      queue_random_rounds(1, 0, 0, 0, 20, 100);
      wait_traffic("after overlapping resets", 50000);
      check_counters("after overlapping resets");

      reset_sweeps(RESET_BOTH);
    endtask

    // ==========================================================================
    // protocol: command timing, evictions, busy histories, credit order
    // ==========================================================================

    // contexts whose histories the engines hold, least recently used first
    int resident[$];
    int store_next = 0;

    // An engine takes a context from the store by evicting the history used
    // least recently.
    function void note_use(int c);
      int index = -1;
      foreach (resident[i])
        if (resident[i] == c)
          index = i;
      if (index >= 0)
        resident.delete(index);
      else if (resident.size() >= 4)
        void'(resident.pop_front());
      resident.push_back(c);
    endfunction

    function int store_context();
      for (int i = 0; i < CONTEXTS; i++) begin
        int c = (store_next + i) % CONTEXTS;
        bit held = 0;
        foreach (resident[j])
          if (resident[j] == c)
            held = 1;
        if (!held) begin
          store_next = (c + 1) % CONTEXTS;
          return c;
        end
      end
      return 0;
    endfunction

    // One short packet per context, each after the last has left, so that
    // the engines hold exactly these histories in this order of use.
    task settle(int contexts[$]);
      foreach (contexts[i]) begin
        gen_sync(contexts[i]);
        void'(send_packet(contexts[i], random_stream(contexts[i], 24)));
        wait_traffic("settle", 20000);
        note_use(contexts[i]);
      end
    endtask

    // The first token copies from the oldest byte of the history, so the
    // packet fails at once if it is decoded from an empty history.
    function bytes_t reaching_stream(int c, int target);
      lzs_writer writer = new;
      int fill = gen_fill(c);
      int own = 0;
      int reach;
      int offset;
      int length;

      if (fill > 0) begin
        offset = fill < 2047 ? fill : 2047;
        writer.match(offset, 3, 1);
        own = 3;
      end
      while (writer.produced < target) begin
        reach = fill + own < 2047 ? fill + own : 2047;
        if (reach == 0 || rng.chance(40)) begin
          writer.literal(8'(rng.next()));
          own++;
        end else begin
          offset = rng.range(1, reach);
          length = rng.range(2, 12);
          writer.match(offset, length, offset > 127 || rng.chance(10));
          own += length;
        end
      end
      writer.end_marker(0);
      gen_advance(c, own);
      return writer.to_bytes(0);
    endfunction

    function bytes_t marker_only();
      lzs_writer writer = new;
      writer.end_marker(0);
      return writer.to_bytes(0);
    endfunction

    // --------------------------------------------------------------------------
    // Eviction, then the evicted context's SOP
    // --------------------------------------------------------------------------

    // A context from the store evicts the least recently used history, and
    // the evicted context's SOP follows 0 to 9 cycles later. Its packet
    // copies from the oldest bytes of the history that is being saved.
    task eviction_sweep();
      for (int k = 0; k < 10; k++) begin
        int evicted = resident[0];
        int fresh = store_context();
        int first_gate = new_gate();
        int second_gate = new_gate();

        gen_sync(fresh);
        gen_sync(evicted);
        void'(send_packet(fresh, reaching_stream(fresh, 30), 0, first_gate));
        void'(send_packet(evicted, reaching_stream(evicted, 60), 0, second_gate));
        gate_open[first_gate] = 1;
        clk_wait(k);
        gate_open[second_gate] = 1;
        wait_traffic("SOP of an evicted context", 20000);
        note_use(fresh);
        note_use(evicted);
      end
    endtask

    // --------------------------------------------------------------------------
    // Commands at every cycle around assignment and done
    // --------------------------------------------------------------------------

    localparam int SHAPE_BEATS  = 0;    // several beats, history in the store
    localparam int SHAPE_SINGLE = 1;    // one beat, history in the store
    localparam int SHAPE_ERROR  = 2;    // decode error in the first beat, history in an idle engine
    localparam int SHAPE_IDLE   = 3;    // history in an idle engine

    // The CMD write starts at a pclk edge and the packet's beats are released
    // step clk cycles later, so that across the steps the command meets the
    // packet before its assignment, in the assignment cycle, between
    // assignment and the SOP beat, in the exchange, while it decodes, in the
    // cycle of done and after it. An empty packet follows at once, and a
    // third packet then copies from the oldest byte of what the history holds.
    task command_sweep(int op, int shape, int steps);
      exp_packet firsts[$];
      int outcomes[3] = '{0, 0, 0};
      string names[4] = '{"several beats", "one beat", "decode error", "history in an idle engine"};

      for (int step = 0; step < steps; step++) begin
        int c = shape >= SHAPE_ERROR ? resident[resident.size() - 1] : store_context();
        int gate = new_gate();
        lzs_writer writer = new;
        exp_packet first;
        exp_packet behind;
        bytes_t data;
        logic [31:0] rdata;
        bit error;
        bit completed;

        gen_sync(c);
        case (shape)
          SHAPE_SINGLE: begin
            int fill = gen_fill(c);
            writer.match(fill < 2047 ? fill : 2047, 4, 1);
            literals_into(writer, 3);
            writer.end_marker(0);
            gen_advance(c, 7);
            data = writer.to_bytes(0);
          end
          SHAPE_ERROR: begin
            int fill = gen_fill(c);
            writer.match(fill < 2047 ? fill : 2047, 4, 1);
            literals_into(writer, 2);
            writer.match(0, 3, 1);
            literals_into(writer, 40);
            writer.end_marker(0);
            data = writer.to_bytes(0);
          end
          default: begin
            data = reaching_stream(c, shape == SHAPE_IDLE ? 24 : 40);
          end
        endcase
        first = send_packet(c, data, 0, gate);
        first.may_cut = 1;
        first.by_command = 1;
        first.reset_after = op == OP_RESET;
        first.reset_before_ok = op == OP_RESET;
        behind = send_packet(c, marker_only(), 0, gate);
        behind.may_cut = 1;
        behind.by_command = 1;
        firsts.push_back(first);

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
        wait_traffic("command sweep", 20000);
        note_use(c);

        gen_sync(c);
        void'(send_packet(c, reaching_stream(c, 30)));
        wait_traffic("history after a command", 20000);
      end

      // the steps must reach from a command before the packet to one after it
      foreach (firsts[i])
        outcomes[firsts[i].outcome]++;
      $display("command sweep, %s, %s: %0d whole, %0d with an error after a prefix, %0d decoded after the reset",
               op == OP_RESET ? "reset" : "flush", names[shape], outcomes[0], outcomes[1], outcomes[2]);
      if (outcomes[1] == 0 || outcomes[0] + outcomes[2] == 0)
        fail($sformatf("command sweep, %s: the steps do not reach across the packet", names[shape]));
      check_counters($sformatf("command sweep, %s", names[shape]));
    endtask

    // --------------------------------------------------------------------------
    // Histories in busy engines
    // --------------------------------------------------------------------------

    task busy_history_cases();
      lzs_writer writer;
      exp_packet packet;
      int c;

      // A stateless SOP waits while the engine that holds its context's
      // history decodes a long match, and is then rejected without moving
      // the history.
      c = resident[resident.size() - 1];
      gen_sync(c);
      writer = new;
      literals_into(writer, 4);
      writer.match(3, 1500, 0);
      writer.end_marker(0);
      gen_advance(c, writer.produced);
      void'(send_packet(c, writer.to_bytes(0)));
      void'(send_packet(c, random_stream(c, 30, 1), 1));
      tally_framing++;
      void'(send_packet(c, reaching_stream(c, 40)));
      wait_traffic("stateless SOP behind a busy engine", 20000);
      note_use(c);

      // A flush in the restore: the error beat leaves egress before the
      // engine is done, and the next SOPs of the context, one stateless and
      // one stateful, wait for the engine. The packet is longer than the
      // engine and the queue take, so it is still in progress.
      for (int i = 0; i < 2; i++) begin
        c = store_context();
        gen_sync(c);
        packet = send_packet(c, reaching_stream(c, 150));
        packet.may_cut = 1;
        packet.must_error = 1;
        packet.by_command = 1;
        if (i == 0) begin
          void'(send_packet(c, random_stream(c, 30, 1), 1));
          tally_framing++;
        end else begin
          void'(send_packet(c, random_stream(c, 30, 1)));
        end
        wait_taken(packet, "flush in a restore");
        command(OP_FLUSH, c);
        wait_traffic("flush in a restore", 20000);
        note_use(c);
        gen_sync(c);
        void'(send_packet(c, reaching_stream(c, 40)));
        wait_traffic("history after a flush in a restore", 20000);
      end

      // A flush while the egress is stopped and the engine's output FIFO is
      // full: the error beat waits for room. The literals keep the EOP beat
      // at the source.
      c = resident[resident.size() - 1];
      gen_sync(c);
      writer = new;
      literals_into(writer, 5);
      writer.match(1, 1200, 0);
      literals_into(writer, 100);
      writer.end_marker(0);
      gen_advance(c, writer.produced);
      ready_force = 1;
      ready_forced_value = 0;
      packet = send_packet(c, writer.to_bytes(0));
      packet.may_cut = 1;
      packet.must_error = 1;
      packet.by_command = 1;
      wait_taken(packet, "flush at a stopped egress");
      clk_wait(100);
      command(OP_FLUSH, c);
      clk_wait(50);
      ready_force = 0;
      wait_traffic("flush at a stopped egress", 20000);
      gen_sync(c);
      void'(send_packet(c, reaching_stream(c, 40)));
      wait_traffic("history after a flush at a stopped egress", 20000);
      note_use(c);
    endtask

    // --------------------------------------------------------------------------
    // Credit order
    // --------------------------------------------------------------------------

    // A credit of context d is due for certain at a credit sampled in cycle n
    // when more prompt beats of d were taken by cycle n - 3 than credits of d
    // came back before cycle n (one cycle in the ingress register, one in
    // the due count, one in the credit register).
    function bit credit_known_due(int d, longint n);
      int taken = 0;
      int back = 0;
      foreach (log_take_ctx[i])
        if (log_take_ctx[i] == d && log_take_prompt[i] && log_take_cycle[i] <= n - 3)
          taken++;
      foreach (log_credit_ctx[i])
        if (log_credit_ctx[i] == d && log_credit_cycle[i] < n)
          back++;
      return taken > back;
    endfunction

    // After a credit picked while a credit was due, the next credit must go
    // to the first context above it, cyclically, that has a credit due.
    function void check_credit_order(string what);
      int checked = 0;
      int backlog = 0;
      for (int j = 1; j < log_credit_ctx.size(); j++) begin
        int p = log_credit_ctx[j - 1];
        int q = log_credit_ctx[j];
        longint n = log_credit_cycle[j];
        int due_now = 0;
        bit picked = 0;
        for (int d = 0; d < CONTEXTS; d++) begin
          if (credit_known_due(d, log_credit_cycle[j - 1]))
            picked = 1;
          if (credit_known_due(d, n))
            due_now++;
        end
        if (!picked)
          continue;
        checked++;
        if (due_now >= 2)
          backlog++;
        for (int step = 1; step < CONTEXTS; step++) begin
          int d = (p + step) % CONTEXTS;
          if (d == q)
            break;
          if (credit_known_due(d, n))
            fail($sformatf("%s: credit of context %0d in cycle %0d after one of context %0d, while context %0d had a credit due",
                           what, q, n, p, d));
        end
      end
      $display("%s: %0d credits, %0d checked against the round-robin order, %0d with two or more contexts due", what,
               log_credit_ctx.size(), checked, backlog);
      if (backlog == 0)
        fail($sformatf("%s: no credit came back while two contexts had credits due", what));
    endfunction

    // Three engines wait for data of held packets (contexts in held), the
    // fourth decodes a packet of context freed. Stateless packets of the
    // other contexts fill their queues, waiting for an engine. When the
    // fourth engine ends, the stateless packets are rejected and their beats
    // dropped, while the held packets' next beats pass the queue. Credits then
    // fall due faster than one per cycle.
    task credit_order(int freed, int held[$]);
      int gates[$];
      int freed_gate;
      int rejected[$];
      bytes_t data;
      bit seen;
      int waited;

      for (int i = 0; i < held.size(); i++) begin
        int gate;
        int c = held[i];
        gen_sync(c);
        void'(send_stalled(c, stall_stream(c, 300), 2, gate));
        gates.push_back(gate);
        // the three beats that the source sends at once pass the empty queue
        for (int j = 2; j < 5 && j < up_queue[c].size(); j++)
          up_queue[c][j].prompt = 1;
      end
      gen_sync(freed);
      data = literal_stream(20);
      gen_advance(freed, 20);
      void'(send_stalled(freed, data, 2, freed_gate));
      foreach (held[i])
        wait_started(held[i], "credit order");
      wait_started(freed, "credit order");

      for (int c = 0; c < CONTEXTS; c++) begin
        bit busy = c == freed;
        foreach (held[i])
          if (held[i] == c)
            busy = 1;
        if (!busy) begin
          rejected.push_back(c);
          void'(send_packet(c, random_stream(c, 16, 1), 1));
          tally_framing++;
        end
      end
      waited = 0;
      seen = 0;
      while (!seen && waited < 500) begin
        seen = 1;
        foreach (rejected[i])
          if (up_queue[rejected[i]].size() != 0)
            seen = 0;
        clk_wait(1);
        waited++;
      end
      clk_wait(20);

      log_take_ctx.delete();
      log_take_cycle.delete();
      log_take_prompt.delete();
      log_credit_ctx.delete();
      log_credit_cycle.delete();
      credit_log_on = 1;
      gate_open[freed_gate] = 1;

      // the held packets go on once the first rejected beat is dropped
      waited = 0;
      seen = 0;
      while (!seen && waited < 500) begin
        foreach (log_credit_ctx[i])
          foreach (rejected[j])
            if (log_credit_ctx[i] == rejected[j])
              seen = 1;
        clk_wait(1);
        waited++;
      end
      if (!seen)
        fail("credit order: no credit of a rejected packet");
      foreach (gates[i])
        gate_open[gates[i]] = 1;
      wait_traffic("credit order", 20000);
      wait_credits("credit order");
      credit_log_on = 0;
      check_credit_order("credit order");
      foreach (held[i])
        note_use(held[i]);
      note_use(freed);
    endtask

    // --------------------------------------------------------------------------
    // Reset in test mode
    // --------------------------------------------------------------------------

    // With scan_mode set, the reset synchronizers are bypassed, so the
    // release reaches the units two clk edges after rst_n rises and in_ready
    // follows at the third.
    task test_mode_reset();
      int edges = 0;
      exp_packet packet;

      set_scan_mode(1);
      clk_wait(2);
      core_reset_assert();
      #(core_reset_minimum());
      @(negedge clk);
      core_reset_release();
      while (in_ready !== 1'b1 && edges < 10) begin
        clk_wait(1);
        edges++;
      end
      if (edges > 3)
        fail($sformatf("test mode: in_ready rose %0d clk edges after rst_n, expected at most 3", edges));
      apb_reset_assert();
      #(apb_reset_minimum());
      @(negedge pclk);
      apb_reset_release();
      apb_read_now(ADDR_ID, ID_VALUE, "ID just after an APB reset in test mode");
      packet = probe_cleared(6);
      wait_core_status_clear();
      wait_traffic("after a reset in test mode", 20000);
      set_scan_mode(0);
    endtask

    // --------------------------------------------------------------------------
    // Run
    // --------------------------------------------------------------------------

    task test_protocol();
      watchdog_ns = 300000.0;
      garbage_sideband = 1;
      quiet_mix();
      test_mode_reset();

      // history on every context, then the engines hold 0 to 3
      for (int c = 0; c < CONTEXTS; c++)
        void'(send_packet(c, random_stream(c, 200)));
      wait_traffic("protocol warm-up", 50000);
      settle('{0, 1, 2, 3});

      eviction_sweep();
      command_sweep(OP_RESET, SHAPE_BEATS, 20);
      command_sweep(OP_FLUSH, SHAPE_BEATS, 20);
      command_sweep(OP_RESET, SHAPE_SINGLE, 20);
      command_sweep(OP_FLUSH, SHAPE_SINGLE, 20);
      command_sweep(OP_FLUSH, SHAPE_ERROR, 20);
      command_sweep(OP_RESET, SHAPE_IDLE, 20);
      busy_history_cases();
      credit_order(0, '{5, 10, 15});
      credit_order(12, '{1, 3, 8});

      wait_credits("protocol");
      check_counters("protocol");
    endtask

    // ==========================================================================
    // decode_count: offset error ahead of an empty EOP beat
    // ==========================================================================

    // Ten literals, then the failing match in the second data beat, padded to
    // 16 bytes. The EOP beat that follows carries no bytes.
    task error_before_empty_eop(int c, int kind, int delay);
      lzs_writer writer = new;
      lzs_history empty = new;
      decode_result want;
      bytes_t data;
      beat_item beats[$];
      beat_item last = new;
      exp_packet packet;
      int gate = 0;

      literals_into(writer, 10);
      if (kind == KIND_OFFSET)
        writer.match(20, 4, 0);
      else
        writer.match(0, 3, 1);
      while (writer.size() < 128)
        writer.put_bits(0, 1);
      data = writer.to_bytes(0);
      empty.clear();
      want = decode_packet(empty, data);
      if (want.kind != kind || want.out.size() != 10)
        fail($sformatf("bench: decode_count stream of context %0d decodes to kind %0d with %0d bytes", c, want.kind,
                       want.out.size()));

      // framing_end stays clear, so the offset error is tallied as a decode
      // error as well as the framing error of the empty beat
      packet = new_packet(c, data);
      packet.force_error = 1;
      make_beats(packet, data, 0, beats);
      beats[1].eop = 0;
      last.data = {rng.next(), rng.next()};
      last.nbytes = 0;
      last.eop = 1;
      last.owner = packet;
      last.index = 2;
      if (delay > 0) begin
        gate = new_gate();
        last.gate = gate;
      end
      foreach (beats[i])
        up_queue[c].push_back(beats[i]);
      up_queue[c].push_back(last);
      expect_queue[c].push_back(packet);
      tally_framing++;

      if (delay > 0) begin
        while (beats[1].taken_cycle < 0 && cycle < 1000000)
          clk_wait(1);
        clk_wait(delay);
        gate_open[gate] = 1;
      end
      wait_packet(packet, "decode error ahead of an empty EOP beat");
    endtask

    // A literal and a failing long-offset match open a packet whose beats
    // carry no EOP. The error ends the packet, and its EOP beat, with a byte
    // count of 0 or above 8, follows 300 cycles later, behind filler beats.
    // The EOP beat is dropped and still counts as a framing error.
    task error_before_late_eop(int c, int kind, int fillers, int bytes);
      lzs_writer writer = new;
      decode_result want;
      bytes_t data;
      beat_item beats[$];
      beat_item last = new;
      exp_packet packet;
      int gate = new_gate();
      string what = "long offset of 0";

      if (kind == KIND_OFFSET)
        what = "offset error";
      what = $sformatf("%s ahead of an EOP beat of %0d bytes after %0d fillers", what, bytes, fillers);

      writer.literal(8'(rng.next()));
      writer.match(kind == KIND_OFFSET ? 500 : 0, 3, 1);
      writer.end_marker(0);
      while (writer.size() < 64 * (1 + fillers))
        writer.literal(8'(rng.next()));
      data = writer.to_bytes(0);
      while (data.size() > 8 * (1 + fillers))
        void'(data.pop_back());
      want = decode_packet(ref_hist[c], data);
      if (want.kind != kind || want.out.size() != 1)
        fail($sformatf("bench: context %0d stream decodes to kind %0d with %0d bytes", c, want.kind, want.out.size()));

      packet = new_packet(c, data);
      make_beats(packet, data, 0, beats);
      beats[beats.size() - 1].eop = 0;
      last.data = {rng.next(), rng.next()};
      last.nbytes = bytes;
      last.eop = 1;
      last.owner = packet;
      last.index = beats.size();
      last.gate = gate;
      foreach (beats[i])
        up_queue[c].push_back(beats[i]);
      up_queue[c].push_back(last);
      expect_queue[c].push_back(packet);
      tally_framing++;

      wait_packet(packet, what);
      while (beats[beats.size() - 1].taken_cycle < 0 && cycle < 1000000)
        clk_wait(1);
      pclk_wait(20);
      apb_write(ADDR_IRQ_STATUS, 32'hF);
      clk_wait(300);
      gate_open[gate] = 1;
      wait_traffic(what, 2000);
      pclk_wait(20);
      apb_check(ADDR_IRQ_STATUS, 32'h2, {"IRQ_STATUS, ", what});
      check_counters(what);
    endtask

    task test_decode_count();
      int counts[3] = '{0, 9, 15};
      watchdog_ns = 200000.0;
      quiet_mix();

      // EOP beat right behind the data, and 40 cycles later
      error_before_empty_eop(1, KIND_OFFSET, 0);
      error_before_empty_eop(2, KIND_OFFSET, 40);
      wait_traffic("decode count, offset error", 5000);
      check_counters("decode count, offset error");

      error_before_empty_eop(3, KIND_RESERVED, 0);
      error_before_empty_eop(4, KIND_RESERVED, 40);
      wait_traffic("decode count, reserved offset", 5000);
      check_counters("decode count, reserved offset");

      // EOP beat long after the error, in an idle engine with ten bytes of history
      void'(send_packet(5, literal_stream(10)));
      wait_traffic("decode count, history", 5000);
      for (int kind = KIND_OFFSET; kind <= KIND_RESERVED; kind++)
        for (int fillers = 0; fillers <= 40; fillers += 40)
          foreach (counts[i])
            error_before_late_eop(5, kind, fillers, counts[i]);
      wait_credits("decode count");
    endtask

    // ==========================================================================
    // long_match: one match of a million bytes, outside the sign-off runs
    // ==========================================================================

    // The length code holds 66,666 nibbles of 15, more than a 16-bit count.
    task test_long_match();
      lzs_writer writer = new;
      exp_packet packet;
      bytes_t data;
      longint start;

      watchdog_ns = 600000.0;
      quiet_mix();
      void'(send_packet(1, literal_stream(20)));
      wait_traffic("long match, history", 5000);

      writer.match(1, 1000000, 0);
      writer.end_marker(0);
      data = writer.to_bytes(0);
      if (data.size() != 33337)
        fail($sformatf("bench: the long match takes %0d bytes, expected 33337", data.size()));
      packet = send_packet(1, data);
      start = cycle;
      wait_packet(packet, "long match", 400000);
      $display("long match: ended after %0d cycles, error %0d", cycle - start, packet.got_error);
      wait_traffic("long match", 5000);
      wait_credits("long match");
      check_counters("long match");
    endtask
