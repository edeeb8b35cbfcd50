// ============================================================================
// bit_parser.v : LZS token decoder over a two-word bit window
// ============================================================================

module bit_parser (
  input         clk,
  input         rst_n,
  input         start,
  input         flush,
  input         pb_valid,
  output        pb_ready,
  input  [63:0] pb_data,
  input  [3:0]  pb_bytes,
  input         pb_eop,
  input         pb_bad,
  output        tok_valid,
  input         tok_ready,
  output [1:0]  tok_kind,
  output [7:0]  tok_literal,
  output [10:0] tok_offset,
  output [4:0]  tok_length,
  output        tok_more,
  output        tok_error
);

  localparam [1:0] KIND_LITERAL   = 2'd0;
  localparam [1:0] KIND_MATCH     = 2'd1;
  localparam [1:0] KIND_EXTENSION = 2'd2;
  localparam [1:0] KIND_END       = 2'd3;

  // A chain of length nibbles is counted whole before its match leaves, so
  // the count must hold the longest chain of a packet. 2^32 - 1 nibbles of
  // 15 take over 2 GiB of packet data.
  localparam COUNT_BITS = 32;

  // ==========================================================================
  // State
  // ==========================================================================

  // The window is a ring of two words. The word at the head holds the
  // pointer, with the first stream bit in bit 63, and the other word follows
  // once fill is above 8. Moving on to the next word only flips the head, so
  // the data registers stay out of the token loop.
  reg  [63:0] slot0;
  reg  [63:0] slot1;
  reg         head;
  reg  [4:0]  fill;
  reg  [5:0]  pointer;
  reg         running;
  reg         ended;
  reg         last_seen;
  reg         bad_seen;

  // An extended match leaves the token register only once its last length
  // nibble is in the data, so that a packet cut inside the nibbles delivers
  // nothing of it. Its nibbles are scanned and counted in every case, and the
  // extension tokens are replayed from the count. A chain that already ends
  // inside the window is released in its decode cycle, and its replay then
  // runs while the scan goes on.
  reg         scanning;
  reg         emitting;
  reg         released;
  reg  [COUNT_BITS-1:0] nibble_count;
  reg  [2:0]  nibble_recent;
  reg  [3:0]  last_nibble;

  reg         token_valid;
  reg  [1:0]  token_kind;
  reg  [7:0]  token_literal;
  reg  [10:0] token_offset;
  reg  [4:0]  token_length;
  reg         token_more;
  reg         token_error;

  // ==========================================================================
  // Field at the pointer
  // ==========================================================================

  // The largest step comes first, so each stage is only as wide as the
  // steps after it need and the low pointer bits drive few loads.
  wire [127:0] wide_window;
  wire [83:0]  window;
  wire [51:0]  step_32;
  wire [35:0]  step_16;
  wire [27:0]  step_8;
  wire [23:0]  step_4;
  wire [21:0]  step_2;
  wire [20:0]  field;

  assign wide_window = head ? {slot1, slot0} : {slot0, slot1};
  assign window      = wide_window[127:44];

  assign step_32 = pointer[5] ? window[51:0] : window[83:32];
  assign step_16 = pointer[4] ? step_32[35:0] : step_32[51:16];
  assign step_8  = pointer[3] ? step_16[27:0] : step_16[35:8];
  assign step_4  = pointer[2] ? step_8[23:0] : step_8[27:4];
  assign step_2  = pointer[1] ? step_4[21:0] : step_4[23:2];
  assign field   = pointer[0] ? step_2[20:0] : step_2[21:1];

  // token class
  wire        lead_match;
  wire        short_form;
  wire        marker;
  wire        reserved;
  wire [7:0]  code;
  wire        code_two;
  wire        code_four;
  wire        code_eight;
  wire [4:0]  match_length;
  wire        match_more;

  assign lead_match = field[20];
  assign short_form = field[19];
  assign marker     = lead_match & short_form & (field[18:12] == 7'd0);
  assign reserved   = lead_match & ~short_form & (field[18:8] == 11'd0);
  assign code       = short_form ? field[11:4] : field[7:0];
  assign code_two   = ~(code[7] & code[6]);
  assign code_four  = ~code_two & ~(code[5] & code[4]);
  assign code_eight = ~code_two & ~code_four;
  assign match_more = code_eight & (code[3:0] == 4'hf);

  assign match_length = code_two  ? {3'b000, code[7:6]} + 5'd2 :
                        code_four ? {3'b000, code[5:4]} + 5'd5 :
                                    {1'b0, code[3:0]} + 5'd8;

  // one class per field, by consumed bits
  wire pick_literal;
  wire pick_short;
  wire pick_long;
  wire pick_marker;
  wire pick_11;
  wire pick_13;
  wire pick_15;
  wire pick_17;
  wire pick_21;

  assign pick_literal = ~lead_match;
  assign pick_short   = lead_match & short_form & ~marker;
  assign pick_long    = lead_match & ~short_form;
  assign pick_marker  = marker;
  assign pick_11      = pick_short & code_two;
  assign pick_13      = pick_short & code_four;
  assign pick_15      = pick_long & code_two;
  assign pick_17      = (pick_short & code_eight) | (pick_long & code_four);
  assign pick_21      = pick_long & code_eight;

  // length nibbles in the field
  wire [4:0] nibble_ones;

  assign nibble_ones[0] = &field[20:17];
  assign nibble_ones[1] = &field[16:13];
  assign nibble_ones[2] = &field[12:9];
  assign nibble_ones[3] = &field[8:5];
  assign nibble_ones[4] = &field[4:1];

  // ==========================================================================
  // Candidate pointers
  // ==========================================================================

  // Every candidate end is formed from the pointer alone, in parallel with the
  // field select, so the loop only chooses among them.
  wire [6:0] end_4;
  wire [6:0] end_8;
  wire [6:0] end_9;
  wire [6:0] end_11;
  wire [6:0] end_12;
  wire [6:0] end_13;
  wire [6:0] end_15;
  wire [6:0] end_16;
  wire [6:0] end_17;
  wire [6:0] end_20;
  wire [6:0] end_21;
  wire [6:0] end_marker;
  wire [3:0] marker_byte;
  wire [7:0] fill_bits;

  assign end_4       = {1'b0, pointer} + 7'd4;
  assign end_8       = {1'b0, pointer} + 7'd8;
  assign end_9       = {1'b0, pointer} + 7'd9;
  assign end_11      = {1'b0, pointer} + 7'd11;
  assign end_12      = {1'b0, pointer} + 7'd12;
  assign end_13      = {1'b0, pointer} + 7'd13;
  assign end_15      = {1'b0, pointer} + 7'd15;
  assign end_16      = {1'b0, pointer} + 7'd16;
  assign end_17      = {1'b0, pointer} + 7'd17;
  assign end_20      = {1'b0, pointer} + 7'd20;
  assign end_21      = {1'b0, pointer} + 7'd21;
  assign marker_byte = {1'b0, pointer[5:3]} + 4'd2;
  assign end_marker  = {marker_byte, 3'b000};
  assign fill_bits   = {fill, 3'b000};

  wire fits_4;
  wire fits_8;
  wire fits_9;
  wire fits_11;
  wire fits_12;
  wire fits_13;
  wire fits_15;
  wire fits_16;
  wire fits_17;
  wire fits_20;
  wire fits_21;
  wire data_empty;

  assign fits_4      = {1'b0, end_4} <= fill_bits;
  assign fits_8      = {1'b0, end_8} <= fill_bits;
  assign fits_9      = {1'b0, end_9} <= fill_bits;
  assign fits_11     = {1'b0, end_11} <= fill_bits;
  assign fits_12     = {1'b0, end_12} <= fill_bits;
  assign fits_13     = {1'b0, end_13} <= fill_bits;
  assign fits_15     = {1'b0, end_15} <= fill_bits;
  assign fits_16     = {1'b0, end_16} <= fill_bits;
  assign fits_17     = {1'b0, end_17} <= fill_bits;
  assign fits_20     = {1'b0, end_20} <= fill_bits;
  assign fits_21     = {1'b0, end_21} <= fill_bits;
  assign data_empty  = {2'b00, pointer} == fill_bits;

  // token decode
  // Data comes in whole bytes, so a marker's padding is present as soon as
  // its nine bits are.
  wire       token_fits;
  wire [6:0] token_end;

  assign token_fits = (pick_literal & fits_9) |
                      (pick_11 & fits_11) |
                      (pick_13 & fits_13) |
                      (pick_15 & fits_15) |
                      (pick_17 & fits_17) |
                      (pick_21 & fits_21) |
                      (pick_marker & fits_9);

  assign token_end = ({7{pick_literal}} & end_9) |
                     ({7{pick_11}} & end_11) |
                     ({7{pick_13}} & end_13) |
                     ({7{pick_15}} & end_15) |
                     ({7{pick_17}} & end_17) |
                     ({7{pick_21}} & end_21) |
                     ({7{pick_marker}} & end_marker);

  // nibble scan: the first nibble below 15 ends the length, and every
  // nibble of 15 before it is only counted
  wire [4:0] nibble_fits;
  wire [4:0] nibble_stop;
  wire [4:0] nibble_take;
  wire       scan_found;
  wire [6:0] scan_end;
  wire [2:0] scan_ones;
  wire [3:0] scan_last;

  assign nibble_fits = {fits_20, fits_16, fits_12, fits_8, fits_4};

  assign nibble_stop[0] = nibble_fits[0] & ~nibble_ones[0];
  assign nibble_stop[1] = nibble_fits[1] & ~nibble_ones[1] & nibble_ones[0];
  assign nibble_stop[2] = nibble_fits[2] & ~nibble_ones[2] & (&nibble_ones[1:0]);
  assign nibble_stop[3] = nibble_fits[3] & ~nibble_ones[3] & (&nibble_ones[2:0]);
  assign nibble_stop[4] = nibble_fits[4] & ~nibble_ones[4] & (&nibble_ones[3:0]);
  assign scan_found     = |nibble_stop;

  // without a stop every nibble that fits is 15
  assign nibble_take[0] = nibble_stop[0] | (~scan_found & nibble_fits[0] & ~nibble_fits[1]);
  assign nibble_take[1] = nibble_stop[1] | (~scan_found & nibble_fits[1] & ~nibble_fits[2]);
  assign nibble_take[2] = nibble_stop[2] | (~scan_found & nibble_fits[2] & ~nibble_fits[3]);
  assign nibble_take[3] = nibble_stop[3] | (~scan_found & nibble_fits[3] & ~nibble_fits[4]);
  assign nibble_take[4] = nibble_stop[4] | (~scan_found & nibble_fits[4]);

  assign scan_end = ({7{nibble_take[0]}} & end_4) |
                    ({7{nibble_take[1]}} & end_8) |
                    ({7{nibble_take[2]}} & end_12) |
                    ({7{nibble_take[3]}} & end_16) |
                    ({7{nibble_take[4]}} & end_20);

  assign scan_ones = nibble_take[4] ? (scan_found ? 3'd4 : 3'd5) :
                     nibble_take[3] ? (scan_found ? 3'd3 : 3'd4) :
                     nibble_take[2] ? (scan_found ? 3'd2 : 3'd3) :
                     nibble_take[1] ? (scan_found ? 3'd1 : 3'd2) :
                     nibble_take[0] ? (scan_found ? 3'd0 : 3'd1) :
                                      3'd0;

  assign scan_last = nibble_stop[0] ? field[20:17] :
                     nibble_stop[1] ? field[16:13] :
                     nibble_stop[2] ? field[12:9] :
                     nibble_stop[3] ? field[8:5] :
                                      field[4:1];

  // ==========================================================================
  // Length chain in the window
  // ==========================================================================

  // A chain is open at bit j when every whole nibble of the data at j, j + 4,
  // j + 8 and on is 15, so its end has not arrived yet. The open flags depend
  // on the window alone, and the pointer only selects two of them. They feed
  // only the token valid bit and the release flag, never the pointer, head or
  // fill registers, which keeps them out of the token loop.
  wire [16:1]  fill_reach;
  wire [127:0] open_4;
  wire [127:0] open_8;
  wire [127:0] open_16;
  wire [127:0] open_32;
  wire [127:0] open_64;
  wire [80:0]  open_128;

  genvar g;

  generate
    for (g = 1; g <= 16; g = g + 1) begin : g_reach
      assign fill_reach[g] = fill >= g;
    end

    // open_N covers the nibbles in the N bits from j
    for (g = 0; g < 128; g = g + 1) begin : g_chain
      if (g <= 124) begin : g_nibble
        assign open_4[g] = (&wide_window[127-g -: 4]) | ~fill_reach[(g + 11) / 8];
      end else begin : g_beyond
        assign open_4[g] = 1'b1;
      end

      if (g + 4 < 128) begin : g_8
        assign open_8[g] = open_4[g] & open_4[g + 4];
      end else begin : g_8_end
        assign open_8[g] = open_4[g];
      end

      if (g + 8 < 128) begin : g_16
        assign open_16[g] = open_8[g] & open_8[g + 8];
      end else begin : g_16_end
        assign open_16[g] = open_8[g];
      end

      if (g + 16 < 128) begin : g_32
        assign open_32[g] = open_16[g] & open_16[g + 16];
      end else begin : g_32_end
        assign open_32[g] = open_16[g];
      end

      if (g + 32 < 128) begin : g_64
        assign open_64[g] = open_32[g] & open_32[g + 32];
      end else begin : g_64_end
        assign open_64[g] = open_32[g];
      end

      if (g < 64) begin : g_128
        assign open_128[g] = open_64[g] & open_64[g + 64];
      end else if (g <= 80) begin : g_128_end
        assign open_128[g] = open_64[g];
      end
    end
  endgenerate

  // flags at the pointer and after the first length nibble
  // A long-form token that needs more nibbles ends with its first nibble of
  // 15, so the chain after a token of either form is open at bit 17.
  wire [63:0] open_here;
  wire [63:0] open_after;
  wire        chain_here;
  wire        chain_ready;

  assign open_here  = open_128[63:0];
  assign open_after = open_128[80:17];

  assign chain_here  = ~open_here[pointer];
  assign chain_ready = ~open_after[pointer];

  // ==========================================================================
  // Decode actions
  // ==========================================================================

  wire       active;
  wire       decode_mode;
  wire       scan_mode;
  wire       slot_free;
  wire       reserved_hit;
  wire       take_marker;
  wire       take_token;
  wire       reserved_take;
  wire       extended;
  wire       hold_match;
  wire       hold_release;
  wire       scan_step;
  wire       scan_done;
  wire       count_zero;
  wire       emit_step;
  wire       finish;
  wire       advance;
  wire       load_token;
  wire       stop;
  wire       shift;
  wire [6:0] next_pointer;

  assign active        = running & ~start & ~flush;
  assign decode_mode   = active & ~scanning & ~emitting;
  assign scan_mode     = active & scanning;
  assign slot_free     = ~token_valid | tok_ready;
  assign reserved_hit  = pick_long & reserved;
  assign take_marker   = decode_mode & pick_marker & token_fits;
  assign take_token    = decode_mode & slot_free & token_fits & ~pick_marker;
  assign reserved_take = take_token & reserved_hit;
  assign extended      = take_token & (pick_short | pick_long) & match_more & ~reserved_hit;
  assign hold_match    = extended & ~chain_ready;
  assign hold_release  = scan_mode & ~released & chain_here;
  assign scan_step     = scan_mode & nibble_fits[0];
  assign scan_done     = scan_mode & scan_found;
  assign count_zero    = (nibble_count == {COUNT_BITS{1'b0}}) & (nibble_recent == 3'd0);
  assign emit_step     = active & slot_free & (emitting | (scanning & released & ~count_zero));
  assign finish        = slot_free & last_seen & ((decode_mode & ~token_fits) | (scan_mode & ~nibble_fits[0]));
  assign advance       = take_marker | (take_token & ~reserved_hit) | scan_step;
  assign load_token    = take_token | finish | emit_step;
  assign stop          = reserved_take | finish;
  assign next_pointer  = scanning ? scan_end : token_end;
  assign shift         = advance & next_pointer[6];

  // ==========================================================================
  // Beat intake
  // ==========================================================================

  wire [63:0] beat_bits;
  wire [3:0]  beat_count;
  wire        load;
  wire [4:0]  fill_loaded;
  wire [4:0]  fill_moved;

  // byte 0 of the beat is first on the wire
  assign beat_bits = {pb_data[7:0], pb_data[15:8], pb_data[23:16], pb_data[31:24],
                      pb_data[39:32], pb_data[47:40], pb_data[55:48], pb_data[63:56]};

  assign pb_ready    = start | (running & ~flush & ~last_seen & (fill <= 5'd8));
  assign load        = pb_valid & pb_ready;
  assign beat_count  = (pb_eop & pb_bad) ? 4'd0 : (pb_eop ? pb_bytes : 4'd8);
  assign fill_loaded = fill + (load ? {1'b0, beat_count} : 5'd0);
  assign fill_moved  = fill_loaded - 5'd8;

  // ==========================================================================
  // Token fields
  // ==========================================================================

  wire [1:0]  token_kind_next;
  wire        token_more_next;
  wire        token_error_next;
  wire [4:0]  token_length_next;
  wire [COUNT_BITS-1:0] count_total;
  wire        in_chain;

  assign count_total = nibble_count + {{(COUNT_BITS-3){1'b0}}, nibble_recent};
  assign in_chain    = scanning | emitting;

  // While the scan runs, only counted nibbles of 15 are replayed. A long
  // offset of 0 leaves as a match, so that the copy engine's offset check
  // ends the packet and flags it as an offset error.
  assign token_kind_next = finish                    ? KIND_END :
                           in_chain                  ? KIND_EXTENSION :
                           pick_literal              ? KIND_LITERAL :
                                                       KIND_MATCH;

  assign token_more_next   = in_chain ? ~count_zero : (match_more & ~reserved_hit);
  assign token_length_next = in_chain ? (count_zero ? {1'b0, last_nibble} : 5'd15) : match_length;

  // A clean end needs an end marker last and no bit left after its padding.
  assign token_error_next = finish ? ~(data_empty & ended & ~bad_seen) : reserved_hit;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // window data
  // An empty window takes the beat at the head, any other at the second
  // word, which is also the head after a move in the same cycle.
  wire load_slot;

  assign load_slot = (start | (fill == 5'd0)) ? head : ~head;

  always @(posedge clk) begin
    if (load & ~load_slot)
      slot0 <= beat_bits;

    if (load & load_slot)
      slot1 <= beat_bits;
  end

  // window control
  always @(posedge clk) begin
    if (!rst_n) begin
      head      <= 1'b0;
      fill      <= 5'd0;
      pointer   <= 6'd0;
      running   <= 1'b0;
      ended     <= 1'b0;
      last_seen <= 1'b0;
      bad_seen  <= 1'b0;
    end else if (start) begin
      fill      <= load ? {1'b0, beat_count} : 5'd0;
      pointer   <= 6'd0;
      running   <= 1'b1;
      ended     <= 1'b0;
      last_seen <= load & pb_eop;
      bad_seen  <= load & pb_eop & pb_bad;
    end else if (flush) begin
      fill    <= 5'd0;
      running <= 1'b0;
    end else begin
      fill <= shift ? fill_moved : fill_loaded;

      if (shift)
        head <= ~head;

      if (advance)
        pointer <= next_pointer[5:0];

      if (stop)
        running <= 1'b0;

      if (take_marker)
        ended <= 1'b1;
      else if (take_token)
        ended <= 1'b0;

      if (load & pb_eop)
        last_seen <= 1'b1;

      if (load & pb_eop & pb_bad)
        bad_seen <= 1'b1;
    end
  end

  // extended length
  always @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      emitting <= 1'b0;
      released <= 1'b0;
    end else if (start | flush | finish) begin
      scanning <= 1'b0;
      emitting <= 1'b0;
      released <= 1'b0;
    end else begin
      if (extended)
        scanning <= 1'b1;
      else if (scan_done)
        scanning <= 1'b0;

      if (scan_done)
        emitting <= 1'b1;
      else if (emit_step & count_zero)
        emitting <= 1'b0;

      if (extended)
        released <= chain_ready;
      else if (hold_release)
        released <= 1'b1;
      else if (~in_chain)
        released <= 1'b0;
    end
  end

  // The scan result arrives late, so it is only registered here and added
  // to the count in the next cycle. The total is formed from registers.
  always @(posedge clk) begin
    if (~scanning & ~emitting) begin
      nibble_count  <= {COUNT_BITS{1'b0}};
      nibble_recent <= 3'd0;
    end else begin
      nibble_count  <= emit_step ? count_total - 1'b1 : count_total;
      nibble_recent <= scan_step ? scan_ones : 3'd0;
    end

    if (scan_done)
      last_nibble <= scan_last;
  end

  // token register
  always @(posedge clk) begin
    if (!rst_n)
      token_valid <= 1'b0;
    else if (start | flush)
      token_valid <= 1'b0;
    else if ((load_token & ~hold_match) | hold_release)
      token_valid <= 1'b1;
    else if (tok_ready)
      token_valid <= 1'b0;
  end

  // The fields load whenever the register is free, because only the valid
  // bit may wait for the end of the decode. A held match stays put until
  // it is released, unless the data ends first.
  wire token_open;

  assign token_open = slot_free & (~scanning | released | (last_seen & ~nibble_fits[0]));

  always @(posedge clk) begin
    if (token_open) begin
      token_kind    <= token_kind_next;
      token_literal <= field[19:12];
      token_offset  <= short_form ? {4'b0000, field[18:12]} : field[18:8];
      token_length  <= token_length_next;
      token_more    <= token_more_next & ~finish;
      token_error   <= token_error_next;
    end
  end

  assign tok_valid   = token_valid;
  assign tok_kind    = token_kind;
  assign tok_literal = token_literal;
  assign tok_offset  = token_offset;
  assign tok_length  = token_length;
  assign tok_more    = token_more;
  assign tok_error   = token_error;

endmodule
