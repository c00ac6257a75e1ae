// ----------------------------------------------------------------------------
// fdc_sram_hist.sv: history SRAM with port and basis registers
// ----------------------------------------------------------------------------

module fdc_sram_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic        data_load,
  input  logic [63:0] data,
  input  logic        sample_clear,
  input  logic [1:0]  basis_select,
  output logic [23:0] sample
);

  logic        mem_enable_q;
  logic        write_enable_q;
  logic        read_enable_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;
  logic [63:0] dout;
  logic [11:0] sample_i;
  logic [11:0] sample_q;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_enable_q   <= 1'b0;
      write_enable_q <= 1'b0;
      read_enable_q  <= 1'b0;
      address_q      <= '0;
    end else begin
      mem_enable_q   <= enable;
      write_enable_q <= enable & write;
      read_enable_q  <= enable & ~write;
      address_q      <= address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
    end else if (data_load) begin
      data_q <= data;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (mem_enable_q),
    .A_WEN       (write_enable_q),
    .A_REN       (read_enable_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // ---------------------------------------------------------------------------
  // Basis select and sample register
  // ---------------------------------------------------------------------------

  always_comb begin
    case (basis_select)
      2'd1:    begin
        sample_i = {dout[39:30], 2'b00};
        sample_q = {dout[29:20], 2'b00};
      end
      2'd2:    begin
        sample_i = {dout[19:10], 2'b00};
        sample_q = {dout[9:0], 2'b00};
      end
      default: begin
        sample_i = dout[63:52];
        sample_q = dout[51:40];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (sample_clear) begin
      sample <= '0;
    end else begin
      sample <= {sample_i, sample_q};
    end
  end

endmodule
