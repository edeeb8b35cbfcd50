// ============================================================================
// core_regs.v : core-clock side of the register block
// ============================================================================

module core_regs #(
  parameter NUM_ENGINES = 4
) (
  input                    clk,
  input                    rst_n,

  // command from the APB side
  input                    cmd_req,
  input  [1:0]             cmd_held_op,
  input  [3:0]             cmd_held_ctx,
  output reg               cmd_ack,

  // counter snapshot
  input                    snap_req,
  output reg               snap_ack,
  output reg [159:0]       snap_hold,

  // interrupt events
  output reg               irq_req,
  output reg [2:0]         irq_bits,
  input                    irq_ack,

  // to the dispatcher
  output reg               cmd_valid,
  output reg [1:0]         cmd_op,
  output reg [3:0]         cmd_ctx,

  input  [NUM_ENGINES-1:0] ev_decode,
  input                    ev_framing,
  input                    ev_overflow,
  input                    ev_flush,
  input                    ev_packet
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  wire cmd_req_sync;
  wire snap_req_sync;
  wire irq_ack_sync;

  bit_sync u_cmd_req_sync (
    .clk (clk),
    .d   (cmd_req),
    .q   (cmd_req_sync)
  );

  bit_sync u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  bit_sync u_irq_ack_sync (
    .clk (clk),
    .d   (irq_ack),
    .q   (irq_ack_sync)
  );

  // --------------------------------------------------------------------------
  // Command capture
  // --------------------------------------------------------------------------

  // The last request level resets to 1, so a request still high from before
  // a core reset is never taken as a new command.
  reg  cmd_req_last;
  wire cmd_take;

  assign cmd_take = rst_n & cmd_req_sync & ~cmd_req_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_req_last <= 1'b1;
      cmd_ack      <= 1'b0;
      cmd_valid    <= 1'b0;
    end else begin
      cmd_req_last <= cmd_req_sync;
      cmd_ack      <= cmd_req_sync;
      cmd_valid    <= cmd_take;
    end
  end

  always @(posedge clk) begin
    if (cmd_take) begin
      cmd_op  <= cmd_held_op;
      cmd_ctx <= cmd_held_ctx;
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  reg [NUM_ENGINES-1:0] decode_event;
  reg                   framing_event;
  reg                   overflow_event;
  reg                   flush_event;
  reg                   packet_event;

  always @(posedge clk) begin
    if (!rst_n) begin
      decode_event   <= {NUM_ENGINES{1'b0}};
      framing_event  <= 1'b0;
      overflow_event <= 1'b0;
      flush_event    <= 1'b0;
      packet_event   <= 1'b0;
    end else begin
      decode_event   <= ev_decode;
      framing_event  <= ev_framing;
      overflow_event <= ev_overflow;
      flush_event    <= ev_flush;
      packet_event   <= ev_packet;
    end
  end

  integer e;
  reg [3:0] decode_sum;

  always @* begin
    decode_sum = 4'd0;
    for (e = 0; e < NUM_ENGINES; e = e + 1) begin
      decode_sum = decode_sum + {3'd0, decode_event[e]};
    end
  end

  reg [31:0] count_decode;
  reg [31:0] count_framing;
  reg [31:0] count_overflow;
  reg [31:0] count_flush;
  reg [31:0] count_packets;

  always @(posedge clk) begin
    if (!rst_n) begin
      count_decode   <= 32'd0;
      count_framing  <= 32'd0;
      count_overflow <= 32'd0;
      count_flush    <= 32'd0;
      count_packets  <= 32'd0;
    end else begin
      count_decode   <= count_decode + {28'd0, decode_sum};
      count_framing  <= count_framing + {31'd0, framing_event};
      count_overflow <= count_overflow + {31'd0, overflow_event};
      count_flush    <= count_flush + {31'd0, flush_event};
      count_packets  <= count_packets + {31'd0, packet_event};
    end
  end

  // --------------------------------------------------------------------------
  // Counter snapshot
  // --------------------------------------------------------------------------

  reg  snap_req_last;
  wire snap_take;

  assign snap_take = rst_n & snap_req_sync & ~snap_req_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      snap_req_last <= 1'b1;
      snap_ack      <= 1'b0;
    end else begin
      snap_req_last <= snap_req_sync;
      snap_ack      <= snap_req_sync;
    end
  end

  // The hold register has no reset, so it never changes under a
  // synchronized acknowledge that the APB side may still act on.
  always @(posedge clk) begin
    if (snap_take) begin
      snap_hold <= {count_packets, count_flush, count_overflow, count_framing, count_decode};
    end
  end

  // --------------------------------------------------------------------------
  // Interrupt events
  // --------------------------------------------------------------------------

  reg  [2:0] irq_pending;
  wire [2:0] irq_events;
  wire       irq_launch;

  assign irq_events = {overflow_event, framing_event, |decode_event};
  assign irq_launch = rst_n & ~irq_req & ~irq_ack_sync & (|irq_pending);

  always @(posedge clk) begin
    if (!rst_n) begin
      irq_pending <= 3'd0;
      irq_req     <= 1'b0;
    end else if (irq_launch) begin
      irq_pending <= irq_events;
      irq_req     <= 1'b1;
    end else begin
      irq_pending <= irq_pending | irq_events;
      if (irq_ack_sync) begin
        irq_req <= 1'b0;
      end
    end
  end

  // sent bits, held while the request is up
  always @(posedge clk) begin
    if (irq_launch) begin
      irq_bits <= irq_pending;
    end
  end

endmodule
