=======================
gridley-fdc release 1.0
=======================

Release 1.0 is the layout of the release run: partition run r05 and top
run t17, built from a clean checkout of commit ``f5301e3`` with an empty
build folder by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
(``runs/r05_release.rst``). ``runs/signoff.csv`` holds that run's figures.

**The design is not signed off.** The sign-off command ended SIGNOFF OPEN
on the partition and SIGNOFF FAIL on the top.

What the release holds
======================

- The RTL at its freeze (commit ``c1972b2``) with the changes after it
  that keep every port and live set word cycle-for-cycle equal
  (``make compare-frozen``): the sparse write's register stage and the
  partial products from Booth digits (plan, Sections 4.2 and 12).
- Layouts of both levels, with GDS, LEF, Liberty for each corner, netlists,
  SPEF and SDC, built by ``make views`` (integration notes, Section 10).
- The integration notes (``doc/integration.rst``), the interface
  specification and the block plan.

Figures
=======

================================ ================================= =========================
Figure                           Result                            Source
================================ ================================= =========================
partition setup, slow, max RC    -0.638 ns, 90 endpoints (open)    sign-off ``slack``, r05
partition hold                   +0.049 ns                         sign-off ``slack``, r05
partition shift output setup     -0.014 ns on out_data[18] (open)  sign-off ``slack``, r05
top setup                        +0.106 ns                         sign-off ``slack``, t17
top hold, mode shift             -0.014 ns on one input (fails)    sign-off ``slack``, t17
top hold after a second ECO      +0.058 ns, slack passes           sign-off ``slack``, t18
DRC, LVS, antennas               pass at both levels               sign-off, r05 and t17
skew, clk_c0 / clk_c1            1.133 / 1.106 ns (limit 0.7)      ``make clock-tree-check``
insertion, clk_c0 / clk_c1       4.312 / 4.079 ns (limit 5.1)      ``make clock-tree-check``
static IR drop, VDD / VSS        0.275% / 0.281% (limit 3%)        ``make ir-sum``
partition cells                  57,413 synthesized, 73,020 routed sign-off ``size``, flow
partition outline                1945.92 x 982.80 um, 54.0% start  floorplan, r05
top outline                      2271.36 x 4032.00 um              floorplan, t17
power, typical activity          77.9 mW a partition, 344.5 mW top sign-off ``power``
================================ ================================= =========================

Open items
==========

Each stands in ``signoff/pending`` with its reason.

- **Partition setup.** The worst path is now the complex product of the
  equalizer's main filter (``k2_high``), where the sparse update led
  before the Booth products (record p18). Its slack and that of the
  equalizer's coefficient write moved by up to 0.9 ns between placements
  of the same RTL (records p18, p20, p21).
- **Top hold in mode shift.** Met by the ECO margin of run t18, which is
  in the flow from ``c6ebbe0``; the release layout itself misses by 14 ps.
- **Skew.** The release run clocked the SRAMs up to 1.06 ns early; the
  flow now limits that to 0.5 ns (record p19). Partition run r06 with the
  limit reads 0.488 ns of skew, and a history SRAM's read path then misses
  setup by 0.68 ns (record r06). clk_c1 misses 0.7 ns at the top by 0.065 ns without the SRAMs.
- **Levels.** The top's check of its partitions stays open while the
  partition is open.

Estimates
=========

The top's sign-off times the partitions on their Liberty views, not flat.
Port slacks and the views' SPEF for slow and fast rest on the flow's
typical-rule extraction. IR drop rests on typical activity and the SRAMs'
typical power. The figures of ``clk_cfg`` and ``scan_clk`` insertion are
the tree stage's, on placement estimates (integration notes, Sections 2.3
and 11).
