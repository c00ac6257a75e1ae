// ----------------------------------------------------------------------------
// fdc_model_pkg.sv: reference model of a branch and the carrier controls
// ----------------------------------------------------------------------------

package fdc_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int D_MIN   = 2;
  localparam int N_VALID = 260;
  localparam int HDEPTH  = 1024;

  typedef logic [31:0] set_t [16];

  // ==========================================================================
  // Arithmetic operators
  // ==========================================================================

  function automatic longint rnd(longint a, int s);
    if (s == 0)
      return a;
    return (a + (longint'(1) << (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint a, int bits);
    longint hi;
    longint lo;
    hi = (longint'(1) << (bits - 1)) - 1;
    lo = -(longint'(1) << (bits - 1));
    if (a > hi)
      return hi;
    if (a < lo)
      return lo;
    return a;
  endfunction

  function automatic longint usat(longint a, int bits);
    longint hi;
    hi = (longint'(1) << bits) - 1;
    if (a > hi)
      return hi;
    if (a < 0)
      return 0;
    return a;
  endfunction

  function automatic int msb(longint a);
    int l;
    l = 0;
    for (int i = 0; i < 63; i++)
      if (a >= (longint'(1) << i))
        l = i;
    return l;
  endfunction

  function automatic longint sx(logic [31:0] v, int bits);
    longint r;
    r = longint'(v & ((longint'(1) << bits) - 1));
    if (r >= (longint'(1) << (bits - 1)))
      r = r - (longint'(1) << bits);
    return r;
  endfunction

  function automatic longint rt(int f);
    case (f)
      0:       return 248;
      1:       return 234;
      2:       return 221;
      3:       return 210;
      4:       return 200;
      5:       return 191;
      6:       return 182;
      7:       return 174;
      8:       return 167;
      9:       return 161;
      10:      return 155;
      11:      return 149;
      12:      return 144;
      13:      return 139;
      14:      return 134;
      default: return 130;
    endcase
  endfunction

  // ==========================================================================
  // Basis word
  // ==========================================================================

  function automatic logic [63:0] basis_word(logic [23:0] x);
    longint xi;
    longint xq;
    longint p;
    longint p2;
    logic [63:0] word;
    xi = sx({20'd0, x[23:12]}, 12);
    xq = sx({20'd0, x[11:0]}, 12);
    p  = usat(rnd(xi * xi + xq * xq, 11), 12);
    p2 = usat(rnd(p * p, 11), 12);
    word[63:52] = x[23:12];
    word[51:40] = x[11:0];
    word[39:30] = 10'(sat(rnd(xi * p, 13), 10));
    word[29:20] = 10'(sat(rnd(xq * p, 13), 10));
    word[19:10] = 10'(sat(rnd(xi * p2, 13), 10));
    word[9:0]   = 10'(sat(rnd(xq * p2, 13), 10));
    return word;
  endfunction

  function automatic void basis_select(logic [63:0] word, int bsel, output longint re, output longint im);
    case (bsel)
      1: begin
        re = sx({22'd0, word[39:30]}, 10) * 4;
        im = sx({22'd0, word[29:20]}, 10) * 4;
      end
      2: begin
        re = sx({22'd0, word[19:10]}, 10) * 4;
        im = sx({22'd0, word[9:0]}, 10) * 4;
      end
      default: begin
        re = sx({20'd0, word[63:52]}, 12);
        im = sx({20'd0, word[51:40]}, 12);
      end
    endcase
  endfunction

  // ==========================================================================
  // Branch model
  // ==========================================================================

  class fdc_branch_model;

    int          ntaps;

    // live set
    longint      w_re [8];
    longint      w_im [8];
    longint      h_re [4];
    longint      h_im [4];
    int          dfield [8];
    int          bsel [8];
    int          mu_w;
    int          mu_h;
    int          gfloor;
    longint      delta;

    // adaptation enables, sampled per symbol
    bit          adapt_w;
    bit          adapt_h;

    // symbol state
    int          n;
    logic [63:0] hist [HDEPTH];
    longint      s_re [HDEPTH];
    longint      s_im [HDEPTH];

    // pending updates by symbol
    bit          pend_w [HDEPTH];
    bit          pend_h [HDEPTH];
    longint      dw_re [HDEPTH][8];
    longint      dw_im [HDEPTH][8];
    longint      dh_re [HDEPTH][4];
    longint      dh_im [HDEPTH][4];

    function new(int taps = 6);
      set_t zero;
      ntaps = taps;
      foreach (zero[i])
        zero[i] = '0;
      adapt_w = 0;
      adapt_h = 0;
      restart(zero);
    endfunction

    function fdc_branch_model copy();
      fdc_branch_model c;
      c = new(ntaps);
      c.w_re    = w_re;
      c.w_im    = w_im;
      c.h_re    = h_re;
      c.h_im    = h_im;
      c.dfield  = dfield;
      c.bsel    = bsel;
      c.mu_w    = mu_w;
      c.mu_h    = mu_h;
      c.gfloor  = gfloor;
      c.delta   = delta;
      c.adapt_w = adapt_w;
      c.adapt_h = adapt_h;
      c.n       = n;
      c.hist    = hist;
      c.s_re    = s_re;
      c.s_im    = s_im;
      c.pend_w  = pend_w;
      c.pend_h  = pend_h;
      c.dw_re   = dw_re;
      c.dw_im   = dw_im;
      c.dh_re   = dh_re;
      c.dh_im   = dh_im;
      return c;
    endfunction

    // ------------------------------------------------------------------------
    // Live set words
    // ------------------------------------------------------------------------

    function void set_words(set_t words);
      for (int k = 0; k < 8; k++) begin
        if (k < ntaps) begin
          w_re[k]   = sx(words[k] >> 16, 16);
          w_im[k]   = sx(words[k], 16);
          dfield[k] = int'((words[12 + k / 4] >> (8 * (k % 4))) & 32'hff);
          bsel[k]   = int'((words[14] >> (2 * k)) & 32'h3);
        end
        else begin
          w_re[k]   = 0;
          w_im[k]   = 0;
          dfield[k] = 0;
          bsel[k]   = 0;
        end
      end
      for (int j = 0; j < 4; j++) begin
        h_re[j] = sx(words[8 + j] >> 16, 16);
        h_im[j] = sx(words[8 + j], 16);
      end
      mu_w   = int'(words[15] & 32'hf);
      mu_h   = int'((words[15] >> 4) & 32'hf);
      gfloor = int'((words[15] >> 8) & 32'hf);
      delta  = longint'(words[15] >> 16);
    endfunction

    function set_t get_words();
      set_t words;
      foreach (words[i])
        words[i] = '0;
      for (int k = 0; k < ntaps; k++) begin
        words[k]          = {w_re[k][15:0], w_im[k][15:0]};
        words[12 + k / 4] = words[12 + k / 4] | (32'(dfield[k]) << (8 * (k % 4)));
        words[14]         = words[14] | (32'(bsel[k]) << (2 * k));
      end
      for (int j = 0; j < 4; j++)
        words[8 + j] = {h_re[j][15:0], h_im[j][15:0]};
      words[15] = {delta[15:0], 4'd0, 4'(gfloor), 4'(mu_h), 4'(mu_w)};
      return words;
    endfunction

    // mask a written word to the fields that have a live register
    function logic [31:0] mask_word(int index, logic [31:0] value);
      logic [31:0] keep;
      keep = '1;
      if (index < 8 && index >= ntaps)
        keep = '0;
      if (index == 12 || index == 13)
        for (int i = 0; i < 4; i++)
          if ((index - 12) * 4 + i >= ntaps)
            keep[8 * i +: 8] = '0;
      if (index == 14) begin
        keep = '0;
        for (int k = 0; k < ntaps; k++)
          keep[2 * k +: 2] = 2'b11;
      end
      if (index == 15)
        keep = 32'hffff_0fff;
      return value & keep;
    endfunction

    function void write_word(int index, logic [31:0] value);
      set_t words;
      words        = get_words();
      words[index] = mask_word(index, value);
      set_words(words);
    endfunction

    // ------------------------------------------------------------------------
    // Epoch control
    // ------------------------------------------------------------------------

    // branch reset with the given live set; history and estimates unknown
    function void restart(set_t words);
      n = 0;
      foreach (hist[i]) begin
        hist[i]   = '0;
        s_re[i]   = 0;
        s_im[i]   = 0;
        pend_w[i] = 0;
        pend_h[i] = 0;
      end
      set_words(words);
    endfunction

    // swap in a new set; every update from an earlier symbol is discarded
    function void swap(set_t words);
      foreach (pend_w[i]) begin
        pend_w[i] = 0;
        pend_h[i] = 0;
      end
      set_words(words);
    endfunction

    // land every pending update in symbol order, as after a drain
    function set_t drain();
      for (int i = n - 4; i < n; i++) begin
        if (i >= 0) begin
          apply_w(i);
          apply_h(i);
        end
      end
      return get_words();
    endfunction

    function void apply_w(int i);
      int slot;
      slot = i % HDEPTH;
      if (i < 0 || !pend_w[slot])
        return;
      for (int k = 0; k < ntaps; k++) begin
        w_re[k] = sat(w_re[k] + dw_re[slot][k], 16);
        w_im[k] = sat(w_im[k] + dw_im[slot][k], 16);
      end
      pend_w[slot] = 0;
    endfunction

    function void apply_h(int i);
      int slot;
      slot = i % HDEPTH;
      if (i < 0 || !pend_h[slot])
        return;
      for (int j = 0; j < 4; j++) begin
        h_re[j] = sat(h_re[j] + dh_re[slot][j], 16);
        h_im[j] = sat(h_im[j] + dh_im[slot][j], 16);
      end
      pend_h[slot] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // One symbol
    // ------------------------------------------------------------------------

    // Processes symbol n. With snap set, the live set is copied to snapshot
    // at the point where it holds every update from e[n - 3] and earlier.
    function logic [23:0] step(logic [23:0] rx, logic [23:0] tx, bit snap, output set_t snapshot);
      longint u_re [8];
      longint u_im [8];
      longint acc_re;
      longint acc_im;
      longint y_re;
      longint y_im;
      longint e_re;
      longint e_im;
      longint r_re;
      longint r_im;
      int     slot;
      int     age;

      slot       = n % HDEPTH;
      hist[slot] = basis_word(tx);

      // updates due for this symbol
      apply_w(n - 3);
      apply_h(n - 3);
      if (snap)
        snapshot = get_words();

      // sparse estimate
      acc_re = 1024;
      acc_im = 1024;
      for (int k = 0; k < ntaps; k++) begin
        age = n - D_MIN - dfield[k];
        if (age >= 0)
          basis_select(hist[age % HDEPTH], bsel[k], u_re[k], u_im[k]);
        else begin
          u_re[k] = 0;
          u_im[k] = 0;
        end
        acc_re += w_re[k] * u_re[k] - w_im[k] * u_im[k];
        acc_im += w_re[k] * u_im[k] + w_im[k] * u_re[k];
      end
      s_re[slot] = sat(acc_re >>> 11, 16);
      s_im[slot] = sat(acc_im >>> 11, 16);

      // equalizer and output
      y_re = 0;
      y_im = 0;
      for (int j = 0; j < 4; j++) begin
        longint sr;
        longint si;
        sr = (n - j >= 0) ? s_re[(n - j) % HDEPTH] : 0;
        si = (n - j >= 0) ? s_im[(n - j) % HDEPTH] : 0;
        y_re += h_re[j] * sr - h_im[j] * si;
        y_im += h_re[j] * si + h_im[j] * sr;
      end
      r_re = sx({20'd0, rx[23:12]}, 12);
      r_im = sx({20'd0, rx[11:0]}, 12);
      e_re = sat(((r_re <<< 17) + 65536 - y_re) >>> 17, 12);
      e_im = sat(((r_im <<< 17) + 65536 - y_im) >>> 17, 12);

      // sparse update, proportionate NLMS
      pend_w[slot] = 0;
      pend_h[slot] = 0;
      if (n >= N_VALID && adapt_w) begin
        int     lg [8];
        longint dsum;
        int     l;
        int     f;
        longint r;
        dsum = delta;
        for (int k = 0; k < ntaps; k++) begin
          longint mag;
          longint eps;
          mag   = (w_re[k] < 0 ? -w_re[k] : w_re[k]) + (w_im[k] < 0 ? -w_im[k] : w_im[k]);
          lg[k] = msb(mag);
          if (lg[k] < gfloor)
            lg[k] = gfloor;
          eps   = (u_re[k] * u_re[k] + u_im[k] * u_im[k]) >> 12;
          dsum += eps << lg[k];
        end
        l = msb(dsum);
        f = int'(((dsum << 4) >> l) & 15);
        r = rt(f);
        for (int k = 0; k < ntaps; k++) begin
          int     sh;
          longint v_re;
          longint v_im;
          sh = l - lg[k] + mu_w - 10;
          if (sh < 0)
            sh = 0;
          if (sh > 31)
            sh = 31;
          v_re = (r * u_re[k]) >>> sh;
          v_im = (-(r * u_im[k])) >>> sh;
          dw_re[slot][k] = rnd(e_re * v_re - e_im * v_im, 16);
          dw_im[slot][k] = rnd(e_re * v_im + e_im * v_re, 16);
        end
        pend_w[slot] = 1;
      end

      // equalizer update, LMS
      if (n >= N_VALID && adapt_h) begin
        for (int j = 0; j < 4; j++) begin
          longint sr;
          longint si;
          sr = s_re[(n - j) % HDEPTH];
          si = s_im[(n - j) % HDEPTH];
          dh_re[slot][j] = rnd(e_re * sr + e_im * si, mu_h + 11);
          dh_im[slot][j] = rnd(e_im * sr - e_re * si, mu_h + 11);
        end
        pend_h[slot] = 1;
      end

      n++;
      return {e_re[11:0], e_im[11:0]};
    endfunction

  endclass

  // ==========================================================================
  // Carrier controls
  // ==========================================================================

  typedef enum int {
    CARRIER_RUNNING  = 0,
    CARRIER_STOPPING = 1,
    CARRIER_STOPPED  = 2,
    CARRIER_STARTING = 3
  } carrier_state_t;

  // CTRL_CN and the carrier fields of STATUS, as software sees them
  class fdc_control_model;

    carrier_state_t state [2];
    bit             ctrl [2];

    function new();
      for (int c = 0; c < 2; c++) begin
        state[c] = CARRIER_RUNNING;
        ctrl[c]  = 0;
      end
    endfunction

    // CTRL_CN write; returns 1 when it is refused (ERROR.busy_cN)
    function bit write_ctrl(int c, bit stop);
      if (stop ? (state[c] == CARRIER_STARTING) : (state[c] == CARRIER_STOPPING))
        return 1;
      ctrl[c] = stop;
      if (stop && state[c] == CARRIER_RUNNING)
        state[c] = CARRIER_STOPPING;
      else if (!stop && state[c] == CARRIER_STOPPED)
        state[c] = CARRIER_STARTING;
      return 0;
    endfunction

    // The agent has acknowledged the stop or restart
    function void acknowledge(int c);
      if (state[c] == CARRIER_STOPPING)
        state[c] = CARRIER_STOPPED;
      else if (state[c] == CARRIER_STARTING)
        state[c] = CARRIER_RUNNING;
    endfunction

    // rst_cfg_n leaves no request to read back, so CTRL_CN shows the
    // carrier's own condition: 1 for a stopping or stopped carrier, 0 for a
    // starting or running one. A stop or restart in flight goes on to its
    // end if the carrier had taken it before the reset (taken[c] = 1), and
    // is dropped otherwise. Carrier resets are not modelled.
    function void cfg_reset(bit taken0 = 0, bit taken1 = 0);
      bit taken [2];
      taken[0] = taken0;
      taken[1] = taken1;
      for (int c = 0; c < 2; c++) begin
        if (state[c] == CARRIER_STOPPING && !taken[c])
          state[c] = CARRIER_RUNNING;
        else if (state[c] == CARRIER_STARTING && !taken[c])
          state[c] = CARRIER_STOPPED;
        ctrl[c] = (state[c] == CARRIER_STOPPING || state[c] == CARRIER_STOPPED);
      end
    endfunction

    function logic [31:0] ctrl_word(int c);
      return {31'd0, ctrl[c]};
    endfunction

    function logic [31:0] status_word();
      return {26'd0, 2'(state[1]), 2'd0, 2'(state[0])};
    endfunction

  endclass

endpackage
