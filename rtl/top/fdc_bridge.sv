// ----------------------------------------------------------------------------
// fdc_bridge.sv: carrier half of the register bridge
// ----------------------------------------------------------------------------

module fdc_bridge (
  input  logic             clk,
  input  logic             rst_n,

  // Requesting half, clk_cfg
  input  logic             req,
  input  logic             we,
  input  logic [9:0]       addr,
  input  logic [31:0]      wdata,
  output logic             ack,
  output logic             err,
  output logic [31:0]      rdata,

  // Agent
  input  logic             halted,
  output logic             busy,
  output logic             agent_write,
  output logic             agent_branch,
  output logic             agent_adapt,
  output logic [3:0]       agent_wdata,
  input  logic             agent_refused,
  output logic [1:0]       live_written,
  input  logic [1:0][3:0]  live_profile,
  input  logic [1:0]       change_busy,
  input  logic [1:0]       live_valid,
  input  logic [1:0][1:0]  adapt,

  // Partitions
  output logic [1:0]       cfg_req,
  output logic             cfg_we,
  output logic [8:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [1:0]       cfg_ack,
  input  logic [1:0]       cfg_err,
  input  logic [1:0][31:0] cfg_rdata
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    CHECK,
    BRANCH,
    ACK
  } state_t;

  state_t           state;
  logic             req_sync;
  logic [1:0]       count;
  logic             commit;
  logic             branch;
  logic             agent_register;
  logic             live_offset;
  logic [31:0]      agent_rdata;
  logic [1:0]       response_ack;
  logic [1:0]       response_err;
  logic [1:0][31:0] response_rdata;
  logic             abandoned;

  // ==========================================================================
  // Request from clk_cfg
  // ==========================================================================

  fdc_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // ==========================================================================
  // Captured payload
  // ==========================================================================

  // Payload captured in the first cycle req is seen and held until the ack.
  // The address classes are decoded from the incoming payload, so that no
  // path runs from the cfg_addr flops, which drive the partition pins, to
  // the response logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_we         <= 1'b0;
      cfg_addr       <= '0;
      cfg_wdata      <= '0;
      branch         <= 1'b0;
      agent_register <= 1'b0;
      live_offset    <= 1'b0;
    end else if ((state == IDLE) && req_sync) begin
      cfg_we         <= we;
      cfg_addr       <= addr[8:0];
      cfg_wdata      <= wdata;
      branch         <= addr[9];
      agent_register <= !addr[8] && (addr[7:1] == 7'd0);
      live_offset    <= !addr[8] && (addr[7:4] == 4'h1);
    end
  end

  // ==========================================================================
  // Partition responses
  // ==========================================================================

  // Each partition's response is registered on its own before it is
  // selected, because the two partitions' pins are about 1 mm apart.
  for (genvar b = 0; b < 2; b++) begin : g_response
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        response_ack[b]   <= 1'b0;
        response_err[b]   <= 1'b0;
        response_rdata[b] <= '0;
      end else begin
        response_ack[b] <= cfg_ack[b];
        if (cfg_ack[b]) begin
          response_err[b]   <= cfg_err[b];
          response_rdata[b] <= (cfg_we || cfg_err[b]) ? 32'd0 : cfg_rdata[b];
        end
      end
    end
  end

  // ==========================================================================
  // Agent registers
  // ==========================================================================

  assign commit       = (state == CHECK) && req_sync && (count == 2'd3);
  assign agent_write  = commit && !halted && agent_register && cfg_we;
  assign agent_branch = branch;
  assign agent_adapt  = cfg_addr[0];
  assign agent_wdata  = cfg_wdata[3:0];

  always_comb begin
    agent_rdata = '0;
    if (cfg_addr[0]) begin
      agent_rdata[1:0] = adapt[branch];
    end else begin
      agent_rdata[3:0] = live_profile[branch];
      agent_rdata[8]   = change_busy[branch];
      agent_rdata[9]   = live_valid[branch];
    end
  end

  assign busy = (state == BRANCH);

  for (genvar b = 0; b < 2; b++) begin : g_live
    assign live_written[b] = busy && (branch == b) && response_ack[b] && !response_err[b]
                             && cfg_we && live_offset;
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  // The access is performed only after req has stayed high for four cycles
  // past the capture, so a payload cut short by a clk_cfg reset is dropped.
  // A request that falls while its partition access is in flight was cut by
  // a clk_cfg reset. Its response is discarded, so that it cannot answer the
  // next request. The carrier is halted (stopping, stopped or starting)
  // while the agent's stopping or stopped flag is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= WAIT_LOW;
      count     <= '0;
      cfg_req   <= '0;
      ack       <= 1'b0;
      abandoned <= 1'b0;
    end else begin
      cfg_req <= '0;

      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (req_sync) begin
            count <= '0;
            state <= CHECK;
          end
        end

        CHECK: begin
          if (!req_sync) begin
            state <= IDLE;
          end else if (!commit) begin
            count <= count + 2'd1;
          end else if (halted) begin
            ack   <= 1'b1;
            state <= ACK;
          end else if (agent_register) begin
            ack   <= 1'b1;
            state <= ACK;
          end else begin
            cfg_req[branch] <= 1'b1;
            abandoned       <= 1'b0;
            state           <= BRANCH;
          end
        end

        BRANCH: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (response_ack[branch]) begin
            if (abandoned || !req_sync) begin
              state <= IDLE;
            end else begin
              ack   <= 1'b1;
              state <= ACK;
            end
          end
        end

        ACK: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The answer that crosses to clk_cfg is set with ack and cleared as ack
  // falls. It has no reset: the requesting half takes it while its
  // synchronized ack is 1, which can be after a carrier reset has cleared
  // ack, and a cleared or partly cleared answer would then be read as good.
  always_ff @(posedge clk) begin
    case (state)
      CHECK: begin
        if (commit && halted) begin
          err   <= 1'b1;
          rdata <= '0;
        end else if (commit && agent_register) begin
          err   <= cfg_we && agent_refused;
          rdata <= cfg_we ? 32'd0 : agent_rdata;
        end
      end

      BRANCH: begin
        if (response_ack[branch] && !abandoned && req_sync) begin
          err   <= response_err[branch];
          rdata <= response_rdata[branch];
        end
      end

      ACK: begin
        if (!req_sync) begin
          err   <= 1'b0;
          rdata <= '0;
        end
      end

      default: begin
      end
    endcase
  end

endmodule
