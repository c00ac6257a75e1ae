// ----------------------------------------------------------------------------
// fdc_frozen_twin.sv: frozen partition beside each partition of the top bench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fdc_frozen_twin #(
  parameter int NTAPS = 6
) (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic [1:0]  scan_in,
  input logic [1:0]  scan_out,
  input logic [63:0] bas_data,
  input logic        bas_valid,
  input logic [23:0] rx_data,
  input logic        rx_valid,
  input logic [23:0] out_data,
  input logic        out_valid,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [8:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        cfg_ack,
  input logic        cfg_err,
  input logic [31:0] cfg_rdata,
  input logic [1:0]  ctl_adapt,
  input logic        ctl_freeze,
  input logic        ctl_cmd_valid,
  input logic [1:0]  ctl_cmd,
  input logic [3:0]  ctl_profile,
  input logic [3:0]  ctl_target,
  input logic        ctl_done,
  input logic        ctl_drained,
  input logic [15:0][31:0] live_word
);

  logic [1:0]  old_scan_out;
  logic [23:0] old_out_data;
  logic        old_out_valid;
  logic        old_cfg_ack;
  logic        old_cfg_err;
  logic [31:0] old_cfg_rdata;
  logic        old_ctl_done;
  logic        old_ctl_drained;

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

  // Compared at the falling edge of the partition clock, half a cycle after
  // the registers of both partitions have settled.
  longint cycles = 0;

  always @(negedge clk) begin
    if ({scan_out, out_data, out_valid, cfg_ack, cfg_err, cfg_rdata, ctl_done, ctl_drained}
        !== {old_scan_out, old_out_data, old_out_valid, old_cfg_ack, old_cfg_err, old_cfg_rdata,
             old_ctl_done, old_ctl_drained}) begin
      $display("COMPARE FAIL %m cycle %0d: out %h/%h valid %b/%b ack %b/%b err %b/%b rdata %h/%h done %b/%b drained %b/%b scan %b/%b (new/frozen)",
               cycles, out_data, old_out_data, out_valid, old_out_valid, cfg_ack, old_cfg_ack,
               cfg_err, old_cfg_err, cfg_rdata, old_cfg_rdata, ctl_done, old_ctl_done,
               ctl_drained, old_ctl_drained, scan_out, old_scan_out);
      $display("COMPARE %m cycles %0d", cycles);
      $fatal(1, "partition differs from the frozen RTL");
    end
    for (int index = 0; index < 16; index++) begin
      if (live_word[index] !== u_frozen.live_word[index]) begin
        $display("COMPARE FAIL %m cycle %0d: live word %0d %h/%h (new/frozen)",
                 cycles, index, live_word[index], u_frozen.live_word[index]);
        $display("COMPARE %m cycles %0d", cycles);
        $fatal(1, "partition differs from the frozen RTL");
      end
    end
    cycles++;
  end

  final
    $display("COMPARE %m cycles %0d", cycles);

endmodule

bind fdc_branch fdc_frozen_twin #(.NTAPS(NTAPS)) u_frozen_twin (.*);
