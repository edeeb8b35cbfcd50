// ============================================================================
// lzs_decomp.v : multichannel LZS decompressor, top level
// ============================================================================

module lzs_decomp #(
  parameter NUM_ENGINES = 4,
  parameter CTX_CREDITS = 3,
  parameter SCAN_CHAINS = 8
) (
  input                    clk,
  input                    rst_n,
  input                    pclk,
  input                    presetn,

  // ingress
  input                    in_valid,
  output                   in_ready,
  input  [63:0]            in_data,
  input  [3:0]             in_ctx,
  input                    in_sop,
  input                    in_eop,
  input  [3:0]             in_bytes,
  input                    in_stateless,
  output                   in_credit_valid,
  output [3:0]             in_credit_ctx,

  // egress
  output                   out_valid,
  input                    out_ready,
  output [63:0]            out_data,
  output [3:0]             out_ctx,
  output                   out_sop,
  output                   out_eop,
  output [3:0]             out_bytes,
  output                   out_error,

  // APB and interrupt
  input                    apb_psel,
  input                    apb_penable,
  input                    apb_pwrite,
  input  [11:0]            apb_paddr,
  input  [31:0]            apb_pwdata,
  output [31:0]            apb_prdata,
  output                   apb_pready,
  output                   apb_pslverr,
  output                   apb_irq,

  // test
  input                    scan_mode,
  input                    scan_en,
  input  [SCAN_CHAINS-1:0] scan_in,
  output [SCAN_CHAINS-1:0] scan_out
);

  localparam STORE_BANKS = 4;

  // The chains are stitched by the flow.
  assign scan_out = {SCAN_CHAINS{1'b0}};

  // ==========================================================================
  // Reset trees
  // ==========================================================================

  // core clock
  wire                   core_sync_rst_n;
  wire                   core_gate_rst_n;
  reg                    core_rst_common_n;
  reg                    ingress_rst_n;
  reg  [NUM_ENGINES-1:0] engine_rst_n;
  reg                    swap_rst_n;
  reg                    egress_rst_n;
  reg                    regs_rst_n;

  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_sync_rst_n),
    .gate_rst_n (core_gate_rst_n)
  );

  always @(posedge clk) begin
    core_rst_common_n <= core_sync_rst_n;
  end

  always @(posedge clk) begin
    ingress_rst_n <= core_rst_common_n;
    engine_rst_n  <= {NUM_ENGINES{core_rst_common_n}};
    swap_rst_n    <= core_rst_common_n;
    egress_rst_n  <= core_rst_common_n;
    regs_rst_n    <= core_rst_common_n;
  end

  // APB clock
  wire apb_sync_rst_n;
  wire apb_gate_rst_n;
  reg  apb_rst_common_n;
  reg  regs_presetn;

  reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .sync_rst_n (apb_sync_rst_n),
    .gate_rst_n (apb_gate_rst_n)
  );

  always @(posedge pclk) begin
    apb_rst_common_n <= apb_sync_rst_n;
    regs_presetn     <= apb_rst_common_n;
  end

  // The APB side also needs the core reset in its own clock, to clear its
  // handshake registers and to refuse core registers while the core is down.
  // It feeds the register block alone and gets a single flop, so that
  // STATUS.CORE_RESET clears within 3 pclk cycles of the release.
  wire core_pclk_sync_rst_n;
  reg  regs_pclk_core_rst_n;

  reset_sync u_core_reset_pclk (
    .clk        (pclk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_pclk_sync_rst_n),
    .gate_rst_n ()
  );

  always @(posedge pclk) begin
    regs_pclk_core_rst_n <= core_pclk_sync_rst_n;
  end

  // Port handshakes and interrupt
  // The units clear their port flops through the tree, two edges after the
  // synchronizer. Each handshake is also gated with the synchronizer's second
  // stage, which falls with the reset port, so that no transfer is taken while
  // the logic behind a port is in reset. The units see the same gating on the
  // other side of each handshake, so they never count a transfer that the
  // port refused. The register block keeps its select while it is itself in
  // reset, where it only samples read data, because in scan_mode its release
  // and the gate's fall on one edge and a read started before them would
  // otherwise complete unsampled.
  wire ingress_valid;
  wire ingress_ready;
  wire ingress_credit_valid;
  wire egress_valid;
  wire egress_ready;
  wire regs_psel;
  wire regs_pready;
  wire regs_irq;

  assign ingress_valid   = in_valid & core_gate_rst_n;
  assign in_ready        = ingress_ready & core_gate_rst_n;
  assign in_credit_valid = ingress_credit_valid & core_gate_rst_n;
  assign out_valid       = egress_valid & core_gate_rst_n;
  assign egress_ready    = out_ready & core_gate_rst_n;
  assign regs_psel       = apb_psel & (apb_gate_rst_n | ~regs_presetn);
  assign apb_pready      = regs_pready & apb_gate_rst_n;
  assign apb_irq         = regs_irq & apb_gate_rst_n;

  // ==========================================================================
  // Internal buses
  // ==========================================================================

  // assignment and beats
  wire [NUM_ENGINES-1:0]    asg_valid;
  wire [3:0]                asg_ctx;
  wire                      asg_reject;
  wire                      asg_load;
  wire [10:0]               asg_wptr;
  wire                      asg_full;
  wire                      asg_swap;
  wire [NUM_ENGINES-1:0]    beat_valid;
  wire [NUM_ENGINES-1:0]    beat_ready;
  wire [63:0]               beat_data;
  wire [3:0]                beat_bytes;
  wire                      beat_eop;
  wire                      beat_bad;
  wire [NUM_ENGINES-1:0]    abort;
  wire [NUM_ENGINES-1:0]    abort_ack;
  wire [NUM_ENGINES-1:0]    done;
  wire [11*NUM_ENGINES-1:0] hist_wptr;
  wire [NUM_ENGINES-1:0]    hist_full;
  wire [NUM_ENGINES-1:0]    ev_decode;

  // swap requests
  wire                      swap_valid;
  wire                      swap_ready;
  wire [2:0]                swap_engine;
  wire                      swap_save;
  wire [3:0]                swap_save_ctx;
  wire [3:0]                swap_restore_ctx;
  wire [NUM_ENGINES-1:0]    swap_done;

  // history and store ports of the swap sequencer
  wire [NUM_ENGINES-1:0]     sw_rd_en;
  wire [6:0]                 sw_rd_addr;
  wire [128*NUM_ENGINES-1:0] sw_rd_data;
  wire [NUM_ENGINES-1:0]     sw_wr_en;
  wire [6:0]                 sw_wr_addr;
  wire [127:0]               sw_wr_data;
  wire [STORE_BANKS-1:0]     st_ce;
  wire [STORE_BANKS-1:0]     st_we;
  wire [8*STORE_BANKS-1:0]   st_addr;
  wire [256*STORE_BANKS-1:0] st_wdata;
  wire [256*STORE_BANKS-1:0] st_rdata;

  // engine output FIFO heads
  wire [NUM_ENGINES-1:0]    ob_valid;
  wire [NUM_ENGINES-1:0]    ob_ready;
  wire [64*NUM_ENGINES-1:0] ob_data;
  wire [4*NUM_ENGINES-1:0]  ob_bytes;
  wire [NUM_ENGINES-1:0]    ob_sop;
  wire [NUM_ENGINES-1:0]    ob_eop;
  wire [NUM_ENGINES-1:0]    ob_error;
  wire [4*NUM_ENGINES-1:0]  ob_ctx;
  wire                      drain_valid;
  wire [3:0]                drain_ctx;

  // commands and events
  wire                      cmd_valid;
  wire [1:0]                cmd_op;
  wire [3:0]                cmd_ctx;
  wire                      ev_framing;
  wire                      ev_overflow;
  wire                      ev_flush;

  // ==========================================================================
  // Ingress dispatcher
  // ==========================================================================

  ingress_dispatch #(
    .NUM_ENGINES (NUM_ENGINES),
    .CTX_CREDITS (CTX_CREDITS)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (ingress_rst_n),
    .in_valid         (ingress_valid),
    .in_ready         (ingress_ready),
    .in_data          (in_data),
    .in_ctx           (in_ctx),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .in_bytes         (in_bytes),
    .in_stateless     (in_stateless),
    .in_credit_valid  (ingress_credit_valid),
    .in_credit_ctx    (in_credit_ctx),
    .asg_valid        (asg_valid),
    .asg_ctx          (asg_ctx),
    .asg_reject       (asg_reject),
    .asg_load         (asg_load),
    .asg_wptr         (asg_wptr),
    .asg_full         (asg_full),
    .asg_swap         (asg_swap),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_data        (beat_data),
    .beat_bytes       (beat_bytes),
    .beat_eop         (beat_eop),
    .beat_bad         (beat_bad),
    .abort            (abort),
    .abort_ack        (abort_ack),
    .done             (done),
    .hist_wptr        (hist_wptr),
    .hist_full        (hist_full),
    .swap_valid       (swap_valid),
    .swap_ready       (swap_ready),
    .swap_engine      (swap_engine),
    .swap_save        (swap_save),
    .swap_save_ctx    (swap_save_ctx),
    .swap_restore_ctx (swap_restore_ctx),
    .swap_done        (swap_done),
    .drain_valid      (drain_valid),
    .drain_ctx        (drain_ctx),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_ctx          (cmd_ctx),
    .ev_framing       (ev_framing),
    .ev_overflow      (ev_overflow),
    .ev_flush         (ev_flush)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  genvar e;

  generate
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin : g_engine
      lzs_engine u_engine (
        .clk         (clk),
        .rst_n       (engine_rst_n[e]),
        .scan_en     (scan_en),
        .asg_valid   (asg_valid[e]),
        .asg_ctx     (asg_ctx),
        .asg_reject  (asg_reject),
        .asg_load    (asg_load),
        .asg_wptr    (asg_wptr),
        .asg_full    (asg_full),
        .asg_swap    (asg_swap),
        .beat_valid  (beat_valid[e]),
        .beat_ready  (beat_ready[e]),
        .beat_data   (beat_data),
        .beat_bytes  (beat_bytes),
        .beat_eop    (beat_eop),
        .beat_bad    (beat_bad),
        .abort       (abort[e]),
        .abort_ack   (abort_ack[e]),
        .done        (done[e]),
        .hist_wptr   (hist_wptr[11*e +: 11]),
        .hist_full   (hist_full[e]),
        .ev_decode   (ev_decode[e]),
        .swap_done   (swap_done[e]),
        .sw_rd_en    (sw_rd_en[e]),
        .sw_rd_addr  (sw_rd_addr),
        .sw_rd_data  (sw_rd_data[128*e +: 128]),
        .sw_wr_en    (sw_wr_en[e]),
        .sw_wr_addr  (sw_wr_addr),
        .sw_wr_data  (sw_wr_data),
        .ob_valid    (ob_valid[e]),
        .ob_ready    (ob_ready[e]),
        .ob_data     (ob_data[64*e +: 64]),
        .ob_bytes    (ob_bytes[4*e +: 4]),
        .ob_sop      (ob_sop[e]),
        .ob_eop      (ob_eop[e]),
        .ob_error    (ob_error[e]),
        .ob_ctx      (ob_ctx[4*e +: 4])
      );
    end
  endgenerate

  // ==========================================================================
  // Save/restore unit and context store
  // ==========================================================================

  swap_sequencer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_swap (
    .clk              (clk),
    .rst_n            (swap_rst_n),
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

  genvar b;

  generate
    for (b = 0; b < STORE_BANKS; b = b + 1) begin : g_store
      context_bank u_store (
        .clk     (clk),
        .scan_en (scan_en),
        .ce      (st_ce[b]),
        .we      (st_we[b]),
        .addr    (st_addr[8*b +: 8]),
        .wdata   (st_wdata[256*b +: 256]),
        .rdata   (st_rdata[256*b +: 256])
      );
    end
  endgenerate

  // ==========================================================================
  // Egress merger
  // ==========================================================================

  egress_merge #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_egress (
    .clk         (clk),
    .rst_n       (egress_rst_n),
    .ob_valid    (ob_valid),
    .ob_ready    (ob_ready),
    .ob_data     (ob_data),
    .ob_bytes    (ob_bytes),
    .ob_sop      (ob_sop),
    .ob_eop      (ob_eop),
    .ob_error    (ob_error),
    .ob_ctx      (ob_ctx),
    .out_valid   (egress_valid),
    .out_ready   (egress_ready),
    .out_data    (out_data),
    .out_ctx     (out_ctx),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_bytes   (out_bytes),
    .out_error   (out_error),
    .drain_valid (drain_valid),
    .drain_ctx   (drain_ctx)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  apb_regs #(
    .NUM_ENGINES (NUM_ENGINES),
    .CTX_CREDITS (CTX_CREDITS)
  ) u_regs (
    .pclk            (pclk),
    .presetn         (regs_presetn),
    .pclk_core_rst_n (regs_pclk_core_rst_n),
    .apb_psel        (regs_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (regs_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (regs_irq),
    .clk             (clk),
    .rst_n           (regs_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_ctx         (cmd_ctx),
    .ev_decode       (ev_decode),
    .ev_framing      (ev_framing),
    .ev_overflow     (ev_overflow),
    .ev_flush        (ev_flush),
    .ev_packet       (drain_valid)
  );

endmodule
