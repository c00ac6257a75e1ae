=======================
gridley-fdc release 1.4
=======================

Release 1.4 is the layout of partition run r15 and top run t28
(``runs/r15_release.rst``). The partition was built by ``make
gds-fdc_branch`` and its timing views from a clean clone of commit
``8d10036`` into an empty build folder; ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` in the same clone at commit ``f68556b`` signed the
partition off and built and signed off the top (run t27); the top's ECO ran
again at commit ``d15c323`` (run t28), and the remaining steps of ``make
signoff`` followed on the same build folder. ``runs/signoff.csv`` holds
r15's and t28's figures.

**The design is not signed off.** The sign-off command ends SIGNOFF OPEN
on the partition: every failure is on the pending list. On the top every
failure it reported is on the pending list of commit ``974dda5``; the run
with that list had not ended its DRC and LVS when this note was written
(record r15). The partition misses
setup by 0.610 ns and both levels miss the electrical limits; the top meets
setup and hold, and misses the clock-pin slew limit on one pin. The
project's clock-tree check fails on ``clk_c1``'s skew (0.870 ns against
0.7 ns).

1 Changes since release 1.3
===========================

- The tap bank's port registers have no reset, and a clock gate at the
  macro, whose enable the reset clears, stops its clock during a reset, so
  no bank word but the one being written changes when a reset meets a
  write (plan 5.1; design review rows 42 and 43).
- The agent's stopping and stopped flags give running, stopping, stopped
  and starting with one flag changing at each step, and after
  ``rst_cfg_n`` the controller shows a command in flight as it is, with
  ``CTRL_CN`` set from the condition (interface specification 3.2; row
  39).
- The bridge's answer has no reset, and the requesting half and the
  controller take an acknowledge only once they have seen it in two
  ``clk_cfg`` cycles (plan 7.2; rows 40 and 41).
- The top's ECO keeps the size of the root gates' enable flops.
- The documents state the outcomes that they left open before (interface
  specification 2, 3.2, 3.3 and 5; plan 5.2 to 5.4).
- New tests: ``test=cfg_reset_command``, ``test=carrier_reset_read`` and
  ``make sim-bank``, each failing on the release 1.3 RTL; ``test=regs``
  now expects a restart in flight at ``rst_cfg_n`` to show starting.

2 Figures
=========

The release runs' main figures are listed below.

================================ ================================== =========================
Figure                           Result                             Source
================================ ================================== =========================
partition setup, slow, max RC    -0.610 ns, 252 endpoints (open)    sign-off ``slack``, r15
partition setup before the ECO   -0.882 ns                          flow's extraction, r15
partition hold                   +0.035 ns                          sign-off ``slack``, r15
top setup                        +0.028 ns (met)                    sign-off ``slack``, t28
top hold                         +0.100 ns                          sign-off ``slack``, t28
slew, capacitance                fail at both levels (open)         sign-off ``electrical``
clock-pin slew at typical        158.52 ps on one pin (open)        sign-off ``clocks``, t28
DRC, LVS, antennas               pass at both levels                sign-off, r15 and t28
skew, clk_c0 / clk_c1            0.623 / 0.870 ns (limit 0.7)       ``make clock-tree-check``
insertion, clk_c0 / clk_c1       4.788 / 5.021 ns (limit 5.1)       ``make clock-tree-check``
partition skew                   0.427 ns                           ``make clock-tree-check``
partition cells                  62,394 synthesized                 sign-off ``size``, r15
partition outline                1977.60 x 1001.70 um, start 54.0%  floorplan of r15
die outline                      2303.04 x 4107.60 um               floorplan of t28
power, typical activity          82.8 mW a partition, 368.4 mW top  sign-off ``power``
================================ ================================== =========================

3 Open items
============

Each sign-off item stands in ``signoff/pending`` with its reason.

- **Partition setup.** -0.610 ns on 252 endpoints, from the estimate's
  ``coef_q`` registers to ``gain_exponent`` and from the input
  ``rx_valid`` through the sequencer to the tap bank's address register.
  The ECO repairs no setup; with its electrical repair and 71 buffered
  weak drivers it took the partition from -0.882 to -0.610 ns.
- **Capacitance limit.** The 0.2 pF limit binds every pin, so the reset
  trees' root buffers, the ``clk`` port and the top's clock delay buffers
  fail it. The limit must apply to weak drivers only.
- **Clock-pin slew at the top.** The clock pin of carrier 1's root-gate
  enable flop sees 158.52 ps at typical on its ungated root net; keeping
  the flop's size did not mend it.
- **Skew of clk_c1.** 0.870 ns, from the partitions' earliest sinks (the
  history SRAMs, 4.151 ns) to the top's latest register (5.021 ns); release
  1.3 had 0.554 ns.
- **Strict antenna deck.** 2 gates at the top's south edge reach a ratio
  of 222.7 against the allowance of 220; the sign-off command's antenna
  check passes.
- **Levels and flat timing.** They follow from the partition.

Release 1.3
===========

Release 1.3 (runs r13 and t25) is described in ``runs/r13_release.rst``.
