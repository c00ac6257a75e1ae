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

  bit clock_stopped = 1'b0;

  initial begin : gen_clk
    forever begin
      #3.759 clk = !clock_stopped;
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

  // Every live set word, so that a wrong coefficient that the outputs would
  // hide (u = 0, saturation, a later write) still fails.
  task automatic compare_registers();
    string name;
    for (int index = 0; index < 16; index++) begin
      if (index < 8)
        name = $sformatf("w%0d", index);
      else if (index < 12)
        name = $sformatf("h%0d", index - 8);
      else
        name = $sformatf("word%0d", index);
      compare_port(name, u_new.u_live.word[index], u_frozen.u_live.word[index]);
    end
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

  // The same events for the equalizer taps h_0 to h_3 (live words 8 to 11),
  // and swap copies of h in the cycle before an h update would be written.
  longint     h_updates      = 0;
  longint     h_bypass_hits  = 0;
  longint     h_write_losses = 0;
  longint     h_swap_reads   = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (|u_frozen.coef_h_write)
        h_updates++;
      if (live_write_q && live_index_q >= 4'd8 && live_index_q < 4'd12
          && u_frozen.coef_h_write[live_index_q[1:0]])
        h_bypass_hits++;
      if (u_frozen.live_write && u_frozen.live_index >= 4'd8 && u_frozen.live_index < 4'd12
          && u_frozen.coef_h_write[u_frozen.live_index[1:0]])
        h_write_losses++;
      if (u_frozen.load_coef_h && (u_frozen.u_symbol.update_h_pipe[13] || u_frozen.u_symbol.update_h_pipe[14]
                                   || u_frozen.u_symbol.update_h_pipe[15] || u_frozen.u_symbol.update_h_pipe[16]))
        h_swap_reads++;
    end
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
  // Directed cases
  // ==========================================================================

  // The directed run keeps a steady symbol every four cycles and places each
  // register write, swap, reset and stop request at a chosen cycle of an
  // adapting symbol. The cases are counted from the frozen partition, and a
  // run in which a listed case was never hit fails.
  localparam int COPIES = (NTAPS > 6) ? 3 : 2;

  bit            directed   = 1'b0;
  int unsigned   hits [string];
  string         required [$];
  longint        edge_count = 0;
  int unsigned   edges_since_reset = 0;
  logic          freeze_seen = 1'b0;
  logic [18:17]  flag_tail = '0;
  longint        nonzero_update [8];

  typedef struct {
    int     tap;
    int     offset;
    longint due;
  } pending_t;

  pending_t      pending [$];

  // Update flags of the frozen partition by symbol cycle, extended past the
  // last write so that a swap in cycle 18 can be classified.
  wire [18:0] flag = {flag_tail, u_frozen.u_symbol.update_w_pipe};
  wire [16:0] stage_now = u_frozen.stage;

  // Update flags of the equalizer by symbol cycle, extended to cycle 18.
  logic       flag_h_tail = 1'b0;
  wire [18:0] flag_h = {flag_h_tail, u_frozen.u_symbol.update_h_pipe};
  longint     nonzero_h_update [4];
  pending_t   pending_h [$];

  // Write cycle of h_k: h_0 17, h_1 14, h_2 15, h_3 16.
  function automatic int h_write_cycle(int tap);
    return (tap == 0) ? 17 : 13 + tap;
  endfunction

  function automatic string h_write_case(int tap, int offset);
    return $sformatf("write h%0d lands %0d", tap, offset);
  endfunction

  logic [2:0] frozen_step_nonzero;

  assign frozen_step_nonzero[0] = |{u_frozen.u_sparse_update.g_copy[0].increment_re_q,
                                    u_frozen.u_sparse_update.g_copy[0].increment_im_q};
  assign frozen_step_nonzero[1] = |{u_frozen.u_sparse_update.g_copy[1].increment_re_q,
                                    u_frozen.u_sparse_update.g_copy[1].increment_im_q};
  if (COPIES == 3) begin : g_copy2_step
    assign frozen_step_nonzero[2] = |{u_frozen.u_sparse_update.g_copy[2].increment_re_q,
                                      u_frozen.u_sparse_update.g_copy[2].increment_im_q};
  end else begin : g_copy2_absent
    assign frozen_step_nonzero[2] = 1'b0;
  end

  function automatic string write_case(int tap, int offset);
    return $sformatf("write tap %0d lands %0d+j", tap, offset);
  endfunction

  function automatic string window_case(string kind, int slot, int offset);
    return $sformatf("%s slot %0d at %0d+j", kind, slot, offset);
  endfunction

  task automatic hit(string name);
    if (hits.exists(name))
      hits[name]++;
    else
      hits[name] = 1;
  endtask

  // ------------------------------------------------------ rounding cases
  // Ties with even and odd w, and both rails. Each case gives w and the
  // update sum P for I and Q. The expected value is sat16(w + rnd(P, 16)).
  string       round_kind [4] = '{"tie even", "tie odd", "rail high", "rail low"};
  int          round_w_re [4] = '{100, 101, 32767, -32768};
  int          round_w_im [4] = '{-100, -101, 32760, -32760};
  longint      round_p_re [4] = '{32768, 98304, 32768, -98304};
  longint      round_p_im [4] = '{-32768, -98304, 100 * 65536, -100 * 65536};

  function automatic logic [15:0] expect_part(int w, longint sum);
    longint value;
    value = longint'(w) + ((sum + 32768) >>> 16);
    if (value > 32767)
      value = 32767;
    else if (value < -32768)
      value = -32768;
    return 16'(value);
  endfunction

  function automatic string round_case(int kind, int path);
    string name;
    name = {"round ", round_kind[kind]};
    if (path)
      name = {name, " bypass"};
    else
      name = {name, " read"};
    return name;
  endfunction

  // ----------------------------------------------------------- case list
  task automatic list_cases();
    for (int tap = 0; tap < NTAPS; tap++)
      for (int offset = 11; offset <= 15; offset++)
        required.push_back(write_case(tap, offset));
    for (int slot = 0; slot < 3; slot++) begin
      required.push_back(window_case("gated write", slot, 13));
      for (int offset = 12; offset <= 14; offset++) begin
        required.push_back(window_case("reset", slot, offset));
        required.push_back(window_case("stop", slot, offset));
      end
    end
    required.push_back(window_case("save", 0, 14));
    required.push_back(window_case("save", 1, 13));
    required.push_back(window_case("save", 2, 12));
    required.push_back("swap S=n+2");
    required.push_back("swap S=n+3");
    required.push_back("swap S=n+4");
    required.push_back("write in first cycle after reset");
    for (int tap = 0; tap < 4; tap++) begin
      for (int offset = h_write_cycle(tap) - 3; offset <= h_write_cycle(tap) + 1; offset++)
        required.push_back(h_write_case(tap, offset));
      required.push_back($sformatf("gated write h%0d at %0d", tap, h_write_cycle(tap) - 1));
      required.push_back($sformatf("reset h%0d at %0d", tap, h_write_cycle(tap) - 1));
    end
    required.push_back("swap of h at 16");
    required.push_back("restart reload");
    foreach (round_kind[kind])
      for (int path = 0; path < 2; path++)
        required.push_back(round_case(kind, path));
  endtask

  // ------------------------------------------------------ classification
  task automatic classify();
    int     tap;
    int     slot;
    int     kept;

    for (int index = 0; index < NTAPS; index++)
      if (u_frozen.coef_w_write[index] && frozen_step_nonzero[index / 3])
        nonzero_update[index] = edge_count;

    if (u_frozen.live_write && u_frozen.live_index < 4'(NTAPS)) begin
      tap  = int'(u_frozen.live_index);
      slot = tap % 3;
      for (int offset = 11; offset <= 15; offset++)
        if (flag[offset + slot])
          pending.push_back('{tap, offset, edge_count + 14 - offset});
      if (stage_now[13 + slot] && !flag[13 + slot])
        hit(window_case("gated write", slot, 13));
      if (edges_since_reset == 1)
        hit("write in first cycle after reset");
    end

    // equalizer taps, counted in the same way
    for (int index = 0; index < 4; index++)
      if (u_frozen.coef_h_write[index]
          && |{u_frozen.u_equalizer.step_re, u_frozen.u_equalizer.step_im})
        nonzero_h_update[index] = edge_count;

    if (u_frozen.live_write && u_frozen.live_index >= 4'd8 && u_frozen.live_index < 4'd12) begin
      tap = int'(u_frozen.live_index) - 8;
      for (int offset = h_write_cycle(tap) - 3; offset <= h_write_cycle(tap) + 1; offset++)
        if (flag_h[offset])
          pending_h.push_back('{tap, offset, edge_count + h_write_cycle(tap) - offset});
      if (stage_now[h_write_cycle(tap) - 1] && !flag_h[h_write_cycle(tap) - 1])
        hit($sformatf("gated write h%0d at %0d", tap, h_write_cycle(tap) - 1));
    end

    kept = 0;
    foreach (pending_h[index]) begin
      if (pending_h[index].due > edge_count)
        pending_h[kept++] = pending_h[index];
      else if (nonzero_h_update[pending_h[index].tap] == pending_h[index].due)
        hit(h_write_case(pending_h[index].tap, pending_h[index].offset));
    end
    while (pending_h.size() > kept)
      void'(pending_h.pop_back());

    if (u_frozen.load_coef_h && flag_h[16])
      hit("swap of h at 16");

    // a write case counts once its tap's update has been written with a
    // nonzero step
    kept = 0;
    foreach (pending[index]) begin
      if (pending[index].due > edge_count)
        pending[kept++] = pending[index];
      else if (nonzero_update[pending[index].tap] == pending[index].due)
        hit(write_case(pending[index].tap, pending[index].offset));
    end
    while (pending.size() > kept)
      void'(pending.pop_back());

    if (u_frozen.load_coef_w) begin
      if (flag[10])
        hit("swap S=n+2");
      if (flag[14])
        hit("swap S=n+3");
      if (flag[18])
        hit("swap S=n+4");
      if (u_frozen.u_sequencer.command_q == CMD_LOAD && !u_frozen.refill_done)
        hit("restart reload");
    end

    for (slot = 0; slot < 3; slot++)
      for (int offset = 12; offset <= 14; offset++) begin
        if (u_frozen.snapshot && flag[offset + slot])
          hit(window_case("save", slot, offset));
        if (u_frozen.freeze_q && !freeze_seen && flag[offset + slot])
          hit(window_case("stop", slot, offset));
      end
  endtask

  task automatic classify_reset();
    for (int tap = 0; tap < 4; tap++)
      if (flag_h[h_write_cycle(tap) - 1])
        hit($sformatf("reset h%0d at %0d", tap, h_write_cycle(tap) - 1));
    for (int slot = 0; slot < 3; slot++)
      for (int offset = 12; offset <= 14; offset++)
        if (flag[offset + slot])
          hit(window_case("reset", slot, offset));
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_since_reset = 0;
      flag_tail         <= '0;
      flag_h_tail       <= 1'b0;
    end
    else begin
      if (directed)
        classify();
      edges_since_reset++;
      flag_tail <= {flag_tail[17], u_frozen.u_symbol.update_w_pipe[16]};
      flag_h_tail <= u_frozen.u_symbol.update_h_pipe[17];
    end
    freeze_seen <= u_frozen.freeze_q;
    edge_count++;
  end

  // --------------------------------------------------- product overrides
  // The rounding cases set the update's partial products of one copy in
  // both partitions for the sum cycle 13 + j, so that the sum hits a tie or
  // a rail exactly.
  logic signed [25:0] force_high_re = '0;
  logic signed [26:0] force_low_re  = '0;
  logic signed [25:0] force_high_im = '0;
  logic signed [26:0] force_low_im  = '0;
  int                 force_copy    = -1;
  event               force_apply;
  event               force_drop;

  `define FDC_FORCE_COPY(side, copy) \
    force side.u_sparse_update.g_copy[copy].product_rr_high = force_high_re; \
    force side.u_sparse_update.g_copy[copy].product_rr_low  = force_low_re;  \
    force side.u_sparse_update.g_copy[copy].product_ii_high = '0;            \
    force side.u_sparse_update.g_copy[copy].product_ii_low  = '0;            \
    force side.u_sparse_update.g_copy[copy].product_ri_high = force_high_im; \
    force side.u_sparse_update.g_copy[copy].product_ri_low  = force_low_im;  \
    force side.u_sparse_update.g_copy[copy].product_ir_high = '0;            \
    force side.u_sparse_update.g_copy[copy].product_ir_low  = '0;

  `define FDC_RELEASE_COPY(side, copy) \
    release side.u_sparse_update.g_copy[copy].product_rr_high; \
    release side.u_sparse_update.g_copy[copy].product_rr_low;  \
    release side.u_sparse_update.g_copy[copy].product_ii_high; \
    release side.u_sparse_update.g_copy[copy].product_ii_low;  \
    release side.u_sparse_update.g_copy[copy].product_ri_high; \
    release side.u_sparse_update.g_copy[copy].product_ri_low;  \
    release side.u_sparse_update.g_copy[copy].product_ir_high; \
    release side.u_sparse_update.g_copy[copy].product_ir_low;

  always @(force_apply) begin
    if (force_copy == 0) begin
      `FDC_FORCE_COPY(u_new, 0)
      `FDC_FORCE_COPY(u_frozen, 0)
    end
    if (force_copy == 1) begin
      `FDC_FORCE_COPY(u_new, 1)
      `FDC_FORCE_COPY(u_frozen, 1)
    end
  end

  always @(force_drop) begin
    if (force_copy == 0) begin
      `FDC_RELEASE_COPY(u_new, 0)
      `FDC_RELEASE_COPY(u_frozen, 0)
    end
    if (force_copy == 1) begin
      `FDC_RELEASE_COPY(u_new, 1)
      `FDC_RELEASE_COPY(u_frozen, 1)
    end
  end

  if (COPIES == 3) begin : g_force_copy2
    always @(force_apply) begin
      if (force_copy == 2) begin
        `FDC_FORCE_COPY(u_new, 2)
        `FDC_FORCE_COPY(u_frozen, 2)
      end
    end

    always @(force_drop) begin
      if (force_copy == 2) begin
        `FDC_RELEASE_COPY(u_new, 2)
        `FDC_RELEASE_COPY(u_frozen, 2)
      end
    end
  end

  // --------------------------------------------------------- primitives
  task automatic drive_steady();
    logic [47:0] word;
    logic [63:0] noise;
    noise     = (64'(cycle) + 64'(seed)) * 64'h9e37_79b9_7f4a_7c15;
    rx_valid  = 1'b0;
    rx_data   = noise[63:40];
    bas_valid = basis_pipe[6];
    bas_data  = bas_valid ? {tx_last, noise[39:16] ^ {tx_last[11:0], tx_last[23:12]}, tx_last[15:0]} : noise;
    until_valid--;
    if (until_valid <= 0) begin
      word        = traffic_mem[ptr % 16384];
      ptr++;
      rx_valid    = 1'b1;
      rx_data     = word[23:0];
      tx_last     = word[47:24];
      until_valid = 4;
    end
    basis_pipe = {basis_pipe[5:0], rx_valid};
  endtask

  task automatic tick();
    @(negedge clk);
    compare_outputs();
    compare_registers();
    cycle++;
    cfg_req       = 1'b0;
    ctl_cmd_valid = 1'b0;
    drive_steady();
  endtask

  task automatic ticks(int count);
    repeat (count)
      tick();
  endtask

  task automatic give_up(string what);
    $display("COMPARE FAIL cycle %0d: directed run, %s", cycle, what);
    $fatal(1, "directed run stalled");
  endtask

  task automatic wait_ack();
    int waited;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (!u_frozen.cfg_ack && waited < 5000);
    if (waited >= 5000)
      give_up("register access not acknowledged");
  endtask

  task automatic register_write(logic [8:0] address, logic [31:0] data);
    issue_cfg(1'b1, address, data);
    wait_ack();
  endtask

  task automatic command(logic [1:0] code, logic [3:0] profile, logic [3:0] target);
    int waited;
    ctl_cmd_valid = 1'b1;
    ctl_cmd       = code;
    ctl_profile   = profile;
    ctl_target    = target;
    waited        = 0;
    do begin
      tick();
      waited++;
    end while (!u_frozen.ctl_done && waited < 20000);
    if (waited >= 20000)
      give_up("command not done");
  endtask

  // Returns in the cycle in which an adapting symbol is in cycle k.
  task automatic wait_flag(int k);
    int waited;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (!flag[k] && waited < 20000);
    if (waited >= 20000)
      give_up($sformatf("no adapting symbol in cycle %0d", k));
  endtask

  task automatic wait_flag_h(int k);
    int waited;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (!flag_h[k] && waited < 20000);
    if (waited >= 20000)
      give_up($sformatf("no symbol adapting h in cycle %0d", k));
  endtask

  task automatic wait_symbol_h(int k);
    int waited;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (!(stage_now[k] && !flag_h[k]) && waited < 20000);
    if (waited >= 20000)
      give_up($sformatf("no symbol without h update in cycle %0d", k));
  endtask

  task automatic wait_symbol(int k);
    int waited;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (!(stage_now[k] && !flag[k]) && waited < 20000);
    if (waited >= 20000)
      give_up($sformatf("no symbol without update in cycle %0d", k));
  endtask

  task automatic bring_up();
    ctl_adapt = 2'b11;
    command(CMD_LOAD, 4'd0, 4'd0);
    wait_flag(18);
  endtask

  // ---------------------------------------------------------------- script
  task automatic run_directed();
    int          slot;
    logic [31:0] data;
    logic [31:0] expected;
    int          waited;

    list_cases();
    rst_n = 1'b0;
    ticks(4);
    rst_n = 1'b1;

    for (int word = 0; word < 4 * 16; word++)
      register_write(9'(9'h100 + word), set_mem[16 * (SETS + 1 + word / 16) + word % 16]);
    bring_up();

    // -------------------------------- register write at each landing cycle
    for (int tap = 0; tap < NTAPS; tap++)
      for (int offset = 11; offset <= 15; offset++) begin
        wait_flag(offset + tap % 3 - 1);
        data = $urandom;
        register_write(9'(9'h10 + tap), {data[31:16] & 16'h9fff, data[15:0] & 16'h9fff});
        ticks(3);
      end

    // -------------------------------- equalizer taps, each landing cycle
    for (int tap = 0; tap < 4; tap++)
      for (int offset = h_write_cycle(tap) - 3; offset <= h_write_cycle(tap) + 1; offset++) begin
        wait_flag_h(offset - 1);
        data = $urandom;
        register_write(9'(9'h18 + tap), {data[31:16] & 16'h9fff, data[15:0] & 16'h9fff});
        ticks(3);
      end

    // -------------------------------- equalizer write in the read cycle, no update
    ctl_adapt = 2'b01;
    ticks(24);
    for (int tap = 0; tap < 4; tap++) begin
      wait_symbol_h(h_write_cycle(tap) - 2);
      register_write(9'(9'h18 + tap), $urandom);
    end
    ctl_adapt = 2'b11;
    ticks(24);

    // -------------------------------- write in the bypass cycle, no update
    ctl_adapt = 2'b10;
    ticks(24);
    for (int tap = 0; tap < NTAPS; tap++) begin
      wait_symbol(12 + tap % 3);
      register_write(9'(9'h10 + tap), $urandom);
    end
    ctl_adapt = 2'b11;

    // -------------------------------- ties and rails on both paths
    for (int tap = 0; tap < NTAPS; tap++)
      for (int path = 0; path < 2; path++)
        foreach (round_kind[kind]) begin
          slot = tap % 3;
          data = {16'(round_w_re[kind]), 16'(round_w_im[kind])};
          wait_flag(11 + path + slot);
          issue_cfg(1'b1, 9'(9'h10 + tap), data);
          tick();
          if (!path)
            tick();
          if (!flag[13 + slot])
            give_up("rounding case lost its symbol");
          force_high_re = 26'(round_p_re[kind] >>> 6);
          force_low_re  = 27'(round_p_re[kind] & 63);
          force_high_im = 26'(round_p_im[kind] >>> 6);
          force_low_im  = 27'(round_p_im[kind] & 63);
          force_copy    = tap / 3;
          -> force_apply;
          tick();
          -> force_drop;
          tick();
          expected = {expect_part(round_w_re[kind], round_p_re[kind]),
                      expect_part(round_w_im[kind], round_p_im[kind])};
          if (u_new.u_live.word[tap] !== expected) begin
            $display("COMPARE FAIL cycle %0d: round %s tap %0d path %0d w %h, new %h frozen %h expected %h",
                     cycle, round_kind[kind], tap, path, data, u_new.u_live.word[tap],
                     u_frozen.u_live.word[tap], expected);
            $fatal(1, "rounding case differs from sat16(w + rnd(P, 16))");
          end
          hit(round_case(kind, path));
          ticks(4);
        end

    // -------------------------------- swaps and saves with symbols running
    command(CMD_CHANGE, 4'd0, 4'd1);
    ticks(40);
    command(CMD_CHANGE, 4'd1, 4'd2);
    ticks(40);
    command(CMD_LOAD, 4'd2, 4'd0);
    ticks(40);

    // -------------------------------- carrier reset inside the window
    for (int offset = 12; offset <= 16; offset++) begin
      wait_flag(offset);
      classify_reset();
      rst_n = 1'b0;
      ticks(3);
      rst_n = 1'b1;
      issue_cfg(1'b1, 9'h10, $urandom);
      wait_ack();
      bring_up();
    end

    // -------------------------------- stop request inside the window
    for (int offset = 12; offset <= 16; offset++) begin
      wait_flag(offset - 1);
      ctl_freeze = 1'b1;
      waited     = 0;
      do begin
        tick();
        waited++;
      end while (!u_frozen.ctl_drained && waited < 1000);
      if (waited >= 1000)
        give_up("branch not drained");
      command(CMD_SAVE, 4'd0, 4'd0);
      ticks(2);
      clock_stopped = 1'b1;
      #(40 * 7.518);
      rst_n = 1'b0;
      #(10 * 7.518);
      clock_stopped = 1'b0;
      ticks(3);
      rst_n      = 1'b1;
      ctl_freeze = 1'b0;
      ticks(4);
      bring_up();
    end
    ticks(100);
  endtask

  task automatic report_cases();
    int missing;
    missing = 0;
    foreach (required[index]) begin
      $display("COMPARE case %-32s %0d", required[index],
               hits.exists(required[index]) ? hits[required[index]] : 0);
      if (!hits.exists(required[index]))
        missing++;
    end
    if (missing > 0) begin
      $display("COMPARE FAIL %0d of %0d listed cases never hit", missing, required.size());
      $fatal(1, "directed cases missing");
    end
    $display("COMPARE cases %0d of %0d hit", required.size(), required.size());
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
    directed = $test$plusargs("directed");

    if (directed) begin
      run_directed();
      report_cases();
    end
    else begin
      while (cycle < cycles) begin
        @(negedge clk);
        compare_outputs();
        compare_registers();
        drive_inputs();
        cycle++;
      end
    end

    $display("COMPARE cycles %0d ntaps %0d seed %0d", cycle, NTAPS, seed);
    $display("COMPARE events updates %0d bypass %0d lost %0d outputs %0d swaps %0d",
             update_cycles, bypass_hits, write_losses, valid_outputs, swaps);
    $display("COMPARE hevents updates %0d bypass %0d lost %0d swapread %0d",
             h_updates, h_bypass_hits, h_write_losses, h_swap_reads);
    $display("COMPARE PASS");
    $finish;
  end

endmodule
