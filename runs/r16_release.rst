=====================================================
r16, t29: release run of the clock and antenna fixes
=====================================================

Release 1.5 mends the misses of release 1.4's layout (r15, t28) that
release 1.3 had met: the skew of ``clk_c1`` in the project's clock-tree
check, the clock-pin slew of one flop in the sign-off command's clocks
check, and the strict antenna deck. Every run here was made on one build
folder at ``THREADS=8``.

- **Run r16 (partition)**: the partition's ECO stage on r15's final
  database (the build folder held a copy of r15's partition stages, whose
  inputs are unchanged), with one antenna diode, then its GDS, timing
  views and sign-off, all by ``make signoff THREADS=8
  SIGNOFF_FLAGS=--record`` at commit ``3485e69``.
- **Run t29 (top)**: the top's whole flow in the same ``make signoff``, on
  r16's views. That command was stopped in the top's sign-off, the top's
  ECO ran again at commit ``c01b4cc`` (``make gds-gridley_fdc``, below),
  and the top's sign-off with ``--record`` and the project's checks then
  ran on the same build folder, the checks side by side where they share
  no output.
- **Trials e09 and e10**: two ECOs of the partition on r15's final
  database that were not kept (below).

``runs/signoff.csv`` holds r16's and t29's figures.

The flat checks' parasitics
===========================

The skew of ``clk_c1`` that the clock-tree check read on t28 (0.870 ns)
was over the limit because of a defect of the check. ``scripts/flat_spef.py``
joins a net that crosses a partition pin into the top's net, but it left
the partition part's internal nodes under the partition net's name. The
timer grounds a coupling capacitance only at a node of the net that it is
reading, so it dropped the partition side's coupling capacitance on every
net that crosses a partition pin. On a partition's clock pin the net
carries 0.355 pF, 0.216 pF of it coupling on the partition's side: the
flat timing saw 0.171 pF, and every partition's clock arrived about 0.26 ns
early in the flat checks. The sign-off command, which times the top on the
partitions' views, reads the full load (393.5 fF on the partition clock
driver of t28).

The join now numbers the partition part's nodes on among the top net's
own (commit ``c27af6f``). The clock-tree check on t28 with the mended
join, against the run of release 1.4:

========== ================ ================ ==================
Clock      t28, old join    t28, mended join Limit
========== ================ ================ ==================
clk_c0     skew 0.623 ns    skew 0.446 ns    0.7 ns
clk_c1     skew 0.870 ns    skew 0.607 ns    0.7 ns
clk_c1     insertion 5.021  insertion 5.021  5.1 ns
========== ================ ================ ==================

The partitions' registers moved from 4.151 to 4.641 ns to 4.414 to
4.896 ns; the top's registers are read as before. ``make flat-spef-cases``
fails on the old script (the case's joined net loses its coupling) and
passes on the mended one, and fails on a partition net with a resistance
to another net's node, which the join now refuses. The figures of release
1.3 (r13, t25) came from the same join and were not measured again.

The root gates' enable flops
============================

In t28 the tree builder had hung ``u_clock_root_c1.gate_enable`` on a
level-3 buffer of carrier 1's ungated register tree, 700 um from it (the
placer had put the flop at (140, 1489) um, 460 um from its root gate).
That net loaded its buffer with 336.7 fF, and the flop's clock pin saw
0.211 ns of slew at slow and 158.52 ps at typical, against the sign-off
limit of 150 ps. The tree stage now moves each root gate's enable flop
beside its gate and clocks it from the gate's own clock net
(``gate_enable_flops``, ``cts_balance.tcl``), so that it runs ahead of the
leaves on a short wire, as the plan has it.

The strict antenna deck
=======================

