// ----------------------------------------------------------------------------
// fdc_sparse_miter.sv: sparse update and live set against the frozen pair
// ----------------------------------------------------------------------------

module fdc_sparse_miter #(
  parameter int NTAPS  = 6,
  parameter int COPIES = (NTAPS > 6) ? 3 : 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rx_valid,
  input  logic                    freeze,
  input  logic [1:0]              adapt,
  input  logic                    discard_h,
  input  logic                    cadence_clear,
  input  logic [COPIES-1:0][23:0] sample,
  input  logic [COPIES-1:0][4:0]  gain_exponent,
  input  logic [4:0]              energy_msb,
  input  logic [7:0]              reciprocal,
  input  logic [3:0]              mu_w,
  input  logic [23:0]             error_next,
  input  logic                    write,
  input  logic [3:0]              write_index,
  input  logic [31:0]             write_data,
  input  logic                    load_delay,
  input  logic                    load_select,
  input  logic                    load_coef_w,
  input  logic                    load_delta,
  input  logic                    load_coef_h,
  input  logic                    load_mu_w,
  input  logic                    load_mu_h,
  input  logic [15:0][31:0]       shadow,
  input  logic [3:0]              coef_h_write,
  input  logic [31:0]             coef_h_next
);

  // ===========================================================================
  // Shared symbol timing
  // ===========================================================================

  // The swap load is the discard, as in the partition.
  logic         accept;
  logic [15:0]  symbol_count;
  logic         refill_done;
  logic         cadence;
  logic         idle;
  logic [16:0]  stage;
  logic         output_valid;
  logic [16:14] update_w;
  logic [17:14] update_h;
  logic         error_w;
  logic         error_h;

  fdc_symbol_control u_symbol (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_valid      (rx_valid),
    .freeze        (freeze),
    .adapt         (adapt),
    .discard_w     (load_coef_w),
    .discard_h     (discard_h),
    .cadence_clear (cadence_clear),
    .accept        (accept),
    .symbol_count  (symbol_count),
    .refill_done   (refill_done),
    .cadence       (cadence),
    .idle          (idle),
    .stage         (stage),
    .output_valid  (output_valid),
    .update_w      (update_w),
    .update_h      (update_h),
    .error_w       (error_w),
    .error_h       (error_h)
  );

  // ===========================================================================
  // New pair
  // ===========================================================================

  logic [7:0][31:0]        new_preload;
  logic [7:0]              new_write;
  logic [COPIES-1:0][31:0] new_next;
  logic [15:0][31:0]       new_word;
  logic [15:0][31:0]       new_mask;

  fdc_sparse_update #(.NTAPS(NTAPS), .COPIES(COPIES)) u_new_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .stage         (stage[15:9]),
    .update        (update_w),
    .sample        (sample),
    .gain_exponent (gain_exponent),
    .energy_msb    (energy_msb),
    .reciprocal    (reciprocal),
    .mu_w          (mu_w),
    .error_next    (error_next),
    .coef_preload  (new_preload),
    .write         (write),
    .write_index   (write_index),
    .write_data    (write_data),
    .coef_write    (new_write),
    .coef_next     (new_next)
  );

  fdc_live_set #(.NTAPS(NTAPS), .COPIES(COPIES)) u_new_live (
    .clk            (clk),
    .rst_n          (rst_n),
    .coef_w_write   (new_write),
    .coef_w_next    (new_next),
    .coef_h_write   (coef_h_write),
    .coef_h_next    (coef_h_next),
    .write          (write),
    .write_index    (write_index),
    .write_data     (write_data),
    .load_delay     (load_delay),
    .load_select    (load_select),
    .load_coef_w    (load_coef_w),
    .load_delta     (load_delta),
    .load_coef_h    (load_coef_h),
    .load_mu_w      (load_mu_w),
    .load_mu_h      (load_mu_h),
    .shadow         (shadow),
    .word           (new_word),
    .coef_w_preload (new_preload),
    .mask           (new_mask)
  );

  // ===========================================================================
  // Frozen pair
  // ===========================================================================

  logic [7:0][31:0]        old_preload;
  logic [7:0]              old_write;
  logic [COPIES-1:0][31:0] old_next;
  logic [15:0][31:0]       old_word;
  logic [15:0][31:0]       old_mask;

  frozen_fdc_sparse_update #(.NTAPS(NTAPS), .COPIES(COPIES)) u_old_update (
    .clk           (clk),
    .rst_n         (rst_n),
    .stage         (stage[15:9]),
    .update        (update_w),
    .sample        (sample),
    .gain_exponent (gain_exponent),
    .energy_msb    (energy_msb),
    .reciprocal    (reciprocal),
    .mu_w          (mu_w),
    .error_next    (error_next),
    .coef_preload  (old_preload),
    .coef_write    (old_write),
    .coef_next     (old_next)
  );

  frozen_fdc_live_set #(.NTAPS(NTAPS), .COPIES(COPIES)) u_old_live (
    .clk            (clk),
    .rst_n          (rst_n),
    .coef_w_write   (old_write),
    .coef_w_next    (old_next),
    .coef_h_write   (coef_h_write),
    .coef_h_next    (coef_h_next),
    .write          (write),
    .write_index    (write_index),
    .write_data     (write_data),
    .load_delay     (load_delay),
    .load_select    (load_select),
    .load_coef_w    (load_coef_w),
    .load_delta     (load_delta),
    .load_coef_h    (load_coef_h),
    .load_mu_w      (load_mu_w),
    .load_mu_h      (load_mu_h),
    .shadow         (shadow),
    .word           (old_word),
    .coef_w_preload (old_preload),
    .mask           (old_mask)
  );

  // ===========================================================================
  // Equivalence
  // ===========================================================================

  // Both pairs start in reset. The induction of the prove task starts from
  // any state.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
    if (rst_n) begin
      a_words_equal: assert (new_word == old_word);
      a_preload_equal: assert (new_preload == old_preload);
    end
  end

endmodule
