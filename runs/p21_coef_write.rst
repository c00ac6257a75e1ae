==========================================================
p21: register stage on the equalizer's coefficient write
==========================================================

The equalizer's coefficient write (endpoints ``coef_h``) was the group with
the most failing endpoints in run p18 (-0.355 ns, 57 endpoints) and the
worst group of run p20 (-1.267 ns, 121 endpoints), with the write logic
unchanged since run p17 (+0.031 ns). In the write cycle (h_1 cycle 14, h_2
15, h_3 16, h_0 17) it selected one of the four coefficient registers by
``stage[14]`` to ``stage[16]``, added the LMS step, saturated the sum
(sat16) and passed the live set's selects. The worst path of this group in
p20 started at ``stage[14]``.

Run p21 gives the write a register stage ahead of its select, as the sparse
update's write has one (plan, Section 4.2). One 32-bit operand register,
``u_equalizer.write_coef``, takes h_1 in cycle 13, h_2 in 14, h_3 in 15 and
h_0 in 16, the cycle before each tap's write. The add of the step, the
saturation and the write flags are unchanged, and so is the write cycle of
every tap. The write cycle now starts from the operand register and the
step register. The partition passes the live set's register write
(``live_write``, ``live_index``, ``live_data``) to the equalizer for the
bypass below. The live set, the symbol control and the sequencer are
unchanged.

Hazard analysis
===============

The operand must hold h_k as the live register holds it in the write cycle
W of h_k, whenever the update of h_k is written in W. The operand takes the
register's value in the read cycle W - 1. The writes that can reach the live
word of h_k (words 8 to 11) were taken from the RTL of the partition, the
live set, the sequencer, the symbol control and the equalizer:

- Updates of h_k. An update of h_k is written only in cycle W of a symbol.
  A symbol that comes one to three cycles after the previous accepted one is
  dropped, so the previous symbol's update of h_k is written in cycle W - 4
  of this symbol or earlier and is in the register from W - 3, before the
  read. A later symbol start only moves it earlier. Updates of the other
  three taps write other words. The assertion ``a_operand_held`` checks that
  no update of h_k is written in the read cycle of h_k, and
  ``a_operand_read`` that every write of h_k comes one cycle after the read
  of h_k.
- Register writes through the live set. A write made in W - 2 or earlier is
  in the register at the read. A write made in the read cycle W - 1 is
  bypassed: the operand register takes ``live_data`` in place of the tap
  when ``live_write`` is set and ``live_index`` is the word of the tap being
  read. The select is last, because ``live_write`` depends on ``rx_valid``
  through the snapshot refusal. A write made in W replaces the update in the
  live set, whose write select has priority over the update (as in the
  frozen RTL). A write refused from the snapshot to the end of a swap
  reaches neither partition, because ``live_write`` is already qualified.
- Swap copies (``load_coef_h``: with symbols running, the cycle in which
  the swap symbol is in cycle 4; on an idle branch, the one-cycle swap with
  no symbol in flight). A copy in the read cycle W - 1 or earlier clears
  the update flags of every symbol then in cycles 5 to 16, so the update of
  this symbol is not written and the operand is not used. A copy in W
  overrides the update in the live set, as before. A register write cannot
  meet a copy, because it is refused from the snapshot to the end of the
  swap. Profile loads and the reload after a restart are swap copies.
- Resets. The reset clears the operand register, the stage pipeline and the
  update flags with the live set, so no write follows a reset without a
  read after it.
- Stop and save. A stop drains the branch before the save, and the save
  reads the live registers, not the operand.

So a register write's outcome against the update of the same symbol is, by
the cycle in which the write is made: up to W - 2, the update adds to the
written value (operand read); W - 1, it adds to the written value (bypass);
W, the written value replaces the update; later, it replaces the updated
value. The frozen RTL gives the same outcome in every case. The sparse
update needed a second sum for its bypass, because its sum is registered in
the cycle after its read. The equalizer adds in the write cycle, so the
bypass is a select at the operand register's input.

Checks
======

All runs are on the RTL of the patch. The placement below was run from the
same RTL.

================================== ===========================================
Run                                Result
================================== ===========================================
``make sim``                       13 of 13 runs pass; restart_cycles 1019,
                                   cycles_per_sample 4, latency_cycles 15
