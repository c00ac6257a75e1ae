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
  logic [63:0] stored_din;
  logic [63:0] stored_dout;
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
  // Storage order
  // ---------------------------------------------------------------------------

  // The macro's data pins run in bit order along its 784 um edge. The word is
  // stored so that the three basis fields that a sample bit chooses from lie
  // on neighbouring pins: Q bits 2 to 11 in positions 0 to 29, three to a
  // bit, the two lowest linear Q and I bits in 30 to 33, and I bits 2 to 11
  // in 34 to 63. The basis select then gathers each bit from three
  // neighbouring pins, not from points up to 550 um apart.
  function automatic int unsigned word_bit(int unsigned position);
    int unsigned k;
    int unsigned j;
    if (position < 30) begin
      k = position / 3 + 2;
      j = position % 3;
      word_bit = (j == 0) ? k - 2 : (j == 1) ? k + 18 : k + 40;
    end else if (position < 32) begin
      word_bit = position + 10;
    end else if (position < 34) begin
      word_bit = position + 20;
    end else begin
      k = (position - 34) / 3 + 2;
      j = (position - 34) % 3;
      word_bit = (j == 0) ? k + 8 : (j == 1) ? k + 28 : k + 52;
    end
  endfunction

  for (genvar position = 0; position < 64; position++) begin : g_order
    assign stored_din[position]     = data_q[word_bit(position)];
    assign dout[word_bit(position)] = stored_dout[position];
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
    .A_DIN       (stored_din),
    .A_DLY       (1'b1),
    .A_DOUT      (stored_dout),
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
