=======================
gridley-fdc release 1.7
=======================

Release 1.7 is the layout of partition run r17 and top run t32
(``runs/r17_release.rst``), laid out from an empty build folder. ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record`` at commit ``6bf53b9`` built
and signed off the partition, and ran the top's stages up to global
routing; the top's detailed-route stage stopped there on a kept net (see
the record). The top's stages from detailed routing on ran at commit
``0974ed7`` (``make gds-gridley_fdc``), and the top's sign-off and the
project's own checks followed on the same build folder.
``runs/signoff.csv`` holds r17's and t32's figures.

**The design is not signed off.** The sign-off command ends SIGNOFF OPEN
on both levels, and every failure is on the pending list: the partition
misses setup by 0.612 ns and both levels miss the electrical limits.
The top meets setup, hold, every clock check and the transition limit.
The project's clock-tree check and its strict antenna deck pass.

1 Changes since release 1.6
===========================

- The partition's global-route stage puts a diode beside each gate that
  an input port drives, and one outside the SRAM's halo in front of each
  SRAM input that is not tied, before global routing.
- The ECO's diode for one named SRAM pin, which no level sets now, moved
  out of the flow to ``flow/retired/eco_sram_diodes.tcl``.
- The antenna repair after detailed routing and in the ECO releases the
  kept nets (the reset trees), so that a diode can join them.

2 Figures
=========

================================ ================================== =========================
Figure                           Result                             Source
================================ ================================== =========================
partition setup, slow, max RC    -0.612 ns, 286 endpoints (open)    sign-off ``slack``, r17
partition hold                   +0.046 ns                          sign-off ``slack``, r17
top setup                        +0.114 ns (met)                    sign-off ``slack``, t32
top hold                         +0.111 ns                          sign-off ``slack``, t32
slew                             partition 21 pins over (open), top sign-off ``electrical``
                                 none
capacitance                      over 0.2 pF (open): 25 pins at the sign-off ``electrical``
                                 partition, 8 at the top
clock-pin slew at typical        57.15 ps (limit 150 ps)            sign-off ``clocks``, t32
port skew of scan_clk, shift     0.160 ns (limit 0.6 ns)            sign-off ``clocks``, t32
DRC, LVS, antennas               pass at both levels                sign-off, r17 and t32
skew, clk_c0 / clk_c1            0.420 / 0.574 ns (limit 0.7)       ``make clock-tree-check``
insertion, clk_c0 / clk_c1       4.821 / 4.983 ns (limit 5.1)       ``make clock-tree-check``
partition skew                   0.377 ns                           ``make clock-tree-check``
strict antenna deck              pass: 2 gates at 200.9 (allowance  ``make antenna-check``, t32
                                 220), a net inside the partition
IR sum, VDD / VSS                0.289% / 0.315% (limit 3%)         ``make ir-sum``
partition cells                  62,394 synthesized                 sign-off ``size``, r17
die outline                      2303.04 x 4107.60 um               floorplan of t32
power, typical activity          82.87 mW a partition, 368.4 mW top sign-off ``power``
================================ ================================== =========================

3 Open items
============

Each sign-off item stands in ``signoff/pending`` with its reason.

- **Partition setup.** -0.612 ns on 286 endpoints, worst
  ``u_equalizer.lms_ri_low[12]`` to ``u_equalizer.step_im[8]``. The ECO
  repairs no setup.
- **Partition electrical.** 21 pins over the transition limit (worst
  1.935 ns) and 25 over 0.2 pF (worst 524.9 fF; r16: 9 and 22). The ECO's
  legalization moved four flops that its electrical repair had resized
  up to 135.8 um, after that repair; the reset tree's root and the
  ``clk`` port fail the capacitance limit as before.
- **Capacitance limit at the top.** The four partition clock drivers, which
  drive the partition's own clock wire (0.39 pF), 3 nets of the tree
  builder (up to 325.1 fF) and 1 reset tree net (216.0 fF). A buffer beside
  the partition's clock port would take the four drivers under the limit,
  but moved the top's insertion target 0.21 ns later (trial e10, record
  r16), past the room that the 5.1 ns limit leaves.
- **Levels and flat timing.** They follow from the partition.

Release 1.6
===========

Release 1.6 (runs r16 and t31) is described in ``runs/t30_release.rst``.

Release 1.5
===========

Release 1.5 (runs r16 and t29) is described in ``runs/r16_release.rst``.

Release 1.4
===========

Release 1.4 (runs r15 and t28) is described in ``runs/r15_release.rst``.

Release 1.3
===========

Release 1.3 (runs r13 and t25) is described in ``runs/r13_release.rst``.