``make xcheck``                    XCHECK PASS
``make compare-frozen``            THREADS=2, about 25 minutes. Random, NTAPS
                                   4 to 8, seeds 1 to 3: 15 of 15 match over
                                   1,000,000 cycles each, with
                                   2,322 to 4,746 sparse register writes
                                   bypassed and 2,135 to 4,670 sparse updates
                                   lost to a write; directed, NTAPS 4 to 8: 5
                                   of 5 match, 57 to 77 of 57 to 77 cases hit;
                                   top bench with twins: 13 of 13 match
================================== ===========================================

Verilator checks concurrent assertions without an option: a failing
assertion in a small test module, built without ``--assert`` as the benches
are, stopped its binary. The two new assertions were therefore checked in
every Verilator run above and never failed. Whether Icarus checks them in
``make xcheck`` was not looked at.

An altered copy in a separate clone, not committed, took the bypass out
(the operand register loads the selected tap only). ``make compare-frozen``
with ``COMPARE_NTAPS="4 6"`` failed, with 6 run(s) failed:

.. code-block:: text

   random NTAPS 4 seed 1   FAIL cycle 3,040  h3 new 000afd1b frozen 47ffcf6d
   random NTAPS 4 seed 2   FAIL cycle 1,541  h2 new 00c9fef1 frozen 9a97e32b
   random NTAPS 4 seed 3   FAIL cycle 3,771  h2 new fb2521a6 frozen 5b1eafc7
   random NTAPS 6 seeds 1 to 3   FAIL at the same cycles (h3, h2, h2)
   directed NTAPS 4 and 6  PASS (no directed case writes an equalizer tap)
   top bench, 13 runs      PASS (no register write to an equalizer tap
                           during adaptation)

The random runs are the only ones in the project's bench that write an
equalizer tap during adaptation (7% of their register accesses). An extended
copy of the partition bench, in the same clone and not committed, counts
the equalizer's events on the frozen partition and adds 29 directed cases:
a register write to each h_k made in each cycle W - 3 to W + 1 of an
adapting symbol with a nonzero step, a write in W - 1 with ``ADAPT`` bit 1
clear, a carrier reset in W - 1 of each tap, and a swap copy of h with an
adapting symbol in cycle 16.

================================== ===========================================
Run, extended bench                Result
================================== ===========================================
random, NTAPS 4 to 8, seeds 1-3    15 of 15 match; per seed 564 to 614
                                   register writes to h_k in its read cycle
                                   before its update was written, 575 to 610
                                   updates of h lost to a write, 234 to 240
                                   swap copies of h with an adapting symbol in
                                   cycles 13 to 16
directed, NTAPS 4 to 8             5 of 5 match, 86 to 106 of 86 to 106 cases
                                   hit
top bench with twins               13 of 13 match
bypass taken out, NTAPS 6          random seed 1 FAIL cycle 3,040 (h3);
                                   directed FAIL cycle 1,354 (h0 new 81d19f6c
                                   frozen 8e3088b9); top 13 of 13 PASS
================================== ===========================================

Placement
=========

The run went from synthesis to detailed placement with ``make
place-fdc_branch THREADS=4`` (about 27 minutes, detailed placement
1,283 s), on the current outline (1945.92 x 982.80 um, 54% starting
utilization). The groups' worst slack was read by
``scripts/slack_groups.tcl`` from the placed database at the slow corner
with the flow's corner RC. Runs p18 and p20 used the old outline
(2024.64 x 1028.16 um), and p18 also the RTL without this change, so the
columns are not strictly comparable: the outline, the starting utilization
and the placement differ besides the RTL. The release run (record r05) later placed
the RTL without the change on the current outline; its figures follow the
table.

=================================== ========== ========== ==========
Figure                              p18        p20        p21
=================================== ========== ========== ==========
synthesis, cells                    57,416     56,995     57,002
synthesis, flops                    4,385      4,433      4,417
placed cells                        72,769     70,745     71,765
placed area (um2)                   1,180,865  n/a        1,173,920
placed utilization                  58.6%      n/a        63.5%
setup WNS (ns)                      -0.429     -1.267     -0.775
setup TNS (ns)                      -10.4      -82.5      -28.4
placed hold WNS, ideal clocks (ns)  -0.319     -0.334     -0.337
sparse update products (ns)         -0.429     -0.340     -0.472
sparse update sum (ns)              +0.010     n/a        -0.142
estimate products (ns)              +0.007     -0.263     -0.219
estimate, other registers (ns)      n/a        n/a        -0.775
equalizer LMS products (ns)         -0.161     -0.313     +0.035
equalizer step (ns)                 -0.015     n/a        +0.024
equalizer, other registers (ns)     n/a        n/a        -0.339
equalizer ``coef_h`` (ns)           -0.355     -1.267     -0.603
live set words (ns)                 n/a        n/a        +0.314
shadow set (ns)                     +0.030     -0.289     +0.047
=================================== ========== ========== ==========

