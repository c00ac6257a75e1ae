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

  // high * 64 + low
  function automatic logic signed [24:0] join_signed(input logic signed [17:0] high, input logic signed [17:0] low);
    return (25'(high) <<< 6) + 25'(low);
  endfunction

  function automatic logic [23:0] join_unsigned(input logic [17:0] high, input logic [17:0] low);
    return (24'(high) << 6) + 24'(low);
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

  // Each 12x12 product is registered as two 12x6 partial products, one per
  // half of the second operand. The stage that follows adds the halves
  // together with its rounding, which keeps every stage near 5 ns.
  logic signed [11:0] sel_i;
  logic signed [11:0] sel_q;
  logic signed [17:0] square_high_i;
  logic signed [17:0] square_low_i;
  logic signed [17:0] square_high_q;
  logic signed [17:0] square_low_q;
  logic [23:0]        m2;
  logic [11:0]        p;
  logic signed [11:0] x3_i;
  logic signed [11:0] x3_q;
  logic signed [17:0] cubic_high_i;
  logic signed [17:0] cubic_low_i;
  logic signed [17:0] cubic_high_q;
  logic signed [17:0] cubic_low_q;
  logic [17:0]        p_square_high;
  logic [17:0]        p_square_low;
  logic signed [24:0] cubic_sum_i;
  logic signed [24:0] cubic_sum_q;
  logic [11:0]        p2;
  logic signed [11:0] x5_i;
  logic signed [11:0] x5_q;
  logic signed [17:0] quintic_high_i;
  logic signed [17:0] quintic_low_i;
  logic signed [17:0] quintic_high_q;
  logic signed [17:0] quintic_low_q;
  logic [9:0]         ci_out;
  logic [9:0]         cq_out;

  assign sel_i = sel_x[23:12];
  assign sel_q = sel_x[11:0];
  assign m2    = 24'(join_signed(square_high_i, square_low_i) + join_signed(square_high_q, square_low_q));
  assign x3_i  = x_pipe[2][23:12];
  assign x3_q  = x_pipe[2][11:0];
  assign x5_i  = x_pipe[4][23:12];
  assign x5_q  = x_pipe[4][11:0];

  // Squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_high_i <= '0;
      square_low_i  <= '0;
      square_high_q <= '0;
      square_low_q  <= '0;
    end else if (sel_valid) begin
      square_high_i <= sel_i * signed'(sel_i[11:6]);
      square_low_i  <= sel_i * signed'({1'b0, sel_i[5:0]});
      square_high_q <= sel_q * signed'(sel_q[11:6]);
      square_low_q  <= sel_q * signed'({1'b0, sel_q[5:0]});
    end
  end

  // p
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
    end else if (valid_pipe[1]) begin
      p <= round_usat12(m2);
    end
  end

  // Cubic products and p*p
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cubic_high_i  <= '0;
      cubic_low_i   <= '0;
      cubic_high_q  <= '0;
      cubic_low_q   <= '0;
      p_square_high <= '0;
      p_square_low  <= '0;
    end else if (valid_pipe[2]) begin
      cubic_high_i  <= x3_i * signed'({1'b0, p[11:6]});
      cubic_low_i   <= x3_i * signed'({1'b0, p[5:0]});
      cubic_high_q  <= x3_q * signed'({1'b0, p[11:6]});
      cubic_low_q   <= x3_q * signed'({1'b0, p[5:0]});
      p_square_high <= p * p[11:6];
      p_square_low  <= p * p[5:0];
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
    end else if (valid_pipe[3]) begin
      cubic_sum_i <= join_signed(cubic_high_i, cubic_low_i);
      cubic_sum_q <= join_signed(cubic_high_q, cubic_low_q);
      p2          <= round_usat12(join_unsigned(p_square_high, p_square_low));
    end
  end

  // Quintic products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quintic_high_i <= '0;
      quintic_low_i  <= '0;
      quintic_high_q <= '0;
      quintic_low_q  <= '0;
      ci_out         <= '0;
      cq_out         <= '0;
    end else if (valid_pipe[4]) begin
      quintic_high_i <= x5_i * signed'({1'b0, p2[11:6]});
      quintic_low_i  <= x5_i * signed'({1'b0, p2[5:0]});
      quintic_high_q <= x5_q * signed'({1'b0, p2[11:6]});
      quintic_low_q  <= x5_q * signed'({1'b0, p2[5:0]});
      ci_out         <= round_sat10(cubic_sum_i);
      cq_out         <= round_sat10(cubic_sum_q);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bas_data <= '0;
    end else if (valid_pipe[5]) begin
      bas_data <= {x_pipe[5], ci_out, cq_out, round_sat10(join_signed(quintic_high_i, quintic_low_i)), round_sat10(join_signed(quintic_high_q, quintic_low_q))};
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
