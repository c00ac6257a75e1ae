=====================================================
r08, t20: release run with the weak-driver buffers
=====================================================

Runs r08 (partition) and t20 (top) are ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` at commit ``f95a633`` in a copy of run r07's
partition folder. The commits after r07's ``c576396`` change the ECO stage
of both levels (record e04, the top's slew margin), the flow's make rules
and comments in the RTL. The partition's synthesis ran again and gave a
netlist equal byte for byte to r07's, so make, which reruns a stage when
the content of its inputs changes, took r07's partition up to the final
extraction and rebuilt everything from the partition's ECO on: its views,
the whole top, both sign-off runs and the project's checks, in 120
minutes. Make reported the top's sign-off and the flat timing step as
failed. A clean
checkout of ``f95a633`` was not built. It is expected to give the same
partition stages, since the flow repeated them exactly at a fixed thread
count in records p23 and r07.

Partition
=========

The ECO buffered 87 weak drivers and ended at -0.457 ns (TNS -5.0 ns),
as in record e04. The sign-off command ended SIGNOFF OPEN: 27 checks pass,
DRC, LVS and electrical included, and setup misses by 0.457 ns on 42 of
8,964 endpoints (TNS -4.96 ns), worst from ``u_sparse_update``'s sample
delay line to its scaled error (``scaled_im_q``). Hold is met by
+0.033 ns.

Top
===

The top's ECO found no failing path before its hold repair, so it
buffered no driver. The sign-off command ended SIGNOFF FAIL:

- Setup in mode func misses by 0.278 ns on 6 paths from the input
  ``tx3_valid`` to ``u_io_c1.tx_reg_data``, as in run t19. The flow saw
  +0.249 ns before the ECO. Its hold repair then put a 0.61 ns delay cell
  on the input for mode shift, and after the reroute the path failed
  through a ``nand2_1`` driving 99 fF.
- Five pins of the ``test_mode`` net end over the slew limit (worst
  ``u_cfg_mux.u_mux/S``, 2.583 ns against 2.507 ns). The flow's ECO
  reported them too. Its electrical repair releases only ``scan_en`` from
  case analysis, so the ``test_mode`` net is never repaired.
- Levels is open on the partition.

Project checks
==============

========================== ========== ==========================================
Check                      Result     Figures
========================== ========== ==========================================
clock-tree check           pass       partition skew 0.425 ns; clk_c0 0.644 ns,
                                      clk_c1 0.603 ns; insertion 4.930 and
                                      4.903 ns (limits 0.7 and 5.1 ns)
flat timing, func          fail       setup -0.457 ns (partition paths)
flat timing, shift         pass
reset report               pass       worst recovery +2.128 ns (partition,
                                      slow), removal +0.414 ns (top, fast)
scan shift, both levels    pass       2 partition and 9 top chains
IR sum                     pass       0.307% (VDD), 0.308% (VSS)
views and check-views      pass
strict antenna deck        pass       no gate over 220
gate-level stop-restart    pass       no mismatch, first output 1,014 to 1,018
                                      cycles after the acknowledge
compare-frozen             pass       every run equal to ``c1972b2``
========================== ========== ==========================================

The picture of the routed partition shows the placement packed against
the west edge, where the pins and history SRAMs are, with the east fifth
of the outline nearly empty at the placement density of 0.58. That room
was not used in this release.