The release run r05 placed the RTL without this change on the current
outline with the same flow (``make signoff THREADS=8``, detailed placement
at 8 threads). Read with the same script: setup WNS -1.041 ns, TNS -7.5 ns,
``coef_h`` -0.200 ns (4 failing endpoints), sparse update products -0.032
ns, estimate products -0.131 ns, equalizer step -0.272 ns, and the
equalizer's other registers -1.041 ns (its tap product,
``u_main_product.k2_high``). Against that placement the register stage
did not improve the coefficient write (-0.603 against -0.200 ns), though
the thread counts and the placements differ.

The p18 and p20 figures are from their records; n/a marks a figure that the
record does not give. The operand register adds 32 flops. In p21,
``coef_h`` has 60 failing endpoints of 132 (TNS -14.55 ns). All of its 20
worst paths start at the operand register (``u_equalizer.write_coef[16]``,
bit 0 of the real part), and none at a stage register:

.. code-block:: text

   u_equalizer.write_coef[16] -> coef_h[28]    -0.603
   u_equalizer.write_coef[16] -> coef_h[121]   -0.494
   u_equalizer.write_coef[16] -> coef_h[118]   -0.491

The worst one takes 0.34 ns from the clock to the operand, 5.9 ns through
about 30 cells of the add (a carry chain from bit 0 of the real part) and
the saturation up to a buffer with eight loads, and 1.3 ns through five
more cells (the saturation's select and the live set's selects) and a
placement buffer, arriving at 7.56 ns against 6.96 ns required. The operand register's own inputs have
+0.529 ns or more (from ``rx_valid`` through the register-write bypass).
The worst path of the partition (-0.775 ns) goes from ``rx_valid`` through
the register-write qualifier and the live set's next value to the
estimate's w operand ``u_estimate.coef_q[47]``. That RTL is unchanged, but
the qualifier net now also drives the equalizer's bypass, and how much of
the path that explains was not separated. The equalizer's other worst path
is in its tap product (``u_tap_product.sample_sum[8]`` to ``k2_high[22]``,
-0.339 ns), unchanged RTL.

The register stage takes the select out of the write cycle, but the cycle
still misses by 0.6 ns in this placement: the add and the saturation alone
come to about 6 ns as mapped. One placement on a new outline does not show
how much of the change from p18 (-0.355 ns) or p20 (-1.267 ns) comes from the
RTL and how much from the placement.

Not checked
===========

The clock tree, routing, the final stage, the sign-off command, the
partition views and the top were not run on this RTL. Gate-level
simulation, scan shift and the sign-off command's mutants and coverage were
not run. No formal check was made. No placement of the RTL without the
change on the current outline was made, so the change's own gain is not
measured. The extended bench is not part of the project's bench.

Outcome
=======

The RTL change keeps every port and every live set word equal to the frozen
RTL in every cycle of the runs above, and takes the tap select out of the
write cycle. It does not close the write cycle: the add and the saturation
from the operand register still miss by 0.603 ns in this placement, worse
than the release run's placement of the unchanged RTL. The change was not
taken into the design. Its patch is kept in ``runs/p21_trial.patch``
against commit ``716c08d``, with the plan text that it would need. 

The extended bench closes a gap of the project's bench whatever the
equalizer's RTL, so it is now part of ``make compare-frozen``. On the
design's RTL (commit ``716c08d``, without the register stage) it passed:
random NTAPS 4 to 8, seeds 1 to 3, 15 of 15; directed NTAPS 4 to 8, 86 to
106 of 86 to 106 cases hit; the 13 top runs with twins. Its failing run on
an altered RTL is the one above (the p21 RTL with the bypass taken out,
directed FAIL at cycle 1,354); it was not run on an altered copy of the
design's RTL.
