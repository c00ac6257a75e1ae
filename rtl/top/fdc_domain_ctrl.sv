// ----------------------------------------------------------------------------
// fdc_domain_ctrl.sv: clk_cfg stop and restart controller
// ----------------------------------------------------------------------------

module fdc_domain_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // Register port
  input  logic       ctrl_write,
  input  logic       ctrl_stop,
  output logic       ctrl_refused,
  output logic       ctrl_value,
  output logic [1:0] carrier_state,
  output logic       in_reset,
  output logic       ready,
  output logic       accessible,
  output logic       access_abort,
  output logic       abort_event,

  // Agent, request side
  output logic       cmd_req,
  output logic       cmd_stop,

  // Agent, carrier side
  input  logic       cmd_ack,
  input  logic       agent_stopping,
  input  logic       agent_stopped,
  input  logic       carrier_rst_n
);

  localparam logic [1:0] RUNNING  = 2'd0;
  localparam logic [1:0] STOPPING = 2'd1;
  localparam logic [1:0] STOPPED  = 2'd2;
  localparam logic [1:0] STARTING = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    WAIT_ACK
  } phase_t;

  phase_t     phase;
  logic [1:0] init_count;
  logic       ack_sync;
  logic       ack_held;
  logic       stopping_sync;
  logic       stopped_sync;
  logic       rst_sync_n;
  logic       command_start;

  // ==========================================================================
  // Flags from the carrier
  // ==========================================================================

  fdc_sync u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cmd_ack),
    .q     (ack_sync)
  );

  fdc_sync u_sync_stopping (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (agent_stopping),
    .q     (stopping_sync)
  );

  fdc_sync u_sync_stopped (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (agent_stopped),
    .q     (stopped_sync)
  );

  fdc_sync u_sync_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (carrier_rst_n),
    .q     (rst_sync_n)
  );

  assign in_reset = !rst_sync_n;

  // ==========================================================================
  // Write decision
  // ==========================================================================

  assign ctrl_refused  = ctrl_write && (ctrl_stop ? (carrier_state == STARTING) : (carrier_state == STOPPING));
  assign command_start = ctrl_write && (ctrl_stop ? (carrier_state == RUNNING) : (carrier_state == STOPPED));
  assign accessible    = ready && (carrier_state == RUNNING) && !in_reset;
  assign access_abort  = in_reset || stopped_sync;

  // ==========================================================================
  // Carrier state and command handshake
  // ==========================================================================

  // After a clk_cfg reset the state is taken from the agent's flags once the
  // synchronizers have filled, and CTRL_CN from the state: 1 for stopping
  // and stopped, 0 for starting and running. A sequence that the agent
  // accepted before the reset is then followed through its flags to the
  // end.
  //
  // An acknowledge counts only once it has been seen in two cycles. A
  // carrier reset that clears it just after it rose leaves a pulse that the
  // synchronizer can take at one edge at most, and the command is then
  // withdrawn when the reset is seen, not taken as done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_held <= 1'b0;
    end else begin
      ack_held <= ack_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count    <= '0;
      ready         <= 1'b0;
      carrier_state <= RUNNING;
      ctrl_value    <= 1'b0;
      phase         <= IDLE;
      cmd_req       <= 1'b0;
      cmd_stop      <= 1'b0;
      abort_event   <= 1'b0;
    end else begin
      abort_event <= 1'b0;

      if (!ready) begin
        init_count <= init_count + 2'd1;
        if (init_count == 2'd3) begin
          ready      <= 1'b1;
          ctrl_value <= stopping_sync && !in_reset;
          if (in_reset) begin
            carrier_state <= RUNNING;
          end else if (stopping_sync && stopped_sync) begin
            carrier_state <= STOPPED;
          end else if (stopping_sync) begin
            carrier_state <= STOPPING;
          end else if (stopped_sync) begin
            carrier_state <= STARTING;
          end else begin
            carrier_state <= RUNNING;
          end
        end
      end else if ((phase != IDLE) && in_reset) begin
        cmd_req       <= 1'b0;
        phase         <= IDLE;
        carrier_state <= RUNNING;
        abort_event   <= 1'b1;
      end else if (command_start) begin
        ctrl_value    <= ctrl_stop;
        cmd_stop      <= ctrl_stop;
        carrier_state <= ctrl_stop ? STOPPING : STARTING;
        phase         <= WAIT_LOW;
      end else begin
        if (ctrl_write && !ctrl_refused) begin
          ctrl_value <= ctrl_stop;
        end

        case (phase)
          WAIT_LOW: begin
            if (!ack_sync) begin
              cmd_req <= 1'b1;
              phase   <= WAIT_ACK;
            end
          end

          WAIT_ACK: begin
            if (ack_sync && ack_held) begin
              cmd_req       <= 1'b0;
              carrier_state <= cmd_stop ? STOPPED : RUNNING;
              phase         <= IDLE;
            end
          end

          default: begin
            if (in_reset) begin
              carrier_state <= RUNNING;
            end else if ((carrier_state == STOPPING) && stopped_sync) begin
              carrier_state <= STOPPED;
            end else if ((carrier_state != RUNNING) && !stopping_sync && !stopped_sync) begin
              carrier_state <= RUNNING;
            end
          end
        endcase
      end
    end
  end

endmodule
