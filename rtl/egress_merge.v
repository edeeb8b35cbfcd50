// ============================================================================
// egress_merge.v : round-robin egress merger with skid buffer
// ============================================================================

module egress_merge #(
  parameter NUM_ENGINES = 4
) (
  input                        clk,
  input                        rst_n,

  input  [NUM_ENGINES-1:0]     ob_valid,
  output [NUM_ENGINES-1:0]     ob_ready,
  input  [64*NUM_ENGINES-1:0]  ob_data,
  input  [4*NUM_ENGINES-1:0]   ob_bytes,
  input  [NUM_ENGINES-1:0]     ob_sop,
  input  [NUM_ENGINES-1:0]     ob_eop,
  input  [NUM_ENGINES-1:0]     ob_error,
  input  [4*NUM_ENGINES-1:0]   ob_ctx,

  output reg                   out_valid,
  input                        out_ready,
  output reg [63:0]            out_data,
  output reg [3:0]             out_ctx,
  output reg                   out_sop,
  output reg                   out_eop,
  output reg [3:0]             out_bytes,
  output reg                   out_error,

  output reg                   drain_valid,
  output reg [3:0]             drain_ctx
);

  // --------------------------------------------------------------------------
  // Round-robin grant
  // --------------------------------------------------------------------------

  // Engines above the last one served come first.
  reg  [NUM_ENGINES-1:0] priority_mask;
  reg  [NUM_ENGINES-1:0] grant;
  reg  [NUM_ENGINES-1:0] first_masked;
  reg  [NUM_ENGINES-1:0] first_any;
  reg  [NUM_ENGINES-1:0] mask_after_grant;
  reg                    seen_masked;
  reg                    seen_any;
  reg                    seen_grant;
  wire [NUM_ENGINES-1:0] masked_valid;

  assign masked_valid = ob_valid & priority_mask;

  integer e;

  always @* begin
    seen_masked = 1'b0;
    seen_any    = 1'b0;
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin
      first_masked[e] = masked_valid[e] & ~seen_masked;
      first_any[e]    = ob_valid[e] & ~seen_any;
      seen_masked     = seen_masked | masked_valid[e];
      seen_any        = seen_any | ob_valid[e];
    end
    grant = seen_masked ? first_masked : first_any;
  end

  integer g;

  always @* begin
    seen_grant = 1'b0;
    for (g = 0; g < NUM_ENGINES; g = g + 1) begin
      mask_after_grant[g] = seen_grant;
      seen_grant          = seen_grant | grant[g];
    end
  end

  // The skid state alone decides acceptance, so ob_ready never sees out_ready.
  reg  skid_valid;
  wire accept;
  wire take;

  assign accept   = ~skid_valid;
  assign take     = accept & (|ob_valid);
  assign ob_ready = grant & {NUM_ENGINES{accept}};

  // --------------------------------------------------------------------------
  // Selected beat
  // --------------------------------------------------------------------------

  // Every head is cleaned beside the arbiter, so the byte mask adds no
  // delay after the grant.
  reg  [64*NUM_ENGINES-1:0] clean_data;
  integer c;
  integer b;

  always @* begin
    for (c = 0; c < NUM_ENGINES; c = c + 1) begin
      for (b = 0; b < 8; b = b + 1) begin
        clean_data[64*c+8*b +: 8] = ob_data[64*c+8*b +: 8] & {8{{28'd0, ob_bytes[4*c +: 4]} > b}};
      end
    end
  end

  reg  [63:0] pick_data;
  reg  [3:0]  pick_bytes;
  reg  [3:0]  pick_ctx;
  reg         pick_sop;
  reg         pick_eop;
  reg         pick_error;

  integer p;

  always @* begin
    pick_data  = 64'd0;
    pick_bytes = 4'd0;
    pick_ctx   = 4'd0;
    pick_sop   = 1'b0;
    pick_eop   = 1'b0;
    pick_error = 1'b0;
    for (p = 0; p < NUM_ENGINES; p = p + 1) begin
      pick_data  = pick_data | (clean_data[64*p +: 64] & {64{grant[p]}});
      pick_bytes = pick_bytes | (ob_bytes[4*p +: 4] & {4{grant[p]}});
      pick_ctx   = pick_ctx | (ob_ctx[4*p +: 4] & {4{grant[p]}});
      pick_sop   = pick_sop | (ob_sop[p] & grant[p]);
      pick_eop   = pick_eop | (ob_eop[p] & grant[p]);
      pick_error = pick_error | (ob_error[p] & grant[p]);
    end
  end

  // --------------------------------------------------------------------------
  // Egress register and skid buffer
  // --------------------------------------------------------------------------

  // Both registers load on their own state and out_ready alone, to keep the
  // grant off the enables. An idle cycle loads the empty pick, which is zero.
  reg  [63:0] skid_data;
  reg  [3:0]  skid_bytes;
  reg  [3:0]  skid_ctx;
  reg         skid_sop;
  reg         skid_eop;
  reg         skid_error;
  wire        out_free;
  wire        skid_load;

  assign out_free  = ~out_valid | out_ready;
  assign skid_load = ~out_free & ~skid_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      out_bytes <= 4'd0;
      out_ctx   <= 4'd0;
      out_sop   <= 1'b0;
      out_eop   <= 1'b0;
      out_error <= 1'b0;
    end else if (out_free) begin
      out_bytes <= skid_valid ? skid_bytes : pick_bytes;
      out_ctx   <= skid_valid ? skid_ctx : pick_ctx;
      out_sop   <= skid_valid ? skid_sop : pick_sop;
      out_eop   <= skid_valid ? skid_eop : pick_eop;
      out_error <= skid_valid ? skid_error : pick_error;
    end
  end

  // data without reset
  always @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : pick_data;
    end
  end

  always @(posedge clk) begin
    if (skid_load) begin
      skid_data  <= pick_data;
      skid_bytes <= pick_bytes;
      skid_ctx   <= pick_ctx;
      skid_sop   <= pick_sop;
      skid_eop   <= pick_eop;
      skid_error <= pick_error;
    end
  end

  // round-robin pointer
  always @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= {NUM_ENGINES{1'b1}};
    end else if (take) begin
      priority_mask <= mask_after_grant;
    end
  end

  // --------------------------------------------------------------------------
  // Drain report
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= out_valid & out_ready & out_eop;
    end
  end

  always @(posedge clk) begin
    drain_ctx <= out_ctx;
  end

endmodule
