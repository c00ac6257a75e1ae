===================================================
r05 and t17: release run of 1.0
===================================================

The release run rebuilt both levels from a clean checkout of commit
``f5301e3`` with an empty ``build/`` and ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` once: the partition (run r05) and the top (run
t17) to GDS with their ECO stages, the sign-off command on both, and the
project's own checks. ``runs/signoff.csv`` is the file that this run wrote.
The design is **not signed off**: the partition misses setup, and the top
misses hold in mode shift by 14 ps (below).

Two things in the run did not go as ``make signoff`` orders them:

- The top's flow was started by hand (``make gds-gridley_fdc``) in the same
  checkout while the partition's sign-off ran, to save time. When ``make
  signoff`` reached the top, its own make built the top's detailed routing,
  final and ECO stages again, while the hand-started make was still in its
  ECO stage; that make was then stopped. The top's databases, GDS and
  reports are those of ``make signoff``'s own stages, written after the
  other make was stopped.
- The partition's clock-tree check and flat timing failed, and make then
  did not start the same checks of the top, because each step ran without
  ``-k``. They were run afterwards in the same checkout with ``make -k
  clock-tree-check-gridley_fdc flat-timing-gridley_fdc``. ``make signoff``
  now runs each step with ``-k`` (commit after ``f5301e3``).

Partition r05
=============

Flow figures at the slow corner (setup) and the fast corner (hold) from each
stage's metrics; placement with ideal clocks, global route on its
estimates, final and ECO on the flow's extraction at sign-off's corners.

======================= ========== ========== ========== ========== ==========
Figure                  Placement  Tree       Global rt. Final      ECO
======================= ========== ========== ========== ========== ==========
setup WNS (ns)          -1.041     -1.178     -1.693     -0.747     -0.638
setup TNS (ns)          -7.5       -24.2      -260.6     -18.3      -12.8
hold WNS, fast (ns)     ideal      +0.021     +0.064     +0.048     +0.048
slew / cap pins         n/a        n/a        n/a        0 / 0      0 / 0
cells                   71,794     72,880     72,988     73,010     n/a
utilization             63.2%      65.7%      65.8%      65.8%      n/a
run time (s)            972        222        211        16 + 1,753 478
======================= ========== ========== ========== ========== ==========

The final stage's run time follows detailed routing's (1,753 s). Global
routing had no overflow. The ECO added 10 cells and routed 432 nets again,
with no DRC marker and no antenna violation. The starting utilization was
54.0% (1945.92 x 982.80 um).

Sign-off (``signoff run signoff/fdc_branch.toml -j 8 --record``):

.. code-block:: text

   PASS  lock, design, size, structure, grid, placement, equiv, antenna,
         bench, parasitics, electrical, corners, crossings, coverage,
         exceptions, constrained, clocks, sdc, routing, macros, lvs, power,
         gatesim, ir, rtl, mutants, drc (3 of 3, 1,832 s), goals
   OPEN  slack        40 of 42 items passed
     fail setup/func/slow_1p08V_125C: -0.6384 ns,
          u_equalizer.u_main_product.sample_sum[8] to
          u_equalizer.u_main_product.k2_high[23]; 90 of 8964 endpoints miss,
          by 12.77 ns in all
     fail output_setup/shift/slow_1p08V_125C: -0.014337 ns,
          out_data[18]; 1 of 63 endpoints miss
   SIGNOFF OPEN fdc_branch (not signed off): 28 passed; open: slack

Figures: 57,413 synthesized cells, cell area 980,680 um2, die area
1,912,450 um2, 4.19 m of wire, 77.9 mW, hold slack +0.049 ns.

The worst path is now the complex product of the equalizer's main filter
(``k2_high``, the 5-digit Booth product of ``coef_im`` and the sample sum),
not the sparse update: its product stage placed at -0.032 ns in this run.
Electrical passes, with the SRAM clock pins buffered (record p19).

Top t17
=======

======================= ========== ========== ========== ========== ==========
Figure                  Placement  Tree       Global rt. Final      ECO
======================= ========== ========== ========== ========== ==========
setup WNS, func (ns)    +0.968     +0.037     +0.009     +0.102     +0.102
hold WNS, func fast     +0.069     +0.029     +0.033     +0.041     +0.002
hold WNS, shift fast    n/a        +0.005     +0.033     n/a        -0.044
cells                   21,925     23,136     24,338     24,352     n/a
run time (s)            48         482        246        8 + 627    256
======================= ========== ========== ========== ========== ==========

The top ran on r05's views. Global routing had no overflow; the ECO (modes
func and shift, record e02) added 61 cells and routed 123 nets again, with
no DRC marker and no antenna violation. Its hold repair found 55 endpoints
and inserted 4 buffers, and left the flow's shift hold at -0.044 ns on one
output.

Sign-off (``signoff run signoff/gridley_fdc.toml -j 8 --record``):

.. code-block:: text

   PASS  lock, design, size, placement, antenna, structure, grid,
         crossings, equiv, bench, parasitics, electrical, corners, macros,
         clocks, constrained, exceptions, sdc, routing, coverage, power,
         gatesim, ir, lvs, rtl, mutants, drc (3 of 3, 1,076 s), goals
   FAIL  slack        37 of 39 items passed
     fail hold/shift/typ_1p20V_25C: -0.003311 ns, tx1_data[22] to
          u_io_c0.tx_reg_data[46]; 1 of 4883 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.013705 ns, the same path
   OPEN  levels       the partition's report says OPEN
   SIGNOFF FAIL gridley_fdc (not signed off): 28 passed; failed: slack;
         open: levels

Figures: 19,731 synthesized cells, cell area 378,097 um2 (partitions as
macros), die area 9,158,123 um2, 344.5 mW, setup slack +0.106 ns, 24
exceptions.

The top's shift hold miss is on an input whose budget the flow times from
a reference register's arrival as a number (``modes.tcl``). The flow met it
and sign-off did not; the flow's own worst shift hold was on an output that
sign-off passed. Run t18 (record t18) took the top's ECO hold margin from
0.03 to 0.12 ns on t17's database, and sign-off then met slack.

Own checks
==========

============================== ======= ===============================================
Check                          Result  Figures
============================== ======= ===============================================
scan-shift, partition          PASS    2 chains, 2,192 and 2,193 flops, on eco.v
scan-shift, top                PASS    9 chains, 228 to 2,431 flops, both netlists
clock-tree-check, partition    FAIL    clk insertion 1.911 ns; skew 1.061 ns over
                                       0.7 ns, earliest sink a history SRAM clock pin
clock-tree-check, top          FAIL    clk_c0 insertion 4.312 ns, skew 1.133 ns;
                                       clk_c1 insertion 4.079 ns, skew 1.106 ns; the
                                       earliest sink of each is a partition's SRAM
flat-timing, partition         FAIL    func slow setup -0.638 ns (90 endpoints), shift
                                       slow setup -0.016 ns (out_data[18]); hold,
                                       recovery and removal met at every corner
flat-timing, top               FAIL    func slow setup -0.638 ns (304 endpoints, all
                                       in the partitions); func hold +0.041 ns at
                                       fast; recovery +3.349 ns, removal +0.397 ns
                                       worst; mode shift met at every corner
ir-sum                         PASS    VDD 0.2750%, VSS 0.2806% (limit 3%)
antenna-check (strict deck)    FAIL    first run: the deck could not write its report
                                       (relative path); run again with whole paths:
                                       2 gates over 220 (247.2, near x 384, y 892,
                                       inside partition u_branch3), 2 markers of
                                       Ant.b_Metal2 at 200.4
views, check-views             PASS    both sets built; LEF pins equal the netlists'
                                       ports (216 and 406 signal pins)
sim-gate                       PASS    stop-restart on t17 and r05's netlists: the
                                       same cycles as the RTL, 0 mismatches, first
                                       valid output 1,014 to 1,018 cycles after the
                                       acknowledge; build 13.0 minutes
compare-frozen                 PASS    every run matches the frozen RTL (c1972b2)
============================== ======= ===============================================

``make signoff`` ended with ``failed steps: signoff-gridley_fdc
clock-tree-check flat-timing antenna-check``. The top's clock-tree check
and flat timing were run after it in the same checkout (see above), and
the antenna check again with ``BUILD`` given as a whole path, which the
check now does itself.

The skew of both levels comes from the tree stage's new step that took
every delay buffer ahead of the SRAM clocks out (record p19): the SRAMs are
clocked up to 1.06 ns before the latest register, and the specification's
skew limit of 0.7 ns per carrier domain counts them. Without the SRAM pins,
clk_c0 spans 3.645 to 4.312 ns and clk_c1 3.314 to 4.079 ns at the top, so
clk_c1 misses 0.7 ns by itself (0.765 ns), as in run t12. The tree stage
now takes out only the delay buffers that keep each SRAM within 0.5 ns of
the latest register (commit after ``f5301e3``); on r05's placement it took
out 9 of them and the slow latency spread was 0.440 ns after the tree. No
routed run has that change yet.

The per-domain reset report of the top (flat through both levels) is in
the integration notes, Section 3.2. Partition reset timing (flat, on
sign-off's extraction of r05):

====== ====== ======= ========= ========= ========= =========== ===========
Mode   Corner Source  Rec. ends Latest    Cycle     Recovery    Removal
                                arrival             slack       slack
====== ====== ======= ========= ========= ========= =========== ===========
func   slow   rst_n   4,385     1.972 ns  7.518 ns  +2.314 ns   +1.401 ns
func   typ    rst_n   4,385     1.242 ns  7.518 ns  +3.238 ns   +0.844 ns
func   fast   rst_n   4,385     0.826 ns  7.518 ns  +3.757 ns   +0.527 ns
shift  slow   rst_n   4,385     1.972 ns  20.0 ns   +14.422 ns  +1.401 ns
shift  typ    rst_n   4,385     1.242 ns  20.0 ns   +15.346 ns  +0.844 ns
shift  fast   rst_n   4,385     0.826 ns  20.0 ns   +15.865 ns  +0.527 ns
====== ====== ======= ========= ========= ========= =========== ===========
