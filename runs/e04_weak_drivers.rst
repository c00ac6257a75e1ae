=====================================================
e04: weak drivers on failing paths, buffered in the ECO
=====================================================

The routed partition of release run r07 ended its ECO at -1.063 ns (TNS
-23.7 ns). The worst path starts at a Booth digit register of the sparse
update that synthesis shares between both copies, and loses 1.2 ns in one
gate and the buffer after it:

.. code-block:: text

   _051608_/Y (sg13g2_inv_16)                    0.046   0.062   2.892
   _053134_/Y (sg13g2_nor2_2)       160 fF       1.037   0.806   3.702
   place37497/X (sg13g2_buf_8)                   0.118   0.418   4.156
   ...
   u_sparse_update.g_copy[1].product_ii_low[22]$_DFF_PN0_/D    10.035
   slack (VIOLATED)                                           -1.059

The nor2 has no larger size in the kit, and the ECO's setup repair sizes
and swaps pins only. On the failing paths of r07's final layout, 86 nets
have a driver slew above 0.5 ns at the slow corner, most of them an
a22oi, o21ai, nand3 or nor2 driving one long net.

Fix
===

Before its hold and setup repair, the ECO now puts an ``sg13g2_buf_8``
beside the driver of every net on a failing setup path whose driver slew
is above 0.5 ns (``flow/settings/fdc_branch_eco.tcl``). The driver then
drives only the buffer, and the buffer the net. The new cells are
legalized and their nets routed with the rest of the ECO.

Trials
======

Each trial ran the ECO stage on r07's ``final.odb`` and its extractions.
The figures are the ECO's own, on its extraction after routing.

======================================= ========== ========== ========== ==========
Figure                                  r07 ECO    buffering  cloning    drivers
======================================= ========== ========== ========== ==========
setup repair moves                      sizing     + buffers  + buffers, sizing
                                                              cloning
weak drivers buffered                   0          0          0          87
cells added                             6          428        832        93
nets routed again                       709        1,023      1,663      599
setup WNS before routing (ns)           -0.816     -0.683     -0.648     -0.498
setup WNS after routing (ns)            -1.063     -2.911     -3.682     -0.457
setup TNS after routing (ns)            -23.7      -94.9      -134.1     -5.0
hold WNS after routing, fast (ns)       +0.033     +0.034     +0.033     +0.033
======================================= ========== ========== ========== ==========

The setup repair's own buffering (422 and 826 buffers) looked better before
routing and lost 2.2 to 3.0 ns once its nets were routed, as in the earlier
trial that the ECO's comment names. Why was not examined. The drivers'
buffers sit at their drivers, and the estimate before routing held within
0.05 ns. The design takes the driver buffers. The sign-off command was not
run on the trials. Run r08 is r07 rebuilt from the ECO on with the change.
