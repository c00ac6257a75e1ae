// ----------------------------------------------------------------------------
// fdc_branch_tb.sv: directed bench of the partition at its own ports
// ----------------------------------------------------------------------------
//
// The top bench reaches the partition only through the agent and the bridge,
// which never change ctl_profile during a command and never send a register
// access during a SAVE. The partition's interface (interface 2) allows both:
// the ctl_* inputs other than the strobe need to be stable only with
// ctl_cmd_valid, and a live set write is refused only from a CHANGE's
// snapshot to its swap (plan 5.3). This bench drives an idle partition
// through its cfg_* and ctl_* ports and checks, from register and window
// reads, that a SAVE writes the slot given with its strobe and that a live
// set write during a SAVE is performed.

`timescale 1ns/1ps

module fdc_branch_tb;

  localparam logic [1:0] CMD_SAVE = 2'd1;

  real         period_ns = 7.518;
  int unsigned errors    = 0;

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic [23:0] rx_data     = '0;
  logic [63:0] bas_data    = '0;
  logic        cfg_req     = 1'b0;
  logic        cfg_we      = 1'b0;
  logic [8:0]  cfg_addr    = '0;
  logic [31:0] cfg_wdata   = '0;
  logic        ctl_cmd_valid = 1'b0;
  logic [1:0]  ctl_cmd     = '0;
  logic [3:0]  ctl_profile = '0;
  logic [3:0]  ctl_target  = '0;
  wire  [1:0]  scan_out;
  wire  [23:0] out_data;
  wire         out_valid;
  wire         cfg_ack;
  wire         cfg_err;
  wire  [31:0] cfg_rdata;
  wire         ctl_done;
  wire         ctl_drained;

  fdc_branch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .bas_data      (bas_data),
    .bas_valid     (1'b0),
    .rx_data       (rx_data),
    .rx_valid      (1'b0),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .ctl_adapt     (2'b00),
    .ctl_freeze    (1'b0),
    .ctl_cmd_valid (ctl_cmd_valid),
    .ctl_cmd       (ctl_cmd),
    .ctl_profile   (ctl_profile),
    .ctl_target    (ctl_target),
    .ctl_done      (ctl_done),
    .ctl_drained   (ctl_drained)
  );

  initial begin : gen_clk
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.0;
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, msg);
  endfunction

  // ==========================================================================
  // Ports, driven and sampled at the falling edge
  // ==========================================================================

  // One request: cfg_req for one cycle, the other inputs held until cfg_ack.
  task automatic access(input bit we, input logic [8:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err);
    int n;
    @(negedge clk);
    cfg_we    = we;
    cfg_addr  = addr;
    cfg_wdata = wdata;
    cfg_req   = 1'b1;
    @(negedge clk);
    cfg_req = 1'b0;
    n       = 0;
    while (cfg_ack !== 1'b1) begin
      if (++n > 100) begin
        fail($sformatf("no cfg_ack for the access to %h", addr));
        break;
      end
      @(negedge clk);
    end
    rdata = cfg_rdata;
    err   = cfg_err;
    // the inputs may change once the acknowledge is seen
    cfg_we    = ~we;
    cfg_addr  = ~addr;
    cfg_wdata = ~wdata;
  endtask

  task automatic wr(input logic [8:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] rdata;
    logic        err;
    access(1'b1, addr, wdata, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("%s: write of %h to %h refused", what, wdata, addr));
  endtask

  task automatic rd(input logic [8:0] addr, output logic [31:0] rdata, input string what);
    logic err;
    access(1'b0, addr, '0, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("%s: read of %h refused", what, addr));
  endtask

  function automatic logic [8:0] live(int word);
    return 9'(9'h010 + word);
  endfunction

  function automatic logic [8:0] window(int slot, int word);
    return 9'(9'h100 + 16 * slot + word);
  endfunction

  // Strobe for one cycle with profile and target stable; afterwards they may
  // take other values.
  task automatic command(input logic [1:0] cmd, input logic [3:0] profile, input logic [3:0] target,
                         input logic [3:0] profile_after);
    @(negedge clk);
    ctl_cmd_valid = 1'b1;
    ctl_cmd       = cmd;
    ctl_profile   = profile;
    ctl_target    = target;
    @(negedge clk);
    ctl_cmd_valid = 1'b0;
    ctl_cmd       = 2'd0;
    ctl_profile   = profile_after;
    ctl_target    = ~target;
  endtask

  task automatic wait_done(input string what);
    int n;
    n = 0;
    while (ctl_done !== 1'b1) begin
      if (++n > 200) begin
        fail($sformatf("%s: no ctl_done", what));
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic expect_slot(input int slot, input logic [31:0] words [16], input string what);
    logic [31:0] data;
    for (int i = 0; i < 16; i++) begin
      rd(window(slot, i), data, what);
      if (data !== words[i])
        fail($sformatf("%s: bank slot %0d word %0d reads %h, expected %h", what, slot, i, data, words[i]));
    end
  endtask

  // ==========================================================================
  // Run: sequences
  // ==========================================================================

  task automatic run_sequences();
    logic [31:0] live_set [16];
    logic [31:0] other [16];
    logic [31:0] data;
    logic        err;

    #(10.0 * period_ns);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);

    // live set and a slot that no command names
    for (int i = 0; i < 16; i++) begin
      wr(live(i), 32'h5a00_0000 ^ (32'h0103_0507 * (i + 1)), "live set word");
      rd(live(i), live_set[i], "live set word");
      other[i] = 32'hc3c3_0000 | i;
      wr(window(5, i), other[i], "bank slot 5");
    end

    // SAVE to slot 2, with ctl_profile moved to 5 after the strobe: the
    // SAVE writes slot 2 and leaves slot 5.
    $display("INFO %0.1f ns: SAVE writes the slot given with its strobe", $realtime);
    command(CMD_SAVE, 4'd2, 4'd0, 4'd5);
    wait_done("SAVE to slot 2");
    expect_slot(2, live_set, "SAVE to slot 2 with ctl_profile changed after the strobe");
    expect_slot(5, other, "slot 5 named by ctl_profile after the SAVE's strobe");

    // SAVE to slot 3 with a live set write while the slot is written: the
    // write is performed, and the slot holds the set of the snapshot.
    $display("INFO %0.1f ns: live set write during a SAVE", $realtime);
    command(CMD_SAVE, 4'd3, 4'd0, 4'd3);
    access(1'b1, live(9), 32'h1357_2468, data, err);
    if (err !== 1'b0)
      fail("live set write during a SAVE refused");
    wait_done("SAVE to slot 3");
    rd(live(9), data, "live word 9 after the SAVE");
    if (data !== 32'h1357_2468)
      fail($sformatf("live word 9 reads %h after a write during a SAVE, expected 13572468", data));
    expect_slot(3, live_set, "SAVE to slot 3 with a live set write during it");

    if (out_valid !== 1'b0 || ctl_drained !== 1'b0)
      fail($sformatf("out_valid %b, ctl_drained %b in a branch without symbols or freeze", out_valid, ctl_drained));
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin : main
    string test;
    test = "sequences";
    void'($value$plusargs("test=%s", test));
    $display("INFO run %s, period %.3f ns", test, period_ns);
    case (test)
      "sequences": run_sequences();
      default:     fail($sformatf("unknown run %s", test));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(200_000.0);
    fail("watchdog: the run did not finish in 200 us");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
