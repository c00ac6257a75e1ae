// ----------------------------------------------------------------------------
// fdc_sparse_update.sv: proportionate NLMS update of the sparse taps
// ----------------------------------------------------------------------------

module fdc_sparse_update #(
  parameter int NTAPS  = 6,
  parameter int COPIES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [15:9]             stage,
  input  logic [16:14]            update,
  input  logic [COPIES-1:0][23:0] sample,
  input  logic [COPIES-1:0][4:0]  gain_exponent,
  input  logic [4:0]              energy_msb,
  input  logic [7:0]              reciprocal,
  input  logic [3:0]              mu_w,
  input  logic [23:0]             error_next,
  input  logic [7:0][31:0]        coef_preload,
  output logic [7:0]              coef_write,
  output logic [COPIES-1:0][31:0] coef_next
);

  logic [3:0] mu_w_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_w_q <= '0;
    end else if (stage[9]) begin
      mu_w_q <= mu_w;
    end
  end

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      sat16 = 16'h7fff;
    end else if (value < -19'sd32768) begin
      sat16 = 16'h8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    localparam int TAP0 = 3 * copy;
    localparam int TAP1 = TAP0 + 1;
    localparam int TAP2 = (TAP0 + 2 > 7) ? 7 : TAP0 + 2;

    logic [6:0][23:0]   sample_delay;
    logic [5:0][4:0]    exponent_delay;
    logic signed [11:0] u_re;
    logic signed [11:0] u_im;
    logic signed [8:0]  scale;
    logic signed [7:0]  shift_raw;
    logic        [4:0]  shift_q;
    logic signed [19:0] scaled_re_q;
    logic signed [19:0] scaled_im_q;
    logic signed [19:0] step_re_q;
    logic signed [19:0] step_im_q;
    logic [23:0]        error;
    logic signed [11:0] error_re;
    logic signed [11:0] error_im;
    logic signed [5:0]  error_re_high;
    logic signed [5:0]  error_im_high;
    logic signed [6:0]  error_re_low;
    logic signed [6:0]  error_im_low;
    logic signed [25:0] product_rr_high;
    logic signed [25:0] product_ii_high;
    logic signed [25:0] product_ri_high;
    logic signed [25:0] product_ir_high;
    logic signed [26:0] product_rr_low;
    logic signed [26:0] product_ii_low;
    logic signed [26:0] product_ri_low;
    logic signed [26:0] product_ir_low;
    logic signed [33:0] sum_re;
    logic signed [33:0] sum_im;
    logic signed [17:0] increment_re_q;
    logic signed [17:0] increment_im_q;
    logic        [31:0] coef;
    logic signed [15:0] coef_re;
    logic signed [15:0] coef_im;
    logic signed [18:0] updated_re;
    logic signed [18:0] updated_im;

    // -------------------------------------------------------------------------
    // Sample and exponent delay to cycle 10 + slot
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_delay   <= '0;
        exponent_delay <= '0;
      end else begin
        sample_delay   <= {sample_delay[5:0], sample[copy]};
        exponent_delay <= {exponent_delay[4:0], gain_exponent[copy]};
      end
    end

    assign u_re  = sample_delay[6][23:12];
    assign u_im  = sample_delay[6][11:0];
    assign scale = {1'b0, reciprocal};

    // -------------------------------------------------------------------------
    // R * conj(u) and shift (cycle 10 + slot)
    // -------------------------------------------------------------------------

    assign shift_raw = 8'(energy_msb) - 8'(exponent_delay[5]) + 8'(mu_w_q) - 8'sd10;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_q     <= '0;
        scaled_re_q <= '0;
        scaled_im_q <= '0;
      end else begin
        shift_q     <= shift_raw[7] ? 5'd0 : (shift_raw > 8'sd31) ? 5'd31 : shift_raw[4:0];
        scaled_re_q <= scale * u_re;
        scaled_im_q <= -(scale * u_im);
      end
    end

    // -------------------------------------------------------------------------
    // Normalized step (cycle 11 + slot)
    // -------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_re_q <= '0;
        step_im_q <= '0;
      end else begin
        step_re_q <= scaled_re_q >>> shift_q;
        step_im_q <= scaled_im_q >>> shift_q;
      end
    end

    // -------------------------------------------------------------------------
    // Update partial products (cycle 12 + slot)
    // -------------------------------------------------------------------------

    // Each copy keeps its own error register to limit the load on e[n]. The
    // products are split at bit 6 of the error.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error <= '0;
      end else if (stage[11]) begin
        error <= error_next;
      end
    end

    assign error_re      = error[23:12];
    assign error_im      = error[11:0];
    assign error_re_high = error_re[11:6];
    assign error_im_high = error_im[11:6];
    assign error_re_low  = {1'b0, error_re[5:0]};
    assign error_im_low  = {1'b0, error_im[5:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        product_rr_high <= '0;
        product_ii_high <= '0;
        product_ri_high <= '0;
        product_ir_high <= '0;
        product_rr_low  <= '0;
        product_ii_low  <= '0;
        product_ri_low  <= '0;
        product_ir_low  <= '0;
      end else begin
        product_rr_high <= error_re_high * step_re_q;
        product_ii_high <= error_im_high * step_im_q;
        product_ri_high <= error_re_high * step_im_q;
        product_ir_high <= error_im_high * step_re_q;
        product_rr_low  <= error_re_low * step_re_q;
        product_ii_low  <= error_im_low * step_im_q;
        product_ri_low  <= error_re_low * step_im_q;
        product_ir_low  <= error_im_low * step_re_q;
      end
    end

    // -------------------------------------------------------------------------
    // Rounded update (cycle 13 + slot)
    // -------------------------------------------------------------------------

    assign sum_re = 34'sd32768
                  + (34'(product_rr_high) <<< 6) + 34'(product_rr_low)
                  - (34'(product_ii_high) <<< 6) - 34'(product_ii_low);
    assign sum_im = 34'sd32768
                  + (34'(product_ri_high) <<< 6) + 34'(product_ri_low)
                  + (34'(product_ir_high) <<< 6) + 34'(product_ir_low);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        increment_re_q <= '0;
        increment_im_q <= '0;
      end else begin
        increment_re_q <= sum_re[33:16];
        increment_im_q <= sum_im[33:16];
      end
    end

    // -------------------------------------------------------------------------
    // Coefficient operand (cycle 13 + slot) and write (cycle 14 + slot)
    // -------------------------------------------------------------------------

    // The operand register takes the value that the live register holds in
    // the write cycle. No update lands on a tap in the cycle before its own
    // write.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef <= '0;
      end else if (stage[13]) begin
        coef <= coef_preload[TAP0];
      end else if (stage[14]) begin
        coef <= coef_preload[TAP1];
      end else if (stage[15]) begin
        coef <= coef_preload[TAP2];
      end
    end

    assign coef_re    = coef[31:16];
    assign coef_im    = coef[15:0];
    assign updated_re = 19'(coef_re) + 19'(increment_re_q);
    assign updated_im = 19'(coef_im) + 19'(increment_im_q);

    assign coef_next[copy] = {sat16(updated_re), sat16(updated_im)};

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      if (TAP0 + slot < NTAPS) begin : g_present
        assign coef_write[TAP0 + slot] = update[14 + slot];
      end
    end
  end

  for (genvar tap = NTAPS; tap < 8; tap++) begin : g_absent
    assign coef_write[tap] = 1'b0;
  end

endmodule
