// ----------------------------------------------------------------------------
// fdc_xcheck_tb.sv: four-state check of the control outputs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fdc_xcheck_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  reg         clk_c0    = 1'b0;
  reg         clk_c1    = 1'b0;
  reg         clk_cfg   = 1'b0;
  reg         rst_c0_n  = 1'b0;
  reg         rst_c1_n  = 1'b0;
  reg         rst_cfg_n = 1'b0;
  reg  [23:0] tx_data   = 24'd0;
  reg         tx_valid  = 1'b0;
  reg         reg_req   = 1'b0;
  reg         reg_we    = 1'b0;
  reg  [11:0] reg_addr  = 12'd0;
  reg  [31:0] reg_wdata = 32'd0;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire [8:0]  scan_out;
  wire [23:0] out_data [0:3];
  wire        out_valid [0:3];

  gridley_fdc dut (
    .clk_c0     (clk_c0),
    .clk_c1     (clk_c1),
    .clk_cfg    (clk_cfg),
    .scan_clk   (1'b0),
    .rst_c0_n   (rst_c0_n),
    .rst_c1_n   (rst_c1_n),
    .rst_cfg_n  (rst_cfg_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (9'd0),
    .scan_out   (scan_out),
    .tx0_data   (tx_data),
    .tx0_valid  (tx_valid),
    .rx0_data   (tx_data ^ 24'h5a5a5a),
    .rx0_valid  (tx_valid),
    .out0_data  (out_data[0]),
    .out0_valid (out_valid[0]),
    .tx1_data   (tx_data),
    .tx1_valid  (tx_valid),
    .rx1_data   (~tx_data),
    .rx1_valid  (tx_valid),
    .out1_data  (out_data[1]),
    .out1_valid (out_valid[1]),
    .tx2_data   (tx_data),
    .tx2_valid  (tx_valid),
    .rx2_data   (tx_data),
    .rx2_valid  (tx_valid),
    .out2_data  (out_data[2]),
    .out2_valid (out_valid[2]),
    .tx3_data   (tx_data),
    .tx3_valid  (tx_valid),
    .rx3_data   (tx_data ^ 24'hfff000),
    .rx3_valid  (tx_valid),
    .out3_data  (out_data[3]),
    .out3_valid (out_valid[3]),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // ==========================================================================
  // Clocks and traffic
  // ==========================================================================

  always #3.759 clk_c0 = ~clk_c0;

  initial begin
    #2.1;
    forever
      #3.759 clk_c1 = ~clk_c1;
  end

  always #20.0 clk_cfg = ~clk_cfg;

  integer cycle = 0;

  always @(negedge clk_c0) begin
    cycle    = cycle + 1;
    tx_valid = (cycle % 4 == 0);
    if (cycle % 4 == 0)
      tx_data = {cycle[11:0] * 12'd37, cycle[11:0] * 12'd91};
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  reg     armed  = 1'b0;
  integer faults = 0;

  task report(input [8*24-1:0] name, input integer value);
    begin
      faults = faults + 1;
      if (faults <= 20)
        $display("XCHECK FAIL %0t: %0s is %b", $time, name, value);
    end
  endtask

  always @(negedge clk_c0)
    if (armed) begin
      if (^out_valid[0] === 1'bx)
        report("out0_valid", out_valid[0]);
      if (^out_valid[1] === 1'bx)
        report("out1_valid", out_valid[1]);
    end

  always @(negedge clk_c1)
    if (armed) begin
      if (^out_valid[2] === 1'bx)
        report("out2_valid", out_valid[2]);
      if (^out_valid[3] === 1'bx)
        report("out3_valid", out_valid[3]);
    end

  always @(negedge clk_cfg)
    if (armed) begin
      if (^reg_ack === 1'bx)
        report("reg_ack", reg_ack);
      if (^scan_out === 1'bx)
        report("scan_out", scan_out);
    end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task access(input we, input [11:0] addr, input [31:0] wdata);
    integer n;
    begin
      @(negedge clk_cfg);
      reg_we    = we;
      reg_addr  = addr;
      reg_wdata = wdata;
      reg_req   = 1'b1;
      n = 0;
      while (reg_ack !== 1'b1 && n < 200) begin
        @(negedge clk_cfg);
        n = n + 1;
      end
      if (n >= 200)
        report("reg_ack (no acknowledge)", reg_ack);
      reg_req = 1'b0;
      n = 0;
      while (reg_ack !== 1'b0 && n < 200) begin
        @(negedge clk_cfg);
        n = n + 1;
      end
    end
  endtask

  initial begin
    #200.0;
    rst_cfg_n = 1'b1;
    rst_c0_n  = 1'b1;
    rst_c1_n  = 1'b1;
    armed     = 1'b1;
    access(1'b0, 12'h000, 32'd0);
    access(1'b1, 12'h101, 32'd3);
    access(1'b0, 12'h101, 32'd0);
    access(1'b1, 12'h810, 32'h1234_5678);
    access(1'b0, 12'h810, 32'd0);
    access(1'b1, 12'h003, 32'd1);
    #3000.0;
    access(1'b1, 12'h003, 32'd0);
    #6000.0;
    access(1'b0, 12'h004, 32'd0);
    if (faults == 0)
      $display("XCHECK PASS");
    else begin
      $display("XCHECK FAIL %0d unknown control outputs", faults);
      $fatal(1);
    end
    $finish;
  end

endmodule
