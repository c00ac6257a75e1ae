// ----------------------------------------------------------------------------
// fdc_shadow_set.sv: shadow set registers on a gated clock
// ----------------------------------------------------------------------------

module fdc_shadow_set (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              snapshot,
  input  logic [15:0][31:0] snapshot_word,
  input  logic              load,
  input  logic [3:0]        load_index,
  input  logic [31:0]       load_data,
  input  logic [15:0][31:0] mask,
  output logic [15:0][31:0] word
);

  logic clk_gated;

  fdc_clock_gate u_gate (
    .clk         (clk),
    .enable      (snapshot | load),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  for (genvar index = 0; index < 16; index++) begin : g_word
    always_ff @(posedge clk_gated or negedge rst_n) begin
      if (!rst_n) begin
        word[index] <= '0;
      end else if (snapshot) begin
        word[index] <= snapshot_word[index];
      end else if (load && (load_index == 4'(index))) begin
        word[index] <= load_data & mask[index];
      end
    end
  end

endmodule
