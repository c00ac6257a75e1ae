===========================================================
t30, t31: release run of the top's electrical mends
===========================================================

Release 1.6 mends the top's electrical misses that release 1.5 (r16, t29)
had beyond the figures of release 1.3: 20 pins over 0.2 pF (release 1.3,
t25: 19) and 2 pins over the 0.75 ns transition limit (t25: none). Run
t31 has 10 and none. The strict antenna deck, which passed on t29, fails on
t31 on one net (below). The partition is release 1.5's run r16. Every run here was made on one build
folder at ``THREADS=8``, except where a run says otherwise.

- **Partition r16**: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` at
  commit ``cf3544e`` ran the partition's ECO stage again, since its script
  ``eco.tcl`` had changed. It gave r16's DEF, netlist, LEF and timing views
  byte for byte, and the partition's sign-off gave r16's figures.
- **Run t30 (top)**: the top's whole flow and sign-off in that ``make
  signoff``. Its project checks were stopped after the clock-tree check,
  flat timing and the scan shift, once t31 was under way.
- **Run t31 (top)**: the top from the tree stage on at commit ``f78fd29``,
  whose only flow change from ``cf3544e`` is in the tree stage's
  ``cts_balance.tcl``. The stages ran one after another with make's
  environment (``THREADS=8``, the same settings, constraints and partition
  views) in a folder of their own, beside t30's checks, and were then moved
  into the build folder with each stage's digest written as make computes
  it, so that make took them as up to date. The GDS, the sign-off with
  ``--record`` and the project's checks then ran by make on the build
  folder. A clean build of ``f78fd29`` was not run to compare with t31.

``runs/signoff.csv`` holds r16's and t31's figures.

The misses of t29 and their causes
==================================

The transition limit
--------------------

Both pins over 0.75 ns were on the net ``_16102_`` from
``u_bridge_c1.g273_``, an ``sg13g2_nand3_1`` (the kit's only size of that
cell), to ``u_bridge_c1.g274_/B1``. The two cells stand 128 um apart
(Manhattan), but the route runs west to x = 141.6 um on Metal5 and Metal4
and back east, 293 um in all, and extracts at 50.6 fF (typical). The ECO's
electrical repair saw the miss (the driver at 0.824 ns against its margin
of 0.525 ns) and then chose its buffers from the net's placement estimate,
25 fF, which gave 0.513 ns at the load, under the margin, so it left the
net as it was (``set_debug_level RSZ repair_net 3`` on a copy of the ECO
stage on t29's final database). The same net in ``u_bridge_c0`` is 163 um
long, its estimate gave 0.638 ns, and the repair buffered it.

The same cause (the repair decides on the estimate, the timer reads the
extraction) left one net over 0.2 pF in t29: ``wire2044`` drove 212.7 fF
to ``u_branch2/bas_data[33]``, where the estimate gave 114 fF.

The ECO now looks again after its electrical repair: each signal net over
``eco_fix_slew`` (0.70 ns) or ``eco_fix_cap`` (0.19 pF) at the slow corner
gets a buffer, beside a driver that is no buffer where a transition is
over, and otherwise halfway to the loads further than the mean from the
driver, which the new buffer then drives. Clock nets and kept nets are left
out. Only the top sets it. In t30 it buffered 5 drivers and split 10 nets,
in t31 2 and 10; ``_16102_`` was buffered in both.

The capacitance limit
---------------------

The 20 pins of t29 by cause:

============================================ ===== ==================================
Cause                                        Pins  Worst (slow)
============================================ ===== ==================================
partition clock drivers (the partition wire)   4   392.9 fF
reset tree nets (fanout 8, span 400 um)        7   286.6 fF
clock port wires (repeaters 1,254 um apart)    3   239.1 fF
signal net judged on its estimate (above)      1   212.7 fF
the tree builder's own nets                    5   271.4 fF
============================================ ===== ==================================

Release 1.3's sign-off output (t25) is not kept, so which of these pins it
did not have could not be read; its record names only the partition clock
drivers.

**Reset tree.** The tree's nets are kept, so that no repair changes them,
and their fanout (8) and span (400 um) bounded each net's load: a level-1
or level-2 buffer drove 8 loads spread over up to 967 um. The tree was
built again on t29's global placement with each setting below, and every
tree net was timed on the placement estimate at slow. With the old
settings the tree comes out as in t29, whose extraction read 1.0 to 1.24
times these estimates on the same nets (286.6 fF against 286.9 fF on the
worst, 265.5 against 214.8 fF on the next):

========= ======== ================ ========== ===================
Fanout    Span     Tree nets over   Worst net  Latest reset pin
          (um)     150 fF
========= ======== ================ ========== ===================
8         400      16               286.9 fF   3.763 ns
4         400       9               210.0 fF   3.913 ns
6         300      12               183.9 fF   3.845 ns
4         300       5               157.9 fF   4.191 ns
5         250       2               164.3 fF   4.842 ns
4         250       2               153.2 fF   4.214 ns
6         200       5               167.1 fF   5.003 ns
5         200       1               156.8 fF   5.367 ns
4         200       1               151.0 fF   5.179 ns
========= ======== ================ ========== ===================

The top now builds its trees with fanout 4 and a span of 250 um, for 867
tree buffers (406 before).

**Clock port wires.** The tree builder's repair of the clock port nets had
put its repeaters up to 1,254 um apart, and three of them drove 204.7 to
239.1 fF once routed. The top's tree stage now follows each clock port's
chain of single-load nets and buffers every wire longer than 700 um
(``port_wire_span``) evenly. In t30 the rule passed over the wires that the
ports drive themselves, and the ports ``clk_c0`` and ``clk_c1`` then read
267.1 and 225.7 fF (194.2 and 188.9 fF in t29), the port wires running
side by side down the west strip. The rule covers the ports' own wires
since ``f78fd29``, which added 3 buffers to t30's 5.

Top t30
=======

The whole top flow at ``cf3544e``. The tree stage set its insertion target
at 4.449 ns at slow (t29: 4.457 ns). The sign-off command ended **SIGNOFF
OPEN**: 28 checks pass, the clocks check and slack included. Setup is met
by +0.129 ns at slow and hold by +0.077 ns (fast, mode shift). Electrical
fails on 13 pins over 0.2 pF at slow and none over the transition limit:
the 4 partition clock drivers (393.5 fF), the ports ``clk_c0`` and
``clk_c1``, 6 of the tree builder's nets and the buffer beside carrier 1's
root gate (202.7 fF). The clock-tree check passed:
``clk_c0`` skew 0.440 ns, insertion 4.974 ns; ``clk_c1`` skew 0.522 ns,
insertion 5.061 ns, where ``u_branch3``'s clock pin got one delay buffer
more than ``u_branch2``'s in the ECO (0.095 ns later).

Top t31
=======

The top from the tree stage at ``f78fd29``, on t30's placement. The tree
stage added 8 port wire buffers (t30: 5) and set its insertion target at
4.434 ns at slow. Setup at the slow corner (flow): +0.089 ns after the
tree stage, -0.248 ns at global route and -0.006 ns after its repair
there, +0.003 ns before
the ECO and +0.102 ns after it. The ECO buffered 2 drivers (``_16102_``
among them) and split 10 nets, and its own extraction counted no pin over
the transition limit and 10 over 0.2 pF (17 and 13 before it). Its balance
step padded all four partition clock pins (2, 2, 3 and 3 buffers) to a
target of 4.597 ns (t30: 4.620 ns, with 2, 2, 3 and 4).

The sign-off command ended **SIGNOFF OPEN**: 28 checks pass, DRC, LVS,
antennas, clocks, slack, equivalence (2,168 registers), gate-level
simulation, IR (0.228% VSS), power (368.3 mW) and mutants (27 of 30, and
18 of 20, the survivors of t29) included. Setup is met by +0.103 ns at slow
(``tx3_valid`` into ``u_io_c1``) and hold by +0.121 ns at fast in mode
func; mode shift by +4.987 ns and +0.098 ns. The clocks check passes with
a worst clock-pin slew of 56.49 ps at typical and a port skew of
``scan_clk`` of 0.076 ns at slow. Open, each on its pending row:

- electrical, with **no pin over the transition limit** (worst
  ``u_bridge_c1.g258_/B1``, 0.616 ns at slow) and **10 pins over 0.2 pF**
  at slow: the 4 partition clock drivers (389.4 to 392.7 fF) and 6 nets
  of the tree builder, ``clkbuf_3_7_0_clk_c1_root_regs`` (255.0 fF),
  ``clkbuf_0_clk_c0_gated_east_strip`` (239.3 fF),
  ``clkbuf_4_15__f_clk_c1_gated_regs`` (218.1 fF),
  ``clkbuf_3_4_0_clk_c0_root_regs`` (211.3 fF), ``clkbuf_0_clk_cfg_root``
  (205.4 fF) and ``clkbuf_3_5_0_clk_c0_root_regs`` (204.4 fF). No reset
  tree net, port wire or signal net is among them;
- the levels check, which follows from the partition.

The tree builder's nets over the limit are the same kind in t29, t30 and
t31 (5, 7 and 6 pins): a buffer of the upper tree that drives 4 to 8
children up to 560 um apart. No stage of the flow repairs a clock net's
capacitance, and they were not mended here.

Project checks
==============

The project's checks ran on t31 and r16 on the build folder, the scan
shift, gate-level run, compare-frozen and strict antenna deck beside the
top's sign-off, the others after it.

========================== ========== ==========================================
Check                      Result     Figures
========================== ========== ==========================================
clock-tree check           pass       partition skew 0.427 ns; clk_c0 skew
                                      0.434 ns, insertion 4.953 ns; clk_c1 skew
                                      0.455 ns, insertion 5.004 ns (limits 0.7
                                      and 5.1 ns); scan_clk 0.484 ns, 5.813 ns
flat timing, func          fail       setup -0.610 ns in the partition alone
                                      (253 endpoints), -0.610 ns flat at the top
                                      (648 endpoints); hold, recovery, removal
                                      met
flat timing, shift         pass       partition +0.001 ns, top +6.409 ns;
                                      hold +0.046 ns at fast
reset report               pass       worst recovery +1.067 ns (top, slow, at
                                      the root gate's enable flop), removal
                                      +0.474 ns (top, fast); spread of a
                                      carrier's reset 2.51 ns at slow
scan shift, both levels    pass       2 partition and 9 top chains
IR sum                     pass       0.288% (VDD), 0.361% (VSS)
views and check-views      pass       216 and 406 signal pins
strict antenna deck        **fail**   2 gates over 220, both at 354.6 (below)
gate-level stop-restart    pass       no mismatch, first output 1,015 to 1,020
                                      cycles after the acknowledge
compare-frozen             pass       every run equal to ``c1972b2``
========================== ========== ==========================================

**The strict antenna deck.** Both gates (296.6, 392.0 to 394.4 um, one
input cell of ``u_branch3`` 11 um inside its west edge) have the same
ratios: 3.9 on Metal1, 29.2 on Metal2, 321.5 on Metal3, 354.6 summed, and
no diode. Probed with the layout's own connectivity in KLayout (poly to
Metal5 on a flat copy of the region), the gate belongs to the top net
``net4886``, into the partition pin ``ctl_cmd[1]``. Its route leaves the
pin on Metal3 and runs 164 um west on Metal3 before it rises to Metal4,
and it reaches its edge diode ``edge_diode_752``, 14 um from the pin, only
through a Metal4 stub. The deck counts a diode from the layer that joins
it, so at the Metal3 step the gate has 164 um of Metal3 and no diode. The
flow's antenna check counts the diode whatever the layer, and passed, as
did the sign-off command's ``antenna`` check. In t29 the route into the same pin
passed the deck. t30's GDS fails on the same two gates (360.8). No mend of
this net was made in this release.

CI
==

A dry run of ``bash .ci/run`` on a clean clone of commit ``733cb31`` with
an empty HOME passed 13 of 13 steps in 1,442 s, beside t31's project
checks. Later commits change documents, records, the picture and pending
rows only.

Not run or not finished
=======================

- t30's project checks after the scan shift (IR sum, views, antenna,
  gate-level run and view timing) were stopped when t31 was chosen. The
  strict antenna deck was run on t30's GDS afterwards, at 6 threads: it
  fails on the same two gates at 354.6 in t31 and 360.8 in t30, so the
  miss came with t30's layout and not with ``f78fd29``.
- No stage of the flow repairs the tree builder's nets over 0.2 pF, and no
  change here touches them.
- The strict antenna miss of t31 is not mended (above).
- A clean build of ``f78fd29`` was not run to compare with t31's layout.
