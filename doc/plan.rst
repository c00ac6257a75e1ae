==================================================
gridley-fdc full-duplex echo canceller: block plan
==================================================

1 Design
========

gridley-fdc removes the same-frequency echo of a dual-carrier backhaul modem
from its receive samples. The modem runs two carriers (40 MHz channels,
33.25 Mbaud) with two polarizations each, which gives four receive branches.
Each branch subtracts an estimate of its own transmitter's echo (antenna,
feeder, IF cable and radome) from its receive samples and passes the cancelled
samples east to the demodulator.

The block is built for IHP SG13G2 at 133 MHz with its own Yosys and OpenROAD
flow. It has two levels. The top level ``gridley_fdc`` holds the boundary
registers, one basis generator and one domain controller per carrier, and the
register port. The partition ``fdc_branch`` is hardened once and placed four
times as ``u_branch0`` to ``u_branch3``. Branches 0 and 1 run on carrier 0,
branches 2 and 3 on carrier 1.

1.1 Levels, clocks and modes
----------------------------

The clocks are listed below.

========== ========= ========= ==================================================
Clock      Frequency Period    Source and use
========== ========= ========= ==================================================
clk_c0     133 MHz   7.518 ns  carrier-0 converter PLL; branches 0-1 and the carrier-0 top logic
clk_c1     133 MHz   7.518 ns  carrier-1 converter PLL; branches 2-3 and the carrier-1 top logic
clk_cfg    25 MHz    40 ns     control processor; register port and domain controllers
scan_clk   50 MHz    20 ns     scan shift only
clk        133 MHz   7.518 ns  partition clock: the carrier clock in mode func, scan_clk in mode shift
========== ========= ========= ==================================================

The three functional clocks are asynchronous to each other. ``clk_c1`` (and
likewise ``clk_c0``) may stop during a synthesizer retune, but only while its
carrier is stopped (Section 6).

The block has two modes. In ``func`` the carrier and register clocks run. In
``shift`` ``test_mode`` and ``scan_en`` are 1, every clock root is switched to
``scan_clk``, every root gate is forced open and every reset is held inactive.

Timing is signed off at three corners.

================== ===============================================
Corner             Use
================== ===============================================
slow_1p08V_125C    setup, hold, recovery and removal
typ_1p20V_25C      power, IR drop, clock slew
fast_1p32V_m40C    hold and removal
================== ===============================================

Setup uncertainty is 3% of each period (0.226 ns for the carrier clocks,
1.2 ns for ``clk_cfg``, 0.6 ns for ``scan_clk``). Hold uncertainty is 50 ps.
Cells and nets carry a 5% on-chip-variation derate, early and late.

1.2 Units
---------

The design contains the following units, one module per file.

==================== ========= ================= ===============================================
Unit                 Level     Clock             Function
==================== ========= ================= ===============================================
fdc_io (x2)          top       carrier, gated    boundary registers at the west and east pins
fdc_basis (x2)       top       carrier, gated    linear, cubic and quintic basis words of both polarizations
fdc_domain_ctrl (x2) top       clk_cfg           stop and restart controller of one carrier
fdc_agent (x2)       top       carrier, ungated  carrier agent: stop state, profiles, enables, sequences
fdc_bridge (x2)      top       carrier, ungated  carrier half of the register bridge
fdc_regport          top       clk_cfg           register port, decode and top registers
fdc_bridge_request   top       clk_cfg           requesting half of a bridge, one per carrier
fdc_clock_root (x2)  top       root              scan mux, root gate and gate-enable flop of a carrier
fdc_branch (x4)      partition clk               partition top, agent control registers, field extraction
fdc_symbol_control   partition clk               symbol acceptance, cadence, refill, stage and update flags
fdc_history          partition clk               write pointer, read addresses, history copies
fdc_estimate         partition clk               w * u products, estimate, regressor energy and reciprocal
fdc_sparse_update    partition clk               proportionate NLMS step and coefficient updates
fdc_equalizer        partition clk               equalizer, cancelled output and LMS updates
fdc_complex_product  partition clk               complex product in three multiplies
fdc_live_set         partition clk               live set registers, writes, updates and swap loads
fdc_shadow_set       partition clk               shadow set behind a local clock gate
fdc_sequencer        partition clk               SAVE, LOAD and CHANGE, bank port, register access
==================== ========= ================= ===============================================

SRAMs, clock gates, clock muxes, synchronizers and the reset gate sit behind
wrapper modules (``fdc_sram_hist``, ``fdc_sram_bank``, ``fdc_clock_gate``,
``fdc_clock_mux``, ``fdc_sync``, ``fdc_reset_sync``, ``fdc_reset_gate``).

2 Data formats
==============

2.1 Samples
-----------

Transmit observations, receive samples and outputs are 24-bit complex words.
I is in bits [23:12] and Q in bits [11:0], each a 12-bit two's-complement
number read as Q1.11 (value / 2048). A symbol lasts exactly four carrier cycles
(133 MHz / 33.25 Mbaud).

2.2 Arithmetic conventions
--------------------------

The following operators are used throughout this plan and the reference model.

================= ===========================================================
Operator          Meaning
================= ===========================================================
a >>> s           arithmetic right shift (floor of a / 2^s)
rnd(a, s)         (a + 2^(s-1)) >>> s for s > 0, and a for s = 0
satN(a)           a clamped to [-2^(N-1), 2^(N-1) - 1]
usatN(a)          a clamped to [0, 2^N - 1]
msb(a)            bit index of the leading one of a > 0; msb(0) = 0
conj(a)           (a.re, -a.im)
a * b (complex)   (a.re b.re - a.im b.im, a.re b.im + a.im b.re), exact
================= ===========================================================

Every intermediate result is exact (wide enough) unless a saturation or a
shift is written.

2.3 Basis word
--------------

For a transmit observation x = (xi, xq) the basis generator forms, exactly:

