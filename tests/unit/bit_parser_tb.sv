// ============================================================================
// bit_parser_tb.sv : random token streams through the bit parser
// ============================================================================

`timescale 1ns/1ps

module bit_parser_tb;

  localparam [1:0] KIND_LITERAL   = 2'd0;
  localparam [1:0] KIND_MATCH     = 2'd1;
  localparam [1:0] KIND_EXTENSION = 2'd2;
  localparam [1:0] KIND_END       = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  literal;
    logic [10:0] offset;
    logic [4:0]  length;
    logic        more;
    logic        error;
  } token_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reg clk = 1'b0;
  always #0.5555 clk = ~clk;

  reg         rst_n = 1'b0;
  reg         start = 1'b0;
  reg         flush = 1'b0;
  reg         pb_valid = 1'b0;
  wire        pb_ready;
  reg  [63:0] pb_data = 64'd0;
  reg  [3:0]  pb_bytes = 4'd0;
  reg         pb_eop = 1'b0;
  reg         pb_bad = 1'b0;
  wire        tok_valid;
  reg         tok_ready = 1'b0;
  wire [1:0]  tok_kind;
  wire [7:0]  tok_literal;
  wire [10:0] tok_offset;
  wire [4:0]  tok_length;
  wire        tok_more;
  wire        tok_error;

  bit_parser dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .flush       (flush),
    .pb_valid    (pb_valid),
    .pb_ready    (pb_ready),
    .pb_data     (pb_data),
    .pb_bytes    (pb_bytes),
    .pb_eop      (pb_eop),
    .pb_bad      (pb_bad),
    .tok_valid   (tok_valid),
    .tok_ready   (tok_ready),
    .tok_kind    (tok_kind),
    .tok_literal (tok_literal),
    .tok_offset  (tok_offset),
    .tok_length  (tok_length),
    .tok_more    (tok_more),
    .tok_error   (tok_error)
  );

  integer errors = 0;
  integer packets = 0;
  integer tokens_seen = 0;
  longint cycle = 0;

  always @(negedge clk) cycle <= cycle + 1;

  // watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // Stream writer
  // ==========================================================================

  bit     stream_bits[$];
  token_t made[$];

  function automatic void put_bits(input int value, input int width);
    for (int i = width - 1; i >= 0; i--)
      stream_bits.push_back(value[i]);
  endfunction

  function automatic token_t blank_token();
    token_t t;
    t = '0;
    return t;
  endfunction

  function automatic void write_literal(input int value);
    token_t t;
    put_bits(0, 1);
    put_bits(value, 8);
    t = blank_token();
    t.kind = KIND_LITERAL;
    t.literal = value[7:0];
    made.push_back(t);
  endfunction

  function automatic void write_match(input int offset, input int length, input bit wide);
    token_t t;
    int     rest;
    if (wide) begin
      put_bits(2'b10, 2);
      put_bits(offset, 11);
    end else begin
      put_bits(2'b11, 2);
      put_bits(offset, 7);
    end
    t = blank_token();
    t.kind = KIND_MATCH;
    t.offset = offset[10:0];
    if (length <= 4) begin
      put_bits(length - 2, 2);
      t.length = length[4:0];
      made.push_back(t);
    end else if (length <= 7) begin
      put_bits(3, 2);
      put_bits(length - 5, 2);
      t.length = length[4:0];
      made.push_back(t);
    end else begin
      put_bits(15, 4);
      rest = length - 8;
      if (rest < 15) begin
        put_bits(rest, 4);
        t.length = length[4:0];
        made.push_back(t);
      end else begin
        put_bits(15, 4);
        t.length = 5'd23;
        t.more = 1'b1;
        made.push_back(t);
        rest = rest - 15;
        forever begin
          t = blank_token();
          t.kind = KIND_EXTENSION;
          if (rest >= 15) begin
            put_bits(15, 4);
            t.length = 5'd15;
            t.more = 1'b1;
            made.push_back(t);
            rest = rest - 15;
          end else begin
            put_bits(rest, 4);
            t.length = rest[4:0];
            made.push_back(t);
            break;
          end
        end
      end
    end
  endfunction

  // marker, then random padding to the byte boundary
  function automatic void write_marker();
    put_bits(9'b110000000, 9);
    while (stream_bits.size() % 8 != 0)
      put_bits($urandom_range(1), 1);
  endfunction

  function automatic void pad_zero();
    while (stream_bits.size() % 8 != 0)
      put_bits(0, 1);
  endfunction

  function automatic int pick_length();
    int choice;
    choice = $urandom_range(99);
    if (choice < 50)
      return $urandom_range(8, 2);
    if (choice < 75)
      return $urandom_range(24, 9);
    if (choice < 90)
      return $urandom_range(70, 20);
    return $urandom_range(300, 60);
  endfunction

  // mix in percent: literals, matches, markers
  function automatic void write_random_tokens(input int count, input int literal_pct,
                                              input int marker_pct);
    int choice;
    int offset;
    bit wide;
    for (int n = 0; n < count; n++) begin
      choice = $urandom_range(99);
      if (choice < literal_pct) begin
        write_literal($urandom_range(255));
      end else if (choice < literal_pct + marker_pct) begin
        write_marker();
      end else begin
        wide = $urandom_range(1);
        offset = wide ? $urandom_range(2047, 1) : $urandom_range(127, 1);
        if ($urandom_range(9) == 0)
          wide = 1'b1;
        write_match(offset, pick_length(), wide);
      end
    end
  endfunction

  // ==========================================================================
  // Reference token reader
  // ==========================================================================

  byte unsigned packet_bytes[$];

  function automatic int bits_at(input int pos, input int width);
    int value;
    value = 0;
    for (int i = 0; i < width; i++)
      value = (value << 1) | ((packet_bytes[(pos + i) / 8] >> (7 - (pos + i) % 8)) & 1);
    return value;
  endfunction

  // An extended match comes out only once its last length nibble is in the
  // data, followed by one extension token per later nibble.
  function automatic void reference(input int data_bytes, input bit bad, ref token_t expected[$]);
    int     total;
    int     pos;
    int     code;
    int     need;
    int     offset;
    int     nibble;
    int     chain;
    bit     ended;
    bit     wide;
    bit     cut;
    token_t t;
    token_t nibbles[$];
    total = data_bytes * 8;
    pos = 0;
    ended = 1'b0;
    cut = 1'b0;
    expected.delete();
    while (!cut) begin
      t = blank_token();
      if (pos + 9 > total)
        break;
      if (bits_at(pos, 1) == 0) begin
        t.kind = KIND_LITERAL;
        t.literal = bits_at(pos + 1, 8);
        expected.push_back(t);
        pos = pos + 9;
        ended = 1'b0;
        continue;
      end
      wide = bits_at(pos + 1, 1) == 0;
      if (!wide && bits_at(pos + 2, 7) == 0) begin
        pos = (pos + 9 + 7) / 8 * 8;
        ended = 1'b1;
        continue;
      end
      need = wide ? 13 : 9;
      if (pos + need + 2 > total)
        break;
      offset = wide ? bits_at(pos + 2, 11) : bits_at(pos + 2, 7);
      code = bits_at(pos + need, 2);
      if (code < 3) begin
        t.length = code + 2;
        need = need + 2;
      end else begin
        if (pos + need + 4 > total)
          break;
        code = bits_at(pos + need + 2, 2);
        if (code < 3) begin
          t.length = code + 5;
          need = need + 4;
        end else begin
          if (pos + need + 8 > total)
            break;
          nibble = bits_at(pos + need + 4, 4);
          t.length = 8 + nibble;
          t.more = nibble == 15;
          need = need + 8;
        end
      end
      // a long offset of 0 is the last token, as a match with its error set
      if (wide && offset == 0) begin
        t.kind = KIND_MATCH;
        t.more = 1'b0;
        t.error = 1'b1;
        expected.push_back(t);
        return;
      end
      t.kind = KIND_MATCH;
      t.offset = offset[10:0];

      // later nibbles, all of them or nothing
      nibbles.delete();
      chain = pos + need;
      nibble = t.more ? 15 : 0;
      while (nibble == 15) begin
        token_t n;
        if (chain + 4 > total) begin
          cut = 1'b1;
          break;
        end
        nibble = bits_at(chain, 4);
        n = blank_token();
        n.kind = KIND_EXTENSION;
        n.length = nibble[4:0];
        n.more = nibble == 15;
        nibbles.push_back(n);
        chain = chain + 4;
      end
      if (cut)
        break;
      expected.push_back(t);
      foreach (nibbles[i])
        expected.push_back(nibbles[i]);
      ended = 1'b0;
      pos = chain;
    end
    t = blank_token();
    t.kind = KIND_END;
    t.error = !(ended && pos == total && !cut && !bad);
    expected.push_back(t);
  endfunction

  // ==========================================================================
  // Packet run
  // ==========================================================================

  // Knobs of one run: valid and ready gap rates in percent, the start
  // delay of the first beat, a flush cycle (0 for none) and a bad EOP beat.
  int  valid_gap_pct;
  int  ready_gap_pct;
  int  first_beat_delay;
  int  flush_after;
  bit  bad_end;
  longint first_token_cycle;
  longint last_token_cycle;
  longint start_cycle;

  // A probe beat is held back until every token before the probe token has
  // been taken and the parser has had time to settle.
  int     probe_beat;
  int     probe_token;
  int     settle;
  longint beat_cycle[$];
  longint token_cycle[$];

  function automatic bit same_token(input token_t got, input token_t want);
    if (got.kind != want.kind)
      return 1'b0;
    case (got.kind)
      KIND_LITERAL:   return got.literal == want.literal;
      KIND_MATCH:     return got.offset == want.offset && got.length == want.length && got.more == want.more &&
                             got.error == want.error;
      KIND_EXTENSION: return got.length == want.length && got.more == want.more;
      default:        return got.error == want.error;
    endcase
  endfunction

  function automatic string show(input token_t t);
    return $sformatf("kind %0d lit %02x off %0d len %0d more %0d err %0d",
                     t.kind, t.literal, t.offset, t.length, t.more, t.error);
  endfunction

  // Inputs change on the falling edge and every handshake is judged just
  // before the rising edge, so the bench never races the design.
  task automatic run_packet(input string name, input int data_bytes);
    token_t expected[$];
    token_t got;
    int     beats;
    int     beat_index;
    int     token_index;
    int     delay;
    bit     done;
    longint run_cycles;

    reference(data_bytes, bad_end, expected);
    beats = (data_bytes + 7) / 8;
    if (bad_end)
      beats = beats + 1;

    beat_index = 0;
    token_index = 0;
    delay = first_beat_delay;
    done = 1'b0;
    run_cycles = 0;
    first_token_cycle = -1;
    last_token_cycle = -1;
    settle = 0;
    beat_cycle.delete();
    token_cycle.delete();

    while (!done) begin
      @(negedge clk);
      start = run_cycles == 0;
      flush = flush_after != 0 && run_cycles == flush_after;

      // present the next beat
      if (probe_beat >= 0 && token_index >= probe_token)
        settle++;
      if (beat_index < beats && delay == 0 && ($urandom_range(99) >= valid_gap_pct || beat_index == 0) &&
          !(beat_index == probe_beat && settle < 24)) begin
        pb_valid = 1'b1;
        pb_eop   = beat_index == beats - 1;
        pb_bad   = bad_end && beat_index == beats - 1;
        pb_bytes = (beat_index == beats - 1 && !bad_end) ? data_bytes - 8 * beat_index : 4'd8;
        if (bad_end && beat_index == beats - 1)
          pb_bytes = $urandom_range(1) ? 4'd0 : 4'd9 + $urandom_range(6);
        for (int i = 0; i < 8; i++)
          pb_data[8 * i +: 8] = (8 * beat_index + i < data_bytes && !(bad_end && beat_index == beats - 1)) ?
                                packet_bytes[8 * beat_index + i] : $urandom_range(255);
      end else begin
        pb_valid = 1'b0;
        pb_data  = {$urandom, $urandom};
      end
      tok_ready = $urandom_range(99) >= ready_gap_pct;
      if (delay > 0)
        delay--;
      #0.1;
      if (start)
        start_cycle = cycle;

      if (flush) begin
        pb_valid = 1'b0;
        @(negedge clk);
        flush = 1'b0;
        start = 1'b0;
        // nothing may come out after a flush
        for (int i = 0; i < 12; i++) begin
          @(negedge clk);
          if (tok_valid || pb_ready) begin
            $display("ERROR %s: parser active after flush", name);
            errors++;
          end
        end
        return;
      end

      if (pb_valid && pb_ready) begin
        beat_index++;
        beat_cycle.push_back(cycle);
      end

      if (tok_valid && tok_ready) begin
        got.kind    = tok_kind;
        got.literal = tok_literal;
        got.offset  = tok_offset;
        got.length  = tok_length;
        got.more    = tok_more;
        got.error   = tok_error;
        if (first_token_cycle < 0)
          first_token_cycle = cycle;
        last_token_cycle = cycle;
        token_cycle.push_back(cycle);
        tokens_seen++;
        if (token_index >= expected.size()) begin
          $display("ERROR %s: extra token %s", name, show(got));
          errors++;
        end else if (!same_token(got, expected[token_index])) begin
          $display("ERROR %s: token %0d got %s want %s", name, token_index, show(got),
                   show(expected[token_index]));
          errors++;
        end
        token_index++;
        if (got.kind == KIND_END || (got.kind == KIND_MATCH && got.error)) begin
          done = 1'b1;
          if (token_index != expected.size()) begin
            $display("ERROR %s: ended after %0d of %0d tokens", name, token_index, expected.size());
            errors++;
          end
        end
      end

      run_cycles++;
      if (run_cycles > 20000) begin
        $display("ERROR %s: hang at token %0d of %0d, beat %0d of %0d", name, token_index,
                 expected.size(), beat_index, beats);
        errors++;
        done = 1'b1;
      end
    end

    @(negedge clk);
    start = 1'b0;
    pb_valid = 1'b0;
    tok_ready = 1'b0;
    #0.1;
    if (tok_valid || pb_ready) begin
      $display("ERROR %s: parser not idle after the end token", name);
      errors++;
    end
    packets++;
  endtask

  // ==========================================================================
  // Packet builders
  // ==========================================================================

  function automatic void new_stream();
    stream_bits.delete();
    made.delete();
  endfunction

  function automatic int stream_to_bytes();
    int count;
    packet_bytes.delete();
    count = stream_bits.size() / 8;
    for (int n = 0; n < count; n++) begin
      byte unsigned value;
      value = 0;
      for (int i = 0; i < 8; i++)
        value = (value << 1) | stream_bits[8 * n + i];
      packet_bytes.push_back(value);
    end
    return count;
  endfunction

  // generator and reference must agree on a good stream
  task automatic self_check(input string name, input int data_bytes);
    token_t expected[$];
    reference(data_bytes, 1'b0, expected);
    if (expected.size() != made.size() + 1 || expected[expected.size() - 1].error) begin
      $display("ERROR %s: bench reference disagrees with the stream writer", name);
      errors++;
      return;
    end
    for (int i = 0; i < made.size(); i++)
      if (!same_token(expected[i], made[i])) begin
        $display("ERROR %s: bench reference token %0d", name, i);
        errors++;
        return;
      end
  endtask

  function automatic void default_knobs();
    valid_gap_pct = 0;
    ready_gap_pct = 0;
    first_beat_delay = 0;
    flush_after = 0;
    bad_end = 1'b0;
    probe_beat = -1;
    probe_token = -1;
  endfunction

  function automatic void random_knobs();
    valid_gap_pct = $urandom_range(3) == 0 ? 0 : $urandom_range(60);
    ready_gap_pct = $urandom_range(3) == 0 ? 0 : $urandom_range(60);
    first_beat_delay = $urandom_range(3) == 0 ? $urandom_range(5) : 0;
    flush_after = 0;
    bad_end = 1'b0;
    probe_beat = -1;
    probe_token = -1;
  endfunction

  // literals and short matches (9, 11 and 13 bits) that fill exactly count bits
  function automatic bit filler_mix(input int count, output int literals, output int shorts, output int mediums);
    for (int z = 0; 13 * z <= count; z++)
      for (int y = 0; 11 * y + 13 * z <= count; y++)
        if ((count - 11 * y - 13 * z) % 9 == 0) begin
          literals = (count - 11 * y - 13 * z) / 9;
          shorts = y;
          mediums = z;
          return 1'b1;
        end
    return 1'b0;
  endfunction

  function automatic void write_filler(input int count);
    int literals;
    int shorts;
    int mediums;
    int kinds[$];
    void'(filler_mix(count, literals, shorts, mediums));
    for (int i = 0; i < literals; i++)
      kinds.push_back(0);
    for (int i = 0; i < shorts; i++)
      kinds.push_back(1);
    for (int i = 0; i < mediums; i++)
      kinds.push_back(2);
    kinds.shuffle();
    foreach (kinds[i])
      if (kinds[i] == 0)
        write_literal($urandom_range(255));
      else if (kinds[i] == 1)
        write_match($urandom_range(127, 1), $urandom_range(4, 2), 1'b0);
      else
        write_match($urandom_range(127, 1), $urandom_range(7, 5), 1'b0);
  endfunction

  // An extended match whose last bit is bit position of a beat, as the first
  // token that beat completes: its match token must be taken two cycles after
  // the beat, and its extension tokens right after it.
  int latency_worst;

  task automatic extended_latency(input int position, input int bits, input bit wide);
    int extra;
    int length;
    int beat;
    int first;
    int token;
    int latency;
    string name;

    extra = (bits - (wide ? 21 : 17)) / 4;
    length = 23 + 15 * (extra - 1) + $urandom_range(14);
    if (wide)
      name = $sformatf("extended latency bit %0d, %0d bits, long offset", position, bits);
    else
      name = $sformatf("extended latency bit %0d, %0d bits", position, bits);

    // first beat whose filler fits
    beat = 1;
    forever begin
      int literals;
      int shorts;
      int mediums;
      first = 64 * beat + position + 1 - bits;
      if (first >= 0 && filler_mix(first, literals, shorts, mediums))
        break;
      beat++;
    end

    default_knobs();
    new_stream();
    write_filler(first);
    token = made.size();
    write_match(wide ? $urandom_range(2047, 1) : $urandom_range(127, 1), length, wide);
    for (int i = 0; i < 12; i++)
      write_literal($urandom_range(255));
    write_marker();
    data_bytes = stream_to_bytes();
    self_check(name, data_bytes);
    probe_beat = beat;
    probe_token = token;
    run_packet(name, data_bytes);

    if (token + extra >= token_cycle.size() || beat >= beat_cycle.size()) begin
      $display("ERROR %s: probe tokens missing", name);
      errors++;
      return;
    end
    latency = token_cycle[token] - beat_cycle[beat];
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency != 2) begin
      $display("ERROR %s: match token %0d cycles after its last beat", name, latency);
      errors++;
    end
    // the first extension may wait one cycle for the count, then one per cycle
    if (token_cycle[token + 1] - token_cycle[token] > 2) begin
      $display("ERROR %s: first extension token %0d cycles after the match token", name,
               token_cycle[token + 1] - token_cycle[token]);
      errors++;
    end
    for (int i = 2; i <= extra; i++)
      if (token_cycle[token + i] != token_cycle[token + i - 1] + 1) begin
        $display("ERROR %s: extension token %0d taken %0d cycles after the one before", name, i,
                 token_cycle[token + i] - token_cycle[token + i - 1]);
        errors++;
      end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int data_bytes;
  int cut;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // latency: a beat with the start is decoded two edges later
    default_knobs();
    new_stream();
    write_match(5, 3, 1'b0);
    write_marker();
    data_bytes = stream_to_bytes();
    self_check("latency", data_bytes);
    run_packet("latency", data_bytes);
    if (first_token_cycle - start_cycle != 2) begin
      $display("ERROR latency: first token %0d cycles after the start beat", first_token_cycle - start_cycle);
      errors++;
    end

    // latency of a beat that completes a waiting token
    default_knobs();
    new_stream();
    for (int i = 0; i < 6; i++)
      write_literal(i);
    write_match(1000, 40, 1'b1);
    write_marker();
    data_bytes = stream_to_bytes();
    first_beat_delay = 0;
    valid_gap_pct = 0;
    run_packet("straddle", data_bytes);

    // Extended matches at every bit of a beat: the shortest form of each
    // offset width, the longest that starts in the beat before, and two that
    // start further back, so that they are held until their last beat.
    latency_worst = 0;
    for (int position = 0; position < 64; position++)
      for (int wide = 0; wide < 2; wide++) begin
        int base;
        int bits;
        base = wide ? 21 : 17;
        bits = base + 4;
        while (bits < position + 1)
          bits = bits + 4;
        extended_latency(position, bits, wide);
        bits = base + 4;
        while (bits + 4 <= position + 65)
          bits = bits + 4;
        extended_latency(position, bits, wide);
        while (bits <= position + 65)
          bits = bits + 4;
        extended_latency(position, bits, wide);
        while (bits <= position + 257)
          bits = bits + 4;
        extended_latency(position, bits, wide);
      end
    $display("extended latency: worst %0d cycles from the last beat to the match token", latency_worst);

    // throughput: all literals, one token per cycle
    default_knobs();
    new_stream();
    for (int i = 0; i < 576; i++)
      write_literal($urandom_range(255));
    write_marker();
    data_bytes = stream_to_bytes();
    self_check("literals", data_bytes);
    run_packet("literals", data_bytes);
    if (last_token_cycle - first_token_cycle != 577) begin
      $display("ERROR literals: 578 tokens took %0d cycles", last_token_cycle - first_token_cycle + 1);
      errors++;
    end else begin
      $display("literals: 576 literals and the end token in %0d cycles",
               last_token_cycle - first_token_cycle + 1);
    end

    // every length and both offset forms, good ends
    for (int length = 2; length <= 80; length++) begin
      default_knobs();
      new_stream();
      write_literal(length);
      write_match(length, length, length % 2);
      write_literal(255 - length);
      write_marker();
      data_bytes = stream_to_bytes();
      self_check("lengths", data_bytes);
      run_packet("lengths", data_bytes);
    end

    // empty stream: a marker alone
    default_knobs();
    new_stream();
    write_marker();
    data_bytes = stream_to_bytes();
    run_packet("marker only", data_bytes);

    // reserved long offset in the middle
    default_knobs();
    new_stream();
    write_random_tokens(20, 50, 5);
    write_match(0, 9, 1'b1);
    write_random_tokens(20, 50, 5);
    write_marker();
    data_bytes = stream_to_bytes();
    run_packet("reserved", data_bytes);

    // random good streams with markers in the middle
    for (int n = 0; n < 300; n++) begin
      random_knobs();
      new_stream();
      write_random_tokens($urandom_range(120, 1), $urandom_range(90, 10), $urandom_range(15));
      write_marker();
      data_bytes = stream_to_bytes();
      self_check("random", data_bytes);
      run_packet("random", data_bytes);
    end

    // no end marker: stream padded with zeros
    for (int n = 0; n < 60; n++) begin
      random_knobs();
      new_stream();
      write_random_tokens($urandom_range(40, 1), 60, 10);
      pad_zero();
      data_bytes = stream_to_bytes();
      run_packet("no end", data_bytes);
    end

    // truncation at every byte of a few streams
    for (int n = 0; n < 6; n++) begin
      new_stream();
      write_random_tokens(30, 40, 10);
      write_marker();
      data_bytes = stream_to_bytes();
      for (cut = 1; cut <= data_bytes; cut++) begin
        random_knobs();
        run_packet("truncated", cut);
      end
    end

    // long match cut inside its length nibbles at every byte
    new_stream();
    write_literal(8'h61);
    write_literal(8'h62);
    write_match(2, 1000, 1'b0);
    write_literal(8'h21);
    write_marker();
    data_bytes = stream_to_bytes();
    for (cut = 1; cut <= data_bytes; cut++) begin
      random_knobs();
      run_packet("nibble cut", cut);
    end

    // chains of up to 27 nibbles cut at every byte
    for (int extra = 1; extra <= 27; extra += 2) begin
      new_stream();
      for (int i = 0; i < extra % 8; i++)
        write_literal(i);
      write_match(9, 23 + 15 * (extra - 1) + extra % 15, extra % 4 == 1);
      write_literal(8'h21);
      write_marker();
      data_bytes = stream_to_bytes();
      for (cut = 1; cut <= data_bytes; cut++) begin
        random_knobs();
        run_packet("chain cut", cut);
      end
    end

    // bad EOP beat after whole beats
    for (int n = 0; n < 40; n++) begin
      random_knobs();
      bad_end = 1'b1;
      new_stream();
      write_random_tokens($urandom_range(60, 1), 50, 10);
      write_marker();
      data_bytes = stream_to_bytes() / 8 * 8;
      run_packet("bad", data_bytes);
    end

    // flush in the middle, then a clean packet
    for (int n = 0; n < 40; n++) begin
      random_knobs();
      flush_after = $urandom_range(30, 1);
      new_stream();
      write_random_tokens(60, 50, 5);
      write_marker();
      data_bytes = stream_to_bytes();
      run_packet("flushed", data_bytes);
      random_knobs();
      new_stream();
      write_random_tokens(20, 50, 5);
      write_marker();
      data_bytes = stream_to_bytes();
      run_packet("after flush", data_bytes);
    end

    $display("packets %0d tokens %0d errors %0d", packets, tokens_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
