// ----------------------------------------------------------------------------
// fdc_io.sv: west and east boundary registers of a carrier
// ----------------------------------------------------------------------------

module fdc_io (
  input  logic             clk,
  input  logic             rst_n,

  // West pins
  input  logic [1:0][23:0] tx_data,
  input  logic [1:0]       tx_valid,
  input  logic [1:0][23:0] rx_data,
  input  logic [1:0]       rx_valid,

  // West registers
  output logic [1:0][23:0] tx_reg_data,
  output logic [1:0]       tx_reg_valid,
  output logic [1:0][23:0] rx_reg_data,
  output logic [1:0]       rx_reg_valid,

  // Partition outputs
  input  logic [1:0][23:0] branch_out_data,
  input  logic [1:0]       branch_out_valid,

  // East pins
  output logic [1:0][23:0] out_data,
  output logic [1:0]       out_valid
);

  // ==========================================================================
  // West registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_reg_valid <= '0;
      rx_reg_data  <= '0;
      rx_reg_valid <= '0;
    end else begin
      tx_reg_valid <= tx_valid;
      rx_reg_data  <= rx_data;
      rx_reg_valid <= rx_valid;
    end
  end

  // Transmit observation held until the next valid
  for (genvar pol = 0; pol < 2; pol++) begin : g_tx
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tx_reg_data[pol] <= '0;
      end else if (tx_valid[pol]) begin
        tx_reg_data[pol] <= tx_data[pol];
      end
    end
  end

  // ==========================================================================
  // East registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= '0;
    end else begin
      out_data  <= branch_out_data;
      out_valid <= branch_out_valid;
    end
  end

endmodule
