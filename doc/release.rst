=======================
gridley-fdc release 1.5
=======================

Release 1.5 is the layout of partition run r16 and top run t29
(``runs/r16_release.rst``). Run r16 is the partition's ECO stage on the
final database of release 1.4's partition run r15, whose inputs are
unchanged, with one antenna diode; ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` built its views, signed it off and built the top
at commit ``3485e69``. The top's ECO then ran again at commit ``c01b4cc``
(``make gds-gridley_fdc``), and the top's sign-off and the project's own
checks followed on the same build folder. ``runs/signoff.csv`` holds r16's
and t29's figures.

**The design is not signed off.** The sign-off command ends SIGNOFF OPEN
on both levels, and every failure is on the pending list: the partition
misses setup by 0.610 ns, and both levels miss the electrical limits. The
top meets setup, hold and every clock check. The project's clock-tree
check and the strict antenna deck pass.

1 Changes since release 1.4
===========================

- The flat checks join a net that crosses a partition pin with its
  partition part's nodes numbered among the top net's own, so that the
  timer keeps the partition side's coupling capacitance. Before, every
  partition's clock arrived about 0.26 ns early in the clock-tree check
  and the flat timing (``make flat-spef-cases``).
- The top's tree stage moves each root gate's enable flop beside its gate
  and clocks it from the gate's own clock net.
- The partition's ECO puts an antenna diode on history copy B's
  ``A_ADDR[0]``, whose gates the strict antenna deck found over its
  allowance.
- The top's ECO balances the scan muxes again in mode shift after it pads
  the register trees.
- The comment of the ECO's ``eco_keep_size`` says what the setting does;
  block plan 10 names the root gates' enable flops as the flops left out of
  scan.

2 Figures
=========

The release runs' main figures are listed below.

================================ ================================== =========================
Figure                           Result                             Source
================================ ================================== =========================
partition setup, slow, max RC    -0.610 ns, 253 endpoints (open)    sign-off ``slack``, r16
partition hold                   +0.035 ns                          sign-off ``slack``, r16
top setup                        +0.071 ns (met)                    sign-off ``slack``, t29
top hold                         +0.102 ns                          sign-off ``slack``, t29
slew, capacitance                fail at both levels (open): 9 and  sign-off ``electrical``
                                 22 pins at the partition, 2 and 20
                                 at the top
clock-pin slew at typical        49.94 ps (limit 150 ps)            sign-off ``clocks``, t29
port skew of scan_clk, shift     0.080 ns (limit 0.6 ns)            sign-off ``clocks``, t29
DRC, LVS, antennas               pass at both levels                sign-off, r16 and t29
skew, clk_c0 / clk_c1            0.447 / 0.436 ns (limit 0.7)       ``make clock-tree-check``
insertion, clk_c0 / clk_c1       4.908 / 4.943 ns (limit 5.1)       ``make clock-tree-check``
partition skew                   0.427 ns                           ``make clock-tree-check``
strict antenna deck              worst ratio 200.6 (allowance 220)  ``make antenna-check``
IR sum, VDD / VSS                0.284% / 0.354% (limit 3%)         ``make ir-sum``
partition cells                  62,394 synthesized                 sign-off ``size``, r16
die outline                      2303.04 x 4107.60 um               floorplan of t29
power, typical activity          82.84 mW a partition, 368.5 mW top sign-off ``power``
================================ ================================== =========================

3 Open items
============

Each sign-off item stands in ``signoff/pending`` with its reason.

- **Partition setup.** -0.610 ns on 253 endpoints, from the estimate's
  ``coef_q`` registers to ``gain_exponent``. The ECO repairs no setup.
- **Capacitance limit.** The 0.2 pF limit binds every pin, so the reset
  trees' root buffers, the partition's ``clk`` port and the top's
  partition clock drivers fail it. The top has 20 pins over it (release
  1.4: 27, release 1.3: 19). A buffer beside the partition's clock port
  would take its four drivers under the limit, but moved the top's
  insertion target 0.21 ns later (trial e10), past the room that the 5.1 ns
  limit leaves.
- **Slew at the top.** 2 pins of one net in ``u_bridge_c1`` (0.825 ns
  against 0.75 ns at slow).
- **Levels and flat timing.** They follow from the partition.

Release 1.4
===========

Release 1.4 (runs r15 and t28) is described in ``runs/r15_release.rst``.

Release 1.3
===========

Release 1.3 (runs r13 and t25) is described in ``runs/r13_release.rst``.
