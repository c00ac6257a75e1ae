=====================================================
r13, t25: release run on the 54% outline
=====================================================

Runs r13 (partition) and t25 (top) are one ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` from a clean clone of commit ``7e9f74c`` into an
empty build folder, started at 23:26. It took 211 minutes, and make
reported the sign-off of both levels and the flat timing as failed. The
commit holds the outline for the
specification's 54% start, the netlist mapped for depth (record p29), the
negated sample of the sparse update, the electrical limits in every SDC and
the lower global-route adjustments of record p30. A second clean clone of
the same commit ran beside it at the same thread count (runs r14 and t26).

**Neither level is signed off, and both are worse than release 1.2.** The
partition ends SIGNOFF FAIL on electrical and open on setup, and the top
fails on setup and electrical. The causes are the partition ECO's
legalization on the denser outline and a capacitance limit that is too
tight for strong buffers, both described below.

Repeatability
=============

Runs r13 and r14 wrote databases equal byte for byte at every stage of the
partition, from synthesis to the ECO, and at every stage of the top up to
its tree stage, where r14 was stopped to free its cores. Their GDS files
differ only in the header's date. The ordered teardown of the reset tree
(record r12) is in this commit, so the flow now repeats at a fixed thread
count from a clean clone.

Partition
=========

The partition started at 54.1% and met setup after placement and nearly
after the tree. Routing took 1.1 ns from it, and the ECO another 1.7 ns.

==================================== ============ ============ ============
Stage (slow corner)                  r10          r13          Parasitics
==================================== ============ ============ ============
placement, after repair              -0.663 ns    +0.007 ns    placement
tree                                 -0.987 ns    -0.055 ns    placement
global route                         -1.648 ns    -0.735 ns    global route
final, before the ECO                -1.059 ns    -1.104 ns    extracted
after the ECO (sign-off)             -0.446 ns    -2.782 ns    extracted
==================================== ============ ============ ============

Before the ECO the worst paths ran from the sequencer's ``state[1]``
through its decoder to the sparse update's ``coef`` registers of copy 0,
through about 35 cells, half of them repair buffers that span the partition. The ECO
resized 623 cells (125 in r10). On the 54% outline a larger cell seldom
fits where it stands, so legalization moved 291 cells, with a 90th
percentile of 45 um and up to 147 um (r10: 35 cells, at most 26 um), and
1,476 nets were routed again (654). The moved cells' nets came back long:

.. code-block:: text

   wire44453/X (sg13g2_buf_8)   0.641 pF   slew 1.101 ns at its load
   _109782_/Y (sg13g2_o21ai_1)  0.174 pF   slew 2.600 ns at coef_h[66]/D
   slack (VIOLATED)                                             -2.782

The sign-off command ended SIGNOFF FAIL: 26 checks pass, DRC, LVS,
antennas, equivalence and power included. Electrical fails with 60 pins
over the 0.75 ns transition limit and 50 over 0.2 pF at the slow corner,
and setup misses by 2.782 ns on 536 of 8,968 endpoints (TNS -268.4 ns),
with the scan output ``cfg_rdata[26]`` 0.094 ns short in mode shift. Hold
is met by +0.030 ns.

Two ECO trials ran on a copy of r13's final database with the same
settings. Trial e07 left out the setup repair's resizing and ended at
-0.665 ns on 241 endpoints (TNS -41.9 ns), with 407 nets routed again, so
the displacement caused most of the loss. Its electrical check still fails
on 24 pins over the transition limit and 23 over the capacitance limit.
Among the latter are the reset tree's root buffer (474.5 fF) and the ``clk``
port (392.9 fF), which the flow builds to drive that much: the 0.2 pF limit
of the constraints applies to every pin, strong buffers included, and is
wrong for them. Trial e08 kept the resizing and gave each of the 68 resized cells that
legalization moved more than 15 um its old size and place back. It ended
at -1.117 ns, so the cells that stayed near their place cost slack too.
The flow's partition ECO now leaves setup sizing out (commit ``2f4e27c``),
which has not been through a whole run.

Top
===

The top placed and routed, and meets hold by +0.084 ns. It fails setup by 0.546 ns on 4 endpoints (TNS -1.99 ns),
from ``u_io_c0.rx_reg_valid[1]`` into ``u_branch1/rx_valid``, since the
partition's timing view now asks for that input early. Electrical fails
with 19 pins over 0.2 pF, worst the buffers that delay the partitions'
clock pins (402 fF), which the balancing step builds from
``sg13g2_buf_16``. DRC, LVS, IR, power, equivalence and the bench pass.

ECO trials
==========

The trials read r13's ``final.odb`` and extraction, as the flow's ECO
does, and ran at 6 threads. The slack of r13 and e07 is the sign-off
command's, that of e08 the ECO's own extraction.

===== ================================== ========== ========== ===========
Run   ECO                                WNS (ns)   TNS (ns)   Rerouted
===== ================================== ========== ========== ===========
r13   release flow                       -2.782     -268.4     1,476 nets
e07   no setup repair                    -0.665     -41.9      407 nets
e08   far-moved resized cells restored   -1.117     -108.7     1,404 nets
===== ================================== ========== ========== ===========

Project checks
==============

The project's checks ran on the release layout in the same ``make
signoff``.

========================== ========== ==========================================
Check                      Result     Figures
========================== ========== ==========================================
clock-tree check           pass       partition skew 0.325 ns; clk_c0 0.526 ns,
                                      clk_c1 0.554 ns; insertion 4.822 and
                                      4.868 ns (limits 0.7 and 5.1 ns)
flat timing, func          fail       setup -2.782 ns in the partition alone,
                                      -2.615 ns flat at the top (1,752 paths)
flat timing, shift         fail       partition output ``cfg_rdata[26]``
                                      -0.094 ns; flat at the top met (+5.977 ns)
reset report               pass       worst recovery +2.154 ns (partition,
                                      slow), removal +0.423 ns (top, fast)
scan shift, both levels    pass       2 partition and 9 top chains
IR sum                     pass       0.280% (VDD), 0.323% (VSS)
views and check-views      pass
strict antenna deck        pass       16 gates marked, worst ratio 208.0, every
                                      ratio within 220
gate-level stop-restart    pass       no mismatch, first output 1,014 to 1,020
                                      cycles after the acknowledge
compare-frozen             pass       every run equal to ``c1972b2``
========================== ========== ==========================================

The carrier skew now has 146 ps of margin on ``clk_c1`` (17 ps in r10),
more than the 0.11 ns that the clock skew moved between two builds of
release 1.2. The partition's SRAMs are the earliest sinks, as before, now
within 0.4 ns of the latest register.

Not run or not finished
=======================

The integration notes were measured on this layout with the hand-off
targets of commit ``dd9c97f`` on a copy of its build folder, except the
bench's size in their Section 9. No fix of the ECO's legalization or of
the capacitance limit has been through a whole run.
