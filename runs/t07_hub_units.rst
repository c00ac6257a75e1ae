===============================================
t07 to t10: hub units by name, clock roots fixed
===============================================

Run t06 ended at -3.805 ns on hub logic that had spread beyond its guides.
The top was synthesized flat, so only its flops kept a name, and a guide
held about 1,950 cells of a hub that in fact has about 9,300. The top is
now mapped unit by unit and flattened after mapping, and every cell takes
its unit's instance path (``u_basis_c0.g3072_``). The guides take every
cell of the agent, bridge, basis generator and reset synchronizer of their
carrier, are sized from that cell area at a density of 0.45, and leave
40 um strips along both sides of the column for the boundary registers and
port buffers. Run t07 ended at -0.631 ns:

.. code-block:: text

   u_basis_c1.p[1]  ->  u_basis_c1.cubic_low_i[17]     -0.631
   max displacement of the last legalization            114.6 um

Setup repair had reached +0.002 ns before the last legalization, which
moved upsized cells up to 115 um inside the crowded guide. Sizing is now
repeated once on the legal placement (t08, +0.003 ns). Buffers from repair
and from the tree builder join no group, and the legalizer keeps them out
of every guide, so the guides are removed once global placement is done
(t09, +0.027 ns). The tree builder then put 834 delay buffers over the
partitions, where they could not be legalized within the default
displacement, so the top legalizes with a displacement of up to 1,100 um.

============================================ ========== ========== ==========
Run                                          WNS (ns)   TNS (ns)   Hold (ns)
============================================ ========== ========== ==========
t06 flat synthesis, flop guides              -3.805     -64.8      0.051
t07 units by name, guides from unit area     -0.631     -2.6       0.069
t08 sizing repeated after legalization       +0.003     0.0        0.069
t09 guides removed after global placement    +0.027     0.0        0.069
============================================ ========== ========== ==========

Runs t07 to t09 placed against partition views written from a placed
partition. Those views give the partition a clock insertion of 5.36 ns,
because a placed partition has no tree, and the top's tree balanced its
own registers against it with chains of delay buffers. Run t10 used views
of the routed partition r01 (1.1 to 1.5 ns inside the partition). After
the tree, setup was -0.129 ns on the carrier reset into ``u_branch2`` and
hold +0.030 ns, with the carrier clock at the partition pins 2.9 ns
(``clk_c0``) and 3.7 ns (``clk_c1``) after the ports:

.. code-block:: text

   clk_c1 (in) to wire buffers                  0.896
   u_clock_root_c1.u_scan_mux.u_mux/X           1.934    0.209 pF, 265 um to the gate
   u_clock_root_c1.u_root_gate.u_gate/GCLK      2.727
   u_branch2/clk                                3.713

The scan mux and the root gate were placed by wire length 265 um apart,
and the partitions' clock pins sat near their north edge, so one
partition was 870 um from the root and the other 170 um. The partition's
clock and reset pins are now at the middle of its west edge, and each
carrier's scan mux and root gate are fixed side by side at the partitions'
west edge, level with the channel between them.

Global routing of t10 overflowed at the east edge of every partition. The
views of r01 still had the ``cfg_*`` and ``ctl_*`` pins on the east edge
(record t01), so those nets ran back across the partitions, and the east
outputs of the top were spread over the partition's height while their
sources sat in the middle of the edge. The top's east output pins are now
placed level with the partition pins that feed them, and the scan order
takes the flops of the east strip in one pass up the strip, rather than
crossing the partition stack in every 30 um band.

Run t11 placed the top against views written from the tree stage of
partition run p12, with the pins above. Global routing had no overflow.
The tree builder had balanced the ungated top registers about 1 ns after
the partitions' registers and left the gated ones about 0.5 ns before them
(latency spread 2.2 ns per carrier at the slow corner). Its delay buffers
are now removed at the top, and each register tree gets a chain at its root
until its mean latency equals the partition pin arrival plus the insertion
delay of the partition's timing view. A buffer beside the scan mux and one
beside the root gate took the mean latency from 4.19 to 3.37 ns (``clk_c0``)
and from 5.05 to 4.30 ns (``clk_c1``). In run t10 the WNS column gives setup
after the tree, because global routing stopped on the overflow.
