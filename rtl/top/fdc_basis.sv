// ----------------------------------------------------------------------------
// fdc_basis.sv: basis word generator of one carrier
// ----------------------------------------------------------------------------

module fdc_basis (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0][23:0] tx_data,
  input  logic [1:0]       tx_valid,
  output logic [63:0]      bas_data,
  output logic [1:0]       bas_valid
);

  // ==========================================================================
  // Rounding and saturation
  // ==========================================================================

  // sat10(rnd(value, 13))
  function automatic logic [9:0] round_sat10(input logic signed [24:0] value);
    logic signed [25:0] sum;
    logic signed [12:0] shifted;
    sum     = 26'(value) + 26'sd4096;
    shifted = sum[25:13];
    if (shifted > 13'sd511) begin
      return 10'h1FF;
    end else if (shifted < -13'sd512) begin
      return 10'h200;
    end else begin
      return shifted[9:0];
    end
  endfunction

  // usat12(rnd(value, 11))
  function automatic logic [11:0] round_usat12(input logic [23:0] value);
    logic [24:0] sum;
    sum = 25'(value) + 25'd1024;
    if (sum[24:23] != 2'b00) begin
      return 12'hFFF;
    end else begin
      return sum[22:11];
    end
  endfunction

  // Products of 6-bit halves. Operands are widened by concatenation, not by
  // size casts, because in the full bench Verilator 5.046 sign-extended a
  // zero-padded unsigned term after a cast and the saturation run failed.
  function automatic logic [10:0] square_s(input logic signed [5:0] a);
    logic signed [11:0] wide_a;
    logic signed [11:0] product;
    wide_a  = {{6{a[5]}}, a};
    product = wide_a * wide_a;
    return product[10:0];
  endfunction

  function automatic logic signed [11:0] mul_su(input logic signed [5:0] a, input logic [5:0] b);
    logic signed [11:0] wide_a;
    logic signed [11:0] wide_b;
    wide_a = {{6{a[5]}}, a};
    wide_b = {6'd0, b};
    return wide_a * wide_b;
  endfunction

  function automatic logic [11:0] mul_uu(input logic [5:0] a, input logic [5:0] b);
    logic [11:0] wide_a;
    logic [11:0] wide_b;
    wide_a = {6'd0, a};
    wide_b = {6'd0, b};
    return wide_a * wide_b;
  endfunction

  // outer + (cross_high + cross_low) * 64
  function automatic logic signed [24:0] join_signed(input logic signed [23:0] outer,
                                                     input logic signed [11:0] cross_high,
                                                     input logic [11:0] cross_low);
    logic signed [24:0] wide_outer;
    logic signed [24:0] wide_high;
    logic signed [24:0] wide_low;
    wide_outer = {outer[23], outer};
    wide_high  = {{7{cross_high[11]}}, cross_high, 6'd0};
    wide_low   = {7'd0, cross_low, 6'd0};
    return wide_outer + wide_high + wide_low;
  endfunction

  // ==========================================================================
  // Slot selection
  // ==========================================================================

  logic        slot;
  logic [1:0]  waiting;
  logic [1:0]  pending;
  logic [1:0]  take;
  logic        sel_valid;
  logic        sel_pol;
  logic [23:0] sel_x;

  assign pending = tx_valid | waiting;
  assign take[0] = pending[0] & ~slot;
  assign take[1] = pending[1] & slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot      <= 1'b0;
      waiting   <= '0;
      sel_valid <= 1'b0;
      sel_pol   <= 1'b0;
    end else begin
      slot      <= ~slot;
      waiting   <= pending & ~take;
      sel_valid <= |take;
      sel_pol   <= slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_x <= '0;
    end else if (|take) begin
      sel_x <= tx_data[slot];
    end
  end

  // ==========================================================================
  // Valid, polarization and linear word along the pipeline
  // ==========================================================================

  logic [5:1]       valid_pipe;
  logic [5:1]       pol_pipe;
  logic [5:1][23:0] x_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      pol_pipe   <= '0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], sel_valid};
      pol_pipe   <= {pol_pipe[4:1], sel_pol};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_pipe[1] <= '0;
    end else if (sel_valid) begin
      x_pipe[1] <= sel_x;
    end
  end

  for (genvar stage = 2; stage <= 5; stage++) begin : g_x_pipe
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_pipe[stage] <= '0;
      end else if (valid_pipe[stage - 1]) begin
        x_pipe[stage] <= x_pipe[stage - 1];
      end
    end
  end

  // ==========================================================================
  // Arithmetic stages
  // ==========================================================================

  // Every 12-bit operand is split into a high half a (signed for x) and an
  // unsigned low half b, so (a*64 + b) * (c*64 + d) is a*c*4096 + b*d plus
  // the cross terms a*d and b*c at weight 64. Because b*d < 4096, the outer
  // terms are concatenated and not added, and a product stage forms only
  // 6x6 products. The next stage adds the registered terms with its rounding.
  logic signed [5:0]  sel_high_i;
  logic signed [5:0]  sel_high_q;
  logic [5:0]         sel_low_i;
  logic [5:0]         sel_low_q;
  logic [22:0]        square_outer_i;
  logic [22:0]        square_outer_q;
  logic signed [11:0] square_cross_i;
  logic signed [11:0] square_cross_q;
  logic [23:0]        m2;
  logic [11:0]        p;
  logic [11:0]        p_inverted;
  logic [11:0]        p_q;
  logic [11:0]        p_square_operand;
  logic signed [5:0]  x3_high_i;
  logic signed [5:0]  x3_high_q;
  logic [5:0]         x3_low_i;
  logic [5:0]         x3_low_q;
  logic signed [23:0] cubic_outer_i;
  logic signed [23:0] cubic_outer_q;
  logic signed [11:0] cubic_cross_high_i;
  logic signed [11:0] cubic_cross_high_q;
  logic [11:0]        cubic_cross_low_i;
  logic [11:0]        cubic_cross_low_q;
  logic [23:0]        p_square_outer;
  logic [11:0]        p_square_cross;
  logic signed [24:0] cubic_sum_i;
  logic signed [24:0] cubic_sum_q;
  logic [11:0]        p2;
  logic [11:0]        p2_inverted;
  logic [11:0]        p2_q;
  logic signed [5:0]  x5_high_i;
  logic signed [5:0]  x5_high_q;
  logic [5:0]         x5_low_i;
  logic [5:0]         x5_low_q;
  logic signed [23:0] quintic_outer_i;
  logic signed [23:0] quintic_outer_q;
  logic signed [11:0] quintic_cross_high_i;
  logic signed [11:0] quintic_cross_high_q;
  logic [11:0]        quintic_cross_low_i;
  logic [11:0]        quintic_cross_low_q;
  logic [9:0]         ci_out;
  logic [9:0]         cq_out;

  assign sel_high_i = sel_x[23:18];
  assign sel_low_i  = sel_x[17:12];
  assign sel_high_q = sel_x[11:6];
  assign sel_low_q  = sel_x[5:0];
  assign x3_high_i  = x_pipe[2][23:18];
  assign x3_low_i   = x_pipe[2][17:12];
  assign x3_high_q  = x_pipe[2][11:6];
  assign x3_low_q   = x_pipe[2][5:0];
  assign x5_high_i  = x_pipe[4][23:18];
  assign x5_low_i   = x_pipe[4][17:12];
  assign x5_high_q  = x_pipe[4][11:6];
  assign x5_low_q   = x_pipe[4][5:0];

  // x*x = a*a*4096 + b*b + a*b*128
  assign m2 = {1'b0, square_outer_i} + {1'b0, square_outer_q}
            + {{5{square_cross_i[11]}}, square_cross_i, 7'd0} + {{5{square_cross_q[11]}}, square_cross_q, 7'd0};

  // Squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_outer_i <= '0;
      square_outer_q <= '0;
      square_cross_i <= '0;
      square_cross_q <= '0;
    end else if (sel_valid) begin
      square_outer_i <= {square_s(sel_high_i), mul_uu(sel_low_i, sel_low_i)};
      square_outer_q <= {square_s(sel_high_q), mul_uu(sel_low_q, sel_low_q)};
      square_cross_i <= mul_su(sel_high_i, sel_low_i);
      square_cross_q <= mul_su(sel_high_q, sel_low_q);
    end
  end

  // p
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p                <= '0;
      p_inverted       <= '1;
      p_square_operand <= '1;
    end else if (valid_pipe[1]) begin
      p                <= round_usat12(m2);
      p_inverted       <= ~round_usat12(m2);
      p_square_operand <= round_usat12(m2);
    end
  end

  // p is held three times, so that no copy drives more than four products.
  // Synthesis merges registers with equal inputs, so the copy for the Q
  // products is stored inverted and the copy for p*p resets to ones. Every
  // copy is loaded together with p before its first use. p2 is held twice
  // in the same way.
  assign p_q = ~p_inverted;

  // Cubic products and p*p
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cubic_outer_i      <= '0;
      cubic_outer_q      <= '0;
      cubic_cross_high_i <= '0;
      cubic_cross_high_q <= '0;
      cubic_cross_low_i  <= '0;
      cubic_cross_low_q  <= '0;
      p_square_outer     <= '0;
      p_square_cross     <= '0;
    end else if (valid_pipe[2]) begin
      cubic_outer_i      <= {mul_su(x3_high_i, p[11:6]), mul_uu(x3_low_i, p[5:0])};
      cubic_outer_q      <= {mul_su(x3_high_q, p_q[11:6]), mul_uu(x3_low_q, p_q[5:0])};
      cubic_cross_high_i <= mul_su(x3_high_i, p[5:0]);
      cubic_cross_high_q <= mul_su(x3_high_q, p_q[5:0]);
      cubic_cross_low_i  <= mul_uu(x3_low_i, p[11:6]);
      cubic_cross_low_q  <= mul_uu(x3_low_q, p_q[11:6]);
      p_square_outer     <= {mul_uu(p_square_operand[11:6], p_square_operand[11:6]),
                             mul_uu(p_square_operand[5:0], p_square_operand[5:0])};
      p_square_cross     <= mul_uu(p_square_operand[11:6], p_square_operand[5:0]);
    end
  end

  // Cubic sums and p2. The cubic terms are rounded one stage later, beside
  // the quintic products, because the sum, rounding and saturation did not
  // fit one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cubic_sum_i <= '0;
      cubic_sum_q <= '0;
      p2          <= '0;
      p2_inverted <= '1;
    end else if (valid_pipe[3]) begin
      cubic_sum_i <= join_signed(cubic_outer_i, cubic_cross_high_i, cubic_cross_low_i);
      cubic_sum_q <= join_signed(cubic_outer_q, cubic_cross_high_q, cubic_cross_low_q);
      p2          <= round_usat12(p_square_outer + {5'd0, p_square_cross, 7'd0});
      p2_inverted <= ~round_usat12(p_square_outer + {5'd0, p_square_cross, 7'd0});
    end
  end

  assign p2_q = ~p2_inverted;

  // Quintic products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quintic_outer_i      <= '0;
      quintic_outer_q      <= '0;
      quintic_cross_high_i <= '0;
      quintic_cross_high_q <= '0;
      quintic_cross_low_i  <= '0;
      quintic_cross_low_q  <= '0;
      ci_out               <= '0;
      cq_out               <= '0;
    end else if (valid_pipe[4]) begin
      quintic_outer_i      <= {mul_su(x5_high_i, p2[11:6]), mul_uu(x5_low_i, p2[5:0])};
      quintic_outer_q      <= {mul_su(x5_high_q, p2_q[11:6]), mul_uu(x5_low_q, p2_q[5:0])};
      quintic_cross_high_i <= mul_su(x5_high_i, p2[5:0]);
      quintic_cross_high_q <= mul_su(x5_high_q, p2_q[5:0]);
      quintic_cross_low_i  <= mul_uu(x5_low_i, p2[11:6]);
      quintic_cross_low_q  <= mul_uu(x5_low_q, p2_q[11:6]);
      ci_out               <= round_sat10(cubic_sum_i);
      cq_out               <= round_sat10(cubic_sum_q);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bas_data <= '0;
    end else if (valid_pipe[5]) begin
      bas_data <= {x_pipe[5], ci_out, cq_out,
                   round_sat10(join_signed(quintic_outer_i, quintic_cross_high_i, quintic_cross_low_i)),
                   round_sat10(join_signed(quintic_outer_q, quintic_cross_high_q, quintic_cross_low_q))};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bas_valid <= '0;
    end else begin
      bas_valid[0] <= valid_pipe[5] & ~pol_pipe[5];
      bas_valid[1] <= valid_pipe[5] & pol_pipe[5];
    end
  end

endmodule
