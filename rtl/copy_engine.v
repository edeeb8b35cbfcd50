// ============================================================================
// copy_engine.v : token queue, history read, aligner and history write
// ============================================================================

module copy_engine (
  input         clk,
  input         rst_n,

  input         start,
  input         flush,
  input         hist_load,
  input  [10:0] hist_load_wptr,
  input         hist_load_full,
  output [10:0] hist_wptr,
  output        hist_full,

  input         tok_valid,
  output        tok_ready,
  input  [1:0]  tok_kind,
  input  [7:0]  tok_literal,
  input  [10:0] tok_offset,
  input  [4:0]  tok_length,
  input         tok_more,
  input         tok_error,

  input         cp_stall,
  output        cp_valid,
  output [63:0] cp_data,
  output [3:0]  cp_count,
  output        cp_match,
  output        cp_end,
  output        cp_error,
  output        cp_offset_error,

  output        hr_en,
  output [6:0]  hr_addr_even,
  output [6:0]  hr_addr_odd,
  input  [63:0] hr_data_even,
  input  [63:0] hr_data_odd,
  output        hw_en_even,
  output [6:0]  hw_addr_even,
  output [63:0] hw_data_even,
  output [7:0]  hw_mask_even,
  output        hw_en_odd,
  output [6:0]  hw_addr_odd,
  output [63:0] hw_data_odd,
  output [7:0]  hw_mask_odd
);

  // ==========================================================================
  // Token kinds and queue
  // ==========================================================================

  localparam KIND_LITERAL = 2'd0;
  localparam KIND_MATCH   = 2'd1;
  localparam KIND_EXTEND  = 2'd2;
  localparam KIND_END     = 2'd3;

  localparam QUEUE_DEPTH  = 2;

  // entry: more, error, length[4:0], value[10:0] (offset, or literal in 7:0), kind[1:0]
  localparam ENTRY_BITS   = 20;

  reg  [ENTRY_BITS*QUEUE_DEPTH-1:0] queue_entry;
  reg  [2:0]                        queue_count;

  reg                               dropping;
  reg                               copy_active;
  reg  [10:0]                       copy_offset;
  reg  [15:0]                       copy_remaining;
  reg                               extend_pending;

  reg  [10:0]                       write_pointer;
  reg                               history_full;

  wire                              queue_empty;
  wire [ENTRY_BITS-1:0]             input_entry;
  wire [ENTRY_BITS-1:0]             head_entry;

  assign queue_empty = (queue_count == 3'd0);

  assign input_entry = {tok_more, tok_error, tok_length, (tok_kind == KIND_LITERAL) ? {3'd0, tok_literal} : tok_offset, tok_kind};

  assign tok_ready = dropping | (queue_count != QUEUE_DEPTH);

  // the token register feeds the issue stage directly when nothing is queued
  assign head_entry = queue_empty ? input_entry : queue_entry[ENTRY_BITS-1:0];

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  wire        head_valid;
  wire [1:0]  head_kind;
  wire [10:0] head_value;
  wire [4:0]  head_length;
  wire        head_error;
  wire        head_more;

  assign head_valid  = ~queue_empty | tok_valid;
  assign head_kind   = head_entry[1:0];
  assign head_value  = head_entry[12:2];
  assign head_length = head_entry[17:13];
  assign head_error  = head_entry[18];
  assign head_more   = head_entry[19];

  wire        live;
  wire        run;
  wire        take_token;
  wire        head_is_literal;
  wire        head_is_match;
  wire        head_is_extend;
  wire        head_is_end;

  assign live            = ~dropping & ~start & ~flush;
  assign run             = live & ~cp_stall;
  assign take_token      = run & ~copy_active & head_valid;
  assign head_is_literal = (head_kind == KIND_LITERAL);
  assign head_is_match   = (head_kind == KIND_MATCH);
  assign head_is_extend  = (head_kind == KIND_EXTEND);
  assign head_is_end     = (head_kind == KIND_END);

  // offset check, once per match because the fill level only grows
  wire        offset_error;

  assign offset_error = (head_value == 11'd0) | (~history_full & (head_value > write_pointer));

  // match in progress and its length extensions
  wire        remaining_long;
  wire        remaining_zero;
  wire        remaining_room;
  wire        extend_take;
  wire        extend_cut;
  wire        copy_chunk;

  assign remaining_long = (copy_remaining > 16'd8);
  assign remaining_zero = (copy_remaining == 16'd0);

  // Extensions are taken through a stall, so the count can grow by 15 a
  // cycle. Within 15 of its top they wait in the queue instead, and the full
  // queue then holds tok_ready low.
  assign remaining_room = ~(&copy_remaining[15:4]);
  assign extend_take    = live & copy_active & extend_pending & head_valid & head_is_extend & remaining_room;

  // an end before the last extension ends the match at once
  assign extend_cut     = run & copy_active & extend_pending & head_valid & head_is_end;
  assign copy_chunk     = run & copy_active & ~remaining_zero & ~extend_cut;

  // source of the chunk
  wire [10:0] issue_offset;
  wire        issue_long;
  wire [3:0]  issue_short_count;
  wire        issue_copy;
  wire        issue_literal;
  wire        select_literal;
  wire        issue_end;
  wire        issue_check_error;
  wire        issue;
  wire [3:0]  issue_count;

  assign issue_offset       = copy_active ? copy_offset : (head_is_match ? head_value : copy_offset);
  assign issue_check_error  = take_token & head_is_match & offset_error;
  assign issue_copy         = copy_chunk | (take_token & head_is_match & ~offset_error);
  assign issue_literal      = take_token & head_is_literal;
  assign select_literal     = ~copy_active & head_is_literal;
  assign issue_end          = (take_token & head_is_end) | issue_check_error | extend_cut;
  assign issue              = issue_copy | issue_literal | issue_end;

  // Counts and lane selects use select_literal, which leaves out the stall,
  // because they are only loaded with an issue.
  assign issue_long        = copy_active ? remaining_long : (head_length > 5'd8);
  assign issue_short_count = copy_active ? copy_remaining[3:0] : head_length[3:0];
  assign issue_count       = select_literal ? 4'd1 : (issue_long ? 4'd8 : issue_short_count);

  // read address, two consecutive words starting at the first source byte
  wire [10:0] source_pointer;
  wire [7:0]  source_word;

  assign source_pointer = write_pointer - issue_offset;
  assign source_word    = source_pointer[10:3];

  assign hr_en        = issue_copy;
  assign hr_addr_even = source_word[7:1] + {6'd0, source_word[0]};
  assign hr_addr_odd  = source_word[7:1];

  // ==========================================================================
  // Lane selects of the chunk
  // ==========================================================================

  // Source byte k of the chunk lies D - k bytes behind it, in lane (b + k) mod 8
  // of one of the two words read. The two chunks issued just before are not yet
  // readable from the banks at this read, so their bytes are merged in by lane
  // from the output register and the previous output register. Output byte i
  // then takes lane (b + (i mod D)) mod 8, which also repeats short offsets.

  reg  [3:0]  align_count;
  reg  [3:0]  output_count;
  wire [4:0]  forward_count;
  wire [2:0]  source_byte;
  wire        near_offset;
  wire        short_offset;
  wire [7:0]  lane_odd;
  wire [7:0]  lane_forward;
  wire [7:0]  lane_output;
  wire [23:0] byte_lane;

  assign source_byte   = select_literal ? 3'd0 : source_pointer[2:0];
  assign near_offset   = (issue_offset[10:5] == 6'd0);
  assign short_offset  = (issue_offset[10:3] == 8'd0) & (issue_offset[2:0] != 3'd0);
  assign forward_count = {1'b0, align_count} + {1'b0, output_count};

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_lane
      wire [2:0]  position;
      wire [5:0]  distance;
      wire        in_output;
      wire        in_previous;

      // distance within 32 bytes, negative or zero for bytes of this chunk
      assign position    = i - source_byte;
      assign distance    = {1'b0, issue_offset[4:0]} - {3'd0, position};
      assign in_output   = near_offset & ~distance[5] & (distance != 6'd0) & (distance[4:0] <= {1'b0, align_count});
      assign in_previous = near_offset & ~distance[5] & (distance[4:0] > {1'b0, align_count}) & (distance[4:0] <= forward_count);

      assign lane_odd[i]     = (i >= source_byte) ? source_word[0] : ~source_word[0];
      assign lane_forward[i] = select_literal ? (i == 0) : (in_output | in_previous);
      assign lane_output[i]  = in_output;
    end

    for (i = 0; i < 8; i = i + 1) begin : g_byte
      wire [2:0] repeat_index;

      assign repeat_index = short_offset ? (i % issue_offset[2:0]) : i;

      assign byte_lane[3*i+2:3*i] = select_literal ? 3'd0 : (source_byte + repeat_index);
    end
  endgenerate

  // ==========================================================================
  // Control state
  // ==========================================================================

  wire        head_taken;
  wire        bypass_taken;
  wire        queue_push;
  wire        queue_pop;

  assign head_taken   = take_token | extend_take | extend_cut;
  assign bypass_taken = head_taken & queue_empty;
  assign queue_pop    = head_taken & ~queue_empty;
  assign queue_push   = tok_valid & tok_ready & ~dropping & ~start & ~flush & ~bypass_taken;

  // token queue, head in slot 0
  wire [2:0] push_slot;

  assign push_slot = queue_count - {2'd0, queue_pop};

  wire [ENTRY_BITS*QUEUE_DEPTH-1:0] queue_shifted;

  assign queue_shifted = {input_entry, queue_entry[ENTRY_BITS*QUEUE_DEPTH-1:ENTRY_BITS]};

  generate
    for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : g_queue
      always @(posedge clk) begin
        if (queue_push & (push_slot == i))
          queue_entry[ENTRY_BITS*i+ENTRY_BITS-1:ENTRY_BITS*i] <= input_entry;
        else if (queue_pop)
          queue_entry[ENTRY_BITS*i+ENTRY_BITS-1:ENTRY_BITS*i] <= queue_shifted[ENTRY_BITS*i+ENTRY_BITS-1:ENTRY_BITS*i];
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else if (start | dropping) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  // packet state
  always @(posedge clk) begin
    if (!rst_n) begin
      dropping <= 1'b1;
    end else if (start) begin
      dropping <= 1'b0;
    end else if (flush | issue_end) begin
      dropping <= 1'b1;
    end
  end

  // match state
  // The parser sends extensions right behind their match, so any other
  // token but an end closes the length code rather than waiting forever.
  wire        match_start;
  wire        match_long;
  wire        close_length;
  wire        pending_next;
  wire        empty_next;
  wire [15:0] chunk_left;
  wire [15:0] copy_left;

  assign match_start  = take_token & head_is_match;
  assign match_long   = (head_length > 5'd8) | head_more;
  assign close_length = head_valid & ~head_kind[1];
  assign pending_next = extend_take ? head_more : (extend_pending & ~close_length);
  assign empty_next   = (copy_chunk ? ~remaining_long : remaining_zero) & ~(extend_take & (head_length != 5'd0));
  assign chunk_left   = copy_chunk ? (remaining_long ? copy_remaining - 16'd8 : 16'd0) : copy_remaining;
  assign copy_left    = copy_active ? chunk_left + (extend_take ? {11'd0, head_length} : 16'd0) :
                        (head_length > 5'd8) ? {11'd0, head_length - 5'd8} :
                                               16'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      copy_active    <= 1'b0;
      extend_pending <= 1'b0;
    end else if (start | flush) begin
      copy_active    <= 1'b0;
      extend_pending <= 1'b0;
    end else if (match_start) begin
      copy_active    <= ~offset_error & match_long;
      extend_pending <= head_more;
    end else if (copy_active) begin
      copy_active    <= ~extend_cut & ~(empty_next & ~pending_next);
      extend_pending <= pending_next;
    end
  end

  always @(posedge clk) begin
    if (copy_active | match_start) begin
      copy_offset    <= issue_offset;
      copy_remaining <= copy_left;
    end
  end

  // history pointer and fill
  wire [11:0] pointer_sum;

  assign pointer_sum = {1'b0, write_pointer} + {8'd0, issue_count};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 11'd0;
      history_full  <= 1'b0;
    end else if (hist_load) begin
      write_pointer <= hist_load_wptr;
      history_full  <= hist_load_full;
    end else if (issue_copy | issue_literal) begin
      write_pointer <= pointer_sum[10:0];
      history_full  <= history_full | pointer_sum[11];
    end
  end

  assign hist_wptr = write_pointer;
  assign hist_full = history_full;

  // ==========================================================================
  // Align stage registers
  // ==========================================================================

  reg         align_valid;
  reg         align_match;
  reg         align_end;
  reg         align_error;
  reg         align_offset_error;
  reg         align_literal;
  reg  [10:0] align_pointer;
  reg  [7:0]  align_literal_byte;
  reg  [7:0]  align_lane_odd;
  reg  [7:0]  align_lane_forward;
  reg  [7:0]  align_lane_output;
  reg  [23:0] align_byte_lane;

  always @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_count <= 4'd0;
      align_end   <= 1'b0;
    end else begin
      align_valid <= issue;
      align_count <= (issue_copy | issue_literal) ? issue_count : 4'd0;
      align_end   <= issue_end;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      align_match        <= issue_copy;
      align_error        <= issue_end & (head_error | issue_check_error);
      align_offset_error <= issue_check_error;
      align_literal      <= issue_literal;
      align_pointer      <= write_pointer;
      align_literal_byte <= head_value[7:0];
      align_lane_odd     <= lane_odd;
      align_lane_forward <= lane_forward;
      align_lane_output  <= lane_output;
      align_byte_lane    <= byte_lane;
    end
  end

  // ==========================================================================
  // Aligner and forwarding
  // ==========================================================================

  reg  [63:0] output_data;
  reg  [63:0] previous_data;
  wire [63:0] write_data;
  wire [63:0] merged;
  wire [63:0] aligned;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_merge
      wire [7:0] forward_byte;
      wire [7:0] bank_byte;

      assign forward_byte = align_literal ? align_literal_byte : (align_lane_output[i] ? write_data[8*i+7:8*i] : previous_data[8*i+7:8*i]);
      assign bank_byte    = align_lane_odd[i] ? hr_data_odd[8*i+7:8*i] : hr_data_even[8*i+7:8*i];

      assign merged[8*i+7:8*i] = align_lane_forward[i] ? forward_byte : bank_byte;
    end

    for (i = 0; i < 8; i = i + 1) begin : g_align
      wire [2:0] lane;

      assign lane = align_byte_lane[3*i+2:3*i];

      assign aligned[8*i+7:8*i] = (i < align_count) ? merged[8*lane +: 8] : 8'd0;
    end
  endgenerate

  // ==========================================================================
  // Copy output register
  // ==========================================================================

  reg         output_valid;
  reg         output_match;
  reg         output_end;
  reg         output_error;
  reg         output_offset_error;
  reg  [10:0] output_pointer;

  always @(posedge clk) begin
    if (!rst_n) begin
      output_pointer      <= 11'd0;
    end else if (align_valid) begin
      output_pointer      <= align_pointer;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      output_valid        <= 1'b0;
      output_count        <= 4'd0;
      output_match        <= 1'b0;
      output_end          <= 1'b0;
      output_error        <= 1'b0;
      output_offset_error <= 1'b0;
    end else begin
      output_valid        <= align_valid;
      output_count        <= align_count;
      output_match        <= align_valid & align_match;
      output_end          <= align_end;
      output_error        <= align_end & align_error;
      output_offset_error <= align_end & align_offset_error;
    end
  end

  always @(posedge clk) begin
    if (align_valid)
      output_data <= aligned;
  end

  assign cp_valid        = output_valid;
  assign cp_data         = output_data;
  assign cp_count        = output_count;
  assign cp_match        = output_match;
  assign cp_end          = output_end;
  assign cp_error        = output_error;
  assign cp_offset_error = output_offset_error;

  // chunk of the cycle before, in its history lanes
  always @(posedge clk) begin
    if (output_count != 4'd0)
      previous_data <= write_data;
  end

  // ==========================================================================
  // History write
  // ==========================================================================

  // Both banks take the chunk rotated to its byte position, and the masks pick
  // the bytes of each word. The lower word goes to the bank of its parity.
  wire [2:0]   write_byte;
  wire [7:0]   write_word;
  wire [63:0]  rotate_four;
  wire [63:0]  rotate_two;
  wire [15:0]  count_mask;
  wire [15:0]  write_frame_mask;
  wire [7:0]   low_mask;
  wire [7:0]   high_mask;

  assign write_byte       = output_pointer[2:0];
  assign write_word       = output_pointer[10:3];
  assign rotate_four      = write_byte[2] ? {output_data[31:0], output_data[63:32]} : output_data;
  assign rotate_two       = write_byte[1] ? {rotate_four[47:0], rotate_four[63:48]} : rotate_four;
  assign write_data       = write_byte[0] ? {rotate_two[55:0], rotate_two[63:56]} : rotate_two;
  assign count_mask       = (16'd1 << output_count) - 16'd1;
  assign write_frame_mask = count_mask << write_byte;
  assign low_mask         = write_frame_mask[7:0];
  assign high_mask        = write_frame_mask[15:8];

  assign hw_mask_even = write_word[0] ? high_mask : low_mask;
  assign hw_mask_odd  = write_word[0] ? low_mask : high_mask;
  assign hw_en_even   = (hw_mask_even != 8'd0);
  assign hw_en_odd    = (hw_mask_odd != 8'd0);
  assign hw_addr_even = write_word[7:1] + {6'd0, write_word[0]};
  assign hw_addr_odd  = write_word[7:1];
  assign hw_data_even = write_data;
  assign hw_data_odd  = write_data;

endmodule
