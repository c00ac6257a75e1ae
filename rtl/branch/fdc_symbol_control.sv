// ----------------------------------------------------------------------------
// fdc_symbol_control.sv: symbol acceptance, counters and stage pipeline
// ----------------------------------------------------------------------------

module fdc_symbol_control #(
  parameter int N_VALID = 260
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rx_valid,
  input  logic        freeze,
  input  logic [1:0]  adapt,
  input  logic        discard_w,
  input  logic        discard_h,
  input  logic        cadence_clear,
  output logic        accept,
  output logic [15:0] symbol_count,
  output logic        refill_done,
  output logic        cadence,
  output logic        idle,
  output logic [16:0] stage,
  output logic        output_valid,
  output logic [16:14] update_w,
  output logic [17:14] update_h,
  output logic        error_w,
  output logic        error_h
);

  logic       started;
  logic [4:0] since;
  logic [8:0] refill_count;
  logic       early;
  logic       late;
  logic       symbol_valid;
  logic [11:0] valid_pipe;
  logic [16:0] update_w_pipe;
  logic [17:0] update_h_pipe;

  // ---------------------------------------------------------------------------
  // Cadence rule
  // ---------------------------------------------------------------------------

  assign early  = started & (since < 5'd3);
  assign late   = started & (since > 5'd3);
  assign accept = rx_valid & ~freeze & ~early;
  assign idle   = (since == 5'd20);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      since   <= 5'd20;
    end else if (accept) begin
      started <= 1'b1;
      since   <= '0;
    end else if (since != 5'd20) begin
      since <= since + 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence <= 1'b0;
    end else if (rx_valid & ~freeze & (early | late)) begin
      cadence <= 1'b1;
    end else if (cadence_clear) begin
      cadence <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Symbol and refill counters
  // ---------------------------------------------------------------------------

  assign refill_done  = (refill_count == 9'(N_VALID));
  assign symbol_valid = refill_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_count <= '0;
      refill_count <= '0;
    end else if (accept) begin
      symbol_count <= symbol_count + 16'd1;
      if (!refill_done) begin
        refill_count <= refill_count + 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage pipeline
  // ---------------------------------------------------------------------------

  // When a swap copies a coefficient group, the update flags of the symbols
  // that started before the swap symbol are cleared. The swap symbol is then
  // in cycle 2 (w) or cycle 4 (h), so only later stages are cleared.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage         <= '0;
      valid_pipe    <= '0;
      update_w_pipe <= '0;
      update_h_pipe <= '0;
    end else begin
      stage         <= {stage[15:0], accept};
      valid_pipe    <= {valid_pipe[10:0], accept & symbol_valid};
      update_w_pipe <= {update_w_pipe[15:3] & {13{~discard_w}}, update_w_pipe[2:0], accept & symbol_valid & adapt[0]};
      update_h_pipe <= {update_h_pipe[16:5] & {12{~discard_h}}, update_h_pipe[4:0], accept & symbol_valid & adapt[1]};
    end
  end

  assign output_valid = valid_pipe[11];
  assign update_w     = update_w_pipe[16:14];
  assign update_h     = update_h_pipe[17:14];
  assign error_w      = update_w_pipe[11];
  assign error_h      = update_h_pipe[11];

endmodule
