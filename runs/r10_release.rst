=====================================================
r10, t22: release run with the top's ECO trims
=====================================================

Runs r10 (partition) and t22 (top) are one ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` from a clean clone of commit ``ac3b33e`` into an
empty build folder. It took 208 minutes. Make reported the flat timing
step as failed, on the partition's setup, and every other step as passed.

The partition's stages repeated run r07's up to the final extraction:
their databases after the tree and global routing are equal byte for byte
to r07's, and the final figures are the same. The ECO then repeated trial
e05. A second clean build of ``2ce2464`` (partition inputs equal to
``ac3b33e``), started ten minutes earlier while the machine ran other jobs,
wrote a placed database that differed from r07's in content though not in
any figure, and from global routing on it went its own way: -1.112 ns
before its ECO and -0.498 ns after it. That build is listed as runs r11 and
t23 below. A fixed thread count therefore repeats a run in most cases, not
always.

Partition
=========

The ECO buffered 127 weak drivers and ended at -0.446 ns (TNS -4.3 ns), as
in record e05. The sign-off command ended SIGNOFF OPEN: 27 checks pass,
DRC, LVS and electrical included, and setup misses by 0.446 ns on 38 of
26,824 timed endpoints (TNS -4.26 ns), worst from the sparse update's
sample delay to ``scaled_im_q``. Hold is met by +0.033 ns.

Top
===

The ECO took out 1 of 605 hold cells of the tree stage (record t21),
buffered no weak driver and ended at +0.303 ns of setup and +0.110 ns of
hold at the fast corner, with no pin over the slew limit. The sign-off
command ended SIGNOFF OPEN: 28 checks pass, slack, electrical, DRC and LVS
included, and levels is open on the partition. Setup is met by +0.303 ns
and hold by +0.110 ns, and the worst pin slew is 0.70 ns under its limit.

Runs r11 and t23
================

The earlier build (partition r11, top t23) ended the partition at
-0.498 ns on 30 endpoints (TNS -3.66 ns), SIGNOFF OPEN. Its top, built at
``2ce2464`` without the hold-cell trim, met setup by +0.067 ns and hold by
+0.107 ns, and passed electrical. Its sign-off command reported the top's
slack and electrical items as failed only because their pending rows,
still in that commit, had nothing left to cover. Its other project checks
gave the same verdicts as r10's.

Project checks
==============

========================== ========== ==========================================
Check                      Result     Figures
========================== ========== ==========================================
clock-tree check           pass       partition skew 0.429 ns; clk_c0 0.601 ns,
                                      clk_c1 0.683 ns; insertion 4.888 and
                                      4.985 ns (limits 0.7 and 5.1 ns)
flat timing, func          fail       setup -0.446 ns (partition paths, 38 in
                                      the partition and 148 flat at the top)
flat timing, shift         pass
reset report               pass       worst recovery +2.129 ns (partition,
                                      slow), removal +0.410 ns (top, fast)
scan shift, both levels    pass       2 partition and 9 top chains
IR sum                     pass       0.306% (VDD), 0.308% (VSS)
views and check-views      pass
strict antenna deck        pass       6 gates marked, every ratio within 220
gate-level stop-restart    pass       no mismatch, first output 1,014 to 1,018
                                      cycles after the acknowledge
compare-frozen             pass       every run equal to ``c1972b2``
========================== ========== ==========================================
