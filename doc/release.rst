=======================
gridley-fdc release 1.2
=======================

Release 1.2 is the layout of partition run r10 and top run t22, built by
one ``make signoff THREADS=6 SIGNOFF_FLAGS=--record`` from a clean clone of
commit ``ac3b33e`` into an empty build folder (``runs/r10_release.rst``).
``runs/signoff.csv`` holds r10's and t22's figures.

**The design is not signed off.** The sign-off command ended SIGNOFF OPEN
on the partition, on setup, and SIGNOFF OPEN on the top, on levels alone.

1 Changes since release 1.1
===========================

- The top's electrical repairs release ``test_mode`` from case analysis,
  so its port gets a buffer and its net a repair (record t21).
- The top's ECO takes out the tree stage's hold delay cells where a path
  has little setup slack and ample hold slack in every scene, and looks for
  weak drivers again after its hold repair (record t21).
- The partition's ECO buffers drivers above 0.4 ns of slew on failing
  paths, in place of 0.5 ns (record e05).

Trials that were not taken are recorded too. A product stage without its
negation, with the copies' error registers kept apart, overflowed global
routing and, routed with lower adjustments, ended 0.56 ns further from
closure (record p26). A second ECO round gained 14 ps (record e05).

2 Figures
=========

The release run's main figures are listed below.

================================ ================================== =========================
Figure                           Result                             Source
================================ ================================== =========================
partition setup, slow, max RC    -0.446 ns, 38 endpoints (open)     sign-off ``slack``, r10
partition hold                   +0.033 ns                          sign-off ``slack``, r10
top setup                        +0.303 ns                          sign-off ``slack``, t22
top hold                         +0.110 ns                          sign-off ``slack``, t22
slew, capacitance, fanout        pass at both levels                sign-off ``electrical``
DRC, LVS, antennas               pass at both levels                sign-off, r10 and t22
skew, clk_c0 / clk_c1            0.601 / 0.683 ns (limit 0.7)       ``make clock-tree-check``
insertion, clk_c0 / clk_c1       4.888 / 4.985 ns (limit 5.1)       ``make clock-tree-check``
static IR drop, VDD / VSS        0.306% / 0.308% (limit 3%)         ``make ir-sum``
partition cells                  57,082 synthesized                 sign-off ``size``, r10
partition outline                2024.64 x 1028.16 um               sign-off ``goals``, r10
die outline                      2350.08 x 4213.44 um               sign-off ``goals``, t22
power, typical activity          80.6 mW a partition, 357.5 mW top  sign-off ``power``
================================ ================================== =========================

3 Open items
============

The first three stand in ``signoff/pending`` with their reasons. The
fourth passes, with little margin.

- **Partition setup.** 38 endpoints miss by up to 0.446 ns, in the sparse
  update's scaling and products, the complex product and the coefficient
  writes. The worst path holds 30 cells of logic. Slack moved by up to
  0.9 ns between placements of nearly the same netlist (records p18 to
  p26), and the tree stage costs 0.3 to 0.4 ns that the routing does not
  give back (record r07).
- **Levels.** The top's check of its partitions stays open while the
  partition is open.
- **Flat timing.** Setup in mode func fails on the partition's paths, as
  above.
- **Skew margin.** ``clk_c1`` meets the 0.7 ns limit with 17 ps to spare.

4 Estimates
===========

The top's sign-off times the partitions on their Liberty views, not flat.
IR drop rests on typical activity and the SRAMs' typical power. The
integration notes give the pin positions, port slacks and views of release
1.0 (runs r05 and t17, with the smaller outlines), which were not measured
again for this release, except where a section names r10 or t22.
