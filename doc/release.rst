=======================
gridley-fdc release 1.1
=======================

Release 1.1 is the layout of partition run r08 and top run t20, built by
``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` at commit ``f95a633``
(``runs/r08_release.rst``). Make took the partition up to its final
extraction from run r07, a ``make signoff`` from a clean checkout of
``c576396`` (``runs/r07_release.rst``), because the inputs of those stages
did not change. ``runs/signoff.csv`` holds r08's and t20's figures.

**The design is not signed off.** The sign-off command ended SIGNOFF OPEN
on the partition and SIGNOFF FAIL on the top.

1 Changes since release 1.0
===========================

- Both outlines are the freeze outlines again, 2024.64 x 1028.16 um for
  the partition and 2350.08 x 4213.44 um for the die (record p23).
- The history SRAMs store the basis word in the order of the basis select
  (plan, Section 4.3, record p24). The change is wiring only.
- The top balances its trees to the partition's mean register latency and
  pads them again in the ECO on the routed extraction (record e03).
- The ECO buffers weak drivers on failing paths (record e04).
- ``make signoff`` runs independent steps side by side.

2 Figures
=========

The release run's main figures are listed below.

================================ ================================== =========================
Figure                           Result                             Source
================================ ================================== =========================
partition setup, slow, max RC    -0.457 ns, 42 endpoints (open)     sign-off ``slack``, r08
partition hold                   +0.033 ns                          sign-off ``slack``, r08
top setup                        -0.278 ns, 6 input paths (fails)   sign-off ``slack``, t20
top hold                         +0.100 ns                          sign-off ``slack``, t20
top slew                         5 pins of test_mode, up to 2.583   sign-off ``electrical``, t20
                                 ns against 2.507 ns (fails)
DRC, LVS, antennas               pass at both levels                sign-off, r08 and t20
skew, clk_c0 / clk_c1            0.644 / 0.603 ns (limit 0.7)       ``make clock-tree-check``
insertion, clk_c0 / clk_c1       4.930 / 4.903 ns (limit 5.1)       ``make clock-tree-check``
static IR drop, VDD / VSS        0.307% / 0.308% (limit 3%)         ``make ir-sum``
partition cells                  57,082 synthesized                 sign-off ``size``, r08
partition outline                2024.64 x 1028.16 um               sign-off ``goals``, r08
die outline                      2350.08 x 4213.44 um               sign-off ``goals``, t20
power, typical activity          80.5 mW a partition, 357.4 mW top  sign-off ``power``
================================ ================================== =========================

3 Open items
============

Each stands in ``signoff/pending`` with its reason.

- **Partition setup.** 42 endpoints miss by up to 0.457 ns, in the sparse
  update's scaling and products, the complex product and the coefficient
  writes. Their slack moved by up to 0.9 ns between placements of nearly
  the same netlist (records p18 to p24), and the tree stage costs 0.3 to
  0.4 ns that the routing does not give back (record r07).
- **Top setup on tx3_valid.** The ECO's hold repair for mode shift puts a
  delay cell on the input, and the path fails through a weak driver once
  rerouted, after the ECO's weak-driver pass.
- **Top slew on test_mode.** The flow's electrical repair does not release
  ``test_mode`` from case analysis, so its net is never buffered.
- **Levels.** The top's check of its partitions stays open while the
  partition is open.

4 Estimates
===========

The top's sign-off times the partitions on their Liberty views, not flat.
IR drop rests on typical activity and the SRAMs' typical power. The
integration notes give the pin positions, port slacks and views of release
1.0 (runs r05 and t17, with the smaller outlines), which were not measured
again for this release, except where a section names r08 or t20.
