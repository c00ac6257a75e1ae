============================================
v01: hand-off views and timing on the views
============================================

``make views`` was run on the final layouts of r02 and t12 in the build
folder, with the flow's inputs held by ``-o`` so that no stage ran again.
It copied the partition's views of r02 and wrote the top's timing models and
abstract, three OpenROAD sessions of one corner each (41 s together), then
ran ``make check-views``.

================ ========================================================= =========
Level            Files                                                     Check
================ ========================================================= =========
fdc_branch       GDS, LEF, Liberty slow, typ, fast, netlist, SPEF under     PASS
                 three corner names, SDC func and shift, manifest
gridley_fdc      GDS, LEF, Liberty slow, typ, fast, netlist, SPEF under     PASS
                 three corner names, SDC func and shift, manifest
================ ========================================================= =========

Both levels' flows wrote one extraction (``final.spef``, typical rules), so
each manifest says that the three SPEF files are the same extraction. The
rule takes ``final_CORNER.spef`` instead where a level has them. The fast
timing model of the top gives ``out0_data[0]`` a clock-to-output of 1.59 ns
against 3.35 ns in the slow one, so each model carries its own corner.

.. code-block:: text

   fdc_branch: 216 signal pins, 2 supply pins, 216 netlist ports, 6 obstruction shapes
   gridley_fdc: 406 signal pins, 2 supply pins, 406 netlist ports, 7 obstruction shapes

The check was seen to fail on damaged copies of each LEF (``make
check-views-LEVEL CHECK_VIEWS_BREAK=pin``, ``obs`` and ``port``): a moved
pin was found off its GDS pin shape and label, a dropped Metal1 obstruction
as GDS shapes without one, and a renamed pin as a LEF pin that is no port
with a GDS label that has no pin. A partition copy with the Metal2
obstruction shrunk from 10.355 to 100 um at its south edge reported 34,454
GDS shapes outside the obstruction.

Timing on the views
===================

``make view-timing`` times the top in mode func at slow and fast twice: on
the partition's timing models (abstract), and flat with both netlists and
the partitions' parasitics joined to the top's (``flat_load.tcl`` of
``make flat-timing``). Both read the flow's extraction of each level, so
only the partition model differs. Each endpoint's worst path is counted by
the timer's path groups and by where it ends: in the top logic or at a port
(top), at a partition's pin or register from outside (boundary), or inside
the partition it starts in (internal, seen only flat). Flat, the paths from
the top logic into each partition are searched on their own, so a boundary
path is counted even where an internal path is worse at the same register.

====== ===== ============ ======== ============= ======= ========= ========== ===============
Corner Check Group        Ends at  Abstract (ns) Failing Flat (ns) Failing    Flat - abstract
====== ===== ============ ======== ============= ======= ========= ========== ===============
slow   hold  asynchronous boundary none                  3.384     0/17540
slow   hold  clk_c0       boundary 0.263         0/300   0.411     0/2384     +0.148
slow   hold  clk_c1       boundary 0.347         0/300   0.484     0/2384     +0.137
slow   hold  clk_c0       internal none                  0.089     0/17726
slow   hold  clk_c1       internal none                  0.087     0/17771
slow   hold  asynchronous top      1.087         0/2000  1.087     0/2000     +0.000
slow   hold  clk_c0       top      0.028         0/1801  0.028     0/1801     +0.000
slow   hold  clk_c1       top      -0.094        7/1801  -0.094    7/1801     +0.000
slow   hold  clk_cfg      top      0.233         0/501   0.233     0/501      +0.000
slow   setup asynchronous boundary none                  -0.425    402/17540
slow   setup clk_c0       boundary 0.531         0/300   0.962     0/2384     +0.431
slow   setup clk_c1       boundary 0.022         0/300   1.012     0/2384     +0.990
slow   setup clk_c0       internal none                  -1.137    1362/17692
slow   setup clk_c1       internal none                  -1.137    1363/17689
slow   setup asynchronous top      1.274         0/2006  1.292     0/2006     +0.018
slow   setup clk_c0       top      -0.330        2/1801  -0.330    2/1801     +0.000
slow   setup clk_c1       top      -0.018        1/1801  -0.018    1/1801     +0.000
slow   setup clk_cfg      top      13.993        0/501   13.993    0/501      +0.000
slow   setup path delay   top      4.731         0/173   4.731     0/173      +0.000
fast   hold  asynchronous boundary none                  1.244     0/17540
fast   hold  clk_c0       boundary -0.039        2/300   0.073     0/2384     +0.112
fast   hold  clk_c1       boundary 0.015         0/300   0.071     0/2384     +0.056
fast   hold  clk_c0       internal none                  -0.038    14/17688
fast   hold  clk_c1       internal none                  -0.039    14/17742
fast   hold  asynchronous top      0.402         0/2000  0.402     0/2000     +0.000
fast   hold  clk_c0       top      -0.045        1/1801  -0.045    1/1801     +0.000
fast   hold  clk_c1       top      -0.037        7/1801  -0.037    7/1801     +0.000
fast   hold  clk_cfg      top      0.070         0/501   0.070     0/501      +0.000
fast   setup asynchronous boundary none                  4.189     0/17540
fast   setup clk_c0       boundary 3.825         0/300   3.459     0/2384     -0.366
fast   setup clk_c1       boundary 3.398         0/300   3.008     0/2384     -0.390
fast   setup clk_c0       internal none                  3.480     0/17694
fast   setup clk_c1       internal none                  3.480     0/17690
fast   setup asynchronous top      4.883         0/2006  4.890     0/2006     +0.007
fast   setup clk_c0       top      2.747         0/1801  2.605     0/1801     -0.142
fast   setup clk_c1       top      2.569         0/1801  2.496     0/1801     -0.073
fast   setup clk_cfg      top      16.791        0/501   16.791    0/501      +0.000
fast   setup path delay   top      6.273         0/173   6.273     0/173      +0.000
====== ===== ============ ======== ============= ======= ========= ========== ===============

