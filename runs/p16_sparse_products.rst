=================================================
p16: sparse update products from 6x10 parts
=================================================

The integrated partition run (every change on the integration branch,
timed at sign-off's corners) placed at -0.789 ns setup, TNS -5.3 ns.
Its seven worst endpoints were the first product stage of the sparse
update, cycle 12 + j:

.. code-block:: text

   u_sparse_update.g_copy[1].step_im_q[2] -> g_copy[1].product_ii_high[23]   -0.789
   u_sparse_update.g_copy[1].step_im_q[2] -> g_copy[1].product_ii_high[24]   -0.687
   u_equalizer.u_im_low[3]                 -> u_equalizer.lms_ii_low[18]      -0.283

The worst path was about 40 cells of nand2, xor2 and xnor2 with 6.9 ns in
cells: Booth selects, the compression of the partial products and a 26-bit
carry chain. Each of the eight registers formed a 6x20 or 7x20 partial
product, which is too deep for 7.518 ns at the slow corner without a
full-adder cell. The equalizer's LMS products were 0.5 ns behind the worst
and the estimate's products were not among the ten reported paths, so only
the sparse update was changed.

The fix follows the basis generator of record t13. The error is split at
bit 6 and the step at bit 10, so a*c and b*d share one 32-bit register
without an add (b*d < 65536), and the cross products a*d and b*c get their
own 16-bit registers. The product stage forms only 6x10 products, and the
sum of cycle 13 + j adds the three terms of each product with w and the
rounding constant. No cycle and no result changes. The first form of the
RTL put the two cross terms at swapped weights. It failed 12 of the 13
bench runs (``cfg_reset_access`` does not adapt and passed), which also
shows that the bench sees this kind of error.

The bench passes (``make sim``, 13 runs, and ``make xcheck``). ``make
compare-frozen`` matches the frozen RTL at NTAPS 6, 4 and 8, seeds 1 to 3,
1,000,000 cycles each (2,322 to 4,746 register writes bypassed into an
update), and the frozen twins match in all 13 top bench runs.

Placement was run with ``make place-fdc_branch THREADS=3`` from synthesis.
The product stage now meets setup, but the sum stage of cycle 13 + j is
the new worst group, and the run as a whole is worse than the integrated
run:

.. code-block:: text

   p16 placed
   u_sparse_update.g_copy[1].product_ii_outer[14] -> g_copy[1].updated_re_q[16]  -0.914
   coef_h[112]                                     -> coef_h[112]                   -0.856
   u_sparse_update.g_copy[1].step_re_low[5]        -> g_copy[1].product_rr_outer[15] +0.064

The sum path is 37 cells: about 2.8 ns of operand compression and then a
carry chain of nand2 and nand3 cells from 3.3 to
7.6 ns. Standalone synthesis of the module with the flow's Yosys steps
(a trial outside the flow, script not kept) gave the sum stage 38 logic
levels against 36 before, and the product stage 28 against 42. Placement
costs the sum stage far more than those two levels suggest.

The worst slack per group was read from both placed databases with the
flow's corner RC at the slow corner. The integrated run's figures are from
its ten reported paths, so a group that is not among them is only known to
be better than -0.186 ns.

================================== ================== ==================
Figure                             integrated run     p16
================================== ================== ==================
placed setup WNS (ns)              -0.789             -0.914
placed setup TNS (ns)              -5.3               -43.2
placed hold WNS, ideal clocks (ns) -0.339             -0.403
sparse update products (ns)        -0.789             +0.064
sparse update sum (ns)             better than -0.19  -0.914
equalizer LMS products (ns)        -0.283             +0.042
estimate products (ns)             better than -0.19  -0.692
equalizer ``coef_h`` write (ns)    better than -0.19  -0.856
synthesis, cells                   65,440 (p14)       64,398
synthesis, flops                   4,385 (p14)        4,481
placed cells                       85,341             83,388
placed area (um2)                  1,302,637          1,289,893
placed utilization                 64.6%              64.0%
detailed placement run time (s)    1,175              1,300
================================== ================== ==================

The synthesis figures before the change are those of run p14, which has
the same partition RTL and the same synthesis script as the integrated
run. The 96 new flops are in the product registers.

The estimate's products and the equalizer's ``coef_h`` write have
unchanged RTL, yet they moved by 0.5 to 0.7 ns between the two runs, and
the equalizer's LMS products gained 0.3 ns. Synthesis maps the flattened
partition as a whole, and placement and repair differ with it, so a
single placed run judges a change of this size only roughly.

Open: the sum stage of cycle 13 + j. Record p14 already found it the
tightest stage of the sparse update after the products. A split of the
step alone (12x10 products, two terms per product, five operands in the
sum as before) was synthesized in the same standalone trial. It gave the
product stage 35 logic levels against 42, the sum 34 against 36, and
about 3,400 fewer cells in the module. That may be the better balance,
but it was not placed.

Not checked: global routing and later stages, the clock tree, sign-off,
gate-level simulation, scan shift and gate-level equivalence. The top was
not run on the new partition and the partition views were not rebuilt.

Outcome
-------

The change was not taken into the design. It moved the miss from the
product stage to the sum stage and raised the placed TNS, so the RTL stays
as it was, and the patch is kept in ``runs/p16_trial.patch`` against the
RTL with the sparse write register stage. Splitting only the step, which
keeps two terms per product and five operands in the sum, is the next
trial.
