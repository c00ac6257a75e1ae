=====================================================
r07, t19: make signoff on the freeze outlines
=====================================================

Runs r07 (partition) and t19 (top) are one ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` from a clean clone of commit ``c576396`` into an
empty build folder. The commit has the freeze outlines (record p23), the
history word in select order (p24), the top's trees balanced to the
partition's register latency and again in the ECO (e03), and the steps of
``make signoff`` side by side. The whole run took 192 minutes, and make reported the top's sign-off and
the flat timing step as failed.

Partition
=========

Placement repeated run p24 figure for figure (-0.663 ns, TNS -6.5 ns). The
tree stage took the history SRAM read path out of the worst paths, and the
tree left the partition's registers within 0.399 ns. Setup then lost
0.4 ns to the tree and did not come back:

============================== ========== ========== ==========
Stage (flow, slow corner)      WNS (ns)   TNS (ns)   hold (ns)
============================== ========== ========== ==========
detailed placement             -0.663     -6.5       n/a
clock tree                     -0.987     -16.7      +0.027
global route                   -1.648     -300.6     +0.024
final extraction               -1.059     -29.5      +0.007
ECO                            -1.063     -23.7      +0.033
============================== ========== ========== ==========

The sign-off command ended SIGNOFF OPEN: 27 checks pass, DRC, LVS and
electrical included, and slack is open at -1.063 ns (110 of 8,964
endpoints). The worst path runs from a Booth digit register of the sparse
update that synthesis shares between both copies through a ``nor2_2``
driving 160 fF at 1.04 ns of slew (record e04). The complex product
(``k2_high``, -0.740 ns), the LMS products (-0.656 ns) and the coefficient
write (-0.643 ns) follow.

Top
===

The sign-off command ended SIGNOFF FAIL: 26 checks pass, DRC and LVS
included. Setup in mode func misses by 0.297 ns on 15 paths from the input
``tx3_valid`` to ``u_io_c1.tx_reg_data``, through a 0.61 ns hold delay cell
that the ECO's hold repair put on the input, a chain of ``buf_1`` fan-out
buffers and a ``nand2_1`` driving 99 fF at 0.93 ns. The flow's figure was
+0.274 ns before the ECO and -0.298 ns after it. One pin,
``u_bridge_c1.g173_/B1``, ends 1 ps over the slew limit (2.508 ns against
2.507 ns). Levels is open on the partition.

Project checks
==============

========================== ========== ==========================================
Check                      Result     Figures
========================== ========== ==========================================
clock-tree check           pass       partition skew 0.430 ns; clk_c0 0.582 ns,
                                      clk_c1 0.657 ns; insertion 4.890 and
                                      4.961 ns (limits 0.7 and 5.1 ns)
flat timing, func          fail       setup -1.063 ns (partition paths)
flat timing, shift         pass
reset report               pass       recovery and removal met in every domain
scan shift, both levels    pass       2 partition and 9 top chains
IR sum                     pass       0.305% (VDD), 0.308% (VSS)
views and check-views      pass
strict antenna deck        pass       2 gates at 202.9, within 220
gate-level stop-restart    pass       no mismatch, first output 1,014 to 1,018
                                      cycles after the acknowledge
compare-frozen             pass       every run equal to ``c1972b2``
========================== ========== ==========================================

The east strip registers now sit with the rest of their carrier, and both
levels meet the skew limit with the SRAM clocks kept within 0.5 ns of the
registers. The insertion delay has 0.14 ns of margin at the top, where
the ECO balanced the trees to the partitions' registers.

Run r08 rebuilt the partition from its ECO on, and the top, with the
weak-driver buffers of record e04.