Paths that end in the top logic agree within 0.02 ns at slow, and at
fast setup the flat figures are 0.07 to 0.14 ns lower, where the carrier
clock trees load the partitions' real clock pins. The views differ at the
boundary in three ways:

- The reset. The timing model gives ``rst_n`` a setup arc of one value
  (2.138 ns at slow), so the abstract times the carrier reset into the
  partitions as setup with 0.022 ns to spare (``u_agent_c1.hold_n`` to
  ``u_branch3/rst_n``). Flat, the same reset reaches the partition's flops
  as recovery and misses by 0.425 ns at 402 endpoints. The model is
  optimistic there by about 0.45 ns, and only flat timing shows the miss.
- Scan inputs. The abstract's worst boundary hold at fast on carrier 0
  (-0.039 ns, 2 endpoints) and at slow on both carriers, and its worst
  boundary setup at fast, start at a ``scan_in`` port and end at a
  partition's ``scan_in`` pin. Flat, these paths end at the first flop of a
  chain (its SCD pin), where the worst boundary hold is 0.073 ns at fast and
  0.411 ns at slow, and setup at fast 3.459 and 3.008 ns against the
  model's 3.825 and 3.398 ns. The model is pessimistic for hold on these
  paths by at least 0.11 ns and optimistic for setup at fast by 0.37 to
  0.39 ns. The abstract's only boundary miss is one that flat timing does
  not have.
- Data inputs. At slow the worst data path into a partition has 0.962 ns
  (carrier 0) and 1.012 ns (carrier 1) flat. The abstract's worst boundary
  ends there are the reset pins of the first bullet.

The partitions' own paths (internal) miss setup by 1.137 ns at slow and
hold by 0.039 ns at fast. The top's sign-off uses the timing models and
does not see them. They are the misses of r02 (flow extraction).

Every figure here reads the flow's typical-rule extraction at both corners,
so all are estimates, and the abstract ones rest on the partition's timing
model as well. The sign-off command's extraction (maximum RC at slow) was
not used: its top output holds no netlist of the layout, and the flat load
takes both levels from the same source.

Open
====

- The hand-off SDC files source the sign-off command's helper for the mean
  clock arrival. A chip team without it needs the SDC with the arrival
  written in.
- The partition's timing model times ``rst_n`` as setup, so the top's
  reset into the partitions is closed only by flat timing.
- The SPEF of slow and fast is the typical extraction under other names
  until the flow extracts per corner.
- The flat search with ``-path_group`` or ``-through`` on the partitions'
  hierarchical pins ended in a crash of the timer twice on the flat
  netlist, so the script forms the groups itself and searches from the
  top's startpoints instead.
