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

Fix
===

The last stage of the sample delay now holds -u.im in 13 bits (plan,
Section 3.2), and the product stage computes R (-u.im), which equals
-(R u.im) in 20 bits for every R from 0 to 255 and u.im from -2048 to 2047.
The flow's synthesis marks the flops of ``u_sparse_update.g_copy*.error``
as kept until technology mapping (setting ``synth_unmerged_registers``),
which keeps them from being merged, and fails if the pattern finds fewer
than two flops. The partition gained 26 flops and lost 232 cells.
``make sim`` passed its runs and ``make compare-frozen`` matched the frozen
RTL in every run on the change.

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
64 fF at 0.63 ns of slew, which is the kind of weak driver that the ECO
buffers (record e04). Groups move by up to 0.5 ns either way between
placements of this partition (records p18, p20, p21, p24), and this one
moved further. The design takes the change on the grounds of its logic
depth and wiring, not of the placed figure. The trial was not routed.
Release run r09 places the same netlist at the same thread count.
