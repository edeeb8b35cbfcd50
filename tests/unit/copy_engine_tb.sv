// ============================================================================
// copy_engine_tb.sv : copy engine against a byte-by-byte reference
// ============================================================================

`timescale 1ns/1ps

module copy_engine_tb;

  // ==========================================================================
  // Clock, reset, settings
  // ==========================================================================

  reg clk = 1'b0;
  always #0.5555 clk = ~clk;

  reg rst_n = 1'b0;

  integer seed_value;
  integer stall_percent;
  integer gap_percent;
  integer random_packets;
  integer errors;
  integer cycle;

  reg [31:0] random_state;

  function [31:0] next_random;
    input dummy;
    reg [31:0] x;
    begin
      x = random_state;
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state = x;
      next_random = x;
    end
  endfunction

  function integer pick;
    input integer limit;
    begin
      pick = next_random(0) % limit;
    end
  endfunction

  task fail(input [8*64-1:0] message);
    begin
      $display("BENCH FAIL cycle %0d: %0s", cycle, message);
      errors = errors + 1;
      if (errors > 20) begin
        $display("BENCH FAIL too many errors");
        $finish;
      end
    end
  endtask

  // ==========================================================================
  // Design and history banks
  // ==========================================================================

  reg          start = 1'b0;
  reg          flush = 1'b0;
  reg          hist_load = 1'b0;
  reg  [10:0]  hist_load_wptr = 11'd0;
  reg          hist_load_full = 1'b0;
  wire [10:0]  hist_wptr;
  wire         hist_full;

  reg          tok_valid = 1'b0;
  wire         tok_ready;
  reg  [1:0]   tok_kind = 2'd0;
  reg  [7:0]   tok_literal = 8'd0;
  reg  [10:0]  tok_offset = 11'd0;
  reg  [4:0]   tok_length = 5'd0;
  reg          tok_more = 1'b0;
  reg          tok_error = 1'b0;

  reg          cp_stall = 1'b0;
  wire         cp_valid;
  wire [63:0]  cp_data;
  wire [3:0]   cp_count;
  wire         cp_match;
  wire         cp_end;
  wire         cp_error;
  wire         cp_offset_error;

  wire         hr_en;
  wire [6:0]   hr_addr_even;
  wire [6:0]   hr_addr_odd;
  wire [63:0]  hr_data_even;
  wire [63:0]  hr_data_odd;
  wire         hw_en_even;
  wire [6:0]   hw_addr_even;
  wire [63:0]  hw_data_even;
  wire [7:0]   hw_mask_even;
  wire         hw_en_odd;
  wire [6:0]   hw_addr_odd;
  wire [63:0]  hw_data_odd;
  wire [7:0]   hw_mask_odd;

  copy_engine dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start),
    .flush           (flush),
    .hist_load       (hist_load),
    .hist_load_wptr  (hist_load_wptr),
    .hist_load_full  (hist_load_full),
    .hist_wptr       (hist_wptr),
    .hist_full       (hist_full),
    .tok_valid       (tok_valid),
    .tok_ready       (tok_ready),
    .tok_kind        (tok_kind),
    .tok_literal     (tok_literal),
    .tok_offset      (tok_offset),
    .tok_length      (tok_length),
    .tok_more        (tok_more),
    .tok_error       (tok_error),
    .cp_stall        (cp_stall),
    .cp_valid        (cp_valid),
    .cp_data         (cp_data),
    .cp_count        (cp_count),
    .cp_match        (cp_match),
    .cp_end          (cp_end),
    .cp_error        (cp_error),
    .cp_offset_error (cp_offset_error),
    .hr_en           (hr_en),
    .hr_addr_even    (hr_addr_even),
    .hr_addr_odd     (hr_addr_odd),
    .hr_data_even    (hr_data_even),
    .hr_data_odd     (hr_data_odd),
    .hw_en_even      (hw_en_even),
    .hw_addr_even    (hw_addr_even),
    .hw_data_even    (hw_data_even),
    .hw_mask_even    (hw_mask_even),
    .hw_en_odd       (hw_en_odd),
    .hw_addr_odd     (hw_addr_odd),
    .hw_data_odd     (hw_data_odd),
    .hw_mask_odd     (hw_mask_odd)
  );

  // preload port, as the swap sequencer writes whole pairs
  reg          preload = 1'b0;
  reg  [6:0]   preload_addr = 7'd0;
  reg  [63:0]  preload_even = 64'd0;
  reg  [63:0]  preload_odd = 64'd0;

  history_bank u_hist_even (
    .clk     (clk),
    .scan_en (1'b0),
    .rd_en   (hr_en),
    .rd_addr (hr_addr_even),
    .rd_data (hr_data_even),
    .wr_en   (preload ? 1'b1 : hw_en_even),
    .wr_addr (preload ? preload_addr : hw_addr_even),
    .wr_data (preload ? preload_even : hw_data_even),
    .wr_mask (preload ? 8'hff : hw_mask_even)
  );

  history_bank u_hist_odd (
    .clk     (clk),
    .scan_en (1'b0),
    .rd_en   (hr_en),
    .rd_addr (hr_addr_odd),
    .rd_data (hr_data_odd),
    .wr_en   (preload ? 1'b1 : hw_en_odd),
    .wr_addr (preload ? preload_addr : hw_addr_odd),
    .wr_data (preload ? preload_odd : hw_data_odd),
    .wr_mask (preload ? 8'hff : hw_mask_odd)
  );

  // ==========================================================================
  // Reference history and packet
  // ==========================================================================

  localparam MAX_TOKENS = 32768;
  localparam MAX_BYTES  = 262144;

  reg  [7:0]  committed [0:2047];
  reg  [10:0] committed_pointer;
  reg         committed_full;

  reg  [7:0]  scratch [0:2047];
  reg  [10:0] scratch_pointer;
  reg         scratch_full;

  reg  [1:0]  token_kind    [0:MAX_TOKENS-1];
  reg  [7:0]  token_literal [0:MAX_TOKENS-1];
  reg  [10:0] token_offset  [0:MAX_TOKENS-1];
  reg  [4:0]  token_length  [0:MAX_TOKENS-1];
  reg         token_more    [0:MAX_TOKENS-1];
  reg         token_error   [0:MAX_TOKENS-1];
  integer     token_total;

  reg  [7:0]  expected [0:MAX_BYTES-1];
  integer     byte_token [0:MAX_BYTES-1];
  integer     expected_total;
  integer     optional_from;
  reg         expected_failed;
  reg         expected_error;
  reg         expected_offset_error;

  integer     last_offset;
  reg         first_reads;
  integer     first_token_done;

  task begin_packet;
    integer k;
    begin
      for (k = 0; k < 2048; k = k + 1)
        scratch[k] = committed[k];
      scratch_pointer = committed_pointer;
      scratch_full = committed_full;
      token_total = 0;
      expected_total = 0;
      optional_from = -1;
      expected_failed = 1'b0;
      expected_error = 1'b0;
      expected_offset_error = 1'b0;
      first_reads = 1'b0;
      first_token_done = 0;
    end
  endtask

  function integer fill_level;
    input dummy;
    begin
      fill_level = scratch_full ? 2048 : scratch_pointer;
    end
  endfunction

  task push_token(input [1:0] kind, input [7:0] literal, input [10:0] offset, input [4:0] length, input more, input error);
    begin
      if (token_total >= MAX_TOKENS) begin
        $display("BENCH FAIL token table full");
        $finish;
      end
      token_kind[token_total] = kind;
      token_literal[token_total] = literal;
      token_offset[token_total] = offset;
      token_length[token_total] = length;
      token_more[token_total] = more;
      token_error[token_total] = error;
      token_total = token_total + 1;
    end
  endtask

  task emit_byte(input [7:0] value);
    begin
      if (!expected_failed) begin
        if (expected_total >= MAX_BYTES) begin
          $display("BENCH FAIL byte table full");
          $finish;
        end
        expected[expected_total] = value;
        byte_token[expected_total] = token_total - 1;
        expected_total = expected_total + 1;
        scratch[scratch_pointer] = value;
        scratch_pointer = scratch_pointer + 11'd1;
        if (scratch_pointer == 11'd0)
          scratch_full = 1'b1;
      end
    end
  endtask

  task add_literal(input [7:0] value);
    begin
      push_token(2'd0, value, 11'd0, 5'd0, 1'b0, 1'b0);
      emit_byte(value);
    end
  endtask

  task copy_bytes(input integer offset, input integer length);
    integer k;
    begin
      for (k = 0; k < length; k = k + 1)
        emit_byte(scratch[(scratch_pointer - offset) & 11'h7ff]);
    end
  endtask

  task check_failure;
    begin
      if (!expected_failed) begin
        expected_failed = 1'b1;
        expected_error = 1'b1;
        expected_offset_error = 1'b1;
      end
    end
  endtask

  // Match token, then length extensions as the parser sends them. Each byte
  // belongs to the token that brings the length up to it, and the offset
  // counts at the match token.
  task add_match(input integer offset, input integer length);
    integer left;
    integer part;
    reg     first;
    begin
      if (offset < 0 || offset > 2047) begin
        $display("BENCH FAIL offset %0d does not fit the token", offset);
        $finish;
      end
      first = (token_total == 0);
      last_offset = offset;
      push_token(2'd1, 8'd0, offset, (length <= 22) ? length : 5'd23, length > 22, 1'b0);
      if (offset == 0 || offset > fill_level(0)) begin
        check_failure;
      end else if (first && !expected_failed) begin
        first_reads = 1'b1;
        first_token_done = token_total - 1;
      end
      copy_bytes(offset, (length <= 22) ? length : 23);
      left = length - 23;
      while (left >= 0) begin
        part = (left >= 15) ? 15 : left;
        push_token(2'd2, 8'd0, 11'd0, part, left >= 15, 1'b0);
        copy_bytes(offset, part);
        left = left - 15;
      end
    end
  endtask

  // Extended match whose extensions stop with tok_more still set. Its bytes
  // so far may appear as a prefix when an end token follows.
  task add_open_match(input integer offset, input integer extensions, input optional);
    integer k;
    begin
      if (optional && optional_from < 0)
        optional_from = expected_total;
      push_token(2'd1, 8'd0, offset, 5'd23, 1'b1, 1'b0);
      if (offset == 0 || offset > fill_level(0))
        check_failure;
      copy_bytes(offset, 23);
      for (k = 0; k < extensions; k = k + 1) begin
        push_token(2'd2, 8'd0, 11'd0, 5'd15, 1'b1, 1'b0);
        copy_bytes(offset, 15);
      end
    end
  endtask

  task add_end(input error);
    begin
      push_token(2'd3, 8'd0, 11'd0, 5'd0, 1'b0, error);
      if (!expected_failed) begin
        expected_failed = 1'b1;
        expected_error = error;
      end
    end
  endtask

  // ==========================================================================
  // Token driver
  // ==========================================================================

  integer token_index;
  reg     driving;
  reg     first_token;

  // cp_stall in long bursts, each held stall_hold more cycles
  reg     stall_burst = 1'b0;
  reg     stall_level = 1'b0;
  integer stall_hold = 0;
  integer burst_first = 0;
  integer burst_minimum = 100;
  integer burst_spread = 1500;

  always @(posedge clk) begin
    if (tok_valid & tok_ready)
      token_index = token_index + 1;
    if (driving && token_index < token_total && ((tok_valid && !tok_ready) || pick(100) >= gap_percent)) begin
      tok_valid <= 1'b1;
      tok_kind <= token_kind[token_index];
      tok_literal <= token_literal[token_index];
      tok_offset <= token_offset[token_index];
      tok_length <= token_length[token_index];
      tok_more <= token_more[token_index];
      tok_error <= token_error[token_index];
    end else begin
      tok_valid <= 1'b0;
      tok_kind <= 2'd0;
      tok_literal <= 8'hxx;
      tok_offset <= 11'hxxx;
    end
    if (stall_burst) begin
      if (stall_hold > 0) begin
        stall_hold = stall_hold - 1;
      end else begin
        stall_level = !stall_level;
        if (stall_level && burst_first > 0) begin
          stall_hold = burst_first;
          burst_first = 0;
        end else begin
          stall_hold = stall_level ? burst_minimum + pick(burst_spread) : 100 + pick(1000);
        end
      end
      cp_stall <= stall_level;
    end else begin
      cp_stall <= (pick(100) < stall_percent);
    end
  end

  // Gated SRAM clocks in Verilator see a change made by an initial block at
  // the same edge, so every input of the design is driven from here.
  reg         start_pending = 1'b0;
  reg         flush_pending = 1'b0;
  reg         load_pending = 1'b0;
  reg  [10:0] load_pointer = 11'd0;
  reg         load_full = 1'b0;
  reg         preload_pending = 1'b0;
  integer     preload_pair = 128;

  always @(posedge clk) begin : control
    integer k;
    start <= start_pending;
    start_pending = 1'b0;
    flush <= flush_pending;
    flush_pending = 1'b0;
    hist_load <= load_pending;
    hist_load_wptr <= load_pointer;
    hist_load_full <= load_full;
    load_pending = 1'b0;
    if (preload_pending && preload_pair < 128) begin
      preload <= 1'b1;
      preload_addr <= preload_pair;
      for (k = 0; k < 8; k = k + 1) begin
        preload_even[8*k +: 8] <= committed[16*preload_pair + k];
        preload_odd[8*k +: 8] <= committed[16*preload_pair + 8 + k];
      end
      preload_pair = preload_pair + 1;
    end else begin
      preload <= 1'b0;
    end
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================

  integer delivered;
  integer ends_seen;
  reg     stall_1;
  reg     stall_2;
  reg     first_pending;
  reg     first_clean;
  integer tokens_seen;
  integer tokens_seen_1;
  integer tokens_seen_2;
  integer end_taken_cycle;
  integer match_taken_cycle;
  integer end_cycle;
  integer extension_wait;
  integer extension_wait_longest;
  integer data_cycle_first;
  integer data_cycle_last;
  integer data_beats;

  always @(posedge clk) begin : monitor
    integer k;
    reg [7:0] value;
    cycle = cycle + 1;

    // The first match of a packet issues its read in its match token's
    // cycle, with or without extensions, unless a stall has queued it.
    if (first_pending && tok_valid && cp_stall)
      first_clean = 1'b0;
    if (first_pending && tok_valid && tok_ready && tokens_seen == first_token_done) begin
      first_pending = 1'b0;
      if (first_reads && first_clean && !flush && !hr_en)
        fail("first match did not read in its token cycle");
    end

    // A byte leaves at the earliest two cycles after the token that brings
    // the match length up to it was taken.
    if (tok_valid && tok_ready)
      tokens_seen = tokens_seen + 1;
    if (tok_valid && tok_ready && tok_kind == 2'd3)
      end_taken_cycle = cycle;
    if (tok_valid && tok_ready && tok_kind == 2'd1)
      match_taken_cycle = cycle;

    // longest wait of an extension token
    if (tok_valid && !tok_ready && tok_kind == 2'd2) begin
      extension_wait = extension_wait + 1;
      if (extension_wait > extension_wait_longest)
        extension_wait_longest = extension_wait;
    end else begin
      extension_wait = 0;
    end

    // beats of one packet in consecutive cycles
    if (cp_valid && rst_n && cp_count != 4'd0) begin
      if (data_cycle_first < 0)
        data_cycle_first = cycle;
      data_cycle_last = cycle;
      data_beats = data_beats + 1;
    end

    if (cp_valid && stall_2 && rst_n)
      fail("chunk issued while cp_stall was high");
    stall_2 = stall_1;
    stall_1 = cp_stall;

    if (cp_valid && rst_n) begin
      if (cp_count > 4'd8)
        fail("count above 8");
      if (cp_end && cp_count != 4'd0)
        fail("end beat carries bytes");
      if (!cp_end && cp_count == 4'd0)
        fail("empty data beat");
      for (k = cp_count; k < 8; k = k + 1)
        if (cp_data[8*k +: 8] !== 8'd0 && !cp_end)
          fail("byte above the count not zero");
      for (k = 0; k < cp_count; k = k + 1) begin
        value = cp_data[8*k +: 8];
        if (delivered >= expected_total) begin
          fail("byte beyond the expected stream");
        end else if (value !== expected[delivered]) begin
          $display("  byte %0d: got %h want %h", delivered, value, expected[delivered]);
          fail("byte mismatch");
        end else if (byte_token[delivered] >= tokens_seen_2) begin
          $display("  byte %0d of token %0d, %0d tokens taken", delivered, byte_token[delivered], tokens_seen_2);
          fail("byte before its last token");
        end
        committed[committed_pointer] = value;
        committed_pointer = committed_pointer + 11'd1;
        if (committed_pointer == 11'd0)
          committed_full = 1'b1;
        delivered = delivered + 1;
      end
      if (cp_end) begin
        ends_seen = ends_seen + 1;
        end_cycle = cycle;
        if (ends_seen > 1)
          fail("second end in one packet");
        if (delivered < (optional_from < 0 ? expected_total : optional_from))
          fail("end before the last byte");
        if (cp_error !== expected_error)
          fail("end error flag");
        if (cp_offset_error !== expected_offset_error)
          fail("offset error flag");
      end
      if (!cp_end && (cp_error || cp_offset_error))
        fail("error flag without end");
    end
    tokens_seen_2 = tokens_seen_1;
    tokens_seen_1 = tokens_seen;
  end

  // ==========================================================================
  // Packet runner
  // ==========================================================================

  task wait_cycles(input integer count);
    integer k;
    begin
      for (k = 0; k < count; k = k + 1)
        @(posedge clk);
    end
  endtask

  task check_pointer;
    begin
      if (hist_wptr !== committed_pointer || hist_full !== committed_full) begin
        $display("  pointer %0d full %0d, reference %0d full %0d", hist_wptr, hist_full, committed_pointer, committed_full);
        fail("history pointer");
      end
    end
  endtask

  // flush_after < 0 runs to the end of the packet
  task run_packet(input integer flush_after);
    integer waited;
    begin
      start_pending = 1'b1;
      @(posedge clk);
      @(posedge clk);
      delivered = 0;
      ends_seen = 0;
      token_index = 0;
      tokens_seen = 0;
      tokens_seen_1 = 0;
      tokens_seen_2 = 0;
      first_pending = 1'b1;
      first_clean = 1'b1;
      end_taken_cycle = -1;
      match_taken_cycle = -1;
      end_cycle = -1;
      extension_wait = 0;
      extension_wait_longest = 0;
      data_cycle_first = -1;
      data_cycle_last = -1;
      data_beats = 0;
      @(posedge clk);
      driving = 1'b1;
      waited = 0;
      while (waited < 200000 && (flush_after < 0 ? (ends_seen == 0 || token_index < token_total) : waited < flush_after)) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited >= 200000)
        fail("packet timed out");
      if (flush_after >= 0) begin
        flush_pending = 1'b1;
        @(posedge clk);
        driving = 1'b0;
      end
      driving = 1'b0;
      wait_cycles(6);
      if (flush_after < 0 && ends_seen != 1)
        fail("packet without end");
      if (flush_after < 0 && delivered < (optional_from < 0 ? expected_total : optional_from))
        fail("short packet");
      check_pointer;
    end
  endtask

  task load_history(input [10:0] pointer, input full);
    begin
      load_pointer = pointer;
      load_full = full;
      load_pending = 1'b1;
      committed_pointer = pointer;
      committed_full = full;
      wait_cycles(3);
      check_pointer;
    end
  endtask

  // whole history through the write ports, random bytes
  task preload_history;
    integer k;
    begin
      for (k = 0; k < 2048; k = k + 1)
        committed[k] = next_random(0);
      preload_pair = 0;
      preload_pending = 1'b1;
      wait_cycles(131);
      preload_pending = 1'b0;
    end
  endtask

  // ==========================================================================
  // Stream generators
  // ==========================================================================

  function integer random_length;
    input dummy;
    integer r;
    begin
      r = pick(100);
      if (r < 50)
        random_length = 2 + pick(7);
      else if (r < 80)
        random_length = 9 + pick(14);
      else if (r < 95)
        random_length = 23 + pick(30);
      else if (r < 98)
        random_length = 53 + pick(200);
      else
        random_length = 253 + pick(4000);
    end
  endfunction

  function integer random_offset;
    input dummy;
    integer r;
    integer fill;
    begin
      fill = fill_level(0);
      r = pick(100);
      if (r < 40)
        random_offset = 1 + pick(8);
      else if (r < 60)
        random_offset = 9 + pick(8);
      else if (r < 75)
        random_offset = 17 + pick(48);
      else
        random_offset = 1 + pick(2047);
      if (random_offset > fill)
        random_offset = 1 + pick(fill);
    end
  endfunction

  // alphabet of a few letters makes repeats visible
  task random_stream(input integer tokens, input integer error_percent);
    integer t;
    integer r;
    begin
      begin_packet;
      for (t = 0; t < tokens; t = t + 1) begin
        r = pick(100);
        if (fill_level(0) == 0 || r < 40) begin
          add_literal(pick(4) == 0 ? next_random(0) : 8'h61 + pick(4));
        end else if (r < 100 - error_percent) begin
          add_match(random_offset(0), random_length(0));
        end else if (scratch_full || fill_level(0) > 2043) begin
          add_match(0, 2 + pick(30));
        end else begin
          add_match(fill_level(0) + 1 + pick(4), 2 + pick(30));
        end
      end
      add_end(pick(20) == 0);
    end
  endtask

  task add_text(input [8*16-1:0] text, input integer length);
    integer k;
    begin
      for (k = length - 1; k >= 0; k = k - 1)
        add_literal(text[8*k +: 8]);
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  integer packet;
  integer k;
  integer flush_point;
  integer saved_gap;
  integer saved_stall;

  initial begin
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 20;
    if (!$value$plusargs("gap=%d", gap_percent))
      gap_percent = 20;
    if (!$value$plusargs("packets=%d", random_packets))
      random_packets = 150;
    random_state = 32'h9e3779b9 ^ seed_value;
    errors = 0;
    cycle = 0;
    driving = 1'b0;
    token_total = 0;
    token_index = 0;
    expected_total = 0;
    delivered = 0;
    ends_seen = 0;
    first_pending = 1'b0;
    first_clean = 1'b0;
    tokens_seen = 0;
    tokens_seen_1 = 0;
    tokens_seen_2 = 0;
    stall_1 = 1'b0;
    stall_2 = 1'b0;
    last_offset = 1;
    for (k = 0; k < 2048; k = k + 1)
      committed[k] = 8'h00;
    committed_pointer = 11'd0;
    committed_full = 1'b0;

    wait_cycles(4);
    if (^{tok_ready, cp_valid, cp_count, cp_match, cp_end, cp_error, cp_offset_error, hr_en, hw_en_even, hw_en_odd, hw_mask_even, hw_mask_odd, hist_wptr, hist_full} === 1'bx)
      fail("control output unknown in reset");
    rst_n <= 1'b1;
    wait_cycles(2);
    check_pointer;

    // "ababab" and "abcabc"
    begin_packet;
    add_text("ab", 2);
    add_match(2, 4);
    add_text("abc", 3);
    add_match(3, 3);
    add_match(3, 9);
    add_end(1'b0);
    run_packet(-1);

    // offset 16 length 32
    begin_packet;
    add_text("0123456789abcdef", 16);
    add_match(16, 32);
    add_end(1'b0);
    run_packet(-1);

    // offset 9 after an 8-byte match, then short chunks
    begin_packet;
    add_text("ABCDEFGH", 8);
    add_match(8, 8);
    add_match(9, 12);
    add_literal("x");
    add_match(9, 2);
    add_match(10, 16);
    add_match(1, 17);
    add_end(1'b0);
    run_packet(-1);

    // overlaps 1 to 8 at the first chunk after a start, history in the banks only
    for (k = 1; k <= 8; k = k + 1) begin
      begin_packet;
      add_match(k, 8 + k);
      add_match(k + 8, 9);
      add_end(1'b0);
      run_packet(-1);
    end

    // long extended matches
    begin_packet;
    add_match(5, 23);
    add_match(300, 38);
    add_match(2, 23 + 15 + 15 + 15 + 7);
    add_match(700, 200);
    add_end(1'b0);
    run_packet(-1);

    // offset errors: just beyond the fill level, and zero
    load_history(11'd100, 1'b0);
    begin_packet;
    add_match(100, 4);
    add_match(105, 3);
    add_literal("z");
    add_end(1'b0);
    run_packet(-1);
    begin_packet;
    add_literal("q");
    add_match(0, 5);
    add_end(1'b0);
    run_packet(-1);

    // random packets from a short history
    for (packet = 0; packet < random_packets; packet = packet + 1) begin
      random_stream(20 + pick(60), 3);
      run_packet(-1);
    end

    // wrap across 2 KB with a full history, written between two packets
    // so that only the start clears the tail
    load_history(11'd2035, 1'b1);
    begin_packet;
    add_text("vwxyz", 5);
    add_end(1'b0);
    run_packet(-1);
    preload_history;
    begin_packet;
    add_match(5, 12);
    add_match(2047, 30);
    add_match(9, 20);
    add_match(2000, 100);
    add_end(1'b0);
    run_packet(-1);
    for (packet = 0; packet < 10; packet = packet + 1) begin
      load_history(11'd2030 + pick(18), 1'b1);
      random_stream(30 + pick(40), 0);
      run_packet(-1);
    end

    // flushes in mid packet
    for (packet = 0; packet < 20; packet = packet + 1) begin
      random_stream(40, 0);
      flush_point = 2 + pick(40);
      run_packet(flush_point);
    end

    // An end token among the extensions ends the match at once. The bytes
    // already copied stay, and the end's own status holds.
    saved_stall = stall_percent;
    saved_gap = gap_percent;
    stall_percent = 0;
    gap_percent = 0;
    load_history(11'd200, 1'b0);
    begin_packet;
    add_text("cut", 3);
    add_open_match(3, 20, 1'b1);
    add_end(1'b1);
    run_packet(-1);
    if (end_cycle - end_taken_cycle != 2)
      fail("end among extensions did not leave at once");
    if (delivered >= expected_total)
      fail("end among extensions left the whole match");
    stall_percent = saved_stall;
    gap_percent = saved_gap;
    begin_packet;
    add_match(50, 40);
    add_open_match(7, 1 + pick(40), 1'b1);
    add_end(1'b0);
    run_packet(-1);

    // The offset of an extended match is checked at its match token, and
    // the packet ends there.
    stall_percent = 0;
    gap_percent = 0;
    begin_packet;
    add_match(2000, 23 + 15 * 30 + 3);
    add_end(1'b0);
    run_packet(-1);
    if (end_cycle - match_taken_cycle != 2)
      fail("offset error of an extended match did not end at its token");
    stall_percent = saved_stall;
    gap_percent = saved_gap;
    begin_packet;
    add_literal("e");
    add_open_match(1500, 5, 1'b0);
    add_end(1'b1);
    run_packet(-1);

    // extensions that stop without a last nibble, closed by a literal
    begin_packet;
    add_literal("o");
    add_open_match(2, 3, 1'b0);
    add_literal("p");
    add_end(1'b0);
    run_packet(-1);
    begin_packet;
    add_literal("o");
    add_match(1900, 23 + 15 + 4);
    add_end(1'b0);
    run_packet(-1);

    // An extended match reads in its match token's cycle, and its chunks
    // follow in consecutive cycles while its extensions arrive.
    stall_percent = 0;
    gap_percent = 0;
    for (k = 0; k < 4; k = k + 1) begin
      begin_packet;
      add_match(1 + pick(100), 23 + 15 * k + pick(15));
      add_literal("f");
      add_end(1'b0);
      run_packet(-1);
      if (data_cycle_first - match_taken_cycle != 2)
        fail("extended match did not start with its token");
      if (data_cycle_last - data_cycle_first + 1 != data_beats)
        fail("extended match left a gap between chunks");
    end
    stall_percent = saved_stall;
    gap_percent = saved_gap;

    // many extensions with gaps between the tokens
    gap_percent = 75;
    for (packet = 0; packet < 8; packet = packet + 1) begin
      begin_packet;
      add_literal(8'h61 + pick(4));
      add_match(1 + pick(scratch_full ? 2047 : fill_level(0)), 300 + pick(3000));
      add_literal(8'h61 + pick(4));
      add_match(1 + pick(40), 23 + pick(200));
      add_end(1'b0);
      run_packet(-1);
    end
    begin_packet;
    add_match(1 + pick(scratch_full ? 2047 : fill_level(0)), 60000 + pick(10000));
    add_end(1'b0);
    run_packet(-1);
    gap_percent = saved_gap;

    // lengths around 65,535 are ordinary matches
    begin_packet;
    add_text("limit", 5);
    add_match(5, 65535);
    add_literal("!");
    add_end(1'b0);
    run_packet(-1);
    begin_packet;
    add_literal("a");
    add_match(3, 65536);
    add_literal("b");
    add_end(1'b0);
    run_packet(-1);
    begin_packet;
    add_literal("c");
    add_match(1, 65534);
    add_match(2, 65545);
    add_end(1'b0);
    run_packet(-1);
    begin_packet;
    add_match(700, 65536);
    add_end(1'b0);
    run_packet(-1);

    // Very long matches while cp_stall is held for long stretches. The
    // first burst begins after the match has started and lasts until the
    // count is full, so its extensions must wait. Without gaps the count
    // grows by 7 a cycle before the burst and by 15 during it, so the 15
    // start points reach the top from every value modulo 15.
    stall_burst = 1'b1;
    for (packet = 0; packet < 18; packet = packet + 1) begin
      gap_percent = (packet < 15) ? 0 : 50;
      stall_level = 1'b0;
      stall_hold = 40 + packet;
      burst_first = (packet < 15) ? 5000 : 10500;
      burst_minimum = (packet < 15) ? 20 : 100;
      burst_spread = (packet < 15) ? 200 : 1500;
      begin_packet;
      add_match(1 + pick(scratch_full ? 2047 : fill_level(0)), 66000 + pick(4000));
      if (packet >= 15) begin
        add_literal(8'h61 + pick(4));
        add_match(1 + pick(2047), 20000 + pick(50000));
      end
      add_end(1'b0);
      run_packet(-1);
      if (extension_wait_longest < 100)
        fail("extensions never waited for a full count");
    end
    stall_burst = 1'b0;
    gap_percent = saved_gap;

    // a fresh history after a flush
    load_history(11'd0, 1'b0);
    random_stream(60, 2);
    run_packet(-1);

    wait_cycles(4);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #20000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
