// ============================================================================
// pair.sv : copy engine and its mutant side by side
// ============================================================================

module pair (
  input         clk,
  input         rst_n,
  input         start,
  input         flush,
  input         hist_load,
  input         hist_load_full,
  input  [10:0] hist_load_wptr,
  input         tok_valid,
  input  [1:0]  tok_kind,
  input  [7:0]  tok_literal,
  input  [10:0] tok_offset,
  input  [4:0]  tok_length,
  input         tok_more,
  input         tok_error,
  input         cp_stall,
  input  [63:0] hr_data_even,
  input  [63:0] hr_data_odd
);

  `define OUTPUTS(side) \
    wire [10:0] side``_hist_wptr; \
    wire        side``_hist_full, side``_tok_ready, side``_cp_valid, side``_cp_match, side``_cp_end; \
    wire        side``_cp_error, side``_cp_offset_error, side``_hr_en, side``_hw_en_even, side``_hw_en_odd; \
    wire [63:0] side``_cp_data, side``_hw_data_even, side``_hw_data_odd; \
    wire [3:0]  side``_cp_count; \
    wire [6:0]  side``_hr_addr_even, side``_hr_addr_odd, side``_hw_addr_even, side``_hw_addr_odd; \
    wire [7:0]  side``_hw_mask_even, side``_hw_mask_odd;

  `define PORTS(side) \
    .clk(clk), .rst_n(rst_n), .start(start), .flush(flush), .hist_load(hist_load), \
    .hist_load_wptr(hist_load_wptr), .hist_load_full(hist_load_full), \
    .hist_wptr(side``_hist_wptr), .hist_full(side``_hist_full), \
    .tok_valid(tok_valid), .tok_ready(side``_tok_ready), .tok_kind(tok_kind), .tok_literal(tok_literal), \
    .tok_offset(tok_offset), .tok_length(tok_length), .tok_more(tok_more), .tok_error(tok_error), \
    .cp_stall(cp_stall), .cp_valid(side``_cp_valid), .cp_data(side``_cp_data), .cp_count(side``_cp_count), \
    .cp_match(side``_cp_match), .cp_end(side``_cp_end), .cp_error(side``_cp_error), \
    .cp_offset_error(side``_cp_offset_error), \
    .hr_en(side``_hr_en), .hr_addr_even(side``_hr_addr_even), .hr_addr_odd(side``_hr_addr_odd), \
    .hr_data_even(hr_data_even), .hr_data_odd(hr_data_odd), \
    .hw_en_even(side``_hw_en_even), .hw_addr_even(side``_hw_addr_even), .hw_data_even(side``_hw_data_even), \
    .hw_mask_even(side``_hw_mask_even), .hw_en_odd(side``_hw_en_odd), .hw_addr_odd(side``_hw_addr_odd), \
    .hw_data_odd(side``_hw_data_odd), .hw_mask_odd(side``_hw_mask_odd)

  `OUTPUTS(rtl)
  `OUTPUTS(mutant)

  copy_engine        u_rtl    (`PORTS(rtl));
  copy_engine_mutant u_mutant (`PORTS(mutant));

  // reset in the first cycle
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*)
    if (first)
      assume (!rst_n);

  // Every output in every cycle after the first, except the SRAM address,
  // data and mask while their enable is low.
  always @(*) begin
    if (!first) begin
      assert (rtl_tok_ready == mutant_tok_ready);
      assert (rtl_hist_wptr == mutant_hist_wptr && rtl_hist_full == mutant_hist_full);
      assert (rtl_cp_valid == mutant_cp_valid);
      assert (rtl_cp_data == mutant_cp_data && rtl_cp_count == mutant_cp_count && rtl_cp_match == mutant_cp_match);
      assert (rtl_cp_end == mutant_cp_end && rtl_cp_error == mutant_cp_error);
      assert (rtl_cp_offset_error == mutant_cp_offset_error);
      assert (rtl_hr_en == mutant_hr_en);
      assert (rtl_hw_en_even == mutant_hw_en_even && rtl_hw_en_odd == mutant_hw_en_odd);
      if (rtl_hr_en)
        assert (rtl_hr_addr_even == mutant_hr_addr_even && rtl_hr_addr_odd == mutant_hr_addr_odd);
      if (rtl_hw_en_even)
        assert (rtl_hw_addr_even == mutant_hw_addr_even && rtl_hw_data_even == mutant_hw_data_even &&
                rtl_hw_mask_even == mutant_hw_mask_even);
      if (rtl_hw_en_odd)
        assert (rtl_hw_addr_odd == mutant_hw_addr_odd && rtl_hw_data_odd == mutant_hw_data_odd &&
                rtl_hw_mask_odd == mutant_hw_mask_odd);
    end
  end

endmodule
