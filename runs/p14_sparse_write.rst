=====================================================
p14: register stage on the sparse coefficient write
=====================================================

Run r02 missed setup at sign-off (slow corner, maximum RC) on 1,277
endpoints, worst -1.524 ns. The largest group started at the registered
update increment of the sparse update and ended at the update's own operand
register, the estimate's w operand and the live set words. In the write
cycle 14 + j it passed the 19-bit add w + dw, the saturation, the live set's
next value (update, register write and swap selects) and the operand muxes,
about 25 logic levels:

.. code-block:: text

   r02 sign-off   u_sparse_update.g_copy[0].increment_re_q[0] -> g_copy[0].coef[25]   -1.524
                  to u_sparse_update coef             77 endpoints   -1.524
                  to u_estimate.coef_q                47 endpoints   -1.392
                  to live_word                       104 endpoints   -1.158
   p12 placed     u_sparse_update.g_copy[0].increment_re_q[0] -> g_copy[0].coef[25]   -0.193
                  u_sparse_update.g_copy[0].increment_re_q[0] -> u_estimate.coef_q[20] -0.190

The ten worst placed endpoints of p12 were all on this path. The write
cycle cannot move (plan, Section 4.2), so the add was moved into the cycle
before it. The update now reads w in cycle 12 + j and adds it into the
rounded update sum of cycle 13 + j at bit 16, beside the rounding constant.
Because floor((w 2^16 + 2^15 + P) / 2^16) = w + floor((P + 2^15) / 2^16),
w + dw is exact, and it is registered in the flops that held the increment
(72, one for one). The write cycle keeps only the saturation and the live
set's selects. A tap's previous update lands at least four cycles earlier
and a swap in cycle 13 + j clears the update, so only a live set register
write can change the tap between the read and the write. That write is
bypassed by a second sum on the write data, selected last because the write
qualifier depends on ``rx_valid`` through the snapshot refusal. The
assertion ``a_operand_held`` checks that no update of slot j lands in cycle
13 + j.

Trial p13 had the same idea, judged together with a 4.0 ns input delay on
``rst_n``, and its placement failed on the reset paths and the products.
Run p14 takes the RTL change alone, on the flow settings and constraints of
p12.

The bench passes (``make sim``, 12 runs, and ``make xcheck``). ``make
compare-frozen`` compares the partition with the frozen RTL at every output
port in every cycle. At NTAPS 6, 4 and 8, seeds 1 to 3 and 1,000,000 cycles
each, every run matches, with 2,322 to 4,746 register writes bypassed into
an update and 2,135 to 4,670 writes that replaced an update in its write
cycle. The frozen twins in the four partitions of the top bench match in all
12 runs. Two altered copies of the new RTL were compared as well. One
without the bypass failed at cycle 2,242 of the partition bench (seed 1,
``out_data`` 002691b2 against 002ba1f5). The top bench has no register
write into a sparse tap during adaptation, so its twins cannot see that
case. One that truncates the real part of the update instead of rounding it
failed at cycle 1,834 of the partition bench and in 11 of the 12 top bench
runs (the twin of ``u_branch3`` first, at cycle 8,145 of the workload run).
The run ``cfg_reset_access`` does not adapt and passed.

The table compares p14 with p12 at placement and with r02 after the tree and
global routing, all on the same flow and constraints.

================================== ================== ==================
Figure                             p12 / r02          p14
================================== ================== ==================
synthesis, cells (logic)           65,729 (63,002)    65,440 (62,665)
synthesis, flops                   4,385              4,385
placed setup WNS (ns)              -0.193             -0.082
placed setup TNS (ns)              -1.741             -0.082
placed hold WNS, ideal clocks (ns) -0.335             -0.393
placed cells                       80,326             79,747
placed area (um2)                  1,240,969          1,233,361
placed utilization                 61.6%              61.2%
after the tree, setup (ns)         -0.347             -0.271
after the tree, hold fast (ns)     +0.029             +0.031
global route, setup (ns)           -1.003             -0.908
after route repair, setup (ns)     -1.004             -1.115
after route repair, TNS (ns)       -301.5             -230.4
after route repair, hold fast (ns) -0.050             -0.033
================================== ================== ==================

The groups around the write were read with ideal clocks from the placed and
globally routed databases. The sum register is the increment in r02 and
w + dw in p14.

================================== =========== =========== =========== ===========
Endpoints, worst slack (ns)        p12 placed  p14 placed  r02 route   p14 route
================================== =========== =========== =========== ===========
update sum register                not read    +0.058      -0.074      -0.413
update operand ``coef``            -0.193      +0.117      -0.865      -0.256
estimate operand ``coef_q``        -0.190      +0.153      -0.707      -0.239
live set words                     not read    +0.571      -0.355      +0.224
from the sum register (write)      -0.193      +1.624      -0.865      +1.868
================================== =========== =========== =========== ===========

The worst placed path of p14 is in the equalizer's LMS product, one endpoint
(``u_equalizer.u_im_low[4]`` to ``lms_ii_low[18]``, -0.082 ns), followed by
the update's and the estimate's product stages (+0.008 and +0.021 ns). The
write cycle now has 1.6 to 1.9 ns of slack. The operand registers are led by
paths from ``rx_valid`` through the swap and register-write selects, which
r02 also had (-0.788 ns at sign-off).

After route repair p14 reads -1.115 ns, 0.11 ns worse than r02. Its worst
path is the update's partial product of cycle 12 + j, unchanged RTL, with a
0.38 ns wire into the last flop:

.. code-block:: text

   u_sparse_update.g_copy[1].step_re_q[5] -> g_copy[1].product_rr_low[25]          -1.115
   u_equalizer.u_main_product.sample_sum[3] -> u_main_product.k2_low[22]           -0.961
   u_sparse_update.g_copy[1].product_ii_high[1] -> g_copy[1].updated_re_q[16]      -0.413 (ideal clocks)

The update sum of cycle 13 + j is 0.34 ns slower than the increment it
replaces (-0.413 against -0.074 ns), from the sixth operand and the bypass
select, and it is now the sparse update's tightest register stage besides
its products. The sign-off of r02 read the increment 0.27 ns worse than this
global-route estimate, so the sum is likely to miss at sign-off by about
0.7 ns until the product stages around it are closed.

The run stopped after global routing on 3 threads: synthesis 61 s, scan
46 s, global placement 229 s, detailed placement 360 s, tree 211 s, global
route 312 s. Detailed routing, the final stage and the sign-off command were
not run on p14, so its routed setup, hold, electrical, DRC and LVS figures
are open. The partition views were not rebuilt, and the top was not run on
the new partition. Gate-level simulation, scan shift and the sign-off
command's mutants and coverage were not run on the new RTL.
