=========================================
t01 to t04: top column and hub placement
=========================================

Run t01 placed the top with a west column 150 um wide (set by a 45% density
target) and region guides around each carrier hub that held only the hub's
flops, because flat synthesis keeps no other cell names. The guides pulled
the flops away from their own logic, and the basis generator's products
ended 22.6 ns late:

.. code-block:: text

   u_basis_c0.cubic_low_q[17]$_DFFE_PN0P_/D    6.89   29.52  -22.63 (VIOLATED)

Without guides the worst path was -3.52 ns, and a 300 um column with the
flop guides gave -3.06 ns. The guides now also take in every cell with at
least a third of its low-fanout neighbours inside them (about 1,950 cells a
hub), and the column is at least 300 um wide. Run t02 then ended at
-0.884 ns, on the basis generator's cubic rounding and saturation stage.

============================ ========== ==========
Run                          WNS (ns)   TNS (ns)
============================ ========== ==========
t01 150 um, flop guides      -22.630    -3061.8
t02 300 um, grown guides     -0.884     -14.0
t03 as t02, new synthesis    -8.081     -58.2
t04 rebuffer chains removed  -4.492     -121.2
t05 cubic rounding retimed   -5.582     -153.4
t06 cfg and ctl pins west    -3.805     -64.8
============================ ========== ==========

Run t03 repeated t02 on the netlist synthesized without ABC's wire-load
sizing and on the views of partition run p07. Setup repair built a chain of
more than 20 ``rebuffer`` cells on one basis path
(``u_basis_c0.cubic_high_i[2]`` to ``u_basis_c0.ci[1]``) and then failed on
it. The partition's flow removes such chains after repair; run t04 does the
same at the top and ended at -4.492 ns on the basis generator's cubic sum,
rounding and saturation, which shared one stage. Run t05 rounds the cubic
terms one stage later (the quintic products leave that stage free, so the
latency and D_MIN are unchanged) and places against partition run p09.

Run t05's worst path, -5.582 ns, runs from the agent's branch select
through the bridge's read mux to its acknowledge, with four long wires
(each driven through a ``buf_16`` of 0.2 to 0.3 pF):

.. code-block:: text

   agent_branch_c0$_DFFE_PN0P_/Q    0.900
   wire728/X (sg13g2_buf_16)        5.561
   wire88/X (sg13g2_buf_16)         8.485
   wire41/X (sg13g2_buf_16)        12.222   data arrival
                                   -5.582   slack

The partition's ``cfg_*`` and ``ctl_*`` outputs were placed on its east
edge, with every other output, while their loads are in the west column, so
the read data crossed 2 mm of partition and came back through the channels.
The plan puts them on the west edge, and the flow now places only
``out_data`` and ``out_valid`` east. The basis products, the next group at
-3.2 ns, start at the p register of the basis generator and spread across
the hub, which the hub guides do not hold together.

Run t06 places the partition's ``cfg_*`` and ``ctl_*`` pins on its west edge
(partition run p10) and ends at -3.805 ns, still on the bridge's
acknowledge, now from the registered address (``cfg_addr_c0[5]``) through
the read-data decode. The basis products follow at -1.7 ns. Both groups are
hub logic spread beyond its guides, so the next step is the hub's placement
(a fence sized from its cell area, level with the channel between its two
partitions) rather than more repair. The partition itself lost 0.3 ns in
p10 (-0.876 ns), on the shared equalizer product whose coefficient pre-add
sits in the product stage; that stage needs its own register stage, which
the one spare cycle before the output allows.
