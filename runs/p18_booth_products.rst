=====================================================
p17, p18: partial products from Booth digits
=====================================================

Run r04 (the partition of ``ca251a4``, routed, sign-off's slack check at
-0.908 ns) still missed setup on the first product stage of the sparse
update. Its worst path (final stage, slow corner) started at
``step_im_q[7]``: the Booth encoder, five xor levels of carry-save
compression, a carry chain and a long last wire, with place and rebuffer
cells between them. Synthesis of the module alone with the flow's Yosys
and ABC steps (a trial outside the flow, zero wire load) showed why the
compression was deep: Yosys's Booth pass encoded the 20-bit step, the
wider operand of ``error_high * step``, and so made ten rows of partial
products for a product with a 6-bit multiplier.

Both trials write the products from Booth digits of the narrow operand
(plan, Section 4.2): three digits give three rows and one row for the
inversions' +1, and two carry-save levels reduce the four rows to two.
The split of the operand into a high and a low register stays, and only
the share of each register changes, so the sum stage and every cycle stay
as they were.

- p17 changed the sparse update alone (a function in the module).
- p18 put the products into one unit, ``fdc_booth_product``, and used it
  for the estimate's w * u, the sparse update, the equalizer's LMS products
  and the complex products of the equalizer.

Checks
======

- The unit was compared with '*' outside the project on the five shapes in
  use (3 to 5 digits, 12- to 20-bit multiplicands): 200,000 random operand
  pairs each, with the extreme values, and no difference.
- ``make sim`` passed its 13 runs and ``make xcheck`` passed, on both.
- ``make compare-frozen`` passed on p17 (NTAPS 4 to 8, three seeds and the
  directed cases each, every live word and port equal to the frozen RTL
  every cycle) and on p18 (the same runs).

Placement
=========

Each run went from synthesis to detailed placement with ``make
place-fdc_branch THREADS=6``. The groups' worst slack is read from the
placed database by ``scripts/slack_groups.tcl`` at the slow corner with the
flow's corner RC. The column r04 is run r04's placed database (the same
placement as run r03).

=================================== ========== ========== ==========
Figure                              r04        p17        p18
=================================== ========== ========== ==========
synthesis, cells                    65,443     61,320     57,416
synthesis, area (um2)               867,000    819,000    781,000
placed cells                        85,341     n/a        72,769
placed area (um2)                   1,302,637  1,237,625  1,180,865
placed utilization                  64.6%      61.4%      58.6%
setup WNS (ns)                      -0.789     -0.838     -0.429
setup TNS (ns)                      -5.3       -18.6      -10.4
sparse update products (ns)         -0.789     -0.444     -0.429
sparse update sum (ns)              +0.030     +0.041     +0.010
estimate products (ns)              -0.045     -0.838     +0.007
equalizer LMS products (ns)         -0.283     +0.040     -0.161
equalizer step (ns)                 +0.064     -0.539     -0.015
equalizer ``coef_h`` (ns)           +0.013     +0.031     -0.355
shadow set (ns)                     +0.028     +0.034     +0.030
detailed placement run time (s)     1,371      760        917
=================================== ========== ========== ==========

The p17 placed cell count was not read.

The product stage of the sparse update gained 0.35 to 0.36 ns in both
trials. In p17, the estimate's products and the equalizer's step lost 0.8
and 0.6 ns, although their RTL was unchanged. The flattened partition is
mapped and placed as a whole, so one trial judges a change of this size
only roughly. p18 also changed those units. It took 8,000 cells out of
synthesis and 12,600 out of placement, and it gave the best placed WNS of
any partition run so far. The equalizer's coefficient write (``coef_h``,
57 endpoints, TNS -7.1 ns) is now the group with the most failing
endpoints. It was +0.013 ns in r04, and its RTL did not change.

Outcome
=======

The design takes p18. The later stages of the trial run were not run. The
release run rebuilds the partition from these sources.
