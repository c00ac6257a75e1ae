// ----------------------------------------------------------------------------
// fdc_sram_bank_tb.sv: tap bank under a reset that reaches its registers at
// staggered times
// ----------------------------------------------------------------------------
//
// The reset trees deliver a carrier reset to its registers at different
// times: the block plan (Section 9.2) budgets 2.0 ns for the top tree and
// 4.0 ns for the partition's, while RTL simulation clears every register at
// once. This bench stands the bank alone and gives the reset a spread of
// 6.0 ns. A burst of 16 writes to one slot, as a stop's SAVE or a CHANGE
// makes, is cut by a reset whose first arrival is swept over two clock
// cycles in 0.25 ns steps, with new random arrival times at each point:
//
// - The request inputs (enable, write, address, data) come from registers
//   that the reset clears, so each input bit falls to 0 at its own time in
//   the spread.
// - Each port register bit that the design clears asynchronously is forced
//   to 0 at its own time in the spread. Which bits those are is found first,
//   by a reset pulse with the clock stopped, so the same bench runs on any
//   form of the bank.
// - The bank's rst_n falls at the end of the spread, which for any other
//   register of the bank (the macro's clock gate among them) is the latest
//   arrival.
//
// After each reset every word is read back through the bank's port. A word
// outside the slot must keep its value, and each word of the slot must hold
// its old or its new value. The bench passes only if no word fails.
//
// Simulator: Icarus Verilog (-g2012), with the kit's behavioural SRAM model
// and the project's model of sg13g2_slgcp_1 (make sim-bank).

