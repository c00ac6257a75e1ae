// ----------------------------------------------------------------------------
// fdc_tb_pkg.sv: output checker of one branch for the bench
// ----------------------------------------------------------------------------

package fdc_tb_pkg;

  import fdc_model_pkg::*;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  int unsigned errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %0t: %s", $realtime, msg);
  endfunction

  // ==========================================================================
  // Branch checker
  // ==========================================================================

  localparam int LATENCY = 15;

  typedef enum int {
    ST_OFF,
    ST_HOLD,
    ST_WAIT,
    ST_RUN,
    ST_FROZEN
  } check_state_t;

  class fdc_branch_check;

    int               branch;
    fdc_branch_model  mdl;
    check_state_t     state;

    // receive samples of the epoch, by absolute index
    longint           in_cyc [$];
    logic [23:0]      in_tx [$];
    logic [23:0]      in_rx [$];
    longint           in_base;
    longint           in_count;
    longint           epoch_first;
    longint           i0;

    // observed valid outputs not yet compared, from symbol obs_n0 on
    logic [23:0]      obs [$];
    int               obs_n0;
    int               last_n;
    longint           last_valid_cyc;

    // bank mirror and agent state
    set_t             bank [16];
    bit               bank_known [16];
    bit               live_valid;
    int               live_profile;
    bit               stop_allowed;

    // profile change in flight
    bit               change_open;
    bit               change_save;
    int               change_p;
    int               change_q;
    set_t             change_set;
    int               change_m;
    int               change_s;
    int               change_from;
    int               deferred_word [$];
    logic [31:0]      deferred_value [$];

    // live word write in flight during traffic
    bit               write_open;
    int               write_from;
    int               write_index;
    logic [31:0]      write_value;

    // the first symbol driven after the epoch began is the first accepted
    bit               exact_start;
    // with start_cyc set, the first symbol driven in cycle start_cyc or later
    // is the first accepted, and earlier ones must be dropped; a new epoch
    // keeps it, so that it may be given before the run command's epoch
    longint           start_cyc;

    // figures
    int               max_spacing;
    int               latency;
    int               lat;
    bit               lat_reported;
    realtime          first_valid_time;
    longint           first_valid_cyc;
    int               compared;
    int               mismatches;
    real              pow_early;
    real              pow_late;
    int               cnt_early;
    int               cnt_late;

    function new(int b, int taps);
      branch = b;
      mdl    = new(taps);
      state  = ST_OFF;
      foreach (bank_known[i])
        bank_known[i] = 0;
      live_valid       = 0;
      live_profile     = 0;
      in_base          = 0;
      in_count         = 0;
      max_spacing      = 0;
      latency          = -1;
      lat              = LATENCY;
      lat_reported     = 0;
      compared         = 0;
      mismatches       = 0;
      first_valid_time = 0;
      first_valid_cyc  = -1;
      change_open      = 0;
      change_m         = -1;
      change_s         = -1;
      write_open       = 0;
      exact_start      = 0;
      start_cyc        = -1;
      clear_power();
      hold();
      state = ST_OFF;
    endfunction

    function void clear_power();
      pow_early = 0;
      pow_late  = 0;
      cnt_early = 0;
      cnt_late  = 0;
    endfunction

    function string tag();
      return $sformatf("branch %0d", branch);
    endfunction

    // ------------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------------

    // outputs must stay low until epoch() is called
    function void hold();
      state          = ST_HOLD;
      obs.delete();
      last_n         = -1;
      i0             = -1;
      stop_allowed   = 0;
      change_open    = 0;
      write_open     = 0;
      change_m       = -1;
      change_s       = -1;
    endfunction

    function set_t zero_set();
      set_t z;
      foreach (z[i])
        z[i] = '0;
      return z;
    endfunction

    // branch leaves reset with the given live set; symbol 0 is a later sample
    function void epoch(set_t words);
      hold();
      mdl.restart(words);
      state            = ST_WAIT;
      epoch_first      = in_count;
      first_valid_time = 0;
      first_valid_cyc  = -1;
      latency          = -1;
      exact_start      = 0;
    endfunction

    // carrier reset: agent state cleared as well
    function void carrier_reset();
      start_cyc    = -1;
      live_valid   = 0;
      live_profile = 0;
      mdl.adapt_w  = 0;
      mdl.adapt_h  = 0;
      flush_deferred();
      hold();
    endfunction

    // The bench knows the cycle from which the branch takes symbols: those
    // driven before it must leave no trace in the outputs.
    function void start_at(longint cyc);
      start_cyc = cyc;
    endfunction

    function void log_input(longint cyc, logic [23:0] tx, logic [23:0] rx);
      if (start_cyc >= 0 && cyc >= start_cyc) begin
        epoch_first = in_count;
        exact_start = 1;
        start_cyc   = -1;
      end
      in_cyc.push_back(cyc);
      in_tx.push_back(tx);
      in_rx.push_back(rx);
      in_count++;
      trim();
    endfunction

    function void trim();
      longint keep;
      if (in_cyc.size() < 4096)
        return;
      keep = in_count - 1200;
      if (state == ST_RUN && i0 + mdl.n < keep)
        keep = i0 + mdl.n;
      while (in_base < keep && in_cyc.size() > 0) begin
        void'(in_cyc.pop_front());
        void'(in_tx.pop_front());
        void'(in_rx.pop_front());
        in_base++;
      end
    endfunction

    // absolute index of the sample driven in cycle cyc, or -1
    function longint input_at(longint cyc, int depth = 8);
      for (int i = in_cyc.size() - 1; i >= 0 && i >= in_cyc.size() - depth; i--)
        if (in_cyc[i] == cyc)
          return in_base + i;
      return -1;
    endfunction

    // Latency found from the data alone: the pin-to-pin delay for which the
    // model, started N_VALID symbols earlier, gives the observed output.
    function int find_latency(longint cyc, logic [23:0] data);
      int order [$];
      order.push_back(lat);
      for (int d = 1; d <= 24; d++) begin
        if (lat + d <= 40)
          order.push_back(lat + d);
        if (lat - d >= 6)
          order.push_back(lat - d);
      end
      foreach (order[j]) begin
        longint          k;
        fdc_branch_model trial;
        set_t            unused;
        logic [23:0]     e;
        k = input_at(cyc - order[j], 16);
        if (k < 0 || k - N_VALID < epoch_first || k - N_VALID < in_base)
          continue;
        trial = mdl.copy();
        for (longint i = k - N_VALID; i <= k; i++)
          e = trial.step(in_rx[i - in_base], in_tx[i - in_base], 0, unused);
        if (e === data)
          return order[j];
      end
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Output observation, once per carrier cycle
    // ------------------------------------------------------------------------

    function void observe(longint cyc, realtime now, logic valid, logic [23:0] data);
      longint k;
      if (state == ST_OFF)
        return;
      if (valid !== 1'b0 && valid !== 1'b1) begin
        fail($sformatf("%s: out_valid is %b in cycle %0d", tag(), valid, cyc));
        return;
      end
      if (valid == 1'b0 && data !== 24'd0)
        fail($sformatf("%s: out_data %h while out_valid is 0 in cycle %0d", tag(), data, cyc));
      if (valid == 1'b1 && ^data === 1'bx)
        fail($sformatf("%s: out_data %h has unknown bits in cycle %0d", tag(), data, cyc));
      // The latency is found from the data at the first valid output of an
      // epoch, so that a wrong latency is reported once and the outputs are
      // still compared.
      if (state == ST_WAIT && valid && !change_open && change_s < 0 && change_m < 0) begin
        latency = find_latency(cyc, data);
        if (latency < 0) begin
          fail($sformatf("%s: first valid output in cycle %0d fits no latency from 6 to 40 cycles", tag(), cyc));
          state = ST_OFF;
          return;
        end
        if (latency != LATENCY && !lat_reported) begin
          fail($sformatf("%s: latency is %0d cycles, expected %0d", tag(), latency, LATENCY));
          lat_reported = 1;
        end
        lat = latency;
      end
      k = input_at(cyc - lat);
      if (k >= 0 && k < epoch_first)
        k = -1;
      case (state)
        ST_HOLD: begin
          if (valid)
            fail($sformatf("%s: valid output in cycle %0d while the branch is held or stopped", tag(), cyc));
        end
        ST_WAIT: begin
          if (valid) begin
            if (k < 0) begin
              fail($sformatf("%s: first valid output in cycle %0d has no receive sample %0d cycles before", tag(), cyc, lat));
              state = ST_OFF;
            end
            else if (k - N_VALID < epoch_first)
              fail($sformatf("%s: first valid output in cycle %0d comes fewer than %0d symbols after the branch restarted", tag(), cyc, N_VALID));
            else if (exact_start && k - N_VALID != epoch_first)
              fail($sformatf("%s: first valid output in cycle %0d is that of symbol %0d, expected symbol %0d", tag(), cyc, k - epoch_first, N_VALID));
            else if (in_cyc[k - in_base] - in_cyc[k - N_VALID - in_base] != 4 * N_VALID)
              fail($sformatf("%s: first valid output in cycle %0d but the traffic before it was not continuous", tag(), cyc));
            else begin
              i0               = k - N_VALID;
              state            = ST_RUN;
              last_n           = N_VALID;
              obs_n0           = N_VALID;
              last_valid_cyc   = cyc;
              first_valid_time = now;
              first_valid_cyc  = cyc;
              obs.push_back(data);
            end
          end
        end
        ST_RUN: begin
          if (valid) begin
            if (k < 0)
              fail($sformatf("%s: valid output in cycle %0d without a receive sample %0d cycles before", tag(), cyc, lat));
            else if (k - i0 != last_n + 1)
              fail($sformatf("%s: output of symbol %0d in cycle %0d after symbol %0d", tag(), k - i0, cyc, last_n));
            else begin
              if (int'(cyc - last_valid_cyc) > max_spacing)
                max_spacing = int'(cyc - last_valid_cyc);
              last_n         = last_n + 1;
              last_valid_cyc = cyc;
              obs.push_back(data);
            end
          end
          else if (k >= 0 && k - i0 == last_n + 1) begin
            if (stop_allowed)
              state = ST_FROZEN;
            else
              fail($sformatf("%s: output of symbol %0d missing in cycle %0d", tag(), k - i0, cyc));
          end
        end
        ST_FROZEN: begin
          if (valid)
            fail($sformatf("%s: valid output in cycle %0d after the freeze at symbol %0d", tag(), cyc, last_n));
        end
        default: ;
      endcase
      advance();
    endfunction

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------

    // runs model md up to symbol upto; returns the number of mismatches
    function int run_model(fdc_branch_model md, int upto, int swap_at, int snap_at, set_t qset,
                           bit report, output set_t snapshot, output bit snapped);
      int mism;
      mism    = 0;
      snapped = 0;
      while (md.n <= upto) begin
        logic [23:0] e;
        logic [23:0] seen;
        longint      idx;
        set_t        snap;
        int          n;
        n   = md.n;
        idx = i0 + n - in_base;
        if (idx < 0 || idx >= in_cyc.size()) begin
          fail($sformatf("%s: receive sample of symbol %0d is no longer held", tag(), n));
          return mism + 1;
        end
        if (n == swap_at)
          md.swap(qset);
        e = md.step(in_rx[idx], in_tx[idx], n == snap_at, snap);
        if (n == snap_at) begin
          snapshot = snap;
          snapped  = 1;
        end
        if (n >= N_VALID) begin
          seen = obs[n - obs_n0];
          if (seen !== e) begin
            mism++;
            if (report) begin
              mismatches++;
              fail($sformatf("%s: symbol %0d (sample cycle %0d) out %h, model %h", tag(), n, in_cyc[idx], seen, e));
            end
          end
          else if (report) begin
            real pi;
            real pq;
            pi = $signed(e[23:12]) / 2048.0;
            pq = $signed(e[11:0]) / 2048.0;
            compared++;
            if (n < N_VALID + 200) begin
              pow_early += pi * pi + pq * pq;
              cnt_early++;
            end
            else begin
              pow_late += pi * pi + pq * pq;
              cnt_late++;
            end
          end
        end
      end
      return mism;
    endfunction

    function void advance();
      set_t snap;
      bit   snapped;
      if (state != ST_RUN && state != ST_FROZEN)
        return;
      if (change_open || write_open)
        return;
      void'(run_model(mdl, last_n, change_s, change_m, change_set, 1, snap, snapped));
      if (snapped)
        commit_save(snap);
      if (change_s >= 0 && mdl.n > change_s)
        change_s = -1;
      while (obs.size() > 0 && obs_n0 < mdl.n) begin
        void'(obs.pop_front());
        obs_n0++;
      end
    endfunction

    function void commit_save(set_t snap);
      bank[change_p]       = snap;
      bank_known[change_p] = 1;
      change_m             = -1;
      flush_deferred();
    endfunction

    // ------------------------------------------------------------------------
    // Profile changes
    // ------------------------------------------------------------------------

    // a PROFILE write of q was acknowledged
    function void change_begin(int q, bit idle);
      if (!bank_known[q])
        fail($sformatf("%s: bench loads profile %0d whose bank set it has not written", tag(), q));
      change_q    = q;
      change_p    = live_profile;
      change_save = live_valid;
      change_set  = bank[q];
      if (idle) begin
        if (change_save) begin
          bank[change_p]       = mdl.drain();
          bank_known[change_p] = 1;
        end
        mdl.swap(change_set);
        live_valid   = 1;
        live_profile = q;
        return;
      end
      change_open = 1;
      change_from = mdl.n;
    endfunction

    // SWAP_SYM read after busy cleared
    function void change_resolve(int s);
      change_open  = 0;
      change_s     = s;
      change_m     = change_save ? s - 11 : -1;
      live_valid   = 1;
      live_profile = change_q;
      if (s < change_from + (change_save ? 10 : 0))
        fail($sformatf("%s: SWAP_SYM %0d is earlier than symbol %0d, already out before the change", tag(), s, change_from));
      if (!change_save)
        flush_deferred();
      advance();
    endfunction

    // swap symbol found from the outputs alone, when SWAP_SYM cannot be read
    function void change_search();
      set_t snap;
      bit   snapped;
      int   found;
      found = -1;
      if (state == ST_RUN || state == ST_FROZEN) begin
        for (int s = change_from + (change_save ? 10 : 0); s <= last_n + 1 && found < 0; s++) begin
          fdc_branch_model trial;
          trial = mdl.copy();
          if (run_model(trial, last_n, s, change_save ? s - 11 : -1, change_set, 0, snap, snapped) == 0)
            found = s;
        end
        if (found < 0) begin
          fail($sformatf("%s: no swap symbol from %0d to %0d explains the outputs", tag(), change_from, last_n + 1));
          found = last_n + 1;
        end
      end
      else begin
        // no valid output since the change: no update, the sets are exact
        change_open = 0;
        change_begin(change_q, 1);
        flush_deferred();
        return;
      end
      $display("INFO %s: swap symbol %0d found from the outputs", tag(), found);
      change_resolve(found);
    endfunction

    // ------------------------------------------------------------------------
    // Stop and restart
    // ------------------------------------------------------------------------

    // carrier shows stopped: every update has landed, the live set was saved
    function void stopped();
      set_t fin;
      if (change_open)
        change_search();
      if (state == ST_RUN)
        state = ST_FROZEN;
      advance();
      if (change_m >= 0)
        commit_save(mdl.get_words());
      if (change_s >= mdl.n) begin
        mdl.swap(change_set);
        change_s = -1;
      end
      fin = mdl.drain();
      if (live_valid) begin
        bank[live_profile]       = fin;
        bank_known[live_profile] = 1;
      end
      hold();
    endfunction

    // run command given: the branch restarts from the saved set
    function void restarted();
      epoch(live_valid ? bank[live_profile] : zero_set());
    endfunction

    // ------------------------------------------------------------------------
    // Register-side changes of the model
    // ------------------------------------------------------------------------

    function void bank_write(int word, logic [31:0] value);
      if (change_open || change_m >= 0) begin
        deferred_word.push_back(word);
        deferred_value.push_back(value);
        return;
      end
      bank[word / 16][word % 16] = value;
    endfunction

    function void flush_deferred();
      while (deferred_word.size() > 0) begin
        int w;
        w = deferred_word.pop_front();
        bank[w / 16][w % 16] = deferred_value.pop_front();
      end
    endfunction

    function void mark_set(int s);
      bank_known[s] = 1;
    endfunction

    function void live_write(int word, logic [31:0] value);
      mdl.write_word(word, value);
      live_valid = 1;
    endfunction

    // A live word write during traffic reaches a symbol that the bench cannot
    // name in advance, so the model holds back until the outputs show it.
    function void live_begin(int word, logic [31:0] value);
      write_open  = 1;
      write_from  = mdl.n;
      write_index = word;
      write_value = value;
    endfunction

    // The write must split the symbols into those that used the old word and
    // those that used the new one. The search is valid only while no update
    // is pending, because a swap in the model discards pending updates.
    function void live_resolve();
      set_t words;
      set_t snap;
      bit   snapped;
      int   found;
      write_open = 0;
      if (state != ST_RUN) begin
        live_write(write_index, write_value);
        return;
      end
      words              = mdl.get_words();
      words[write_index] = mdl.mask_word(write_index, write_value);
      found              = -1;
      for (int s = write_from; s <= last_n + 1 && found < 0; s++) begin
        fdc_branch_model trial;
        trial = mdl.copy();
        if (run_model(trial, last_n, s, -1, words, 0, snap, snapped) == 0)
          found = s;
      end
      if (found < 0) begin
        fail($sformatf("%s: no symbol from %0d to %0d explains the outputs around the write of live word %0d",
                       tag(), write_from, last_n + 1, write_index));
        found = last_n + 1;
      end
      $display("INFO %s: live word %0d written at symbol %0d, outputs up to %0d", tag(), write_index, found, last_n);
      void'(run_model(mdl, last_n, found, -1, words, 1, snap, snapped));
      if (found > last_n)
        mdl.write_word(write_index, write_value);
      live_valid = 1;
      advance();
    endfunction

  endclass

endpackage
