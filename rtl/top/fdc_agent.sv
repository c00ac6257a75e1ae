// ----------------------------------------------------------------------------
// fdc_agent.sv: carrier agent for stop, restart and profiles
// ----------------------------------------------------------------------------

module fdc_agent (
  input  logic            clk,
  input  logic            rst_n,

  // Controller handshake, request side in clk_cfg
  input  logic            cmd_req,
  input  logic            cmd_stop,
  output logic            cmd_ack,
  output logic            stopping,
  output logic            stopped,

  // Clock root and reset hold
  output logic            gate_open,
  output logic            hold_n,

  // Bridge
  input  logic            bridge_busy,
  input  logic            reg_write,
  input  logic            reg_branch,
  input  logic            reg_adapt,
  input  logic [3:0]      reg_wdata,
  output logic            reg_refused,
  input  logic [1:0]      live_written,
  output logic [1:0][3:0] live_profile,
  output logic [1:0]      change_busy,
  output logic [1:0]      live_valid,

  // Partitions
  output logic [1:0][1:0] ctl_adapt,
  output logic            ctl_freeze,
  output logic [1:0]      ctl_cmd_valid,
  output logic [1:0][1:0] ctl_cmd,
  output logic [1:0][3:0] ctl_profile,
  output logic [1:0][3:0] ctl_target,
  input  logic [1:0]      ctl_done,
  input  logic [1:0]      ctl_drained
);

  localparam logic [1:0] CMD_SAVE   = 2'd1;
  localparam logic [1:0] CMD_LOAD   = 2'd2;
  localparam logic [1:0] CMD_CHANGE = 2'd3;

  typedef enum logic [3:0] {
    WAIT_LOW,
    IDLE,
    CHECK,
    STOP_ACCESS,
    STOP_CHANGE,
    STOP_FREEZE,
    STOP_DRAIN,
    STOP_SAVE,
    STOP_GATE,
    RUN_RELEASE,
    RUN_GATE,
    RUN_LOAD,
    ACK_RAISE,
    ACK
  } state_t;

  state_t     state;
  logic       req_sync;
  logic       stop_held;
  logic [1:0] count;
  logic       issue_save;
  logic       issue_load;
  logic [1:0] pending;

  // ==========================================================================
  // Command request from clk_cfg
  // ==========================================================================

  fdc_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_req),
    .q     (req_sync)
  );

  // ==========================================================================
  // Stop and restart sequences
  // ==========================================================================

  // The flags stopping and stopped give the carrier's condition to the
  // controller, one flag changing at each step, so that their two
  // synchronizers never show a condition the carrier did not have: running
  // 0 0, stopping 1 0, stopped 1 1, starting 0 1. A stop sets stopping and
  // then stopped, a restart clears stopping when it is taken and stopped
  // when it ends.

  // A command is performed only after req has stayed high for four cycles
  // past its capture, so a request cut short by a clk_cfg reset is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= WAIT_LOW;
      stop_held  <= 1'b0;
      count      <= '0;
      cmd_ack    <= 1'b0;
      stopping   <= 1'b0;
      stopped    <= 1'b0;
      gate_open  <= 1'b1;
      hold_n     <= 1'b1;
      ctl_freeze <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (req_sync) begin
            stop_held <= cmd_stop;
            count     <= '0;
            state     <= CHECK;
          end
        end

        CHECK: begin
          if (!req_sync) begin
            state <= IDLE;
          end else if (count != 2'd3) begin
            count <= count + 2'd1;
          end else if (stop_held && !stopped) begin
            stopping <= 1'b1;
            state    <= STOP_ACCESS;
          end else if (!stop_held && stopped) begin
            stopping   <= 1'b0;
            hold_n     <= 1'b1;
            ctl_freeze <= 1'b0;
            count      <= '0;
            state      <= RUN_RELEASE;
          end else begin
            state <= ACK_RAISE;
          end
        end

        STOP_ACCESS: begin
          if (!bridge_busy) begin
            state <= STOP_CHANGE;
          end
        end

        STOP_CHANGE: begin
          if (change_busy == 2'b00) begin
            ctl_freeze <= 1'b1;
            state      <= STOP_FREEZE;
          end
        end

        STOP_FREEZE: begin
          state <= STOP_DRAIN;
        end

        STOP_DRAIN: begin
          if (ctl_drained == 2'b11) begin
            state <= STOP_SAVE;
          end
        end

        STOP_SAVE: begin
          if (pending == 2'b00) begin
            gate_open <= 1'b0;
            count     <= '0;
            state     <= STOP_GATE;
          end
        end

        // The gate-enable flop adds one cycle, so the last gated edge is the
        // one after gate_open falls and the hold is set one edge later.
        STOP_GATE: begin
          if (count != 2'd1) begin
            count <= count + 2'd1;
          end else begin
            hold_n  <= 1'b0;
            stopped <= 1'b1;
            state   <= ACK_RAISE;
          end
        end

        RUN_RELEASE: begin
          if (count != 2'd1) begin
            count <= count + 2'd1;
          end else begin
            gate_open <= 1'b1;
            count     <= '0;
            state     <= RUN_GATE;
          end
        end

        RUN_GATE: begin
          if (count != 2'd1) begin
            count <= count + 2'd1;
          end else begin
            state <= RUN_LOAD;
          end
        end

        RUN_LOAD: begin
          if (pending == 2'b00) begin
            stopped <= 1'b0;
            state   <= ACK_RAISE;
          end
        end

        ACK_RAISE: begin
          cmd_ack <= 1'b1;
          state   <= ACK;
        end

        ACK: begin
          if (!req_sync) begin
            cmd_ack <= 1'b0;
            state   <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign issue_save = (state == STOP_DRAIN) && (ctl_drained == 2'b11);
  assign issue_load = (state == RUN_GATE) && (count == 2'd1);

  // ==========================================================================
  // Branch registers and commands
  // ==========================================================================

  assign reg_refused = reg_write && !reg_adapt && pending[reg_branch];
  assign change_busy = pending;
  assign ctl_profile = live_profile;

  for (genvar b = 0; b < 2; b++) begin : g_branch
    logic selected;
    logic profile_write;
    logic change_start;

    assign selected      = reg_write && (reg_branch == b) && !reg_refused;
    assign profile_write = selected && !reg_adapt;
    assign change_start  = profile_write && !(live_valid[b] && (reg_wdata == live_profile[b]));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctl_cmd_valid[b] <= 1'b0;
        ctl_cmd[b]       <= '0;
        ctl_target[b]    <= '0;
        pending[b]       <= 1'b0;
        live_profile[b]  <= '0;
        live_valid[b]    <= 1'b0;
        ctl_adapt[b]     <= '0;
      end else begin
        ctl_cmd_valid[b] <= 1'b0;

        if ((issue_save || issue_load) && live_valid[b]) begin
          ctl_cmd_valid[b] <= 1'b1;
          ctl_cmd[b]       <= issue_save ? CMD_SAVE : CMD_LOAD;
          ctl_target[b]    <= live_profile[b];
          pending[b]       <= 1'b1;
        end else if (change_start) begin
          ctl_cmd_valid[b] <= 1'b1;
          ctl_cmd[b]       <= live_valid[b] ? CMD_CHANGE : CMD_LOAD;
          ctl_target[b]    <= reg_wdata;
          pending[b]       <= 1'b1;
        end else if (ctl_done[b] && pending[b]) begin
          pending[b] <= 1'b0;
          if (ctl_cmd[b] != CMD_SAVE) begin
            live_profile[b] <= ctl_target[b];
            live_valid[b]   <= 1'b1;
          end
        end

        if (live_written[b]) begin
          live_valid[b] <= 1'b1;
        end

        if (selected && reg_adapt) begin
          ctl_adapt[b] <= reg_wdata[1:0];
        end
      end
    end
  end

endmodule
