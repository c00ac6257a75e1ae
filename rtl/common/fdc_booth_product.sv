// ----------------------------------------------------------------------------
// fdc_booth_product.sv: product of a wide operand and a few Booth digits
// ----------------------------------------------------------------------------

// The product of b and the radix-4 Booth digits of the window m, where digit
// i reads the triple m[2i+2:2i] and weighs 4^i. A window {x[k-1:0], 1'b0}
// gives b * x, x read as a signed k-bit number; a window x[k+w-1:k-1] gives
// b * (x[k+w-1:k] read as signed, plus x[k-1]), so that the two halves of a
// split operand add up to b * x.
//
// Each digit selects 0, b or 2b and inverts it when negative; the +1 of each
// inversion is a row of its own. The product stage is then DIGITS rows of
// selects, a short carry-save tree and the carry chain. Synthesis, left to
// a '*', Booth-encodes the wider operand, which gives more rows. The result
// is exact modulo 2^PW, which holds it when PW >= BW + 2 * DIGITS - 1.

module fdc_booth_product #(
  parameter int DIGITS = 3,
  parameter int BW     = 16,
  parameter int PW     = 22
) (
  input  logic [2*DIGITS:0]    m,
  input  logic signed [BW-1:0] b,
  output logic [PW-1:0]        p
);

  logic [DIGITS-1:0][PW-1:0] rows;
  logic [DIGITS-1:0]         neg_digits;
  logic [PW-1:0]             negs;

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0]  d;
    logic        one;
    logic        two;
    logic        neg;
    logic [BW:0] multiple;

    assign d        = m[2*i +: 3];
    assign one      = d[0] ^ d[1];
    assign two      = (d == 3'b011) | (d == 3'b100);
    assign neg      = d[2] & ~(d[1] & d[0]);
    assign multiple = (({(BW + 1){one}} & {b[BW-1], b}) | ({(BW + 1){two}} & {b, 1'b0}))
                    ^ {(BW + 1){neg}};
    assign rows[i]       = PW'($signed(multiple)) << (2 * i);
    assign neg_digits[i] = neg;
  end

  always_comb begin
    negs = '0;
    for (int i = 0; i < DIGITS; i++) begin
      negs[2*i] = neg_digits[i];
    end
  end

  always_comb begin
    p = negs;
    for (int i = 0; i < DIGITS; i++) begin
      p = p + rows[i];
    end
  end

endmodule
