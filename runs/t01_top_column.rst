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
============================ ========== ==========

Run t03 repeated t02 on the netlist synthesized without ABC's wire-load
sizing and on the views of partition run p07. Setup repair built a chain of
more than 20 ``rebuffer`` cells on one basis path
(``u_basis_c0.cubic_high_i[2]`` to ``u_basis_c0.ci[1]``) and then failed on
it. The partition's flow removes such chains after repair; run t04 does the
same at the top.