.. code-block:: text

   m2  = xi*xi + xq*xq                          24 bits unsigned
   p   = usat12(rnd(m2, 11))                    |x|^2, Q1.11
   ci  = sat10(rnd(xi*p, 13))                   cubic I, Q1.9
   cq  = sat10(rnd(xq*p, 13))                   cubic Q
   p2  = usat12(rnd(p*p, 11))                   |x|^4, Q1.11
   qi  = sat10(rnd(xi*p2, 13))                  quintic I, Q1.9
   qq  = sat10(rnd(xq*p2, 13))                  quintic Q

The 64-bit basis word is laid out as follows.

======== ======== ================================
Bits     Field    Value
======== ======== ================================
[63:52]  lin_i    xi
[51:40]  lin_q    xq
[39:30]  cub_i    ci
[29:20]  cub_q    cq
[19:10]  qui_i    qi
[9:0]    qui_q    qq
======== ======== ================================

A tap reads one basis of a history word as a 12-bit complex value u, chosen by
its 2-bit basis select.

====== ========= =====================================
Select Basis     u
====== ========= =====================================
0      linear    (lin_i, lin_q)
1      cubic     (cub_i * 4, cub_q * 4)
2      quintic   (qui_i * 4, qui_q * 4)
3      linear    (lin_i, lin_q); reserved code
====== ========= =====================================

2.4 Coefficients
----------------

Sparse coefficients w_k and equalizer coefficients h_j are complex, 16 bits I
and 16 bits Q, read as Q2.14 (value / 16384). One coefficient fills one 32-bit
word with I in [31:16] and Q in [15:0]. Equalizer tap h_0 of 16384 (1.0) and
h_1 to h_3 of 0 pass the sparse estimate unchanged.

3 Signal processing
===================

3.1 Estimate and output
-----------------------

``NTAPS`` sparse taps (default 6, accepted 4 to 8) each have a delay field
dfield_k (0 to 255), a basis select bsel_k and a coefficient w_k. The delay of
tap k in symbols is d_k = D_MIN + dfield_k, with D_MIN = 2 (Section 4.3). With
u_k[n] the basis bsel_k of x[n - d_k], symbol n is processed as follows:

.. code-block:: text

   acc[n] = 1024 + sum over k of  w_k * u_k[n]          complex, exact
   s[n]   = sat16(acc[n] >>> 11)                         I and Q, Q2.14
   y[n]   = sum over j = 0..3 of  h_j * s[n - j]         complex, exact
   e[n]   = sat12(((r[n] << 17) + 65536 - y[n]) >>> 17)  I and Q, Q1.11
   out[n] = e[n]

The constant 1024 rounds the estimate to nearest, and 65536 does the same for
the output. Only h_0 s[n] lies on the receive-to-output path. The other three
products are formed while symbol n is still arriving.

3.2 Sparse taps: proportionate NLMS
-----------------------------------

Each sparse tap k gets a step proportional to its own size, quantized to a
power of two, with a floor ``gfloor``. The step is normalized by the
gain-weighted energy of the regressor. The reciprocal is a leading-one shift
and a 16-entry mantissa table. For symbol n, with w_k the coefficients that
symbol n used for its estimate and u_k its basis samples:

.. code-block:: text

   mag_k  = |w_k.re| + |w_k.im|                          17 bits
   lg_k   = max(msb(mag_k), gfloor)                      0..16
   eps_k  = (u_k.re^2 + u_k.im^2) >> 12                  0..2048
   D      = delta + sum over k of (eps_k << lg_k)        31 bits unsigned
   L      = msb(D)
   f      = ((D << 4) >> L) & 15
   R      = RT[f]
   sh_k   = min(31, max(0, L - lg_k + mu_w - 10))
   V_k    = (R * conj(u_k)) >>> sh_k                     I and Q, 20 bits
   dw_k   = rnd(e[n] * V_k, 16)                          I and Q
   w_k   <- sat16(w_k + dw_k)                            I and Q

The mantissa table is RT[f] = round(8192 / (33 + 2f)):

=== === === === === === === === === === === === === === === === ===
f   0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
RT  248 234 221 210 200 191 182 174 167 161 155 149 144 139 134 130
=== === === === === === === === === === === === === === === === ===

The product R * conj(u_k) is formed per component as (R u.re, R (-u.im)). The
last stage of the sample delay holds -u.im instead of u.im, in 13 bits because
-(-2048) does not fit in 12. The product stage therefore holds no negation
after its carry chain. With that negation the stage was the partition's worst
path in release run r10 (-0.446 ns through 30 cells at the slow corner). Both
operands are signed and extended to the 20 bits of the result, and the largest
product, 255 x 2048 = 522,240, is below 2^19. R (-u.im) thus equals -(R u.im)
for every R from 0 to 255 and u.im from -2048 to 2047. The sample delay keeps
its seven stages, and every value is used in the same cycle as before.

With x = e[n] and v = V_k the update's components are
rnd(x.re v.re - x.im v.im, 16) and rnd(x.re v.im + x.im v.re, 16).

In real terms dw_k approximates 2^-mu_w 2^lg_k e[n] conj(u_k) / D', where D'
is the gain-weighted regressor energy. The floor gfloor lets a zero tap start
to adapt.

3.3 Equalizer: LMS
------------------

.. code-block:: text

   dh_j  = rnd(e[n] * conj(s[n - j]), mu_h + 11)         I and Q
   h_j  <- sat16(h_j + dh_j)                             I and Q

3.4 Step sizes
--------------

The step fields come from the live set (Section 5.1).

========= ====== =====================================================
Field     Bits   Meaning
========= ====== =====================================================
mu_w      4      sparse step, 2^-mu_w
mu_h      4      equalizer step, 2^-(mu_h + 11) in integer units
gfloor    4      smallest proportionate exponent
delta     16     regularization added to D
========= ====== =====================================================

