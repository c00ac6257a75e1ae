// ----------------------------------------------------------------------------
// fdc_live_set.sv: live set registers in the bank word layout
// ----------------------------------------------------------------------------

module fdc_live_set #(
  parameter int NTAPS  = 6,
  parameter int COPIES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [7:0]              coef_w_write,
  input  logic [COPIES-1:0][31:0] coef_w_next,
  input  logic [3:0]              coef_h_write,
  input  logic [31:0]             coef_h_next,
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
  output logic [15:0][31:0]       word,
  output logic [7:0][31:0]        coef_w_preload,
  output logic [15:0][31:0]       mask
);

  // ---------------------------------------------------------------------------
  // Implemented fields of each word
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] field_mask(input int index);
    logic [31:0] bits;
    bits = '0;
    if (index < 8) begin
      bits = (index < NTAPS) ? 32'hffff_ffff : 32'h0;
    end else if (index < 12) begin
      bits = 32'hffff_ffff;
    end else if (index < 14) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (4 * (index - 12) + byte_index < NTAPS) begin
          bits[8 * byte_index +: 8] = 8'hff;
        end
      end
    end else if (index == 14) begin
      for (int tap = 0; tap < NTAPS; tap++) begin
        bits[2 * tap +: 2] = 2'b11;
      end
    end else begin
      bits = 32'hffff_0fff;
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Swap loads by group
  // ---------------------------------------------------------------------------

  logic [15:0][31:0] swap_mask;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (index < 8) begin
        swap_mask[index] = {32{load_coef_w}};
      end else if (index < 12) begin
        swap_mask[index] = {32{load_coef_h}};
      end else if (index < 14) begin
        swap_mask[index] = {32{load_delay}};
      end else if (index == 14) begin
        swap_mask[index] = {32{load_select}};
      end else begin
        swap_mask[index] = {{16{load_delta}}, 4'h0, {4{load_select}}, {4{load_mu_h}}, {4{load_mu_w}}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < 16; index++) begin : g_word
    localparam logic [31:0] MASK = field_mask(index);

    assign mask[index] = MASK;

    logic [31:0] updated;
    logic [31:0] next;

    if (index < 8) begin : g_coef_w
      if (index < NTAPS) begin : g_present
        assign updated = coef_w_write[index] ? coef_w_next[index / 3] : word[index];
      end else begin : g_absent
        assign updated = word[index];
      end
    end else if (index < 12) begin : g_coef_h
      assign updated = coef_h_write[index - 8] ? coef_h_next : word[index];
    end else begin : g_field
      assign updated = word[index];
    end

    // A register write replaces the value, and an update landing in the
    // same cycle is lost.
    always_comb begin
      next = (write && (write_index == 4'(index))) ? write_data : updated;
      next = (next & ~swap_mask[index]) | (shadow[index] & swap_mask[index]);
      next = next & MASK;
    end

    // The w operands of the estimate take the next value, because the update
    // of a tap lands in the cycle its operand is loaded.
    if (index < 8) begin : g_preload
      assign coef_w_preload[index] = next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word[index] <= '0;
      end else begin
        word[index] <= next;
      end
    end
  end

endmodule
