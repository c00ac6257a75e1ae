===============================================
p11 and p12: crowded west band, placement density
===============================================

Run p11 placed the partition with the RTL of the registered equalizer
pre-add and the bridge changes, with port buffers, SRAM read data repaired
with a capacitance margin of 40%, and cell timing from the flow platform's
Liberty, which sign-off also reads. The kit's own release of the cell
library had timed the same routed partition 0.28 ns worse than sign-off
(-0.860 against -0.577 ns on r01). Placed setup improved to -0.521 ns, on
the estimate products and the history read data:

.. code-block:: text

   sample[43]                      -> u_estimate.product_ir_high[43]  -0.521
   u_history.g_copy[0].u_sram.u_sram -> sample[11]                    -0.415

Global routing then overflowed for the first time on this floorplan (2,950
edges, Metal3 and Metal5), in the band between the two west SRAMs and at
the east end of those SRAMs (x = 600 to 800 um), where most detours ran
over the SRAMs through edges of no capacity. Since run p10 the ``cfg_*`` and
``ctl_*`` pins sit on the west edge, and their logic moved west with them.
With a placement density of 0.62 against 56% of cell area in the area free
of SRAMs, the placer filled the west band to the target and left a fifth of
the east half almost empty. The cell area per 100 um column was 44,000 to
49,000 um2 in the west band, against 10,000 to 36,000 um2 in the last
400 um.

The density target is now 0.58, just above the cell area, so the cells
spread over the whole partition. Global routing also keeps a little more
of Metal3 and Metal5 (adjustments 0.4 and 0.1 instead of 0.5 and 0.15).

====== ===================================== ========== ========== =========
Run    Change                                Placed WNS TNS        GR overflow
====== ===================================== ========== ========== =========
p10    cfg and ctl pins west                 -0.876     -60.7      not routed
p11    new RTL, port buffers, platform cells -0.521     -3.7       2,950
p12    density 0.58, Metal3 0.4, Metal5 0.1  -0.193     -1.7       0
====== ===================================== ========== ========== =========

Run p12 meets the placed goal of -0.38 ns. After the tree, setup was
-0.347 ns and hold +0.029 ns at the fast corner; after global routing and
hold repair, setup read -1.003 ns on global-route parasitics, which read
pessimistic here (record r01).
