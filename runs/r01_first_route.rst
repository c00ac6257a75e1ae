==================================================
r01: first clock tree and route of the partition
==================================================

The partition of run p07 (placed WNS -0.387 ns) was taken through clock tree
synthesis, global and detailed routing, fill and GDS. The tree uses clusters
of at most 8 sinks (the Liberty fanout limit), a buffer distance of 200 um
and one leaf buffer per SRAM. The stages ran on 6 threads.

========================= ========== ========= ==================== ===================================== =======
Stage                     WNS slow   TNS       Hold fast / slow     Other                                 Time
========================= ========== ========= ==================== ===================================== =======
clock tree                -0.645     -27.4     +0.019 / +0.113      521 hold cells, 63.7% utilization     253 s
global route, setup fix   -1.628     -258      +0.033 / +0.192      no overflow; -1.441 before repair     298 s
global route, hold only   -1.515     -434      +0.033 / +0.193      no overflow                           115 s
detailed route            n/a        n/a       n/a                  15,704 markers at iteration 0, then 0 1839 s
final, extracted          -0.678     -24.5     +0.015 / +0.105      80,001 cells, 63.8%                   56 s
========================= ========== ========= ==================== ===================================== =======

Setup repair on global-route parasitics made the worst slack worse
(-1.44 to -1.63 ns), so that stage now repairs hold only. Repair with
buffering strung about 60 rebuffer cells in a trial on an earlier placement
(-3.41 ns against -2.52 ns without buffering), so the tree stage repairs
setup by sizing only. A buffer distance of 200 um gave 2.19 ns of insertion
against 2.58 ns at 100 um, and sharing one leaf buffer between SRAMs gave a
clock-pin slew of 0.46 ns against the SRAMs' 0.38 ns limit.

The sign-off command was run on the routed database for placement, macros,
grid, routing, antenna, slack, clocks, electrical, sdc, constrained,
exceptions, corners and parasitics. Everything passed except:

.. code-block:: text

   slack       setup/func/slow_1p08V_125C  -0.577 ns (150 of 8,892 endpoints)
               u_equalizer.u_main_product.coef_re[0] -> k1_low[22]
   electrical  capacitance: u_history.g_copy[0].u_sram.u_sram/A_DOUT[18]
               89.86 fF against 64 fF (7 SRAM read-data pins, every corner)
   electrical  port_buffers: 98 ports reach logic without a buffer

Hold (+0.005 ns fast), recovery (+1.39 ns slow) and removal (+0.329 ns
fast) are met in the partition. Its clock has a mean latency of 1.59 ns, a
register latency range of 1.69 to 2.03 ns (about 2.19 ns late-derated,
against the partition's 2.5 ns budget), 0.328 ns of skew and 55 ps of slew.
DRC and LVS were not run. The views written from the routed database were
not tested, and the top has not been placed on them.

The remaining setup paths are the product stages of the equalizer. The read
data of the history SRAMs needs its registers closer to the macro or a
buffer, and the ports need input and output buffers in the placement stage.
