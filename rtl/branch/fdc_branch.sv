// ----------------------------------------------------------------------------
// fdc_branch.sv: echo canceller partition of one receive branch
// ----------------------------------------------------------------------------

module fdc_branch #(
  parameter int NTAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic [63:0] bas_data,
  input  logic        bas_valid,
  input  logic [23:0] rx_data,
  input  logic        rx_valid,
  output logic [23:0] out_data,
  output logic        out_valid,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [8:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  input  logic [1:0]  ctl_adapt,
  input  logic        ctl_freeze,
  input  logic        ctl_cmd_valid,
  input  logic [1:0]  ctl_cmd,
  input  logic [3:0]  ctl_profile,
  input  logic [3:0]  ctl_target,
  output logic        ctl_done,
  output logic        ctl_drained
);

  localparam int COPIES = (NTAPS > 6) ? 3 : 2;

  // Scan chains are stitched by the flow.
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Agent controls
  // ---------------------------------------------------------------------------

  // The agent's controls are registered at the boundary, because the swap
  // and freeze logic behind them feeds the product operand registers.
  logic [1:0] adapt_q;
  logic       freeze_q;
  logic       cmd_valid_q;
  logic [1:0] cmd_q;
  logic [3:0] profile_q;
  logic [3:0] target_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_q     <= 2'b00;
      freeze_q    <= 1'b0;
      cmd_valid_q <= 1'b0;
      cmd_q       <= 2'd0;
      profile_q   <= 4'd0;
      target_q    <= 4'd0;
    end else begin
      adapt_q     <= ctl_adapt;
      freeze_q    <= ctl_freeze;
      cmd_valid_q <= ctl_cmd_valid;
      cmd_q       <= ctl_cmd;
      profile_q   <= ctl_profile;
      target_q    <= ctl_target;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol timing
  // ---------------------------------------------------------------------------

  logic        accept;
  logic [15:0] symbol_count;
  logic        refill_done;
  logic        cadence;
  logic        cadence_clear;
  logic        idle;
  logic [16:0] stage;
  logic        output_valid;
  logic [16:14] update_w;
  logic [17:14] update_h;
  logic        error_w;
  logic        error_h;
  logic        load_coef_w;
  logic        load_coef_h;

  fdc_symbol_control u_symbol (
    .clk           (clk),
    .rst_n         (rst_n),
    .rx_valid      (rx_valid),
    .freeze        (freeze_q),
    .adapt         (adapt_q),
    .discard_w     (load_coef_w),
    .discard_h     (load_coef_h),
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_drained <= 1'b0;
    end else begin
      ctl_drained <= freeze_q & idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Live set fields
  // ---------------------------------------------------------------------------

  logic [15:0][31:0] live_word;
  logic [15:0][31:0] field_mask;
  logic [7:0][31:0]  coef_w_preload;
  logic [3:0][31:0]  coef_h;
  logic [7:0][7:0]   delay_field;
  logic [7:0][1:0]   basis_select;
  logic [3:0]        mu_w;
  logic [3:0]        mu_h;
  logic [3:0]        gain_floor;
  logic [15:0]       delta;

  for (genvar tap = 0; tap < 8; tap++) begin : g_tap_field
    assign delay_field[tap]  = live_word[12 + tap / 4][8 * (tap % 4) +: 8];
    assign basis_select[tap] = live_word[14][2 * tap +: 2];
  end

  for (genvar index = 0; index < 4; index++) begin : g_coef_h
    assign coef_h[index] = live_word[8 + index];
  end

  assign mu_w       = live_word[15][3:0];
  assign mu_h       = live_word[15][7:4];
  assign gain_floor = live_word[15][11:8];
  assign delta      = live_word[15][31:16];

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------

  logic [COPIES-1:0][23:0] sample;
  logic [31:0]             estimate;
  logic [31:0]             estimate_next;
  logic [COPIES-1:0][4:0]  gain_exponent;
  logic [4:0]              energy_msb;
  logic [7:0]              reciprocal;
  logic [23:0]             error_next;
  logic [7:0]              coef_w_write;
  logic [COPIES-1:0][31:0] coef_w_next;
  logic [3:0]              coef_h_write;
  logic [31:0]             coef_h_next;
  logic                    live_write;
  logic [3:0]              live_index;
  logic [31:0]             live_data;

  fdc_history #(
    .NTAPS  (NTAPS),
    .COPIES (COPIES)
  ) u_history (
    .clk           (clk),
    .rst_n         (rst_n),
    .accept        (accept),
    .write_pointer (symbol_count[7:0]),
    .stage         (stage[3:0]),
    .delay_field   (delay_field),
    .basis_select  (basis_select),
    .basis_data    (bas_data),
    .basis_valid   (bas_valid),
    .sample        (sample)
  );

  fdc_estimate #(
    .COPIES (COPIES)
  ) u_estimate (
    .clk           (clk),
    .rst_n         (rst_n),
    .stage         (stage[9:2]),
    .sample        (sample),
    .coef_preload  (coef_w_preload),
    .gain_floor    (gain_floor),
    .delta         (delta),
    .estimate      (estimate),
    .estimate_next (estimate_next),
    .gain_exponent (gain_exponent),
    .energy_msb    (energy_msb),
    .reciprocal    (reciprocal)
  );

  fdc_equalizer u_equalizer (
    .clk            (clk),
    .rst_n          (rst_n),
    .accept         (accept),
    .rx_data        (rx_data),
    .stage          (stage[16:3]),
    .output_valid   (output_valid),
    .update         (update_h),
    .estimate       (estimate),
    .estimate_next  (estimate_next),
    .coef_h         (coef_h),
    .mu_h           (mu_h),
    .error_next     (error_next),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .coef_write     (coef_h_write),
    .coef_next      (coef_h_next)
  );

  fdc_sparse_update #(
    .NTAPS  (NTAPS),
    .COPIES (COPIES)
  ) u_sparse_update (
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
    .coef_preload  (coef_w_preload),
    .write         (live_write),
    .write_index   (live_index),
    .write_data    (live_data),
    .coef_write    (coef_w_write),
    .coef_next     (coef_w_next)
  );

  // ---------------------------------------------------------------------------
  // Live set, shadow set and sequences
  // ---------------------------------------------------------------------------

  logic              snapshot;
  logic [15:0][31:0] shadow_word;
  logic              shadow_load;
  logic [3:0]        shadow_index;
  logic              bank_enable;
  logic              bank_write;
  logic [7:0]        bank_address;
  logic [31:0]       bank_data;
  logic [31:0]       bank_read_data;
  logic              load_delay;
  logic              load_select;
  logic              load_delta;
  logic              load_mu_w;
  logic              load_mu_h;

  fdc_live_set #(
    .NTAPS  (NTAPS),
    .COPIES (COPIES)
  ) u_live (
    .clk            (clk),
    .rst_n          (rst_n),
    .coef_w_write   (coef_w_write),
    .coef_w_next    (coef_w_next),
    .coef_h_write   (coef_h_write),
    .coef_h_next    (coef_h_next),
    .write          (live_write),
    .write_index    (live_index),
    .write_data     (live_data),
    .load_delay     (load_delay),
    .load_select    (load_select),
    .load_coef_w    (load_coef_w),
    .load_delta     (load_delta),
    .load_coef_h    (load_coef_h),
    .load_mu_w      (load_mu_w),
    .load_mu_h      (load_mu_h),
    .shadow         (shadow_word),
    .word           (live_word),
    .coef_w_preload (coef_w_preload),
    .mask           (field_mask)
  );

  fdc_shadow_set u_shadow (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .snapshot      (snapshot),
    .snapshot_word (live_word),
    .load          (shadow_load),
    .load_index    (shadow_index),
    .load_data     (bank_read_data),
    .mask          (field_mask),
    .word          (shadow_word)
  );

  fdc_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_cmd_valid  (cmd_valid_q),
    .ctl_cmd        (cmd_q),
    .ctl_profile    (profile_q),
    .ctl_target     (target_q),
    .ctl_done       (ctl_done),
    .accept         (accept),
    .idle           (idle),
    .symbol_count   (symbol_count),
    .refill_done    (refill_done),
    .cadence        (cadence),
    .cadence_clear  (cadence_clear),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata),
    .live_word      (live_word),
    .snapshot_word  (live_word[0]),
    .live_write     (live_write),
    .live_index     (live_index),
    .live_data      (live_data),
    .snapshot       (snapshot),
    .shadow_word    (shadow_word),
    .shadow_load    (shadow_load),
    .shadow_index   (shadow_index),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_data      (bank_data),
    .bank_read_data (bank_read_data),
    .load_delay     (load_delay),
    .load_select    (load_select),
    .load_coef_w    (load_coef_w),
    .load_delta     (load_delta),
    .load_coef_h    (load_coef_h),
    .load_mu_w      (load_mu_w),
    .load_mu_h      (load_mu_h)
  );

  fdc_sram_bank u_bank (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .enable    (bank_enable),
    .write     (bank_write),
    .address   (bank_address),
    .data      (bank_data),
    .read_data (bank_read_data)
  );

  // ---------------------------------------------------------------------------
  // Update timing assertions
  // ---------------------------------------------------------------------------

  logic [2:0] slot_write;

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot_write
    logic [7:0] taps;
    for (genvar tap = 0; tap < 8; tap++) begin : g_tap
      assign taps[tap] = (tap % 3 == slot) & coef_w_write[tap];
    end
    assign slot_write[slot] = |taps;
  end

  // Cycles since the end of the reset, counted up to 7. An assertion that
  // looks k cycles back is checked only once this count reaches k, so that
  // it never compares with values from before a reset. The count has no
  // other load and is removed by synthesis.
  logic [2:0] reset_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_age <= '0;
    end else if (reset_age != 3'd7) begin
      reset_age <= reset_age + 3'd1;
    end
  end

  // e[n] is formed in cycle 11. Sparse slot j is written in cycle 14 + j and
  // h_1, h_2, h_3, h_0 in cycles 14 to 17. An update is expected unless a
  // swap has copied the group since e[n] was formed.

  a_slot0_time: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd3) || !slot_write[0] || $past(error_w, 3));
  a_slot1_time: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd4) || !slot_write[1] || $past(error_w, 4));
  a_slot2_time: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd5) || !slot_write[2] || $past(error_w, 5));
  a_h1_time: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd3) || !coef_h_write[1] || $past(error_h, 3));
  a_h2_time: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd4) || !coef_h_write[2] || $past(error_h, 4));
  a_h3_time: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd5) || !coef_h_write[3] || $past(error_h, 5));
  a_h0_time: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd6) || !coef_h_write[0] || $past(error_h, 6));

  a_slot0_done: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd3) || !$past(error_w, 3) || slot_write[0]
    || $past(load_coef_w, 1) || $past(load_coef_w, 2) || $past(load_coef_w, 3));
  a_slot1_done: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd4) || !$past(error_w, 4) || slot_write[1]
    || $past(load_coef_w, 1) || $past(load_coef_w, 2) || $past(load_coef_w, 3)
    || $past(load_coef_w, 4));
  a_slot2_done: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd5) || !$past(error_w, 5) || slot_write[2]
    || $past(load_coef_w, 1) || $past(load_coef_w, 2) || $past(load_coef_w, 3)
    || $past(load_coef_w, 4) || $past(load_coef_w, 5));
  a_h1_done: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd3) || !$past(error_h, 3) || coef_h_write[1]
    || $past(load_coef_h, 1) || $past(load_coef_h, 2) || $past(load_coef_h, 3));
  a_h2_done: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd4) || !$past(error_h, 4) || coef_h_write[2]
    || $past(load_coef_h, 1) || $past(load_coef_h, 2) || $past(load_coef_h, 3)
    || $past(load_coef_h, 4));
  a_h3_done: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd5) || !$past(error_h, 5) || coef_h_write[3]
    || $past(load_coef_h, 1) || $past(load_coef_h, 2) || $past(load_coef_h, 3)
    || $past(load_coef_h, 4) || $past(load_coef_h, 5));
  a_h0_done: assert property (@(posedge clk) disable iff (!rst_n)
    (reset_age < 3'd6) || !$past(error_h, 6) || coef_h_write[0]
    || $past(load_coef_h, 1) || $past(load_coef_h, 2) || $past(load_coef_h, 3)
    || $past(load_coef_h, 4) || $past(load_coef_h, 5) || $past(load_coef_h, 6));

endmodule
