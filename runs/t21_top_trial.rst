=====================================================
t21: test_mode buffered, surplus hold cells taken out
=====================================================

Release run t20 failed the top on two items. Five pins of ``test_mode``
were over the slew limit:

.. code-block:: text

   u_cfg_mux.u_mux/S                       2.507400    2.583362   -0.075961 (VIOLATED)
   u_cfg_reset_gate.u_gate/B1              2.507400    2.578946   -0.071546 (VIOLATED)

and 6 paths from the input ``tx3_valid`` missed setup by up to 0.278 ns
behind a delay cell of the hold repair. ``test_mode`` is held by case
analysis in both modes, so no repair buffered its net, and the port had no
buffer at all, since the port buffering skips inputs under case analysis.

Fixes
=====

- The electrical repairs of the placement and ECO stages release the ports
  of ``electrical_free_ports`` (``test_mode``) from case analysis and hold
  them again for the timing repairs. The port now gets a buffer (261 input
  buffers against 260) and its net is repaired like any other.
- The ECO looks for weak drivers a second time after its hold repair, on
  paths below +0.3 ns.
- The ECO takes out hold delay cells that the tree stage placed where a
  path has less than 0.3 ns of setup slack and more than 0.9 ns of hold
  slack in every scene, before it pads the trees
  (``flow/scripts/eco_balance.tcl``).

Trial
=====

Trial t21 built the top from synthesis on release r08's partition views
with the first two fixes, and ran its ECO a second time with the third.
Figures are the sign-off command's (``slack``, ``electrical`` and
``clocks`` only) and the clock-tree check's.

======================================= ========== ========== ==========
Figure                                  t20        t21        t21, trim
======================================= ========== ========== ==========
setup WNS, slow (ns)                    -0.278     +0.019     +0.332
hold WNS, fast (ns)                     +0.100     +0.108     +0.107
pins over the slew limit                5          0          0
weak drivers buffered after hold        n/a        0          0
hold cells taken out                    n/a        n/a        1 of 647
clk_c0 / clk_c1 insertion (ns)          4.930 /    5.017 /    not run
                                        4.903      5.016
clk_c0 / clk_c1 skew (ns)               0.644 /    0.613 /    not run
                                        0.603      0.603
======================================= ========== ========== ==========

Without the trim the worst path ran from ``tx2_data[22]`` through four
delay cells of the tree stage's hold repair (2.66 ns at the slow corner),
with 0.96 ns of hold slack left at the fast corner and 2.47 ns at the slow
one. The tree stage had repaired hold against estimated arrivals of the
east strip. Taking out one cell moved that path's setup slack from +0.014
to +0.332 ns in the ECO's own figures. Inside the ECO, before routing, the
same path read +0.445 ns once the trees were padded, against +0.014 ns
after routing, because the new balance buffers are estimated there, so the
trim reads the extraction before the padding.

The weak-driver pass after the hold repair found no path below +0.3 ns with
a driver slew above 0.5 ns, so it added nothing here. The trial's DRC, LVS
and the other checks were not run. Insertion on this trial is 5.017 ns
against the 5.1 ns limit, with little margin.
