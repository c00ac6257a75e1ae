==============================================
r02 and t12: first full pass of both levels
==============================================

Partition run r02 is placement p12 taken through the tree, routing,
antenna repair, fill and GDS. The top run t12 was built on the views of r02
(each corner written in a session of its own from the routed partition and
its parasitics) and taken to GDS the same way. The sign-off command was
then run in full on both levels, and the project's scan shift simulation
and flat clock check on the final layout.

========================== ============ ============ ==========================================
Stage                      r02          t12          Note
========================== ============ ============ ==========================================
placed setup (slow)        -0.193 ns    -0.018 ns    estimated parasitics
after the tree, setup      -0.347 ns    -0.043 ns    hold repaired over both corners
global route, setup        -1.003 ns    -1.057 ns    global-route parasitics, no overflow
detailed route             0 markers    0 markers    17 antenna nets repaired in r02
final, flow extraction     -1.137 ns    -0.330 ns    typical extraction rules
sign-off setup (slow)      -1.524 ns    -0.409 ns    maximum RC
sign-off hold (fast)       -0.042 ns    -0.064 ns
run time                   54 min       17 min       8 threads, with synthesis; r02 routing 34 min
========================== ============ ============ ==========================================

The partition's worst group starts at the registered update increment and
ends at the sparse coefficient, the estimate's w operand and the live set,
through the saturated add, the live set's next value and the operand
muxes, about 25 logic levels in one cycle:

.. code-block:: text

   u_sparse_update.g_copy[0].increment_re_q[0] -> u_sparse_update.g_copy[0].coef[25]   -1.524
   1,277 of 8,964 endpoints miss, 609.6 ns in all

It read about -0.2 ns at placement and lost most of a nanosecond to wires
between the update unit, the live set's word registers and the estimate.
The cycle table has no spare cycle there, so the fix is in the RTL: the
saturated new coefficient registered one cycle earlier and a bypass for the
read that meets its write. The partition also misses hold by 0.042 ns on
nine SRAM data inputs, and the electrical check on 17 slews and 24
capacitances, on high-fanout nets that routing lengthened after repair.

At the top, the remaining setup paths are the basis generator's
``p_square`` to ``p2`` product stage (-0.409 ns). Hold in mode shift misses
by up to 2.05 ns: with every clock replaced by ``scan_clk``, the crossings
between the carrier and register clocks become paths of one clock, and the
flow repaired hold in mode func only. The clock check reads 281 ps of slew
at typical on nine clock pins of boundary registers, and a ``scan_clk``
port skew of 1.55 ns in shift, for the same reason.

The flat clock check (``make clock-tree-check``) on the final layout gives:

========= ========== =========== ========== ====================================
Carrier   Sinks      Insertion   Skew       Note
========= ========== =========== ========== ====================================
clk_c0    9,653      3.492 ns    0.690 ns   met
clk_c1    9,653      4.101 ns    0.764 ns   skew over 0.7 ns, top registers alone
========= ========== =========== ========== ====================================

The partition registers of each carrier lie within the top registers'
range, so the skew is that of the top's own registers. The scan shift
simulation passes on every chain at both levels (two partition chains of
2,192 and 2,193 flops, nine top chains of 228 to 2,411). DRC and LVS pass
on the partition (the SRAMs as the kit's black boxes). At the top, LVS
waits for a partition that is signed off, as the command requires.
