// ----------------------------------------------------------------------------
// fdc_sequencer.sv: profile sequences, tap bank port and register access
// ----------------------------------------------------------------------------

module fdc_sequencer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              ctl_cmd_valid,
  input  logic [1:0]        ctl_cmd,
  input  logic [3:0]        ctl_profile,
  input  logic [3:0]        ctl_target,
  output logic              ctl_done,
  input  logic              accept,
  input  logic              idle,
  input  logic [15:0]       symbol_count,
  input  logic              refill_done,
  input  logic              cadence,
  output logic              cadence_clear,
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [8:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic              cfg_err,
  output logic [31:0]       cfg_rdata,
  input  logic [15:0][31:0] live_word,
  input  logic [31:0]       snapshot_word,
  output logic              live_write,
  output logic [3:0]        live_index,
  output logic [31:0]       live_data,
  output logic              snapshot,
  input  logic [15:0][31:0] shadow_word,
  output logic              shadow_load,
  output logic [3:0]        shadow_index,
  output logic              bank_enable,
  output logic              bank_write,
  output logic [7:0]        bank_address,
  output logic [31:0]       bank_data,
  input  logic [31:0]       bank_read_data,
  output logic              load_delay,
  output logic              load_select,
  output logic              load_coef_w,
  output logic              load_delta,
  output logic              load_coef_h,
  output logic              load_mu_w,
  output logic              load_mu_h
);

  localparam logic [1:0] CMD_SAVE   = 2'd1;
  localparam logic [1:0] CMD_LOAD   = 2'd2;
  localparam logic [1:0] CMD_CHANGE = 2'd3;

  typedef enum logic [2:0] {
    S_IDLE     = 3'd0,
    S_SNAP     = 3'd1,
    S_WRITE    = 3'd2,
    S_READ     = 3'd3,
    S_FILL     = 3'd4,
    S_SWAP     = 3'd5,
    S_SWAPPING = 3'd6
  } state_t;

  state_t      state;
  logic [1:0]  command_q;
  logic [3:0]  profile_q;
  logic [3:0]  target_q;
  logic [3:0]  index;
  logic [3:0]  remaining;
  logic [6:0]  tag_pipe;
  logic [11:0] swap_pipe;
  logic [2:0]  read_pipe;
  logic [2:0][3:0] read_index_pipe;
  logic [15:0] swap_symbol;

  logic        start;
  logic [3:0]  profile;
  logic [3:0]  target;
  logic        snap_wanted;
  logic        tag;
  logic        snap_once;
  logic        swap_once;
  logic        swap_now;
  logic        write_issue;
  logic        read_issue;
  logic        refuse_live;
  logic        swap_accept;
  logic [3:0]  word_index;

  logic        req_q;
  logic        we_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic [2:0]  window_pipe;
  logic [2:0]  window_read_pipe;
  logic        window_issue;
  logic        register_access;
  logic        live_access;
  logic [31:0] register_data;

  // ---------------------------------------------------------------------------
  // Command start and snapshot
  // ---------------------------------------------------------------------------

  assign start   = ctl_cmd_valid & (state == S_IDLE) & (ctl_cmd != 2'd0);
  assign profile = start ? ctl_profile : profile_q;
  assign target  = start ? ctl_target : target_q;

  // The snapshot holds the values of cycle 6 of the first symbol that starts
  // after the command, or is taken at once on an idle branch.
  assign snap_wanted = (start & ((ctl_cmd == CMD_SAVE) | (ctl_cmd == CMD_CHANGE))) | (state == S_SNAP);
  assign tag         = snap_wanted & accept & ~(|tag_pipe);
  assign snap_once   = snap_wanted & idle & ~accept & ~(|tag_pipe);
  assign snapshot    = tag_pipe[6] | snap_once;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe <= '0;
    end else begin
      tag_pipe <= {tag_pipe[5:0], tag};
    end
  end

  // ---------------------------------------------------------------------------
  // Bank port
  // ---------------------------------------------------------------------------

  // A window access that meets the start of a sequence goes first.
  assign window_issue = req_q & addr_q[8] & (state == S_IDLE);
  assign write_issue  = (snapshot & ~window_issue) | (state == S_WRITE);
  assign read_issue   = (start & (ctl_cmd == CMD_LOAD) & ~window_issue) | (state == S_READ);

  assign word_index = ((state == S_WRITE) | (state == S_READ)) ? index : 4'd0;

  always_comb begin
    bank_enable  = window_issue | write_issue | read_issue;
    bank_write   = window_issue ? we_q : write_issue;
    bank_address = window_issue ? addr_q[7:0] : write_issue ? {profile, word_index} : {target, word_index};
    if (window_issue) begin
      bank_data = wdata_q;
    end else if (state == S_WRITE) begin
      bank_data = shadow_word[index];
    end else begin
      bank_data = snapshot_word;
    end
  end

  // Read data reaches the shadow set three cycles after the read is sent.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe       <= '0;
      read_index_pipe <= '0;
    end else begin
      read_pipe       <= {read_pipe[1:0], read_issue};
      read_index_pipe <= {read_index_pipe[1:0], word_index};
    end
  end

  assign shadow_load  = read_pipe[2];
  assign shadow_index = read_index_pipe[2];

  // ---------------------------------------------------------------------------
  // Sequence state
  // ---------------------------------------------------------------------------

  // The swap of an idle branch is taken one cycle after it is decided, so
  // that the receive pin does not reach the live set's next-value logic. A
  // symbol accepted in that cycle starts with the new set.
  assign swap_now    = (state == S_SWAP) & idle & ~accept & ~swap_once;
  assign swap_accept = (state == S_SWAP) & accept & (remaining == 4'd0) & ~swap_once;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_once <= 1'b0;
    end else begin
      swap_once <= swap_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= S_IDLE;
      command_q <= '0;
      profile_q <= '0;
      target_q  <= '0;
      index     <= '0;
    end else begin
      if (start) begin
        command_q <= ctl_cmd;
        profile_q <= ctl_profile;
        target_q  <= ctl_target;
      end
      case (state)
        S_IDLE: begin
          if (start && ctl_cmd == CMD_LOAD) begin
            state <= S_READ;
            index <= read_issue ? 4'd1 : 4'd0;
          end else if (start && snapshot) begin
            state <= S_WRITE;
            index <= write_issue ? 4'd1 : 4'd0;
          end else if (start) begin
            state <= S_SNAP;
          end
        end
        S_SNAP: begin
          if (snapshot) begin
            state <= S_WRITE;
            index <= 4'd1;
          end
        end
        S_WRITE: begin
          index <= index + 4'd1;
          if (index == 4'd15 && command_q == CMD_SAVE) begin
            state <= S_IDLE;
          end else if (index == 4'd15) begin
            state <= S_READ;
          end
        end
        S_READ: begin
          index <= index + 4'd1;
          if (index == 4'd15) begin
            state <= S_FILL;
          end
        end
        S_FILL: begin
          if (shadow_load && shadow_index == 4'd15) begin
            state <= S_SWAP;
          end
        end
        S_SWAP: begin
          if (swap_accept) begin
            state <= S_SWAPPING;
          end else if (swap_once) begin
            state <= S_IDLE;
          end
        end
        S_SWAPPING: begin
          if (swap_pipe[11]) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Symbols still to start before the swap symbol S = m + 11.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start && ctl_cmd == CMD_LOAD) begin
      remaining <= '0;
    end else if (tag) begin
      remaining <= 4'd10;
    end else if (snap_once) begin
      remaining <= 4'd11;
    end else if (accept && remaining != 4'd0) begin
      remaining <= remaining - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Swap by group
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pipe   <= '0;
      swap_symbol <= '0;
    end else begin
      swap_pipe <= {swap_pipe[10:0], swap_accept};
      if (swap_accept || swap_once) begin
        swap_symbol <= symbol_count;
      end
    end
  end

  assign load_delay  = swap_accept | swap_once;
  assign load_select = swap_pipe[1] | swap_once;
  assign load_coef_w = swap_pipe[2] | swap_once;
  assign load_delta  = swap_pipe[4] | swap_once;
  assign load_coef_h = swap_pipe[4] | swap_once;
  assign load_mu_w   = swap_pipe[8] | swap_once;
  assign load_mu_h   = swap_pipe[11] | swap_once;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_done <= 1'b0;
    end else begin
      ctl_done <= ((state == S_WRITE) & (index == 4'd15) & (command_q == CMD_SAVE))
                | ((state == S_SWAPPING) & swap_pipe[11])
                | swap_once;
    end
  end

  // ---------------------------------------------------------------------------
  // Register requests
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else if (cfg_req) begin
      req_q   <= 1'b1;
      we_q    <= cfg_we;
      addr_q  <= cfg_addr;
      wdata_q <= cfg_wdata;
    end else if (register_access || window_issue) begin
      req_q <= 1'b0;
    end
  end

  // A live write from the snapshot to the swap would reach neither the saved
  // slot nor the new set, so it is refused.
  assign refuse_live = snapshot
                     | ((state != S_IDLE) & (state != S_SNAP) & (command_q != CMD_SAVE))
                     | (start & (ctl_cmd == CMD_LOAD));

  assign register_access = req_q & ~addr_q[8];
  assign live_access     = register_access & (addr_q[7:4] == 4'h1);
  assign live_write      = live_access & we_q & ~refuse_live;
  assign live_index      = addr_q[3:0];
  assign live_data       = wdata_q;
  assign cadence_clear   = register_access & we_q & (addr_q[7:0] == 8'h02) & wdata_q[1];

  always_comb begin
    if (live_access) begin
      register_data = live_word[addr_q[3:0]];
    end else if (addr_q[7:0] == 8'h02) begin
      register_data = {swap_symbol, 14'd0, cadence, refill_done};
    end else if (addr_q[7:0] == 8'h03) begin
      register_data = {16'd0, symbol_count};
    end else begin
      register_data = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pipe      <= '0;
      window_read_pipe <= '0;
    end else begin
      window_pipe      <= {window_pipe[1:0], window_issue};
      window_read_pipe <= {window_read_pipe[1:0], window_issue & ~we_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_err   <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= register_access | window_pipe[2];
      cfg_err <= live_access & we_q & refuse_live;
      if (register_access && !we_q) begin
        cfg_rdata <= register_data;
      end else if (window_read_pipe[2]) begin
        cfg_rdata <= bank_read_data;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
