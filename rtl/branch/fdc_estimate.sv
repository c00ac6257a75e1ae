// ----------------------------------------------------------------------------
// fdc_estimate.sv: sparse estimate and regressor energy
// ----------------------------------------------------------------------------

module fdc_estimate #(
  parameter int COPIES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [9:2]              stage,
  input  logic [COPIES-1:0][23:0] sample,
  input  logic [7:0][31:0]        coef_preload,
  input  logic [3:0]              gain_floor,
  input  logic [15:0]             delta,
  output logic [31:0]             estimate,
  output logic [31:0]             estimate_next,
  output logic [COPIES-1:0][4:0]  gain_exponent,
  output logic [4:0]              energy_msb,
  output logic [7:0]              reciprocal
);

  function automatic logic [4:0] msb17(input logic [16:0] value);
    msb17 = '0;
    for (int i = 0; i < 17; i++) begin
      if (value[i]) begin
        msb17 = 5'(i);
      end
    end
  endfunction

  function automatic logic [4:0] msb31(input logic [30:0] value);
    msb31 = '0;
    for (int i = 0; i < 31; i++) begin
      if (value[i]) begin
        msb31 = 5'(i);
      end
    end
  endfunction

  function automatic logic [7:0] mantissa_table(input logic [3:0] index);
    case (index)
      4'd0:    mantissa_table = 8'd248;
      4'd1:    mantissa_table = 8'd234;
      4'd2:    mantissa_table = 8'd221;
      4'd3:    mantissa_table = 8'd210;
      4'd4:    mantissa_table = 8'd200;
      4'd5:    mantissa_table = 8'd191;
      4'd6:    mantissa_table = 8'd182;
      4'd7:    mantissa_table = 8'd174;
      4'd8:    mantissa_table = 8'd167;
      4'd9:    mantissa_table = 8'd161;
      4'd10:   mantissa_table = 8'd155;
      4'd11:   mantissa_table = 8'd149;
      4'd12:   mantissa_table = 8'd144;
      4'd13:   mantissa_table = 8'd139;
      4'd14:   mantissa_table = 8'd134;
      default: mantissa_table = 8'd130;
    endcase
  endfunction

  function automatic logic [15:0] sat16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -22'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Coefficient operand (cycle 2 + slot)
  // ---------------------------------------------------------------------------

  // The operand register takes the value that the live register holds in the
  // product cycle, including the update that lands in the load cycle.
  logic [COPIES-1:0][31:0] coef_q;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_operand
    localparam int TAP0 = 3 * copy;
    localparam int TAP1 = TAP0 + 1;
    localparam int TAP2 = (TAP0 + 2 > 7) ? 7 : TAP0 + 2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_q[copy] <= '0;
      end else if (stage[2]) begin
        coef_q[copy] <= coef_preload[TAP0];
      end else if (stage[3]) begin
        coef_q[copy] <= coef_preload[TAP1];
      end else if (stage[4]) begin
        coef_q[copy] <= coef_preload[TAP2];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partial products, squares and gain exponent (cycle 3 + slot)
  // ---------------------------------------------------------------------------

  // w * u is split at bit 6 of u, and the halves are added in the next cycle.
  logic [COPIES-1:0][21:0] product_rr_high;
  logic [COPIES-1:0][21:0] product_ii_high;
  logic [COPIES-1:0][21:0] product_ri_high;
  logic [COPIES-1:0][21:0] product_ir_high;
  logic [COPIES-1:0][22:0] product_rr_low;
  logic [COPIES-1:0][22:0] product_ii_low;
  logic [COPIES-1:0][22:0] product_ri_low;
  logic [COPIES-1:0][22:0] product_ir_low;
  logic [COPIES-1:0][22:0] square_re;
  logic [COPIES-1:0][22:0] square_im;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_partial
    logic signed [15:0] coef_re;
    logic signed [15:0] coef_im;
    logic signed [11:0] u_re;
    logic signed [11:0] u_im;
    logic        [6:0]  u_re_high;
    logic        [6:0]  u_im_high;
    logic        [6:0]  u_re_low;
    logic        [6:0]  u_im_low;
    logic        [7:0][21:0] products;
    logic        [15:0] abs_re;
    logic        [15:0] abs_im;
    logic        [16:0] magnitude;
    logic        [4:0]  magnitude_msb;
    logic signed [23:0] u_re_squared;
    logic signed [23:0] u_im_squared;

    assign coef_re   = coef_q[copy][31:16];
    assign coef_im   = coef_q[copy][15:0];
    assign u_re      = sample[copy][23:12];
    assign u_im      = sample[copy][11:0];
    // Booth digits of bits 11 to 5 and of bits 5 to 0 of u, so that
    // high * 64 + low = w * u.
    assign u_re_high = u_re[11:5];
    assign u_im_high = u_im[11:5];
    assign u_re_low  = {u_re[5:0], 1'b0};
    assign u_im_low  = {u_im[5:0], 1'b0};

    // rr_high, ii_high, ri_high, ir_high, rr_low, ii_low, ri_low, ir_low
    fdc_booth_product #(.DIGITS(3), .BW(16), .PW(22)) u_rr_high (
      .m(u_re_high), .b(coef_re), .p(products[0]));
    fdc_booth_product #(.DIGITS(3), .BW(16), .PW(22)) u_ii_high (
      .m(u_im_high), .b(coef_im), .p(products[1]));
    fdc_booth_product #(.DIGITS(3), .BW(16), .PW(22)) u_ri_high (
      .m(u_im_high), .b(coef_re), .p(products[2]));
    fdc_booth_product #(.DIGITS(3), .BW(16), .PW(22)) u_ir_high (
      .m(u_re_high), .b(coef_im), .p(products[3]));
    fdc_booth_product #(.DIGITS(3), .BW(16), .PW(22)) u_rr_low (
      .m(u_re_low), .b(coef_re), .p(products[4]));
    fdc_booth_product #(.DIGITS(3), .BW(16), .PW(22)) u_ii_low (
      .m(u_im_low), .b(coef_im), .p(products[5]));
    fdc_booth_product #(.DIGITS(3), .BW(16), .PW(22)) u_ri_low (
      .m(u_im_low), .b(coef_re), .p(products[6]));
    fdc_booth_product #(.DIGITS(3), .BW(16), .PW(22)) u_ir_low (
      .m(u_re_low), .b(coef_im), .p(products[7]));

    // |x| is formed as the ones' complement plus the sign bit.
    assign abs_re        = coef_re ^ {16{coef_re[15]}};
    assign abs_im        = coef_im ^ {16{coef_im[15]}};
    assign magnitude     = 17'(abs_re) + 17'(abs_im) + 17'(coef_re[15]) + 17'(coef_im[15]);
    assign magnitude_msb = msb17(magnitude);
    assign u_re_squared  = u_re * u_re;
    assign u_im_squared  = u_im * u_im;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_rr_high[copy] <= '0;
        product_ii_high[copy] <= '0;
        product_ri_high[copy] <= '0;
        product_ir_high[copy] <= '0;
        product_rr_low[copy]  <= '0;
        product_ii_low[copy]  <= '0;
        product_ri_low[copy]  <= '0;
        product_ir_low[copy]  <= '0;
        square_re[copy]       <= '0;
        square_im[copy]       <= '0;
        gain_exponent[copy]   <= '0;
      end else begin
        product_rr_high[copy] <= products[0];
        product_ii_high[copy] <= products[1];
        product_ri_high[copy] <= products[2];
        product_ir_high[copy] <= products[3];
        product_rr_low[copy]  <= 23'($signed(products[4]));
        product_ii_low[copy]  <= 23'($signed(products[5]));
        product_ri_low[copy]  <= 23'($signed(products[6]));
        product_ir_low[copy]  <= 23'($signed(products[7]));
        square_re[copy]       <= u_re_squared[22:0];
        square_im[copy]       <= u_im_squared[22:0];
        gain_exponent[copy]   <= (magnitude_msb > {1'b0, gain_floor}) ? magnitude_msb : {1'b0, gain_floor};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Products and weighted energy (cycle 4 + slot)
  // ---------------------------------------------------------------------------

  logic [COPIES-1:0][28:0] product_re;
  logic [COPIES-1:0][28:0] product_im;
  logic [COPIES-1:0][27:0] energy;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_product
    logic [23:0] square_sum;

    assign square_sum = 24'(square_re[copy]) + 24'(square_im[copy]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_re[copy] <= '0;
        product_im[copy] <= '0;
        energy[copy]     <= '0;
      end else begin
        product_re[copy] <= (29'($signed(product_rr_high[copy])) <<< 6) + 29'($signed(product_rr_low[copy]))
                          - (29'($signed(product_ii_high[copy])) <<< 6) - 29'($signed(product_ii_low[copy]));
        product_im[copy] <= (29'($signed(product_ri_high[copy])) <<< 6) + 29'($signed(product_ri_low[copy]))
                          + (29'($signed(product_ir_high[copy])) <<< 6) + 29'($signed(product_ir_low[copy]));
        energy[copy]     <= 28'(square_sum[23:12]) << gain_exponent[copy];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulation (cycle 5 + slot)
  // ---------------------------------------------------------------------------

  logic signed [32:0] acc_re;
  logic signed [32:0] acc_im;
  logic signed [32:0] acc_re_next;
  logic signed [32:0] acc_im_next;
  logic        [30:0] energy_sum;
  logic        [30:0] energy_sum_next;
  logic               acc_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_enable <= 1'b0;
    end else begin
      acc_enable <= |stage[6:4];
    end
  end

  // The estimate accumulators are loaded with the rounding constant in
  // cycle 4, while s[n-1] is formed from them, so that no stage select sits
  // in front of their adders.
  always_comb begin
    acc_re_next     = acc_re;
    acc_im_next     = acc_im;
    energy_sum_next = stage[5] ? {15'd0, delta} : energy_sum;
    for (int copy = 0; copy < COPIES; copy++) begin
      acc_re_next     = acc_re_next + 33'($signed(product_re[copy]));
      acc_im_next     = acc_im_next + 33'($signed(product_im[copy]));
      energy_sum_next = energy_sum_next + 31'(energy[copy]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_re <= '0;
      acc_im <= '0;
    end else if (stage[4]) begin
      acc_re <= 33'sd1024;
      acc_im <= 33'sd1024;
    end else if (acc_enable) begin
      acc_re <= acc_re_next;
      acc_im <= acc_im_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_sum <= '0;
    end else if (acc_enable) begin
      energy_sum <= energy_sum_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate and leading one (cycle 8), reciprocal (cycle 9)
  // ---------------------------------------------------------------------------

  logic [3:0] fraction;

  assign estimate_next = {sat16(acc_re[32:11]), sat16(acc_im[32:11])};
  assign fraction      = 4'({energy_sum, 4'd0} >> energy_msb);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate   <= '0;
      energy_msb <= '0;
    end else if (stage[8]) begin
      estimate   <= estimate_next;
      energy_msb <= msb31(energy_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reciprocal <= '0;
    end else if (stage[9]) begin
      reciprocal <= mantissa_table(fraction);
    end
  end

endmodule
