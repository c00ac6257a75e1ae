// ----------------------------------------------------------------------------
// fdc_reset_gate.sv: reset hold and test-mode override
// ----------------------------------------------------------------------------

module fdc_reset_gate (
  input  logic rst_sync_n,
  input  logic hold_n,
  input  logic test_mode,
  output logic rst_n
);

  // rst_n = test_mode | (rst_sync_n & hold_n)
  sg13g2_a21o_1 u_gate (
    .A1 (rst_sync_n),
    .A2 (hold_n),
    .B1 (test_mode),
    .X  (rst_n)
  );

endmodule
