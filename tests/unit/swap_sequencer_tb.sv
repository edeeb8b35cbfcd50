// ============================================================================
// swap_sequencer_tb.sv : history exchanges against bank models
// ============================================================================

`timescale 1ns/1ps

module swap_sequencer_tb #(
  parameter NUM_ENGINES = 4
);

  localparam PAIRS      = 128;
  localparam BANK_WORDS = 256;
  localparam FIFO_DEPTH = 256;
  localparam DIRECTED   = 6;

  reg clk = 1'b0;
  always #0.5555 clk = ~clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  reg                          rst_n = 1'b0;
  reg                          swap_valid = 1'b0;
  wire                         swap_ready;
  reg  [2:0]                   swap_engine = 3'd0;
  reg                          swap_save = 1'b0;
  reg  [3:0]                   swap_save_ctx = 4'd0;
  reg  [3:0]                   swap_restore_ctx = 4'd0;
  wire [NUM_ENGINES-1:0]       swap_done;
  wire [NUM_ENGINES-1:0]       sw_rd_en;
  wire [6:0]                   sw_rd_addr;
  wire [128*NUM_ENGINES-1:0]   sw_rd_data;
  wire [NUM_ENGINES-1:0]       sw_wr_en;
  wire [6:0]                   sw_wr_addr;
  wire [127:0]                 sw_wr_data;
  wire [3:0]                   st_ce;
  wire [3:0]                   st_we;
  wire [31:0]                  st_addr;
  wire [1023:0]                st_wdata;
  wire [1023:0]                st_rdata;

  swap_sequencer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .swap_valid       (swap_valid),
    .swap_ready       (swap_ready),
    .swap_engine      (swap_engine),
    .swap_save        (swap_save),
    .swap_save_ctx    (swap_save_ctx),
    .swap_restore_ctx (swap_restore_ctx),
    .swap_done        (swap_done),
    .sw_rd_en         (sw_rd_en),
    .sw_rd_addr       (sw_rd_addr),
    .sw_rd_data       (sw_rd_data),
    .sw_wr_en         (sw_wr_en),
    .sw_wr_addr       (sw_wr_addr),
    .sw_wr_data       (sw_wr_data),
    .st_ce            (st_ce),
    .st_we            (st_we),
    .st_addr          (st_addr),
    .st_wdata         (st_wdata),
    .st_rdata         (st_rdata)
  );

  // ==========================================================================
  // Models of the banks and their contents
  // ==========================================================================

  // Engines other than the one in an exchange read and write their own banks
  // through these ports, as a decoding engine does.
  reg  [NUM_ENGINES-1:0]     local_rd_en = {NUM_ENGINES{1'b0}};
  reg  [7*NUM_ENGINES-1:0]   local_rd_addr = {7*NUM_ENGINES{1'b0}};
  reg  [NUM_ENGINES-1:0]     local_wr_en = {NUM_ENGINES{1'b0}};
  reg  [7*NUM_ENGINES-1:0]   local_wr_addr = {7*NUM_ENGINES{1'b0}};
  reg  [128*NUM_ENGINES-1:0] local_wr_data = {128*NUM_ENGINES{1'b0}};
  reg  [16*NUM_ENGINES-1:0]  local_wr_mask = {16*NUM_ENGINES{1'b0}};

  // expected contents, engine e pair p at 128e+p, bank b word a at 256b+a
  reg  [127:0] engine_model [0:PAIRS*NUM_ENGINES-1];
  reg  [255:0] store_model  [0:4*BANK_WORDS-1];

  reg          fill_now = 1'b0;
  reg          compare_now = 1'b0;
  integer      mismatches = 0;

  genvar e;
  genvar b;

  generate
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : g_engine
      wire        own_rd;
      wire        own_wr;
      integer     p;

      assign own_rd = sw_rd_en[e];
      assign own_wr = sw_wr_en[e];

      history_bank u_even (
        .clk     (clk),
        .scan_en (1'b0),
        .rd_en   (own_rd | local_rd_en[e]),
        .rd_addr (own_rd ? sw_rd_addr : local_rd_addr[7*e +: 7]),
        .rd_data (sw_rd_data[128*e +: 64]),
        .wr_en   (own_wr | local_wr_en[e]),
        .wr_addr (own_wr ? sw_wr_addr : local_wr_addr[7*e +: 7]),
        .wr_data (own_wr ? sw_wr_data[63:0] : local_wr_data[128*e +: 64]),
        .wr_mask (own_wr ? 8'hff : local_wr_mask[16*e +: 8])
      );

      history_bank u_odd (
        .clk     (clk),
        .scan_en (1'b0),
        .rd_en   (own_rd | local_rd_en[e]),
        .rd_addr (own_rd ? sw_rd_addr : local_rd_addr[7*e +: 7]),
        .rd_data (sw_rd_data[128*e+64 +: 64]),
        .wr_en   (own_wr | local_wr_en[e]),
        .wr_addr (own_wr ? sw_wr_addr : local_wr_addr[7*e +: 7]),
        .wr_data (own_wr ? sw_wr_data[127:64] : local_wr_data[128*e+64 +: 64]),
        .wr_mask (own_wr ? 8'hff : local_wr_mask[16*e+8 +: 8])
      );

      // back door, on the falling edge away from every SRAM clock
      always @(negedge clk) begin
        if (fill_now) begin
          for (p = 0; p < PAIRS; p = p + 1) begin
            u_even.u_ram.mem[p] = engine_model[PAIRS*e+p][63:0];
            u_odd.u_ram.mem[p]  = engine_model[PAIRS*e+p][127:64];
          end
        end
        if (compare_now) begin
          for (p = 0; p < PAIRS; p = p + 1) begin
            if ({u_odd.u_ram.mem[p], u_even.u_ram.mem[p]} !== engine_model[PAIRS*e+p]) begin
              if (mismatches < 8)
                $display("ERROR engine %0d pair %0d: banks %h model %h", e, p,
                         {u_odd.u_ram.mem[p], u_even.u_ram.mem[p]}, engine_model[PAIRS*e+p]);
              mismatches = mismatches + 1;
            end
          end
        end
      end
    end

    for (b = 0; b < 4; b = b + 1) begin : g_bank
      integer a;

      context_bank u_store (
        .clk     (clk),
        .scan_en (1'b0),
        .ce      (st_ce[b]),
        .we      (st_we[b]),
        .addr    (st_addr[8*b +: 8]),
        .wdata   (st_wdata[256*b +: 256]),
        .rdata   (st_rdata[256*b +: 256])
      );

      always @(negedge clk) begin
        if (fill_now) begin
          for (a = 0; a < BANK_WORDS; a = a + 1)
            u_store.u_ram.mem[a] = store_model[BANK_WORDS*b+a];
        end
        if (compare_now) begin
          for (a = 0; a < BANK_WORDS; a = a + 1) begin
            if (u_store.u_ram.mem[a] !== store_model[BANK_WORDS*b+a]) begin
              if (mismatches < 8)
                $display("ERROR bank %0d word %0d: store %h model %h", b, a,
                         u_store.u_ram.mem[a], store_model[BANK_WORDS*b+a]);
              mismatches = mismatches + 1;
            end
          end
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Run control
  // ==========================================================================

  integer seed;
  integer random_requests;
  integer total_requests;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("requests=%d", random_requests))
      random_requests = 60;
    total_requests = DIRECTED + random_requests;
    void'($urandom(seed));
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 24)
      rst_n <= 1'b1;
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  // A request is presented at a rising edge and held until it is taken. Each
  // engine has one request at a time, as from the dispatcher, except in the
  // directed part, which gives engines 0 and 1 a second one to fill the queue.
  integer presented = 0;
  integer gap = 0;
  integer presented_count [0:NUM_ENGINES-1];
  integer done_count      [0:NUM_ENGINES-1];
  integer idle_list       [0:NUM_ENGINES-1];
  integer idle_total;
  integer pick;
  integer k;
  integer save_ctx;
  integer restore_ctx;

  initial begin
    for (k = 0; k < NUM_ENGINES; k = k + 1) begin
      presented_count[k] = 0;
      done_count[k] = 0;
    end
  end

  task automatic present(input integer engine, input bit save, input integer save_to,
                         input integer restore_from);
    swap_valid       <= 1'b1;
    swap_engine      <= engine[2:0];
    swap_save        <= save;
    swap_save_ctx    <= save_to[3:0];
    swap_restore_ctx <= restore_from[3:0];
    presented_count[engine] <= presented_count[engine] + 1;
    presented <= presented + 1;
  endtask

  always @(posedge clk) begin
    if (rst_n && cycle > 40 && !(swap_valid && !swap_ready)) begin
      swap_valid <= 1'b0;
      if (gap > 0) begin
        gap <= gap - 1;
      end else if (presented < DIRECTED) begin
        // Request 4 restores the context that request 0 saved. Request 5
        // saves to the context it restores, which swaps the two copies.
        case (presented)
          0: present(0, 1'b1, 1, 5);
          1: present(1, 1'b1, 2, 3);
          2: present(2 % NUM_ENGINES, 1'b0, 0, 9);
          3: present(3 % NUM_ENGINES, 1'b1, 4, 8);
          4: present(0, 1'b1, 5, 1);
          default: present(1, 1'b1, 7, 7);
        endcase
      end else if (presented < total_requests) begin
        idle_total = 0;
        for (k = 0; k < NUM_ENGINES; k = k + 1) begin
          if (presented_count[k] == done_count[k]) begin
            idle_list[idle_total] = k;
            idle_total = idle_total + 1;
          end
        end
        if (idle_total > 0) begin
          pick = idle_list[$urandom_range(idle_total - 1)];
          save_ctx = $urandom_range(15);
          if ($urandom_range(1) == 1)
            restore_ctx = 4 * $urandom_range(3) + save_ctx % 4;
          else
            restore_ctx = $urandom_range(15);
          present(pick, $urandom_range(7) != 0, save_ctx, restore_ctx);
          case ($urandom_range(3))
            0: gap <= 0;
            1: gap <= $urandom_range(8);
            2: gap <= $urandom_range(140, 100);
            default: gap <= $urandom_range(300);
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Engine traffic outside exchanges
  // ==========================================================================

  integer t;

  always @(posedge clk) begin
    for (t = 0; t < NUM_ENGINES; t = t + 1) begin
      local_rd_en[t] <= 1'b0;
      local_wr_en[t] <= 1'b0;
      if (swap_done[t]) begin
        // earliest read after the exchange, of the pair written last
        local_rd_en[t] <= 1'b1;
        local_rd_addr[7*t +: 7] <= 7'd127;
      end else if (rst_n && presented_count[t] == done_count[t]) begin
        local_rd_en[t] <= $urandom_range(1);
        local_rd_addr[7*t +: 7] <= $urandom_range(127);
        if ($urandom_range(7) == 0) begin
          local_wr_en[t] <= 1'b1;
          local_wr_addr[7*t +: 7] <= $urandom_range(127);
          local_wr_data[128*t +: 128] <= {$urandom, $urandom, $urandom, $urandom};
          local_wr_mask[16*t +: 16] <= $urandom_range(65535);
        end
      end
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // accepted requests in order
  integer fifo_engine  [0:FIFO_DEPTH-1];
  bit     fifo_save    [0:FIFO_DEPTH-1];
  integer fifo_save_ctx    [0:FIFO_DEPTH-1];
  integer fifo_restore_ctx [0:FIFO_DEPTH-1];
  longint fifo_accept  [0:FIFO_DEPTH-1];
  integer fifo_head = 0;
  integer fifo_tail = 0;

  // current exchange
  longint read_at [0:PAIRS-1];
  bit     written [0:PAIRS-1];
  integer pair_reads = 0;
  integer pair_writes = 0;
  integer word_reads = 0;
  integer word_writes = 0;
  longint last_pair_write = -1;
  longint last_word_write = -1;
  longint previous_done = 0;
  longint exchange_start;
  longint latency;
  longint first_latency = -1;
  longint longest = 0;
  longint quiet = 0;

  integer errors = 0;
  integer completed = 0;
  integer same_bank = 0;
  integer restore_only = 0;
  integer queue_full_cycles = 0;
  integer local_reads = 0;
  integer outstanding = 0;

  bit     [NUM_ENGINES-1:0] read_pending = {NUM_ENGINES{1'b0}};
  reg     [127:0]           read_expect [0:NUM_ENGINES-1];

  reg     [127:0] old_pairs [0:PAIRS-1];
  reg     [255:0] old_words [0:63];
  reg     [127:0] merged;
  integer m;
  integer q;
  integer engine;
  integer bank;
  integer base;
  integer dones;
  integer which;

  task automatic fail(input string what);
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, what);
    errors = errors + 1;
  endtask

  function automatic integer ones(input [7:0] bits);
    integer count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count = count + bits[i];
    return count;
  endfunction

  function automatic integer first_one(input [7:0] bits);
    for (int i = 0; i < 8; i++)
      if (bits[i])
        return i;
    return -1;
  endfunction

  always @(posedge clk) begin
    compare_now <= 1'b0;
    fill_now <= 1'b0;

    // known patterns in every bank before reset ends
    if (cycle == 2) begin
      for (m = 0; m < PAIRS * NUM_ENGINES; m = m + 1)
        engine_model[m] = {$urandom, $urandom, $urandom, $urandom};
      for (m = 0; m < 4 * BANK_WORDS; m = m + 1)
        store_model[m] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      fill_now <= 1'b1;
    end

    // local read data, one cycle after the read
    for (q = 0; q < NUM_ENGINES; q = q + 1) begin
      if (read_pending[q]) begin
        local_reads = local_reads + 1;
        if (sw_rd_data[128*q +: 128] !== read_expect[q])
          fail($sformatf("engine %0d read %h want %h", q, sw_rd_data[128*q +: 128], read_expect[q]));
      end
      read_pending[q] = local_rd_en[q];
      if (local_rd_en[q])
        read_expect[q] = engine_model[PAIRS*q + local_rd_addr[7*q +: 7]];
      if ((local_rd_en[q] && sw_rd_en[q]) || (local_wr_en[q] && sw_wr_en[q]))
        fail($sformatf("engine %0d accessed by the sequencer outside its exchange", q));
    end

    // control outputs known from the first cycle after reset
    if (rst_n && ^{swap_ready, swap_done, sw_rd_en, sw_wr_en, st_ce, st_we} === 1'bx)
      fail("control output unknown after reset");

    // accepted request
    if (swap_valid && swap_ready) begin
      fifo_engine[fifo_tail % FIFO_DEPTH]      = swap_engine;
      fifo_save[fifo_tail % FIFO_DEPTH]        = swap_save;
      fifo_save_ctx[fifo_tail % FIFO_DEPTH]    = swap_save_ctx;
      fifo_restore_ctx[fifo_tail % FIFO_DEPTH] = swap_restore_ctx;
      fifo_accept[fifo_tail % FIFO_DEPTH]      = cycle;
      fifo_tail = fifo_tail + 1;
    end

    // the queue holds NUM_ENGINES requests, the running one included
    outstanding = fifo_tail - fifo_head - ((swap_valid && swap_ready) ? 1 : 0) - ((swap_done != 0) ? 1 : 0);
    if (rst_n && cycle > 30) begin
      if (swap_ready !== (outstanding < NUM_ENGINES))
        fail($sformatf("swap_ready %b with %0d requests held", swap_ready, outstanding));
      if (swap_valid && !swap_ready)
        queue_full_cycles = queue_full_cycles + 1;
    end

    engine = fifo_engine[fifo_head % FIFO_DEPTH];

    // pair reads of the old history
    if (sw_rd_en != 0) begin
      if (fifo_head == fifo_tail || sw_rd_en != (1 << engine) || !fifo_save[fifo_head % FIFO_DEPTH])
        fail($sformatf("pair read enables %b out of turn", sw_rd_en));
      else begin
        read_at[sw_rd_addr] = cycle;
        pair_reads = pair_reads + 1;
      end
    end

    // pair writes of the new history
    if (sw_wr_en != 0) begin
      if (fifo_head == fifo_tail || sw_wr_en != (1 << engine))
        fail($sformatf("pair write enables %b out of turn", sw_wr_en));
      else begin
        if (fifo_save[fifo_head % FIFO_DEPTH] && read_at[sw_wr_addr] < exchange_start)
          fail($sformatf("pair %0d written before it was read", sw_wr_addr));
        if (written[sw_wr_addr])
          fail($sformatf("pair %0d written twice", sw_wr_addr));
        written[sw_wr_addr] = 1'b1;
        pair_writes = pair_writes + 1;
        last_pair_write = cycle;
      end
    end

    // store accesses
    for (q = 0; q < 4; q = q + 1) begin
      if (st_ce[q]) begin
        if (fifo_head == fifo_tail) begin
          fail($sformatf("bank %0d accessed with no request", q));
        end else if (st_we[q]) begin
          base = 64 * (fifo_save_ctx[fifo_head % FIFO_DEPTH] / 4);
          if (!fifo_save[fifo_head % FIFO_DEPTH] || q != fifo_save_ctx[fifo_head % FIFO_DEPTH] % 4 ||
              st_addr[8*q +: 8] < base || st_addr[8*q +: 8] >= base + 64)
            fail($sformatf("bank %0d write of word %0d out of turn", q, st_addr[8*q +: 8]));
          word_writes = word_writes + 1;
          last_word_write = cycle;
        end else begin
          base = 64 * (fifo_restore_ctx[fifo_head % FIFO_DEPTH] / 4);
          if (q != fifo_restore_ctx[fifo_head % FIFO_DEPTH] % 4 ||
              st_addr[8*q +: 8] < base || st_addr[8*q +: 8] >= base + 64)
            fail($sformatf("bank %0d read of word %0d out of turn", q, st_addr[8*q +: 8]));
          word_reads = word_reads + 1;
        end
      end
    end

    // start of the exchange at the head: taken and the unit free
    if (fifo_head != fifo_tail) begin
      exchange_start = fifo_accept[fifo_head % FIFO_DEPTH] + 1;
      if (previous_done > exchange_start)
        exchange_start = previous_done;
    end

    // end of the exchange
    dones = ones({{(8-NUM_ENGINES){1'b0}}, swap_done});
    if (dones > 1)
      fail($sformatf("swap_done %b on several engines", swap_done));
    if (dones != 0) begin
      which = first_one({{(8-NUM_ENGINES){1'b0}}, swap_done});
      if (fifo_head == fifo_tail) begin
        fail("swap_done with no request");
      end else begin
        if (which != engine)
          fail($sformatf("swap_done for engine %0d, request order wants %0d", which, engine));
        latency = cycle - exchange_start;
        if (latency > 140)
          fail($sformatf("exchange took %0d cycles", latency));
        if (first_latency < 0)
          first_latency = latency;
        else if (latency != first_latency)
          fail($sformatf("exchange took %0d cycles, the first took %0d", latency, first_latency));
        if (latency > longest)
          longest = latency;
        if (last_pair_write >= cycle)
          fail("swap_done before the last pair write landed");
        if (last_word_write >= cycle)
          fail("swap_done before the last store write was issued");
        if (pair_writes != PAIRS || word_reads != 64)
          fail($sformatf("restore wrote %0d pairs from %0d words", pair_writes, word_reads));
        if (fifo_save[fifo_head % FIFO_DEPTH] && (pair_reads != PAIRS || word_writes != 64))
          fail($sformatf("save read %0d pairs into %0d words", pair_reads, word_writes));
        if (!fifo_save[fifo_head % FIFO_DEPTH] && (pair_reads != 0 || word_writes != 0))
          fail($sformatf("restore only read %0d pairs and wrote %0d words", pair_reads, word_writes));

        // the exchange in the model, from the old contents of both sides
        bank = fifo_restore_ctx[fifo_head % FIFO_DEPTH] % 4;
        base = BANK_WORDS * bank + 64 * (fifo_restore_ctx[fifo_head % FIFO_DEPTH] / 4);
        for (m = 0; m < 64; m = m + 1)
          old_words[m] = store_model[base + m];
        for (m = 0; m < PAIRS; m = m + 1)
          old_pairs[m] = engine_model[PAIRS * engine + m];
        for (m = 0; m < 64; m = m + 1) begin
          engine_model[PAIRS * engine + 2 * m]     = old_words[m][127:0];
          engine_model[PAIRS * engine + 2 * m + 1] = old_words[m][255:128];
        end
        if (fifo_save[fifo_head % FIFO_DEPTH]) begin
          bank = fifo_save_ctx[fifo_head % FIFO_DEPTH] % 4;
          base = BANK_WORDS * bank + 64 * (fifo_save_ctx[fifo_head % FIFO_DEPTH] / 4);
          for (m = 0; m < 64; m = m + 1)
            store_model[base + m] = {old_pairs[2 * m + 1], old_pairs[2 * m]};
          if (fifo_save_ctx[fifo_head % FIFO_DEPTH] % 4 == fifo_restore_ctx[fifo_head % FIFO_DEPTH] % 4)
            same_bank = same_bank + 1;
        end else begin
          restore_only = restore_only + 1;
        end

        compare_now <= 1'b1;
        completed = completed + 1;
        done_count[which] <= done_count[which] + 1;
        previous_done = cycle;
        fifo_head = fifo_head + 1;
        for (m = 0; m < PAIRS; m = m + 1) begin
          read_at[m] = -1;
          written[m] = 1'b0;
        end
        pair_reads = 0;
        pair_writes = 0;
        word_reads = 0;
        word_writes = 0;
        last_pair_write = -1;
        last_word_write = -1;
      end
    end

    // local writes land at this edge
    for (q = 0; q < NUM_ENGINES; q = q + 1) begin
      if (local_wr_en[q]) begin
        merged = engine_model[PAIRS*q + local_wr_addr[7*q +: 7]];
        for (m = 0; m < 16; m = m + 1)
          if (local_wr_mask[16*q + m])
            merged[8*m +: 8] = local_wr_data[128*q + 8*m +: 8];
        engine_model[PAIRS*q + local_wr_addr[7*q +: 7]] = merged;
      end
    end

    // a stalled queue
    if (fifo_head != fifo_tail && dones == 0)
      quiet = quiet + 1;
    else
      quiet = 0;
    if (quiet > 600) begin
      $display("BENCH FAIL no swap_done for 600 cycles");
      $finish;
    end

    // end of the run
    if (presented == total_requests && fifo_head == fifo_tail && !swap_valid && cycle > 100) begin
      if (quiet == 0 && previous_done + 8 == cycle) begin
        $display("exchanges %0d (same bank %0d, restore only %0d), cycles %0d, queue full %0d cycles, local reads %0d",
                 completed, same_bank, restore_only, first_latency, queue_full_cycles, local_reads);
        finish_run();
      end
    end
  end

  task automatic finish_run();
    integer total;
    total = errors + mismatches;
    if (completed != total_requests)
      total = total + 1;
    if (queue_full_cycles == 0 || same_bank == 0 || restore_only == 0) begin
      $display("ERROR a directed case did not occur");
      total = total + 1;
    end
    $display("exchange cycles %0d, longest %0d", first_latency, longest);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL errors %0d", total);
    $finish;
  endtask

endmodule
