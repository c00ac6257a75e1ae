=====================================================
r15, t27, t28: release run of the reset fixes
=====================================================

Release 1.4 lays out the reset fixes of the tap bank, the bridge and the
stop and restart control (design review, Section 7). The build machine was
new and its build folder empty.

- **Run r15 (partition)**: ``make gds-fdc_branch`` and the partition's
  three timing views at ``THREADS=8``, from a clean clone of commit
  ``8d10036`` into an empty build folder, started at 13:35; 5,419 s. The
  partition's inputs (``rtl/common``, ``rtl/branch``, its settings, SDC and
  stage scripts) are the same at every later commit of this release.
- **Run t27 (top)**: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
  the same clone, pulled to commit ``f68556b``, started at 15:07. Every
  partition stage was up to date by its inputs' content, so the command ran
  the partition's sign-off, the top's flow and the top's sign-off. It was
  stopped in its own checks at 16:05 to mend the top's ECO (below).
- **Run t28 (top)**: the clone pulled to commit ``d15c323``, whose only
  change to a flow input is the top ECO's ``eco_keep_size``. ``make
  gds-gridley_fdc THREADS=8`` reran the top's ECO and GDS from t27's final
  database (652 s). The steps of ``make signoff`` after the partition's
  sign-off then ran in order on the same build folder: the top's sign-off
  with ``--record`` and the project's own checks.

``runs/signoff.csv`` holds r15's and t28's figures.

Partition r15
=============

The partition started at 54.0% of its core. Setup by stage at the slow
corner:

==================================== ============ ============ ============
Stage (slow corner)                  r13          r15          Parasitics
==================================== ============ ============ ============
placement, after repair              +0.007 ns    +0.012 ns    placement
tree                                 -0.055 ns    -0.127 ns    placement
global route                         -0.735 ns    -1.149 ns    global route
final, before the ECO                -1.104 ns    -0.882 ns    extracted
after the ECO (sign-off)             -2.782 ns    -0.610 ns    extracted
==================================== ============ ============ ============

The ECO repaired slew and capacitance (38 cells resized, 18 buffers),
buffered 71 weak drivers on failing paths and repaired no setup (setting
of commit ``2f4e27c``, first used in a whole run here); 89 cells were
added and 313 nets routed again. The worst paths at sign-off run from the
estimate's ``coef_q`` registers to ``gain_exponent`` (-0.610 ns) and from
the input ``rx_valid`` through the sequencer to the tap bank's address
register (-0.539 ns). Global routing had no overflow, and the detailed
router ended with no violation (2,692 s).

The sign-off command ended **SIGNOFF OPEN**: 26 checks pass, DRC, LVS,
antennas, equivalence (4,389 registers), gate-level simulation, IR
(0.133%), power (82.8 mW) and mutants (29 of 30, and 18 of 20 in control
logic) included. Open, each on its pending row:

- setup -0.610 ns at the slow corner in mode func, 252 of 8,970 endpoints
  (TNS -37.2 ns); mode shift is met (+0.000 ns at slow, r13 missed it by
  0.094 ns); hold +0.035 ns at fast;
- electrical: 9 pins over the 0.75 ns transition limit (worst 1.279 ns) and
  21 over 0.2 pF, among them the reset tree's root (406.3 fF) and the
  ``clk`` port (385.7 fF), since the limit binds strong buffers too.

The partition's clock-tree check passed: skew 0.427 ns (r13: 0.325 ns),
insertion 2.140 ns. The tap bank's macro now hangs behind its clock gate,
which the tree builder balanced; the history SRAMs are the earliest sinks,
within the 0.4 ns budget. Scan shift passed on both chains (2,194 flops
each).

Top t27 and t28
===============

t27's sign-off ended SIGNOFF FAIL on two items. Setup and hold were met in
both modes at every corner (setup +0.014 ns at slow, hold +0.097 ns at
fast), so the pending row of the top's slack no longer matched a failure.
The clocks check failed on one pin: the ECO's electrical repair had sized
the enable flop of carrier 1's root gate up from ``sg13g2_dfrbpq_1`` to
``sg13g2_dfrbpq_2``, and its clock pin, on the ungated root that the tree
stage had balanced for the smaller flop, saw 158.98 ps of slew at typical
against the limit of 150 ps. Commit ``d15c323`` holds the two enable flops
at their size in the top's ECO; t28 is that ECO.

