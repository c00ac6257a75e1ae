// ----------------------------------------------------------------------------
// fdc_tb.sv: self-checking top-level testbench of gridley_fdc
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fdc_tb;

  import fdc_model_pkg::*;
  import fdc_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] A_ID      = 12'h000;
  localparam logic [11:0] A_CONFIG  = 12'h001;
  localparam logic [11:0] A_CTRL_C0 = 12'h002;
  localparam logic [11:0] A_STATUS  = 12'h004;
  localparam logic [11:0] A_ERROR   = 12'h005;

  localparam int O_PROFILE  = 'h00;
  localparam int O_ADAPT    = 'h01;
  localparam int O_STATUS   = 'h02;
  localparam int O_SYMCOUNT = 'h03;
  localparam int O_LIVE     = 'h10;

  localparam logic [31:0] E_ACCESS_C0 = 32'h01;
  localparam logic [31:0] E_ABORT_C0  = 32'h04;
  localparam logic [31:0] E_BUSY_C0   = 32'h10;
  localparam logic [31:0] E_DECODE    = 32'h40;

  localparam int ST_RUNNING  = 0;
  localparam int ST_STOPPING = 1;
  localparam int ST_STOPPED  = 2;
  localparam int ST_STARTING = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_c0    = 1'b0;
  logic        clk_c1    = 1'b0;
  logic        clk_cfg   = 1'b0;
  logic        scan_clk  = 1'b0;
  logic        rst_c0_n  = 1'b0;
  logic        rst_c1_n  = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [8:0]  scan_in   = '0;
  wire  [8:0]  scan_out;

  logic [23:0] tx_data  [4] = '{default: '0};
  logic        tx_valid [4] = '{default: 1'b0};
  logic [23:0] rx_data  [4] = '{default: '0};
  logic        rx_valid [4] = '{default: 1'b0};
  wire  [23:0] out_data [4];
  wire         out_valid [4];

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [11:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  gridley_fdc dut (
    .clk_c0     (clk_c0),
    .clk_c1     (clk_c1),
    .clk_cfg    (clk_cfg),
    .scan_clk   (scan_clk),
    .rst_c0_n   (rst_c0_n),
    .rst_c1_n   (rst_c1_n),
    .rst_cfg_n  (rst_cfg_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tx0_data   (tx_data[0]),
    .tx0_valid  (tx_valid[0]),
    .rx0_data   (rx_data[0]),
    .rx0_valid  (rx_valid[0]),
    .out0_data  (out_data[0]),
    .out0_valid (out_valid[0]),
    .tx1_data   (tx_data[1]),
    .tx1_valid  (tx_valid[1]),
    .rx1_data   (rx_data[1]),
    .rx1_valid  (rx_valid[1]),
    .out1_data  (out_data[1]),
    .out1_valid (out_valid[1]),
    .tx2_data   (tx_data[2]),
    .tx2_valid  (tx_valid[2]),
    .rx2_data   (rx_data[2]),
    .rx2_valid  (rx_valid[2]),
    .out2_data  (out_data[2]),
    .out2_valid (out_valid[2]),
    .tx3_data   (tx_data[3]),
    .tx3_valid  (tx_valid[3]),
    .rx3_data   (rx_data[3]),
    .rx3_valid  (rx_valid[3]),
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
  // Clocks
  // ==========================================================================

  real    period_ns = 7.518;
  real    slow [2]  = '{1.0, 1.0};
  bit     clk_on [2] = '{1'b1, 1'b1};
  longint cyc [2]   = '{0, 0};

  initial begin : gen_clk_c0
    #0.7;
    forever begin
      if (clk_on[0]) begin
        clk_c0 = 1'b1;
        #(period_ns * slow[0] / 2.0);
        clk_c0 = 1'b0;
        #(period_ns * slow[0] / 2.0);
      end
      else
        #(period_ns);
    end
  end

  // carrier 1 runs at the same rate with a phase that no edge of clk_c0 shares
  initial begin : gen_clk_c1
    #3.329;
    forever begin
      if (clk_on[1]) begin
        clk_c1 = 1'b1;
        #(period_ns * slow[1] / 2.0);
        clk_c1 = 1'b0;
        #(period_ns * slow[1] / 2.0);
      end
      else
        #(period_ns);
    end
  end

  initial begin : gen_clk_cfg
    #1.9;
    forever begin
      clk_cfg = 1'b1;
      #20.0;
      clk_cfg = 1'b0;
      #20.0;
    end
  end

  always @(posedge clk_c0)
    cyc[0] = cyc[0] + 1;

  always @(posedge clk_c1)
    cyc[1] = cyc[1] + 1;

  // ==========================================================================
  // Stimulus and checkers
  // ==========================================================================

  localparam int SETS = 7;

  typedef enum int {
    SRC_TRAFFIC,
    SRC_STRESS,
    SRC_QUIET
  } source_t;

  logic [47:0]     traffic_mem [16384];
  logic [47:0]     stress_mem [4096];
  logic [47:0]     quiet_mem [4096];
  logic [31:0]     set_mem [4 * SETS * 16];
  source_t         source      = SRC_TRAFFIC;
  fdc_branch_check sb [4];
  bit              traffic [4] = '{default: 1'b0};
  int              phase [4]   = '{default: 0};
  int              ptr [4]     = '{default: 0};
  int              gap_left [4] = '{default: 0};
  int              gaps [4][$];
  int              ntaps       = 6;
  bit              fixed_on [4] = '{default: 1'b0};
  logic [47:0]     fixed_word [4] = '{default: '0};
  string           test        = "workload";
  int              seed        = 1;

  task automatic drive_symbol(input int b, input int c);
    logic [47:0] word;
    if (fixed_on[b])
      word = fixed_word[b];
    else case (source)
      SRC_STRESS: word = stress_mem[1024 * b + ptr[b] % 1024];
      SRC_QUIET:  word = quiet_mem[1024 * b + ptr[b] % 1024];
      default:    word = traffic_mem[4096 * b + ptr[b]];
    endcase
    ptr[b]      = (ptr[b] + 1) % 4096;
    tx_data[b]  = word[47:24];
    rx_data[b]  = word[23:0];
    tx_valid[b] = 1'b1;
    rx_valid[b] = 1'b1;
    sb[b].log_input(cyc[c], word[47:24], word[23:0]);
  endtask

  // An edge that coincides with a reset assertion is not judged, because the
  // order of the two events in that time step is arbitrary.
  realtime         reset_time [2] = '{-1.0, -1.0};

  // Inputs change and outputs are sampled at the falling edge, so the sample
  // driven after rising edge T is on the pins in cycle T.
  task automatic carrier_edge(input int c);
    for (int b = 2 * c; b < 2 * c + 2; b++) begin
      logic [63:0] noise;
      if ($realtime != reset_time[c])
        sb[b].observe(cyc[c], $realtime, out_valid[b], out_data[b]);
      // Data pins carry other values between valid cycles, so a register
      // that loads them without its valid shows in the outputs.
      noise       = (64'(cyc[c]) + 64'(b)) * 64'h9e37_79b9_7f4a_7c15;
      tx_valid[b] = 1'b0;
      rx_valid[b] = 1'b0;
      tx_data[b]  = noise[63:40];
      rx_data[b]  = noise[39:16];
      if (traffic[b]) begin
        if ((cyc[c] + 64'(phase[b])) % 4 == 0)
          drive_symbol(b, c);
      end
      else if (gap_left[b] > 0) begin
        gap_left[b]--;
        if (gap_left[b] == 0) begin
          drive_symbol(b, c);
          if (gaps[b].size() > 0)
            gap_left[b] = gaps[b].pop_front();
        end
      end
      else if (gaps[b].size() > 0)
        gap_left[b] = gaps[b].pop_front();
    end
  endtask

  always @(negedge clk_c0)
    if (sb[0] != null)
      carrier_edge(0);

  always @(negedge clk_c1)
    if (sb[2] != null)
      carrier_edge(1);

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit  port_lock   = 1'b0;
  bit  last_acked  = 1'b0;
  int  last_cycles = 0;
  int  top_cycles  = 8;
  int  hold_cycles = 0;

  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int n;
    while (port_lock)
      @(negedge clk_cfg);
    port_lock = 1;
    @(negedge clk_cfg);
    while (!rst_cfg_n)
      @(negedge clk_cfg);
    reg_we     = we;
    reg_addr   = addr;
    reg_wdata  = wdata;
    reg_req    = 1'b1;
    rdata      = '0;
    last_acked = 0;
    n          = 0;
    forever begin
      @(negedge clk_cfg);
      n++;
      if (!rst_cfg_n)
        break;
      if (reg_ack === 1'bx || reg_ack === 1'bz)
        fail($sformatf("reg_ack is %b during an access to %h", reg_ack, addr));
      if (reg_ack === 1'b1) begin
        rdata      = reg_rdata;
        last_acked = 1;
        break;
      end
      if (n > 4000) begin
        fail($sformatf("no acknowledge of the access to %h", addr));
        break;
      end
    end
    // The acknowledge and the read data must hold while reg_req stays high.
    if (last_acked) begin
      for (int i = 0; i < hold_cycles && rst_cfg_n; i++) begin
        @(negedge clk_cfg);
        if (reg_ack !== 1'b1 || reg_rdata !== rdata)
          fail($sformatf("ack %b, rdata %h in cycle %0d of a request to %h held after its acknowledge",
                         reg_ack, reg_rdata, i, addr));
      end
    end
    reg_req     = 1'b0;
    last_cycles = n;
    if (last_acked) begin
      n = 0;
      while (reg_ack !== 1'b0 && rst_cfg_n) begin
        @(negedge clk_cfg);
        if (++n > 4000) begin
          fail($sformatf("reg_ack stays high after the access to %h", addr));
          break;
        end
      end
    end
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    port_lock = 0;
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic expect_rd(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    rd(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, addr, expected, mask));
  endtask

  // A refused access reads 0, sets the carrier's access flag and takes no
  // longer than an access to a top register.
  task automatic expect_refused(input logic [11:0] addr, input int c, input string what);
    expect_rd(addr, 0, '1, what);
    if (last_cycles > top_cycles + 2)
      fail($sformatf("%s: took %0d register cycles, a top register %0d", what, last_cycles, top_cycles));
    check_error(32'h1 << c, what);
  endtask

  // ERROR must hold exactly the given flags; they are cleared after the read
  task automatic check_error(input logic [31:0] expected, input string what);
    logic [31:0] data;
    rd(A_ERROR, data);
    if (data !== expected)
      fail($sformatf("%s: ERROR reads %h, expected %h", what, data, expected));
    if (data != 0)
      wr(A_ERROR, 32'h7f);
  endtask

  function automatic logic [11:0] breg(int b, int offset);
    return 12'(12'h100 * (b + 1) + offset);
  endfunction

  function automatic logic [11:0] bwin(int b, int word);
    return 12'(12'h800 + 12'h100 * b + word);
  endfunction

  function automatic int carrier_of(int b);
    return b / 2;
  endfunction

  function automatic logic [31:0] e_access(int c);
    return E_ACCESS_C0 << c;
  endfunction

  function automatic logic [31:0] e_abort(int c);
    return E_ABORT_C0 << c;
  endfunction

  function automatic logic [31:0] e_busy(int c);
    return E_BUSY_C0 << c;
  endfunction

  task automatic carrier_state(input int c, output int state, output bit in_reset);
    logic [31:0] data;
    rd(A_STATUS, data);
    state    = int'((data >> (4 * c)) & 3);
    in_reset = data[4 * c + 2];
  endtask

  task automatic wait_cfg(input int n);
    repeat (n)
      @(negedge clk_cfg);
  endtask

  task automatic wait_carrier(input int c, input int n);
    repeat (n) begin
      if (c == 0)
        @(negedge clk_c0);
      else
        @(negedge clk_c1);
    end
  endtask

  // ==========================================================================
  // Branch set-up
  // ==========================================================================

  task automatic write_set(input int b, input int slot, input int index);
    for (int i = 0; i < 16; i++) begin
      wr(bwin(b, 16 * slot + i), set_mem[16 * (SETS * b + index) + i]);
      sb[b].bank_write(16 * slot + i, set_mem[16 * (SETS * b + index) + i]);
    end
    sb[b].mark_set(slot);
  endtask

  task automatic write_set_words(input int b, input int slot, input set_t words);
    for (int i = 0; i < 16; i++) begin
      wr(bwin(b, 16 * slot + i), words[i]);
      sb[b].bank_write(16 * slot + i, words[i]);
    end
    sb[b].mark_set(slot);
  endtask

  task automatic check_bank(input int b, input int slot, input string what);
    for (int i = 0; i < 16; i++)
      expect_rd(bwin(b, 16 * slot + i), sb[b].bank[slot][i], '1,
                $sformatf("%s: branch %0d bank set %0d word %0d", what, b, slot, i));
  endtask

  // +adapt_mask=N limits the ADAPT bits of every run, to tell a datapath
  // mismatch from one in either update loop
  int adapt_mask = 3;

  task automatic set_adapt(input int b, input logic [1:0] value);
    value = value & 2'(adapt_mask);
    wr(breg(b, O_ADAPT), {30'd0, value});
    sb[b].mdl.adapt_w = value[0];
    sb[b].mdl.adapt_h = value[1];
  endtask

  // PROFILE write, wait for busy to clear and follow the swap in the model
  task automatic set_profile(input int b, input int q);
    logic [31:0] data;
    logic [31:0] count;
    bit          idle;
    bit          no_effect;
    int          n;
    idle      = !traffic[b];
    no_effect = sb[b].live_valid && sb[b].live_profile == q;
    if (!no_effect)
      sb[b].change_begin(q, idle);
    wr(breg(b, O_PROFILE), q);
    if (no_effect) begin
      expect_rd(breg(b, O_PROFILE), 32'h200 | q, 32'h3ff, "PROFILE write of the live profile");
      return;
    end
    n = 0;
    do begin
      rd(breg(b, O_PROFILE), data);
      if (++n > 500) begin
        fail($sformatf("branch %0d: PROFILE.busy does not clear", b));
        break;
      end
    end while (data[8]);
    if (data[3:0] != 4'(q) || !data[9])
      fail($sformatf("branch %0d: PROFILE reads %h after the change to %0d", b, data, q));
    rd(breg(b, O_STATUS), data);
    if (idle) begin
      rd(breg(b, O_SYMCOUNT), count);
      if (data[31:16] != count[15:0])
        fail($sformatf("branch %0d: SWAP_SYM %0d of an idle branch, SYMCOUNT %0d", b, data[31:16], count[15:0]));
    end
    else
      sb[b].change_resolve(int'(data[31:16]));
  endtask

  task automatic set_traffic(input int b, input bit on, input int ph);
    phase[b]   = ph;
    traffic[b] = on;
  endtask

  // ==========================================================================
  // Resets, stop and restart
  // ==========================================================================

  task automatic drive_carrier_reset(input int c, input logic value);
    if (c == 0)
      rst_c0_n = value;
    else
      rst_c1_n = value;
  endtask

  task automatic carrier_reset(input int c, input real length_ns);
    drive_carrier_reset(c, 1'b0);
    reset_time[c] = $realtime;
    for (int b = 2 * c; b < 2 * c + 2; b++)
      sb[b].carrier_reset();
    #(length_ns);
    drive_carrier_reset(c, 1'b1);
    for (int b = 2 * c; b < 2 * c + 2; b++)
      sb[b].epoch(sb[b].zero_set());
  endtask

  task automatic cfg_reset(input real length_ns);
    rst_cfg_n = 1'b0;
    #(length_ns);
    rst_cfg_n = 1'b1;
  endtask

  task automatic wait_state(input int c, input int wanted, input string what);
    int state;
    bit in_reset;
    int n;
    n = 0;
    do begin
      carrier_state(c, state, in_reset);
      if (++n > 2000) begin
        fail($sformatf("%s: carrier %0d does not reach state %0d (shows %0d)", what, c, wanted, state));
        break;
      end
    end while (state != wanted || in_reset);
  endtask

  // carrier cycles of the last stop and restart, for the restart report
  longint stop_request_cyc  = 0;
  longint stopped_cyc       = 0;
  longint run_request_cyc   = 0;
  longint ack_after_cyc     = 0;
  longint ack_before_cyc    = 0;
  int     stop_last_n [4]   = '{default: 0};
  longint stop_last_cyc [4] = '{default: 0};

  task automatic stop_carrier(input int c);
    for (int b = 2 * c; b < 2 * c + 2; b++)
      sb[b].stop_allowed = 1;
    stop_request_cyc = cyc[c];
    wr(A_CTRL_C0 + 12'(c), 32'd1);
    wait_state(c, ST_STOPPED, "stop");
    stopped_cyc = cyc[c];
    for (int b = 2 * c; b < 2 * c + 2; b++) begin
      stop_last_n[b]   = sb[b].last_n;
      stop_last_cyc[b] = sb[b].last_valid_cyc;
    end
    for (int b = 2 * c; b < 2 * c + 2; b++)
      sb[b].stopped();
  endtask

  realtime starting_time = 0.0;

  task automatic start_carrier(input int c);
    int state;
    bit in_reset;
    int n;
    for (int b = 2 * c; b < 2 * c + 2; b++)
      sb[b].restarted();
    starting_time = $realtime;
    run_request_cyc = cyc[c];
    ack_after_cyc   = cyc[c];
    wr(A_CTRL_C0 + 12'(c), 32'd0);
    n = 0;
    forever begin
      realtime t;
      longint  t_cyc;
      t     = $realtime;
      t_cyc = cyc[c];
      carrier_state(c, state, in_reset);
      if (state == ST_STARTING || state == ST_STOPPED) begin
        starting_time = t;
        ack_after_cyc = t_cyc;
      end
      if (state == ST_RUNNING && !in_reset) begin
        ack_before_cyc = cyc[c];
        break;
      end
      if (++n > 2000) begin
        fail($sformatf("run: carrier %0d does not return to running (shows %0d)", c, state));
        break;
      end
    end
  endtask

  int restart_max = 0;

  // first valid output of both branches after a restart, in carrier cycles
  task automatic measure_restart(input int c);
    realtime last;
    int      cycles;
    int      n;
    n = 0;
    while ((sb[2 * c].first_valid_time == 0 || sb[2 * c + 1].first_valid_time == 0) && n < 2000
           && sb[2 * c].state != ST_OFF && sb[2 * c + 1].state != ST_OFF) begin
      wait_carrier(c, 1);
      n++;
    end
    if (sb[2 * c].first_valid_time == 0 || sb[2 * c + 1].first_valid_time == 0) begin
      if (n >= 2000)
        fail($sformatf("carrier %0d: no valid output after the restart", c));
      return;
    end
    last = sb[2 * c].first_valid_time;
    if (sb[2 * c + 1].first_valid_time > last)
      last = sb[2 * c + 1].first_valid_time;
    cycles = int'((last - starting_time) / (period_ns * slow[c]) + 0.999);
    if (cycles > restart_max)
      restart_max = cycles;
    if (cycles > 1100)
      fail($sformatf("carrier %0d: first valid output %0d cycles after the acknowledge", c, cycles));
  endtask

  task automatic wait_valid(input int b, input int symbols);
    int n;
    n = 0;
    while ((sb[b].state != ST_RUN || sb[b].last_n < N_VALID + symbols) && sb[b].state != ST_OFF && n < 40000) begin
      wait_carrier(carrier_of(b), 4);
      n++;
    end
    if (n >= 40000)
      fail($sformatf("branch %0d: valid outputs do not arrive", b));
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  task automatic power_up(input real carrier_ns, input real cfg_ns);
    logic [31:0] data;
    #(cfg_ns);
    rst_cfg_n = 1'b1;
    #(carrier_ns - cfg_ns);
    rst_c0_n = 1'b1;
    rst_c1_n = 1'b1;
    for (int b = 0; b < 4; b++)
      sb[b].epoch(sb[b].zero_set());
    wait_cfg(2);
    expect_rd(A_ID, 32'h4644_4301, '1, "ID");
    rd(A_CONFIG, data);
    ntaps = int'(data[3:0]);
    if (ntaps < 4 || ntaps > 8) begin
      fail($sformatf("CONFIG %h gives NTAPS %0d", data, ntaps));
      ntaps = 6;
    end
    if (data !== {7'd0, 9'd260, 8'd2, 4'(ntaps > 6 ? 3 : 2), 4'(ntaps)})
      fail($sformatf("CONFIG reads %h", data));
    top_cycles = last_cycles;
    for (int b = 0; b < 4; b++) begin
      sb[b].mdl = new(ntaps);
      sb[b].epoch(sb[b].zero_set());
      sb[b].exact_start = 1;
    end
  endtask

  function automatic void note(string what);
    $display("INFO %0.1f ns: %s", $realtime, what);
  endfunction

  task automatic finish_run();
    check_error(0, "end of run");
    for (int b = 0; b < 4; b++)
      $display("INFO branch %0d: %0d outputs compared, state %s", b, sb[b].compared, sb[b].state.name());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int spacing;
    int lat;
    power_up(200.0, 100.0);
    for (int b = 0; b < 4; b++) begin
      write_set(b, 1, 1);
      write_set(b, 2, 2);
    end
    for (int b = 0; b < 4; b++) begin
      set_profile(b, 1);
      set_adapt(b, 2'b11);
    end
    set_traffic(0, 1, 0);
    set_traffic(1, 1, 1);
    set_traffic(2, 1, 0);
    set_traffic(3, 1, 3);
    for (int b = 0; b < 4; b++)
      wait_valid(b, 1200);
    set_profile(1, 2);
    set_profile(2, 2);
    for (int b = 0; b < 4; b++)
      wait_valid(b, 2600);
    check_bank(1, 1, "set saved by a change under traffic");
    check_bank(2, 1, "set saved by a change under traffic");
    spacing = 0;
    lat     = sb[0].latency;
    for (int b = 0; b < 4; b++) begin
      real early;
      real late;
      if (sb[b].max_spacing > spacing)
        spacing = sb[b].max_spacing;
      if (sb[b].latency != lat)
        fail($sformatf("branch %0d latency %0d, branch 0 latency %0d", b, sb[b].latency, lat));
      early = sb[b].pow_early / (sb[b].cnt_early > 0 ? sb[b].cnt_early : 1);
      late  = sb[b].pow_late / (sb[b].cnt_late > 0 ? sb[b].cnt_late : 1);
      $display("INFO branch %0d: output power %.5f over the first 200 valid symbols, %.5f after", b, early, late);
      if (!(late < early))
        fail($sformatf("branch %0d: residual echo does not fall under adaptation", b));
    end
    $display("FIGURE cycles_per_sample %0d", spacing);
    $display("FIGURE latency_cycles %0d", lat);
    finish_run();
  endtask

  // ==========================================================================
  // Run: stop_restart
  // ==========================================================================

  int restart_count [2] = '{0, 0};
  int mismatch_mark [2] = '{0, 0};

  function automatic int carrier_mismatches(int c);
    return sb[2 * c].mismatches + sb[2 * c + 1].mismatches;
  endfunction

  // The acknowledge is seen only through STATUS reads, so it is given as a
  // window from the last read that showed the carrier starting to the end of
  // the first that showed it running. Cycles after it count from the start.
  task automatic report_restart(input int c);
    int     added [2];
    longint first;
    for (int k = 0; k < 2; k++) begin
      added[k]         = carrier_mismatches(k) - mismatch_mark[k];
      mismatch_mark[k] = carrier_mismatches(k);
    end
    first = sb[2 * c].first_valid_cyc;
    if (sb[2 * c + 1].first_valid_cyc > first)
      first = sb[2 * c + 1].first_valid_cyc;
    $display("RESTART carrier %0d number %0d stop_request %0d last_output %0d:%0d %0d:%0d stopped %0d run_request %0d ack %0d..%0d first_valid %0d %0d after_ack %0d mismatches_c0 %0d mismatches_c1 %0d errors %0d",
             c, ++restart_count[c], stop_request_cyc, stop_last_n[2 * c], stop_last_cyc[2 * c],
             stop_last_n[2 * c + 1], stop_last_cyc[2 * c + 1],
             stopped_cyc, run_request_cyc, ack_after_cyc, ack_before_cyc,
             sb[2 * c].first_valid_cyc, sb[2 * c + 1].first_valid_cyc, first - ack_after_cyc,
             added[0], added[1], errors);
  endtask

  // One stop and restart of carrier c with both branches adapting. With
  // quiet set, that branch carries no traffic at the stop, so it is drained
  // at once and the other branch alone decides when the save may start.
  task automatic stop_restart_once(input int c, input int quiet, input int phase_step, input bit no_clock);
    set_t loaded [4];
    int   ph;
    if (quiet >= 0) begin
      set_traffic(quiet, 0, 0);
      wait_carrier(c, 24);
    end
    for (int b = 2 * c; b < 2 * c + 2; b++) begin
      loaded[b] = sb[b].bank[sb[b].live_profile];
      if (b != quiet && (sb[b].state != ST_RUN || (adapt_mask == 3 && !(sb[b].mdl.adapt_w && sb[b].mdl.adapt_h))))
        fail($sformatf("branch %0d is not adapting in traffic when the stop is requested", b));
    end
    stop_carrier(c);
    for (int b = 2 * c; b < 2 * c + 2; b++)
      if (adapt_mask == 3 && sb[b].bank[sb[b].live_profile] == loaded[b])
        fail($sformatf("branch %0d: saved set equals the set loaded at the last restart", b));
    expect_refused(breg(2 * c + phase_step % 2, O_PROFILE), c, "access to a stopped carrier");

    // new relative phase of the two branches from the restart on
    ph = (phase[2 * c] + phase_step) % 4;
    set_traffic(2 * c, 1, phase[2 * c]);
    set_traffic(2 * c + 1, 1, ph);
    if (no_clock) begin
      clk_on[c] = 0;
      wr(A_CTRL_C0 + 12'(c), 0);
      for (int b = 2 * c; b < 2 * c + 2; b++)
        sb[b].restarted();
      #(1000.0 * period_ns);
      expect_rd(A_STATUS, ST_STARTING << (4 * c), 32'h7 << (4 * c), $sformatf("STATUS while clk_c%0d is absent", c));
      expect_refused(bwin(2 * c, 5), c, $sformatf("window access while carrier %0d is starting", c));
      restart_window(c);
      clk_on[c] = 1;
    end
    start_carrier(c);
    for (int b = 2 * c; b < 2 * c + 2; b++)
      check_bank(b, sb[b].live_profile, "saved set read back after the restart");
    measure_restart(c);
    for (int b = 2 * c; b < 2 * c + 2; b++)
      wait_valid(b, 100 + 10 * phase_step);
    report_restart(c);
  endtask

  // The run command waits in the agent's synchronizer while clk_cN is
  // absent. From the clock's return the agent clears the hold after the
  // request has passed its synchronizer and its four-cycle check (edge 7),
  // and opens the root gate two cycles later (plan 6.4), so that the first
  // gated edge is edge 11. A symbol driven in cycles 7 to 9 finds the
  // partitions out of reset but unclocked and is lost; refill starts with
  // the first symbol driven in cycle 10 or later. Each branch gets a symbol
  // inside that window (cycles 8 and 9), and the checker takes the first
  // symbol from cycle 10 on as symbol 0.
  task automatic restart_window(input int c);
    longint base;
    base = cyc[c];
    set_traffic(2 * c, 1, int'((4 - (base + 8) % 4) % 4));
    set_traffic(2 * c + 1, 1, int'((4 - (base + 9) % 4) % 4));
    for (int b = 2 * c; b < 2 * c + 2; b++)
      sb[b].start_at(base + 10);
  endtask

  task automatic clear_carrier(input int c);
    set_traffic(2 * c, 0, 0);
    set_traffic(2 * c + 1, 0, 0);
    wait_carrier(c, 24);
    carrier_reset(c, 200.0);
    wait_state(c, ST_RUNNING, "carrier reset");
  endtask

  // A stop must wait until both branches are drained, 20 cycles without an
  // accepted symbol, before it closes the gate (plan 6.3, step 3). With both
  // live sets cleared no SAVE waits for the drain as well, so the time from
  // the request to STATUS showing stopped is the drain's own. Both branches
  // carry traffic into the freeze, so the last symbol is accepted at most
  // four cycles before it, and the freeze follows the request's
  // synchronizer and four-cycle check: the stop takes at least 24 carrier
  // cycles (35 or 36 in the RTL, 15 if the gate closes without the
  // drain). The carrier is slowed so that STATUS reads are about one
  // carrier cycle apart.
  task automatic stop_drain_time(input int c);
    int     state;
    bit     in_reset;
    int     n;
    longint t0;
    longint cycles;
    set_traffic(2 * c, 1, 0);
    set_traffic(2 * c + 1, 1, 2);
    wait_valid(2 * c, 4);
    wait_valid(2 * c + 1, 4);
    slow[c] = 40.0;
    wait_carrier(c, 2);
    for (int b = 2 * c; b < 2 * c + 2; b++)
      sb[b].stop_allowed = 1;
    t0 = cyc[c];
    wr(A_CTRL_C0 + 12'(c), 32'd1);
    n = 0;
    do begin
      carrier_state(c, state, in_reset);
      if (++n > 2000) begin
        fail($sformatf("drain: carrier %0d does not stop", c));
        break;
      end
    end while (state != ST_STOPPED);
    cycles = cyc[c] - t0;
    for (int b = 2 * c; b < 2 * c + 2; b++)
      sb[b].stopped();
    slow[c] = 1.0;
    $display("INFO carrier %0d: stop with cleared live sets shown %0d carrier cycles after the request", c, cycles);
    if (cycles < 24)
      fail($sformatf("carrier %0d: stop with traffic shown %0d cycles after the request, before the branches can have drained",
                     c, cycles));
    set_traffic(2 * c, 0, 0);
    set_traffic(2 * c + 1, 0, 0);
    start_carrier(c);
  endtask

  // With both live sets cleared a stop saves nothing and a restart reloads
  // nothing, and the branch without traffic is drained at once. With one
  // live set valid, that branch alone is saved, and the gate must wait for
  // its 16 bank writes.
  task automatic stop_cleared_sets(input int c);
    clear_carrier(c);
    for (int i = 0; i < 4; i++) begin
      int busy;
      busy = 2 * c + (i % 2);
      set_traffic(busy, 1, (i + c) % 4);
      wait_valid(busy, 4 + i);
      stop_carrier(c);
      set_traffic(busy, 0, 0);
      start_carrier(c);
      expect_rd(breg(busy, O_PROFILE), 0, 32'h3ff, "PROFILE after a stop with a cleared live set");
    end
    for (int b = 2 * c; b < 2 * c + 2; b++) begin
      clear_carrier(c);
      set_profile(b, 3);
      set_adapt(b, 2'b11);
      set_traffic(2 * c, 1, 1);
      set_traffic(2 * c + 1, 1, 3);
      wait_valid(b, 60);
      stop_carrier(c);
      start_carrier(c);
      check_bank(b, 3, "set saved with the other live set cleared");
      expect_rd(breg(4 * c + 1 - b, O_PROFILE), 0, 32'h3ff, "PROFILE of the branch without a live set");
    end
    clear_carrier(c);
    stop_drain_time(c);
    for (int b = 2 * c; b < 2 * c + 2; b++) begin
      set_profile(b, 3);
      set_adapt(b, 2'b11);
    end
    set_traffic(2 * c, 1, 1);
    set_traffic(2 * c + 1, 1, 3);
  endtask

  task automatic run_stop_restart();
    power_up(200.0, 100.0);
    for (int b = 0; b < 4; b++)
      write_set(b, 3, 3);
    write_set(0, 1, 1);
    write_set(1, 1, 1);
    set_profile(0, 1);
    set_profile(1, 1);
    set_profile(2, 3);
    set_profile(3, 3);
    for (int b = 0; b < 4; b++)
      set_adapt(b, 2'b11);
    set_traffic(0, 1, 0);
    set_traffic(1, 1, 2);
    set_traffic(2, 1, 1);
    set_traffic(3, 1, 1);
    wait_valid(2, 40);
    wait_valid(3, 40);

    note("carrier 1 stopped and restarted with carrier 0 in traffic");
    for (int i = 0; i < 8; i++)
      stop_restart_once(1, (i % 4 == 1) ? 2 : (i % 4 == 3) ? 3 : -1, i, i == 3);

    note("carrier 0 stopped and restarted with carrier 1 in traffic");
    for (int i = 0; i < 4; i++)
      stop_restart_once(0, (i == 1) ? 0 : (i == 3) ? 1 : -1, i + 1, i == 2);

    check_bank(2, 3, "saved set after the restarts");
    check_bank(3, 3, "saved set after the restarts");

    note("stops with cleared live sets");
    for (int c = 0; c < 2; c++)
      stop_cleared_sets(c);
    for (int b = 0; b < 4; b++)
      wait_valid(b, 20);
    while (cyc[0] < 40000)
      wait_carrier(0, 100);
    $display("FIGURE restart_cycles %0d", restart_max);
    $display("INFO mismatches over the run: carrier 0 %0d, carrier 1 %0d", carrier_mismatches(0), carrier_mismatches(1));
    finish_run();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic resume_carrier(input int c, input int profile, input int ph);
    for (int b = 2 * c; b < 2 * c + 2; b++) begin
      set_profile(b, profile);
      set_adapt(b, 2'b11);
    end
    set_traffic(2 * c, 1, 0);
    set_traffic(2 * c + 1, 1, ph);
  endtask

  task automatic check_reset_state(input int b);
    expect_rd(breg(b, O_PROFILE), 0, '1, $sformatf("branch %0d PROFILE after its carrier reset", b));
    expect_rd(breg(b, O_ADAPT), 0, '1, $sformatf("branch %0d ADAPT after its carrier reset", b));
    for (int i = 0; i < 16; i++)
      expect_rd(breg(b, O_LIVE + i), 0, '1, $sformatf("branch %0d live word %0d after its carrier reset", b, i));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    power_up(200.0, 100.0);
    for (int b = 0; b < 4; b++)
      write_set(b, 1, 1);
    resume_carrier(0, 1, 1);
    resume_carrier(1, 1, 2);
    for (int b = 0; b < 4; b++)
      wait_valid(b, 20);

    note("each carrier reset alone, with the other carrier in traffic");
    for (int c = 0; c < 2; c++) begin
      logic [31:0] status;
      drive_carrier_reset(c, 1'b0);
      reset_time[c] = $realtime;
      for (int b = 2 * c; b < 2 * c + 2; b++)
        sb[b].carrier_reset();
      wait_cfg(3);
      rd(A_STATUS, status);
      if (!status[4 * c + 2])
        fail($sformatf("STATUS %h does not show carrier %0d in reset", status, c));
      expect_refused(breg(2 * c, O_LIVE), c, "access to a carrier in reset");
      set_traffic(2 * c, 0, 0);
      set_traffic(2 * c + 1, 0, 0);
      drive_carrier_reset(c, 1'b1);
      for (int b = 2 * c; b < 2 * c + 2; b++)
        sb[b].epoch(sb[b].zero_set());
      expect_refused(breg(2 * c, O_PROFILE), c, "access in the first cycle after the carrier reset");
      wait_state(c, ST_RUNNING, "carrier reset");
      check_reset_state(2 * c);
      check_reset_state(2 * c + 1);
      for (int b = 2 - 2 * c; b < 4 - 2 * c; b++)
        expect_rd(breg(b, O_PROFILE), 32'h201, 32'h3ff, $sformatf("branch %0d PROFILE after the other carrier's reset", b));
      resume_carrier(c, 1, 3);
      wait_valid(2 * c, 20);
      wait_valid(2 * c + 1, 20);
      for (int b = 0; b < 4; b++)
        wait_valid(b, sb[b].last_n - N_VALID + 20);
    end

    note("register reset alone");
    cfg_reset(100.0);
    expect_rd(breg(1, O_PROFILE), 32'h201, 32'h3ff, "access in the first cycle after the register reset");
    expect_rd(A_CTRL_C0, 0, '1, "CTRL_C0 after the register reset");
    expect_rd(A_STATUS, 0, '1, "STATUS after the register reset");
    check_error(0, "after the register reset");
    for (int b = 0; b < 4; b++)
      wait_valid(b, sb[b].last_n - N_VALID + 20);

    note("register reset while carrier 1 is in reset");
    set_traffic(2, 0, 0);
    set_traffic(3, 0, 0);
    wait_carrier(1, 20);
    drive_carrier_reset(1, 1'b0);
    reset_time[1] = $realtime;
    for (int b = 2; b < 4; b++)
      sb[b].carrier_reset();
    #200.0;
    cfg_reset(80.0);
    wait_cfg(6);
    expect_rd(A_STATUS, 32'h40, '1, "STATUS after a register reset with carrier 1 in reset");
    drive_carrier_reset(1, 1'b1);
    for (int b = 2; b < 4; b++)
      sb[b].epoch(sb[b].zero_set());
    wait_state(1, ST_RUNNING, "carrier reset");
    check_error(0, "register reset while carrier 1 is in reset");
    resume_carrier(1, 1, 2);

    // STATUS is read in the first register cycle after the reset ends.
    for (int c = 0; c < 2; c++) begin
      note($sformatf("register reset with carrier %0d stopped", c));
      stop_carrier(c);
      cfg_reset(100.0);
      expect_rd(A_STATUS, ST_STOPPED << (4 * c), '1,
                $sformatf("STATUS after the register reset with carrier %0d stopped", c));
      expect_refused(breg(2 * c + 1, O_SYMCOUNT), c, "access to the stopped carrier after the register reset");
      rd(A_CTRL_C0 + 12'(c), data);
      if (data > 1)
        fail($sformatf("CTRL_C%0d reads %h after the register reset", c, data));
      expect_rd(breg(3 - 2 * c, O_PROFILE), 32'h201, 32'h3ff, "access to the running carrier after the register reset");
      wr(A_CTRL_C0 + 12'(c), 32'd1);
      check_error(0, "stop request to the carrier stopped before the register reset");
      start_carrier(c);
      measure_restart(c);
      for (int b = 0; b < 4; b++)
        wait_valid(b, sb[b].last_n - N_VALID + 20);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: reset_length
  // ==========================================================================

  // outcome of a live word write that a reset may have cut: old or new value
  task automatic settle_live(input int b, input int word, input logic [31:0] old_value,
                             input logic [31:0] new_value, input string what);
    logic [31:0] data;
    rd(breg(b, O_LIVE + word), data);
    if (data !== old_value && data !== new_value)
      fail($sformatf("%s: live word reads %h, neither old %h nor new %h", what, data, old_value, new_value));
    if (data == new_value && new_value != old_value)
      sb[b].live_write(word, new_value);
  endtask

  // random point in carrier cycle k after the request rises
  task automatic wait_offset(input int k);
    @(posedge reg_req);
    #((k + ($urandom % 1000) / 1000.0) * period_ns);
  endtask

  // resets at their minimum lengths in each cycle of the transfers of carrier c
  task automatic sweep_resets(input int c, input int span);
    int          b;
    int          state;
    bit          in_reset;
    b = 2 * c;

    note($sformatf("carrier %0d reset in each cycle of a register write into the carrier", c));
    for (int k = 0; k < 2 * span; k++) begin
      fork
        wr(breg(b, O_LIVE), 32'h1234_5678 ^ (k << 8));
        begin
          wait_offset(k);
          carrier_reset(c, 160.0);
        end
      join
      wait_state(c, ST_RUNNING, "carrier reset in an access");
      check_error_any(e_access(c), "carrier reset in an access");
      expect_rd(breg(b, O_LIVE), 0, '1, "live word after a carrier reset in an access");
    end

    note($sformatf("register reset in each cycle of a write into carrier %0d", c));
    for (int k = 0; k < 2 * span; k++) begin
      logic [31:0] old_value;
      logic [31:0] value;
      rd(breg(b, O_LIVE + 1), old_value);
      value = 32'hcafe_0000 | k;
      fork
        wr(breg(b, O_LIVE + 1), value);
        begin
          wait_offset(k);
          cfg_reset(80.0);
        end
      join
      settle_live(b, 1, old_value, value, "register reset in a live write");
      check_error(0, "register reset in a live write");
    end

    note($sformatf("carrier %0d reset in each cycle of a stop command and its acknowledge", c));
    for (int k = 0; k < 2 * span; k++) begin
      for (int i = b; i < b + 2; i++)
        sb[i].stop_allowed = 1;
      fork
        wr(A_CTRL_C0 + 12'(c), 1);
        begin
          wait_offset(k);
          carrier_reset(c, 160.0);
        end
      join
      wait_cfg(10);
      carrier_state(c, state, in_reset);
      if (state != ST_RUNNING)
        fail($sformatf("carrier %0d shows state %0d after a reset during a stop", c, state));
      check_error_any(e_abort(c) | e_access(c), "carrier reset in a stop");
      wr(A_CTRL_C0 + 12'(c), 0);
      check_error(0, "run request after an aborted stop");
    end

    note($sformatf("carrier %0d reset in each cycle of a run command and its acknowledge", c));
    for (int k = 0; k < 2 * span; k++) begin
      stop_carrier(c);
      for (int i = b; i < b + 2; i++)
        sb[i].restarted();
      fork
        wr(A_CTRL_C0 + 12'(c), 0);
        begin
          wait_offset(k);
          carrier_reset(c, 160.0);
        end
      join
      wait_cfg(10);
      carrier_state(c, state, in_reset);
      if (state != ST_RUNNING)
        fail($sformatf("carrier %0d shows state %0d after a reset during a run", c, state));
      check_error_any(e_abort(c) | e_access(c), "carrier reset in a run");
    end

    note($sformatf("register reset in each cycle of a stop and a run command of carrier %0d", c));
    for (int k = 0; k < 2 * span; k++) begin
      for (int i = b; i < b + 2; i++)
        sb[i].stop_allowed = 1;
      fork
        wr(A_CTRL_C0 + 12'(c), 1);
        begin
          wait_offset(k);
          cfg_reset(80.0);
        end
      join
      wait_cfg(30);
      carrier_state(c, state, in_reset);
      check_state_access(c, state, "register reset in a stop command");
      if (state == ST_STOPPED) begin
        for (int i = b; i < b + 2; i++) begin
          sb[i].stopped();
          sb[i].restarted();
        end
        fork
          wr(A_CTRL_C0 + 12'(c), 0);
          begin
            wait_offset(k);
            cfg_reset(80.0);
          end
        join
        wait_cfg(30);
        carrier_state(c, state, in_reset);
        check_state_access(c, state, "register reset in a run command");
        if (state == ST_STOPPED)
          start_carrier(c);
        else if (state == ST_STARTING)
          wait_state(c, ST_RUNNING, "run command taken before a register reset");
        else if (state != ST_RUNNING)
          fail($sformatf("carrier %0d in state %0d after a register reset during a run command", c, state));
      end
      else if (state != ST_RUNNING)
        fail($sformatf("carrier %0d in state %0d after a register reset during a stop command", c, state));
      else
        for (int i = b; i < b + 2; i++)
          sb[i].stop_allowed = 0;
      check_error(0, "register reset in a stop or run command");
    end
  endtask

  // The state that STATUS shows after a register reset must match the
  // carrier: a running carrier performs an access, a stopped one refuses it.
  task automatic check_state_access(input int c, input int state, input string what);
    logic [31:0] data;
    if (state == ST_RUNNING) begin
      rd(breg(2 * c, O_SYMCOUNT), data);
      check_error(0, $sformatf("%s, access with STATUS showing carrier %0d running", what, c));
    end
    else if (state == ST_STOPPED)
      expect_refused(breg(2 * c, O_SYMCOUNT), c, $sformatf("%s, access with STATUS showing carrier %0d stopped", what, c));
  endtask

  task automatic run_reset_length();
    int span;
    void'($urandom(seed));
    power_up(160.0, 80.0);
    for (int b = 0; b < 4; b++)
      write_set(b, 1, 1);

    note("access time into a carrier");
    wr(breg(2, O_LIVE), 32'h0);
    sb[2].live_write(0, 32'h0);
    span = int'(last_cycles * 40.0 / period_ns) + 4;
    $display("INFO a carrier access takes %0d register cycles, sweeps cover %0d carrier cycles", last_cycles, span);

    for (int c = 0; c < 2; c++) begin
      int other;
      other = 1 - c;
      set_traffic(2 * c, 0, 0);
      set_traffic(2 * c + 1, 0, 0);
      wait_carrier(c, 20);
      carrier_reset(other, 160.0);
      wait_state(other, ST_RUNNING, "carrier reset");
      resume_carrier(other, 1, 1 + c);
      sweep_resets(c, span);
      for (int b = 2 * other; b < 2 * other + 2; b++)
        wait_valid(b, 10);
    end

    note("all resets together at their minimum lengths, then traffic to valid outputs");
    for (int b = 0; b < 4; b++)
      set_traffic(b, 0, 0);
    wait_carrier(0, 20);
    wait_carrier(1, 20);
    fork
      carrier_reset(0, 160.0);
      carrier_reset(1, 160.0);
      cfg_reset(80.0);
    join
    wait_cfg(4);
    check_error(0, "all resets together");
    resume_carrier(0, 1, 2);
    resume_carrier(1, 1, 1);
    for (int b = 0; b < 4; b++)
      wait_valid(b, 30);
    finish_run();
  endtask

  // ERROR may hold any of the given flags and nothing else
  task automatic check_error_any(input logic [31:0] allowed, input string what);
    logic [31:0] data;
    rd(A_ERROR, data);
    if ((data & ~allowed) != 0)
      fail($sformatf("%s: ERROR reads %h, only %h allowed", what, data, allowed));
    if (data != 0)
      wr(A_ERROR, 32'h7f);
  endtask

  // ==========================================================================
  // Run: phases
  // ==========================================================================

  task automatic run_phases();
    power_up(200.0, 100.0);
    for (int b = 0; b < 4; b++) begin
      write_set(b, 3, 3);
      write_set(b, 1, 1);
    end
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 2; c++) begin
        set_traffic(2 * c, 0, 0);
        set_traffic(2 * c + 1, 0, 0);
        wait_carrier(c, 8);
        carrier_reset(c, 200.0);
        wait_state(c, ST_RUNNING, "phase step");
        resume_carrier(c, (p % 2 == 0) ? 3 : 1, p);
      end
      for (int b = 0; b < 4; b++)
        wait_valid(b, 40);
      for (int c = 0; c < 2; c++)
        if (sb[2 * c].latency != LATENCY || sb[2 * c + 1].latency != LATENCY)
          fail($sformatf("carrier %0d at phase %0d: latency %0d and %0d", c, p, sb[2 * c].latency, sb[2 * c + 1].latency));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: profile
  // ==========================================================================

  // The live set write is refused, the reads are performed, and a window
  // access waits for the swap. Profile q is the other one of 1 and 2.
  task automatic access_during_change(input int b);
    logic [31:0] data;
    int          c;
    int          p;
    int          q;
    c = carrier_of(b);
    p = sb[b].live_profile;
    q = (p == 1) ? 2 : 1;
    slow[c] = 20.0;
    wait_carrier(c, 2);
    sb[b].change_begin(q, 0);
    wr(breg(b, O_PROFILE), q);
    expect_rd(breg(b, O_PROFILE), 32'h300 | p, 32'h30f, "PROFILE during a change");
    wr(breg(b, O_PROFILE), 0);
    check_error(e_access(c), "PROFILE write during a change");
    wr(breg(b, O_LIVE + 9), 32'h0000_1111);
    check_error(e_access(c), "live set write during a change");
    expect_rd(breg(b, O_LIVE + 12), sb[b].mdl.mask_word(12, sb[b].bank[q][12]), '1, "live word read during a change");
    rd(breg(b, O_SYMCOUNT), data);
    check_error(0, "register reads during a change");
    expect_rd(bwin(b, 16 * q + 3), sb[b].bank[q][3], '1, "window read of the new slot during a change");
    wr(bwin(b, 16 * p + 4), 32'h0102_0304);
    sb[b].bank_write(16 * p + 4, 32'h0102_0304);
    do
      rd(breg(b, O_PROFILE), data);
    while (data[8]);
    rd(breg(b, O_STATUS), data);
    sb[b].change_resolve(int'(data[31:16]));
    slow[c] = 1.0;
    wait_valid(b, sb[b].last_n - N_VALID + 40);
    check_bank(b, p, "old slot after a change with a window write");
  endtask

  task automatic run_profile();
    logic [31:0] data;
    int          old_profile;
    int          new_profile;
    logic [31:0] set0_words [16];
    power_up(200.0, 100.0);
    for (int b = 0; b < 4; b++) begin
      write_set(b, 0, 0);
      write_set(b, 1, 1);
      write_set(b, 2, 2);
    end
    resume_carrier(0, 1, 1);
    resume_carrier(1, 2, 3);
    for (int b = 0; b < 4; b++)
      wait_valid(b, 60);

    note("change with traffic, bit-exact through the swap");
    set_profile(0, 2);
    set_profile(3, 1);
    wait_valid(0, 120);
    wait_valid(3, 120);

    note("PROFILE write of the live profile: no effect");
    rd(breg(0, O_STATUS), data);
    wr(breg(0, O_PROFILE), 2);
    expect_rd(breg(0, O_PROFILE), 32'h202, 32'h3ff, "PROFILE write of the live profile");
    expect_rd(breg(0, O_STATUS), data, 32'hffff_0000, "SWAP_SYM after a write of the live profile");
    check_error(0, "PROFILE write of the live profile");

    note("accesses during a change, with the carrier slowed so that they meet it");
    for (int b = 0; b < 4; b++)
      access_during_change(b);

    note("changes between profile numbers one bit apart, every bit both ways");
    for (int b = 0; b < 4; b++) begin
      int p;
      p = sb[b].live_profile;
      for (int i = 0; i < 8; i++) begin
        p = p ^ (1 << (i % 4));
        if (!sb[b].bank_known[p])
          write_set(b, p, 3 + p % 3);
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int b = 0; b < 4; b++)
        set_profile(b, sb[b].live_profile ^ (1 << (i % 4)));
      for (int b = 0; b < 4; b++)
        wait_valid(b, sb[b].last_n - N_VALID + 16);
    end
    check_error(0, "changes between profile numbers one bit apart");

    note("live-set-valid rules after a carrier reset");
    for (int i = 0; i < 16; i++)
      rd(bwin(2, i), set0_words[i]);
    set_traffic(2, 0, 0);
    set_traffic(3, 0, 0);
    wait_carrier(1, 20);
    carrier_reset(1, 200.0);
    wait_state(1, ST_RUNNING, "carrier reset");
    set_traffic(2, 1, 0);
    set_traffic(3, 1, 2);
    stop_carrier(1);
    start_carrier(1);
    for (int i = 0; i < 16; i++)
      expect_rd(bwin(2, i), set0_words[i], '1, "bank set 0 after a stop with a cleared live set");
    expect_rd(breg(2, O_PROFILE), 0, 32'h3ff, "PROFILE after a restart with a cleared live set");
    set_profile(2, 1);
    for (int i = 0; i < 16; i++)
      expect_rd(bwin(2, i), set0_words[i], '1, "bank set 0 after a change with a cleared live set");
    wait_valid(2, 30);
    wait_valid(3, 30);

    // Carrier 1 runs four times slower here, so that the stop request can
    // reach the agent in the first cycles of the change as well.
    note("stop requested in each cycle of a profile change");
    slow[1] = 4.0;
    for (int k = 0; k < 48; k++) begin
      int q;
      q = (sb[3].live_profile == 1) ? 2 : 1;
      sb[3].change_begin(q, 0);
      wr(breg(3, O_PROFILE), q);
      wait_carrier(1, k);
      for (int b = 2; b < 4; b++)
        sb[b].stop_allowed = 1;
      wr(A_CTRL_C0 + 1, 1);
      wait_state(1, ST_STOPPED, "stop during a change");
      for (int b = 2; b < 4; b++)
        sb[b].stopped();
      start_carrier(1);
      expect_rd(breg(3, O_PROFILE), 32'h200 | q, 32'h3ff, "PROFILE after a stop during a change");
      check_error(0, "stop during a change");
      if (k % 8 == 7) begin
        measure_restart(1);
        wait_valid(3, 10);
        check_bank(3, q, "set saved by a stop during a change");
      end
    end

    // The window write waits in the branch for the change, so the carrier
    // half is still busy with it when the stop command arrives after the
    // register reset. The write is performed after the change's save, and
    // the stop saves the new profile's set.
    note("register reset with a window write waiting for a change, then a stop");
    slow[1] = 20.0;
    wait_carrier(1, 2);
    old_profile = sb[3].live_profile;
    new_profile = (old_profile == 1) ? 2 : 1;
    sb[3].change_begin(new_profile, 0);
    wr(breg(3, O_PROFILE), new_profile);
    fork
      wr(bwin(3, 16 * old_profile + 5), 32'h0a0b_0c0d);
      begin
        @(posedge reg_req);
        #(2000.0);
        cfg_reset(80.0);
      end
    join
    if (last_acked)
      fail("window write acknowledged across a register reset");
    sb[3].bank_write(16 * old_profile + 5, 32'h0a0b_0c0d);
    for (int b = 2; b < 4; b++)
      sb[b].stop_allowed = 1;
    wr(A_CTRL_C0 + 1, 1);
    wait_state(1, ST_STOPPED, "stop after a register reset with a window write waiting");
    for (int b = 2; b < 4; b++)
      sb[b].stopped();
    slow[1] = 1.0;
    start_carrier(1);
    check_error(0, "stop after a register reset with a window write waiting");
    check_bank(3, old_profile, "old slot after a window write cut off by a register reset");
    check_bank(3, new_profile, "set saved by the stop after the change");
    for (int b = 0; b < 4; b++)
      wait_valid(b, sb[b].last_n - N_VALID + 20);
    finish_run();
  endtask

  // ==========================================================================
  // Run: regs
  // ==========================================================================

  logic [11:0] bad_addr [12] = '{12'h006, 12'h007, 12'h0ff, 12'h104, 12'h10f, 12'h120,
                                 12'h1ff, 12'h500, 12'h7ff, 12'hc00, 12'hfff, 12'h020};

  // Symbols sixteen cycles apart are late but never leave the branch idle.
  // The shadow set is then full long before symbol m + 11, so SWAP_SYM shows
  // that the swap waits for the symbol count. Without valid outputs the
  // model is not followed, and a carrier reset ends the scenario.
  task automatic swap_at_slow_symbols(input int c);
    logic [31:0] count_low;
    logic [31:0] count_high;
    logic [31:0] data;
    int          n;
    for (int b = 2 * c; b < 2 * c + 2; b++)
      set_traffic(b, 0, 0);
    wait_carrier(c, 24);
    carrier_reset(c, 200.0);
    wait_state(c, ST_RUNNING, "carrier reset");
    for (int b = 2 * c; b < 2 * c + 2; b++) begin
      set_profile(b, 3);
      for (int i = 0; i < 100; i++)
        gaps[b].push_back(16);
    end
    wait_carrier(c, 16 * 8);
    for (int b = 2 * c; b < 2 * c + 2; b++) begin
      rd(breg(b, O_SYMCOUNT), count_low);
      wr(breg(b, O_PROFILE), 2);
      rd(breg(b, O_SYMCOUNT), count_high);
      n = 0;
      do begin
        rd(breg(b, O_PROFILE), data);
        n++;
      end while (data[8] && n < 500);
      rd(breg(b, O_STATUS), data);
      if (data[31:16] < count_low[15:0] + 11 || data[31:16] > count_high[15:0] + 12)
        fail($sformatf("branch %0d: SWAP_SYM %0d of a change written between symbol counts %0d and %0d",
                       b, data[31:16], count_low[15:0], count_high[15:0]));
    end
    for (int b = 2 * c; b < 2 * c + 2; b++) begin
      gaps[b].delete();
      gap_left[b] = 0;
    end
    wait_carrier(c, 24);
    carrier_reset(c, 200.0);
    wait_state(c, ST_RUNNING, "carrier reset");
    for (int b = 2 * c; b < 2 * c + 2; b++)
      write_set(b, 3, 3);
    check_error(0, "changes with late symbols");
  endtask

  task automatic run_regs();
    logic [31:0] data;
    int          performed;
    int          state;
    bit          in_reset;
    power_up(200.0, 100.0);

    note("reset values");
    expect_rd(A_CTRL_C0, 0, '1, "CTRL_C0 reset value");
    expect_rd(A_CTRL_C0 + 1, 0, '1, "CTRL_C1 reset value");
    expect_rd(A_STATUS, 0, '1, "STATUS reset value");
    expect_rd(A_ERROR, 0, '1, "ERROR reset value");
    for (int b = 0; b < 4; b++) begin
      for (int o = 0; o < 4; o++)
        expect_rd(breg(b, o), 0, '1, $sformatf("branch %0d register %0d reset value", b, o));
      for (int i = 0; i < 16; i++)
        expect_rd(breg(b, O_LIVE + i), 0, '1, $sformatf("branch %0d live word %0d reset value", b, i));
    end

    note("read-only top registers");
    wr(A_ID, 32'hffff_ffff);
    expect_rd(A_ID, 32'h4644_4301, '1, "ID after a write");
    wr(A_STATUS, 32'hffff_ffff);
    expect_rd(A_STATUS, 0, '1, "STATUS after a write");
    wr(A_ERROR, 32'h7f);

    note("decode errors");
    foreach (bad_addr[i]) begin
      expect_rd(bad_addr[i], 0, '1, $sformatf("unmapped address %h", bad_addr[i]));
      check_error(E_DECODE, $sformatf("read of unmapped address %h", bad_addr[i]));
      wr(bad_addr[i], 32'hffff_ffff);
      check_error(E_DECODE, $sformatf("write of unmapped address %h", bad_addr[i]));
    end

    note("ERROR is write-one-to-clear");
    rd(12'h006, data);
    wr(A_ERROR, 32'h0);
    expect_rd(A_ERROR, E_DECODE, '1, "ERROR after writing 0");
    wr(A_ERROR, ~E_DECODE);
    expect_rd(A_ERROR, E_DECODE, '1, "ERROR after writing 1 to the other bits");
    wr(A_ERROR, E_DECODE);
    expect_rd(A_ERROR, 0, '1, "ERROR after writing 1");

    note("live set words and the window of every branch");
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 16; i++) begin
        logic [31:0] pattern;
        pattern = 32'ha5c3_0000 ^ (32'h0101_0101 * (i + 16 * b)) ^ (i % 2 == 0 ? 32'hffff_ffff : 32'h0);
        wr(breg(b, O_LIVE + i), pattern);
        expect_rd(breg(b, O_LIVE + i), sb[b].mdl.mask_word(i, pattern), '1,
                  $sformatf("branch %0d live word %0d", b, i));
        sb[b].live_write(i, pattern);
      end
      expect_rd(breg(b, O_PROFILE), 32'h200, '1, $sformatf("branch %0d PROFILE after live writes", b));
      wr(breg(b, O_ADAPT), 32'hffff_ffff);
      expect_rd(breg(b, O_ADAPT), 3, '1, $sformatf("branch %0d ADAPT", b));
      wr(breg(b, O_ADAPT), 32'h0);
      for (int w = 0; w < 256; w += 17) begin
        wr(bwin(b, w), 32'h8000_0001 ^ (w << 12) ^ (b << 4));
        expect_rd(bwin(b, w), 32'h8000_0001 ^ (w << 12) ^ (b << 4), '1, $sformatf("branch %0d window word %0d", b, w));
      end
      wr(bwin(b, 255), 32'h5a5a_5a5a);
      expect_rd(bwin(b, 255), 32'h5a5a_5a5a, '1, $sformatf("branch %0d window word 255", b));
    end
    check_error(0, "register and window accesses");

    note("profile load of an idle branch, live set words follow the bank set");
    for (int b = 0; b < 4; b++) begin
      write_set(b, 3, 3);
      set_profile(b, 3);
      for (int i = 0; i < 16; i++)
        expect_rd(breg(b, O_LIVE + i), sb[b].mdl.mask_word(i, sb[b].bank[3][i]), '1,
                  $sformatf("branch %0d live word %0d after a load", b, i));
    end

    // A PROFILE write repeated while its change is busy would be refused
    // and set ERROR.access_c0.
    note("requests held after their acknowledge");
    hold_cycles = 8;
    expect_rd(A_ID, 32'h4644_4301, '1, "ID with the request held");
    write_set(0, 1, 1);
    set_profile(0, 1);
    expect_rd(breg(0, O_LIVE + 12), sb[0].mdl.mask_word(12, sb[0].bank[1][12]), '1,
              "live word 12 after a change with the requests held");
    hold_cycles = 0;
    check_error(0, "requests held after their acknowledge");

    note("symbol count, refill done and the cadence flag");
    carrier_reset(1, 200.0);
    wait_state(1, ST_RUNNING, "carrier reset");
    gaps[2] = '{4, 2};
    wait_carrier(1, 20);
    expect_rd(breg(2, O_SYMCOUNT), 1, '1, "SYMCOUNT after a dropped symbol");
    expect_rd(breg(2, O_STATUS), 2, 32'h3, "cadence flag after a dropped symbol");
    wr(breg(2, O_STATUS), 32'h2);
    expect_rd(breg(2, O_STATUS), 0, 32'h3, "cadence flag after clearing");
    gaps[2] = '{9};
    wait_carrier(1, 20);
    expect_rd(breg(2, O_SYMCOUNT), 2, '1, "SYMCOUNT after a late symbol");
    expect_rd(breg(2, O_STATUS), 2, 32'h3, "cadence flag after a late symbol");
    for (int i = 0; i < 37; i++)
      gaps[3].push_back(4);
    wait_carrier(1, 4 * 37 + 30);
    expect_rd(breg(3, O_SYMCOUNT), 37, '1, "SYMCOUNT after 37 symbols");
    expect_rd(breg(3, O_STATUS), 0, 32'h3, "STATUS during refill");
    carrier_reset(1, 200.0);
    wait_state(1, ST_RUNNING, "carrier reset");
    set_traffic(3, 1, 1);
    wait_valid(3, 2);
    expect_rd(breg(3, O_STATUS), 1, 32'h3, "refill done");
    check_error(0, "symbol count and cadence");

    note("swap symbol of a change with symbols sixteen cycles apart");
    for (int c = 0; c < 2; c++)
      swap_at_slow_symbols(c);
    set_traffic(3, 1, 1);

    note("stopping: carrier 0 slowed so that the state can be seen");
    for (int b = 0; b < 2; b++) begin
      set_profile(b, 3);
      set_adapt(b, 2'b11);
    end
    set_traffic(0, 1, 0);
    set_traffic(1, 1, 2);
    wait_valid(0, 4);
    wait_valid(1, 4);
    slow[0] = 40.0;
    wait_carrier(0, 2);
    for (int b = 0; b < 2; b++)
      sb[b].stop_allowed = 1;
    wr(A_CTRL_C0, 1);
    carrier_state(0, state, in_reset);
    if (state != ST_STOPPING)
      fail($sformatf("STATUS shows carrier 0 in state %0d after a stop request", state));
    expect_rd(A_CTRL_C0, 1, '1, "CTRL_C0 while stopping");
    expect_refused(breg(0, O_ADAPT), 0, "access to a stopping carrier");
    wr(A_CTRL_C0, 0);
    check_error(e_busy(0), "run request while stopping");
    wr(A_CTRL_C0, 1);
    check_error(0, "repeated stop request");
    wait_state(0, ST_STOPPED, "stop");
    for (int b = 0; b < 2; b++)
      sb[b].stopped();
    slow[0] = 1.0;

    note("stopped and starting: carrier 0 stopped, carrier 1 without a clock");
    expect_refused(bwin(0, 3), 0, "window access to a stopped carrier");
    expect_refused(breg(1, O_LIVE), 0, "live set access to a stopped carrier");
    wr(A_CTRL_C0, 1);
    check_error(0, "stop request to a stopped carrier");
    start_carrier(0);
    measure_restart(0);
    stop_carrier(1);
    clk_on[1] = 0;
    for (int b = 2; b < 4; b++)
      sb[b].restarted();
    wr(A_CTRL_C0 + 1, 0);
    wait_cfg(20);
    expect_rd(A_STATUS, ST_STARTING << 4, '1, "STATUS while carrier 1 starts without a clock");
    expect_rd(A_CTRL_C0 + 1, 0, '1, "CTRL_C1 while starting");
    expect_refused(breg(3, O_PROFILE), 1, "access to a starting carrier");
    wr(A_CTRL_C0 + 1, 1);
    check_error(e_busy(1), "stop request while starting");
    clk_on[1] = 1;
    wait_state(1, ST_RUNNING, "run");

    note("access right behind a stop request, carrier 0 slowed");
    slow[0] = 40.0;
    wait_carrier(0, 2);
    for (int b = 0; b < 2; b++)
      sb[b].stop_allowed = 1;
    wr(A_CTRL_C0, 1);
    rd(breg(0, O_ADAPT), data);
    slow[0] = 1.0;
    if (data != 0 && data != 3)
      fail($sformatf("ADAPT reads %h in an access right behind a stop request", data));
    check_error_any(e_access(0), "access right behind a stop request");
    wait_state(0, ST_STOPPED, "stop");
    for (int b = 0; b < 2; b++)
      sb[b].stopped();
    start_carrier(0);

    // The run command is written while the agent's acknowledge of the stop
    // is still high, so the controller must wait for it to fall.
    note("stop and run back to back, carrier 0 slowed");
    slow[0] = 40.0;
    wait_carrier(0, 2);
    stop_carrier(0);
    start_carrier(0);
    slow[0] = 1.0;
    check_error(0, "stop and run back to back");
    for (int b = 0; b < 2; b++)
      check_bank(b, sb[b].live_profile, "set saved by a stop followed at once by a run");
    wait_valid(0, 4);
    wait_valid(1, 4);

    // Each register reset comes after the agent has taken the command, so
    // the controller must take the carrier's state from the agent's flags
    // and follow the sequence to its end: stopping with CTRL_C0 1, starting
    // with CTRL_C0 0 (interface specification 3.2).
    note("register reset during a stop and during a run, carrier 0 slowed");
    slow[0] = 16.0;
    wait_carrier(0, 2);
    for (int b = 0; b < 2; b++)
      sb[b].stop_allowed = 1;
    wr(A_CTRL_C0, 1);
    wait_cfg(40);
    cfg_reset(80.0);
    expect_rd(A_STATUS, ST_STOPPING, '1, "STATUS after a register reset during a stop");
    expect_rd(A_CTRL_C0, 1, '1, "CTRL_C0 after a register reset during a stop");
    wr(A_CTRL_C0, 0);
    check_error(e_busy(0), "run request while a stop continues after a register reset");
    wait_state(0, ST_STOPPED, "stop continued after a register reset");
    for (int b = 0; b < 2; b++)
      sb[b].stopped();
    expect_refused(breg(1, O_ADAPT), 0, "access to a carrier stopped across a register reset");
    for (int b = 0; b < 2; b++)
      sb[b].restarted();
    wr(A_CTRL_C0, 0);
    wait_cfg(40);
    cfg_reset(80.0);
    expect_rd(A_STATUS, ST_STARTING, '1, "STATUS after a register reset during a run");
    expect_rd(A_CTRL_C0, 0, '1, "CTRL_C0 after a register reset during a run");
    wait_state(0, ST_RUNNING, "run continued after a register reset");
    slow[0] = 1.0;
    check_error(0, "register resets during a stop and a run");
    for (int b = 0; b < 2; b++)
      check_bank(b, sb[b].live_profile, "set saved by a stop across a register reset");
    wait_valid(0, 4);
    wait_valid(1, 4);

    // The second access starts while the carrier half still acknowledges
    // the first one, and the carrier reset must end it with the error
    // response before it reaches the carrier.
    note("carrier reset while an access waits for the previous acknowledge");
    slow[0] = 40.0;
    wait_carrier(0, 2);
    rd(breg(0, O_SYMCOUNT), data);
    fork
      expect_rd(breg(0, O_ADAPT), 0, '1, "access cut by a carrier reset while it waits for the previous acknowledge");
      begin
        wait_cfg(6);
        carrier_reset(0, 8.0 * 40.0 * period_ns);
      end
    join
    slow[0] = 1.0;
    check_error(e_access(0), "carrier reset while an access waits for the previous acknowledge");
    wait_state(0, ST_RUNNING, "carrier reset");
    check_reset_state(0);

    // The register reset clears the request half's payload while the
    // carrier half may still be waiting for the branch. A write that was
    // performed must still mark the live set valid.
    note("register reset in the last cycles of a live word write, carrier 0 slowed");
    slow[0]   = 20.0;
    performed = 0;
    for (int i = 0; i < 8; i++) begin
      logic [31:0] profile;
      carrier_reset(0, 8.0 * 20.0 * period_ns);
      wait_state(0, ST_RUNNING, "carrier reset");
      fork
        wr(breg(0, O_LIVE + 2), 32'h1357_9bdf);
        begin
          @(posedge reg_req);
          #(300.0 + 150.0 * i);
          cfg_reset(80.0);
        end
      join
      wait_carrier(0, 8);
      rd(breg(0, O_LIVE + 2), data);
      rd(breg(0, O_PROFILE), profile);
      if (data !== 32'h0 && data !== 32'h1357_9bdf)
        fail($sformatf("live word 2 reads %h after a register reset in its write", data));
      else if (profile[9] !== (data == 32'h1357_9bdf))
        fail($sformatf("PROFILE reads %h with live word 2 at %h after a register reset in its write", profile, data));
      if (data == 32'h1357_9bdf) begin
        sb[0].live_write(2, data);
        performed++;
      end
    end
    $display("INFO %0d of 8 live word writes cut by a register reset were performed", performed);
    if (performed == 0 || performed == 8)
      fail("the register resets do not fall on both sides of the live word write's commit");
    slow[0] = 1.0;
    check_error(0, "register reset in the last cycles of a live word write");

    note("abort: carrier resets during a stop and during a run command");
    slow[0] = 40.0;
    wait_carrier(0, 2);
    for (int b = 0; b < 2; b++)
      sb[b].stop_allowed = 1;
    wr(A_CTRL_C0, 1);
    carrier_reset(0, 8.0 * 40.0 * period_ns);
    wait_cfg(10);
    slow[0] = 1.0;
    wait_state(0, ST_RUNNING, "aborted stop");
    check_error(E_ABORT_C0, "carrier reset during a stop");
    stop_carrier(1);
    slow[1] = 40.0;
    for (int b = 2; b < 4; b++)
      sb[b].restarted();
    wr(A_CTRL_C0 + 1, 0);
    carrier_state(1, state, in_reset);
    if (state != ST_STARTING)
      fail($sformatf("STATUS shows carrier 1 in state %0d after a run request", state));
    carrier_reset(1, 8.0 * 40.0 * period_ns);
    wait_cfg(10);
    slow[1] = 1.0;
    wait_state(1, ST_RUNNING, "aborted run");
    check_error(E_ABORT_C0 << 1, "carrier reset during a run");
    finish_run();
  endtask

  // ==========================================================================
  // Run: saturation
  // ==========================================================================

  task automatic run_saturation();
    source = SRC_STRESS;
    power_up(200.0, 100.0);
    for (int b = 0; b < 4; b++) begin
      write_set(b, 4, 4);
      write_set(b, 5, 5);
      set_profile(b, 4);
      set_adapt(b, 2'b11);
      set_traffic(b, 1, b);
    end
    for (int b = 0; b < 4; b++)
      wait_valid(b, 300);
    note("changes between the full-scale and the all-zero sets");
    for (int b = 0; b < 4; b++)
      set_profile(b, 5);
    for (int b = 0; b < 4; b++)
      wait_valid(b, sb[b].last_n - N_VALID + 200);
    for (int b = 0; b < 4; b++)
      set_profile(b, 4);
    for (int b = 0; b < 4; b++)
      wait_valid(b, sb[b].last_n - N_VALID + 200);
    note("saved and reloaded full-scale set");
    stop_carrier(0);
    start_carrier(0);
    check_bank(0, 4, "saved full-scale set");
    check_bank(1, 4, "saved full-scale set");
    measure_restart(0);
    for (int b = 0; b < 4; b++)
      wait_valid(b, sb[b].last_n - N_VALID + 100);
    finish_run();
  endtask

  // ==========================================================================
  // Run: low_level
  // ==========================================================================

  // Small transmit words and taps keep D between 2^11 and 2^16, where every
  // bit of D above bit 7 can reach the mantissa of the reciprocal.
  task automatic run_low_level();
    source = SRC_QUIET;
    power_up(200.0, 100.0);
    for (int b = 0; b < 4; b++) begin
      write_set(b, 6, 6);
      set_profile(b, 6);
      set_adapt(b, 2'b11);
      set_traffic(b, 1, 3 - b);
    end
    for (int b = 0; b < 4; b++)
      wait_valid(b, 900);
    finish_run();
  endtask

  // ==========================================================================
  // Run: corners
  // ==========================================================================

  // Constant transmit words put the regressor energy at its limits. On branch
  // 0, |u|^2 = 4090 lies just under a step of eps, and with delta 0 and
  // gfloor 0 the energy D is 0, so one unit of eps moves the reciprocal. On
  // branch 1, full-scale words with gfloor 15 give D above 2^28, where the
  // top bits of D form the mantissa.
  function automatic set_t corner_set(input logic [31:0] steps);
    set_t words;
    foreach (words[i])
      words[i] = '0;
    words[8]  = 32'h4000_0000;
    words[15] = steps;
    return words;
  endfunction

  // Each write of h_0 lands in a carrier cycle that the bench does not
  // control. The writes are spread over the register clock phases, and the
  // two branches run at different symbol phases, so that the writes land in
  // different cycles of a symbol.
  task automatic write_h0_in_traffic(input int b, input logic [31:0] value);
    sb[b].live_begin(8, value);
    wr(breg(b, O_LIVE + 8), value);
    wait_carrier(carrier_of(b), 60);
    sb[b].live_resolve();
  endtask

  // A change given to an idle branch takes its snapshot at once, and the
  // next symbol to start is m. Traffic starts as the write is acknowledged,
  // before the shadow set is full, so the swap must still wait for the
  // symbol count: SWAP_SYM = m + 11.
  task automatic change_at_traffic_start(input int b, input int q, input int ph);
    logic [31:0] data;
    logic [31:0] count;
    int          n;
    rd(breg(b, O_SYMCOUNT), count);
    sb[b].change_begin(q, 0);
    fork
      wr(breg(b, O_PROFILE), q);
      begin
        @(posedge reg_ack);
        set_traffic(b, 1, ph);
      end
    join
    n = 0;
    do begin
      rd(breg(b, O_PROFILE), data);
      if (++n > 500) begin
        fail($sformatf("branch %0d: PROFILE.busy does not clear", b));
        break;
      end
    end while (data[8]);
    rd(breg(b, O_STATUS), data);
    if (data[31:16] != count[15:0] + 16'd11)
      fail($sformatf("branch %0d: SWAP_SYM %0d after a change given at symbol %0d of an idle branch, expected %0d",
                     b, data[31:16], count[15:0], count[15:0] + 16'd11));
    sb[b].change_resolve(int'(data[31:16]));
  endtask

  task automatic run_corners();
    logic [31:0] h0 [4];
    set_t        words;
    power_up(200.0, 100.0);
    fixed_word[0] = {12'd11, 12'd63, 12'h200, 12'he00};
    fixed_word[1] = {12'h800, 12'h800, 12'h100, 12'h080};
    fixed_on[0]   = 1;
    fixed_on[1]   = 1;
    write_set_words(0, 7, corner_set(32'h0000_0002));
    write_set_words(1, 7, corner_set(32'hffff_0f00));
    for (int b = 0; b < 2; b++) begin
      set_profile(b, 7);
      set_adapt(b, 2'b01);
    end
    set_traffic(0, 1, 0);
    set_traffic(1, 1, 3);
    for (int b = 2; b < 4; b++) begin
      write_set(b, 1, 1);
      write_set(b, 2, 2);
      set_profile(b, 1);
      change_at_traffic_start(b, 2, b - 1);
    end
    for (int b = 0; b < 4; b++)
      wait_valid(b, 60);

    note("live h_0 writes during traffic with adaptation off");
    h0 = '{32'h2000_e000, 32'h4000_0000, 32'hd000_1800, 32'h3800_0400};
    for (int i = 0; i < 16; i++) begin
      for (int b = 2; b < 4; b++)
        write_h0_in_traffic(b, h0[i % 4]);
      wait_cfg(1 + i % 4);
    end

    // A register write reaches the sparse update's sum only for the tap it
    // writes, in that tap's sum cycle. Rewriting h_0 (a word that no sparse
    // update touches) with its own value must leave every output as the
    // model gives it while the sparse taps adapt, in whichever cycle of a
    // symbol the write lands.
    note("h_0 rewritten with its own value during traffic, sparse taps adapting");
    for (int b = 2; b < 4; b++)
      set_traffic(b, 0, 0);
    wait_carrier(1, 24);
    carrier_reset(1, 200.0);
    wait_state(1, ST_RUNNING, "carrier reset");
    for (int b = 2; b < 4; b++) begin
      set_profile(b, 1);
      set_adapt(b, 2'b01);
    end
    set_traffic(2, 1, 1);
    set_traffic(3, 1, 2);
    wait_valid(2, 20);
    wait_valid(3, 20);
    for (int i = 0; i < 12; i++) begin
      for (int b = 2; b < 4; b++) begin
        set_t live;
        live = sb[b].mdl.get_words();
        wr(breg(b, O_LIVE + 8), live[8]);
      end
      wait_cfg(1 + i % 4);
    end
    for (int b = 2; b < 4; b++)
      wait_valid(b, sb[b].last_n - N_VALID + 20);

    // Tap 0 at full scale makes D about 2^27, while the zero taps keep
    // exponent 0, so with mu_w 15 their shift of 32 is clamped to 31.
    note("full-scale tap beside zero taps, step shift above 31");
    words    = corner_set(32'h0000_000f);
    words[0] = 32'h8000_8000;
    write_set_words(1, 8, words);
    set_profile(1, 8);
    wait_valid(1, sb[1].last_n - N_VALID + 60);
    for (int b = 0; b < 4; b++)
      wait_valid(b, sb[b].last_n - N_VALID + 20);
    finish_run();
  endtask

  // A register reset cuts a window read of branch 3 that waits behind a
  // profile change. The next access must get its own response, not the
  // cut access's data.
  task automatic run_cfg_reset_access();
    logic [31:0] data;
    logic [31:0] adapt;
    power_up(200.0, 100.0);
    write_set(3, 1, 1);
    write_set(3, 2, 2);
    set_profile(3, 1);
    set_adapt(3, 2'b11);
    for (int i = 0; i < 200; i++)
      gaps[3].push_back(16);
    wait_carrier(1, 16 * 8);

    note("window read behind a profile change, cut by rst_cfg_n");
    wr(breg(3, O_PROFILE), 2);
    fork
      rd(bwin(3, 16 * 2 + 3), data);
      begin
        @(posedge reg_req);
        #(300.0);
        cfg_reset(80.0);
      end
    join

    note("first accesses after the register reset");
    for (int i = 0; i < 2; i++) begin
      rd(breg(3, O_ADAPT), adapt);
      if (adapt !== 32'd3)
        fail($sformatf("ADAPT read %h after the register reset, expected 3", adapt));
    end

    // rst_cfg_n while the carrier half has yet to answer, so that no
    // acknowledge follows: the requesting half must be back in its idle
    // state after the reset and pass the next access (plan 6.6).
    note("register reset while an access to carrier 1 crosses, then the next access");
    for (int k = 0; k < 6; k++) begin
      fork
        rd(breg(3, O_ADAPT), data);
        begin
          @(posedge reg_req);
          #(20.0 + 20.0 * k);
          cfg_reset(80.0);
        end
      join
      rd(breg(3, O_ADAPT), adapt);
      if (adapt !== 32'd3)
        fail($sformatf("ADAPT read %h after a register reset %0.0f ns into an access, expected 3", adapt,
                       20.0 + 20.0 * k));
    end
    test_mode_freeze();
    finish_run();
  endtask

  // ==========================================================================
  // Test mode: functional operation on scan_clk
  // ==========================================================================

  // With test_mode 1 every clock root takes scan_clk, the clock gates are
  // open and the resets, the agents' hold included, are forced inactive, so
  // a stopped carrier keeps its branches clocked and frozen instead of
  // holding them in reset. Only branch 0 carries symbols here, driven every
  // fourth scan_clk cycle at the falling edge.
  bit tm_traffic = 1'b0;
  int tm_cycle   = 0;

  always @(negedge scan_clk)
    if (test_mode) begin
      logic [63:0] noise;
      tm_cycle++;
      noise        = 64'(tm_cycle) * 64'h9e37_79b9_7f4a_7c15;
      rx_valid[0]  = tm_traffic && (tm_cycle % 4 == 0);
      tx_valid[0]  = rx_valid[0];
      rx_data[0]   = noise[63:40];
      tx_data[0]   = noise[39:16];
    end

  // A frozen branch drops every symbol (plan 6.3, step 3), and a dropped
  // symbol is neither early nor late: the cadence flag (STATUS[1]) is set
  // only by symbols that the branch would accept. Symbols every fourth
  // cycle keep branch 0 on its cadence, so its flag must still read 0 when
  // the carrier runs again, although symbols arrived all through the stop.
  task automatic test_mode_freeze();
    note("test mode: symbols that arrive while branch 0 is frozen leave the cadence flag clear");
    for (int b = 0; b < 4; b++) begin
      set_traffic(b, 0, 0);
      gaps[b].delete();
      gap_left[b] = 0;
    end
    wait_carrier(0, 24);
    wait_carrier(1, 24);
    clk_on[0] = 0;
    clk_on[1] = 0;
    #(4.0 * period_ns);
    @(negedge clk_cfg);
    #5.0;
    test_mode = 1'b1;
    fork
      forever begin
        #10.0;
        scan_clk = ~scan_clk;
      end
    join_none
    #100.0;
    tm_traffic = 1;
    #(40 * 20.0);
    wr(breg(0, O_STATUS), 32'h2);
    expect_rd(breg(0, O_STATUS), 0, 32'h2, "test mode: cadence flag of branch 0 with symbols every fourth cycle");
    wr(A_CTRL_C0, 32'd1);
    wait_state(0, ST_STOPPED, "test mode: stop");
    #(40 * 20.0);
    tm_traffic = 0;
    #(40 * 20.0);
    wr(A_CTRL_C0, 32'd0);
    wait_state(0, ST_RUNNING, "test mode: run");
    expect_rd(breg(0, O_STATUS), 0, 32'h2, "test mode: cadence flag of branch 0 after symbols dropped under freeze");
  endtask

  // ==========================================================================
  // Run: cfg_reset_stopped
  // ==========================================================================

  // rst_cfg_n while one carrier is stopped, carrier 1 also without its
  // clock. CTRL_CN and STATUS must read as the control model gives them,
  // a stop request must change nothing, and a run request must restart the
  // carrier with its saved sets.
  task automatic run_cfg_reset_stopped();
    fdc_control_model control;
    control = new();
    power_up(200.0, 100.0);
    for (int b = 0; b < 4; b++)
      write_set(b, 1, 1);
    resume_carrier(0, 1, 1);
    resume_carrier(1, 1, 2);
    for (int b = 0; b < 4; b++)
      wait_valid(b, 20);

    for (int c = 0; c < 2; c++) begin
      note($sformatf("rst_cfg_n with carrier %0d stopped", c));
      if (control.write_ctrl(c, 1'b1))
        fail($sformatf("control model refuses the stop of carrier %0d", c));
      stop_carrier(c);
      control.acknowledge(c);
      if (c == 1)
        clk_on[1] = 0;
      cfg_reset(100.0);
      control.cfg_reset();

      expect_rd(A_CTRL_C0 + 12'(c), control.ctrl_word(c), '1,
                $sformatf("CTRL_C%0d after rst_cfg_n with the carrier stopped", c));
      expect_rd(A_CTRL_C0 + 12'(1 - c), control.ctrl_word(1 - c), '1,
                $sformatf("CTRL_C%0d of the running carrier after rst_cfg_n", 1 - c));
      expect_rd(A_STATUS, control.status_word(), '1, "STATUS after rst_cfg_n");

      if (control.write_ctrl(c, 1'b1))
        fail($sformatf("control model refuses a stop request to stopped carrier %0d", c));
      wr(A_CTRL_C0 + 12'(c), 32'd1);
      wait_cfg(40);
      expect_rd(A_STATUS, control.status_word(), '1, "STATUS after a stop request to the stopped carrier");
      check_error(0, "stop request to the stopped carrier");

      if (c == 1)
        clk_on[1] = 1;
      if (control.write_ctrl(c, 1'b0))
        fail($sformatf("control model refuses the restart of carrier %0d", c));
      start_carrier(c);
      control.acknowledge(c);
      expect_rd(A_CTRL_C0 + 12'(c), control.ctrl_word(c), '1,
                $sformatf("CTRL_C%0d after the restart", c));
      expect_rd(A_STATUS, control.status_word(), '1, "STATUS after the restart");
      for (int b = 2 * c; b < 2 * c + 2; b++)
        check_bank(b, sb[b].live_profile, "saved set after the restart");
      measure_restart(c);
      for (int b = 0; b < 4; b++)
        wait_valid(b, sb[b].last_n - N_VALID + 20);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: cfg_reset_command
  // ==========================================================================

  // rst_cfg_n from 0 to 2 clk_cfg cycles after the acknowledge of a CTRL_C1
  // write that starts a restart or a stop of carrier 1 (interface
  // specification 3.2). A command that the carrier took before the reset
  // goes on to its end and one it had not taken is dropped, so STATUS and
  // CTRL_C1 must read as the control model gives them at every read after
  // the reset: a carrier shown stopped stays stopped, one shown starting
  // reads CTRL_C1 0 and then runs, one shown stopping reads 1 and then
  // stops. The sweep must meet both outcomes in each direction, so that it
  // is seen to straddle the carrier's decision.
  task automatic cfg_reset_poll(fdc_control_model control, input string what);
    logic [31:0] status;
    logic [31:0] ctrl;
    for (int i = 0; i < 40; i++) begin
      rd(A_STATUS, status);
      if (status !== control.status_word())
        control.acknowledge(1);
      if (status !== control.status_word()) begin
        fail($sformatf("%s: STATUS reads %h at read %0d after rst_cfg_n, expected %h", what, status, i,
                       control.status_word()));
        return;
      end
      rd(A_CTRL_C0 + 12'd1, ctrl);
      if (ctrl !== control.ctrl_word(1)) begin
        fail($sformatf("%s: CTRL_C1 reads %h with STATUS %h at read %0d after rst_cfg_n, expected %h", what,
                       ctrl, status, i, control.ctrl_word(1)));
        return;
      end
    end
  endtask

  task automatic run_cfg_reset_command();
    fdc_control_model control;
    logic [31:0]      status;
    int               restart_outcomes [2];
    int               stop_outcomes [2];
    string            what;
    control = new();
    for (int t = 0; t < 2; t++) begin
      restart_outcomes[t] = 0;
      stop_outcomes[t]    = 0;
    end
    power_up(200.0, 100.0);
    for (int b = 0; b < 4; b++)
      write_set(b, 1, 1);
    resume_carrier(0, 1, 1);
    resume_carrier(1, 1, 2);
    for (int b = 0; b < 4; b++)
      wait_valid(b, 20);

    for (int k = 0; k < 12; k++) begin
      int      cycles;
      realtime delay;
      bit      taken;
      cycles = k / 4;
      delay  = 10.0 * (k % 4);

      // restart cut by the reset
      what = $sformatf("restart of carrier 1, rst_cfg_n %0d cycles and %.0f ns after the write", cycles, delay);
      note(what);
      if (control.write_ctrl(1, 1'b1))
        fail("control model refuses the stop of carrier 1");
      stop_carrier(1);
      control.acknowledge(1);
      if (control.write_ctrl(1, 1'b0))
        fail("control model refuses the restart of carrier 1");
      for (int b = 2; b < 4; b++)
        sb[b].restarted();
      wr(A_CTRL_C0 + 12'd1, 32'd0);
      wait_cfg(cycles);
      #(delay);
      cfg_reset(80.0);
      rd(A_STATUS, status);
      taken = (status[5:4] != 2'(ST_STOPPED));
      restart_outcomes[taken]++;
      control.cfg_reset(1'b0, taken);
      cfg_reset_poll(control, what);
      if (!taken) begin
        if (control.write_ctrl(1, 1'b0))
          fail("control model refuses the restart of carrier 1 after a dropped restart");
        start_carrier(1);
        control.acknowledge(1);
      end
      for (int b = 2; b < 4; b++)
        wait_valid(b, sb[b].last_n - N_VALID + 4);

      // stop cut by the reset
      what = $sformatf("stop of carrier 1, rst_cfg_n %0d cycles and %.0f ns after the write", cycles, delay);
      note(what);
      for (int b = 2; b < 4; b++)
        sb[b].stop_allowed = 1;
      if (control.write_ctrl(1, 1'b1))
        fail("control model refuses the stop of carrier 1");
      wr(A_CTRL_C0 + 12'd1, 32'd1);
      wait_cfg(cycles);
      #(delay);
      cfg_reset(80.0);
      rd(A_STATUS, status);
      taken = (status[5:4] != 2'(ST_RUNNING));
      stop_outcomes[taken]++;
      control.cfg_reset(1'b0, taken);
      cfg_reset_poll(control, what);
      if (taken) begin
        wait_state(1, ST_STOPPED, what);
        for (int b = 2; b < 4; b++)
          sb[b].stopped();
        if (control.write_ctrl(1, 1'b0))
          fail("control model refuses the restart of carrier 1 after a stop");
        start_carrier(1);
        control.acknowledge(1);
        for (int b = 2; b < 4; b++)
          wait_valid(b, sb[b].last_n - N_VALID + 4);
      end
    end
    $display("INFO restarts taken %0d, dropped %0d; stops taken %0d, dropped %0d",
             restart_outcomes[1], restart_outcomes[0], stop_outcomes[1], stop_outcomes[0]);
    for (int t = 0; t < 2; t++) begin
      if (restart_outcomes[t] == 0)
        fail($sformatf("the sweep met no %s restart", t ? "taken" : "dropped"));
      if (stop_outcomes[t] == 0)
        fail($sformatf("the sweep met no %s stop", t ? "taken" : "dropped"));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: carrier_reset_read
  // ==========================================================================

  // A read of a tap bank word cut by a carrier reset at each point of its
  // crossing, in 2 ns steps from before the carrier half answers to after
  // the answer has crossed back (interface specification 4). The read must
  // be performed (the word, no flag) or refused (0, ERROR.access_c0), and
  // the word must outlive the reset (block plan 5.4). The sweep must meet
  // both outcomes.
  task automatic run_carrier_reset_read();
    localparam logic [31:0] WORD = 32'hA5A5_1234;
    logic [31:0] data;
    logic [31:0] flags;
    int          performed;
    int          refused;
    performed = 0;
    refused   = 0;
    power_up(200.0, 100.0);
    wr(bwin(0, 8'h25), WORD);
    sb[0].bank_write(8'h25, WORD);
    expect_rd(bwin(0, 8'h25), WORD, '1, "tap bank word 0x25 of branch 0");
    for (int k = 0; k < 100; k++) begin
      realtime offset;
      offset = 40.0 + 2.0 * k;
      fork
        rd(bwin(0, 8'h25), data);
        begin
          @(posedge reg_req);
          #(offset);
          carrier_reset(0, 160.0);
        end
      join
      rd(A_ERROR, flags);
      if (data === WORD && flags === 32'd0)
        performed++;
      else if (data === 32'd0 && flags === e_access(0))
        refused++;
      else
        fail($sformatf("read of word 0x25 with rst_c0_n %.0f ns after reg_req: data %h, ERROR %h", offset,
                       data, flags));
      if (flags !== 32'd0)
        wr(A_ERROR, 32'h7f);
      wait_state(0, ST_RUNNING, "carrier 0 after its reset");
      expect_rd(bwin(0, 8'h25), WORD, '1,
                $sformatf("tap bank word 0x25 after rst_c0_n %.0f ns after reg_req", offset));
    end
    $display("INFO reads performed %0d, refused %0d", performed, refused);
    if (performed == 0 || refused == 0)
      fail("the sweep did not meet both a performed and a refused read");
    finish_run();
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("adapt_mask=%d", adapt_mask));
    $readmemh("tests/cases/traffic.hex", traffic_mem);
    for (int b = 0; b < 4; b++)
      sb[b] = new(b, 6);
    $readmemh("tests/cases/stress.hex", stress_mem);
    $readmemh("tests/cases/quiet.hex", quiet_mem);
    $readmemh("tests/cases/bank_sets.hex", set_mem);
    if ($isunknown(traffic_mem[16383]) || $isunknown(stress_mem[4095]) || $isunknown(quiet_mem[4095])
        || $isunknown(set_mem[4 * SETS * 16 - 1]))
      fail("stimulus files in tests/cases are missing or short");
    $display("INFO run %s, seed %0d, carrier period %.3f ns", test, seed, period_ns);
    case (test)
      "workload":     run_workload();
      "stop_restart": run_stop_restart();
      "resets":       run_resets();
      "reset_length": run_reset_length();
      "phases":       run_phases();
      "profile":      run_profile();
      "regs":         run_regs();
      "saturation":   run_saturation();
      "low_level":    run_low_level();
      "corners":      run_corners();
      "cfg_reset_access": run_cfg_reset_access();
      "cfg_reset_stopped": run_cfg_reset_stopped();
      "cfg_reset_command": run_cfg_reset_command();
      "carrier_reset_read": run_carrier_reset_read();
      default: begin
        fail($sformatf("unknown run %s", test));
        finish_run();
      end
    endcase
  end

  initial begin : watchdog
    #(2_000_000.0);
    fail("watchdog: the run did not finish in 2 ms");
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
