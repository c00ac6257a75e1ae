// ----------------------------------------------------------------------------
// fdc_regport.sv: register port, decode and top registers
// ----------------------------------------------------------------------------

module fdc_regport #(
  parameter int NTAPS = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  // Register port
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // Domain controllers
  output logic [1:0]       ctrl_write,
  output logic             ctrl_stop,
  input  logic [1:0]       ctrl_refused,
  input  logic [1:0]       ctrl_value,
  input  logic [1:0][1:0]  carrier_state,
  input  logic [1:0]       carrier_in_reset,
  input  logic [1:0]       carrier_ready,
  input  logic [1:0]       carrier_accessible,
  input  logic [1:0]       carrier_access_abort,
  input  logic [1:0]       carrier_abort_event,

  // Bridges, requesting halves
  output logic [1:0]       bridge_req,
  output logic [1:0]       bridge_we,
  output logic [1:0][9:0]  bridge_addr,
  output logic [1:0][31:0] bridge_wdata,
  input  logic [1:0]       bridge_ack,
  input  logic [1:0]       bridge_err,
  input  logic [1:0][31:0] bridge_rdata
);

  localparam logic [31:0] ID_VALUE     = 32'h4644_4301;
  localparam int          COPIES       = (NTAPS > 6) ? 3 : 2;
  localparam int          D_MIN        = 2;
  localparam int          N_VALID      = D_MIN + 255 + 3;
  localparam logic [31:0] CONFIG_VALUE = {7'd0, 9'(N_VALID), 8'(D_MIN), 4'(COPIES), 4'(NTAPS)};

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_CONFIG  = 12'h001;
  localparam logic [11:0] ADDR_CTRL_C0 = 12'h002;
  localparam logic [11:0] ADDR_CTRL_C1 = 12'h003;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_ERROR   = 12'h005;

  typedef enum logic [1:0] {
    IDLE,
    BRIDGE,
    ACK
  } state_t;

  state_t           state;
  logic             accept;
  logic             top_register;
  logic             branch_block;
  logic             window;
  logic             carrier_access;
  logic [1:0]       branch;
  logic             carrier;
  logic             active_carrier;
  logic [31:0]      top_rdata;
  logic             refused_now;
  logic             bridge_failed;
  logic [6:0]       error;
  logic [6:0]       error_set;
  logic [6:0]       error_clear;
  logic [1:0]       start;
  logic [1:0]       done;
  logic [1:0]       done_err;
  logic [1:0][31:0] done_rdata;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign accept       = (state == IDLE) && reg_req && (carrier_ready == 2'b11);
  assign top_register = (reg_addr[11:3] == 9'd0) && (reg_addr[2:0] <= 3'd5);
  assign branch_block = (reg_addr[11:8] >= 4'h1) && (reg_addr[11:8] <= 4'h4)
                        && ((reg_addr[7:2] == 6'd0) || (reg_addr[7:4] == 4'h1));
  assign window       = (reg_addr[11:10] == 2'b10);
  assign branch       = window ? reg_addr[9:8] : 2'(reg_addr[11:8] - 4'h1);
  assign carrier      = branch[1];

  assign carrier_access = branch_block || window;

  always_comb begin
    case (reg_addr)
      ADDR_ID:      top_rdata = ID_VALUE;
      ADDR_CONFIG:  top_rdata = CONFIG_VALUE;
      ADDR_CTRL_C0: top_rdata = {31'd0, ctrl_value[0]};
      ADDR_CTRL_C1: top_rdata = {31'd0, ctrl_value[1]};
      ADDR_STATUS:  top_rdata = {25'd0, carrier_in_reset[1], carrier_state[1], 1'b0, carrier_in_reset[0], carrier_state[0]};
      ADDR_ERROR:   top_rdata = {25'd0, error};
      default:      top_rdata = '0;
    endcase
  end

  assign ctrl_stop     = reg_wdata[0];
  assign ctrl_write[0] = accept && reg_we && (reg_addr == ADDR_CTRL_C0);
  assign ctrl_write[1] = accept && reg_we && (reg_addr == ADDR_CTRL_C1);

  // ==========================================================================
  // Bridge requesters
  // ==========================================================================

  for (genvar c = 0; c < 2; c++) begin : g_request
    assign start[c] = accept && carrier_access && (carrier == c) && carrier_accessible[c];

    fdc_bridge_request u_request (
      .clk         (clk),
      .rst_n       (rst_n),
      .start       (start[c]),
      .start_we    (reg_we),
      .start_addr  ({branch[0], window, reg_addr[7:0]}),
      .start_wdata (reg_wdata),
      .abort       (carrier_access_abort[c]),
      .done        (done[c]),
      .done_err    (done_err[c]),
      .done_rdata  (done_rdata[c]),
      .req         (bridge_req[c]),
      .we          (bridge_we[c]),
      .addr        (bridge_addr[c]),
      .wdata       (bridge_wdata[c]),
      .ack         (bridge_ack[c]),
      .err         (bridge_err[c]),
      .rdata       (bridge_rdata[c])
    );
  end

  // ==========================================================================
  // Error flags
  // ==========================================================================

  assign refused_now   = accept && carrier_access && !carrier_accessible[carrier];
  assign bridge_failed = (state == BRIDGE) && done[active_carrier] && done_err[active_carrier];

  assign error_set[6] = accept && !top_register && !carrier_access;
  assign error_set[5] = ctrl_refused[1];
  assign error_set[4] = ctrl_refused[0];
  assign error_set[3] = carrier_abort_event[1];
  assign error_set[2] = carrier_abort_event[0];
  assign error_set[1] = (refused_now && carrier) || (bridge_failed && active_carrier);
  assign error_set[0] = (refused_now && !carrier) || (bridge_failed && !active_carrier);

  assign error_clear = (accept && reg_we && (reg_addr == ADDR_ERROR)) ? reg_wdata[6:0] : 7'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

  // ==========================================================================
  // Port handshake
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      active_carrier <= 1'b0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept && carrier_access && carrier_accessible[carrier]) begin
            active_carrier <= carrier;
            state          <= BRIDGE;
          end else if (accept) begin
            reg_ack   <= 1'b1;
            reg_rdata <= (top_register && !reg_we) ? top_rdata : 32'd0;
            state     <= ACK;
          end
        end

        BRIDGE: begin
          if (done[active_carrier]) begin
            reg_ack   <= 1'b1;
            reg_rdata <= done_err[active_carrier] ? 32'd0 : done_rdata[active_carrier];
            state     <= ACK;
          end
        end

        ACK: begin
          if (!reg_req) begin
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
