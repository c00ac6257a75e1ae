=====================================================
p30: the partition on the 54% outline
=====================================================

The specification starts each partition at 54% utilization. Release run
r10 started the Booth netlist at 49.4% on the freeze outline, and record
p23 had found that the same netlist placed 0.6 ns worse on an outline
sized for 54%. Trials a1 to c4 placed the partition on outlines sized for
54% with the changes listed below, one or two at a time, each with
``make global-route-fdc_branch THREADS=6`` in a build folder of its own.
Up to four trials and other jobs shared the machine, at loads of 10 to 29.
The slack figures are those of the flow's stage reports: after setup repair
in placement, after the tree stage's repair, and at global routing with
global-route parasitics, all at the slow corner.

Changes tried
=============

The trials combine these changes.

============= ============================================================
Change        Content
============= ============================================================
outline       1945.92 x 982.80 um, start 53.8% (Booth netlist), or
              1977.60 x 1001.70 um, start 54.1% (netlist mapped for depth)
read guides   the read registers of each SRAM (``sample`` of each history
              copy, ``bank_read_data``) in a 24 um band along its pin edge
copy halves   each sparse update copy's registers in the half of the logic
              band beside its history SRAM
limits        0.75 ns transition on data, 0.5 ns on clocks and 0.2 pF of
              load in the partition's constraints (plan, Section 9.4)
RTL           the negated sample of the sparse update (design review,
              Section 6)
mapping       ABC script balanced for depth with the input cones mapped
              apart (record p29)
============= ============================================================

Every trial also clocked the SRAMs at most 0.4 ns ahead of the latest
register (0.5 ns in r10) and set the placement density to 0.60 (0.58).

Results
=======

The table gives the nets that the electrical repair buffered in placement,
the slack before and after setup repair there, and the slack after the
tree and at global routing. Run r10 is the reference on the freeze
outline.

===== =============================== ========== ================ ========== ========== ========== ==========
Run   Changes                         Buffered   Before repair    Placed     Tree       Global     Overflow
                                      nets       (ns, endpoints)  (ns)       (ns)       route (ns) (edges)
===== =============================== ========== ================ ========== ========== ========== ==========
r10   freeze outline                  101        -1.804, 2,132    -0.663     -0.987     -1.648     0
a1    outline, read guides, limits    3,407      -4.188, 1,781    stopped    n/a        n/a        n/a
a2    a1 and copy halves              n/a        n/a              failed     n/a        n/a        n/a
a6    outline, read guides            409        -4.632, 3,025    stopped    n/a        n/a        n/a
a7    outline                         102        -2.478, 2,224    -1.544     -1.802     n/a        n/a
c1    outline, RTL                    76         -2.400, 1,157    -1.248     -1.481     -2.073     0
c2    outline, RTL, mapping           69         -1.686, 2,127    +0.027     -0.027     failed     30
c2b   c2 with lower adjustments       n/a        n/a              n/a        n/a        -0.729     0
c4    c2 and limits                   1,072      -0.579, 85       +0.007     -0.055     stopped    n/a
===== =============================== ========== ================ ========== ========== ========== ==========

Trial a2 stopped in the scan stage's placement:

.. code-block:: text

   [INFO GPL-0017] Fixed instances area:       1571693.155 um^2
   [INFO GPL-0019] Utilization:                   277.829 %
   [ERROR GPL-0301] Utilization 277.829 % exceeds 100%.

The placer counts a region as blocked for every cell outside its group, so
the two halves left no room for the rest. The read guides alone (a6) placed,
but the placer stopped at iteration 692 with 4.92 m of wire (HPWL) against
3.64 m without them (a7) and 3.92 m in r10, and inflated the cells by 31%
for timing against 17%. Setup repair then started from -4.6 ns. The guides
were dropped, and a1 and a6 were stopped during setup repair. Trials a7
and c1 show the cost of the outline on the Booth netlist, about 0.9 ns at
placement against r10, as record p23 found, and the negated sample gives
0.3 ns of it back.

The netlist mapped for depth (c2) met setup at placement and nearly after
the tree. Its global routing overflowed 30 edges, all in one column at
x = 777.6 to 784.8 um from y = 173 to 878 um, at the east ends of the
history SRAMs (Metal3 7, Metal5 22, one track over capacity each):

.. code-block:: text

   Metal3          328269        232033           70.68%             1 /  0 /  7
   Metal5          492724        246964           50.12%             1 /  0 / 22
   [ERROR GRT-0116] Global routing finished with congestion.

Every horizontal route between the band between the history SRAMs and the
east half crosses that column. Global routing of c2's tree-stage database
with adjustments of 0.3 on Metal3 and 0.05 on Metal5 (0.4 and 0.1 before)
ended without overflow (c2b), at 66.6% of Metal3 and 43.6% of Metal5, with
6.04 m of wire against 5.77 m in r10. Trial p28 had routed with the same
adjustments.

With the limits (c4), the electrical repair buffered 1,072 nets, and setup
repair started from -0.579 ns on 85 endpoints instead of -1.686 ns on 2,127.
It ended at +0.007 ns, as c2 did, and at -0.055 ns after the tree. The limits were kept at both levels. A top
placed on r10's partition views with the limits in its own constraints
(trial t24, freeze outline) reached +0.334 ns after the tree against
-0.024 ns in t22, with hold unchanged (+0.025 ns against +0.022 ns at the
fast corner).

Adopted
=======

The release flow takes the outline for the netlist mapped for depth, the
negated sample, the mapping, the limits, the adjustments of c2b and the SRAM
clock budget of 0.4 ns, without guides.

Not run
=======

No trial was routed in detail. Trials a7, c1 and c2 differ from each other
in more than one change only where the table says so, and the slack of one
placement moves by up to 0.4 ns between nearly equal netlists (records p18
to p26), so the gains of single changes are estimates. Trial c4 was stopped
in global routing, which ran with the old adjustments.
