===============================================
t13: basis generator products from 6-bit halves
===============================================

Run t12 ended with 12 endpoints short of setup at sign-off (slow corner,
maximum RC). Eleven are in the basis generators and one is the carrier
reset into ``u_branch3``. The worst starts at ``p_square`` and ends at
``p2``:

.. code-block:: text

   u_basis_c0.p_square_low[7]  ->  u_basis_c0.p2[10]            -0.409
   u_basis_c1.p[5]             ->  u_basis_c1.cubic_low_i[17]   -0.291
   u_basis_c0.p2[9]            ->  u_basis_c0.quintic_high_q[14] -0.242
   u_basis_c0.p[9]             ->  u_basis_c0.p_square_high[17] -0.059

The other basis endpoints end in the product stages (squares, cubic
products and p*p, quintic products), and those stages were already at the
edge after placement. In ``detail_place.setup.rpt`` of t12 the product
paths carry no wire delay to speak of (no input pin more than 5 ps behind
its driver, no net above 0.06 pF). The path into ``cubic_high_q[17]`` is
44 cells deep. About 2.1 ns of it are the fanout trees of ``p[7]`` and of
the Booth selects, because every bit of p feeds six 12x6 multipliers, and
1.7 ns are the carry chain of an 18-bit sum. Every product stage ended
between -0.02 and +0.28 ns, while the sum stages had 1.1 to 3.0 ns to
spare. The generator was also placed on its own in OpenROAD, once in the
shape of the hub guide at a density of 0.45 and once in a square at 0.70.
Before repair the shorter wires gained 1.3 ns (-3.87 against -2.53 ns),
and after repair the product stages ended at +0.03 and +0.04 ns both
times. A tighter hub would not have given the product stages any margin.
The cause is the depth of the product stages.

The ``p2[10]`` endpoint has a second cause. Its path holds five hold
delay cells (3.31 ns at the slow corner), inserted by the hold repair
after the tree. At that point, with placement parasitics, the leaf buffer
``clkbuf_leaf_80_clk_c0_gated_regs`` was 0.732 ns (fast corner) behind its
parent ``clkbuf_4_4_0_clk_c0_gated_regs``, which sits about 950 um east in
the channel between the partitions. After routing that stage takes
0.228 ns, and the hold slack through the delay cells on the final layout
is +0.50 to +0.93 ns at the fast corner, so the cells are no longer needed
there. This belongs to the clock tree stage and is not changed here.

The fix is in the RTL. Every 12-bit operand is split into a high and a
low half, and a product stage forms only 6x6 products. The outer products
a*c and b*d share one register without an addition, because b*d < 4096,
and the following stage adds the two or three registered terms with its
rounding. p is held in three registers and p2 in two, so that no copy
drives more than four products. The schedule is unchanged (six register
stages, the basis word in the same cycle), and the generator adds 78
flops per carrier.

The first form of this RTL widened the 6x6 products and the cross terms
with size casts. It matched the old generator on all 2^24 inputs when
simulated alone, but in the full bench Verilator 5.046 sign-extended the
unsigned low cross term in the cubic sums. 486 basis words of the
saturation run were off by 2^18 in a cubic field, and the run failed with
6,018 output mismatches. Every operand is now widened by concatenation,
and all 13 bench runs and ``make xcheck`` pass.

Top placement was rerun on the copied partition views (``make
place-gridley_fdc``). The tree stage was run once for information on the
first form of the RTL, whose placed basis paths ended between +0.86 and
+1.7 ns.

======================================== ============ ============
Figure                                   t12          t13
======================================== ============ ============
placed setup WNS (slow)                  -0.018 ns    +0.467 ns
worst basis product stage, placed        -0.018 ns    +0.691 ns
worst basis sum stage, placed            +1.118 ns    +0.801 ns
flops after synthesis                    2,006        2,162
placed cells                             22,355       21,903
placed area                              8.649 mm2    8.652 mm2
======================================== ============ ============

.. code-block:: text

   t13 placed, worst paths
   u_reset_sync_c1.rst_out_n        -> u_branch2                       0.467
   u_basis_c1.p[1]                  -> u_basis_c1.cubic_cross_high_i[11] 0.691
   u_basis_c1.quintic_outer_i[8]    -> u_basis_c1.bas_data[15]         0.801

On the first form, the tree stage gave +0.099 ns setup at the slow corner
(t12 -0.043 ns), with 325 hold buffers (t12 216). The basis paths of
carrier 1 lost about 0.8 ns there to the mechanism above:
``clkbuf_leaf_96_clk_c1_gated_regs`` was 1.078 ns behind a wire-length
buffer at the slow corner, and 110 of the hold buffers sat on basis nets.
Global routing then stopped (``GRT-0232``) on an overflow of one track in
a few cells of the east strip beside ``u_branch1``, after the repair's
buffers and legalization, away from the hubs.

Not checked: the tree stage on the final RTL, routing, extraction and
sign-off, so the sign-off figures of t12 stand until the next whole run.
The single-generator placements were a trial outside the flow, and their
script is not kept. Gate-level equivalence of the new generator was not
run.
