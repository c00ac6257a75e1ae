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
  logic signed [7:0]  sample_re_high;
  logic signed [8:0]  sample_re_low;
  logic signed [8:0]  sample_sum_high;
  logic signed [8:0]  sample_sum_low;
  logic signed [8:0]  difference_high;
  logic signed [8:0]  difference_low;
  logic signed [24:0] k1_high;
  logic signed [25:0] k1_low;
  logic signed [24:0] k2_high;
  logic signed [24:0] k2_low;
  logic signed [24:0] k3_high;
  logic signed [24:0] k3_low;

  assign sample_re_high  = sample_re[15:8];
  assign sample_re_low   = {1'b0, sample_re[7:0]};
  assign sample_sum_high = sample_sum[16:8];
  assign sample_sum_low  = {1'b0, sample_sum[7:0]};
  assign difference_high = sample_difference[16:8];
  assign difference_low  = {1'b0, sample_difference[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k1_high <= '0;
      k1_low  <= '0;
      k2_high <= '0;
      k2_low  <= '0;
      k3_high <= '0;
      k3_low  <= '0;
    end else begin
      k1_high <= coef_sum * sample_re_high;
      k1_low  <= coef_sum * sample_re_low;
      k2_high <= coef_im * sample_sum_high;
      k2_low  <= coef_im * sample_sum_low;
      k3_high <= coef_re * difference_high;
      k3_low  <= coef_re * difference_low;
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
