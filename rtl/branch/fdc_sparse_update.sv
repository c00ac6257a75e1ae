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
  input  logic                    write,
  input  logic [3:0]              write_index,
  input  logic [31:0]             write_data,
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

    logic [5:0][23:0]   sample_delay;
    logic [5:0][4:0]    exponent_delay;
    logic signed [11:0] u_re;
    logic signed [12:0] u_im_neg;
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
    logic        [6:0]  error_re_high;
    logic        [6:0]  error_im_high;
    logic        [6:0]  error_re_low;
    logic        [6:0]  error_im_low;
    logic        [7:0][25:0] products;
    logic signed [25:0] product_rr_high;
    logic signed [25:0] product_ii_high;
    logic signed [25:0] product_ri_high;
    logic signed [25:0] product_ir_high;
    logic signed [25:0] product_rr_low;
    logic signed [25:0] product_ii_low;
    logic signed [25:0] product_ri_low;
    logic signed [25:0] product_ir_low;
    logic        [31:0] coef;
    logic               coef_written;
    logic signed [34:0] sum_re;
    logic signed [34:0] sum_im;
    logic signed [34:0] written_sum_re;
    logic signed [34:0] written_sum_im;
    logic signed [18:0] updated_re_q;
    logic signed [18:0] updated_im_q;

    // -------------------------------------------------------------------------
    // Sample and exponent delay to cycle 10 + slot
    // -------------------------------------------------------------------------

    // The seventh stage holds -u.im instead of u.im, so that the product
    // stage needs no negation after its carry chain. It is 13 bits wide
    // because -(-2048) does not fit in 12.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_delay   <= '0;
        u_re           <= '0;
        u_im_neg       <= '0;
        exponent_delay <= '0;
      end else begin
        sample_delay   <= {sample_delay[4:0], sample[copy]};
        u_re           <= sample_delay[5][23:12];
        u_im_neg       <= -13'($signed(sample_delay[5][11:0]));
        exponent_delay <= {exponent_delay[4:0], gain_exponent[copy]};
      end
    end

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
        scaled_im_q <= scale * u_im_neg;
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
    // products are split at bit 6 of the error, into Booth digits of bits 11
    // to 5 and of bits 5 to 0, so that high * 64 + low = error * step.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error <= '0;
      end else if (stage[11]) begin
        error <= error_next;
      end
    end

    assign error_re      = error[23:12];
    assign error_im      = error[11:0];
    assign error_re_high = error_re[11:5];
    assign error_im_high = error_im[11:5];
    assign error_re_low  = {error_re[5:0], 1'b0};
    assign error_im_low  = {error_im[5:0], 1'b0};

    // rr_high, ii_high, ri_high, ir_high, rr_low, ii_low, ri_low, ir_low
    fdc_booth_product #(.DIGITS(3), .BW(20), .PW(26)) u_rr_high (
      .m(error_re_high), .b(step_re_q), .p(products[0]));
    fdc_booth_product #(.DIGITS(3), .BW(20), .PW(26)) u_ii_high (
      .m(error_im_high), .b(step_im_q), .p(products[1]));
    fdc_booth_product #(.DIGITS(3), .BW(20), .PW(26)) u_ri_high (
      .m(error_re_high), .b(step_im_q), .p(products[2]));
    fdc_booth_product #(.DIGITS(3), .BW(20), .PW(26)) u_ir_high (
      .m(error_im_high), .b(step_re_q), .p(products[3]));
    fdc_booth_product #(.DIGITS(3), .BW(20), .PW(26)) u_rr_low (
      .m(error_re_low), .b(step_re_q), .p(products[4]));
    fdc_booth_product #(.DIGITS(3), .BW(20), .PW(26)) u_ii_low (
      .m(error_im_low), .b(step_im_q), .p(products[5]));
    fdc_booth_product #(.DIGITS(3), .BW(20), .PW(26)) u_ri_low (
      .m(error_re_low), .b(step_im_q), .p(products[6]));
    fdc_booth_product #(.DIGITS(3), .BW(20), .PW(26)) u_ir_low (
      .m(error_im_low), .b(step_re_q), .p(products[7]));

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
        product_rr_high <= products[0];
        product_ii_high <= products[1];
        product_ri_high <= products[2];
        product_ir_high <= products[3];
        product_rr_low  <= products[4];
        product_ii_low  <= products[5];
        product_ri_low  <= products[6];
        product_ir_low  <= products[7];
      end
    end

    // -------------------------------------------------------------------------
    // Coefficient operand (cycle 12 + slot)
    // -------------------------------------------------------------------------

    // The operand is read one cycle ahead of the sum, as the value that the
    // live register holds in the sum cycle. Only a register write can change
    // the tap in that cycle, because the previous update of the tap landed
    // four cycles earlier and a swap discards this one.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef <= '0;
      end else if (stage[12]) begin
        coef <= coef_preload[TAP0];
      end else if (stage[13]) begin
        coef <= coef_preload[TAP1];
      end else if (stage[14]) begin
        coef <= coef_preload[TAP2];
      end
    end

    // -------------------------------------------------------------------------
    // Rounded update and new coefficient (cycle 13 + slot)
    // -------------------------------------------------------------------------

    // The coefficient enters the rounded sum at bit 16, so w + dw is exact and
    // leaves only the saturation for the write cycle.
    assign sum_re = 35'($signed({coef[31:16], 16'h8000}))
                  + (35'(product_rr_high) <<< 6) + 35'(product_rr_low)
                  - (35'(product_ii_high) <<< 6) - 35'(product_ii_low);
    assign sum_im = 35'($signed({coef[15:0], 16'h8000}))
                  + (35'(product_ri_high) <<< 6) + 35'(product_ri_low)
                  + (35'(product_ir_high) <<< 6) + 35'(product_ir_low);

    // Bypass of a register write to the tap in the sum cycle, whose value the
    // update must then add to. The sum is formed twice and selected last,
    // because the write qualifier depends on rx_valid and arrives late.
    assign written_sum_re = 35'($signed({write_data[31:16], 16'h8000}))
                          + (35'(product_rr_high) <<< 6) + 35'(product_rr_low)
                          - (35'(product_ii_high) <<< 6) - 35'(product_ii_low);
    assign written_sum_im = 35'($signed({write_data[15:0], 16'h8000}))
                          + (35'(product_ri_high) <<< 6) + 35'(product_ri_low)
                          + (35'(product_ir_high) <<< 6) + 35'(product_ir_low);

    assign coef_written = write
                        & ((stage[13] & (write_index == 4'(TAP0)))
                         | (stage[14] & (write_index == 4'(TAP1)))
                         | (stage[15] & (write_index == 4'(TAP2))));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        updated_re_q <= '0;
        updated_im_q <= '0;
      end else if (coef_written) begin
        updated_re_q <= written_sum_re[34:16];
        updated_im_q <= written_sum_im[34:16];
      end else begin
        updated_re_q <= sum_re[34:16];
        updated_im_q <= sum_im[34:16];
      end
    end

    // -------------------------------------------------------------------------
    // Saturation and write (cycle 14 + slot)
    // -------------------------------------------------------------------------

    assign coef_next[copy] = {sat16(updated_re_q), sat16(updated_im_q)};

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      if (TAP0 + slot < NTAPS) begin : g_present
        assign coef_write[TAP0 + slot] = update[14 + slot];
      end
    end
  end

  for (genvar tap = NTAPS; tap < 8; tap++) begin : g_absent
    assign coef_write[tap] = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Operand hazard assertions
  // ---------------------------------------------------------------------------

  // No update of slot j may land in cycle 13 + j of another symbol, between
  // the operand read and the write that the sum serves.
  for (genvar slot = 0; slot < 3; slot++) begin : g_operand_check
    a_operand_held: assert property (@(posedge clk) disable iff (!rst_n)
      !(stage[13 + slot] && update[14 + slot]));
  end

endmodule
