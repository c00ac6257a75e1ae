======================================================
t14: top clock roots balanced, east trunks, shift hold
======================================================

Run t14 is the placement of t12, unchanged (setup -0.018 ns, 22,355
cells), taken through a new clock tree stage to global routing. At t12 the
top's register trees ended at their own depths: ``clk_cfg`` at 2.35 ns
against 3.45 ns and 4.34 ns for the partitions of ``clk_c0`` and ``clk_c1``
(slow corner, placement estimates). In mode shift ``scan_clk`` reaches
every register through those three roots, so their spread became the port
skew of ``scan_clk`` and the hold misses of the crossings. The registers of
the east strip hung on the register tree of the west column, whose upper
levels crossed the partitions, and registers left directly on those long
wires saw up to 0.80 ns of clock-pin slew at the slow corner.

Fix
---

- Before the tree, the registers of the east strip move to a net of their
  own with a stand-in buffer at the strip, level with the channel between
  the carrier's partitions. The tree builder gets its nets by name and
  builds the strip's tree under the stand-in. Afterwards a trunk of six
  ``sg13g2_buf_16``, 500 um apart along the channel centre, joins the root
  gate to it. No clock buffer stands over a partition.
- A buffer sits beside each partition clock pin (0.27 pF of its own tree).
- Every register tree, the east trunks and each partition pin are delayed
  by buffer chains to one target, the latest of the partitions' insertion
  and the trees' own latency (4.244 ns at the slow corner, set by the
  partitions of ``clk_c1``). After the electrical repair, the scan input of
  each scan mux is delayed until the three roots' mean latencies agree in
  mode shift.
- Hold is repaired at the tree and at global route in func and shift
  together: four scenes in one session, one mode per corner (``func_slow``,
  ``func_fast``, ``shift_slow``, ``shift_fast``), with ``scan_en`` free in
  func as before. OpenSTA crashes in its arrival search once a second mode
  holds input delays with a reference pin, so the flow sets those port
  delays as numbers offset by the reference register's arrival in the
  mode's corner, and reads the constraints again whenever the tree or the
  repair moves the clocks. The electrical repair buffers the ``scan_clk``
  nets, which are signal nets in func, and moved the shift latency by
  1.2 ns; the offsets read before that repair made hold repair insert 663
  buffers and lose 0.54 ns of setup on the east outputs.
- For the partition, SRAM inputs get a hold margin of 0.10 ns in
  ``flow/settings/fdc_branch.tcl``. In r02 hold repair at global route ended
  with every endpoint at +0.030 ns, and sign-off read -0.042 ns at
  ``u_history.g_copy[0].u_sram.u_sram/A_DIN[8]``, so routing took 0.072 ns
  there. Not yet run on the partition.
- Before global routing, an ``sg13g2_antennanp`` is placed beside each
  partition input and each gate that a partition drives (1,034), then
  ``global_connect`` and ``detailed_placement``. Beside the 100 gates in the
  east strip none is placed: with them global routing overflowed on 629
  edges along the partitions' east edge.

.. code-block:: text

   partitions of clk_c1: pin arrival 2.758 ns, insertion 4.244 ns
   insertion target at the slow corner: 4.244 ns
   scan mux u_clock_root_c0.u_scan_mux.u_mux: 1 buffers, shift latency 5.117 ns, target 5.171 ns
   [INFO RSZ-0032] Inserted 289 hold buffers.
   after hold repair: setup WNS -0.077 ns, hold WNS 0.029 ns

Results
-------

The table compares the clock tree stage of t12 and t14 on the same
placement, at the slow corner with placement estimates. Latencies are the
mean of early and late, without the gate-enable flops, which run ahead by
design. The port skew in shift is bounded by the largest distance of any
register from the mean.

=================================== ================ ================
Figure                              t12              t14
=================================== ================ ================
insertion, clk_c0 partitions        3.452 ns         4.262, 4.249 ns
insertion, clk_c1 partitions        4.339 ns         4.246, 4.243 ns
mean latency, clk_c0 registers      see note         4.325 ns
mean latency, clk_c1 registers      4.250 ns         4.285 ns
mean latency, clk_cfg registers     2.351 ns         4.290 ns
skew, clk_c0                        see note         0.215 ns
skew, clk_c1                        1.000 ns         0.115 ns
skew, clk_cfg                       0.031 ns         0.031 ns
clock-pin slew, registers           0.804 ns         0.086 ns
clock-pin slew, partition pins      0.852 ns         0.142 ns
scan_clk, largest offset from mean  1.456 ns         0.194 ns
hold, func fast / slow              -0.104 / -0.049  +0.032 / +0.190 ns
hold, shift fast / slow             -0.972 / -1.992  +0.032 / +0.069 ns
setup, func slow                    -0.043 ns        -0.055 ns
hold buffers at the tree            n/a              289
=================================== ================ ================

The t12 column was measured on t12's tree database, after its func-only
hold repair, in the same four-scene session as t14. The ``clk_c0`` figures of t12 were not kept
when t14 overwrote that database. The sign-off figures of t12 on the final
layout were: skew ``clk_c1`` 0.764 ns, clock-pin slew 281 ps at typical,
``scan_clk`` port skew 1.55 ns, shift hold -2.055 ns and shift output hold
-0.972 ns.

Global route
------------

Global routing did not finish: 120 edges still overflow after 50
iterations, in the east strip and at the partitions' east edge (Metal4 63,
Metal2 38), on the strip's clock tree, the output nets and the nets of the
99 hold buffers that shift output hold put into the strip. The stage script was then run once outside the flow with
congestion allowed in the first routing. It gave the figures below on
global-route parasitics, before any repair, over all four scenes, and then
stopped in the incremental routing after the electrical repair:

.. code-block:: text

   Total          1221921        240115           19.65%             2 /  5 / 120
   after global routing: setup WNS -0.811 ns, hold WNS -0.199 ns
   [ERROR GRT-0232] Routing congestion too high.

So hold repair at global route, and setup and hold after it, were not
reached in t14. At t12 the same point read setup -1.057 ns and hold
-0.219 ns in mode func alone. The strip needs room (a wider strip, or the
shift output hold buffers outside it) before the next run.

Not checked
-----------

- The flat clock check, sign-off, detailed routing and the strict antenna
  deck were not run on t14. The strict deck on t12's GDS (``make
  antenna-check`` recipe, run by hand) marks 141 gates over 200 and 128
  over 220 (worst 1,865), every one inside a partition next to its west
  edge, on nets that enter it.
- Clock-pin slew was measured at the slow corner only, which the flow
  loads; the limit is at typical.
- The partition was not rerun with its SRAM hold margin.
- Balance holds at the slow corner; at the fast corner the carrier trees run
  0.2 to 0.3 ns ahead of ``clk_cfg`` (ranges in the stage metrics).
