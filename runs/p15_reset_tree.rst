=====================================
p15 and t15: designed reset trees
=====================================

Flat timing of r02/t12 missed recovery by 0.770 ns on 916 flops of the
carrier 1 partitions. The reset of each carrier left the synchronizer or the
agent's hold flop, passed the reset gate, and was then spread by the fan-out
buffers that electrical repair strings on the net: at the top 117 to 119
cells of drive 1 and 2 per carrier, in the partition 816 (counted in p15 and
t15 before the rebuild), up to eight in series, with slews up to 0.93 ns. The partition constraints gave ``rst_n``
the 2.5 ns of a data input while neither level held a tree built for that
figure.

The 0.66 ns cell ahead of the carrier 1 reset gate (``hold3329``, a
``sg13g2_dlygate4sd3_1`` between the hold flop and the inverter before the
gate) was added by the hold repair of the top's clock tree stage. That repair
timed the removal check from ``u_agent_c1.hold_n`` to the carrier's port
registers in the east strip at the fast corner on placement parasitics, where
the leaf buffer of those registers read 0.79 ns and clocked them about 1.1 ns
after the hold flop. The same registers read a removal slack of +0.831 ns
(``u_io_c1.rx_reg_data[4]``, from the synchronizer, with no delay cell) in
the sign-off run of t12, so the cell mended a miss that only the estimate
showed, and lengthened the recovery path by 0.66 ns at the slow corner.

Fix
===

Each reset net is now rebuilt after electrical repair in detailed placement
(``flow/scripts/reset_tree.tcl``). The old buffering is removed, the reset
pins are split into compact clusters of at most eight, a ``sg13g2_buf_8``
drives each cluster and each level above, a ``sg13g2_buf_16`` beside the
driver is the root, and a ``sg13g2_buf_16`` repeater is placed every 400 um
of a longer connection. Leaf clusters span at most half that distance.
Partition pins hang on the root over their own repeaters. Cells that would
land over a macro are moved to its nearest side.
Tree cells and nets are kept (dont_touch), and the helper that releases kept
cells for repair skips them, so repair_design, repair_timing and the clock
tree builder leave the tree as built. Hold repair at the clock tree and
global route stages runs with recovery and removal checks off, so that no
delay cell goes on a reset path, and removal is judged on extracted timing
against the clock arrival of the reset sources.

The partition constraints give ``rst_n`` 0.5 ns of synchronizer
clock-to-output and 2.0 ns of top tree, 2.5 ns at the pin, in both modes.
That is also the least input delay the sign-off limits allow at a partition
pin. The budget of the plan (section 9.2) moved from 1.5 to 2.0 ns for the
top tree and now totals 7.0 ns.

The flat timing script reports, for every reset source and corner, the
latest and earliest arrival from the source's clock pin, recovery and
removal slack, and the spread of the ``rst_cfg_n`` tree at the bridge's
``req`` and payload flops against one carrier cycle. Run on a partition whose
``rst_n`` arrives at 6.5 ns (``make flat-timing-late-reset``) it failed as
it must:

.. code-block:: text

   FAIL  func slow clk from rst_n: recovery slack -3.482 ns at u_sparse_update.g_copy[1].coef[0]$_DFFE_PN0P_/RESET_B
   late reset: the reset report failed as it must

Before: r02 and t12, flat
=========================

``make flat-timing-gridley_fdc`` on the routed r02/t12 data and the sign-off
parasitics of both levels (slow, typical, fast):

.. code-block:: text

   reset  corner clock    source                       rec.   rem.  latest  cycle earliest recovery removal
   func   slow   clk_c1   u_reset_sync_c1.rst_out_n*   9646   9646   7.249  7.518    1.512   -0.669   1.587
   func   fast   clk_c1   u_reset_sync_c1.rst_out_n*   9646   9646   2.608  7.518    0.569    4.428   0.556
   func   slow   clk_c1   u_agent_c1.hold_n*           9431   9431   7.380  7.518    2.517   -0.770   2.865
   func   slow   clk_c0   u_reset_sync_c0.rst_out_n*   9646   9646   6.976  7.518    1.915   -0.332   2.110
   func   fast   clk_cfg  u_cfg_reset_sync.rst_out_n*   248    248   1.038 40.000    0.343   37.625   0.384
   spread func   slow   clk_cfg: 88 flops, earliest 1.192 ns, latest 2.713 ns, spread 1.520 ns against 7.518 ns

In mode shift the carrier and register clocks are not defined, and 19,540
reset pins are held inactive by ``test_mode``. The partition's own tree took
3.828 ns from ``rst_n`` to its latest flop at the slow corner.

After: p15 and t15, placement and clock tree
============================================

