// ----------------------------------------------------------------------------
// fdc_sram_bank.sv: tap bank SRAM with port and read registers
// ----------------------------------------------------------------------------

module fdc_sram_bank (
  input  logic        clk,
  input  logic        rst_n,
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

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q   <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
      address_q      <= '0;
      data_q         <= '0;
    end else begin
      mem_enable_q   <= enable;
      write_enable_q <= enable & write;
      read_enable_q  <= enable & ~write;
      address_q      <= address;
      data_q         <= data;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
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