3.5 When an update applies
--------------------------

The adaptation loop is delayed by the pipeline, and the model uses exactly the
delays below.

================ ============ ==================================================
Group            Loop delay   Rule
================ ============ ==================================================
w_0 .. w_(N-1)   3 symbols    symbol m uses w with every update from e[n], n <= m - 3
h_0 .. h_3       3 symbols    symbol m uses h with every update from e[n], n <= m - 3
================ ============ ==================================================

The update from e[n] uses the w_k, u_k and s values of symbol n itself, and is
added to the coefficient as it stands when the update is written (which
already holds the updates of earlier errors). An update from e[n] is applied
only when all of these hold:

- symbol n is valid (n >= N_VALID, Section 4.4) and was not dropped;
- the enable of its group (``ADAPT`` bit 0 for w, bit 1 for h) was 1 when
  symbol n started;
- no profile swap has happened since symbol n started (Section 5.3).

A live set register write to a coefficient made in the cycle in which an
update of it is written replaces the value, and that update is lost. An
update written in a later cycle adds to the written value (Section 4.2). The
frozen RTL behaves the same. The reference model does not model register
writes during adaptation, and the top bench makes none, so this case is
checked against the frozen RTL alone (Section 12).

4 Branch timing
===============

4.1 Symbol timing and cadence
-----------------------------

Each branch times its own symbols from its own ``rx_valid``, so the two
branches of a carrier may run at any relative phase. Cycle 0 of symbol n is
the cycle in which the partition's receive input register holds r[n]; the
partition pin ``rx_valid`` is high in cycle -1.

Accepted symbols must start exactly four cycles apart. An ``rx_valid`` that
comes one to three cycles after the previous accepted one is dropped and sets
the branch's cadence flag. One that comes later than four cycles is accepted
and also sets the flag. After a late symbol the loop delays of Section 3.5 no
longer hold, so the outputs are outside the reference model until the next
reset. A branch that has accepted no symbol for 20 cycles is idle. By then
every output has left the partition and every update has landed.

4.2 Cycle table
---------------

The table gives every read and write of the branch's state for symbol n, in
cycles from cycle 0 of that symbol. Slot j (0, 1, 2) serves taps j, j + 3 and
j + 6, one from each history copy.

===== ==============================================================================
Cycle Action
===== ==============================================================================
-1    ``rx_valid`` at the pin; history write loaded into the SRAM input registers
0     history write of the basis word at address wp[n]; dfield of slot 0 read
1     history read, slot 0; dfield of slot 1 read
2     history read, slot 1; slot 0 read data selected by bsel and registered (u); dfield of slot 2 read
3     history read, slot 2; slot 0: w and gfloor read, partial products of w * u and of eps, lg formed
4     slot 1 as slot 0 in cycle 3; slot 0 products completed
5     slot 2 as slot 0 in cycle 3; slot 1 completed; slot 0 accumulated; delta read; h_1 read
6     slot 2 completed; slot 1 accumulated; h_1 * s[n-1] begun; h_2 read
7     slot 2 accumulated, acc[n] and D complete; h_2 * s[n-2] begun; h_3 read
8     s[n] formed; h_3 * s[n-3] begun; h_0 read
9     h_0 * s[n] begun; L, f and RT[f] formed; mu_w read
10    h_0 * s[n] completed; P[n] = h_1 s[n-1] + h_2 s[n-2] + h_3 s[n-3] complete; R * conj(u) of slot 0
11    y[n] = h_0 s[n] + P[n] and e[n] formed
12    out[n] in the partition output register; mu_h read; update products of slot 0 begun; w of slot 0 read for its update
13    update products of slot 1 begun; w of slot 1 read for its update; w + dw of slot 0 registered; equalizer update of h_1 begun in cycle 12, h_2 in 13, h_3 in 14, h_0 in 15
14    w of slot 0 written (taps 0, 3, 6); w of slot 2 read for its update; w + dw of slot 1 registered; h_1 written
15    w of slot 1 written; w + dw of slot 2 registered; h_2 written
16    w of slot 2 written; h_3 written
17    h_0 written
===== ==============================================================================

"Written" means the new value is in the register from the start of the
following cycle. Every product is formed in two register stages, partial
products and then their sum, because no single-cycle multiplier of these
widths meets 7.518 ns at the slow corner. The equalizer products use three
multiplies, and the sums of operand parts that they need are registered with
the operands in the read cycle, one cycle before the partial products. With
symbols four cycles apart, symbol n + 3 reads w of slot j in cycle 15 + j and
h_1, h_2, h_3 and h_0 in cycles 17, 18, 19 and 20, while symbol n + 2 reads
them four cycles earlier, before the writes, so the loop delays of Section 3.5
follow. The first update of every error lands three cycles after e[n] is
formed and the last six cycles after, within the 12-cycle limit of the
specification.

The partial products of the estimate (w * u), the sparse update
(e[n] * step), the equalizer's LMS products (e * conj(s)) and the complex
products of the equalizer are formed by one unit (``fdc_booth_product``)
from radix-4 Booth digits of the narrow operand. Each operand x of the
narrow side is split at bit k (6 for 12-bit operands, 8 for 16- and 17-bit
ones) into two digit windows: the low window {x[k-1:0], 0} gives the
product with x[k-1:0] read as signed, and the high window x[top:k-1] the
product with x[top:k] read as signed plus x[k-1]. The two add up as

.. code-block:: text

   2^k * (x[top:k] + x[k-1]) + (x[k-1:0] - 2^k * x[k-1]) = x

so the registered high and low products and their sum in the next cycle
are as before, and only the split between the two registers differs. Each
digit selects 0, b or 2b of the wide operand b, inverted when negative,
and the +1 of each inversion is a row of its own. A window of three digits
gives four rows, against the ten rows that synthesis made by Booth-encoding
the wider operand of a '*'. In the partition (runs r04 and p18, placed at
the slow corner) this took synthesis from 65,443 to 57,416 cells and the
sparse update's product stage from -0.789 to -0.429 ns.