The deck's marker on t28 lies in the cell ``fdc_branch``, so it stands for
every partition. The deck run on r15's partition GDS alone (20 minutes, 6
threads) marks two gates over the rule's 200, both at 222.7, and the next
highest are two buffer inputs at 200.6 (``place34661/A``,
``place39669/A``). The two gates lie inside history copy B's SRAM; probed
with the SRAM's own connectivity in KLayout (poly, contacts and Metal1 to
Metal4 of the kit's GDS), both belong to its pin ``A_ADDR[0]``. The
marker's ratios are 0.9 on Metal1, 55.6 on Metal2 and 166.2 on Metal3
with none above: the route runs on Metal3 from the pin and reaches its
driver (``place36767``, 310 um away) only on Metal4, and the deck counts
a driver's diffusion only from the layer on which it is joined. The
flow's antenna check counts it whatever the layer, and passed.

The partition's ECO now puts an ``sg13g2_antennanp`` on that pin's net,
outside the SRAM's halo (``eco_sram_diode_pins``), and routes the net
again with the ECO's other nets.

Trials e09 and e10
==================

**e09** put a diode on each of the 180 SRAM inputs whose driver stands 80
um or more away, and a buffer beside the partition's clock port. The ECO
then routed 506 nets, through the SRAM pin channels, which came out
congested (GRT-0115): one data net into history copy A went from 48 fF to
370 fF, and the flow's count rose to 46 slew and 39 capacitance
violations (r15: 9 and 21). It was not kept.

**e10** kept the clock-port buffer and put the one diode above. Its ECO
ended at -0.606 ns, 11 slew and 20 capacitance violations. The partition's
view then put the mean register latency at 2.036 ns (r15: 1.713 ns), and
the top's tree stage set its insertion target at 4.663 ns at slow (t28:
4.455 ns), from ``clk_c1``'s partitions, 0.21 ns later, which would have
taken the carriers' flat insertion past the 5.1 ns limit. The run was
stopped in the top's tree stage and the buffer left out. No level sets
its code (``eco_port_buffers``), which ran in ``eco.tcl`` at commit
``a1e2795`` and is kept in ``flow/retired/eco_port_buffers.tcl``. The four
partition clock drivers of the top therefore still load 0.39 pF each.

Partition r16
=============

The ECO started from r15's final database, before its ECO, at -0.882 ns.

==================================== ============ ============ ============
Figure (flow's extraction)           r15          r16          e10
==================================== ============ ============ ============
setup after the ECO, slow            -0.610 ns    -0.610 ns    -0.606 ns
hold after the ECO, fast             +0.034 ns    +0.034 ns    +0.036 ns
slew / capacitance violations        9 / 21       9 / 22       11 / 20
cells added, nets routed again       89, 313      90, 314      97, 328
router violations, antenna nets      0, 0         0, 0         0, 0
ECO run time                         1,067 s      1,242 s      1,341 s
==================================== ============ ============ ============

The sign-off command ended **SIGNOFF OPEN**: 27 checks pass, DRC, LVS,
antennas, equivalence (4,389 registers), gate-level simulation, IR
(0.133% VSS), power (82.84 mW) and mutants (29 of 30, and 18 of 20 in
control logic, the survivors of r15) included. Open, each on its pending
row: setup -0.610 ns at slow in mode func on 253 of 8,970 endpoints (TNS
-37.63 ns, worst ``u_estimate.coef_q[18]`` to ``gain_exponent[2]``), mode
shift met (+0.000 ns at slow on ``cfg_rdata[21]``), hold +0.035 ns at
fast; electrical: 9 pins over the 0.75 ns transition limit (worst 1.277
ns) and 22 over 0.2 pF (the reset tree's root 406.3 fF, the ``clk`` port
385.6 fF). The partition's clock-tree check passed: skew 0.427 ns,
insertion 2.140 ns, as in r15. Scan shift passed on both chains (2,194
flops each).

Top t29
=======

The top's tree stage set its insertion target at 4.457 ns at slow (t28:
4.455 ns), and moved both enable flops beside their root gates. Setup by
stage at the slow corner (flow): +0.065 ns after the tree, -0.229 ns at
global route (repaired there), +0.082 ns after the ECO's first run.

