// ============================================================================
// lzs_engine_tb.sv : packets through one engine against a bench decoder
// ============================================================================

`timescale 1ns/1ps

module lzs_engine_tb;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reg clk = 1'b0;
  always #0.5555 clk = ~clk;

  reg          rst_n = 1'b0;
  reg          asg_valid = 1'b0;
  reg  [3:0]   asg_ctx = 4'd0;
  reg          asg_reject = 1'b0;
  reg          asg_load = 1'b0;
  reg  [10:0]  asg_wptr = 11'd0;
  reg          asg_full = 1'b0;
  reg          asg_swap = 1'b0;
  reg          beat_valid = 1'b0;
  wire         beat_ready;
  reg  [63:0]  beat_data = 64'd0;
  reg  [3:0]   beat_bytes = 4'd0;
  reg          beat_eop = 1'b0;
  reg          beat_bad = 1'b0;
  reg          abort = 1'b0;
  wire         abort_ack;
  wire         done;
  wire [10:0]  hist_wptr;
  wire         hist_full;
  wire         ev_decode;
  reg          swap_done = 1'b0;
  reg          sw_rd_en = 1'b0;
  reg  [6:0]   sw_rd_addr = 7'd0;
  wire [127:0] sw_rd_data;
  reg          sw_wr_en = 1'b0;
  reg  [6:0]   sw_wr_addr = 7'd0;
  reg  [127:0] sw_wr_data = 128'd0;
  wire         ob_valid;
  reg          ob_ready = 1'b0;
  wire [63:0]  ob_data;
  wire [3:0]   ob_bytes;
  wire         ob_sop;
  wire         ob_eop;
  wire         ob_error;
  wire [3:0]   ob_ctx;

  lzs_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .asg_valid  (asg_valid),
    .asg_ctx    (asg_ctx),
    .asg_reject (asg_reject),
    .asg_load   (asg_load),
    .asg_wptr   (asg_wptr),
    .asg_full   (asg_full),
    .asg_swap   (asg_swap),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_bytes (beat_bytes),
    .beat_eop   (beat_eop),
    .beat_bad   (beat_bad),
    .abort      (abort),
    .abort_ack  (abort_ack),
    .done       (done),
    .hist_wptr  (hist_wptr),
    .hist_full  (hist_full),
    .ev_decode  (ev_decode),
    .swap_done  (swap_done),
    .sw_rd_en   (sw_rd_en),
    .sw_rd_addr (sw_rd_addr),
    .sw_rd_data (sw_rd_data),
    .sw_wr_en   (sw_wr_en),
    .sw_wr_addr (sw_wr_addr),
    .sw_wr_data (sw_wr_data),
    .ob_valid   (ob_valid),
    .ob_ready   (ob_ready),
    .ob_data    (ob_data),
    .ob_bytes   (ob_bytes),
    .ob_sop     (ob_sop),
    .ob_eop     (ob_eop),
    .ob_error   (ob_error),
    .ob_ctx     (ob_ctx)
  );

  // Inputs change on the falling edge. Every process samples 0.2 ns later,
  // after all drives of that edge, so handshakes are judged as the design
  // sees them at the next rising edge.
  integer errors = 0;
  longint cycle = 0;

  always @(negedge clk) cycle <= cycle + 1;

  task automatic settle();
    #0.2;
  endtask

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ==========================================================================
  // History model
  // ==========================================================================

  byte unsigned history[2048];
  int           model_wptr;
  bit           model_full;
  bit           history_known;

  function automatic int fill_level(input int wptr, input bit full);
    return full ? 2048 : wptr;
  endfunction

  function automatic void put_history(input byte unsigned value);
    history[model_wptr] = value;
    model_wptr = (model_wptr + 1) % 2048;
    if (model_wptr == 0)
      model_full = 1'b1;
  endfunction

  // ==========================================================================
  // Stream writer
  // ==========================================================================

  bit           stream_bits[$];
  byte unsigned packet_bytes[$];

  function automatic void put_bits(input int value, input int width);
    for (int i = width - 1; i >= 0; i--)
      stream_bits.push_back(value[i]);
  endfunction

  function automatic void write_literal(input int value);
    put_bits(0, 1);
    put_bits(value, 8);
  endfunction

  function automatic void write_match(input int offset, input int length, input bit wide);
    int rest;
    if (wide) begin
      put_bits(2'b10, 2);
      put_bits(offset, 11);
    end else begin
      put_bits(2'b11, 2);
      put_bits(offset, 7);
    end
    if (length <= 4) begin
      put_bits(length - 2, 2);
    end else if (length <= 7) begin
      put_bits(3, 2);
      put_bits(length - 5, 2);
    end else begin
      put_bits(15, 4);
      rest = length - 8;
      while (rest >= 15) begin
        put_bits(15, 4);
        rest = rest - 15;
      end
      put_bits(rest, 4);
    end
  endfunction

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
    if (choice < 55)
      return $urandom_range(8, 2);
    if (choice < 80)
      return $urandom_range(24, 9);
    if (choice < 95)
      return $urandom_range(70, 20);
    return $urandom_range(400, 60);
  endfunction

  // Tokens that produce about out_length bytes; offsets stay within the
  // fill level unless bad_offset asks for one beyond it.
  function automatic void write_tokens(input int out_length, input int literal_pct,
                                       input int marker_pct, input int max_offset,
                                       input bit bad_offset);
    int produced;
    int level;
    int offset;
    int length;
    int choice;
    bit wide;
    bit bad_done;
    produced = 0;
    bad_done = 1'b0;
    while (produced < out_length) begin
      level = model_full ? 2048 : model_wptr + produced;
      if (level > 2048)
        level = 2048;
      choice = $urandom_range(99);
      if (bad_offset && !bad_done && level < 2047 && $urandom_range(7) == 0) begin
        offset = $urandom_range(2047, level + 1);
        write_match(offset, pick_length(), 1'b1);
        bad_done = 1'b1;
      end else if (choice < literal_pct || level == 0) begin
        write_literal($urandom_range(255));
        produced++;
      end else if (choice < literal_pct + marker_pct) begin
        write_marker();
      end else begin
        offset = $urandom_range(level < max_offset ? level : max_offset, 1);
        length = pick_length();
        wide = offset > 127 || $urandom_range(7) == 0;
        write_match(offset, length, wide);
        produced += length;
      end
    end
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

  // ==========================================================================
  // Bench decoder
  // ==========================================================================

  function automatic int bits_at(input int pos, input int width);
    int value;
    value = 0;
    for (int i = 0; i < width; i++)
      value = (value << 1) | ((packet_bytes[(pos + i) / 8] >> (7 - (pos + i) % 8)) & 1);
    return value;
  endfunction

  // Whole tokens only; on an error the output is that of the tokens before.
  function automatic void decode(input int data_bytes, input bit bad,
                                 ref byte unsigned out[$], output bit error);
    byte unsigned copy[2048];
    int           wptr;
    bit           full;
    int           total;
    int           pos;
    int           need;
    int           code;
    int           offset;
    int           length;
    int           nibble;
    bit           ended;
    bit           wide;
    copy = history;
    wptr = model_wptr;
    full = model_full;
    total = data_bytes * 8;
    pos = 0;
    ended = 1'b0;
    error = 1'b0;
    out.delete();
    while (pos < total) begin
      if (pos + 9 > total) begin
        error = 1'b1;
        break;
      end
      if (bits_at(pos, 1) == 0) begin
        copy[wptr] = bits_at(pos + 1, 8);
        out.push_back(copy[wptr]);
        wptr = (wptr + 1) % 2048;
        if (wptr == 0)
          full = 1'b1;
        pos += 9;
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
      if (pos + need + 2 > total) begin
        error = 1'b1;
        break;
      end
      offset = wide ? bits_at(pos + 2, 11) : bits_at(pos + 2, 7);
      code = bits_at(pos + need, 2);
      need += 2;
      if (code < 3) begin
        length = code + 2;
      end else begin
        if (pos + need + 2 > total) begin
          error = 1'b1;
          break;
        end
        code = bits_at(pos + need, 2);
        need += 2;
        if (code < 3) begin
          length = code + 5;
        end else begin
          length = 8;
          nibble = 15;
          while (nibble == 15) begin
            if (pos + need + 4 > total)
              break;
            nibble = bits_at(pos + need, 4);
            need += 4;
            length += nibble;
          end
          if (nibble == 15) begin
            error = 1'b1;
            break;
          end
        end
      end
      if (offset == 0 || offset > fill_level(wptr, full)) begin
        error = 1'b1;
        break;
      end
      for (int i = 0; i < length; i++) begin
        copy[wptr] = copy[(wptr + 2048 - offset) % 2048];
        out.push_back(copy[wptr]);
        wptr = (wptr + 1) % 2048;
        if (wptr == 0)
          full = 1'b1;
      end
      pos += need;
      ended = 1'b0;
    end
    if (!ended || bad)
      error = 1'b1;
  endfunction

  // ==========================================================================
  // Egress
  // ==========================================================================

  typedef struct {
    byte unsigned data[$];
    bit           error;
    int           ctx;
    int           beats;
  } received_t;

  received_t    received[$];
  byte unsigned rx_data[$];
  longint       rx_cycle[$];
  int           rx_beats = 0;
  bit           rx_open = 1'b0;
  int           ready_pct = 100;
  longint       first_data_cycle = -1;
  int           eop_count = 0;

  always @(negedge clk) begin
    ob_ready = $urandom_range(99) < ready_pct;
    settle();
    if (ob_valid && ob_ready && rst_n) begin
      if (ob_sop == rx_open) begin
        $display("ERROR egress: sop %0d while a packet is %s", ob_sop, rx_open ? "open" : "closed");
        errors++;
      end
      if (ob_bytes > 8 || (ob_bytes == 0 && !ob_eop)) begin
        $display("ERROR egress: %0d bytes, eop %0d", ob_bytes, ob_eop);
        errors++;
      end
      if (ob_error && !ob_eop) begin
        $display("ERROR egress: error without eop");
        errors++;
      end
      if (ob_bytes != 0 && first_data_cycle < 0)
        first_data_cycle = cycle;
      if (ob_sop)
        rx_cycle.delete();
      rx_open = 1'b1;
      rx_beats++;
      for (int i = 0; i < ob_bytes && i < 8; i++) begin
        rx_data.push_back(ob_data[8 * i +: 8]);
        rx_cycle.push_back(cycle);
      end
      if (ob_eop) begin
        received_t r;
        r.data = rx_data;
        r.error = ob_error;
        r.ctx = ob_ctx;
        r.beats = rx_beats;
        received.push_back(r);
        rx_data.delete();
        rx_beats = 0;
        rx_open = 1'b0;
        eop_count++;
      end
    end
  end

  // event and done pulses
  int decode_events = 0;
  int done_pulses = 0;

  always @(negedge clk) begin
    settle();
    if (ev_decode)
      decode_events++;
    if (done)
      done_pulses++;
  end

  // ==========================================================================
  // Swap sequencer model
  // ==========================================================================

  // Reads pair i while writing pair i - 3, as a save and restore would.
  byte unsigned saved[2048];
  byte unsigned captured[2048];
  byte unsigned restored[2048];
  bit           swap_busy = 1'b0;

  task automatic run_swap(input int delay);
    swap_busy = 1'b1;
    repeat (delay) @(negedge clk);
    for (int i = 0; i < 131; i++) begin
      @(negedge clk);
      sw_rd_en = i < 128;
      sw_rd_addr = i[6:0];
      sw_wr_en = i >= 3;
      sw_wr_addr = i - 3;
      for (int b = 0; b < 16; b++)
        sw_wr_data[8 * b +: 8] = restored[16 * (i - 3) + b];
      settle();
      if (i >= 1 && i <= 128)
        for (int b = 0; b < 16; b++)
          captured[16 * (i - 1) + b] = sw_rd_data[8 * b +: 8];
      if (i >= 1 && i <= 128 && history_known) begin
        for (int b = 0; b < 16; b++)
          if (sw_rd_data[8 * b +: 8] !== saved[16 * (i - 1) + b]) begin
            $display("ERROR swap: saved pair %0d byte %0d is %02x, want %02x", i - 1, b,
                     sw_rd_data[8 * b +: 8], saved[16 * (i - 1) + b]);
            errors++;
            break;
          end
      end
    end
    @(negedge clk);
    sw_rd_en = 1'b0;
    sw_wr_en = 1'b0;
    swap_done = 1'b1;
    @(negedge clk);
    swap_done = 1'b0;
    swap_busy = 1'b0;
  endtask

  // ==========================================================================
  // Dispatcher model
  // ==========================================================================

  // knobs of one packet
  int  valid_gap_pct;
  int  abort_at;
  bit  with_first_beat;
  bit  stray_beat;
  bit  bad_end;
  int  data_bytes;

  int  packets = 0;
  int  done_count = 0;
  bit  abort_before_done;
  longint assign_cycle;
  longint done_cycle;

  // Sends one packet and returns after done, or reports a hang.
  task automatic dispatch(input int ctx, input bit reject, input bit load, input int wptr,
                          input bit full, input bit swap);
    int beats;
    int beat_index;
    int run_cycles;
    int start_eops;
    bit finished;
    bit beat_sent;

    beats = (data_bytes + 7) / 8;
    if (bad_end)
      beats++;
    if (reject)
      beats = 0;
    beat_index = 0;
    run_cycles = 0;
    finished = 1'b0;
    start_eops = eop_count;
    abort_before_done = 1'b0;

    while (!finished) begin
      @(negedge clk);
      asg_valid = run_cycles == 0;
      asg_ctx = ctx;
      asg_reject = reject;
      asg_load = load;
      asg_wptr = wptr;
      asg_full = full;
      asg_swap = swap;
      abort = abort_at >= 0 && run_cycles == abort_at;

      beat_sent = 1'b0;
      if (beat_index < beats && beat_ready && (run_cycles > 0 || with_first_beat) &&
          $urandom_range(99) >= valid_gap_pct) begin
        beat_sent = 1'b1;
        beat_eop = beat_index == beats - 1;
        beat_bad = bad_end && beat_eop;
        beat_bytes = beat_eop && !bad_end ? data_bytes - 8 * beat_index : 4'd8;
        if (beat_bad)
          beat_bytes = $urandom_range(1) ? 4'd0 : 4'd9 + $urandom_range(6);
        for (int i = 0; i < 8; i++)
          beat_data[8 * i +: 8] = (8 * beat_index + i < data_bytes && !beat_bad) ?
                                  packet_bytes[8 * beat_index + i] : $urandom_range(255);
      end
      beat_valid = beat_sent;
      settle();
      if (run_cycles == 0)
        assign_cycle = cycle;
      if (beat_sent)
        beat_index++;
      if (abort && !done && run_cycles > 0)
        abort_before_done = 1'b1;
      // taken from the cycle after the assignment until done, never by a reject
      if (abort_ack != (abort && !done && run_cycles > 0 && !reject)) begin
        $display("ERROR abort_ack %0d with abort %0d in cycle %0d of the packet", abort_ack, abort, run_cycles);
        errors++;
      end
      if (done) begin
        finished = 1'b1;
        done_cycle = cycle;
        done_count++;
        if (!ob_valid && eop_count == start_eops) begin
          $display("ERROR done without an EOP beat pushed");
          errors++;
        end
      end
      run_cycles++;
      if (run_cycles > 50000) begin
        $display("ERROR dispatch: hang, beat %0d of %0d", beat_index, beats);
        errors++;
        finished = 1'b1;
      end
    end

    @(negedge clk);
    asg_valid = 1'b0;
    beat_valid = 1'b0;
    abort = 1'b0;
    settle();
    if (done) begin
      $display("ERROR done lasted two cycles");
      errors++;
    end

    // a beat while idle must be dropped
    if (stray_beat) begin
      @(negedge clk);
      beat_valid = 1'b1;
      beat_eop = $urandom_range(1);
      beat_bad = 1'b0;
      beat_bytes = 4'd8;
      beat_data = {$urandom, $urandom};
      @(negedge clk);
      beat_valid = 1'b0;
    end
    packets++;
  endtask

  // ==========================================================================
  // Packet runs
  // ==========================================================================

  // Runs one packet with the current stream and checks its output. A packet
  // that may be cut short by an abort is checked as a prefix, and the model
  // history then takes what was delivered.
  task automatic run_packet(input string name, input bit reject, input bit swap,
                            input bit reload, input int reload_wptr, input bit reload_full);
    byte unsigned expected[$];
    bit           expected_error;
    received_t    got;
    int           ctx;
    int           old_events;
    int           wait_cycles;
    bit           partial;

    ctx = $urandom_range(15);

    // a swap exchanges the whole history before decoding
    if (swap) begin
      saved = history;
      foreach (restored[i])
        restored[i] = $urandom_range(255);
      history = restored;
      reload = 1'b1;
    end
    if (reload) begin
      model_wptr = reload_wptr;
      model_full = reload_full;
    end

    if (reject) begin
      expected.delete();
      expected_error = 1'b1;
    end else begin
      decode(data_bytes, bad_end, expected, expected_error);
    end

    old_events = decode_events;
    if (swap)
      fork
        run_swap($urandom_range(8, 1));
      join_none
    dispatch(ctx, reject, reload, reload_wptr, reload_full, swap);
    if (swap) begin
      wait (!swap_busy);
      history_known = 1'b1;
    end

    // the EOP beat may still wait in the output FIFO
    wait_cycles = 0;
    while (received.size() == 0 && wait_cycles < 2000) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (received.size() == 0) begin
      $display("ERROR %s: no EOP beat", name);
      errors++;
      return;
    end
    got = received.pop_front();

    partial = abort_at >= 0;
    if (got.ctx != ctx) begin
      $display("ERROR %s: ctx %0d, want %0d", name, got.ctx, ctx);
      errors++;
    end
    if (partial) begin
      if (got.data.size() > expected.size()) begin
        $display("ERROR %s: aborted packet gave %0d bytes of %0d", name, got.data.size(), expected.size());
        errors++;
      end
      if (!got.error && (abort_before_done || expected_error)) begin
        $display("ERROR %s: aborted packet without error", name);
        errors++;
      end
    end else begin
      if (got.data.size() != expected.size() || got.error != expected_error) begin
        $display("ERROR %s: %0d bytes error %0d, want %0d bytes error %0d", name, got.data.size(),
                 got.error, expected.size(), expected_error);
        errors++;
      end
    end
    for (int i = 0; i < got.data.size() && i < expected.size(); i++)
      if (got.data[i] != expected[i]) begin
        $display("ERROR %s: byte %0d is %02x, want %02x", name, i, got.data[i], expected[i]);
        errors++;
        break;
      end

    // decode events: one per decode error, none for aborts and framing
    repeat (2) @(negedge clk);
    if (!partial && !reject && !bad_end && expected_error && decode_events != old_events + 1) begin
      $display("ERROR %s: %0d decode events", name, decode_events - old_events);
      errors++;
    end
    if ((!expected_error || reject || bad_end) && decode_events != old_events) begin
      $display("ERROR %s: unexpected decode event", name);
      errors++;
    end
    if (abort_before_done && !reject && decode_events != old_events) begin
      $display("ERROR %s: decode event for an aborted packet", name);
      errors++;
    end

    // the history keeps what was delivered
    foreach (got.data[i])
      put_history(got.data[i]);
    if (hist_wptr != model_wptr || hist_full != model_full) begin
      $display("ERROR %s: history pointer %0d full %0d, want %0d %0d", name, hist_wptr, hist_full,
               model_wptr, model_full);
      errors++;
      model_wptr = hist_wptr;
      model_full = hist_full;
    end
  endtask

  function automatic void default_knobs();
    valid_gap_pct = 0;
    abort_at = -1;
    with_first_beat = 1'b1;
    stray_beat = 1'b0;
    bad_end = 1'b0;
    ready_pct = 100;
  endfunction

  function automatic void random_knobs();
    valid_gap_pct = $urandom_range(3) == 0 ? 0 : $urandom_range(70);
    abort_at = -1;
    with_first_beat = $urandom_range(1);
    stray_beat = $urandom_range(5) == 0;
    bad_end = 1'b0;
    ready_pct = $urandom_range(2) == 0 ? 100 : $urandom_range(100, 10);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Replays a set of tests/cases through this one engine. Every change of
  // context saves the resident history over the swap port and restores the
  // new one, as the save/restore unit would.
  byte unsigned context_history[16][2048];
  int           context_wptr[16];
  bit           context_full[16];
  bit           context_reload[16];
  int           resident = -1;
  int           case_packets = 0;

  function automatic bit read_record(input int fd, input int count, ref byte unsigned data[$]);
    logic [63:0] word;
    data.delete();
    for (int w = 0; w < (count + 7) / 8; w++) begin
      if ($fscanf(fd, "%h", word) != 1)
        return 1'b0;
      for (int b = 0; b < 8; b++)
        if (8 * w + b < count)
          data.push_back(word[8 * b +: 8]);
    end
    return 1'b1;
  endfunction

  task automatic run_cases(input string name);
    int           pkt;
    int           exp;
    string        line;
    string        tag;
    int           ctx;
    int           stateless;
    int           nbytes;
    int           want_ctx;
    int           want_error;
    int           want_kind;
    int           want_bytes;
    bit           swap;
    bit           load;
    byte unsigned want[$];
    byte unsigned data[$];
    received_t    got;

    pkt = $fopen({"tests/cases/", name, ".pkt"}, "r");
    exp = $fopen({"tests/cases/", name, ".exp"}, "r");
    if (pkt == 0 || exp == 0) begin
      $display("ERROR cases %s: cannot open the case files", name);
      errors++;
      return;
    end
    void'($fgets(line, pkt));
    void'($fgets(line, exp));
    history_known = 1'b0;

    while ($fscanf(pkt, " %s", tag) == 1) begin
      if (tag == "C") begin
        void'($fscanf(pkt, "%d", ctx));
        context_wptr[ctx] = 0;
        context_full[ctx] = 1'b0;
        context_reload[ctx] = 1'b1;
        continue;
      end
      if (tag != "P" || $fscanf(pkt, "%d %d %d", ctx, stateless, nbytes) != 3 ||
          !read_record(pkt, nbytes, data)) begin
        $display("ERROR cases %s: bad stimulus record", name);
        errors++;
        break;
      end
      if ($fscanf(exp, " %s %d %d %d %d", tag, want_ctx, want_error, want_kind, want_bytes) != 5 ||
          tag != "R" || want_ctx != ctx || !read_record(exp, want_bytes, want)) begin
        $display("ERROR cases %s: bad expected record", name);
        errors++;
        break;
      end

      packet_bytes = data;
      data_bytes = nbytes;
      default_knobs();
      valid_gap_pct = case_packets % 3 == 0 ? 30 : 0;
      ready_pct = case_packets % 4 == 0 ? 50 : 100;
      stray_beat = 1'b0;

      // history placement
      swap = stateless == 0 && resident != ctx;
      load = swap || context_reload[ctx];
      if (swap) begin
        if (resident >= 0) begin
          context_wptr[resident] = hist_wptr;
          context_full[resident] = hist_full;
        end
        restored = context_history[ctx];
        fork
          run_swap($urandom_range(6, 1));
        join_none
      end
      if (stateless == 0)
        context_reload[ctx] = 1'b0;

      // a record without data is an EOP beat with in_bytes 0
      bad_end = data_bytes == 0;
      dispatch(ctx, stateless != 0, load, context_wptr[ctx], context_full[ctx], swap);
      if (swap) begin
        wait (!swap_busy);
        if (resident >= 0)
          context_history[resident] = captured;
        resident = ctx;
      end

      while (received.size() == 0)
        @(negedge clk);
      got = received.pop_front();
      if (got.error != want_error || got.data.size() != want.size() || got.ctx != ctx) begin
        $display("ERROR cases %s packet %0d: ctx %0d, %0d bytes error %0d, want %0d bytes error %0d (kind %0d)",
                 name, case_packets, ctx, got.data.size(), got.error, want.size(), want_error, want_kind);
        errors++;
      end else begin
        foreach (want[i])
          if (got.data[i] != want[i]) begin
            $display("ERROR cases %s packet %0d: byte %0d is %02x, want %02x", name, case_packets, i,
                     got.data[i], want[i]);
            errors++;
            break;
          end
      end
      case_packets++;
    end
    $fclose(pkt);
    $fclose(exp);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int    seed;
  string case_set;
  int    choice;
  int out_length;
  int cut;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    model_wptr = 0;
    model_full = 1'b0;
    history_known = 1'b0;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    if ($value$plusargs("cases=%s", case_set)) begin
      foreach (context_wptr[i]) begin
        context_wptr[i] = 0;
        context_full[i] = 1'b0;
        context_reload[i] = 1'b0;
      end
      run_cases(case_set);
      repeat (10) @(negedge clk);
      $display("cases %s: packets %0d errors %0d", case_set, case_packets, errors);
      if (errors == 0 && case_packets > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    end

    // first packet restores a known history
    default_knobs();
    stream_bits.delete();
    write_tokens(200, 50, 5, 2047, 1'b0);
    write_marker();
    data_bytes = stream_to_bytes();
    run_packet("restore", 1'b0, 1'b1, 1'b1, 11'd1500, 1'b1);

    // latency of a match in the beat that comes with the assignment
    default_knobs();
    stream_bits.delete();
    write_match(40, 12, 1'b0);
    write_marker();
    data_bytes = stream_to_bytes();
    first_data_cycle = -1;
    run_packet("latency", 1'b0, 1'b0, 1'b0, 0, 1'b0);
    if (first_data_cycle - assign_cycle != 4) begin
      $display("ERROR latency: match bytes %0d cycles after the assignment beat", first_data_cycle - assign_cycle);
      errors++;
    end else begin
      $display("latency: match bytes at the merger 4 cycles after the beat");
    end

    // a short match behind pending literals still leaves at once
    default_knobs();
    stream_bits.delete();
    write_literal(8'h41);
    write_literal(8'h42);
    write_literal(8'h43);
    write_match(1, 2, 1'b0);
    for (int i = 0; i < 10; i++)
      write_literal(8'h30 + i);
    write_marker();
    data_bytes = stream_to_bytes();
    run_packet("latency behind literals", 1'b0, 1'b0, 1'b0, 0, 1'b0);
    if (rx_cycle.size() < 4 || rx_cycle[3] - assign_cycle != 7) begin
      $display("ERROR latency behind literals: match bytes late");
      errors++;
    end

    // throughput: 576 literals
    default_knobs();
    stream_bits.delete();
    write_tokens(576, 100, 0, 1, 1'b0);
    write_marker();
    data_bytes = stream_to_bytes();
    run_packet("literals", 1'b0, 1'b0, 1'b0, 0, 1'b0);
    $display("literals: 576 bytes from assignment to done in %0d cycles", done_cycle - assign_cycle);
    if (done_cycle - assign_cycle > 590) begin
      $display("ERROR literals: too slow");
      errors++;
    end

    // empty packet and reject
    default_knobs();
    stream_bits.delete();
    write_marker();
    data_bytes = stream_to_bytes();
    run_packet("marker only", 1'b0, 1'b0, 1'b0, 0, 1'b0);
    default_knobs();
    run_packet("reject", 1'b1, 1'b0, 1'b0, 0, 1'b0);

    // a bad EOP beat alone, with the assignment and after it
    for (int n = 0; n < 2; n++) begin
      default_knobs();
      with_first_beat = n == 0;
      bad_end = 1'b1;
      data_bytes = 0;
      run_packet("bad beat alone", 1'b0, 1'b0, 1'b0, 0, 1'b0);
    end

    // abort at every cycle of a short packet, through its natural end
    for (int at = 0; at < 48; at++) begin
      default_knobs();
      stream_bits.delete();
      for (int i = 0; i < 20; i++)
        write_literal(8'h61 + i);
      write_match(7, 10, 1'b0);
      write_marker();
      data_bytes = stream_to_bytes();
      abort_at = at;
      run_packet("abort sweep", 1'b0, 1'b0, 1'b0, 0, 1'b0);
    end

    // the same without an end marker, so an abort also meets the engine's
    // own decode error
    for (int at = 0; at < 48; at++) begin
      default_knobs();
      stream_bits.delete();
      for (int i = 0; i < 20; i++)
        write_literal(8'h61 + i);
      write_match(7, 10, 1'b0);
      data_bytes = stream_to_bytes();
      abort_at = at;
      run_packet("abort sweep, decode error", 1'b0, 1'b0, 1'b0, 0, 1'b0);
    end

    // random mix
    for (int n = 0; n < 500; n++) begin
      random_knobs();
      stream_bits.delete();
      out_length = $urandom_range(3) == 0 ? $urandom_range(600, 100) : $urandom_range(80, 1);
      choice = $urandom_range(99);
      if (choice < 50) begin
        write_tokens(out_length, $urandom_range(90, 10), $urandom_range(10), $urandom_range(2) == 0 ? 16 : 2047, 1'b0);
        write_marker();
        data_bytes = stream_to_bytes();
        run_packet("good", 1'b0, $urandom_range(15) == 0, 1'b0, 0, 1'b0);
      end else if (choice < 58) begin
        write_tokens(out_length, 40, 5, 2047, 1'b1);
        write_marker();
        data_bytes = stream_to_bytes();
        run_packet("offset", 1'b0, 1'b0, 1'b1, $urandom_range(300), 1'b0);
      end else if (choice < 64) begin
        write_tokens(out_length, 50, 5, 2047, 1'b0);
        write_match(0, pick_length(), 1'b1);
        write_tokens(20, 50, 5, 2047, 1'b0);
        write_marker();
        data_bytes = stream_to_bytes();
        run_packet("reserved", 1'b0, 1'b0, 1'b0, 0, 1'b0);
      end else if (choice < 74) begin
        write_tokens(out_length, 40, 5, 2047, 1'b0);
        write_marker();
        data_bytes = stream_to_bytes();
        data_bytes = $urandom_range(data_bytes, 1);
        run_packet("truncated", 1'b0, 1'b0, 1'b0, 0, 1'b0);
      end else if (choice < 78) begin
        write_tokens(out_length, 50, 5, 2047, 1'b0);
        pad_zero();
        data_bytes = stream_to_bytes();
        run_packet("no end", 1'b0, 1'b0, 1'b0, 0, 1'b0);
      end else if (choice < 82) begin
        write_tokens(out_length, 50, 5, 2047, 1'b0);
        write_marker();
        data_bytes = stream_to_bytes() / 8 * 8;
        bad_end = 1'b1;
        run_packet("bad beat", 1'b0, 1'b0, 1'b0, 0, 1'b0);
      end else if (choice < 84) begin
        run_packet("reject", 1'b1, 1'b0, 1'b0, 0, 1'b0);
      end else begin
        write_tokens(out_length, 50, 5, 2047, 1'b0);
        write_marker();
        data_bytes = stream_to_bytes();
        abort_at = $urandom_range(data_bytes + 20);
        run_packet("abort", 1'b0, $urandom_range(7) == 0, 1'b0, 0, 1'b0);
      end
    end

    repeat (10) @(negedge clk);
    if (done_count != packets || done_pulses != packets) begin
      $display("ERROR %0d done pulses (%0d in dispatch) for %0d packets", done_pulses, done_count, packets);
      errors++;
    end
    if (received.size() != 0 || rx_open) begin
      $display("ERROR beats left after the last packet");
      errors++;
    end
    $display("packets %0d errors %0d", packets, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