The sparse update has a register stage ahead of its write. In cycle 12 + j
the operand register of slot j takes the live register's next value, so it
holds w as the live register holds it in cycle 13 + j. A live set register
write made in cycle 12 + j or earlier is therefore in the operand. The
operand enters the rounded update sum at bit 16, and w + dw is registered in
cycle 13 + j. The write cycle 14 + j then holds only the saturation and the
live set's selects. With the add in the write cycle as well, that cycle
missed setup at the slow corner (run r02).

Adding w before the rounding gives exactly the result of Section 3.2. For an
integer w and any update sum P,

.. code-block:: text

   floor((w 2^16 + 2^15 + P) / 2^16) = w + floor((2^15 + P) / 2^16) = w + rnd(P, 16)

because a whole number moves out of a floor unchanged. Ties round up with
either w, odd or even, and sat16 is applied to the same 19-bit value as
before.

Between the read and the write only a register write made in cycle 13 + j
can change the tap. The tap's previous update is written in cycle 10 + j, and
a swap copy discards the update (Section 5.3). The write in cycle 13 + j is
bypassed. The sum unit of a slot serves its three taps in turn, one tap per
cycle, so one second sum per slot is formed on the write data and selected
when the write's index is the tap being summed. A register write always
replaces the whole word (I and Q). The bypass sum uses the same products as
the normal one, and whether a result is written at all is decided by the
update flag in cycle 14 + j alone. With ``ADAPT`` bit 0 clear, on a symbol
before N_VALID or after a discard, the register write therefore stands
unchanged. The bypass needs no spacing between register writes. A reload
after a restart and every profile load are swap copies, not register writes.

The table gives the outcome of a register write to tap k of slot j against
the update of symbol n, by the cycle of symbol n in which the write is made
(its value is in the register from the following cycle).

============= ============================================================
Write cycle   Outcome
============= ============================================================
up to 12 + j  the update is added to the written value (operand read)
13 + j        the update is added to the written value (bypass)
14 + j        the written value replaces the update, which is lost
15 + j on     the written value replaces the updated one
============= ============================================================

The frozen RTL (Section 12) gives the same outcome in every row.

A swap copy of w overrides a register write and an update written in its own
cycle, and it clears the update flags of every symbol then in cycles 3 to 15,
so no later update of an earlier symbol is written. A live set write cannot
meet the copy, because it is refused from the snapshot to the end of the
swap. A reset clears the operand, sum and flag registers with the live set,
so nothing computed before a reset is written after it. A stop drains the
branch before the save (Section 6.3), and the save reads the live registers,
not the operand or the sum.

4.3 History and D_MIN
---------------------

Each history copy is a 256x64 single-port SRAM (``RM_IHPSG13_1P_256x64_c2_bm_bist``)
with its address, data and controls in registers beside the macro and its read
data registered at the macro. Two copies serve up to six taps and three copies
serve seven or eight. Tap k is read from copy k / 3 in slot k mod 3. In cycle 0
of symbol n the basis word held in the copy's data register is written at
address wp[n] = n mod 256, and slot j reads tap k at address
(wp[n] - dfield_k) mod 256.

The macro stores the basis word in its own bit order, so that the three
fields that one bit of u is selected from (linear, cubic and quintic) sit on
neighbouring data pins. For b from 0 to 9, positions 3b, 3b + 1 and 3b + 2
hold qui_q[b], cub_q[b] and lin_q[b + 2], and positions 34 + 3b to 36 + 3b
hold qui_i[b], cub_i[b] and lin_i[b + 2]. Positions 30, 31, 32 and 33 hold
lin_q[0], lin_q[1], lin_i[0] and lin_i[1]. The order is wiring at the
macro's data pins and changes no value that leaves the copy.

The basis word of x[n] is ready in the partition's write-data registers from
cycle 7 or 8 of symbol n, depending on the basis generator's slot parity
(Section 4.5), and stays there until cycle 10 or 11. It is therefore written in
cycle 0 of symbol n + 2 (cycle 8). A tap with dfield = 0 reads the word written
in its own symbol, which is x[n - 2], so D_MIN = 2 and the delay range is 2 to
257 symbols.

4.4 Refill and valid outputs
----------------------------

The symbol count n starts at 0 with the first symbol accepted after the
branch's reset ends. The estimate of symbol n reads history words of
x[n - 2 - 255] at the oldest, and y[n] uses s[n - 3]. Every word that a valid
output depends on has been written since the reset when n >= N_VALID with

.. code-block:: text

   N_VALID = D_MIN + 255 + 3 = 260

``out_valid`` is 1 for every accepted symbol n >= N_VALID and 0 otherwise, and
``out_data`` is 0 whenever ``out_valid`` is 0. Adaptation runs only on valid
symbols. The first valid output leaves the block 260 x 4 + 15 = 1055 cycles
after the first accepted symbol reaches the pins.

4.5 Basis generator schedule
----------------------------

One datapath per carrier serves both polarizations. The west boundary
registers hold each transmit observation from the cycle after its valid until
the next valid. The datapath takes polarization 0 in even cycles and
polarization 1 in odd cycles of a free-running slot counter, each in the first
matching cycle after the observation was registered, so the wait w is 0 or 1
cycles. The word then passes six register stages (squares, p, the cubic
products and p*p, their rounding, the quintic products, the output register).
One 64-bit output register feeds both partitions of the carrier, each with its
own ``bas_valid``.

Each product of two 12-bit operands is formed from 6-bit halves. With
x = 64a + b and p = 64c + d, where a is signed and b, c and d are unsigned,

.. code-block:: text

   x*p = 4096*a*c + b*d + 64*(a*d + b*c)        0 <= b*d < 4096

