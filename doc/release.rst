=======================
gridley-fdc release 1.6
=======================

Release 1.6 is the layout of partition run r16 and top run t31
(``runs/t30_release.rst``). ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
at commit ``cf3544e`` ran the partition's ECO stage again, which gave run
r16's layout and views byte for byte, and signed the partition off. The
top's flow ran from its tree stage at commit ``f78fd29``, and the top's
sign-off and the project's own checks followed on the same build folder.
``runs/signoff.csv`` holds r16's and t31's figures.

**The design is not signed off.** The sign-off command ends SIGNOFF OPEN
on both levels, and every failure is on the pending list: the partition
misses setup by 0.610 ns, and both levels miss the capacitance limit. The
top meets setup, hold, every clock check and the transition limit. The
project's clock-tree check passes; its strict antenna deck fails on one
net at the top.

1 Changes since release 1.5
===========================

- The top's ECO gives each signal net that its electrical repair leaves
  over 0.70 ns or 0.19 pF on the extracted wire a buffer, beside a driver
  that is no buffer, otherwise in front of the far loads.
- The top's tree stage buffers each clock port's wires to the trees at
  most 700 um apart, the wire from the port included.
- The top's reset trees have a fanout of 4 and a span of 250 um (8 and
  400 um before).
- The ECO's clock-port buffer, which no level used, moved out of the flow
  to ``flow/retired/eco_port_buffers.tcl``.

2 Figures
=========

================================ ================================== =========================
Figure                           Result                             Source
================================ ================================== =========================
partition setup, slow, max RC    -0.610 ns, 253 endpoints (open)    sign-off ``slack``, r16
partition hold                   +0.035 ns                          sign-off ``slack``, r16
top setup                        +0.103 ns (met)                    sign-off ``slack``, t31
top hold                         +0.098 ns                          sign-off ``slack``, t31
slew                             partition 9 pins over (open), top  sign-off ``electrical``
                                 none
capacitance                      over 0.2 pF (open): 22 pins at the sign-off ``electrical``
                                 partition, 10 at the top
clock-pin slew at typical        56.49 ps (limit 150 ps)            sign-off ``clocks``, t31
port skew of scan_clk, shift     0.076 ns (limit 0.6 ns)            sign-off ``clocks``, t31
DRC, LVS, antennas               pass at both levels                sign-off, r16 and t31
skew, clk_c0 / clk_c1            0.434 / 0.455 ns (limit 0.7)       ``make clock-tree-check``
insertion, clk_c0 / clk_c1       4.953 / 5.004 ns (limit 5.1)       ``make clock-tree-check``
partition skew                   0.427 ns                           ``make clock-tree-check``
strict antenna deck              fail: 2 gates at 354.6 (allowance  ``make antenna-check``, t31
                                 220) on one net into u_branch3
IR sum, VDD / VSS                0.288% / 0.361% (limit 3%)         ``make ir-sum``
partition cells                  62,394 synthesized                 sign-off ``size``, r16
die outline                      2303.04 x 4107.60 um               floorplan of t31
power, typical activity          82.84 mW a partition, 368.3 mW top sign-off ``power``
================================ ================================== =========================

3 Open items
============

Each sign-off item stands in ``signoff/pending`` with its reason.

- **Partition setup.** -0.610 ns on 253 endpoints, from the estimate's
  ``coef_q`` registers to ``gain_exponent``. The ECO repairs no setup.
- **Capacitance limit.** The 0.2 pF limit binds every pin, so the reset
  tree's root buffer and the ``clk`` port of the partition fail it, and at
  the top the four partition clock drivers, which drive the partition's own
  clock wire (0.39 pF), and 6 nets of the tree builder (up to 255.0 fF).
  A buffer beside the partition's clock port would take the four drivers
  under the limit, but moved the top's insertion target 0.21 ns later
  (trial e10, record r16), past the room that the 5.1 ns limit leaves.
- **Partition slew.** 9 pins over the transition limit (worst 1.277 ns).
- **Strict antenna deck.** Two gates of one input cell of ``u_branch3`` at
  354.6 against the allowance of 220: the top net into
  ``u_branch3/ctl_cmd[1]`` runs 164 um on Metal3 from the pin and joins its
  edge diode only through Metal4, which the deck does not count at the
  Metal3 step. The flow's antenna check and the sign-off command's pass.
- **Levels and flat timing.** They follow from the partition.

Release 1.5
===========

Release 1.5 (runs r16 and t29) is described in ``runs/r16_release.rst``.

Release 1.4
===========

Release 1.4 (runs r15 and t28) is described in ``runs/r15_release.rst``.

Release 1.3
===========

Release 1.3 (runs r13 and t25) is described in ``runs/r13_release.rst``.
