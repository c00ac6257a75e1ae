// ----------------------------------------------------------------------------
// fdc_equalizer.sv: equalizer, cancelled output and LMS update
// ----------------------------------------------------------------------------

module fdc_equalizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept,
  input  logic [23:0]      rx_data,
  input  logic [16:3]      stage,
  input  logic             output_valid,
  input  logic [17:14]     update,
  input  logic [31:0]      estimate,
  input  logic [31:0]      estimate_next,
  input  logic [3:0][31:0] coef_h,
  input  logic [3:0]       mu_h,
  output logic [23:0]      error_next,
  output logic [23:0]      out_data,
  output logic             out_valid,
  output logic [3:0]       coef_write,
  output logic [31:0]      coef_next
);

  // ---------------------------------------------------------------------------
  // Receive sample and estimate history
  // ---------------------------------------------------------------------------

  logic [23:0] rx_q;
  logic [23:0] rx_delay;
  logic [31:0] estimate_1;
  logic [31:0] estimate_2;
  logic [31:0] estimate_3;
  logic [31:0] estimate_4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_q     <= '0;
      rx_delay <= '0;
    end else begin
      if (accept) begin
        rx_q <= rx_data;
      end
      if (stage[3]) begin
        rx_delay <= rx_q;
      end
    end
  end

  // The history moves on in cycle 12 of each symbol, which is cycle 8 of
  // the next one, when s[n+1] is formed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_1 <= '0;
      estimate_2 <= '0;
      estimate_3 <= '0;
      estimate_4 <= '0;
    end else if (stage[12]) begin
      estimate_1 <= estimate;
      estimate_2 <= estimate_1;
      estimate_3 <= estimate_2;
      estimate_4 <= estimate_3;
    end
  end

  // ---------------------------------------------------------------------------
  // Equalizer operands (h_1 cycle 5, h_2 6, h_3 7, h_0 8)
  // ---------------------------------------------------------------------------

  // h_1 to h_3 share one multiplier and are loaded from their registers.
  // h_0 has its own, so that s[n], formed in its load cycle, passes no
  // operand mux.
  logic [31:0] tap_coef;
  logic [31:0] tap_sample;

  always_comb begin
    if (stage[5]) begin
      tap_coef   = coef_h[1];
      tap_sample = estimate;
    end else if (stage[6]) begin
      tap_coef   = coef_h[2];
      tap_sample = estimate_1;
    end else begin
      tap_coef   = coef_h[3];
      tap_sample = estimate_2;
    end
  end

  // ---------------------------------------------------------------------------
  // Equalizer products (begun in cycles 6, 7, 8 and 9)
  // ---------------------------------------------------------------------------

  logic signed [32:0] tap_product_re;
  logic signed [32:0] tap_product_im;
  logic signed [32:0] main_product_re;
  logic signed [32:0] main_product_im;

  // Each product is negated, because the output subtracts y[n].
  fdc_complex_product u_tap_product (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (|stage[7:5]),
    .coef       (tap_coef),
    .sample     (tap_sample),
    .product_re (tap_product_re),
    .product_im (tap_product_im)
  );

  fdc_complex_product u_main_product (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (stage[8]),
    .coef       (coef_h[0]),
    .sample     (estimate_next),
    .product_re (main_product_re),
    .product_im (main_product_im)
  );

  // ---------------------------------------------------------------------------
  // Output accumulation (cycles 7 to 10) and cancelled output (cycle 11)
  // ---------------------------------------------------------------------------

  logic signed [36:0] partial_re;
  logic signed [36:0] partial_im;
  logic signed [36:0] total_re;
  logic signed [36:0] total_im;
  logic               partial_add;

  function automatic logic [11:0] sat12(input logic signed [19:0] value);
    if (value > 20'sd2047) begin
      sat12 = 12'h7ff;
    end else if (value < -20'sd2048) begin
      sat12 = 12'h800;
    end else begin
      sat12 = value[11:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_add <= 1'b0;
    end else begin
      partial_add <= |stage[9:7];
    end
  end

  // The partial sum is loaded with (r << 17) + 65536 in cycle 7, the last
  // cycle that rx_delay holds r[n], and takes -h_j s[n-j] for j = 1 to 3 in
  // cycles 8 to 10. The h_0 term is added in cycle 11.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_re <= '0;
      partial_im <= '0;
    end else if (stage[7]) begin
      partial_re <= $signed({{8{rx_delay[23]}}, rx_delay[23:12], 17'h10000});
      partial_im <= $signed({{8{rx_delay[11]}}, rx_delay[11:0], 17'h10000});
    end else if (partial_add) begin
      partial_re <= partial_re + 37'(tap_product_re);
      partial_im <= partial_im + 37'(tap_product_im);
    end
  end

  assign total_re   = partial_re + 37'(main_product_re);
  assign total_im   = partial_im + 37'(main_product_im);
  assign error_next = {sat12(total_re[36:17]), sat12(total_im[36:17])};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data  <= output_valid ? error_next : 24'd0;
      out_valid <= output_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // LMS operands (h_1 cycle 11, h_2 12, h_3 13, h_0 14)
  // ---------------------------------------------------------------------------

  logic [23:0] error;
  logic [3:0]  mu_h_q;
  logic [31:0] update_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else if (stage[11]) begin
      error <= error_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_h_q <= '0;
    end else if (stage[12]) begin
      mu_h_q <= mu_h;
    end
  end

  // s[n-3] and s[n] are one place further down in cycles 13 and 14.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_sample <= '0;
    end else if (stage[11]) begin
      update_sample <= estimate_1;
    end else if (stage[12]) begin
      update_sample <= estimate_2;
    end else if (stage[13]) begin
      update_sample <= estimate_4;
    end else if (stage[14]) begin
      update_sample <= estimate_1;
    end
  end

  // ---------------------------------------------------------------------------
  // LMS partial products (h_1 cycle 12, h_2 13, h_3 14, h_0 15)
  // ---------------------------------------------------------------------------

  // e * conj(s) is split at bit 8 of s, and the halves are added in the next
  // cycle.
  logic signed [11:0] e_re;
  logic signed [11:0] e_im;
  logic        [8:0]  u_re_high;
  logic        [8:0]  u_im_high;
  logic        [8:0]  u_re_low;
  logic        [8:0]  u_im_low;
  logic        [7:0][19:0] lms_products;
  logic signed [19:0] lms_rr_high;
  logic signed [19:0] lms_ii_high;
  logic signed [19:0] lms_ir_high;
  logic signed [19:0] lms_ri_high;
  logic signed [20:0] lms_rr_low;
  logic signed [20:0] lms_ii_low;
  logic signed [20:0] lms_ir_low;
  logic signed [20:0] lms_ri_low;

  assign e_re      = error[23:12];
  assign e_im      = error[11:0];
  // Booth digits of bits 15 to 7 and of bits 7 to 0 of each part of s, so
  // that high * 256 + low = e * s.
  assign u_re_high = update_sample[31:23];
  assign u_im_high = update_sample[15:7];
  assign u_re_low  = {update_sample[23:16], 1'b0};
  assign u_im_low  = {update_sample[7:0], 1'b0};

  // rr_high, ii_high, ir_high, ri_high, rr_low, ii_low, ir_low, ri_low
  fdc_booth_product #(.DIGITS(4), .BW(12), .PW(20)) u_lms_rr_high (
    .m(u_re_high), .b(e_re), .p(lms_products[0]));
  fdc_booth_product #(.DIGITS(4), .BW(12), .PW(20)) u_lms_ii_high (
    .m(u_im_high), .b(e_im), .p(lms_products[1]));
  fdc_booth_product #(.DIGITS(4), .BW(12), .PW(20)) u_lms_ir_high (
    .m(u_re_high), .b(e_im), .p(lms_products[2]));
  fdc_booth_product #(.DIGITS(4), .BW(12), .PW(20)) u_lms_ri_high (
    .m(u_im_high), .b(e_re), .p(lms_products[3]));
  fdc_booth_product #(.DIGITS(4), .BW(12), .PW(20)) u_lms_rr_low (
    .m(u_re_low), .b(e_re), .p(lms_products[4]));
  fdc_booth_product #(.DIGITS(4), .BW(12), .PW(20)) u_lms_ii_low (
    .m(u_im_low), .b(e_im), .p(lms_products[5]));
  fdc_booth_product #(.DIGITS(4), .BW(12), .PW(20)) u_lms_ir_low (
    .m(u_re_low), .b(e_im), .p(lms_products[6]));
  fdc_booth_product #(.DIGITS(4), .BW(12), .PW(20)) u_lms_ri_low (
    .m(u_im_low), .b(e_re), .p(lms_products[7]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lms_rr_high <= '0;
      lms_ii_high <= '0;
      lms_ir_high <= '0;
      lms_ri_high <= '0;
      lms_rr_low  <= '0;
      lms_ii_low  <= '0;
      lms_ir_low  <= '0;
      lms_ri_low  <= '0;
    end else begin
      lms_rr_high <= lms_products[0];
      lms_ii_high <= lms_products[1];
      lms_ir_high <= lms_products[2];
      lms_ri_high <= lms_products[3];
      lms_rr_low  <= 21'($signed(lms_products[4]));
      lms_ii_low  <= 21'($signed(lms_products[5]));
      lms_ir_low  <= 21'($signed(lms_products[6]));
      lms_ri_low  <= 21'($signed(lms_products[7]));
    end
  end

  // ---------------------------------------------------------------------------
  // LMS step (cycles 13 to 16)
  // ---------------------------------------------------------------------------

  // rnd(x, mu_h + 11) is completed in the write as ((x >>> (mu_h + 10)) + 1)
  // >>> 1, which gives the same result.
  logic signed [28:0] lms_sum_re;
  logic signed [28:0] lms_sum_im;
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;
  logic signed [18:0] step_re;
  logic signed [18:0] step_im;

  assign lms_sum_re = (29'(lms_rr_high) <<< 8) + 29'(lms_rr_low)
                    + (29'(lms_ii_high) <<< 8) + 29'(lms_ii_low);
  assign lms_sum_im = (29'(lms_ir_high) <<< 8) + 29'(lms_ir_low)
                    - (29'(lms_ri_high) <<< 8) - 29'(lms_ri_low);
  assign scaled_re  = lms_sum_re[28:10];
  assign scaled_im  = lms_sum_im[28:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_re <= '0;
      step_im <= '0;
    end else begin
      step_re <= scaled_re >>> mu_h_q;
      step_im <= scaled_im >>> mu_h_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Coefficient write (h_1 cycle 14, h_2 15, h_3 16, h_0 17)
  // ---------------------------------------------------------------------------

  logic [31:0]        write_coef;
  logic signed [15:0] write_re;
  logic signed [15:0] write_im;
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -19'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  always_comb begin
    if (stage[14]) begin
      write_coef = coef_h[1];
    end else if (stage[15]) begin
      write_coef = coef_h[2];
    end else if (stage[16]) begin
      write_coef = coef_h[3];
    end else begin
      write_coef = coef_h[0];
    end
  end

  assign write_re   = write_coef[31:16];
  assign write_im   = write_coef[15:0];
  assign sum_re     = $signed({write_re[15], write_re[15], write_re, 1'b1}) + 20'(step_re);
  assign sum_im     = $signed({write_im[15], write_im[15], write_im, 1'b1}) + 20'(step_im);
  assign coef_next  = {sat16(sum_re[19:1]), sat16(sum_im[19:1])};
  assign coef_write = {update[16], update[15], update[14], update[17]};

endmodule
