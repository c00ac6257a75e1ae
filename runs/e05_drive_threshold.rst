=====================================================
e05: weak-driver threshold of the partition's ECO
=====================================================

After run r08's ECO, the worst paths of the partition held drivers just
under the 0.5 ns slew threshold of record e04, for example a nand2_2
driving 88 fF at 0.436 ns on the complex product's ``k2_high`` path (-0.442
ns). Trial e05 ran the ECO stage again on r08's ``final.odb`` and its
extractions with a threshold of 0.4 ns.

======================================= ========== ==========
Figure                                  r08 ECO    e05
======================================= ========== ==========
driver slew threshold (ns)              0.5        0.4
weak drivers buffered                   87         127
cells added                             93         133
nets routed again                       599        654
setup WNS after routing (ns)            -0.457     -0.446
setup TNS after routing (ns)            -5.0       -4.3
hold WNS after routing, fast (ns)       +0.033     +0.033
======================================= ========== ==========

The figures are the ECO's own, on its extraction after routing, which
matched the sign-off command within 1 ps on r08. The gain is small, since
the worst path is long logic rather than a weak driver. The partition takes
0.4 ns. The sign-off command was not run on the trial.

The weak-driver pass is now a procedure with a slack margin. At the top it
runs a second time after the hold repair, on paths below +0.3 ns, because
run t20's hold repair put a 0.61 ns delay cell on the input ``tx3_valid``
and the path then failed by 0.278 ns through a nand2_1 driving 99 fF once
it was rerouted. A copy of the partition's ECO with the procedure buffered
the same 127 nets and added the same 133 cells as e05 and was then
stopped.

Second round
============

Trial e06 ran the ECO stage once more on e05's routed result, with a setup
margin of 0.1 ns and 30 sizing passes in place of 0.0 ns and 10. It
buffered 3 more weak drivers, resized cells on 510 nets and ended at
-0.432 ns (TNS -3.8 ns), hold unchanged at +0.033 ns, with no router or
antenna violation. The 14 ps are not worth a second reroute of the
partition, so the flow keeps one round. What remains is the depth of the
logic, for example 30 cells on the worst path from the sample delay to
``scaled_im_q``.