so a*c and b*d fill one register side by side without an addition. A
product stage therefore forms only 6x6 products, and the following stage
adds the two (squares, p*p) or three (cubic, quintic) registered terms
together with its rounding. p is held in three registers and p2 in two,
so that no copy drives more than four products. Before this split each
product stage formed two 12x6 partial products and ended with -0.02 to
0.28 ns of setup slack at top placement, which left no margin for the
clock skew of Section 9.1 (run t12, record t13).

4.6 Latency
-----------

The receive path passes the west boundary register, the partition's input
register, the pipeline of Section 4.2, the partition's output register and the
east boundary register. A receive sample on the pins in cycle T leaves as an
output on the pins in cycle T + 15, in every branch and at every relative
phase of the polarizations.

=========================================== ===========
Stage                                       Cycle
=========================================== ===========
rxB_data and rxB_valid on the pins          T
west boundary register                      T + 1
partition input register (cycle 0)          T + 2
partition output register (cycle 12)        T + 14
east boundary register, outB_data on pins   T + 15
=========================================== ===========

The latency limit of the specification is 16 cycles. The one spare cycle is
kept for the top's own routing of the receive samples across the column.

5 Tap bank and profiles
=======================

5.1 Live set and bank layout
----------------------------

A branch's live set is everything that a reset clears and that the branch needs
to resume. The tap bank (``RM_IHPSG13_1P_256x32_c2_bm_bist``) holds 16 sets of
16 words, one set per transmit profile, set s at addresses 16s to 16s + 15.
The live set registers are read and written through the same 16-word layout.
The bank keeps its sets through a reset, so no input of the macro changes
between clock edges while its clock runs: its port registers have no reset,
and a clock gate at the macro, whose enable the reset clears, stops the
macro's clock from the first edge after the reset reaches it until the
reset ends.

===== ================================================================
Word  Contents
===== ================================================================
0-7   w_0 to w_7 (I [31:16], Q [15:0])
8-11  h_0 to h_3
12    dfield_0 [7:0], dfield_1 [15:8], dfield_2 [23:16], dfield_3 [31:24]
13    dfield_4 to dfield_7, as word 12
14    bsel_k in bits [2k+1:2k], k = 0 to 7; [31:16] zero
15    mu_w [3:0], mu_h [7:4], gfloor [11:8], [15:12] zero, delta [31:16]
===== ================================================================

Fields of taps k >= ``NTAPS`` and the zero fields have no live register. They
read as 0, writes to them are dropped, and a save writes them as 0. A reset
clears every live register to 0.

5.2 Sequences
-------------

The carrier agent gives a branch one of three commands. The branch runs it
with the bank to itself, and a register window access that arrives meanwhile
waits until the sequence ends.

======== ================================================================================
Command  Steps
======== ================================================================================
SAVE     snapshot the live set into the shadow set, then write the 16 shadow words to slot P
LOAD     read the 16 words of slot Q into the shadow set, then swap it in
CHANGE   snapshot, write slot P, read slot Q into the shadow set, then swap it in
======== ================================================================================

P is the live profile and Q the new one. SAVE is given only to a drained
branch (Section 6), so its snapshot is the set after every update of every
output symbol.

CHANGE takes its snapshot of the values held in cycle 6 of the first symbol
m whose ``rx_valid`` comes at least one cycle after ``ctl_cmd_valid``. The snapshot holds every update from e[n],
n <= m - 3, and none later. The 16 writes follow in cycles 7 to 22 (or up to
two cycles later after a window access) and the 16 reads after them, so the
shadow set is full by cycle 42. The swap happens at symbol S = m + 11.

LOAD reads from the cycle after the command. The swap happens at the first
symbol whose ``rx_valid`` comes 20 or more cycles after ``ctl_cmd_valid`` (21
when a window access's ``cfg_req`` comes with the command).

If the branch is idle when a snapshot or swap is due, it happens at once, and
the next symbol to start counts as m or S.

5.3 Swap
--------

The swap is pipelined so that symbols before S use the old set and symbols
from S on use the new set, every field included. Each group is copied from the
shadow set so that it holds the new value from the cycle below of symbol S,
which is the first cycle in which symbol S reads it and later than every read
by symbol S - 1.

================================== ==========================
Group                              New value held from cycle
================================== ==========================
dfield                             0
bsel, gfloor                       2
w                                  3
delta, h                           5
mu_w                               9
mu_h                               12
================================== ==========================

Every symbol carries the set it started with. An update from a symbol that
started before S is applied if it lands before its group is copied, where it
serves the last symbols of the old set as Section 3.5 requires, and is
discarded if it lands later. No error of the old set therefore moves a
coefficient of the new one, and the updates of the new set begin with e[S].
In model terms, symbols before S follow Section 3.5 with the old set, and
symbols from S on use the new set with the updates from e[n], n >= S, only.
The branch's ``SWAP_SYM`` register holds S after the swap.

A live set register write is refused with the error response when its
``cfg_req`` comes at or after the cycle of a LOAD's ``ctl_cmd_valid``, or
cycle 5 of a CHANGE's symbol m (the cycle of ``ctl_cmd_valid`` on an idle
branch), and up to two cycles before ``ctl_done``, because it would reach
neither the saved slot nor the new set.

5.4 Live set valid
------------------

The agent keeps a live-set-valid flag per branch, cleared by ``rst_cN_n``
alone. It is set when a LOAD or CHANGE completes and by any accepted write to
offsets 0x10 to 0x1F, fields without a register included. While it is clear, a
profile change gives LOAD (no save), a stop saves nothing and a restart
reloads nothing. A carrier reset therefore never overwrites a prepared bank
set with a cleared live set. After a reset during the 16 writes of a SAVE or
CHANGE, each word of slot P holds its old or its new value.

5.5 Profile change
------------------

