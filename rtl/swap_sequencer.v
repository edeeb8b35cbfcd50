// ============================================================================
// swap_sequencer.v : history exchange between engines and context store
// ============================================================================

module swap_sequencer #(
  parameter NUM_ENGINES = 4
) (
  input                          clk,
  input                          rst_n,

  input                          swap_valid,
  output                         swap_ready,
  input  [2:0]                   swap_engine,
  input                          swap_save,
  input  [3:0]                   swap_save_ctx,
  input  [3:0]                   swap_restore_ctx,
  output [NUM_ENGINES-1:0]       swap_done,

  output [NUM_ENGINES-1:0]       sw_rd_en,
  output [6:0]                   sw_rd_addr,
  input  [128*NUM_ENGINES-1:0]   sw_rd_data,
  output [NUM_ENGINES-1:0]       sw_wr_en,
  output [6:0]                   sw_wr_addr,
  output [127:0]                 sw_wr_data,

  output [3:0]                   st_ce,
  output [3:0]                   st_we,
  output [31:0]                  st_addr,
  output [1023:0]                st_wdata,
  input  [1023:0]                st_rdata
);

  // Step s of an exchange sets up the port registers for step s + 1. Store
  // word k of the restored context is read in step 2k + 1 and pair p of the
  // old history in step p + 2. The new pair p is written in step p + 4 and
  // store word k of the saved context in step 2k + 6, so the store is read
  // in odd steps and written in even ones, never twice in one cycle. Every
  // exchange takes the same steps, with swap_done in step 133.
  localparam [7:0] LAST_STEP        = 8'd132;
  localparam [7:0] LAST_READ_WORD   = 8'd126;
  localparam [7:0] FIRST_WRITE_WORD = 8'd5;
  localparam [7:0] LAST_WRITE_WORD  = 8'd131;
  localparam [7:0] FIRST_READ_PAIR  = 8'd1;
  localparam [7:0] LAST_READ_PAIR   = 8'd128;
  localparam [7:0] FIRST_WRITE_PAIR = 8'd3;
  localparam [7:0] LAST_WRITE_PAIR  = 8'd130;

  localparam       ENTRY      = 12;
  localparam [2:0] QUEUE_FULL = NUM_ENGINES[2:0];

  genvar e;
  genvar b;
  genvar i;
  integer half;
  integer source;

  // ==========================================================================
  // Request queue
  // ==========================================================================

  // The head entry is the exchange in progress. It stays in slot 0 until the
  // exchange ends, so no read multiplexer sits on the head.
  reg  [ENTRY*NUM_ENGINES-1:0] queue;
  reg  [2:0]                   count;
  reg  [7:0]                   step;

  wire [ENTRY-1:0] request;
  wire             active;
  wire             finish;
  wire             push;
  wire [2:0]       write_slot;

  assign request    = {swap_restore_ctx, swap_save_ctx, swap_save, swap_engine};
  assign active     = count != 3'd0;
  assign finish     = active & (step == LAST_STEP);
  assign swap_ready = count != QUEUE_FULL;
  assign push       = swap_valid & swap_ready;
  assign write_slot = finish ? count - 3'd1 : count;

  generate
    for (i = 0; i < NUM_ENGINES; i = i + 1) begin : g_slot
      if (i < NUM_ENGINES - 1) begin : g_shift
        always @(posedge clk) begin
          if (push & (write_slot == i))
            queue[ENTRY*i +: ENTRY] <= request;
          else if (finish)
            queue[ENTRY*i +: ENTRY] <= queue[ENTRY*(i+1) +: ENTRY];
        end
      end else begin : g_tail
        always @(posedge clk) begin
          if (push & (write_slot == i))
            queue[ENTRY*i +: ENTRY] <= request;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      count <= 3'd0;
    else
      count <= count + {2'd0, push} - {2'd0, finish};
  end

  // ==========================================================================
  // Step counter and head decode
  // ==========================================================================

  wire [2:0]             head_engine;
  wire                   head_save;
  wire [3:0]             head_save_ctx;
  wire [3:0]             head_restore_ctx;
  wire [NUM_ENGINES-1:0] engine_hot;
  wire [3:0]             save_bank_hot;
  wire [3:0]             restore_bank_hot;

  assign head_engine      = queue[2:0];
  assign head_save        = queue[3];
  assign head_save_ctx    = queue[7:4];
  assign head_restore_ctx = queue[11:8];

  generate
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : g_engine_hot
      assign engine_hot[e] = head_engine == e;
    end
    for (b = 0; b < 4; b = b + 1) begin : g_bank_hot
      assign save_bank_hot[b]    = head_save_ctx[1:0] == b;
      assign restore_bank_hot[b] = head_restore_ctx[1:0] == b;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      step <= 8'd0;
    else if (finish | ~active)
      step <= 8'd0;
    else
      step <= step + 8'd1;
  end

  // access windows
  wire       word_read;
  wire       word_write;
  wire       pair_read;
  wire       pair_write;
  wire [5:0] read_word;
  wire [5:0] write_word;

  assign word_read  = active & ~step[0] & (step <= LAST_READ_WORD);
  assign word_write = active & head_save & step[0] & (step >= FIRST_WRITE_WORD) & (step <= LAST_WRITE_WORD);
  assign pair_read  = active & head_save & (step >= FIRST_READ_PAIR) & (step <= LAST_READ_PAIR);
  assign pair_write = active & (step >= FIRST_WRITE_PAIR) & (step <= LAST_WRITE_PAIR);
  assign read_word  = step[6:1];
  assign write_word = step[6:1] - 6'd2;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  reg  [3:0]             store_ce;
  reg                    store_we;
  reg  [7:0]             store_addr;
  reg  [NUM_ENGINES-1:0] pair_rd_en;
  reg  [6:0]             pair_rd_addr;
  reg  [NUM_ENGINES-1:0] pair_wr_en;
  reg  [6:0]             pair_wr_addr;
  reg  [NUM_ENGINES-1:0] done_pulse;

  always @(posedge clk) begin
    if (!rst_n) begin
      store_ce   <= 4'd0;
      store_we   <= 1'b0;
      pair_rd_en <= {NUM_ENGINES{1'b0}};
      pair_wr_en <= {NUM_ENGINES{1'b0}};
      done_pulse <= {NUM_ENGINES{1'b0}};
    end else begin
      store_ce   <= ({4{word_read}} & restore_bank_hot) | ({4{word_write}} & save_bank_hot);
      store_we   <= word_write;
      pair_rd_en <= {NUM_ENGINES{pair_read}} & engine_hot;
      pair_wr_en <= {NUM_ENGINES{pair_write}} & engine_hot;
      done_pulse <= {NUM_ENGINES{finish}} & engine_hot;
    end
  end

  always @(posedge clk) begin
    store_addr   <= word_write ? {head_save_ctx[3:2], write_word} : {head_restore_ctx[3:2], read_word};
    pair_rd_addr <= step[6:0] - 7'd1;
    pair_wr_addr <= step[6:0] - 7'd3;
  end

  assign st_ce      = store_ce;
  assign st_we      = {4{store_we}};
  assign st_addr    = {4{store_addr}};
  assign sw_rd_en   = pair_rd_en;
  assign sw_rd_addr = pair_rd_addr;
  assign sw_wr_en   = pair_wr_en;
  assign sw_wr_addr = pair_wr_addr;
  assign swap_done  = done_pulse;

  // ==========================================================================
  // Read data capture
  // ==========================================================================

  // SRAM read data go straight into a register of their own source, one
  // cycle after the read, and are selected only from there. Store read data
  // must be taken in that cycle, because a write to the same bank at the
  // next edge drives the old word of its own address onto the outputs.
  reg  [3:0]                   bank_capture;
  reg  [NUM_ENGINES-1:0]       engine_capture;
  reg                          capture_odd;
  reg                          stage_even;
  reg                          stage_odd;
  reg  [1023:0]                bank_data;
  reg  [128*NUM_ENGINES-1:0]   pair_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_capture   <= 4'd0;
      engine_capture <= {NUM_ENGINES{1'b0}};
      stage_even     <= 1'b0;
      stage_odd      <= 1'b0;
    end else begin
      bank_capture   <= store_ce & ~{4{store_we}};
      engine_capture <= pair_rd_en;
      stage_even     <= (|engine_capture) & ~capture_odd;
      stage_odd      <= (|engine_capture) & capture_odd;
    end
  end

  always @(posedge clk) begin
    capture_odd <= pair_rd_addr[0];
  end

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_bank_data
      always @(posedge clk) begin
        if (bank_capture[b])
          bank_data[256*b +: 256] <= st_rdata[256*b +: 256];
      end
    end
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : g_pair_data
      always @(posedge clk) begin
        if (engine_capture[e])
          pair_data[128*e +: 128] <= sw_rd_data[128*e +: 128];
      end
    end
  endgenerate

  // ==========================================================================
  // Restore path
  // ==========================================================================

  // Bit 2b of restore_select takes the low half of bank b's word (an even
  // pair) and bit 2b + 1 its high half (an odd pair).
  wire [7:0]   next_select;
  reg  [7:0]   restore_select;
  reg  [127:0] restore_pair;
  reg  [127:0] write_data;

  generate
    for (b = 0; b < 4; b = b + 1) begin : g_select
      assign next_select[2*b]   = restore_bank_hot[b] & ~step[0];
      assign next_select[2*b+1] = restore_bank_hot[b] & step[0];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      restore_select <= 8'd0;
    else
      restore_select <= next_select;
  end

  always @* begin
    restore_pair = 128'd0;
    for (half = 0; half < 8; half = half + 1)
      restore_pair = restore_pair | ({128{restore_select[half]}} & bank_data[128*half +: 128]);
  end

  always @(posedge clk) begin
    write_data <= restore_pair;
  end

  assign sw_wr_data = write_data;

  // ==========================================================================
  // Save path
  // ==========================================================================

  reg  [NUM_ENGINES-1:0] save_select;
  reg  [127:0]           save_pair;
  reg  [255:0]           store_word;

  always @(posedge clk) begin
    if (!rst_n)
      save_select <= {NUM_ENGINES{1'b0}};
    else
      save_select <= engine_hot;
  end

  always @* begin
    save_pair = 128'd0;
    for (source = 0; source < NUM_ENGINES; source = source + 1)
      save_pair = save_pair | ({128{save_select[source]}} & pair_data[128*source +: 128]);
  end

  always @(posedge clk) begin
    if (stage_even)
      store_word[127:0] <= save_pair;
  end

  always @(posedge clk) begin
    if (stage_odd)
      store_word[255:128] <= save_pair;
  end

  assign st_wdata = {4{store_word}};

endmodule