The first ECO of t29 (at commit ``3485e69``) padded the ``clk_cfg`` tree
with 6 delay buffers and the carrier trees with none to three, behind the
scan muxes, and the sign-off command's clocks check then failed on the
port skew of ``scan_clk`` in mode shift at slow: 0.675 ns against 0.6 ns
(t28: 0.534 ns). Commit ``c01b4cc`` has the ECO measure the roots' mean
latencies in mode shift after the padding and delay the scan inputs of the
muxes that are ahead: it found ``u_cfg_mux`` at 6.019 ns and the carrier
muxes at 5.233 and 5.387 ns, and added 9 and 7 buffers to them. The ECO
ran again from t29's final database (``make gds-gridley_fdc``), and the
top's sign-off and the project's checks followed.

The sign-off command ended **SIGNOFF OPEN**: 28 checks pass, DRC, LVS,
antennas, clocks, slack, equivalence (2,168 registers), gate-level
simulation, IR (0.221% VSS), power (368.5 mW) and mutants (27 of 30, and
18 of 20, the survivors of t28) included. Setup is met by +0.071 ns at
slow (``tx3_valid`` into ``u_io_c1``) and hold by +0.102 ns at fast; mode
shift by +6.294 ns and +0.093 ns. The clocks check passes with a worst
clock-pin slew of 49.94 ps at typical and a port skew of ``scan_clk`` of
0.080 ns at slow. Open, each on its pending row: electrical, with 20 pins
over 0.2 pF at slow (t28: 27; t25: 19), worst the partitions' clock delay
buffers (392.9 fF, the partition's own clock wire), and 2 pins over the
transition limit on one net of ``u_bridge_c1`` (an ``sg13g2_nand3_1``
driving 130 um, 0.825 ns at slow), which t28 did not have; and the levels
check, which follows from the partition.

Project checks
==============

========================== ========== ==========================================
Check                      Result     Figures
========================== ========== ==========================================
clock-tree check           pass       partition skew 0.427 ns; clk_c0 skew
                                      0.447 ns, insertion 4.908 ns; clk_c1 skew
                                      0.436 ns, insertion 4.943 ns (limits 0.7
                                      and 5.1 ns); scan_clk 0.491 ns, 6.623 ns
flat timing, func          fail       setup -0.610 ns in the partition alone
                                      (253 endpoints), -0.610 ns flat at the top
                                      (648 endpoints); hold, recovery, removal
                                      met
flat timing, shift         pass       partition +0.001 ns, top +6.252 ns;
                                      hold +0.045 ns at fast
reset report               pass       worst recovery +1.425 ns (top, slow, at
                                      the root gate's enable flop), removal
                                      +0.447 ns (top, fast); spread of a
                                      carrier's reset 2.34 ns at slow
scan shift, both levels    pass       2 partition and 9 top chains
IR sum                     pass       0.284% (VDD), 0.354% (VSS)
views and check-views      pass       216 and 406 signal pins
strict antenna deck        pass       4 gates marked (the two buffer inputs),
                                      worst ratio 200.6, every ratio within
                                      220
gate-level stop-restart    pass       no mismatch, first output 1,015 to 1,020
                                      cycles after the acknowledge
compare-frozen             pass       every run equal to ``c1972b2``
========================== ========== ==========================================

CI
==

A dry run of ``bash .ci/run`` on a clean clone of commit ``c01b4cc`` with
an empty HOME passed 13 of 13 steps in 1,472 s, beside the top's sign-off
of t29. Later commits change documents, records and pending rows only.

Not run or not finished
=======================

The flat checks' figures of release 1.3 (r13, t25) and of release 1.4's
other runs were not measured again with the mended join. No repair of the
partition's setup or of the capacitance limit has been through a run; the
clock-port buffer that would take the partitions' clock pins under 0.2 pF
(e10) breaks the insertion limit as the top's trees stand.
