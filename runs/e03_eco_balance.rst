=====================================================
e03: clock trees padded again on the routed top
=====================================================

The clock-tree check of the release run (record r05) found the 50 east
strip registers of each carrier ahead of the rest: 3.315 ns on ``clk_c1``
and 3.645 ns on ``clk_c0``, against 3.7 to 4.1 ns for the carrier's other
registers (slow corner, 5% late derate). The tree stage had balanced the
east trees on placement estimates. Timed again on ``cts.odb`` and on the
final extraction, the clock path to ``u_io_c1.out_data[24]`` gives:

================================== ============ ============
Clock path segment (ns)            tree stage   extracted
================================== ============ ============
scan mux ``u_scan_mux``            0.565        0.399
each 500 um trunk segment          0.181        0.120
east strip tree (three levels)     0.395        0.348
latency at the register            3.479        2.979
================================== ============ ============

The trunk segments were estimated at 98 fF and extracted at 62 fF, and the
mux's input slew followed. The flow's clock wire values fit the short
leaf nets that make up most of the clock length (record c01), not the
trunks.

Fix
===

The ECO of the top now runs ``eco_balance.tcl`` before its repair. It
measures, on the final extraction at the slow corner, the mean latency of
every balanced tree and east trunk and the insertion of every partition
clock pin, and puts delay buffers (``sg13g2_buf_16``, 0.09 ns each) at the
root of each one more than a balance step ahead of the latest. The ECO then
legalizes them, routes their nets and repairs hold as before. The partition
clock pin counts with the partition's mean register latency, which its
abstract stage now writes beside each timing view. The view's clock tree
paths average 1.415 ns in run r06 against 1.606 ns for its registers,
because they span the SRAM clocks too.

Trial
=====

The ECO was run again on run t17's ``final.odb`` with the new step, before
the register latency file existed, so its target counted the partitions by
the view's average (1.144 ns for r05, whose SRAM clocks ran 1 ns ahead).
It added 32 balance buffers (7 on the ``clk_c1`` east trunk, 4 on the
``clk_c0`` one, 10 on three register trees and 11 at the partition pins)
and 205 other cells, and routed 451 nets.

====================================== ========== ==========
Figure (extracted, slow, derated)      t18        trial
====================================== ========== ==========
``u_io_c1.out_data[24]`` clock (ns)    3.316      4.035
``u_io_c0.out_data[24]`` clock (ns)    3.647      4.048
``u_agent_c1.ctl_profile[1]`` (ns)     3.951      4.172
``u_branch3`` clock pin (ns)           2.405      2.810
setup WNS, func slow (ns)              +0.102     +0.055
hold WNS, func fast (ns)               +0.124     +0.100
hold WNS, shift fast (ns)              +0.055     +0.034
====================================== ========== ==========

The east registers now sit with the agent's. The partition pins were
padded by up to 0.4 ns because the view's average understated r05's
registers, which the register latency file corrects. Neither the sign-off
command nor the clock-tree check was run on the trial, and the trial's
figures are the ECO's own.
