// ============================================================================
// lzs_decomp_tb.sv : self-checking testbench of lzs_decomp
// ============================================================================

`timescale 1ns/1ps

module lzs_decomp_tb;
  import lzs_tb_pkg::*;

  localparam int CREDITS     = 3;
  localparam int BENCH_KEY   = 32'h5A3C_0F96;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONFIG       = 12'h004;
  localparam logic [11:0] ADDR_CMD          = 12'h010;
  localparam logic [11:0] ADDR_STATUS       = 12'h014;
  localparam logic [11:0] ADDR_SNAP         = 12'h018;
  localparam logic [11:0] ADDR_CNT_DECODE   = 12'h020;
  localparam logic [11:0] ADDR_CNT_FRAMING  = 12'h024;
  localparam logic [11:0] ADDR_CNT_OVERFLOW = 12'h028;
  localparam logic [11:0] ADDR_CNT_FLUSH    = 12'h02C;
  localparam logic [11:0] ADDR_CNT_PACKETS  = 12'h030;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h040;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h044;

  localparam logic [31:0] ID_VALUE     = 32'h4C5A_4401;
  localparam logic [31:0] CONFIG_VALUE = 32'h0000_1034;

  localparam real PCLK_PERIOD_NS = 5.0;

  localparam int OP_FLUSH = 1;
  localparam int OP_RESET = 2;

  // ==========================================================================
  // Ports
  // ==========================================================================

  bit          clk = 0;
  bit          pclk = 0;
  logic        rst_n = 1;
  logic        presetn = 1;

  logic        in_valid = 0;
  wire         in_ready;
  logic [63:0] in_data = 0;
  logic [3:0]  in_ctx = 0;
  logic        in_sop = 0;
  logic        in_eop = 0;
  logic [3:0]  in_bytes = 0;
  logic        in_stateless = 0;
  wire         in_credit_valid;
  wire  [3:0]  in_credit_ctx;

  wire         out_valid;
  logic        out_ready = 0;
  wire  [63:0] out_data;
  wire  [3:0]  out_ctx;
  wire         out_sop;
  wire         out_eop;
  wire  [3:0]  out_bytes;
  wire         out_error;

  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  int unsigned bench_key = 0;
  real         period_ns = 1.111;
  event        inputs_event;

  lzs_decomp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_ctx          (in_ctx),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_bytes        (in_bytes),
    .in_stateless    (in_stateless),
    .in_credit_valid (in_credit_valid),
    .in_credit_ctx   (in_credit_ctx),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_ctx         (out_ctx),
    .out_sop         (out_sop),
    .out_eop         (out_eop),
    .out_bytes       (out_bytes),
    .out_error       (out_error),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Packets and beats
  // ==========================================================================

  class exp_packet;
    int        id;
    int        ctx;
    bytes_t    data;
    bit        stateless;

    // outcome rules
    bit        reject;          // stateless in the base revision: empty error beat
    bit        may_cut;         // may end early with an error and a prefix
    bit        must_error;      // must end with out_error
    bit        by_command;      // a cut is counted in CNT_FLUSH
    bit        framing_end;     // an error here is not a decode error
    bit        force_error;     // the reference bytes, but always with out_error
    bit        reset_after;     // history is cleared after this packet
    bit        reset_before_ok; // the clear may come before this packet instead
    bit        file_known;      // result from the model's file
    bit        file_error;
    bytes_t    file_out;

    // results
    bit        done;
    bit        got_error;
    int        outcome;         // 0 whole, 1 cut, 2 decoded after a clear
    longint    first_taken;
    longint    last_taken;
    longint    eop_cycle;
    bit        track;
    longint    byte_cycle[$];

    function new(int number, int context_index);
      id = number;
      ctx = context_index;
      first_taken = -1;
      last_taken = -1;
      eop_cycle = -1;
    endfunction
  endclass

  class beat_item;
    bit [63:0] data;
    int        nbytes;
    bit        sop;
    bit        eop;
    bit        stateless;
    bit        uncredited;
    bit        prompt;          // leaves its queue in the cycle after it is taken
    int        gate;
    int        command;         // nonzero: an APB command item, not a beat
    exp_packet owner;
    int        index;
    longint    taken_cycle;

    function new();
      taken_cycle = -1;
    endfunction
  endclass

  // Requests are served one at a time by the APB server below, so that the
  // transfer code exists once.
  class apb_request;
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    bit          done;
  endclass

  class latency_probe;
    int beat;
    int out_index;
    int position;
    int bits;
    int offset;
    int length;
    bit wide;
    longint latency;
  endclass

  // ==========================================================================
  // Bench procedures
  // ==========================================================================

  // The procedures live in one class, so that Verilator compiles each once
  // instead of inlining it at every call. Their state lives here as well,
  // because Verilator folds a module variable that only class methods write.
  class bench_code;
    // run
    real         period_ns = 1.111;
    real         watchdog_ns = 200000.0;
    longint      cycle = 0;
    longint      pcycle = 0;
    int          errors = 0;
    string       test_name = "";
    int          seed = 1;
    int          trace_ctx = -1;
    bench_random rng;

    // reset tracking
    realtime     core_fall_time = 0;
    realtime     apb_fall_time = 0;
    int          core_low_edges = 0;
    int          core_high_edges = 0;
    bit          core_seen_reset = 0;
    longint      core_release_pcycle = 0;
    int          apb_low_edges = 0;
    int          apb_high_edges = 0;
    bit          apb_seen_reset = 0;

    // DUT inputs, copied to the ports by the module on inputs_event
    logic        drive_rst_n = 0;
    logic        drive_presetn = 0;
    logic        drive_in_valid = 0;
    logic [63:0] drive_in_data = 0;
    logic [3:0]  drive_in_ctx = 0;
    logic        drive_in_sop = 0;
    logic        drive_in_eop = 0;
    logic [3:0]  drive_in_bytes = 0;
    logic        drive_in_stateless = 0;
    logic        drive_out_ready = 0;
    logic        drive_apb_psel = 0;
    logic        drive_apb_penable = 0;
    logic        drive_apb_pwrite = 0;
    logic [11:0] drive_apb_paddr = 0;
    logic [31:0] drive_apb_pwdata = 0;
    logic        drive_scan_mode = 0;

    // source
    beat_item    up_queue[CONTEXTS][$];
    bit          gate_open[int];
    int          gate_count = 0;
    int          up_credit[CONTEXTS];
    int          owed[CONTEXTS];
    longint      ripe_cycle[$];
    int          ripe_ctx[$];
    beat_item    presented = null;
    int          presented_ctx = 0;
    int          rr_next = 0;
    bit          send_enable = 1;
    int          idle_percent = 0;
    int          response_min = 14;
    int          response_max = 14;
    int          response_forced = 0;
    bit          random_pick = 0;
    bit          garbage_sideband = 0;
    longint      up_release_cycle = 0;
    int          up_release_delay = 0;
    bit          offer_in_reset = 0;
    longint      beats_sent = 0;

    // sink
    int          ready_percent = 100;
    int          ready_burst = 0;
    bit          ready_force = 0;
    bit          ready_forced_value = 1;
    int          ready_run = 0;
    bit          ready_state = 1;

    // scoreboard
    exp_packet   expect_queue[CONTEXTS][$];
    lzs_history  ref_hist[CONTEXTS];
    int          packet_count = 0;
    bit          rx_active[CONTEXTS];
    bytes_t      rx_bytes[CONTEXTS];
    longint      rx_last_cycle[CONTEXTS];
    longint      last_egress_cycle = 0;
    bit          held = 0;
    logic [63:0] held_data;
    logic [3:0]  held_ctx;
    logic [3:0]  held_bytes;
    logic        held_sop;
    logic        held_eop;
    logic        held_error;

    // what the counters must show
    int          tally_packets = 0;
    int          tally_decode = 0;
    int          tally_flush = 0;
    int          tally_framing = 0;
    int          tally_overflow = 0;
    int          tally_unsure = 0;

    // APB
    apb_request  apb_requests[$];
    bit          apb_sample_ready = 0;
    logic [31:0] apb_sample_rdata = 0;
    bit          apb_sample_error = 0;

    // generator view of each history, and the token mix
    int          gen_pointer[CONTEXTS];
    bit          gen_full[CONTEXTS];
    int          mix_literal = 40;
    int          mix_short = 50;
    int          mix_far = 30;
    int          mix_long = 5;
    int          mix_marker = 3;
    int          mix_wide = 10;
    int          mix_alphabet = 256;
    int          wrap_matches = 0;

    // credit log of the credit order test
    bit          credit_log_on = 0;
    int          log_take_ctx[$];
    longint      log_take_cycle[$];
    bit          log_take_prompt[$];
    int          log_credit_ctx[$];
    longint      log_credit_cycle[$];

    // ========================================================================
    // Reporting
    // ========================================================================
    function bit core_live();
      return rst_n === 1'b1 && core_seen_reset;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30)
        $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    endfunction

    task finish_run();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // ========================================================================
    // Upstream
    // ========================================================================
    function int new_gate();
      gate_count++;
      gate_open[gate_count] = 0;
      return gate_count;
    endfunction

    function bit upstream_in_reset();
      return drive_rst_n !== 1'b1 || cycle < up_release_cycle;
    endfunction

    function void upstream_reset();
      foreach (up_credit[c]) begin
        up_credit[c] = CREDITS;
        owed[c] = 0;
      end
      ripe_cycle.delete();
      ripe_ctx.delete();
      presented = null;
      if (!offer_in_reset)
        drive_in_valid = 0;
      -> inputs_event;
    endfunction

    function bit head_ready(int c);
      beat_item item;
      if (up_queue[c].size() == 0)
        return 0;
      item = up_queue[c][0];
      if (item.command != 0)
        return 0;
      if (item.gate != 0 && !gate_open[item.gate])
        return 0;
      return item.uncredited || up_credit[c] > 0;
    endfunction

    // Runs at each falling clk edge and drives the beat for the next rising edge.
    function void drive_ingress();
      int start;
      int chosen;
      bit choose;

      // a beat offered through a reset stays at the port as it was
      if (offer_in_reset)
        return;

      // the source drops its beat in reset
      if (upstream_in_reset())
        presented = null;

      for (int i = ripe_cycle.size() - 1; i >= 0; i--) begin
        if (ripe_cycle[i] <= cycle) begin
          up_credit[ripe_ctx[i]]++;
          if (up_credit[ripe_ctx[i]] > CREDITS)
            fail($sformatf("upstream holds %0d credits for context %0d", up_credit[ripe_ctx[i]], ripe_ctx[i]));
          ripe_cycle.delete(i);
          ripe_ctx.delete(i);
        end
      end

      // The null test stands alone because Verilator drops it from a longer
      // expression.
      choose = 0;
      if (presented == null)
        choose = send_enable && !upstream_in_reset();
      if (choose && idle_percent > 0)
        choose = !rng.chance(idle_percent);
      if (choose) begin
        chosen = -1;
        start = random_pick ? rng.range(0, CONTEXTS - 1) : rr_next;
        for (int i = 0; i < CONTEXTS; i++) begin
          int c = (start + i) % CONTEXTS;
          if (head_ready(c)) begin
            chosen = c;
            break;
          end
        end
        if (chosen >= 0) begin
          presented = up_queue[chosen][0];
          presented_ctx = chosen;
          rr_next = (chosen + 1) % CONTEXTS;
          if (!presented.uncredited)
            up_credit[chosen]--;
          if (chosen == trace_ctx)
            $display("trace %0d: beat presented, credits %0d", cycle, up_credit[chosen]);
        end
      end

      if (presented != null) begin
        drive_in_valid = 1;
        drive_in_data = presented.data;
        drive_in_ctx = 4'(presented_ctx);
        drive_in_sop = presented.sop;
        drive_in_eop = presented.eop;
        // in_bytes counts only with in_eop and in_stateless only with in_sop
        drive_in_bytes = garbage_sideband && !presented.eop ? 4'(rng.next()) : 4'(presented.nbytes);
        drive_in_stateless = garbage_sideband && !presented.sop ? rng.next() % 2 == 0 : presented.stateless;
      end else begin
        drive_in_valid = 0;
        drive_in_data = {rng.next(), rng.next()};
        drive_in_ctx = 4'(rng.next());
        drive_in_sop = rng.next() % 2 == 0;
        drive_in_eop = rng.next() % 2 == 0;
        drive_in_bytes = 4'(rng.next());
        drive_in_stateless = 0;
      end
      -> inputs_event;
    endfunction

    // ========================================================================
    // Downstream
    // ========================================================================
    function void drive_egress();
      if (ready_force) begin
        drive_out_ready = ready_forced_value;
      end else if (ready_burst > 0) begin
        if (ready_run <= 0) begin
          ready_state = rng.chance(ready_percent);
          ready_run = rng.range(1, ready_burst);
        end
        ready_run--;
        drive_out_ready = ready_state;
      end else begin
        drive_out_ready = ready_percent >= 100 ? 1'b1 : rng.chance(ready_percent);
      end
      -> inputs_event;
    endfunction

    // ========================================================================
    // Scoreboard
    // ========================================================================
    function void clear_tallies();
      tally_packets = 0;
      tally_decode = 0;
      tally_flush = 0;
      tally_framing = 0;
      tally_overflow = 0;
      tally_unsure = 0;
    endfunction

    function bit is_prefix(const ref bytes_t part, const ref bytes_t whole);
      if (part.size() > whole.size())
        return 0;
      foreach (part[i])
        if (part[i] != whole[i])
          return 0;
      return 1;
    endfunction

    function string describe(exp_packet packet, const ref bytes_t got, bit error, decode_result want);
      int first_difference = -1;
      for (int i = 0; i < got.size() && i < want.out.size(); i++)
        if (got[i] != want.out[i]) begin
          first_difference = i;
          break;
        end
      return $sformatf("context %0d packet %0d: got %0d bytes error %0d, reference %0d bytes error %0d (kind %0d), first differing byte %0d",
                       packet.ctx, packet.id, got.size(), error, want.out.size(), want.error, want.kind, first_difference);
    endfunction

    function void commit(int c, const ref bytes_t got);
      foreach (got[i])
        ref_hist[c].put(got[i]);
    endfunction

    function void judge(exp_packet packet, bytes_t got, bit error);
      int c = packet.ctx;
      decode_result want;
      decode_result cleared;
      lzs_history empty;
      bit whole;
      bit after_clear = 0;

      packet.done = 1;
      packet.got_error = error;
      packet.eop_cycle = cycle;
      tally_packets++;

      if (packet.reject) begin
        if (!error || got.size() != 0)
          fail($sformatf("context %0d packet %0d: rejected packet gave %0d bytes, error %0d", c, packet.id, got.size(), error));
      end else begin
        want = decode_packet(ref_hist[c], packet.data);
        if (packet.file_known && (want.error != packet.file_error || !same_bytes(want.out, packet.file_out)))
          fail($sformatf("context %0d packet %0d: reference decoder and model file disagree", c, packet.id));
        whole = error == (want.error || packet.force_error) && same_bytes(got, want.out);
        if (packet.reset_before_ok) begin
          empty = new;
          empty.clear();
          cleared = decode_packet(empty, packet.data);
          after_clear = error == cleared.error && same_bytes(got, cleared.out);
        end

        if (whole && !(packet.must_error && !error)) begin
          packet.outcome = 0;
          commit(c, got);
          if (want.error && !packet.framing_end) begin
            if (packet.may_cut && packet.by_command)
              tally_unsure++;
            else
              tally_decode++;
          end
          if (packet.reset_after)
            ref_hist[c].clear();
        end else if (packet.may_cut && error && is_prefix(got, want.out)) begin
          packet.outcome = 1;
          commit(c, got);
          // a packet decoded after the clear can end the same way, as a decode error
          if (packet.by_command) begin
            if (want.error || (after_clear && cleared.error))
              tally_unsure++;
            else
              tally_flush++;
          end
          if (packet.reset_after)
            ref_hist[c].clear();
        end else if (after_clear) begin
          packet.outcome = 2;
          ref_hist[c].clear();
          commit(c, got);
          if (cleared.error)
            tally_decode++;
        end else begin
          fail(describe(packet, got, error, want));
          commit(c, got);
        end
      end
    endfunction

    function void egress_beat();
      int c = out_ctx;
      int count = out_bytes;
      exp_packet head;

      last_egress_cycle = cycle;
      rx_last_cycle[c] = cycle;
      if (c == trace_ctx)
        $display("trace %0d: egress beat, %0d bytes, sop %0d eop %0d error %0d", cycle, count, out_sop, out_eop, out_error);
      if (count > 8) begin
        fail($sformatf("egress beat of context %0d carries %0d bytes", c, count));
        count = 8;
      end
      if (count == 0 && !out_eop)
        fail($sformatf("egress beat of context %0d has 0 bytes without out_eop", c));
      if (out_error && !out_eop)
        fail($sformatf("egress beat of context %0d has out_error without out_eop", c));
      for (int i = count; i < 8; i++)
        if (out_data[8 * i +: 8] != 0) begin
          fail($sformatf("egress beat of context %0d: byte %0d above out_bytes is %02h", c, i, out_data[8 * i +: 8]));
          break;
        end

      if (out_sop) begin
        if (rx_active[c])
          fail($sformatf("egress out_sop of context %0d inside a packet", c));
        rx_active[c] = 1;
        rx_bytes[c].delete();
      end else if (!rx_active[c]) begin
        fail($sformatf("egress beat of context %0d without out_sop", c));
        rx_active[c] = 1;
        rx_bytes[c].delete();
      end

      head = expect_queue[c].size() > 0 ? expect_queue[c][0] : null;
      for (int i = 0; i < count; i++) begin
        rx_bytes[c].push_back(out_data[8 * i +: 8]);
        if (head != null && head.track)
          head.byte_cycle.push_back(cycle);
      end

      if (out_eop) begin
        rx_active[c] = 0;
        if (head == null) begin
          fail($sformatf("egress packet of context %0d with no packet expected (%0d bytes, error %0d)", c, rx_bytes[c].size(), out_error));
        end else begin
          void'(expect_queue[c].pop_front());
          judge(head, rx_bytes[c], out_error);
        end
        rx_bytes[c].delete();
      end
    endfunction

    // ========================================================================
    // Samplers
    // ========================================================================
    function void sample_clk();
      cycle++;

      // reset tracking; an edge at the very time of the fall does not count
      if (rst_n !== 1'b1 && $realtime > core_fall_time) begin
        core_low_edges++;
        core_high_edges = 0;
        if (core_low_edges >= 4)
          core_seen_reset = 1;
      end else if (rst_n === 1'b1) begin
        core_high_edges++;
        core_low_edges = 0;
      end

      // ports in reset, at every edge after the fall
      if (rst_n !== 1'b1 && core_low_edges >= 1 && (core_fall_time > 0.0 || core_low_edges >= 2))
        check_core_ports("at a clk edge", 1);
      if (!core_live()) begin
        held = 0;
      end else begin
        if (core_high_edges >= 6 && in_ready !== 1'b1)
          fail("in_ready low outside reset");

        // ingress
        if (in_valid && in_ready === 1'b1) begin
          if (presented == null) begin
            fail("bench: beat taken with nothing presented");
          end else begin
            presented.taken_cycle = cycle;
            if (presented.owner != null) begin
              if (presented.owner.first_taken < 0)
                presented.owner.first_taken = cycle;
              presented.owner.last_taken = cycle;
            end
            if (!presented.uncredited)
              owed[presented_ctx]++;
            if (credit_log_on && !presented.uncredited) begin
              log_take_ctx.push_back(presented_ctx);
              log_take_cycle.push_back(cycle);
              log_take_prompt.push_back(presented.prompt);
            end
            if (presented_ctx == trace_ctx)
              $display("trace %0d: beat taken, sop %0d eop %0d, credits %0d owed %0d", cycle, presented.sop, presented.eop,
                       up_credit[presented_ctx], owed[presented_ctx]);
            void'(up_queue[presented_ctx].pop_front());
            presented = null;
            beats_sent++;
          end
        end

        // credits
        if (in_credit_valid === 1'b1) begin
          int c = in_credit_ctx;
          if (upstream_in_reset()) begin
            fail($sformatf("credit for context %0d while the upstream is still in reset", c));
          end else if (owed[c] <= 0) begin
            fail($sformatf("credit for context %0d with no credited beat outstanding", c));
          end else begin
            owed[c]--;
            if (credit_log_on) begin
              log_credit_ctx.push_back(c);
              log_credit_cycle.push_back(cycle);
            end
            if (c == trace_ctx)
              $display("trace %0d: credit, credits %0d owed %0d", cycle, up_credit[c], owed[c]);
            if (response_forced > 0)
              ripe_cycle.push_back(cycle + longint'(response_forced) - 1);
            else
              ripe_cycle.push_back(cycle + longint'(rng.range(response_min, response_max)) - 1);
            ripe_ctx.push_back(c);
          end
        end

        // egress hold
        if (held) begin
          if (out_valid !== 1'b1 || out_data !== held_data || out_ctx !== held_ctx || out_bytes !== held_bytes ||
              out_sop !== held_sop || out_eop !== held_eop || out_error !== held_error)
            fail("egress beat changed while out_ready was low");
        end
        held = out_valid === 1'b1 && out_ready !== 1'b1;
        held_data = out_data;
        held_ctx = out_ctx;
        held_bytes = out_bytes;
        held_sop = out_sop;
        held_eop = out_eop;
        held_error = out_error;

        // egress
        if (out_valid === 1'b1 && out_ready === 1'b1)
          egress_beat();
      end
    endfunction

    function void sample_pclk();
      pcycle++;
      if (presetn !== 1'b1 && $realtime > apb_fall_time) begin
        apb_low_edges++;
        apb_high_edges = 0;
        if (apb_low_edges >= 4)
          apb_seen_reset = 1;
      end else if (presetn === 1'b1) begin
        apb_high_edges++;
        apb_low_edges = 0;
      end
      apb_sample_ready = apb_pready === 1'b1;
      apb_sample_rdata = apb_prdata;
      apb_sample_error = apb_pslverr === 1'b1;
      if (presetn !== 1'b1 && apb_low_edges >= 1 && (apb_fall_time > 0.0 || apb_low_edges >= 2))
        check_apb_ports("at a pclk edge", 1);
    endfunction

    // ========================================================================
    // Ports in reset
    // ========================================================================
    // The power-on reset falls at time 0 from an unknown start state, so it is
    // judged from its second edge. Every later reset is judged from its fall.
    function void check_core_ports(string moment, bit at_edge);
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready not low %s while rst_n is low", moment));
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid not low %s while rst_n is low", moment));
      if (in_credit_valid !== 1'b0)
        fail($sformatf("in_credit_valid not low %s while rst_n is low", moment));
      if (at_edge && in_valid === 1'b1 && in_ready !== 1'b0)
        fail("ingress beat taken while rst_n is low");
      if (at_edge && out_valid !== 1'b0 && out_ready === 1'b1)
        fail("egress beat sent while rst_n is low");
    endfunction

    function void check_apb_ports(string moment, bit at_edge);
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready not low %s while presetn is low", moment));
      if (apb_irq !== 1'b0)
        fail($sformatf("apb_irq not low %s while presetn is low", moment));
      if (at_edge && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b0)
        fail("APB access completed while presetn is low");
    endfunction

    function void check_core_fall();
      if (core_fall_time > 0.0 && rst_n !== 1'b1)
        check_core_ports("just after the fall", 0);
    endfunction

    function void check_apb_fall();
      if (apb_fall_time > 0.0 && presetn !== 1'b1)
        check_apb_ports("just after the fall", 0);
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================
    // One transfer, started at once (the caller sits just after a pclk edge or
    // right after a reset release). completed is 0 when presetn cut it.
    task apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output bit completed);
      int waits = 0;
      completed = 0;
      rdata = 0;
      error = 0;
      drive_apb_psel = 1;
      drive_apb_penable = 0;
      drive_apb_pwrite = write;
      drive_apb_paddr = address;
      drive_apb_pwdata = wdata;
      -> inputs_event;
      @(posedge pclk);
      @(negedge pclk);
      drive_apb_penable = 1;
      -> inputs_event;
      forever begin
        @(posedge pclk);
        @(negedge pclk);
        // the edge completes the access even if presetn fell after it
        if (apb_sample_ready) begin
          completed = 1;
          rdata = apb_sample_rdata;
          error = apb_sample_error;
          break;
        end
        if (drive_presetn !== 1'b1)
          break;
        // wait states only while the APB side leaves reset
        waits++;
        if (apb_high_edges > 6)
          fail($sformatf("APB access to %03h took a wait state", address));
        if (waits > 8)
          break;
      end
      drive_apb_psel = 0;
      drive_apb_penable = 0;
      drive_apb_pwrite = 0;
      -> inputs_event;
    endtask

    task apb_do(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error, output bit completed);
      apb_request request = new;
      request.write = write;
      request.address = address;
      request.wdata = wdata;
      apb_requests.push_back(request);
      while (!request.done)
        @(negedge pclk);
      rdata = request.rdata;
      error = request.error;
      completed = request.completed;
    endtask

    function void judge_write(bit completed, bit error, logic [11:0] address, bit expect_error);
      if (!completed)
        fail($sformatf("APB write of %03h did not complete", address));
      else if (error != expect_error)
        fail($sformatf("APB write of %03h: pslverr %0d, expected %0d", address, error, expect_error));
    endfunction

    function void judge_read(bit completed, bit error, logic [11:0] address, logic [31:0] rdata,
                                       bit expect_error);
      if (!completed)
        fail($sformatf("APB read of %03h did not complete", address));
      else if (error != expect_error)
        fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
      if (completed && error && rdata != 0)
        fail($sformatf("APB read of %03h with pslverr returned %08h", address, rdata));
    endfunction

    task apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error = 0);
      logic [31:0] rdata;
      bit error;
      bit completed;
      apb_do(1, address, wdata, rdata, error, completed);
      judge_write(completed, error, address, expect_error);
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error = 0);
      bit error;
      bit completed;
      apb_do(0, address, 0, rdata, error, completed);
      judge_read(completed, error, address, rdata, expect_error);
    endtask

    // a read driven at once, for the first cycle after a reset
    task apb_read_now(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] rdata;
      bit error;
      bit completed;
      apb_transfer(0, address, 0, rdata, error, completed);
      judge_read(completed, error, address, rdata, 0);
      if (completed && rdata !== expected)
        fail($sformatf("%s: read %08h, expected %08h", what, rdata, expected));
    endtask

    task apb_check(input logic [11:0] address, input logic [31:0] expected, input string what);
      logic [31:0] rdata;
      apb_read(address, rdata);
      if (rdata !== expected)
        fail($sformatf("%s: read %08h, expected %08h", what, rdata, expected));
    endtask

    task pclk_wait(int count);
      repeat (count) @(negedge pclk);
    endtask

    task clk_wait(int count);
      repeat (count) @(negedge clk);
    endtask

    // status polling
    task wait_status_clear(input logic [31:0] mask, input string what, input int limit = 200);
      logic [31:0] rdata;
      int polls = 0;
      forever begin
        apb_read(ADDR_STATUS, rdata);
        if ((rdata & mask) == 0)
          break;
        polls++;
        if (polls > limit) begin
          fail($sformatf("%s stays busy (STATUS %08h)", what, rdata));
          break;
        end
      end
    endtask

    task command(input int op, input int c);
      apb_write(ADDR_CMD, 32'(op << 8 | c));
      wait_status_clear(32'h1, "CMD_BUSY");
    endtask

    task snapshot(output logic [31:0] values[5]);
      apb_write(ADDR_SNAP, 32'h1);
      wait_status_clear(32'h2, "SNAP_BUSY");
      for (int i = 0; i < 5; i++)
        apb_read(ADDR_CNT_DECODE + 12'(4 * i), values[i]);
    endtask

    task check_counters(input string what);
      logic [31:0] values[5];
      string names[5] = '{"CNT_DECODE", "CNT_FRAMING", "CNT_OVERFLOW", "CNT_FLUSH", "CNT_PACKETS"};
      int expected[5];
      bit missed = 0;
      expected[0] = tally_decode;
      expected[1] = tally_framing;
      expected[2] = tally_overflow;
      expected[3] = tally_flush;
      expected[4] = tally_packets;
      snapshot(values);
      for (int i = 0; i < 5; i++) begin
        if ((i == 0 || i == 3) && tally_unsure > 0) begin
          if (i == 0 && values[0] + values[3] != 32'(tally_decode + tally_flush + tally_unsure)) begin
            fail($sformatf("%s: CNT_DECODE %0d and CNT_FLUSH %0d do not add up to %0d", what, values[0], values[3],
                           tally_decode + tally_flush + tally_unsure));
            missed = 1;
          end
          continue;
        end
        if (values[i] != 32'(expected[i])) begin
          fail($sformatf("%s: %s reads %0d, expected %0d", what, names[i], values[i], expected[i]));
          missed = 1;
        end
      end
      $display("%s: counters decode %0d framing %0d overflow %0d flush %0d packets %0d", what,
               values[0], values[1], values[2], values[3], values[4]);

      // After a miss the tallies take the counters' values, so that a later
      // check reports only its own misses.
      if (missed) begin
        tally_decode = values[0];
        tally_framing = values[1];
        tally_overflow = values[2];
        tally_flush = values[3];
        tally_packets = values[4];
        tally_unsure = 0;
      end
    endtask

    // ========================================================================
    // Traffic
    // ========================================================================
    function void gen_sync(int c);
      gen_pointer[c] = ref_hist[c].pointer;
      gen_full[c] = ref_hist[c].full;
    endfunction

    function void gen_clear(int c);
      gen_pointer[c] = 0;
      gen_full[c] = 0;
    endfunction

    function void gen_advance(int c, int count);
      if (gen_pointer[c] + count >= WINDOW)
        gen_full[c] = 1;
      gen_pointer[c] = (gen_pointer[c] + count) % WINDOW;
    endfunction

    function int gen_fill(int c);
      return gen_full[c] ? WINDOW : gen_pointer[c];
    endfunction

    // A valid stream of about target output bytes for context c. Offsets stay
    // within the generator's fill level; with own_only set they reach only into
    // this packet's own output.
    function bytes_t random_stream(int c, int target, bit own_only = 0);
      lzs_writer writer = new;
      int fill;
      int own = 0;
      int offset;
      int length;
      bit wide;

      while (writer.produced < target) begin
        fill = own_only ? own : gen_fill(c) + own;
        if (fill > WINDOW)
          fill = WINDOW;
        if (fill == 0 || rng.chance(mix_literal)) begin
          writer.literal(8'(rng.range(0, mix_alphabet - 1)));
          own++;
        end else begin
          if (rng.chance(mix_short)) begin
            offset = rng.range(1, fill < 16 ? fill : 16);
          end else if (!own_only && gen_full[c] && rng.chance(mix_far) && (gen_pointer[c] + own) % WINDOW < 2040) begin
            offset = rng.range((gen_pointer[c] + own) % WINDOW + 1, 2047);
          end else begin
            offset = rng.range(1, fill < 2047 ? fill : 2047);
          end
          if (rng.chance(mix_long))
            length = rng.range(23, 300);
          else if (rng.chance(15))
            length = rng.range(8, 22);
          else
            length = rng.range(2, 7);
          wide = offset > 127 || rng.chance(mix_wide);
          if (!own_only && gen_full[c] && offset > (gen_pointer[c] + own) % WINDOW)
            wrap_matches++;
          writer.match(offset, length, wide);
          own += length;
        end
        if (rng.chance(mix_marker))
          writer.end_marker(rng.range(0, 127));
      end
      writer.end_marker(rng.range(0, 127));
      if (!own_only)
        gen_advance(c, own);
      return writer.to_bytes(0);
    endfunction

    // A stream of many short tokens, for packets held at the source: literals
    // and short matches, so that every beat completes tokens.
    function bytes_t stall_stream(int c, int target);
      int saved_literal = mix_literal;
      int saved_long = mix_long;
      int saved_marker = mix_marker;
      bytes_t data;
      mix_literal = 60;
      mix_long = 0;
      mix_marker = 0;
      data = random_stream(c, target);
      mix_literal = saved_literal;
      mix_long = saved_long;
      mix_marker = saved_marker;
      return data;
    endfunction

    // beats of a stream; the unused bytes of the last beat carry garbage
    function void make_beats(exp_packet owner, const ref bytes_t data, input bit stateless,
                                       ref beat_item beats[$]);
      int total = (data.size() + 7) / 8;
      if (total == 0)
        total = 1;
      for (int i = 0; i < total; i++) begin
        beat_item item = new;
        item.data = {rng.next(), rng.next()};
        item.nbytes = 0;
        for (int j = 0; j < 8; j++)
          if (8 * i + j < data.size()) begin
            item.data[8 * j +: 8] = data[8 * i + j];
            item.nbytes++;
          end
        item.sop = i == 0;
        item.eop = i == total - 1;
        item.stateless = item.sop && stateless;
        item.owner = owner;
        item.index = i;
        beats.push_back(item);
      end
    endfunction

    function exp_packet new_packet(int c, const ref bytes_t data);
      exp_packet packet = new(packet_count, c);
      packet_count++;
      packet.data = data;
      return packet;
    endfunction

    // A whole packet, queued at the source and at the scoreboard.
    function exp_packet send_packet(int c, bytes_t data, bit stateless = 0, int gate = 0);
      exp_packet packet = new_packet(c, data);
      beat_item beats[$];
      packet.stateless = stateless;
      packet.reject = stateless;
      make_beats(packet, data, stateless, beats);
      foreach (beats[i]) begin
        beats[i].gate = gate;
        up_queue[c].push_back(beats[i]);
      end
      expect_queue[c].push_back(packet);
      return packet;
    endfunction

    // A packet held at the source after its first beats: later beats wait for
    // the returned gate.
    function exp_packet send_stalled(int c, bytes_t data, int sent_beats, output int gate);
      exp_packet packet = new_packet(c, data);
      beat_item beats[$];
      gate = new_gate();
      make_beats(packet, data, 0, beats);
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

    // The command waits for the last packet queued before it.
    function void queue_command(int c, int op);
      beat_item item = new;
      item.command = op;
      if (expect_queue[c].size() != 0)
        item.owner = expect_queue[c][expect_queue[c].size() - 1];
      up_queue[c].push_back(item);
    endfunction

    function bit traffic_done();
      if (presented != null)
        return 0;
      foreach (up_queue[c])
        if (up_queue[c].size() != 0)
          return 0;
      foreach (expect_queue[c])
        if (expect_queue[c].size() != 0)
          return 0;
      return 1;
    endfunction

    function int pending_packets();
      int total = 0;
      foreach (expect_queue[c])
        total += expect_queue[c].size();
      return total;
    endfunction

    function bit command_ready(beat_item item);
      bit ready = 1;
      if (item.owner != null)
        ready = item.owner.done;
      return ready;
    endfunction

    task serve_commands();
      for (int c = 0; c < CONTEXTS; c++) begin
        if (up_queue[c].size() != 0 && up_queue[c][0].command != 0 && command_ready(up_queue[c][0]) &&
            !rx_active[c] && drive_rst_n === 1'b1) begin
          int op = up_queue[c][0].command;
          command(op, c);
          if (op == OP_RESET && up_queue[c].size() != 0 && up_queue[c][0].command == op) begin
            ref_hist[c].clear();
            gen_clear(c);
          end
          if (up_queue[c].size() != 0 && up_queue[c][0].command == op)
            void'(up_queue[c].pop_front());
        end
      end
    endtask

    task wait_traffic(input string what, input longint limit);
      longint start = cycle;
      longint last_progress = cycle;
      longint last_sent = beats_sent;
      int last_pending = pending_packets();
      while (!traffic_done()) begin
        clk_wait(1);
        if (beats_sent != last_sent || pending_packets() != last_pending || last_egress_cycle > last_progress) begin
          last_sent = beats_sent;
          last_pending = pending_packets();
          last_progress = cycle;
        end
        if (cycle - last_progress > 3000 || cycle - start > limit) begin
          fail($sformatf("%s: traffic stopped with %0d packets pending", what, pending_packets()));
          report_pending();
          break;
        end
      end
    endtask

    function void report_pending();
      foreach (expect_queue[c])
        if (expect_queue[c].size() != 0 || up_queue[c].size() != 0)
          $display("  context %0d: %0d packets pending, %0d source items, owed %0d, credits %0d, egress open %0d",
                   c, expect_queue[c].size(), up_queue[c].size(), owed[c], up_credit[c], rx_active[c]);
    endfunction

    task wait_packet(exp_packet packet, input string what, input int limit = 5000);
      int waited = 0;
      while (!packet.done) begin
        clk_wait(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: context %0d packet %0d did not end", what, packet.ctx, packet.id));
          break;
        end
      end
    endtask

    task wait_taken(exp_packet packet, input string what, input int limit = 2000);
      int waited = 0;
      while (packet.first_taken < 0) begin
        clk_wait(1);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: context %0d packet %0d never entered", what, packet.ctx, packet.id));
          break;
        end
      end
    endtask

    // Waits until every credit is back at the source.
    task wait_credits(input string what);
      int waited = 0;
      bit home = 0;
      while (!home) begin
        home = 1;
        foreach (up_credit[c])
          if (up_credit[c] != CREDITS || owed[c] != 0)
            home = 0;
        if (home)
          break;
        clk_wait(1);
        waited++;
        if (waited > 400) begin
          foreach (up_credit[c])
            if (up_credit[c] != CREDITS || owed[c] != 0)
              fail($sformatf("%s: context %0d has %0d credits at the source and %0d owed", what, c, up_credit[c], owed[c]));
          break;
        end
      end
    endtask

    task wait_quiet(int c, int quiet);
      int waited = 0;
      while (cycle - rx_last_cycle[c] < quiet && waited < 20000) begin
        clk_wait(1);
        waited++;
      end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    function real core_reset_minimum();
      real by_clk = 16.0 * period_ns;
      real by_pclk = 4.0 * PCLK_PERIOD_NS;
      return by_clk > by_pclk ? by_clk : by_pclk;
    endfunction

    function real apb_reset_minimum();
      real by_clk = 4.0 * period_ns;
      real by_pclk = 4.0 * PCLK_PERIOD_NS;
      return by_clk > by_pclk ? by_clk : by_pclk;
    endfunction

    // Everything the core held is gone: the source restarts with full credit
    // and the reference histories are empty.
    function void core_reset_assert();
      if (trace_ctx >= 0)
        $display("trace %0d: core reset at %0.3f ns", cycle, $realtime);
      core_fall_time = $realtime;
      drive_rst_n = 0;
      upstream_reset();
      foreach (up_queue[c]) begin
        up_queue[c].delete();
        expect_queue[c].delete();
        rx_active[c] = 0;
        rx_bytes[c].delete();
        ref_hist[c].clear();
        gen_clear(c);
      end
      held = 0;
      clear_tallies();
    endfunction

    function void apb_reset_assert();
      apb_fall_time = $realtime;
      drive_presetn = 0;
      -> inputs_event;
    endfunction

    function void apb_reset_release();
      drive_presetn = 1;
      -> inputs_event;
    endfunction

    function void set_scan_mode(bit value);
      drive_scan_mode = value;
      -> inputs_event;
    endfunction

    function void core_reset_release();
      if (trace_ctx >= 0)
        $display("trace %0d: core reset release at %0.3f ns", cycle, $realtime);
      drive_rst_n = 1;
      -> inputs_event;
      core_release_pcycle = pcycle;
      up_release_cycle = cycle + 1 + longint'(up_release_delay);
    endfunction

    task core_reset_pulse(real length_ns);
      core_reset_assert();
      #(length_ns);
      core_reset_release();
    endtask

    task wait_in_ready();
      int waited = 0;
      while (in_ready !== 1'b1 && waited < 20) begin
        clk_wait(1);
        waited++;
      end
    endtask

    // ========================================================================
    // Run control
    // ========================================================================
    function void bench_init();
      rng = new(longint'(seed));
      foreach (ref_hist[c]) begin
        ref_hist[c] = new;
        ref_hist[c].clear();
        gen_clear(c);
        up_queue[c].delete();
        expect_queue[c].delete();
        rx_active[c] = 0;
        rx_last_cycle[c] = 0;
      end
      upstream_reset();
      clear_tallies();
      gate_open.delete();
      gate_count = 0;
      packet_count = 0;
      cycle = 0;
      pcycle = 0;
      errors = 0;
      held = 0;
      presented = null;
      send_enable = 1;
      idle_percent = 0;
      response_min = 14;
      response_max = 14;
      random_pick = 0;
      garbage_sideband = 0;
      up_release_cycle = 0;
      up_release_delay = 0;
      ready_percent = 100;
      ready_burst = 0;
      ready_force = 0;
      ready_run = 0;
      ready_state = 1;
      core_low_edges = 0;
      core_high_edges = 0;
      core_seen_reset = 0;
      apb_low_edges = 0;
      apb_high_edges = 0;
      apb_seen_reset = 0;
      beats_sent = 0;
      last_egress_cycle = 0;
    endfunction

    // Both resets from time 0, each at exactly its minimum length.
    task power_on();
      real core_length = core_reset_minimum();
      real apb_length = apb_reset_minimum();
      fork
        begin
          #(core_length);
          core_reset_release();
        end
        begin
          #(apb_length);
          apb_reset_release();
        end
      join
      wait_in_ready();
    endtask

    function void configure(real clk_period);
      period_ns = clk_period;
      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      if (!$value$plusargs("trace_ctx=%d", trace_ctx))
        trace_ctx = -1;
      if (!$value$plusargs("response=%d", response_forced))
        response_forced = 0;
      bench_init();
    endfunction

    task run();
      $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
      power_on();
      case (test_name)
        "workload":   test_workload();
        "latency":    test_latency();
        "hazards":    test_hazards();
        "random":     test_random();
        "framing":    test_framing();
        "apb":        test_apb();
        "reset_core": test_reset_core();
        "reset_apb":  test_reset_apb();
        "reset_both": test_reset_both();
        "protocol":   test_protocol();
        "decode_count": test_decode_count();
        "long_match": test_long_match();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

    // a test may raise the limit as it starts
    task watchdog();
      real forced = 0.0;
      void'($value$plusargs("watchdog_ns=%f", forced));
      while ($realtime < (forced > 0.0 ? forced : watchdog_ns))
        #(1000.0);
      fail($sformatf("watchdog: the run did not end within %0.0f ns", $realtime));
      finish_run();
    endtask

    task apb_server();
      apb_request request;
      forever begin
        if (apb_requests.size() != 0) begin
          request = apb_requests.pop_front();
          apb_transfer(request.write, request.address, request.wdata, request.rdata, request.error, request.completed);
          request.done = 1;
        end
        @(negedge pclk);
      end
    endtask

    // Serves command items at the head of a context's source queue once the
    // context is idle, so that a context reset sits between its packets.
    task command_server();
      forever begin
        serve_commands();
        @(negedge clk);
      end
    endtask

    `include "lzs_decomp_tests.svh"

  endclass

  bench_code code = new;

  // ==========================================================================
  // Processes
  // ==========================================================================

  // The samplers and drivers do nothing until the key is set, because a
  // gate-level start fills every uninitialised bench variable at random.
  always @(posedge clk) begin
    if (bench_key == BENCH_KEY)
      code.sample_clk();
  end

  always @(negedge clk) begin
    if (bench_key == BENCH_KEY) begin
      code.drive_ingress();
      code.drive_egress();
    end
  end

  always @(posedge pclk) begin
    if (bench_key == BENCH_KEY)
      code.sample_pclk();
  end

  // one picosecond after a reset falls
  always @(negedge rst_n) begin
    if (bench_key == BENCH_KEY) begin
      #(0.001);
      code.check_core_fall();
    end
  end

  always @(negedge presetn) begin
    if (bench_key == BENCH_KEY) begin
      #(0.001);
      code.check_apb_fall();
    end
  end

  initial begin
    @(negedge pclk);
    code.apb_server();
  end

  // The inputs are assigned here, at module level, and never in a class
  // method, because the gate-level simulation does not wake latch cells (the
  // clock gates) on writes made in class methods. A method sets its drive_
  // fields and fires inputs_event, so each input still changes at the time the
  // method runs.
  always @(inputs_event) begin
    rst_n = code.drive_rst_n;
    presetn = code.drive_presetn;
    in_valid = code.drive_in_valid;
    in_data = code.drive_in_data;
    in_ctx = code.drive_in_ctx;
    in_sop = code.drive_in_sop;
    in_eop = code.drive_in_eop;
    in_bytes = code.drive_in_bytes;
    in_stateless = code.drive_in_stateless;
    out_ready = code.drive_out_ready;
    apb_psel = code.drive_apb_psel;
    apb_penable = code.drive_apb_penable;
    apb_pwrite = code.drive_apb_pwrite;
    apb_paddr = code.drive_apb_paddr;
    apb_pwdata = code.drive_apb_pwdata;
    scan_mode = code.drive_scan_mode;
  end

  initial begin
    @(negedge clk);
    code.command_server();
  end

  // Both resets start high and fall at time 0, so that an asynchronous reset
  // sees its edge from any start state.
  initial begin
    rst_n = 0;
    presetn = 0;
    clk = 0;
    pclk = 0;
    in_valid = 0;
    in_data = 0;
    in_ctx = 0;
    in_sop = 0;
    in_eop = 0;
    in_bytes = 0;
    in_stateless = 0;
    out_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    code.configure(period_ns);
    bench_key = BENCH_KEY;

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(0.37);
        forever begin
          #(PCLK_PERIOD_NS / 2.0);
          pclk = ~pclk;
        end
      end
      code.watchdog();
    join_none

    code.run();
  end

endmodule
