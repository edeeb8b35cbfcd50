// ============================================================================
// apb_regs.v : APB3 registers and clock-crossing handshakes
// ============================================================================

module apb_regs #(
  parameter NUM_ENGINES = 4,
  parameter CTX_CREDITS = 3
) (
  input                    pclk,
  input                    presetn,
  input                    pclk_core_rst_n,

  input                    apb_psel,
  input                    apb_penable,
  input                    apb_pwrite,
  input  [11:0]            apb_paddr,
  input  [31:0]            apb_pwdata,
  output reg [31:0]        apb_prdata,
  output                   apb_pready,
  output reg               apb_pslverr,
  output reg               apb_irq,

  input                    clk,
  input                    rst_n,

  output                   cmd_valid,
  output [1:0]             cmd_op,
  output [3:0]             cmd_ctx,

  input  [NUM_ENGINES-1:0] ev_decode,
  input                    ev_framing,
  input                    ev_overflow,
  input                    ev_flush,
  input                    ev_packet
);

  localparam [31:0] ID_VALUE     = 32'h4C5A_4401;
  localparam [31:0] ENGINES_WORD = NUM_ENGINES;
  localparam [31:0] CREDITS_WORD = CTX_CREDITS;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  reg          cmd_req;
  reg  [1:0]   cmd_held_op;
  reg  [3:0]   cmd_held_ctx;
  wire         cmd_ack;
  reg          snap_req;
  wire         snap_ack;
  wire [159:0] snap_hold;
  wire         irq_req;
  wire [2:0]   irq_bits;
  reg          irq_ack;

  core_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_core (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_req      (cmd_req),
    .cmd_held_op  (cmd_held_op),
    .cmd_held_ctx (cmd_held_ctx),
    .cmd_ack      (cmd_ack),
    .snap_req     (snap_req),
    .snap_ack     (snap_ack),
    .snap_hold    (snap_hold),
    .irq_req      (irq_req),
    .irq_bits     (irq_bits),
    .irq_ack      (irq_ack),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_ctx      (cmd_ctx),
    .ev_decode    (ev_decode),
    .ev_framing   (ev_framing),
    .ev_overflow  (ev_overflow),
    .ev_flush     (ev_flush),
    .ev_packet    (ev_packet)
  );

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  wire cmd_ack_sync;
  wire snap_ack_sync;
  wire irq_req_sync;

  bit_sync u_cmd_ack_sync (
    .clk (pclk),
    .d   (cmd_ack),
    .q   (cmd_ack_sync)
  );

  bit_sync u_snap_ack_sync (
    .clk (pclk),
    .d   (snap_ack),
    .q   (snap_ack_sync)
  );

  bit_sync u_irq_req_sync (
    .clk (pclk),
    .d   (irq_req),
    .q   (irq_req_sync)
  );

  // --------------------------------------------------------------------------
  // Address decode and access checks
  // --------------------------------------------------------------------------

  wire [9:0] word;

  assign word = apb_paddr[11:2];

  wire sel_id;
  wire sel_config;
  wire sel_cmd;
  wire sel_status;
  wire sel_snap;
  wire sel_cnt_decode;
  wire sel_cnt_framing;
  wire sel_cnt_overflow;
  wire sel_cnt_flush;
  wire sel_cnt_packets;
  wire sel_irq_status;
  wire sel_irq_enable;

  assign sel_id           = (word == 10'h000);
  assign sel_config       = (word == 10'h001);
  assign sel_cmd          = (word == 10'h004);
  assign sel_status       = (word == 10'h005);
  assign sel_snap         = (word == 10'h006);
  assign sel_cnt_decode   = (word == 10'h008);
  assign sel_cnt_framing  = (word == 10'h009);
  assign sel_cnt_overflow = (word == 10'h00A);
  assign sel_cnt_flush    = (word == 10'h00B);
  assign sel_cnt_packets  = (word == 10'h00C);
  assign sel_irq_status   = (word == 10'h010);
  assign sel_irq_enable   = (word == 10'h011);

  wire mapped;
  wire core_register;
  wire core_down;
  wire cmd_busy;
  wire snap_busy;
  wire access_error;

  assign mapped = sel_id | sel_config | sel_cmd | sel_status | sel_snap
                | sel_cnt_decode | sel_cnt_framing | sel_cnt_overflow
                | sel_cnt_flush | sel_cnt_packets | sel_irq_status | sel_irq_enable;

  assign core_register = sel_cmd | sel_snap | sel_cnt_decode | sel_cnt_framing
                       | sel_cnt_overflow | sel_cnt_flush | sel_cnt_packets;

  assign core_down = ~pclk_core_rst_n;

  assign access_error = ~mapped
                      | (core_register & core_down)
                      | (apb_pwrite & sel_cmd & cmd_busy)
                      | (apb_pwrite & sel_snap & snap_busy);

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  reg  [31:0] cnt_decode;
  reg  [31:0] cnt_framing;
  reg  [31:0] cnt_overflow;
  reg  [31:0] cnt_flush;
  reg  [31:0] cnt_packets;
  reg  [3:0]  irq_status;
  reg  [3:0]  irq_enable;
  reg  [31:0] read_value;

  always @* begin
    read_value = 32'd0;
    if (sel_id) begin
      read_value = ID_VALUE;
    end
    if (sel_config) begin
      read_value = {19'd0, 5'd16, CREDITS_WORD[3:0], ENGINES_WORD[3:0]};
    end
    if (sel_cmd) begin
      read_value = {22'd0, cmd_held_op, 4'd0, cmd_held_ctx};
    end
    if (sel_status) begin
      read_value = {29'd0, core_down, snap_busy, cmd_busy};
    end
    if (sel_cnt_decode) begin
      read_value = cnt_decode;
    end
    if (sel_cnt_framing) begin
      read_value = cnt_framing;
    end
    if (sel_cnt_overflow) begin
      read_value = cnt_overflow;
    end
    if (sel_cnt_flush) begin
      read_value = cnt_flush;
    end
    if (sel_cnt_packets) begin
      read_value = cnt_packets;
    end
    if (sel_irq_status) begin
      read_value = {28'd0, irq_status};
    end
    if (sel_irq_enable) begin
      read_value = {28'd0, irq_enable};
    end
  end

  // --------------------------------------------------------------------------
  // APB response
  // --------------------------------------------------------------------------

  // Read data and error are sampled in every cycle of a transfer before it
  // completes, so all three response outputs leave straight from flops and
  // meet the 2.5 ns budgets on both sides of the port. Sampling goes on in
  // reset too, because the registers then hold the values that a transfer
  // completing in the first cycle after the release must return.
  wire sample;
  wire complete;

  assign apb_pready = presetn;
  assign sample     = apb_psel & ~(apb_penable & apb_pready);
  assign complete   = apb_psel & apb_penable & apb_pready;

  always @(posedge pclk) begin
    if (sample) begin
      apb_pslverr <= access_error;
      apb_prdata  <= access_error ? 32'd0 : read_value;
    end else if (!presetn) begin
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end
  end

  wire write_ok;

  assign write_ok = complete & apb_pwrite & ~apb_pslverr;

  // --------------------------------------------------------------------------
  // Command handshake
  // --------------------------------------------------------------------------

  // A core reset clears the request side too, so no command outlives it.
  wire handshake_rst_n;
  wire cmd_start;
  wire cmd_done;
  reg  cmd_wait;

  assign handshake_rst_n = presetn & pclk_core_rst_n;
  assign cmd_start       = write_ok & sel_cmd & (apb_pwdata[9:8] != 2'd0) & (apb_pwdata[9:8] != 2'd3);
  assign cmd_done        = cmd_wait & ~cmd_ack_sync;
  assign cmd_busy        = cmd_req | cmd_wait | cmd_ack_sync;

  always @(posedge pclk) begin
    if (!handshake_rst_n) begin
      cmd_req      <= 1'b0;
      cmd_wait     <= 1'b0;
      cmd_held_op  <= 2'd0;
      cmd_held_ctx <= 4'd0;
    end else if (cmd_start) begin
      cmd_req      <= 1'b1;
      cmd_held_op  <= apb_pwdata[9:8];
      cmd_held_ctx <= apb_pwdata[3:0];
    end else if (cmd_req & cmd_ack_sync) begin
      cmd_req  <= 1'b0;
      cmd_wait <= 1'b1;
    end else if (cmd_done) begin
      cmd_wait <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Counter snapshot
  // --------------------------------------------------------------------------

  wire snap_start;
  wire snap_capture;

  assign snap_start   = write_ok & sel_snap & apb_pwdata[0];
  assign snap_capture = snap_req & snap_ack_sync;
  assign snap_busy    = snap_req | snap_ack_sync;

  always @(posedge pclk) begin
    if (!handshake_rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_start) begin
      snap_req <= 1'b1;
    end else if (snap_capture) begin
      snap_req <= 1'b0;
    end
  end

  always @(posedge pclk) begin
    if (!handshake_rst_n) begin
      cnt_decode   <= 32'd0;
      cnt_framing  <= 32'd0;
      cnt_overflow <= 32'd0;
      cnt_flush    <= 32'd0;
      cnt_packets  <= 32'd0;
    end else if (snap_capture) begin
      cnt_decode   <= snap_hold[31:0];
      cnt_framing  <= snap_hold[63:32];
      cnt_overflow <= snap_hold[95:64];
      cnt_flush    <= snap_hold[127:96];
      cnt_packets  <= snap_hold[159:128];
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt
  // --------------------------------------------------------------------------

  // The core's event bits are first taken into a plain enabled register,
  // so that nothing but the synchronized request qualifies the crossing.
  // The acknowledge rises only with the update of IRQ_STATUS, so an APB
  // reset between the two makes the core's request count again.
  wire       irq_take;
  reg  [2:0] irq_received;
  reg        irq_received_valid;
  wire [3:0] irq_set;
  wire [3:0] irq_clear;
  wire [3:0] irq_status_next;
  wire [3:0] irq_enable_next;

  assign irq_take = irq_req_sync & ~irq_ack & ~irq_received_valid;

  always @(posedge pclk) begin
    if (irq_take) begin
      irq_received <= irq_bits;
    end
  end

  assign irq_set         = {cmd_done, irq_received_valid ? irq_received : 3'd0};
  assign irq_clear       = (write_ok & sel_irq_status) ? apb_pwdata[3:0] : 4'd0;
  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = (write_ok & sel_irq_enable) ? apb_pwdata[3:0] : irq_enable;

  always @(posedge pclk) begin
    if (!presetn) begin
      irq_ack            <= 1'b0;
      irq_received_valid <= 1'b0;
      irq_status         <= 4'd0;
      irq_enable         <= 4'd0;
      apb_irq            <= 1'b0;
    end else begin
      irq_ack            <= irq_received_valid | (irq_ack & irq_req_sync);
      irq_received_valid <= irq_take;
      irq_status         <= irq_status_next;
      irq_enable         <= irq_enable_next;
      apb_irq            <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
