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

Checks after the review
=======================

A fresh review of the changed plan sections raised eight findings (design
review, Section 3). No test showed a difference from the frozen RTL, and the
RTL is unchanged. The read cycle was a fault of the text only: the operand
register takes the live register's next value in cycle 12 + j, so a write
made in 12 + j is read and one made in 13 + j is bypassed.

``make compare-frozen`` now compares every live set word of both partitions
in every cycle besides the ports, runs the partition bench at NTAPS 4 to 8,
and adds one directed run per tap count. Its cases are counted from the
frozen partition, and a listed case never hit fails the run.

================================ ==========================================
Run (THREADS=3, 11 min 45 s)     Result
================================ ==========================================
random, NTAPS 4 to 8, seeds 1-3  15 of 15 match, 1,000,000 cycles each,
                                 2,322 to 4,746 writes bypassed, 2,135 to
                                 4,670 updates lost to a write
directed, NTAPS 4 to 8           5 of 5 match, 57 to 77 of 57 to 77 cases
                                 hit, 12,831 to 13,343 cycles
top bench with twins             12 of 12 runs match, ports and live words
================================ ==========================================

The directed cases per run are a write to every tap made in each cycle
11 + j to 15 + j of an adapting symbol with a nonzero step, a write in
13 + j with ``ADAPT`` bit 0 clear, swaps at S = n + 2, n + 3 and n + 4, a
save snapshot in the window of each slot, a carrier reset and a stop request
(freeze, SAVE, clock stop, hold, reload) in each cycle 12 + j to 14 + j, a
write in the first cycle after reset, a restart reload, and ties with even
and odd w and both rails on the read and the bypass path. The rounding cases
set the update products of one copy in both partitions for the sum cycle and
check the result against sat16(w + rnd(P, 16)).

Three altered copies in the build folder, not committed, were run:

.. code-block:: text

   operand takes the value held in 12 + j   random  FAIL cycle 1,935  w5 20a2e355 / a739bc6e
                                            directed FAIL cycle 1,079 w0 058304c6 / 9df59dcc
                                            make compare-frozen: 2 run(s) failed, top twins pass
   ties rounded down (0x7fff)               random  FAIL cycle 1,943  w5 a739bc6c / a739bc6d
                                            directed FAIL cycle 1,293 w2 d3d8fdd8 / d3d9fdd8
   bench without the swap commands          directed FAIL, 6 of 67 listed cases never hit

The top bench makes no register write into a sparse tap during adaptation,
so its twins cannot see the first copy. The model does not model such a
write, which is why the partition bench compares with the frozen RTL.

A sequential miter was tried and is undecided, so it is not a check and has
no make target. ``tb/formal/fdc_sparse_miter.sv`` puts the new sparse update
and live set beside the frozen pair, with one shared symbol control (the swap
load wired to the discard, as in the partition), free inputs for the
estimate's results, the register writes, the swap loads and the shadow
words, and identical front-end cells merged (``opt_merge -share_all``). It
asserts equal live words and next values in every cycle out of reset. The
bounded check (yices) found no difference to depth 39 in 20 minutes, but it
is vacuous for updates, because no symbol is valid before 260 symbols
(about 1,040 cycles). The induction at depth 20, the least that makes the
update flags and the stage pipeline consistent from an arbitrary state, passed
its base case in 2 minutes and was stopped undecided after 10 minutes. The
update products (eight multipliers per copy in each frame) are the likely
load. Replacing them with shared free inputs needs the products as a port
of the module and was not done.

Timing (review finding 8) stays open. The figures above are placed and
globally routed only, and the update sum of cycle 13 + j is expected to miss
by about 0.7 ns at sign-off until the product stages around it are closed.
It is settled only when the partition is routed and signed off. Gate-level
simulation, scan shift and the sign-off command were not run on this RTL.