Writing a branch's ``PROFILE`` register with profile Q starts a change. The
write is acknowledged at once and the change runs in the background with
``PROFILE.busy`` set. A write of the live profile number while the live set is
valid has no effect. A write while a change of that branch is busy, or while
the carrier is stopping, stopped or starting, is refused with the error
response. The live profile number in the agent changes at the swap.

6 Clock stop and restart
========================

6.1 Clock and reset structure
-----------------------------

Each carrier has one clock root. The ``clk_cN`` pin passes a clock mux
(``scan_clk`` when ``test_mode`` is 1) to the ungated root, and then one root
gate (``sg13g2_slgcp_1``, test enable ``test_mode``) to the gated tree. The
gated tree clocks the carrier's boundary registers, basis generator and both
partitions. The agent, the bridge's carrier half and the reset synchronizer
run from the ungated root, because they must work while the gate is closed.
Except for the gate-enable flop beside the root gate, these ungated flops are
balanced to the latency of the gated leaves. ``clk_cfg`` also passes a clock
mux to ``scan_clk`` in shift mode.

Each carrier's reset comes from ``rst_cN_n`` through one two-stage
synchronizer on the ungated root. The agent is reset by the synchronizer's
output alone. The rest of the carrier (boundary registers, basis generator,
both partitions) is reset by that output gated by the agent's hold flop. Both
are forced inactive while ``test_mode`` is 1. ``rst_cfg_n`` has its own
synchronizer on ``clk_cfg``.

6.2 Controller and agent
------------------------

The controller (``clk_cfg``) and the agent (carrier, ungated) exchange one
command at a time over a four-phase handshake. The controller raises ``req``
with the command bit (stop or run) stable, the agent answers with ``ack`` when
the command is complete, ``req`` falls, then ``ack`` falls. The controller
takes ``ack`` once it has seen it in two cycles, so an acknowledge cut short
by a carrier reset is not taken. The agent accepts a command only after it has
seen ``req`` low since its own reset ended, so a request left over from before
a carrier reset is never performed. The agent's ``stopping`` and ``stopped``
flags and the synchronizer output are synchronized into ``clk_cfg``. The two
flags give the carrier's condition with one flag changing at each step:
neither for running, ``stopping`` for stopping, both for stopped and
``stopped`` alone for starting.

6.3 Stop sequence
-----------------

Software writes ``CTRL_CN`` with bit 0 set. The controller sends a stop
command and the agent performs these steps:

1. Set ``stopping``. While ``stopping`` or ``stopped`` is set, the bridge's
   carrier half refuses every new access to the carrier with the error
   response. The agent waits until an access already
   accepted has completed.
2. Wait until no profile change of either branch is busy.
3. Raise ``freeze``. From its next symbol on, each branch drops every symbol
   (no history write, no output, no update). The agent waits until both
   branches are drained: 20 cycles without an accepted symbol, so that every
   output has left the partition and every update has landed.
4. Give SAVE to each branch whose live set is valid, and wait for both.
5. Close the root gate and wait two cycles.
6. Set the hold, which resets the rest of the carrier, and set ``stopped``.
7. Raise ``ack``. The controller shows the carrier as stopped.

The last output delivered is that of the last symbol a branch accepted before
``freeze``, and the saved set holds every update from every output that was
delivered. Because outputs drain in step 3, the east registers have clocked
``outB_valid`` low before the gate closes. ``clk_cN`` may stop once the
carrier shows stopped.

6.4 Restart sequence
--------------------

Software writes ``CTRL_CN`` with bit 0 clear. The controller sends a run
command, which waits in the agent's request synchronizer until ``clk_cN``
returns. The agent then:

1. Clears ``stopping``, the hold and ``freeze``, and waits two cycles.
2. Opens the root gate and waits two cycles.
3. Gives LOAD of its live profile to each branch whose live set is valid, and
   waits for both.
4. Clears ``stopped`` and raises ``ack``. The controller shows the carrier as
   running.

History refill starts with the first symbol after the gate opens. The first
valid output comes 260 symbols later (Section 4.4), about 1,060 cycles after
the acknowledge, within the specification's 1,100. From it on, outputs are
bit-exact with the reference model started from the saved set at symbol 260,
with the history filled from the symbols received since the restart.

6.5 Carrier reset
-----------------

A ``rst_cN_n`` pulse resets the agent and everything behind the hold. It ends
any stop: the gate opens, the hold clears, the live profiles return to 0, the
adaptation enables and live-set-valid flags clear, and the branches restart
from a cleared live set without a reload. When the controller sees the
carrier's reset, it withdraws a command in progress, sets the carrier's abort
flag and shows the carrier as running. A carrier reset leaves the other
carrier and the ``clk_cfg`` domain unchanged.

6.6 Reset of clk_cfg
--------------------

A ``rst_cfg_n`` pulse resets the register port, the controllers and the
requesting halves of the bridges. An access in progress is not acknowledged.
In the carrier it is either performed completely or not at all (Section 7.3).
After the reset the controller reads each agent's ``stopping`` and
``stopped`` flags, takes the condition they give as the carrier's state and
sets ``CTRL_CN`` from it (1 for stopping and stopped) before the port accepts
a request. A stopped carrier stays stopped, a running one keeps running, and a
stop or restart that the agent had taken goes on to its end. Both carriers
carry on undisturbed.

6.7 Minimum reset lengths
-------------------------

Each reset pin must be held low for at least the time below. Assertion is
asynchronous and reaches every reset flop of the domain within one cycle
(Section 9.2). The length ensures that the other domains see the reset where
they must.

=========== ========== ==================================================================
Reset       Minimum    Reason
=========== ========== ==================================================================
rst_c0_n    160 ns     the controller (clk_cfg, 40 ns) must sample the carrier's reset
rst_c1_n    160 ns     as rst_c0_n
rst_cfg_n   80 ns      two clk_cfg cycles clear the synchronizer and the port
=========== ========== ==================================================================

At power-up all three resets are asserted together. A carrier reset must be
released while its clock runs for the carrier to leave reset.

