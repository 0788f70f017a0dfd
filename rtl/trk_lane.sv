// One correlator lane, a complex multiply-accumulate against one reference A-line.
module trk_lane (
  input  logic        clk,

  // REFERENCE WORD
  input  logic        word_load,
  input  logic [31:0] ref_word,
  input  logic        bin_kept,      // kept upper bin of the previous word
  input  logic        bin_upper,     // upper bin of the current word
  input  logic        bin_ok,        // reference bin exists

  // OPERANDS AND PIPELINE
  input  logic        operand_load,
  input  logic [15:0] live_bin,      // {Q8, I8}
  input  logic        product_load,
  input  logic        acc_load,
  input  logic        acc_first,
  input  logic        acc_last,

  // HOLD CHAIN
  input  logic        chain_shift,
  input  logic [23:0] chain_in,
  output logic [23:0] chain_out
);

  // REFERENCE WORD AND KEPT BIN
  logic [31:0] word;
  logic [15:0] kept;

  always_ff @(posedge clk) begin
    if (word_load) begin
      word <= ref_word;
      kept <= word[31:16];
    end
  end

  logic [15:0] ref_bin;

  always_comb begin
    if (bin_kept)
      ref_bin = kept;
    else if (bin_upper)
      ref_bin = word[31:16];
    else
      ref_bin = word[15:0];
  end

  // OPERANDS
  // Out-of-range reference bins are forced to zero here, so they add nothing.
  logic [15:0] live_operand;
  logic [15:0] ref_operand;

  always_ff @(posedge clk) begin
    if (operand_load) begin
      live_operand <= live_bin;
      ref_operand <= bin_ok ? ref_bin : 16'd0;
    end
  end

  // COMPLEX MULTIPLY
  logic signed [7:0] live_i;
  logic signed [7:0] live_q;
  logic signed [7:0] ref_i;
  logic signed [7:0] ref_q;

  assign live_i = live_operand[7:0];
  assign live_q = live_operand[15:8];
  assign ref_i = ref_operand[7:0];
  assign ref_q = ref_operand[15:8];

  logic signed [15:0] product_ii;
  logic signed [15:0] product_qq;
  logic signed [15:0] product_qi;
  logic signed [15:0] product_iq;

  always_ff @(posedge clk) begin
    if (product_load) begin
      product_ii <= live_i * ref_i;
      product_qq <= live_q * ref_q;
      product_qi <= live_q * ref_i;
      product_iq <= live_i * ref_q;
    end
  end

  // SUM AND ACCUMULATE
  logic signed [23:0] acc_re;
  logic signed [23:0] acc_im;
  logic signed [23:0] term_re;
  logic signed [23:0] term_im;
  logic signed [23:0] next_re;
  logic signed [23:0] next_im;

  assign term_re = 24'(product_ii) + 24'(product_qq);
  assign term_im = 24'(product_qi) - 24'(product_iq);
  assign next_re = (acc_first ? 24'sd0 : acc_re) + term_re;
  assign next_im = (acc_first ? 24'sd0 : acc_im) + term_im;

  always_ff @(posedge clk) begin
    if (acc_load && !acc_last) begin
      acc_re <= next_re;
      acc_im <= next_im;
    end
  end

  // HOLD REGISTER
  // The pass sum moves here on the last accumulate and leaves through the
  // chain one 24-bit word a cycle, real part first.
  logic [23:0] hold_re;
  logic [23:0] hold_im;

  always_ff @(posedge clk) begin
    if (acc_load && acc_last) begin
      hold_re <= next_re;
      hold_im <= next_im;
    end
    else if (chain_shift) begin
      hold_re <= hold_im;
      hold_im <= chain_in;
    end
  end

  assign chain_out = hold_re;

endmodule