t28's sign-off ended with the two items of t27's, since the slew came from
the root net's wire and not from the flop's size (158.52 ps, against 158.98
ps in t27). A second run of the sign-off command on t28, from the project
root at commit ``974dda5`` (whose pending list drops the top's slack row
and gives the clocks item a row), had passed slack and every other check
but DRC and LVS, and left electrical (27 pins over 0.2 pF at slow, worst
the clock delay buffers ``u_branch1_eco_clock_delay_15269`` at 393.5 fF)
and clocks open, when this record was written; its DRC and LVS, which
passed in the first run, had not ended after 100 minutes beside the other
checks, so its verdict is not recorded. Setup
is met by +0.028 ns at slow and hold by +0.100 ns at fast; mode shift by
+5.268 ns and +0.097 ns. DRC, LVS, IR (0.221% VSS), equivalence (2,168
registers), gate-level simulation, power (368.4 mW) and mutants (27 of 30,
and 18 of 20) pass.

Tests of the reset fixes
========================

Each test fails on the RTL before the fixes and passes on the fixed RTL.
The failing runs used the bench of commit ``f68556b`` on the RTL of the
parent of ``1bd84d0`` (top) and on the bank of that commit (``make
sim-bank``, with an unused ``scan_en`` port added so that the bench binds).

============================= =============================================== ==================
Test                          Before the fixes                                After
============================= =============================================== ==================
``test=cfg_reset_command``    41 failures: every restart cut by ``rst_cfg_n`` restarts taken 10,
                              read stopped and then running                   dropped 2; stops
                                                                              taken 10, dropped 2
``test=carrier_reset_read``   40 of 100 reads gave 0 without                  performed 30,
                              ``ERROR.access_c0``                             refused 70
``test=regs``                 CTRL_C0 0 during a stop, STATUS stopped and     pass
                              CTRL_C0 1 during a restart, after ``rst_cfg_n``
``make sim-bank``, 3 seeds    8 errors each: words outside the slot           pass
                              overwritten, slot words with mixed data
============================= =============================================== ==================

``make sim-bank`` also fails, 8 errors in each seed, on a bank whose port
registers have no reset but whose macro clock is not gated, and on a bank
whose gate enable is stuck at 1 (partition mutant 98, record m02). With
the spread of 6.0 ns the bank passes; with 7.0 and 7.4 ns it still passes,
since the macro's next edge comes one cycle (7.518 ns) after the capture.
The flat reset timing of t28 gives a spread of 2.40 ns at slow from the
earliest to the latest of a carrier's 9,611 reset pins (integration notes,
Section 3.2).

``make sim`` passes every run (16 bench runs, the partition bench and 3
bank runs) on commit ``f68556b``.

Project checks
==============

The steps of ``make signoff`` after the partition's sign-off ran on t28
and r15 in 6,341 s, the top's sign-off included (the partition's
clock-tree check and scan shift also ran in t27, with the same figures).

========================== ========== ==========================================
Check                      Result     Figures
========================== ========== ==========================================
clock-tree check           **fail**   partition skew 0.427 ns, insertion
                                      2.140 ns; clk_c0 skew 0.623 ns, insertion
                                      4.788 ns; clk_c1 skew 0.870 ns (limit
                                      0.7), insertion 5.021 ns (limit 5.1)
flat timing, func          fail       setup -0.610 ns in the partition alone,
                                      -0.610 ns flat at the top (640
                                      endpoints); hold, recovery, removal met
flat timing, shift         pass       partition +0.001 ns, top +6.277 ns
reset report               pass       worst recovery +2.233 ns (top, slow),
                                      removal +0.375 ns (top, fast); spread
                                      of a carrier's reset 2.40 ns at slow
scan shift, both levels    pass       2 partition and 9 top chains
IR sum                     pass       0.288% (VDD), 0.354% (VSS)
views and check-views      pass       216 and 406 signal pins
strict antenna deck        **fail**   2 gates (10 markers) at ratio 222.7,
                                      over the allowance of 220, at the top's
                                      south edge (x 396 um, y 97 to 100 um)
gate-level stop-restart    pass       no mismatch, first output 1,015 to 1,020
                                      cycles after the acknowledge
compare-frozen             pass       every run equal to ``c1972b2``
========================== ========== ==========================================

``clk_c1`` misses the skew target because its top registers end at
5.021 ns (``u_bridge_c1.response_rdata[10]``), 0.233 ns later than those
of ``clk_c0``, while the partitions' earliest sinks, the history SRAMs,
start at 4.151 ns. Release 1.3 had 0.554 ns. No repair has been tried.

CI
==

A dry run of ``bash .ci/run`` on a clean clone of commit ``e8af102`` with
an empty HOME passed 12 of 12 steps in 1,445 s, while the machine also ran
this release's checks. The bench lane took 1,142 s of it, with the tap
bank bench and the two new runs.

Not run or not finished
=======================

The pin table, the port slacks (``make pin-table``, ``make view-timing``)
and the gate-level build times of the integration notes were not measured
again on this release. No repair of the partition's setup, the
capacitance limit, the top's clock-pin slew or ``clk_c1``'s skew has been
through a run.
