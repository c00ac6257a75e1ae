// ----------------------------------------------------------------------------
// fdc_clock_root.sv: scan mux and root gate of a carrier
// ----------------------------------------------------------------------------

module fdc_clock_root (
  input  logic clk_pin,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic gate_open,
  output logic clk_root,
  output logic clk_gated
);

  logic gate_enable;

  fdc_clock_mux u_scan_mux (
    .clk0    (clk_pin),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_root)
  );

  // Gate-enable flop
  always_ff @(posedge clk_root or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= gate_open;
    end
  end

  fdc_clock_gate u_root_gate (
    .clk         (clk_root),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .clk_gated   (clk_gated)
  );

endmodule
