// ----------------------------------------------------------------------------
// fdc_sram_bank.sv: tap bank SRAM with port and read registers
// ----------------------------------------------------------------------------

module fdc_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] data,
  output logic [31:0] read_data
);

  logic        mem_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic [31:0] dout;
  logic        clock_enable;
  logic        sram_clk;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // The bank keeps the prepared sets through a reset of the domain, so no
  // macro input may change between clock edges while its clock runs. The
  // port registers have no reset and change only on clk: during a reset
  // they take the cleared request (no enable) on the next edge.
  always_ff @(posedge clk) begin
    mem_enable_q   <= enable;
    write_enable_q <= enable & write;
    read_enable_q  <= enable & ~write;
    address_q      <= address;
    data_q         <= data;
  end

  // ---------------------------------------------------------------------------
  // Macro clock gate
  // ---------------------------------------------------------------------------

  // The reset reaches the registers of the carrier at different times, all
  // within one cycle (block plan 9.2). A request that the port registers
  // take after the first of them has been cleared can be partly cleared.
  // The gate's enable is cleared by the same reset, within that cycle, and
  // the macro's clock stops before the edge that would take such a request,
  // until the reset has ended. The enable rises on the first edge after the
  // reset. In scan shift the gate is open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= 1'b1;
    end
  end

  fdc_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .clk_gated   (sram_clk)
  );

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (mem_enable_q),
    .A_WEN       (write_enable_q),
    .A_REN       (read_enable_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= dout;
    end
  end

endmodule
