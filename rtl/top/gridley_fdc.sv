// ----------------------------------------------------------------------------
// gridley_fdc.sv: full-duplex echo canceller, top level
// ----------------------------------------------------------------------------

module gridley_fdc (
  input  logic        clk_c0,
  input  logic        clk_c1,
  input  logic        clk_cfg,
  input  logic        scan_clk,
  input  logic        rst_c0_n,
  input  logic        rst_c1_n,
  input  logic        rst_cfg_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic [23:0] tx0_data,
  input  logic        tx0_valid,
  input  logic [23:0] rx0_data,
  input  logic        rx0_valid,
  output logic [23:0] out0_data,
  output logic        out0_valid,
  input  logic [23:0] tx1_data,
  input  logic        tx1_valid,
  input  logic [23:0] rx1_data,
  input  logic        rx1_valid,
  output logic [23:0] out1_data,
  output logic        out1_valid,
  input  logic [23:0] tx2_data,
  input  logic        tx2_valid,
  input  logic [23:0] rx2_data,
  input  logic        rx2_valid,
  output logic [23:0] out2_data,
  output logic        out2_valid,
  input  logic [23:0] tx3_data,
  input  logic        tx3_valid,
  input  logic [23:0] rx3_data,
  input  logic        rx3_valid,
  output logic [23:0] out3_data,
  output logic        out3_valid,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // ==========================================================================
  // clk_cfg domain
  // ==========================================================================

  logic             clk_cfg_root;
  logic             rst_cfg_sync_n;
  logic             rst_cfg_core_n;
  logic [1:0]       ctrl_write;
  logic             ctrl_stop;
  logic [1:0]       ctrl_refused;
  logic [1:0]       ctrl_value;
  logic [1:0][1:0]  carrier_state;
  logic [1:0]       carrier_in_reset;
  logic [1:0]       carrier_ready;
  logic [1:0]       carrier_accessible;
  logic [1:0]       carrier_access_abort;
  logic [1:0]       carrier_abort_event;
  logic [1:0]       bridge_req;
  logic [1:0]       bridge_we;
  logic [1:0][9:0]  bridge_addr;
  logic [1:0][31:0] bridge_wdata;
  logic [1:0]       bridge_ack;
  logic [1:0]       bridge_err;
  logic [1:0][31:0] bridge_rdata;
  logic [1:0]       cmd_req;
  logic [1:0]       cmd_stop;
  logic [1:0]       cmd_ack;
  logic [1:0]       agent_stopping;
  logic [1:0]       agent_stopped;

  fdc_clock_mux u_cfg_mux (
    .clk0    (clk_cfg),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_cfg_root)
  );

  fdc_reset_sync u_cfg_reset_sync (
    .clk       (clk_cfg_root),
    .rst_in_n  (rst_cfg_n),
    .rst_out_n (rst_cfg_sync_n)
  );

  fdc_reset_gate u_cfg_reset_gate (
    .rst_sync_n (rst_cfg_sync_n),
    .hold_n     (1'b1),
    .test_mode  (test_mode),
    .rst_n      (rst_cfg_core_n)
  );

  fdc_regport u_regport (
    .clk                  (clk_cfg_root),
    .rst_n                (rst_cfg_core_n),
    .reg_req              (reg_req),
    .reg_we               (reg_we),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .ctrl_write           (ctrl_write),
    .ctrl_stop            (ctrl_stop),
    .ctrl_refused         (ctrl_refused),
    .ctrl_value           (ctrl_value),
    .carrier_state        (carrier_state),
    .carrier_in_reset     (carrier_in_reset),
    .carrier_ready        (carrier_ready),
    .carrier_accessible   (carrier_accessible),
    .carrier_access_abort (carrier_access_abort),
    .carrier_abort_event  (carrier_abort_event),
    .bridge_req           (bridge_req),
    .bridge_we            (bridge_we),
    .bridge_addr          (bridge_addr),
    .bridge_wdata         (bridge_wdata),
    .bridge_ack           (bridge_ack),
    .bridge_err           (bridge_err),
    .bridge_rdata         (bridge_rdata)
  );

  // ==========================================================================
  // Carrier 0: clock root and resets
  // ==========================================================================

  logic             clk_c0_root;
  logic             clk_c0_gated;
  logic             rst_c0_sync_n;
  logic             rst_c0_agent_n;
  logic             rst_c0_core_n;
  logic             gate_open_c0;
  logic             hold_c0_n;

  fdc_clock_root u_clock_root_c0 (
    .clk_pin   (clk_c0),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_n     (rst_c0_agent_n),
    .gate_open (gate_open_c0),
    .clk_root  (clk_c0_root),
    .clk_gated (clk_c0_gated)
  );

  fdc_reset_sync u_reset_sync_c0 (
    .clk       (clk_c0_root),
    .rst_in_n  (rst_c0_n),
    .rst_out_n (rst_c0_sync_n)
  );

  fdc_reset_gate u_agent_reset_gate_c0 (
    .rst_sync_n (rst_c0_sync_n),
    .hold_n     (1'b1),
    .test_mode  (test_mode),
    .rst_n      (rst_c0_agent_n)
  );

  fdc_reset_gate u_core_reset_gate_c0 (
    .rst_sync_n (rst_c0_sync_n),
    .hold_n     (hold_c0_n),
    .test_mode  (test_mode),
    .rst_n      (rst_c0_core_n)
  );

  // ==========================================================================
  // Carrier 0: agent and bridge
  // ==========================================================================

  logic             bridge_busy_c0;
  logic             agent_write_c0;
  logic             agent_branch_c0;
  logic             agent_adapt_c0;
  logic [3:0]       agent_wdata_c0;
  logic             agent_refused_c0;
  logic [1:0]       live_written_c0;
  logic [1:0][3:0]  live_profile_c0;
  logic [1:0]       change_busy_c0;
  logic [1:0]       live_valid_c0;
  logic [1:0][1:0]  ctl_adapt_c0;
  logic             ctl_freeze_c0;
  logic [1:0]       ctl_cmd_valid_c0;
  logic [1:0][1:0]  ctl_cmd_c0;
  logic [1:0][3:0]  ctl_profile_c0;
  logic [1:0][3:0]  ctl_target_c0;
  logic [1:0]       ctl_done_c0;
  logic [1:0]       ctl_drained_c0;
  logic [1:0]       cfg_req_c0;
  logic             cfg_we_c0;
  logic [8:0]       cfg_addr_c0;
  logic [31:0]      cfg_wdata_c0;
  logic [1:0]       cfg_ack_c0;
  logic [1:0]       cfg_err_c0;
  logic [1:0][31:0] cfg_rdata_c0;

  fdc_agent u_agent_c0 (
    .clk           (clk_c0_root),
    .rst_n         (rst_c0_agent_n),
    .cmd_req       (cmd_req[0]),
    .cmd_stop      (cmd_stop[0]),
    .cmd_ack       (cmd_ack[0]),
    .stopping      (agent_stopping[0]),
    .stopped       (agent_stopped[0]),
    .gate_open     (gate_open_c0),
    .hold_n        (hold_c0_n),
    .bridge_busy   (bridge_busy_c0),
    .reg_write     (agent_write_c0),
    .reg_branch    (agent_branch_c0),
    .reg_adapt     (agent_adapt_c0),
    .reg_wdata     (agent_wdata_c0),
    .reg_refused   (agent_refused_c0),
    .live_written  (live_written_c0),
    .live_profile  (live_profile_c0),
    .change_busy   (change_busy_c0),
    .live_valid    (live_valid_c0),
    .ctl_adapt     (ctl_adapt_c0),
    .ctl_freeze    (ctl_freeze_c0),
    .ctl_cmd_valid (ctl_cmd_valid_c0),
    .ctl_cmd       (ctl_cmd_c0),
    .ctl_profile   (ctl_profile_c0),
    .ctl_target    (ctl_target_c0),
    .ctl_done      (ctl_done_c0),
    .ctl_drained   (ctl_drained_c0)
  );

  fdc_bridge u_bridge_c0 (
    .clk           (clk_c0_root),
    .rst_n         (rst_c0_agent_n),
    .req           (bridge_req[0]),
    .we            (bridge_we[0]),
    .addr          (bridge_addr[0]),
    .wdata         (bridge_wdata[0]),
    .ack           (bridge_ack[0]),
    .err           (bridge_err[0]),
    .rdata         (bridge_rdata[0]),
    .halted        (agent_stopping[0] | agent_stopped[0]),
    .busy          (bridge_busy_c0),
    .agent_write   (agent_write_c0),
    .agent_branch  (agent_branch_c0),
    .agent_adapt   (agent_adapt_c0),
    .agent_wdata   (agent_wdata_c0),
    .agent_refused (agent_refused_c0),
    .live_written  (live_written_c0),
    .live_profile  (live_profile_c0),
    .change_busy   (change_busy_c0),
    .live_valid    (live_valid_c0),
    .adapt         (ctl_adapt_c0),
    .cfg_req       (cfg_req_c0),
    .cfg_we        (cfg_we_c0),
    .cfg_addr      (cfg_addr_c0),
    .cfg_wdata     (cfg_wdata_c0),
    .cfg_ack       (cfg_ack_c0),
    .cfg_err       (cfg_err_c0),
    .cfg_rdata     (cfg_rdata_c0)
  );

  // ==========================================================================
  // Carrier 0: boundary registers and basis generator
  // ==========================================================================

  logic [1:0][23:0] tx_reg_data_c0;
  logic [1:0]       tx_reg_valid_c0;
  logic [1:0][23:0] rx_reg_data_c0;
  logic [1:0]       rx_reg_valid_c0;
  logic [1:0][23:0] branch_out_data_c0;
  logic [1:0]       branch_out_valid_c0;
  logic [63:0]      bas_data_c0;
  logic [1:0]       bas_valid_c0;

  fdc_io u_io_c0 (
    .clk              (clk_c0_gated),
    .rst_n            (rst_c0_core_n),
    .tx_data          ({tx1_data, tx0_data}),
    .tx_valid         ({tx1_valid, tx0_valid}),
    .rx_data          ({rx1_data, rx0_data}),
    .rx_valid         ({rx1_valid, rx0_valid}),
    .tx_reg_data      (tx_reg_data_c0),
    .tx_reg_valid     (tx_reg_valid_c0),
    .rx_reg_data      (rx_reg_data_c0),
    .rx_reg_valid     (rx_reg_valid_c0),
    .branch_out_data  (branch_out_data_c0),
    .branch_out_valid (branch_out_valid_c0),
    .out_data         ({out1_data, out0_data}),
    .out_valid        ({out1_valid, out0_valid})
  );

  fdc_basis u_basis_c0 (
    .clk       (clk_c0_gated),
    .rst_n     (rst_c0_core_n),
    .tx_data   (tx_reg_data_c0),
    .tx_valid  (tx_reg_valid_c0),
    .bas_data  (bas_data_c0),
    .bas_valid (bas_valid_c0)
  );

  // ==========================================================================
  // Partition 0
  // ==========================================================================

  fdc_branch u_branch0 (
    .clk           (clk_c0_gated),
    .rst_n         (rst_c0_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1:0]),
    .scan_out      (),
    .bas_data      (bas_data_c0),
    .bas_valid     (bas_valid_c0[0]),
    .rx_data       (rx_reg_data_c0[0]),
    .rx_valid      (rx_reg_valid_c0[0]),
    .out_data      (branch_out_data_c0[0]),
    .out_valid     (branch_out_valid_c0[0]),
    .cfg_req       (cfg_req_c0[0]),
    .cfg_we        (cfg_we_c0),
    .cfg_addr      (cfg_addr_c0),
    .cfg_wdata     (cfg_wdata_c0),
    .cfg_ack       (cfg_ack_c0[0]),
    .cfg_err       (cfg_err_c0[0]),
    .cfg_rdata     (cfg_rdata_c0[0]),
    .ctl_adapt     (ctl_adapt_c0[0]),
    .ctl_freeze    (ctl_freeze_c0),
    .ctl_cmd_valid (ctl_cmd_valid_c0[0]),
    .ctl_cmd       (ctl_cmd_c0[0]),
    .ctl_profile   (ctl_profile_c0[0]),
    .ctl_target    (ctl_target_c0[0]),
    .ctl_done      (ctl_done_c0[0]),
    .ctl_drained   (ctl_drained_c0[0])
  );

  // ==========================================================================
  // Partition 1
  // ==========================================================================

  fdc_branch u_branch1 (
    .clk           (clk_c0_gated),
    .rst_n         (rst_c0_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:2]),
    .scan_out      (),
    .bas_data      (bas_data_c0),
    .bas_valid     (bas_valid_c0[1]),
    .rx_data       (rx_reg_data_c0[1]),
    .rx_valid      (rx_reg_valid_c0[1]),
    .out_data      (branch_out_data_c0[1]),
    .out_valid     (branch_out_valid_c0[1]),
    .cfg_req       (cfg_req_c0[1]),
    .cfg_we        (cfg_we_c0),
    .cfg_addr      (cfg_addr_c0),
    .cfg_wdata     (cfg_wdata_c0),
    .cfg_ack       (cfg_ack_c0[1]),
    .cfg_err       (cfg_err_c0[1]),
    .cfg_rdata     (cfg_rdata_c0[1]),
    .ctl_adapt     (ctl_adapt_c0[1]),
    .ctl_freeze    (ctl_freeze_c0),
    .ctl_cmd_valid (ctl_cmd_valid_c0[1]),
    .ctl_cmd       (ctl_cmd_c0[1]),
    .ctl_profile   (ctl_profile_c0[1]),
    .ctl_target    (ctl_target_c0[1]),
    .ctl_done      (ctl_done_c0[1]),
    .ctl_drained   (ctl_drained_c0[1])
  );

  // ==========================================================================
  // Carrier 1: clock root and resets
  // ==========================================================================

  logic             clk_c1_root;
  logic             clk_c1_gated;
  logic             rst_c1_sync_n;
  logic             rst_c1_agent_n;
  logic             rst_c1_core_n;
  logic             gate_open_c1;
  logic             hold_c1_n;

  fdc_clock_root u_clock_root_c1 (
    .clk_pin   (clk_c1),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .rst_n     (rst_c1_agent_n),
    .gate_open (gate_open_c1),
    .clk_root  (clk_c1_root),
    .clk_gated (clk_c1_gated)
  );

  fdc_reset_sync u_reset_sync_c1 (
    .clk       (clk_c1_root),
    .rst_in_n  (rst_c1_n),
    .rst_out_n (rst_c1_sync_n)
  );

  fdc_reset_gate u_agent_reset_gate_c1 (
    .rst_sync_n (rst_c1_sync_n),
    .hold_n     (1'b1),
    .test_mode  (test_mode),
    .rst_n      (rst_c1_agent_n)
  );

  fdc_reset_gate u_core_reset_gate_c1 (
    .rst_sync_n (rst_c1_sync_n),
    .hold_n     (hold_c1_n),
    .test_mode  (test_mode),
    .rst_n      (rst_c1_core_n)
  );

  // ==========================================================================
  // Carrier 1: agent and bridge
  // ==========================================================================

  logic             bridge_busy_c1;
  logic             agent_write_c1;
  logic             agent_branch_c1;
  logic             agent_adapt_c1;
  logic [3:0]       agent_wdata_c1;
  logic             agent_refused_c1;
  logic [1:0]       live_written_c1;
  logic [1:0][3:0]  live_profile_c1;
  logic [1:0]       change_busy_c1;
  logic [1:0]       live_valid_c1;
  logic [1:0][1:0]  ctl_adapt_c1;
  logic             ctl_freeze_c1;
  logic [1:0]       ctl_cmd_valid_c1;
  logic [1:0][1:0]  ctl_cmd_c1;
  logic [1:0][3:0]  ctl_profile_c1;
  logic [1:0][3:0]  ctl_target_c1;
  logic [1:0]       ctl_done_c1;
  logic [1:0]       ctl_drained_c1;
  logic [1:0]       cfg_req_c1;
  logic             cfg_we_c1;
  logic [8:0]       cfg_addr_c1;
  logic [31:0]      cfg_wdata_c1;
  logic [1:0]       cfg_ack_c1;
  logic [1:0]       cfg_err_c1;
  logic [1:0][31:0] cfg_rdata_c1;

  fdc_agent u_agent_c1 (
    .clk           (clk_c1_root),
    .rst_n         (rst_c1_agent_n),
    .cmd_req       (cmd_req[1]),
    .cmd_stop      (cmd_stop[1]),
    .cmd_ack       (cmd_ack[1]),
    .stopping      (agent_stopping[1]),
    .stopped       (agent_stopped[1]),
    .gate_open     (gate_open_c1),
    .hold_n        (hold_c1_n),
    .bridge_busy   (bridge_busy_c1),
    .reg_write     (agent_write_c1),
    .reg_branch    (agent_branch_c1),
    .reg_adapt     (agent_adapt_c1),
    .reg_wdata     (agent_wdata_c1),
    .reg_refused   (agent_refused_c1),
    .live_written  (live_written_c1),
    .live_profile  (live_profile_c1),
    .change_busy   (change_busy_c1),
    .live_valid    (live_valid_c1),
    .ctl_adapt     (ctl_adapt_c1),
    .ctl_freeze    (ctl_freeze_c1),
    .ctl_cmd_valid (ctl_cmd_valid_c1),
    .ctl_cmd       (ctl_cmd_c1),
    .ctl_profile   (ctl_profile_c1),
    .ctl_target    (ctl_target_c1),
    .ctl_done      (ctl_done_c1),
    .ctl_drained   (ctl_drained_c1)
  );

  fdc_bridge u_bridge_c1 (
    .clk           (clk_c1_root),
    .rst_n         (rst_c1_agent_n),
    .req           (bridge_req[1]),
    .we            (bridge_we[1]),
    .addr          (bridge_addr[1]),
    .wdata         (bridge_wdata[1]),
    .ack           (bridge_ack[1]),
    .err           (bridge_err[1]),
    .rdata         (bridge_rdata[1]),
    .halted        (agent_stopping[1] | agent_stopped[1]),
    .busy          (bridge_busy_c1),
    .agent_write   (agent_write_c1),
    .agent_branch  (agent_branch_c1),
    .agent_adapt   (agent_adapt_c1),
    .agent_wdata   (agent_wdata_c1),
    .agent_refused (agent_refused_c1),
    .live_written  (live_written_c1),
    .live_profile  (live_profile_c1),
    .change_busy   (change_busy_c1),
    .live_valid    (live_valid_c1),
    .adapt         (ctl_adapt_c1),
    .cfg_req       (cfg_req_c1),
    .cfg_we        (cfg_we_c1),
    .cfg_addr      (cfg_addr_c1),
    .cfg_wdata     (cfg_wdata_c1),
    .cfg_ack       (cfg_ack_c1),
    .cfg_err       (cfg_err_c1),
    .cfg_rdata     (cfg_rdata_c1)
  );

  // ==========================================================================
  // Carrier 1: boundary registers and basis generator
  // ==========================================================================

  logic [1:0][23:0] tx_reg_data_c1;
  logic [1:0]       tx_reg_valid_c1;
  logic [1:0][23:0] rx_reg_data_c1;
  logic [1:0]       rx_reg_valid_c1;
  logic [1:0][23:0] branch_out_data_c1;
  logic [1:0]       branch_out_valid_c1;
  logic [63:0]      bas_data_c1;
  logic [1:0]       bas_valid_c1;

  fdc_io u_io_c1 (
    .clk              (clk_c1_gated),
    .rst_n            (rst_c1_core_n),
    .tx_data          ({tx3_data, tx2_data}),
    .tx_valid         ({tx3_valid, tx2_valid}),
    .rx_data          ({rx3_data, rx2_data}),
    .rx_valid         ({rx3_valid, rx2_valid}),
    .tx_reg_data      (tx_reg_data_c1),
    .tx_reg_valid     (tx_reg_valid_c1),
    .rx_reg_data      (rx_reg_data_c1),
    .rx_reg_valid     (rx_reg_valid_c1),
    .branch_out_data  (branch_out_data_c1),
    .branch_out_valid (branch_out_valid_c1),
    .out_data         ({out3_data, out2_data}),
    .out_valid        ({out3_valid, out2_valid})
  );

  fdc_basis u_basis_c1 (
    .clk       (clk_c1_gated),
    .rst_n     (rst_c1_core_n),
    .tx_data   (tx_reg_data_c1),
    .tx_valid  (tx_reg_valid_c1),
    .bas_data  (bas_data_c1),
    .bas_valid (bas_valid_c1)
  );

  // ==========================================================================
  // Partition 2
  // ==========================================================================

  fdc_branch u_branch2 (
    .clk           (clk_c1_gated),
    .rst_n         (rst_c1_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (),
    .bas_data      (bas_data_c1),
    .bas_valid     (bas_valid_c1[0]),
    .rx_data       (rx_reg_data_c1[0]),
    .rx_valid      (rx_reg_valid_c1[0]),
    .out_data      (branch_out_data_c1[0]),
    .out_valid     (branch_out_valid_c1[0]),
    .cfg_req       (cfg_req_c1[0]),
    .cfg_we        (cfg_we_c1),
    .cfg_addr      (cfg_addr_c1),
    .cfg_wdata     (cfg_wdata_c1),
    .cfg_ack       (cfg_ack_c1[0]),
    .cfg_err       (cfg_err_c1[0]),
    .cfg_rdata     (cfg_rdata_c1[0]),
    .ctl_adapt     (ctl_adapt_c1[0]),
    .ctl_freeze    (ctl_freeze_c1),
    .ctl_cmd_valid (ctl_cmd_valid_c1[0]),
    .ctl_cmd       (ctl_cmd_c1[0]),
    .ctl_profile   (ctl_profile_c1[0]),
    .ctl_target    (ctl_target_c1[0]),
    .ctl_done      (ctl_done_c1[0]),
    .ctl_drained   (ctl_drained_c1[0])
  );

  // ==========================================================================
  // Partition 3
  // ==========================================================================

  fdc_branch u_branch3 (
    .clk           (clk_c1_gated),
    .rst_n         (rst_c1_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:6]),
    .scan_out      (),
    .bas_data      (bas_data_c1),
    .bas_valid     (bas_valid_c1[1]),
    .rx_data       (rx_reg_data_c1[1]),
    .rx_valid      (rx_reg_valid_c1[1]),
    .out_data      (branch_out_data_c1[1]),
    .out_valid     (branch_out_valid_c1[1]),
    .cfg_req       (cfg_req_c1[1]),
    .cfg_we        (cfg_we_c1),
    .cfg_addr      (cfg_addr_c1),
    .cfg_wdata     (cfg_wdata_c1),
    .cfg_ack       (cfg_ack_c1[1]),
    .cfg_err       (cfg_err_c1[1]),
    .cfg_rdata     (cfg_rdata_c1[1]),
    .ctl_adapt     (ctl_adapt_c1[1]),
    .ctl_freeze    (ctl_freeze_c1),
    .ctl_cmd_valid (ctl_cmd_valid_c1[1]),
    .ctl_cmd       (ctl_cmd_c1[1]),
    .ctl_profile   (ctl_profile_c1[1]),
    .ctl_target    (ctl_target_c1[1]),
    .ctl_done      (ctl_done_c1[1]),
    .ctl_drained   (ctl_drained_c1[1])
  );

  // ==========================================================================
  // Domain controllers
  // ==========================================================================

  fdc_domain_ctrl u_domain_ctrl_c0 (
    .clk            (clk_cfg_root),
    .rst_n          (rst_cfg_core_n),
    .ctrl_write     (ctrl_write[0]),
    .ctrl_stop      (ctrl_stop),
    .ctrl_refused   (ctrl_refused[0]),
    .ctrl_value     (ctrl_value[0]),
    .carrier_state  (carrier_state[0]),
    .in_reset       (carrier_in_reset[0]),
    .ready          (carrier_ready[0]),
    .accessible     (carrier_accessible[0]),
    .access_abort   (carrier_access_abort[0]),
    .abort_event    (carrier_abort_event[0]),
    .cmd_req        (cmd_req[0]),
    .cmd_stop       (cmd_stop[0]),
    .cmd_ack        (cmd_ack[0]),
    .agent_stopping (agent_stopping[0]),
    .agent_stopped  (agent_stopped[0]),
    .carrier_rst_n  (rst_c0_sync_n)
  );

  fdc_domain_ctrl u_domain_ctrl_c1 (
    .clk            (clk_cfg_root),
    .rst_n          (rst_cfg_core_n),
    .ctrl_write     (ctrl_write[1]),
    .ctrl_stop      (ctrl_stop),
    .ctrl_refused   (ctrl_refused[1]),
    .ctrl_value     (ctrl_value[1]),
    .carrier_state  (carrier_state[1]),
    .in_reset       (carrier_in_reset[1]),
    .ready          (carrier_ready[1]),
    .accessible     (carrier_accessible[1]),
    .access_abort   (carrier_access_abort[1]),
    .abort_event    (carrier_abort_event[1]),
    .cmd_req        (cmd_req[1]),
    .cmd_stop       (cmd_stop[1]),
    .cmd_ack        (cmd_ack[1]),
    .agent_stopping (agent_stopping[1]),
    .agent_stopped  (agent_stopped[1]),
    .carrier_rst_n  (rst_c1_sync_n)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
