// ----------------------------------------------------------------------------
// sg13g2_a21o_1.sv: simulation model of the kit and-or gate
// ----------------------------------------------------------------------------

module sg13g2_a21o_1 (
  output logic X,
  input  logic A1,
  input  logic A2,
  input  logic B1
);

  assign X = (A1 & A2) | B1;

endmodule
