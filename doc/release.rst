=======================
gridley-fdc release 1.3
=======================

Release 1.3 is the layout of partition run r13 and top run t25, built by
one ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``7e9f74c`` into an empty build folder (``runs/r13_release.rst``).
``runs/signoff.csv`` holds r13's and t25's figures.

**The design is not signed off, and release 1.3 misses setup by more than
release 1.2.** The sign-off command ended SIGNOFF FAIL on the partition, on
electrical, with setup open, and SIGNOFF FAIL on the top, on setup and
electrical. Release 1.2 (runs r10 and t22) remains the layout with the
better slack, but it starts the partition at 49.4% on the freeze outline,
against the specification's 54%.

1 Changes since release 1.2
===========================

- The partition's outline starts its netlist at 54.1% (plan, Section
  11.2), and the floorplan check fails a start more than one point from
  54%. The top's outline follows the partition column.
- Logic mapping balanced for depth, with the data inputs' cones mapped
  apart (record p29).
- The sparse update's last sample delay stage holds -u.im, so the product
  stage has no negation after its carry chain (design review, Section 6).
- Transition and capacitance limits in every level's constraints (plan,
  Section 9.4), and lower global-route adjustments on Metal3 and Metal5 in
  the partition (record p30).
- SRAMs clocked at most 0.4 ns ahead of the partition's latest register.
- The reset tree tears down its old nets in id order, so a clean build
  repeats at a fixed thread count (record r12).
- Bench tests for the mutant survivors of release 1.2 (record m01) and a
  bench of the partition at its own ports.

2 Figures
=========

The release run's main figures are listed below.

================================ ================================== =========================
Figure                           Result                             Source
================================ ================================== =========================
partition setup, slow, max RC    -2.782 ns, 536 endpoints (fail)    sign-off ``slack``, r13
partition setup before the ECO   -1.104 ns                          flow's extraction, r13
partition hold                   +0.030 ns                          sign-off ``slack``, r13
top setup                        -0.546 ns, 4 endpoints (fail)      sign-off ``slack``, t25
top hold                         +0.084 ns                          sign-off ``slack``, t25
slew, capacitance                fail at both levels                sign-off ``electrical``
DRC, LVS, antennas               pass at both levels                sign-off, r13 and t25
skew, clk_c0 / clk_c1            0.526 / 0.554 ns (limit 0.7)       ``make clock-tree-check``
insertion, clk_c0 / clk_c1       4.822 / 4.868 ns (limit 5.1)       ``make clock-tree-check``
partition skew                   0.325 ns                           ``make clock-tree-check``
partition cells                  62,712 synthesized                 sign-off ``size``, r13
partition outline                1977.60 x 1001.70 um, start 54.1%  floorplan of r13
die outline                      2303.04 x 4107.60 um               floorplan of t25
power, typical activity          84.1 mW a partition, 371.7 mW top  sign-off ``power``
================================ ================================== =========================

3 Open items
============

Each stands in ``signoff/pending`` with its reason.

- **Partition setup and electrical.** The partition met setup after
  placement (+0.007 ns) and nearly after the tree (-0.055 ns). Routing
  took 1.1 ns, on control paths from the sequencer that span the
  partition. The ECO's sizing then moved 291 cells up to 147 um on the
  denser outline, and their long nets broke setup and the electrical
  limits. An ECO without sizing reached -0.665 ns on the same database
  (trial e07), and is the flow's setting since commit ``2f4e27c``, but has
  not been through a whole run.
- **Capacitance limit.** The 0.2 pF limit binds every pin, so the reset
  trees' root buffers, the ``clk`` port and the top's clock delay buffers
  (``sg13g2_buf_16``, up to 0.47 pF by design) fail it. The limit must
  apply to weak drivers only.
- **Top setup and electrical.** The top misses on the input ``rx_valid`` of
  ``u_branch1``, whose partition paths fail inside, and on its clock delay
  buffers under the capacitance limit.
- **Levels and flat timing.** They follow from the partition.

4 Estimates
===========

The top's sign-off times the partitions on their Liberty views, not flat.
IR drop rests on typical activity and the SRAMs' typical power. The
integration notes give the pins, port slacks, clock insertion and views of
this layout (r13, t25), except the bench's size in their Section 9.
