// ----------------------------------------------------------------------------
// fdc_history.sv: history copies, tap addressing and basis samples
// ----------------------------------------------------------------------------

module fdc_history #(
  parameter int NTAPS  = 6,
  parameter int COPIES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    accept,
  input  logic [7:0]              write_pointer,
  input  logic [3:0]              stage,
  input  logic [7:0][7:0]         delay_field,
  input  logic [7:0][1:0]         basis_select,
  input  logic [63:0]             basis_data,
  input  logic                    basis_valid,
  output logic [COPIES-1:0][23:0] sample
);

  logic [7:0] pointer_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (accept) begin
      pointer_q <= write_pointer;
    end
  end

  // ---------------------------------------------------------------------------
  // Copies
  // ---------------------------------------------------------------------------

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    localparam int TAP0 = 3 * copy;
    localparam int TAP1 = TAP0 + 1;
    localparam int TAP2 = (TAP0 + 2 > 7) ? 7 : TAP0 + 2;

    logic [2:0] present;
    logic [7:0] read_address;
    logic [1:0] select;
    logic       read;
    logic       clear;

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      assign present[slot] = (TAP0 + slot < NTAPS);
    end

    // Slot j sends its read address in cycle j.
    always_comb begin
      if (stage[0]) begin
        read_address = pointer_q - delay_field[TAP0];
      end else if (stage[1]) begin
        read_address = pointer_q - delay_field[TAP1];
      end else begin
        read_address = pointer_q - delay_field[TAP2];
      end
    end

    assign read = |(stage[2:0] & present);

    // Read data of slot j is at the macro output in cycle j + 2.
    always_comb begin
      if (stage[2]) begin
        select = basis_select[TAP0];
        clear  = ~present[0];
      end else if (stage[3]) begin
        select = basis_select[TAP1];
        clear  = ~present[1];
      end else begin
        select = basis_select[TAP2];
        clear  = ~present[2];
      end
    end

    fdc_sram_hist u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (accept | read),
      .write        (accept),
      .address      (accept ? write_pointer : read_address),
      .data_load    (basis_valid),
      .data         (basis_data),
      .sample_clear (clear),
      .basis_select (select),
      .sample       (sample[copy])
    );
  end

endmodule