7 Register port
===============

7.1 Handshake
-------------

The port is synchronous to ``clk_cfg`` with a four-phase handshake.
``reg_req`` rises with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable; the
block raises ``reg_ack`` with ``reg_rdata`` for a read; ``reg_req`` falls; then
``reg_ack`` falls. Addresses are word addresses. Every access is acknowledged.
One that cannot be performed returns zero, drops the write and sets a sticky
flag in ``ERROR``. Ports, registers and the order of colliding requests are in
the interface specification.

7.2 Bridges
-----------

Each carrier has one bridge from ``clk_cfg``. Its requesting half sends
``req`` with the payload held stable, and its carrier half, on the ungated
carrier root, answers with ``ack`` and the read data. The answer's error flag
and read data have no reset and hold through a carrier reset, and the
requesting half takes them once it has seen ``ack`` in two cycles, so an
acknowledge cut short by a carrier reset is never read as an answer. An access to a carrier
that is stopping, stopped or in reset (as synchronized into ``clk_cfg``)
completes at once with the error response, and one in flight when the carrier
enters reset or shows stopped ends with the same response. The port never
waits on a stopped carrier.

7.3 Commit rule
---------------

The carrier half accepts a request only after it has seen ``req`` low since
its own reset ended. It captures the payload in the first cycle it sees
``req`` and performs the access only after it has seen ``req`` high in four
further cycles. A ``rst_cfg_n`` that clears ``req`` and the payload flops
clears ``req`` at the carrier side within three carrier cycles of the earliest
payload change, so a payload captured in a partly cleared state is never
performed. A partition access that is already in flight when ``req`` falls
completes in the partition, but its response is discarded, so that it never
answers the next request.

8 Floorplan
===========

8.1 Partition
-------------

The partition is a rectangle about twice as wide as tall. History copy A lies
along the north edge from the west corner and the tap bank along the north
edge at the east end, both R0 with pins facing south. History copy B lies
along the south edge from the west corner, mirrored (MX) with its pins facing
north. The logic fills the band between the macro rows and the south-east
corner. The input pins are on the west edge in the band between the macros,
and the outputs to the demodulator on the east edge. The clock and reset pins
sit at the middle of the west edge, so that the top reaches both partitions
of a carrier over equal distances. Partitions route on Metal1 to Metal5, with
their power grid on Metal5 and TopMetal1. The SRAM power pins (Metal4) are
crossed by Metal5 straps.

The outline is set from the cell area after synthesis. The utilization is the
cell area of the synthesized netlist plus the macro area, over the core area,
and starts at 54% (Section 11.2).

.. code-block:: text

   macro area  = 2 x 784.48 x 118.78 + 416.64 x 118.78 = 235,853 um2
   core area   = (cell area + macro area) / 0.54
   core height = sqrt(core area / 2), core width = 2 x core height

The measured cell area and the resulting outline are recorded in the run
records.

8.2 Top
-------

The die is a rectangle. The top's own logic lies in a west column. The four
partitions are stacked north to south to its east, ``u_branch0`` at the north,
all R0, with channels of 20 um between them and along the north and south
edges (20.8 um at the south), and a 40 um east strip for the output
registers. Each carrier's hub
(basis generator, agent, bridge, root gate and reset synchronizer) lies in the
column level with the channel between its two partitions, so both partitions'
clock and reset pins are at the same distance. The scan mux and the root gate
of each carrier are fixed side by side at the partitions' west edge, level with
that channel. The register port sits at the south end of the column. Each east
output pin is level with the partition pin that feeds it, so that the output
registers in the east strip are reached straight across. The top routes signals on Metal1 to Metal5 and adds
TopMetal2 for power, joining the partitions' TopMetal1 pins.

9 Budgets
=========

9.1 Clock
---------

Clock figures are at the slow corner with the 5% derate applied.

=================================================== ============================
Budget                                              Plan
=================================================== ============================
insertion delay, carrier pin to any flop or SRAM    top 2.2 ns + partition 2.5 ns, 4.94 ns derated (limit 5.1 ns)
skew per carrier domain, partitions and top logic   0.4 ns raw, 0.68 ns derated (limit 0.7 ns)
port registers of one carrier                       within 150 ps of their mean
=================================================== ============================

Each SRAM of a partition is clocked ahead of the partition's registers on
purpose, by at most 0.4 ns against the latest register. Its read path (5.2 ns
from the clock to the data at the slow corner) binds, while the paths into
the SRAM have over 4 ns of setup slack and gain hold from the early clock.
The SRAM clock pins count in the carrier's skew, so the 0.4 ns leaves the
top's trees the rest of the 0.7 ns limit.

9.2 Reset
---------

Each carrier's reset leaves one synchronizer and must reach every flop of the
carrier's top logic and both partitions within one cycle. The synchronizer
and the agent's hold flop are clocked as balanced leaves, so the budget
counts from the same clock arrival as the loads.

=========================================== =========
Segment at the slow corner                   Budget
=========================================== =========
synchronizer clock to output                 0.5 ns
top reset tree, to the partition pins        2.0 ns
partition reset tree                         4.0 ns
recovery and uncertainty                     0.5 ns
total, against 7.518 ns                      7.0 ns
=========================================== =========

The partition constraints give ``rst_n`` an arrival of 2.5 ns, the first two
rows, and an earliest arrival of 0 ns. The 2.5 ns is also the least input
delay that the specification allows at a partition pin.

Each reset net is a tree of kept buffers, built after electrical repair in
placement. The leaves and the levels above them drive clusters of at most
eight loads (``sg13g2_buf_8``), one ``sg13g2_buf_16`` at the driver is the
root, and a repeater (``sg13g2_buf_16``) is placed every 400 um of a longer
connection. A leaf cluster spans at most 200 um. At the top the reset gate in the hub drives the root, the
partition pins hang on the root over their own repeaters, and the top's own
flops on the clustered levels. Repair, hold repair and the clock tree builder
leave the tree cells and nets alone.