`timescale 1ns/1ps

module fdc_sram_bank_tb;

  localparam real PERIOD = 7.518;
  localparam real SPREAD = 6.0;

  logic        clk = 1'b0;
  logic        clk_run = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable_d = 1'b0;
  logic        write_d = 1'b0;
  logic [7:0]  address_d = '0;
  logic [31:0] data_d = '0;
  logic [41:0] cleared = '0;
  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [31:0] data;
  logic [31:0] read_data;

  // Request inputs as the cleared upstream registers give them
  assign {enable, write, address, data} = {enable_d, write_d, address_d, data_d} & ~cleared;

  fdc_sram_bank dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .enable    (enable),
    .write     (write),
    .address   (address),
    .data      (data),
    .read_data (read_data)
  );

  always begin
    #(PERIOD / 2.0);
    if (clk_run)
      clk = ~clk;
    else
      clk = 1'b0;
  end

  int          errors = 0;
  logic [31:0] expected [256];
  logic [31:0] burst_old [16];
  logic [31:0] burst_new [16];
  int          seed = 1;

  task automatic fail(input string msg);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, msg);
  endtask

  // ------------------------------------------------------------------------
  // Port access, driven at the falling edge
  // ------------------------------------------------------------------------

  task automatic idle_cycles(input int n);
    repeat (n) begin
      @(negedge clk);
      enable_d  = 1'b0;
      write_d   = 1'b0;
      address_d = '0;
      data_d    = '0;
    end
  endtask

  task automatic write_word(input logic [7:0] a, input logic [31:0] d);
    @(negedge clk);
    enable_d  = 1'b1;
    write_d   = 1'b1;
    address_d = a;
    data_d    = d;
  endtask

  // Read data reaches read_data two edges after the request is taken.
  task automatic read_word(input logic [7:0] a, output logic [31:0] d);
    @(negedge clk);
    enable_d  = 1'b1;
    write_d   = 1'b0;
    address_d = a;
    data_d    = '0;
    idle_cycles(3);
    d = read_data;
  endtask

  // ------------------------------------------------------------------------
  // Port registers that the design clears asynchronously
  // ------------------------------------------------------------------------

  logic        async_men;
  logic        async_wen;
  logic        async_ren;
  logic [7:0]  async_addr;
  logic [31:0] async_data;

  // With the clock stopped and every port register at 1 or at a known
  // value, a short reset pulse shows which registers it clears.
  task automatic probe_async();
    logic        men0;
    logic        wen0;
    logic        ren0;
    logic [7:0]  addr0;
    logic [31:0] data0;
    @(negedge clk);
    enable_d  = 1'b1;
    write_d   = 1'b1;
    address_d = 8'hff;
    data_d    = '1;
    @(posedge clk);
    #(1.0);
    clk_run = 1'b0;
    #(PERIOD);
    men0  = dut.mem_enable_q;
    wen0  = dut.write_enable_q;
    ren0  = dut.read_enable_q;
    addr0 = dut.address_q;
    data0 = dut.data_q;
    if (men0 !== 1'b1 || wen0 !== 1'b1 || ren0 !== 1'b0 || addr0 !== 8'hff || data0 !== '1)
      fail($sformatf("probe: port registers %b %b %b %h %h before the pulse", men0, wen0, ren0, addr0, data0));
    // A read request sets the read enable for its own probe.
    rst_n = 1'b0;
    #(1.0);
    rst_n = 1'b1;
    #(1.0);
    async_men  = (dut.mem_enable_q !== men0);
    async_wen  = (dut.write_enable_q !== wen0);
    async_addr = dut.address_q ^ addr0;
    async_data = dut.data_q ^ data0;
    enable_d   = 1'b0;
    write_d    = 1'b0;
    address_d  = '0;
    data_d     = '0;
    clk_run    = 1'b1;
    @(negedge clk);
    enable_d = 1'b1;
    write_d  = 1'b0;
    @(posedge clk);
    #(1.0);
    clk_run = 1'b0;
    #(PERIOD);
    ren0  = dut.read_enable_q;
    rst_n = 1'b0;
    #(1.0);
    rst_n = 1'b1;
    #(1.0);
    async_ren = (ren0 === 1'b1) && (dut.read_enable_q !== ren0);
    enable_d  = 1'b0;
    write_d   = 1'b0;
    clk_run   = 1'b1;
    idle_cycles(4);
    $display("INFO port registers cleared by the reset: men %b wen %b ren %b address %h data %h",
             async_men, async_wen, async_ren, async_addr, async_data);
  endtask

  // ------------------------------------------------------------------------
  // Staggered clear of the port registers
  // ------------------------------------------------------------------------

  // Each forced register follows the value that its flop takes at the clock
  // edge, with the bits that the reset has reached held at 0.
  logic        shadow_men;
  logic        shadow_wen;
  logic        shadow_ren;
  logic [7:0]  shadow_addr;
  logic [31:0] shadow_data;
  logic        hit_men;
  logic        hit_wen;
  logic        hit_ren;
  logic [7:0]  hit_addr;
  logic [31:0] hit_data;
  bit          forcing = 0;

  always @(posedge clk) begin
    shadow_men  <= enable;
    shadow_wen  <= enable & write;
    shadow_ren  <= enable & ~write;
    shadow_addr <= address;
    shadow_data <= data;
  end

  // Icarus evaluates a forced expression only when the force is executed,
  // so the force is executed again whenever its operands change.
  task automatic force_apply();
    if (async_men)
      force dut.mem_enable_q = shadow_men & ~hit_men;
    if (async_wen)
      force dut.write_enable_q = shadow_wen & ~hit_wen;
    if (async_ren)
      force dut.read_enable_q = shadow_ren & ~hit_ren;
    if (async_addr != 0)
      force dut.address_q = shadow_addr & ~hit_addr;
    if (async_data != 0)
      force dut.data_q = shadow_data & ~hit_data;
  endtask

  always @(shadow_men, shadow_wen, shadow_ren, shadow_addr, shadow_data, hit_men, hit_wen, hit_ren,
           hit_addr, hit_data)
    if (forcing)
      force_apply();

  task automatic force_start();
    hit_men  = 1'b0;
    hit_wen  = 1'b0;
    hit_ren  = 1'b0;
    hit_addr = '0;
    hit_data = '0;
    shadow_men  = dut.mem_enable_q;
    shadow_wen  = dut.write_enable_q;
    shadow_ren  = dut.read_enable_q;
    shadow_addr = dut.address_q;
    shadow_data = dut.data_q;
    forcing = 1;
    force_apply();
  endtask

  task automatic force_end();
    if (!forcing)
      return;
    forcing = 0;
    release dut.mem_enable_q;
    release dut.write_enable_q;
    release dut.read_enable_q;
    release dut.address_q;
    release dut.data_q;
  endtask

  // ------------------------------------------------------------------------
  // One reset during a burst
  // ------------------------------------------------------------------------

  // Arrival times are drawn in steps of 10 ps over the spread; one process
  // steps through the spread and applies each arrival in its step.
  task automatic burst_reset(input int slot, input real start);
    localparam int STEPS = int'(SPREAD * 100.0);
    int input_ps [42];
    int men_ps;
    int wen_ps;
    int ren_ps;
    int addr_ps [8];
    int data_ps [32];

    for (int i = 0; i < 16; i++) begin
      burst_old[i] = expected[16 * slot + i];
      burst_new[i] = $urandom ^ 32'h5a5a_0000;
    end
    for (int j = 0; j < 42; j++)
      input_ps[j] = $urandom % (STEPS + 1);
    men_ps = $urandom % (STEPS + 1);
    wen_ps = $urandom % (STEPS + 1);
    ren_ps = $urandom % (STEPS + 1);
    for (int j = 0; j < 8; j++)
      addr_ps[j] = $urandom % (STEPS + 1);
    for (int j = 0; j < 32; j++)
      data_ps[j] = $urandom % (STEPS + 1);

    // The reset's first arrival is start ns after the edge that takes
    // the burst's fourth write.
    fork
      begin
        for (int i = 0; i < 16; i++)
          write_word(8'(16 * slot + i), burst_new[i]);
        idle_cycles(1);
      end
      begin
        repeat (3)
          @(posedge clk);
        #(PERIOD + start);
        force_start();
        for (int step = 0; step <= STEPS; step++) begin
          for (int j = 0; j < 42; j++)
            if (input_ps[j] == step)
              cleared[j] = 1'b1;
          if (men_ps == step)
            hit_men = 1'b1;
          if (wen_ps == step)
            hit_wen = 1'b1;
          if (ren_ps == step)
            hit_ren = 1'b1;
          for (int j = 0; j < 8; j++)
            if (addr_ps[j] == step)
              hit_addr[j] = 1'b1;
          for (int j = 0; j < 32; j++)
            if (data_ps[j] == step)
              hit_data[j] = 1'b1;
          #0.01;
        end
        rst_n = 1'b0;
        #0.001;
        force_end();
      end
    join
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    enable_d  = 1'b0;
    write_d   = 1'b0;
    address_d = '0;
    data_d    = '0;
    cleared   = '0;
    rst_n     = 1'b1;
    idle_cycles(2);
  endtask

  task automatic check_words(input int slot, input string what);
    logic [31:0] d;
    int bad;
    bad = 0;
    for (int w = 0; w < 256; w++) begin
      read_word(8'(w), d);
      if (w / 16 == slot) begin
        if (d !== burst_old[w % 16] && d !== burst_new[w % 16]) begin
          fail($sformatf("%s: slot word %0d reads %h, old %h, new %h", what, w, d, burst_old[w % 16],
                         burst_new[w % 16]));
          bad++;
        end
      end else if (d !== expected[w]) begin
        fail($sformatf("%s: word %0d outside the slot reads %h, expected %h", what, w, d, expected[w]));
        bad++;
      end
      expected[w] = d;
      if (bad > 4)
        break;
    end
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------

  initial begin : main
    logic [31:0] d;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clk_run = 1'b1;
    rst_n   = 1'b0;
    idle_cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    idle_cycles(2);
    probe_async();

    for (int w = 0; w < 256; w++) begin
      expected[w] = 32'h1000_0000 * (w % 16) + 32'h0001_0001 * w;
      write_word(8'(w), expected[w]);
    end
    idle_cycles(2);
    for (int w = 0; w < 256; w++) begin
      read_word(8'(w), d);
      if (d !== expected[w])
        fail($sformatf("preload: word %0d reads %h, expected %h", w, d, expected[w]));
    end

    for (int k = 0; k < 84 && errors < 8; k++) begin
      int slot;
      slot = 1 + (k % 14);
      burst_reset(slot, -SPREAD + 0.25 * k);
      check_words(slot, $sformatf("reset at %.2f ns after the fourth write's edge", -SPREAD + 0.25 * k));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish(0);
  end

  initial begin : watchdog
    #(2_000_000.0);
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

endmodule