Partition run p15 resynthesized and placed the partition with the tree. The
top run t15 placed the top on the views of r02 (kept with ``-o``), with the
tree, and took both levels through the clock tree stage. Figures are on
placement parasitics, with ideal clocks at placement (arrivals in ns from the
synchronizer's clock edge, slews at the slow corner).

The first top tree let a leaf cluster stretch along the 25 um east strip, so
each output register there got a repeater chain of its own. Global routing of
that top failed with an overflow of 6 at the strip (x = 2311 to 2340 um,
y = 1563 to 1584 um), among the tree's repeater nets and the partition
output nets. Leaves are now held to 200 um, and t15 was placed and built
again. Its reset tree report:

.. code-block:: text

   root                            sinks buffers depth  slew  root at  pins at  latest earliest
   u_core_reset_gate_c0.u_gate/X     663     170    12  0.301   1.000    1.747   3.564   0.371
   u_core_reset_gate_c1.u_gate/X     663     156    11  0.282   1.101    1.746   3.316   0.335
   u_agent_reset_gate_c0.u_gate/X    215      33     4  0.214   1.016        -   1.689   0.575
   u_agent_reset_gate_c1.u_gate/X    215      35     5  0.243   1.115        -   1.978   0.631
   u_cfg_reset_gate.u_gate/X         248      36     3  0.254   0.520        -   1.156   0.411

The partition of p15 was placed before the limit on leaf span, and was not
placed again.

The following table compares the reset paths before and after.

=================================================== ================= =================
Figure                                              r02/t12           p15/t15
=================================================== ================= =================
partition tree: buffers, cells                      816, drive 1-2    643, buf_8/buf_16
partition tree: depth                               up to 8           9 (4 levels, root, repeaters)
partition tree: worst slew                          0.93 ns           0.252 ns
partition tree: pin to latest flop, slow            3.828 ns (routed) 1.972 ns (placed)
top tree carrier 1: buffers                         119 + delay cell  156
top tree: worst slew                                0.81 ns           0.301 ns
partition pin arrival after synchronizer, slow      not reported      1.77 ns (tree built)
delay cells ahead of the reset gates                1 (0.66 ns)       0
partition recovery, slow, after the tree            not reported      +2.348 ns
partition removal, fast, after the tree             not reported      +0.461 ns
=================================================== ================= =================

The pin arrival of 1.77 ns at the slow corner after the clock tree (first
t15 tree, ``u_reset_sync_c1`` to ``u_branch2/rst_n``) breaks down into
0.678 ns of synchronizer clock-to-output, 0.447 ns of reset gate and 0.65 ns
of tree. The
synchronizer's output also drives the long crossing into ``clk_cfg``
(96 fF, 0.6 ns slew), which is above the plan's 0.5 ns for that segment.
Against the partition view the pin met setup by 1.770 ns and hold by
0.665 ns.

============ ============ ============ ============= ============ =========
Run          Placed WNS   Placed TNS   After tree    Cells        Area
============ ============ ============ ============= ============ =========
p12 (r02)    -0.193       -1.741       -0.347        80,326       1.241 mm2
p15          -0.193       -1.481       -0.511        80,151       1.250 mm2
t12          -0.018       -0.018       -0.043        22,355       8.649 mm2
t15          -0.025       -0.025       -0.027        22,423       8.659 mm2
============ ============ ============ ============= ============ =========

At global route t15 read -0.856 ns of setup on global-route parasitics
(t12 -1.057 ns) and -0.741 ns after repair, with hold at the fast corner
-0.025 ns.

The partition's worst path after the tree is the known update path
(``u_sparse_update.g_copy[0].coef[29]``), 0.16 ns worse than in r02. Its
cause was not looked into.

What failed or was not checked
==============================

- At the top's clock tree stage, removal from ``u_agent_c1.hold_n`` to the
  east-strip port registers reads -0.169 ns at the fast corner on placement
  parasitics (hold TNS -6.088 ns, -0.128 ns with the first tree), the miss
  that hold repair used to mend with delay cells. It is left unrepaired.
  Once routed globally the same top reads no removal miss: the worst removal
  slack at the fast corner is +0.437 ns (``u_cfg_reset_sync`` to
  ``u_regport.g_request[1].u_request.wdata[14]``), and the worst recovery
  slack at the slow corner +3.018 ns, on global-route parasitics. Detailed
  routing, extraction, sign-off and flat timing of p15/t15 were not run.
- The partition views of the top were not regenerated from p15, so the top
  was judged against the r02 partition and its old ``rst_n`` view.
- The top went through global routing with no overflow (t15), and antenna
  repair ended with no violation (198 diodes in all). Whether any diode sits
  on a kept reset net was not checked. The partition tree was not routed.
- The crossing load on the synchronizer output was left in place.