On placement parasitics, the partition tree of run p15 has 643 buffers in
nine stages and reaches its last flop 1.97 ns after ``rst_n``. The top of run
t15 reaches the partition pins 1.75 ns after the synchronizer's clock edge,
with slews of at most 0.31 ns in either tree.

At the fast corner the shortest reset path must exceed the clock skew between
the synchronizer or hold flop and its loads plus the removal time (about
0.35 ns). It is met by the clock arrival of those flops, never by delay cells
on the reset path.

9.3 Ports
---------

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay does not consume them.

============================================= ==============================
Interface                                     Budget
============================================= ==============================
west inputs (txB, rxB)                        3.4 ns input delay
east outputs (outB)                           3.0 ns output delay
register port (reg_*)                         20 ns input and output delay
partition inputs from top registers           arrive 2.5 ns after the clock
partition outputs to the east strip           2.5 ns after the partition's register
SRAM read (5.2 ns clock to output, slow)      captured by a register at the macro
============================================= ==============================

Crossings between clocks and asynchronous inputs are bounded by
``set_max_delay -ignore_clock_latency`` of at most 7.5 ns together with
``set_false_path -hold``.

9.4 Electrical limits
---------------------

Every level's constraints limit the transition to 0.75 ns on data nets and
0.5 ns on clock nets, and the load of a driver to 0.2 pF, below the
library's 2.5 ns and 0.3 pF. A drive-1 NAND2 at the slow corner with 39 fF
of load takes 0.29 ns from an input transition of 0.17 ns and 0.50 ns from
0.64 ns (library tables), so every slow edge costs the next stage about
0.2 ns. The repair before routing works to these limits with its margins,
which sizes and buffers weak drivers on long nets there, before the routed
ECO. The limits are a tenth of the carrier period for data and leave the
SRAM clock pins (0.6 ns in their Liberty) their margin.

10 Scan
=======

Every flop except the synchronizer stages and the root gates' enable flops is
a scan flop. Each partition has two chains. The top has nine: chains 0 to 3 pass
through partitions 0 and 1 and the ``clk_c0`` top logic, chains 4 to 7 through
partitions 2 and 3 and the ``clk_c1`` top logic, and chain 8 holds the
``clk_cfg`` logic. No chain crosses a clock root, so no lockup latch is
needed. Local clock gates take ``scan_en`` as test enable and the root gates
take ``test_mode``.

11 Sizes from synthesis
=======================

11.1 Cell counts and NTAPS
--------------------------

The partition was synthesized at three tap counts with the project flow.
Logic cells exclude buffers and ties. The sparse products are shared by the
three slots of each history copy, so four to six taps use the same datapath
and only a third copy (seven or eight taps) adds one.

====== ============== ============ ======= ====================
NTAPS  History copies Total cells  Flops   SRAMs (four branches)
====== ============== ============ ======= ====================
4      2              63,280       4,183   12
6      2              63,794       4,366   12
8      3              83,275       5,451   16
====== ============== ============ ======= ====================

``NTAPS`` stays at 6. It gives the planned 12 SRAMs, and four taps would
save under 1% of the cells while giving up two taps. At the RTL freeze the
partition has 63,002 logic cells (4,385 flops) and the top 19,414 logic
cells (2,006 flops), 271,422 logic cells in all against the estimate of
86,000 (the first synthesis at six taps gave 61,053 and 18,451). The estimate assumed compact multipliers. Without a full-adder cell
in the library, and with every product split into two register stages for
the clock, the twenty real products of a branch make up most of its cells,
and the tap count moves the total by under 1%. The sign-off command counts
65,729 cells in the partition at the freeze, so the planned size is
corrected to about 66,000 cells per partition, and the size bar of the
specification for the partition becomes 132,000 cells, twice that figure.
No function is added or removed for size.

11.2 Outlines
-------------

The partition's outline is sized for the specification's starting
utilization of 54%, from the cell area after synthesis and the removal of
ABC's buffers, and the macro area. The netlist mapped for depth (record p29)
has 801,526 um2 of cells and 235,850 um2 of SRAM, which gives the following
outline.

.. code-block:: text

   core area   = (801,526 + 235,850) / 0.54 = 1,921,065 um2
   core        = 4,078 sites x 259 rows = 1,957.44 x 979.02 um = 1,916,373 um2
   die         = 1,977.60 x 1,001.70 um (core margins 10.08 um and 11.34 um)
   start       = 54.1%

The floorplan check fails when the start is more than one point from 54%,
so a change in cell area that moves the start out of 53% to 55% needs a new
outline. The top follows the partition column: four partitions with 20 um
channels between them and along the north edge and 20.8 um along the south
edge, the 40 um east strip and a 285.44 um west column, 2,303.04 x 4,107.60
um. The freeze outlines (2,024.64 x 1,028.16 um and 2,350.08 x 4,213.44 um)
started the Booth netlist of record p18 at 49.5%.

12 RTL freeze
=============

The RTL is frozen at commit ``c1972b2`` (bridge response of an access cut by
``rst_cfg_n``). From then on an RTL change needs a reason from a report, a
review or a failing test, and the reason is written in its commit message.

A change after the freeze that keeps the behavior must give the same value at
every output port of the partition and in every live set word in every cycle
as the frozen RTL under the same stimulus. ``make compare-frozen`` runs the
partition beside its frozen twin at NTAPS 4 to 8 with random stimulus and
with a directed run. The directed run places register writes, swaps, resets
and stop requests in every cycle of the update window of every tap, and it
fails if a listed case is never hit. The top bench carries a frozen twin in
each partition as well. Two changes of this kind have been made since the
freeze: the register stage of the sparse coefficient write (Section 4.2) and
the negated sample of the sparse update's product stage (Section 3.2).
