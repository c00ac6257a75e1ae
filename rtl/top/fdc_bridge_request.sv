// ----------------------------------------------------------------------------
// fdc_bridge_request.sv: requesting half of the register bridge
// ----------------------------------------------------------------------------

module fdc_bridge_request (
  input  logic        clk,
  input  logic        rst_n,

  // Register port
  input  logic        start,
  input  logic        start_we,
  input  logic [9:0]  start_addr,
  input  logic [31:0] start_wdata,
  input  logic        abort,
  output logic        done,
  output logic        done_err,
  output logic [31:0] done_rdata,

  // Carrier half
  output logic        req,
  output logic        we,
  output logic [9:0]  addr,
  output logic [31:0] wdata,
  input  logic        ack,
  input  logic        err,
  input  logic [31:0] rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_LOW,
    WAIT_ACK
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   ack_held;

  // ==========================================================================
  // Acknowledge from the carrier
  // ==========================================================================

  fdc_sync u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // The answer is taken only once the acknowledge has been seen in two
  // cycles. A carrier reset that clears the acknowledge just after it rose
  // leaves a pulse that the synchronizer can take at one edge at most, and
  // the access is then refused when the reset is seen. The carrier half
  // holds err and rdata stable through its reset, so an answer that has
  // been seen in two cycles is read whole.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_held <= 1'b0;
    end else begin
      ack_held <= ack_sync;
    end
  end

  // ==========================================================================
  // Payload
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      we    <= 1'b0;
      addr  <= '0;
      wdata <= '0;
    end else if (start) begin
      we    <= start_we;
      addr  <= start_addr;
      wdata <= start_wdata;
    end
  end

  // ==========================================================================
  // Four-phase handshake
  // ==========================================================================

  // A new request waits until the acknowledge of the previous one has fallen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      req        <= 1'b0;
      done       <= 1'b0;
      done_err   <= 1'b0;
      done_rdata <= '0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start && ack_sync) begin
            state <= WAIT_LOW;
          end else if (start) begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_LOW: begin
          if (abort) begin
            done       <= 1'b1;
            done_err   <= 1'b1;
            done_rdata <= '0;
            state      <= IDLE;
          end else if (!ack_sync) begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        WAIT_ACK: begin
          if (abort) begin
            req        <= 1'b0;
            done       <= 1'b1;
            done_err   <= 1'b1;
            done_rdata <= '0;
            state      <= IDLE;
          end else if (ack_sync && ack_held) begin
            req        <= 1'b0;
            done       <= 1'b1;
            done_err   <= err;
            done_rdata <= rdata;
            state      <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
