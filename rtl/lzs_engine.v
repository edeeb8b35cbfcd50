// ============================================================================
// lzs_engine.v : decompression engine with FIFOs, packer and history
// ============================================================================

module lzs_engine (
  input          clk,
  input          rst_n,
  input          scan_en,

  input          asg_valid,
  input  [3:0]   asg_ctx,
  input          asg_reject,
  input          asg_load,
  input  [10:0]  asg_wptr,
  input          asg_full,
  input          asg_swap,

  input          beat_valid,
  output         beat_ready,
  input  [63:0]  beat_data,
  input  [3:0]   beat_bytes,
  input          beat_eop,
  input          beat_bad,

  input          abort,
  output         abort_ack,
  output         done,
  output [10:0]  hist_wptr,
  output         hist_full,
  output         ev_decode,

  input          swap_done,
  input          sw_rd_en,
  input  [6:0]   sw_rd_addr,
  output [127:0] sw_rd_data,
  input          sw_wr_en,
  input  [6:0]   sw_wr_addr,
  input  [127:0] sw_wr_data,

  output         ob_valid,
  input          ob_ready,
  output [63:0]  ob_data,
  output [3:0]   ob_bytes,
  output         ob_sop,
  output         ob_eop,
  output         ob_error,
  output [3:0]   ob_ctx
);

  localparam [2:0] S_IDLE  = 3'd0;
  localparam [2:0] S_SWAP  = 3'd1;
  localparam [2:0] S_RUN   = 3'd2;
  localparam [2:0] S_DRAIN = 3'd3;
  localparam [2:0] S_LAST  = 3'd4;
  localparam [2:0] S_CLOSE = 3'd5;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  reg  [2:0]   state;
  reg  [1:0]   drain_count;
  reg          swap_owner;
  reg          unit_flush;
  reg          done_pulse;
  reg          decode_event;
  reg          bad_seen;
  reg          last_error;
  reg          sop_due;
  reg  [3:0]   packet_ctx;

  // input FIFO
  reg  [279:0] in_slots;
  reg  [1:0]   in_read;
  reg  [1:0]   in_write;
  reg  [2:0]   in_count;

  // output FIFO
  reg  [299:0] out_slots;
  reg  [1:0]   out_read;
  reg  [1:0]   out_write;
  reg  [2:0]   out_count;

  // packer
  reg  [55:0]  pend_data;
  reg  [2:0]   pend_count;

  // parser
  wire         pb_valid;
  wire         pb_ready;
  wire [63:0]  pb_data;
  wire [3:0]   pb_bytes;
  wire         pb_eop;
  wire         pb_bad;
  wire         parser_tok_valid;
  wire         parser_tok_ready;
  wire [1:0]   tok_kind;
  wire [7:0]   tok_literal;
  wire [10:0]  tok_offset;
  wire [4:0]   tok_length;
  wire         tok_more;
  wire         tok_error;

  // copy engine
  wire         copy_tok_valid;
  wire         copy_tok_ready;
  wire         cp_stall;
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

  // ==========================================================================
  // Packet control
  // ==========================================================================

  wire idle;
  wire decoding;
  wire running;
  wire draining;
  wire take_assign;
  wire start_decode;
  wire end_seen;
  wire abort_taken;
  wire accept_beats;
  wire finish;

  assign idle         = state == S_IDLE;
  assign decoding     = (state == S_SWAP) | (state == S_RUN);
  assign running      = state == S_RUN;
  assign draining     = state == S_DRAIN;
  assign take_assign  = idle & asg_valid;
  assign start_decode = take_assign & ~asg_reject;
  assign end_seen     = running & cp_valid & cp_end;
  assign abort_taken  = decoding & abort & ~end_seen;
  assign accept_beats = start_decode | (decoding & ~abort & ~end_seen);

  // ==========================================================================
  // Input FIFO with bypass
  // ==========================================================================

  wire        in_empty;
  wire        in_push;
  wire        in_pop;
  wire        in_clear;
  wire [69:0] in_head;
  wire [69:0] beat_entry;

  assign in_empty   = in_count == 3'd0;
  assign beat_entry = {beat_bad, beat_eop, beat_bytes, beat_data};
  assign in_head    = in_slots[70 * in_read +: 70];
  assign in_push    = beat_valid & accept_beats & ~(in_empty & pb_ready);
  assign in_pop     = ~in_empty & pb_ready;
  assign in_clear   = end_seen | abort_taken;
  assign beat_ready = in_count != 3'd4;

  assign pb_valid = ~in_empty | (beat_valid & accept_beats);
  assign pb_data  = in_empty ? beat_data : in_head[63:0];
  assign pb_bytes = in_empty ? beat_bytes : in_head[67:64];
  assign pb_eop   = in_empty ? beat_eop : in_head[68];
  assign pb_bad   = in_empty ? beat_bad : in_head[69];

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_in_slot
      always @(posedge clk) begin
        if (in_push & (in_write == slot))
          in_slots[70 * slot +: 70] <= beat_entry;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      in_read  <= 2'd0;
      in_write <= 2'd0;
      in_count <= 3'd0;
    end else if (in_clear) begin
      in_read  <= 2'd0;
      in_write <= 2'd0;
      in_count <= 3'd0;
    end else begin
      if (in_push)
        in_write <= in_write + 2'd1;
      if (in_pop)
        in_read <= in_read + 2'd1;
      in_count <= in_count + {2'd0, in_push} - {2'd0, in_pop};
    end
  end

  // ==========================================================================
  // Bit parser and copy engine
  // ==========================================================================

  // Tokens wait in the parser until the history is restored.
  assign copy_tok_valid   = parser_tok_valid & running;
  assign parser_tok_ready = copy_tok_ready & running;

  bit_parser u_parser (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start_decode),
    .flush       (unit_flush),
    .pb_valid    (pb_valid),
    .pb_ready    (pb_ready),
    .pb_data     (pb_data),
    .pb_bytes    (pb_bytes),
    .pb_eop      (pb_eop),
    .pb_bad      (pb_bad),
    .tok_valid   (parser_tok_valid),
    .tok_ready   (parser_tok_ready),
    .tok_kind    (tok_kind),
    .tok_literal (tok_literal),
    .tok_offset  (tok_offset),
    .tok_length  (tok_length),
    .tok_more    (tok_more),
    .tok_error   (tok_error)
  );

  copy_engine u_copy (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (start_decode),
    .flush           (unit_flush),
    .hist_load       (take_assign & asg_load),
    .hist_load_wptr  (asg_wptr),
    .hist_load_full  (asg_full),
    .hist_wptr       (hist_wptr),
    .hist_full       (hist_full),
    .tok_valid       (copy_tok_valid),
    .tok_ready       (copy_tok_ready),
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

  // ==========================================================================
  // History banks
  // ==========================================================================

  // The swap sequencer only accesses the banks between an assignment with
  // asg_swap and swap_done, while no token reaches the copy engine, so its
  // enables can select the ports directly.
  history_bank u_hist_even (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sw_rd_en | hr_en),
    .rd_addr (sw_rd_en ? sw_rd_addr : hr_addr_even),
    .rd_data (hr_data_even),
    .wr_en   (sw_wr_en | hw_en_even),
    .wr_addr (sw_wr_en ? sw_wr_addr : hw_addr_even),
    .wr_data (sw_wr_en ? sw_wr_data[63:0] : hw_data_even),
    .wr_mask (sw_wr_en ? 8'hff : hw_mask_even)
  );

  history_bank u_hist_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (sw_rd_en | hr_en),
    .rd_addr (sw_rd_en ? sw_rd_addr : hr_addr_odd),
    .rd_data (hr_data_odd),
    .wr_en   (sw_wr_en | hw_en_odd),
    .wr_addr (sw_wr_en ? sw_wr_addr : hw_addr_odd),
    .wr_data (sw_wr_en ? sw_wr_data[127:64] : hw_data_odd),
    .wr_mask (sw_wr_en ? 8'hff : hw_mask_odd)
  );

  assign sw_rd_data = {hr_data_odd, hr_data_even};

  // ==========================================================================
  // Packer
  // ==========================================================================

  wire         at_last;
  wire [3:0]   chunk_count;
  wire         chunk_data;
  wire [3:0]   total;
  wire [119:0] chunk_shifted;
  wire [119:0] merged;
  wire         space;
  wire         pack_push;
  wire [3:0]   pack_bytes;
  wire         pack_eop;
  wire         pack_error;
  wire         overflow_end;

  assign at_last      = state == S_LAST;
  assign chunk_count  = (cp_valid & (running | draining)) ? cp_count : 4'd0;
  assign chunk_data   = chunk_count != 4'd0;
  assign total        = {1'b0, pend_count} + chunk_count;
  assign chunk_shifted = {56'd0, cp_data} << {pend_count, 3'b000};
  assign space        = out_count != 3'd4;
  assign overflow_end = end_seen & (total > 4'd8);

  // pending bytes first, then the chunk
  genvar k;
  generate
    for (k = 0; k < 15; k = k + 1) begin : g_merge
      if (k < 7) begin : g_low
        assign merged[8 * k +: 8] = (k < pend_count) ? pend_data[8 * k +: 8] : chunk_shifted[8 * k +: 8];
      end else begin : g_high
        assign merged[8 * k +: 8] = chunk_shifted[8 * k +: 8];
      end
    end
  endgenerate

  // A beat leaves with 8 bytes, with the first bytes of a match, at the end of
  // the packet, and whenever a cycle brings no new byte.
  assign pack_push = (at_last & space) |
                     end_seen |
                     (chunk_data & ~end_seen & ((total >= 4'd8) | cp_match)) |
                     (~chunk_data & ~end_seen & (pend_count != 3'd0) & space & (running | draining));

  assign pack_bytes = (total >= 4'd8) ? 4'd8 : total;
  assign pack_eop   = at_last | (end_seen & ~overflow_end);
  assign pack_error = at_last ? last_error : (cp_error | abort);

  always @(posedge clk) begin
    if (!rst_n) begin
      pend_count <= 3'd0;
    end else if (take_assign) begin
      pend_count <= 3'd0;
    end else if (pack_push) begin
      pend_count <= (total > 4'd8) ? total[2:0] : 3'd0;
    end else begin
      pend_count <= total[2:0];
    end
  end

  always @(posedge clk) begin
    if (pack_push)
      pend_data <= merged[119:64];
    else
      pend_data <= merged[55:0];
  end

  // ==========================================================================
  // Output FIFO with bypass
  // ==========================================================================

  wire        out_empty;
  wire        out_push;
  wire        out_pop;
  wire [74:0] pack_entry;
  wire [74:0] out_head;
  wire [74:0] ob_entry;

  assign out_empty  = out_count == 3'd0;
  assign pack_entry = {packet_ctx, pack_error & pack_eop, pack_eop, sop_due, pack_bytes, merged[63:0]};
  assign out_head   = out_slots[75 * out_read +: 75];
  assign out_push   = pack_push & ~(out_empty & ob_ready);
  assign out_pop    = ~out_empty & ob_ready;
  assign ob_entry   = out_empty ? pack_entry : out_head;

  assign ob_valid = ~out_empty | pack_push;
  assign ob_data  = ob_entry[63:0];
  assign ob_bytes = ob_entry[67:64];
  assign ob_sop   = ob_entry[68];
  assign ob_eop   = ob_entry[69];
  assign ob_error = ob_entry[70];
  assign ob_ctx   = ob_entry[74:71];

  // Chunks reach the packer two cycles after their issue and must never wait,
  // so the copy engine issues only while two more beats fit.
  assign cp_stall = out_count >= 3'd2;

  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_out_slot
      always @(posedge clk) begin
        if (out_push & (out_write == slot))
          out_slots[75 * slot +: 75] <= pack_entry;
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      out_read  <= 2'd0;
      out_write <= 2'd0;
      out_count <= 3'd0;
    end else begin
      if (out_push)
        out_write <= out_write + 2'd1;
      if (out_pop)
        out_read <= out_read + 2'd1;
      out_count <= out_count + {2'd0, out_push} - {2'd0, out_pop};
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================

  assign finish = (end_seen & ~overflow_end) | (at_last & space);

  always @(posedge clk) begin
    if (!rst_n) begin
      state       <= S_IDLE;
      drain_count <= 2'd0;
      last_error  <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (take_assign & asg_reject) begin
            state      <= S_LAST;
            last_error <= 1'b1;
          end else if (take_assign) begin
            state <= asg_swap ? S_SWAP : S_RUN;
          end
        end
        S_SWAP: begin
          if (abort) begin
            state       <= S_DRAIN;
            drain_count <= 2'd2;
          end else if (swap_done) begin
            state <= S_RUN;
          end
        end
        S_RUN: begin
          if (overflow_end) begin
            state      <= S_LAST;
            last_error <= cp_error | abort;
          end else if (end_seen) begin
            state <= swap_owner ? S_CLOSE : S_IDLE;
          end else if (abort) begin
            state       <= S_DRAIN;
            drain_count <= 2'd2;
          end
        end
        S_DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd1) begin
            state      <= S_LAST;
            last_error <= 1'b1;
          end
        end
        S_LAST: begin
          if (space)
            state <= swap_owner ? S_CLOSE : S_IDLE;
        end
        S_CLOSE: begin
          if (~swap_owner)
            state <= S_IDLE;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // history owned by the swap sequencer
  always @(posedge clk) begin
    if (!rst_n)
      swap_owner <= 1'b0;
    else if (take_assign & asg_swap)
      swap_owner <= 1'b1;
    else if (swap_done)
      swap_owner <= 1'b0;
  end

  // per packet flags
  always @(posedge clk) begin
    if (!rst_n) begin
      sop_due  <= 1'b0;
      bad_seen <= 1'b0;
    end else if (take_assign) begin
      sop_due  <= 1'b1;
      bad_seen <= start_decode & beat_valid & beat_eop & beat_bad;
    end else begin
      if (pack_push)
        sop_due <= 1'b0;
      if (accept_beats & beat_valid & beat_eop & beat_bad)
        bad_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      packet_ctx <= 4'd0;
    else if (take_assign)
      packet_ctx <= asg_ctx;
  end

  // A framing error already counts at the dispatcher, so a bad EOP beat
  // raises no decode event unless the copy engine found the error first.
  always @(posedge clk) begin
    if (!rst_n) begin
      unit_flush   <= 1'b0;
      done_pulse   <= 1'b0;
      decode_event <= 1'b0;
    end else begin
      unit_flush   <= end_seen | abort_taken;
      done_pulse   <= (finish & ~swap_owner) | ((state == S_CLOSE) & ~swap_owner);
      decode_event <= end_seen & cp_error & ~abort & ~(bad_seen & ~cp_offset_error);
    end
  end

  // An abort is taken only while the packet waits for its swap or decodes.
  // In the cycle of the engine's own end it still wins, with out_error and
  // no decode event.
  assign abort_ack = decoding & abort;
  assign done      = done_pulse;
  assign ev_decode = decode_event;

endmodule
