// ----------------------------------------------------------------------------
// fdc_compare_tb.sv: partition against its frozen RTL, cycle by cycle
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fdc_compare_tb;

  parameter int NTAPS = 6;

  localparam int SETS = 7;

  localparam logic [1:0] CMD_SAVE   = 2'd1;
  localparam logic [1:0] CMD_LOAD   = 2'd2;
  localparam logic [1:0] CMD_CHANGE = 2'd3;

  // ==========================================================================
  // Shared inputs
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [1:0]  scan_in       = '0;
  logic [63:0] bas_data      = '0;
  logic        bas_valid     = 1'b0;
  logic [23:0] rx_data       = '0;
  logic        rx_valid      = 1'b0;
  logic        cfg_req       = 1'b0;
  logic        cfg_we        = 1'b0;
  logic [8:0]  cfg_addr      = '0;
  logic [31:0] cfg_wdata     = '0;
  logic [1:0]  ctl_adapt     = 2'b00;
  logic        ctl_freeze    = 1'b0;
  logic        ctl_cmd_valid = 1'b0;
  logic [1:0]  ctl_cmd       = '0;
  logic [3:0]  ctl_profile   = '0;
  logic [3:0]  ctl_target    = '0;

  // ==========================================================================
  // Partitions
  // ==========================================================================

  wire [1:0]  new_scan_out,    old_scan_out;
  wire [23:0] new_out_data,    old_out_data;
  wire        new_out_valid,   old_out_valid;
  wire        new_cfg_ack,     old_cfg_ack;
  wire        new_cfg_err,     old_cfg_err;
  wire [31:0] new_cfg_rdata,   old_cfg_rdata;
  wire        new_ctl_done,    old_ctl_done;
  wire        new_ctl_drained, old_ctl_drained;

  fdc_branch #(.NTAPS(NTAPS)) u_new (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (new_scan_out),
    .bas_data      (bas_data),
    .bas_valid     (bas_valid),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .out_data      (new_out_data),
    .out_valid     (new_out_valid),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (new_cfg_ack),
    .cfg_err       (new_cfg_err),
    .cfg_rdata     (new_cfg_rdata),
    .ctl_adapt     (ctl_adapt),
    .ctl_freeze    (ctl_freeze),
    .ctl_cmd_valid (ctl_cmd_valid),
    .ctl_cmd       (ctl_cmd),
    .ctl_profile   (ctl_profile),
    .ctl_target    (ctl_target),
    .ctl_done      (new_ctl_done),
    .ctl_drained   (new_ctl_drained)
  );

  frozen_fdc_branch #(.NTAPS(NTAPS)) u_frozen (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (old_scan_out),
    .bas_data      (bas_data),
    .bas_valid     (bas_valid),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .out_data      (old_out_data),
    .out_valid     (old_out_valid),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (old_cfg_ack),
    .cfg_err       (old_cfg_err),
    .cfg_rdata     (old_cfg_rdata),
    .ctl_adapt     (ctl_adapt),
    .ctl_freeze    (ctl_freeze),
    .ctl_cmd_valid (ctl_cmd_valid),
    .ctl_cmd       (ctl_cmd),
    .ctl_profile   (ctl_profile),
    .ctl_target    (ctl_target),
    .ctl_done      (old_ctl_done),
    .ctl_drained   (old_ctl_drained)
  );

  // ==========================================================================
  // Clock and run length
  // ==========================================================================

  initial begin : gen_clk
    forever begin
      #3.759 clk = 1'b1;
      #3.759 clk = 1'b0;
    end
  end

  int unsigned seed   = 1;
  longint      cycles = 200000;
  longint      cycle  = 0;

  // ==========================================================================
  // Output comparison
  // ==========================================================================

  // Outputs are compared at the falling edge, before the inputs change.
  task automatic compare_port(input string name, input logic [31:0] now_new, input logic [31:0] now_old);
    if (now_new !== now_old) begin
      $display("COMPARE FAIL cycle %0d: %s new %h frozen %h", cycle, name, now_new, now_old);
      $display("COMPARE cycles %0d", cycle);
      $fatal(1, "partition differs from the frozen RTL");
    end
  endtask

  task automatic compare_outputs();
    compare_port("scan_out", 32'(new_scan_out), 32'(old_scan_out));
    compare_port("out_data", 32'(new_out_data), 32'(old_out_data));
    compare_port("out_valid", 32'(new_out_valid), 32'(old_out_valid));
    compare_port("cfg_ack", 32'(new_cfg_ack), 32'(old_cfg_ack));
    compare_port("cfg_err", 32'(new_cfg_err), 32'(old_cfg_err));
    compare_port("cfg_rdata", new_cfg_rdata, old_cfg_rdata);
    compare_port("ctl_done", 32'(new_ctl_done), 32'(old_ctl_done));
    compare_port("ctl_drained", 32'(new_ctl_drained), 32'(old_ctl_drained));
  endtask

  // ==========================================================================
  // Event counts
  // ==========================================================================

  // Counted on the frozen partition, so that the counts do not depend on the
  // design under comparison.
  longint     update_cycles  = 0;
  longint     bypass_hits    = 0;
  longint     write_losses   = 0;
  longint     valid_outputs  = 0;
  longint     swaps          = 0;
  logic       live_write_q   = 1'b0;
  logic [3:0] live_index_q   = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (|u_frozen.coef_w_write)
        update_cycles++;
      if (live_write_q && live_index_q < 4'(NTAPS) && u_frozen.coef_w_write[live_index_q[2:0]])
        bypass_hits++;
      if (u_frozen.live_write && u_frozen.live_index < 4'(NTAPS)
          && u_frozen.coef_w_write[u_frozen.live_index[2:0]])
        write_losses++;
      if (u_frozen.out_valid)
        valid_outputs++;
      if (u_frozen.load_coef_w)
        swaps++;
    end
    live_write_q <= rst_n & u_frozen.live_write;
    live_index_q <= u_frozen.live_index;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [47:0] traffic_mem [16384];
  logic [47:0] stress_mem [4096];
  logic [31:0] set_mem [4 * SETS * 16];

  int          ptr         = 0;
  int          until_valid = 4;
  bit          traffic_on  = 1'b1;
  int          mode_left   = 0;
  bit          use_stress  = 1'b0;
  int          freeze_left = 0;
  logic [6:0]  basis_pipe  = '0;
  logic [23:0] tx_last     = '0;

  bit          cfg_busy    = 1'b0;
  int          cfg_wait    = 0;
  bit          cmd_busy    = 1'b0;
  int          cmd_wait    = 0;

  // setup writes of bank sets and their loads come first
  int          setup_word  = 0;

  function automatic int chance(int per_million);
    return ($urandom % 1000000) < per_million;
  endfunction

  task automatic issue_cfg(input bit we, input logic [8:0] addr, input logic [31:0] data);
    cfg_req   = 1'b1;
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_busy  = 1'b1;
    cfg_wait  = 0;
  endtask

  // Register accesses, weighted towards the sparse coefficient words so that
  // writes land in every cycle of their taps' updates.
  task automatic random_cfg();
    int          pick;
    logic [31:0] value;
    pick  = $urandom % 100;
    value = $urandom;
    if ($urandom % 4 == 0)
      value = {value[31:16] & 16'h81ff, value[15:0] & 16'h81ff};
    if (pick < 55)
      issue_cfg(1'b1, 9'(9'h10 + $urandom % 8), value);
    else if (pick < 62)
      issue_cfg(1'b1, 9'(9'h18 + $urandom % 4), value);
    else if (pick < 65)
      issue_cfg(1'b1, 9'(9'h1c + $urandom % 4), value);
    else if (pick < 80)
      issue_cfg(1'b0, 9'(9'h10 + $urandom % 16), '0);
    else if (pick < 86)
      issue_cfg(1'b0, 9'($urandom % 4), '0);
    else if (pick < 89)
      issue_cfg(1'b1, 9'h002, value);
    else if (pick < 95)
      issue_cfg(1'b1, 9'(9'h100 + $urandom % 256), value);
    else
      issue_cfg(1'b0, 9'(9'h100 + $urandom % 256), '0);
  endtask

  task automatic drive_inputs();
    logic [47:0] word;
    logic [63:0] noise;

    // pulses last one cycle
    cfg_req       = 1'b0;
    ctl_cmd_valid = 1'b0;

    // -------------------------------------------------------------- reset
    if (cycle < 4 || chance(25)) begin
      rst_n       = 1'b0;
      cfg_busy    = 1'b0;
      cmd_busy    = 1'b0;
      setup_word  = (cycle < 4) ? 0 : setup_word;
    end
    else
      rst_n = 1'b1;

    // -------------------------------------------------- receive and basis
    noise     = (64'(cycle) + 64'(seed)) * 64'h9e37_79b9_7f4a_7c15;
    rx_valid  = 1'b0;
    rx_data   = noise[63:40];
    bas_valid = basis_pipe[6];
    bas_data  = bas_valid ? {tx_last, noise[39:16] ^ {tx_last[11:0], tx_last[23:12]}, tx_last[15:0]} : noise;

    if (mode_left > 0)
      mode_left--;
    else begin
      traffic_on = ($urandom % 8) != 0;
      use_stress = ($urandom % 4) == 0;
      mode_left  = traffic_on ? 2000 + $urandom % 20000 : 30 + $urandom % 200;
    end

    if (traffic_on)
      until_valid--;
    if (traffic_on && until_valid <= 0) begin
      word       = use_stress ? stress_mem[ptr % 4096] : traffic_mem[ptr % 16384];
      ptr++;
      rx_valid   = 1'b1;
      rx_data    = word[23:0];
      tx_last    = word[47:24];
      if (chance(5000))
        until_valid = 1 + $urandom % 3;
      else if (chance(5000))
        until_valid = 5 + $urandom % 9;
      else
        until_valid = 4;
    end
    basis_pipe = {basis_pipe[5:0], rx_valid};

    // ------------------------------------------------------ agent controls
    if (freeze_left > 0) begin
      freeze_left--;
      ctl_freeze = 1'b1;
    end
    else begin
      ctl_freeze = 1'b0;
      if (chance(60))
        freeze_left = 30 + $urandom % 300;
    end
    if (chance(100))
      ctl_adapt = 2'($urandom);
    else if (chance(2000))
      ctl_adapt = 2'b11;

    if (cmd_busy) begin
      cmd_wait++;
      if (u_frozen.ctl_done || cmd_wait > 2000)
        cmd_busy = 1'b0;
    end
    else if (rst_n && setup_word >= 4 * 16 && chance(400)) begin
      ctl_cmd_valid = 1'b1;
      ctl_cmd       = 2'(1 + $urandom % 3);
      ctl_profile   = 4'($urandom % 4);
      ctl_target    = 4'($urandom % 4);
      cmd_busy      = 1'b1;
      cmd_wait      = 0;
    end

    // ---------------------------------------------------- register port
    if (cfg_busy) begin
      cfg_wait++;
      if (u_frozen.cfg_ack || cfg_wait > 2000)
        cfg_busy = 1'b0;
    end
    else if (rst_n && setup_word < 4 * 16) begin
      issue_cfg(1'b1, 9'(9'h100 + setup_word), set_mem[16 * (SETS * (seed % 4) + 1 + setup_word / 16) + setup_word % 16]);
      setup_word++;
    end
    else if (rst_n && setup_word == 4 * 16 && !cmd_busy) begin
      ctl_cmd_valid = 1'b1;
      ctl_cmd       = CMD_LOAD;
      ctl_profile   = 4'd0;
      ctl_target    = 4'd0;
      ctl_adapt     = 2'b11;
      cmd_busy      = 1'b1;
      cmd_wait      = 0;
      setup_word++;
    end
    else if (rst_n && chance(40000))
      random_cfg();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    $readmemh("tests/cases/traffic.hex", traffic_mem);
    $readmemh("tests/cases/stress.hex", stress_mem);
    $readmemh("tests/cases/bank_sets.hex", set_mem);
    void'($urandom(seed));

    while (cycle < cycles) begin
      @(negedge clk);
      compare_outputs();
      drive_inputs();
      cycle++;
    end

    $display("COMPARE cycles %0d ntaps %0d seed %0d", cycle, NTAPS, seed);
    $display("COMPARE events updates %0d bypass %0d lost %0d outputs %0d swaps %0d",
             update_cycles, bypass_hits, write_losses, valid_outputs, swaps);
    $display("COMPARE PASS");
    $finish;
  end

endmodule
