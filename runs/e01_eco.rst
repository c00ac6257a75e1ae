==============================================
e01: ECO stage on the routed partition
==============================================

Run r02 ended with 17 pins over the slew limit and 24 over the
capacitance limit (the worst 432 fF on ``shadow_load``), on high-fanout
nets that routing lengthened after the last repair, and with hold missed
by 0.042 ns on nine SRAM data inputs. The flow had no stage that repairs
on extracted parasitics, so a stage ``eco`` now follows ``final``.

Stage
-----

The stage reads ``final.odb`` with ``final_slow.spef`` and
``final_fast.spef``, removes the fill, and repairs inside an incremental
global route: ``repair_design``, ``repair_timing -hold``, then setup by
sizing and pin swaps. Unchanged cells are locked while the new and
resized cells are legalized, and the wires of every net whose pins were
changed or moved are removed. The incremental global route, the detailed
router and its antenna rounds then route those nets again. Fill is placed
again, the supplies are connected, and the layout is extracted per corner
as in the final stage.

Before the SPEF is read, the nets are estimated from placement. A net that
the repair changes is then timed on that estimate, because with the SPEF
alone it has no wire at all (EST-0027). The global routes cannot serve
here, since they miss the diodes that detailed routing added, and
``repair_design`` stops on them (RSZ-0074).

The stage writes ``eco.odb``, ``eco.def``, ``eco.v`` and
``eco_{typ,slow,fast}.spef``. The GDS (``eco.gds``), the partition's
views and hand-off files, sign-off's ``[files]``, the scan shift
simulation and the flat checks read these. ``final.odb`` stays as the
routed layout before the ECO.

Results on r02
--------------

The first round ran on r02's ``final.odb`` at 4 threads, with the flow's
own extraction per corner before and after, margins of 10%, and no
estimate under the SPEF. Setup is at the slow corner and hold at the fast
corner. The violation counts are of pins, over both corners.

=========================== ========== ==========
Figure                      r02        Round 1
=========================== ========== ==========
setup WNS (ns)              -1.524     -1.567
setup TNS (ns)              -610.1     -120.6
hold WNS, fast (ns)         -0.042     +0.035
hold WNS, slow (ns)         +0.122     +0.182
slew violations             17         5
capacitance violations      24         17
cells added                            37
cells resized                          999
nets routed again                      3,068
router markers                         0
antenna violations                     0
run time (min)                         38
=========================== ========== ==========

Hold and the setup tail were repaired, and the router and antenna checks
are clean. The electrical repair fell short. Twelve of r02's capacitance
pins (``place38696``, ``energy_msb[2]`` and others, 0.30 to 0.35 pF
against 0.30 pF) and the slew on ``k3_low[3]`` (3.54 ns, a weak driver
with a diode) remain, because the nets that the repair split were timed
with no wire (EST-0027) and came out of routing still over the limit.
The worst slack also lost 43 ps for the same reason.

The stage now estimates the nets from placement under the SPEF and
repairs with margins of 20%. A second round with those changes repaired
34 slew and 117 capacitance pins (66 buffers in 137 nets, 16 hold
buffers, 1,215 cells resized), but its incremental global route stopped
on congestion (GRT-0116) with the layer adjustments unset. The stage now
sets the global-route layers and adjustments of the global-route stage,
and lets the incremental route finish with overflow for the detailed
router to clear. That version has not yet completed a round.

Detailed routing takes most of the time: 16 minutes for the first pass
over the whole partition, however few nets changed, and about 12 for the
antenna round (18 diodes on 10 nets). Sizing repaired the setup tail,
but the worst path, the sparse coefficient write of record r02, stays
near -1.5 ns and needs the RTL change.

Not checked
-----------

The sign-off command was not run on ``eco.odb``. The figures above are
the flow's, whose extraction equals sign-off's (record c01). DRC, LVS and
the scan shift simulation of the ECO layout were not run.
