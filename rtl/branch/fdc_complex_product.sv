// ----------------------------------------------------------------------------
// fdc_complex_product.sv: negated complex product in three multiplies
// ----------------------------------------------------------------------------

module fdc_complex_product (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               load,
  input  logic [31:0]        coef,
  input  logic [31:0]        sample,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  // With h = a + jb and s = c + jd, the product is formed from
  // k1 = c (a + b), k2 = b (c + d) and k3 = a (d - c) as
  // re = k1 - k2 and im = k1 + k3. The three sums are formed on load.
  logic signed [15:0] coef_re;
  logic signed [15:0] coef_im;
  logic signed [15:0] sample_re;
  logic signed [16:0] sample_sum;
  logic signed [16:0] coef_sum;
  logic signed [16:0] sample_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_re           <= '0;
      coef_im           <= '0;
      sample_re         <= '0;
      coef_sum          <= '0;
      sample_sum        <= '0;
      sample_difference <= '0;
    end else if (load) begin
      coef_re           <= coef[31:16];
      coef_im           <= coef[15:0];
      sample_re         <= sample[31:16];
      coef_sum          <= 17'($signed(coef[31:16])) + 17'($signed(coef[15:0]));
      sample_sum        <= 17'($signed(sample[31:16])) + 17'($signed(sample[15:0]));
      sample_difference <= 17'($signed(sample[15:0])) - 17'($signed(sample[31:16]));
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  // The sample operands are split at bit 8.
  logic        [8:0]  sample_re_high;
  logic        [8:0]  sample_re_low;
  logic        [10:0] sample_sum_high;
  logic        [8:0]  sample_sum_low;
  logic        [10:0] difference_high;
  logic        [8:0]  difference_low;
  logic        [24:0] k1_high_next;
  logic        [24:0] k1_low_next;
  logic        [24:0] k2_high_next;
  logic        [24:0] k2_low_next;
  logic        [24:0] k3_high_next;
  logic        [24:0] k3_low_next;
  logic signed [24:0] k1_high;
  logic signed [25:0] k1_low;
  logic signed [24:0] k2_high;
  logic signed [24:0] k2_low;
  logic signed [24:0] k3_high;
  logic signed [24:0] k3_low;

  // Booth digits of the bits above bit 7 (with bit 7) and of bits 7 to 0,
  // so that high * 256 + low is the product with the whole operand.
  assign sample_re_high  = sample_re[15:7];
  assign sample_re_low   = {sample_re[7:0], 1'b0};
  assign sample_sum_high = {sample_sum[16], sample_sum[16:7]};
  assign sample_sum_low  = {sample_sum[7:0], 1'b0};
  assign difference_high = {sample_difference[16], sample_difference[16:7]};
  assign difference_low  = {sample_difference[7:0], 1'b0};

  fdc_booth_product #(.DIGITS(4), .BW(17), .PW(25)) u_k1_high (
    .m(sample_re_high), .b(coef_sum), .p(k1_high_next));
  fdc_booth_product #(.DIGITS(4), .BW(17), .PW(25)) u_k1_low (
    .m(sample_re_low), .b(coef_sum), .p(k1_low_next));
  fdc_booth_product #(.DIGITS(5), .BW(16), .PW(25)) u_k2_high (
    .m(sample_sum_high), .b(coef_im), .p(k2_high_next));
  fdc_booth_product #(.DIGITS(4), .BW(16), .PW(25)) u_k2_low (
    .m(sample_sum_low), .b(coef_im), .p(k2_low_next));
  fdc_booth_product #(.DIGITS(5), .BW(16), .PW(25)) u_k3_high (
    .m(difference_high), .b(coef_re), .p(k3_high_next));
  fdc_booth_product #(.DIGITS(4), .BW(16), .PW(25)) u_k3_low (
    .m(difference_low), .b(coef_re), .p(k3_low_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_high <= '0;
      k1_low  <= '0;
      k2_high <= '0;
      k2_low  <= '0;
      k3_high <= '0;
      k3_low  <= '0;
    end else begin
      k1_high <= k1_high_next;
      k1_low  <= 26'($signed(k1_low_next));
      k2_high <= k2_high_next;
      k2_low  <= k2_low_next;
      k3_high <= k3_high_next;
      k3_low  <= k3_low_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Sum
  // ---------------------------------------------------------------------------

  // Every term is kept modulo 2^33, which holds the exact result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= (33'(k2_high) <<< 8) + 33'(k2_low)
                  - (33'(k1_high) <<< 8) - 33'(k1_low);
      product_im <= -(33'(k1_high) <<< 8) - 33'(k1_low)
                  - (33'(k3_high) <<< 8) - 33'(k3_low);
    end
  end

endmodule
