=====================================================
p26: product stage without negation, copies kept apart
=====================================================

Release run r08 missed setup by 0.457 ns on the product stage of the sparse
update, from the sample delay to ``scaled_im_q``, and by 0.234 ns on the
next stage, from a Booth digit register of copy 0 to a product of copy 1:

.. code-block:: text

   u_sparse_update.g_copy[1].sample_delay[145]$_DFF_PN0_/Q       2.442
   ... 30 cells, xor2, xnor2, a21oi, a22oi ...
   u_sparse_update.g_copy[1].scaled_im_q[17]$_DFF_PN0_/D         9.402
   slack (VIOLATED)                                             -0.457

   u_sparse_update.g_copy[0].u_ii_low.g_digit[0].neg$_DFFE_PN0P_/Q
   u_sparse_update.g_copy[1].product_ii_low[22]$_DFF_PN0_/D
   slack (VIOLATED)                                             -0.234

The first product was written -(R u.im), so the 20-bit result of the
Booth product went through a second carry chain for its negation. The
second path starts at copy 0's error register. The RTL gives each copy an
error register of its own, but both load the same value in the same cycle,
and synthesis merged them, so one register drove the digit selects of both
copies across the partition.

Change
======

In the trial, the last stage of the sample delay holds -u.im in 13 bits,
and the product stage computes R (-u.im), which equals
-(R u.im) in 20 bits for every R from 0 to 255 and u.im from -2048 to 2047.
The flow's synthesis marks the flops of ``u_sparse_update.g_copy*.error``
as kept until technology mapping (setting ``synth_unmerged_registers``),
which keeps them from being merged, and fails if the pattern finds fewer
than two flops. The partition gained 26 flops and lost 232 cells.
``make sim`` passed its runs and ``make compare-frozen`` matched the frozen
RTL in every run on the change (design review, Section 5).

Trial
=====

Trial p26 was placed with ``make place-fdc_branch THREADS=6``. Its groups
are the failing endpoints at placement, read on the placed database with
placement parasitics, against run r07's placement (the same as p24).

=============================================== ========== ==========
Figure                                          r07        p26
=============================================== ========== ==========
placed WNS (ns)                                 -0.663     -1.016
placed TNS (ns)                                 -6.5       -28.4
failing endpoints                               31         84
cells                                           71,953     71,837
sparse update ``scaled_im_q`` (ns)              -0.065     met
sparse update ``product_ii_low``, copy 1 (ns)   -0.663     met
complex product ``k2_high`` (ns)                -0.595     met
equalizer ``coef_h`` (ns)                       -0.132     -1.016
sparse update ``product_ir_high``, copy 0 (ns)  met        -0.624
estimate ``acc_re`` and ``square_re`` (ns)      met        -0.297
=============================================== ========== ==========

Both groups that the change aims at meet at placement. The equalizer's
``coef_h`` group, a 40-cell path from ``stage[16]`` through the saturated
add, moved from -0.132 to -1.016 ns with two o21ai_1 cells driving 40 and
64 fF at 0.63 ns of slew. Groups move by up to 0.5 ns either way between
placements of this partition (records p18, p20, p21, p24), and this one
moved further.

Routing
=======

Release attempt r09 built the change from a clean checkout with ``make
signoff THREADS=6``. It placed the netlist exactly as p26 and stopped in
global routing with 154 overflowing edges (GRT-0116):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          347944        224301           64.46%             2 /  0 / 28
   Metal5          521069        206487           39.63%             3 /  0 / 124
   Total          1432722        623241           43.50%             6 /  1 / 154

Trial p27 placed the same netlist with a setup margin of 0.3 ns in the
placement and tree repairs, to leave room for what routing takes. It placed
at -0.803 ns (TNS -21.3 ns) and -1.050 ns after the tree, and stopped in
global routing with 159 overflowing edges, again on Metal5 and Metal3.
Attempt r09 kept no congestion report.

The overflow lay in one column, x = 734 to 821 um and y = 122 to 900 um
in trial p27's congestion report, all but one edge of it horizontal. The two
history SRAMs end at x = 795 um, north and south of that column, so the
column is the way east for the wires between them. Trial p28 routed p26's
placement again with the global router's adjustments on Metal3 and Metal5
lowered from 0.4 and 0.1 to 0.3 and 0.05, at 3 threads. Global routing passed with
no overflow, and the layout routed without violation, but it was slower
everywhere:

======================================= ========== ==========
Figure                                  r07        p28
======================================= ========== ==========
setup WNS after the tree (ns)           -0.987     -1.331
setup WNS at global route (ns)          -1.648     -2.178
setup WNS, final extraction (ns)        -1.059     -2.027
setup WNS after the ECO (ns)            -0.446     -1.004
setup TNS after the ECO (ns)            -4.3       -37.9
======================================= ========== ==========

The r07 column after the ECO is trial e05's, which the release run r10
repeated. The worst path of p28 is the equalizer's ``coef_h`` write from
``stage[16]``. The change is therefore taken out again, and kept as
``runs/p26_trial.patch``. The release run places r07's netlist.
