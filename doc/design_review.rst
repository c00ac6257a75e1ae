=============================
gridley-fdc design review
=============================

1 Scope
=======

The block plan was checked against the requirements by working concrete cases
through it: timing budgets across boundaries and corners, the clock and reset
plans, and the hazards of clock stop, profile change and reset of one domain.
Each row below gives a failing case that was shown, its severity, the fix now
in the plan, and the test or run that covers it. Bench runs are named by their
plusargs, and sign-off checks by the command's check names.

2 Findings
==========

The findings and their dispositions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With one register per step, an update written 12 cycles after e[n] can reach parts of symbols n + 4 and n + 5, and one written early reaches part of n + 2, so the model and the RTL disagree.
     - high
     - The plan's cycle table fixes the read cycle and the write-back cycle of every tap group, giving loop delays of 3 symbols (sparse taps) and 2 symbols (equalizer). The step is formed before e[n] exists.
     - bench ``test=workload`` (bit-exact with adaptation on); RTL assertions on each group's write-back cycle
   * - 2
     - Polarizations at different phases (valids at cycles 0, 4, 8 and 2, 6, 10): a basis generator that takes both in one cycle uses a stale word, and holding one for the other gives unequal latencies.
     - medium
     - Each observation is held on its own valid and taken in its own slot parity. Each partition times its phases from its own ``rx_valid`` and holds the basis word until its write cycle. D_MIN = 2 holds at every phase.
     - bench ``test=phases``
   * - 3
     - East registers clocked 4.5 ns after the pin miss a 3.0 ns output budget counted from the pin, and west inputs fail hold by 1.1 ns.
     - none
     - No change. Port budgets count from the mean clock arrival at the port registers, which stay within 150 ps of their mean, and the integration notes publish the insertion delay.
     - ``signoff run`` timing (sdc, slack, clocks) at the top in mode func
   * - 4
     - The hold fed the only reset synchronizer, which also reset the agent, so a stopped carrier could never restart. The hold was also a reset path between asynchronous clocks.
     - high
     - The synchronizer takes only ``rst_cN_n``. The agent is reset by its output alone and keeps a hold flop, set through a request synchronizer, that gates the output for the rest of the carrier.
     - bench ``test=stop_restart``; ``signoff run`` crossings
   * - 5
     - A branch on profile 5 is stopped, the hold clears the profile register, and the restart reloads slot 0. A stop that meets a change from profile 3 to 7 saves profile 3's set into slot 7.
     - high
     - Live profile numbers, adaptation enables and live-set-valid flags live in the agent, cleared only by ``rst_cN_n``. The live profile changes only at the swap, and a stop waits for a swap in progress.
     - bench ``test=stop_restart`` (non-zero profile) and ``test=profile`` (stop requested in each cycle of a change)
   * - 6
     - ``rst_cfg_n`` while carrier 1 is stopped releases the hold without a reload, and ``rst_c1_n`` during an access stalls the port and the stale request is performed after the reset.
     - high
     - The stop state lives in the agent and is synchronized into ``clk_cfg``. An access in flight ends with the error response when the carrier's reset is seen. The carrier half accepts a request only after seeing it low since its reset. After ``rst_cfg_n`` the controller reads the agent's state first.
     - bench ``test=resets`` and ``test=reset_length``
   * - 7
     - The first output after a restart used stale history words for s[n-1] to s[n-3], and adaptation had run on stale words during the refill.
     - high
     - Outputs stay invalid and adaptation frozen until N_VALID = D_MIN + 255 + 3 = 260 symbols since the reset.
     - bench ``test=stop_restart`` (FIGURE restart_cycles, bit-exact from the first valid output)
   * - 8
     - The synchronizer on the ungated root is clocked about 1.6 ns (fast) before its loads, while the shortest reset path is 0.47 ns, so removal fails. The agent's outputs into the gated logic have the same hold gap.
     - high
     - The synchronizer stages, the hold flop and the agent flops are ungated leaves balanced to the gated leaves. Only the gate-enable flop sits at the root.
     - ``signoff run`` slack (recovery and removal, both modes, slow and fast, both levels); the flat timing script
   * - 9
     - With the 5% late derate, 2.6 + 2.4 ns of insertion becomes 5.25 ns, and a 0.5 ns skew budget becomes 0.78 ns.
     - medium
     - Budgets of 2.2 + 2.5 ns insertion (4.94 ns derated) and 0.4 ns raw skew (0.68 ns derated), measured with the derate on.
     - the insertion-delay and skew script on the flat final layout
   * - 10
     - After a carrier reset the live set is cleared and the live profile is 0. The first profile change or stop saves the cleared set over bank set 0, so a prepared set 0 is lost.
     - high
     - A live-set-valid flag per branch in the agent. While it is clear a change loads without saving, and a stop saves and reloads nothing.
     - bench ``test=profile``
   * - 11
     - The root gate closes on an edge that has just set an output valid, so the valid stays high without a clock and the demodulator takes the sample twice.
     - high
     - The stop freezes the branches and waits until they are drained (20 cycles without a symbol), so the east registers have clocked their valids low before the gate closes. The last output delivered is that of the last symbol accepted before the freeze.
     - bench ``test=stop_restart`` (outputs of carrier 1 checked in every cycle, stopped or not)
   * - 12
     - A carrier reset while a restart request waits for the clock leaves the agent running but holding the old request, so it either reloads against the rule or never acknowledges.
     - high
     - The controller withdraws a command in progress when it sees the carrier's reset and sets the abort flag. The agent accepts a command only after seeing the request low since its reset.
     - bench ``test=reset_length`` (carrier reset during stop and run commands)
   * - 13
     - ``rst_cfg_n`` clears the payload flops of a write at times spread by the reset tree while the carrier half still sees the request, so a write with a partly cleared address or data can be performed.
     - high
     - The carrier half performs an access only after seeing the request high in four cycles after capturing its payload, which covers the synchronizer delay and the reset tree's spread.
     - bench ``test=reset_length`` (``rst_cfg_n`` in each cycle of a write crossing)
   * - 14
     - A live-register write accepted during a save, reload or profile change is acknowledged without an error but lost.
     - medium
     - Accesses are refused from the start of a stop until the end of the reload, after accepted ones have drained, and live set writes are refused from a change's snapshot to its swap.
     - bench ``test=profile`` and ``test=regs``
   * - 15
     - At a profile swap, updates from errors of the old set are added to the new set's coefficients.
     - high
     - Every symbol carries the set it started with, and updates from symbols that started before the swap are discarded.
     - bench ``test=profile`` (bit-exact across the swap)
   * - 16
     - ``rst_cfg_n`` cuts a window read that waits in the partition behind a profile change. The carrier half still completes it and raises its acknowledge, which the next request after the reset takes as its own, so a read of ``ADAPT`` returned a tap bank word.
     - high
     - The carrier half discards the response of a partition access whose request fell while it was in flight (plan 7.3). Found by the bench while coverage was raised, after the plan's review.
     - bench ``test=cfg_reset_access``

3 Sparse write stage
====================

A fresh review of the changed plan sections (Sections 4.2 and 12 after the
register stage of the sparse coefficient write, with Sections 3.5 and 5.3 that
they cite) was made against the requirements alone. Its findings and their
dispositions are listed below. The directed run is that of ``make
compare-frozen``, which counts each case from the frozen partition and fails
if a listed case is never hit.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 17
     - The plan named cycle 12 + j as the read and the value of cycle 13 + j as the one read. Taken as a read of the value held in 12 + j, a write made in 12 + j is neither read nor bypassed, and the update overwrites it.
     - none (text)
     - The RTL reads the live register's next value in 12 + j, so a write made in 12 + j is in the operand. The plan now says so and tabulates the outcome of a write in every cycle of the window.
     - directed run, a write to every tap made in each cycle 11 + j to 15 + j of an adapting symbol, NTAPS 4 to 8; live words compared every cycle. An altered copy reading the value held in 12 + j fails at cycle 1,079.
   * - 18
     - A swap copy can fall on the read, sum or write cycle of an update, and an old-set step could be added to a new-set value.
     - none (text)
     - The copy clears the update flags of every symbol in cycles 3 to 15 and overrides any write in its own cycle, so no old-set step reaches the new set. The priority is now stated in Section 4.2.
     - directed run, CHANGE and LOAD swaps with S = n + 2, n + 3 and n + 4 against adapting symbols, and snapshots in the window
   * - 19
     - A register write made in an update's write cycle loses the update, which Section 3.5 did not state.
     - none (text)
     - Stated in Section 3.5 and in the interface specification's colliding requests as existing behavior, the same in the frozen RTL. The model does not cover it, so it is checked against the frozen RTL.
     - directed run, write made in 14 + j for every tap
   * - 20
     - Adding w before the rounding might not match rounding after the add at ties.
     - none
     - The identity floor((w 2^16 + 2^15 + P) / 2^16) = w + rnd(P, 16) holds for any integer w, and is now given in Section 4.2.
     - directed run, ties with even and odd w and both rails on the read and the bypass path, each checked against sat16(w + rnd(P, 16)). An altered copy rounding ties down fails at cycle 1,293.
   * - 21
     - The bypass was underspecified: one sum per tap or per slot, partial writes, gated steps, the reload and the spacing of writes.
     - none (text)
     - Section 4.2 now states one second sum per slot with a per-tap select, whole-word writes, that the update flag alone decides whether a sum is written, that reloads are swap copies, and that no spacing is needed.
     - directed run, write made in 13 + j with ``ADAPT`` bit 0 clear
   * - 22
     - A reset or a stop inside the window could leave a held w + dw to land later, and the save could read a coefficient mid-update.
     - none
     - Reset clears the operand, sum and flag registers. A stop drains the branch before its save, and the save reads the live registers.
     - directed run, a carrier reset and a stop request (freeze, SAVE, clock stop, hold, reload) in each cycle 12 + j to 14 + j, and a write in the first cycle after reset
   * - 23
     - The output comparison of Section 12 can miss a wrong coefficient, rarely hits the one-cycle cases and leaves out NTAPS 5 and 7.
     - medium
     - Both benches compare every live set word in every cycle, the partition bench runs NTAPS 4 to 8, and the directed run covers the one-cycle cases. A sequential proof on a miter of both sparse update and live set pairs was tried (run p14 record).
     - ``make compare-frozen``
   * - 24
     - No timing figure after the change shows the r02 miss closed.
     - open
     - The placed and globally routed figures of run p14 are recorded. Timing stays open until the partition is routed and signed off.
     - run p14 record

4 History storage order
=======================

A fresh review of the history word's storage order (Section 4.3, with
Section 2.3 and the history SRAM wrapper) was made against the requirements
alone. It modelled the order, compared the wrapper with its earlier version
in simulation over random writes, reads, selects, clears and resets, and
proved the two equivalent with a stand-in for the macro. It found no
functional fault. Its findings and their dispositions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 25
     - The wrapper's comment put the three fields of a bit up to 540 um apart, while the kit's LEF puts ``A_DOUT[19]`` and ``A_DOUT[63]`` 549 um apart.
     - low (text)
     - The comment and record p24 give 550 um.
     - the macro's LEF
   * - 26
     - "Positions 30 to 33 hold lin_q[1:0] and lin_i[1:0]" could be read with position 30 holding bit 1.
     - low (text)
     - Section 4.3 names the bit at each of the four positions.
     - ``make sim`` (bit-exact history reads)
   * - 27
     - A change to the order that stays one-to-one acts on write and read alike, so no bench can catch it as a mutant.
     - none
     - Such a change keeps the function. The sign-off command's mutant bar is a share of the mutants caught, and the order's timing effect is the reason for it (record p24).
     - ``make compare-frozen``, sign-off ``mutants``

5 Product stage without negation
================================

A change to Section 3.2, which registered -u.im in the last stage of the
sample delay, was reviewed afresh against the requirements alone. The
change was then taken out again, because its netlist overflowed global
routing (record p26), so the rows below concern the trial's patch
(``runs/p26_trial.patch``). Its RTL part is back in the design without the
synthesis mark (Section 6). The old
and new sparse update were run side by side on random inputs with forced
extreme values and random resets, for 4,000,000 cycles over NTAPS 4, 6 and
8, with no mismatch at any output. A copy with a 12-bit -u.im failed at
cycle 74. Two formal proofs of the pair ended undecided (time limit), so
the equivalence rests on the simulation and on ``make compare-frozen``.
The review's own bench is not kept in the repository. Its findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 28
     - -(-2048) wraps if -u.im is held in 12 bits or is not sign-extended.
     - none
     - The register holds 13 bits, sign-extended before the negation.
     - ``make compare-frozen``, ``make sim`` (on the patch)
   * - 29
     - R (-u.im) could be sized or signed differently from -(R u.im).
     - none
     - Both operands are signed and extended to the 20 bits of the result. The largest product, 255 x 2048 = 522,240, is below 2^19, so neither form wraps.
     - ``make compare-frozen``
   * - 30
     - The shorter delay line could move the product by one cycle.
     - none
     - Six delay stages and the register of u.re and -u.im make seven stages, as before.
     - ``make compare-frozen`` (every cycle)
   * - 31
     - The synthesis mark on the two copies' error registers could change the function.
     - none
     - Both registers have the same data, enable and reset. The mark only stops their merging and is removed before mapping. Synthesis fails if the pattern finds fewer than two flops.
     - not run, since no sign-off run reached the patch's netlist
   * - 32
     - The equalizer's error register holds the same value and can still be merged with one of the two kept registers.
     - low
     - It affects placement and load only, as in record p20, and is left as it is.
     - not checked
   * - 33
     - The RTL comment on the error register broke mid-sentence, and the plan paragraph joined two statements with a semicolon.
     - none (text)
     - Both were rewritten in the patch.
     - the text

6 Negated sample in the sparse update
=====================================

The RTL part of the trial in Section 5, the last stage of the sample delay
holding -u.im in 13 bits so that the product stage forms R (-u.im), is in
the design since commit ``19c96fc``, without the synthesis mark of row 31.
It was reviewed afresh against the requirements, the changed plan sections
and the change alone. An exhaustive check of R from 0 to 255 against u.im
from -2048 to 2047 gave no difference at four shifts. The old and new
module ran side by side for 4,048,576 cycles, with every (R, u.im) pair
reaching the product stage, u.im = -2048 forced 188,780 times and 597
resets in traffic, with no mismatch. A four-state run of 1,348,576 cycles
carried the same unknowns in both. Broken copies (a 12-bit -u.im, u.re taken
one stage early) failed. The review's formal equivalence proof did not end
within 20 minutes and is counted as undecided. The review used a behavioral
stand-in for the Booth product, and its bench is not kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 34
     - The product could differ for some R and u.im, after the shift that follows.
     - none
     - Exhaustive check of every pair at shifts 0, 7, 19 and 31, and the side-by-side run.
     - ``make compare-frozen``, ``make sim``
   * - 35
     - A register could load one cycle early or late, or leave a different value after reset.
     - none
     - ``u_re`` and ``u_im_neg`` load from the sixth delay stage in the cycle in which the seventh stage loaded, and reset to 0, whose negation is 0.
     - ``make compare-frozen`` (every cycle)
   * - 36
     - The timing gain is not shown by the change itself.
     - risk
     - Placement trial c1 of record p30 and the release run measure it.
     - record p30, release run
   * - 37
     - Constraints, scan targets or benches could name ``sample_delay[6]``, which no longer exists.
     - low
     - No constraint, setting or bench names it. CI fails on a constraint that matches nothing.
     - CI constraint check, ``make sim``
   * - 38
     - The plan's Section 3.2 names a release run, which belongs in the run record.
     - none (text)
     - Left, since it gives the reason of a change after the freeze as Section 12 asks.
     - the text

7 Resets that meet work in progress
===================================

The cases below were worked through the RTL of release 1.3 at the ports: a
``rst_cfg_n`` just after a ``CTRL_CN`` write, a carrier reset while a read's
answer crosses into ``clk_cfg``, and a carrier reset during a tap bank write.
Each fix was checked by a test that fails on the release 1.3 RTL and passes
on the fixed one (record r15 gives the runs).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 39
     - ``rst_cfg_n`` 0 to 2 ``clk_cfg`` cycles after a ``CTRL_CN`` write that the agent has taken: a restart shows stopped with ``CTRL_CN`` 1 and then runs, so software may stop the clock of a running carrier; a stop shows stopping with ``CTRL_CN`` 0. The agent's two flags read the same for stopped and starting.
     - high
     - The agent clears ``stopping`` when it takes a restart and ``stopped`` when the restart ends, so the flags give all four conditions with one flag changing at each step. After ``rst_cfg_n`` the controller takes the condition and sets ``CTRL_CN`` from it (plan 6.2, 6.6; interface specification 3.2).
     - bench ``test=cfg_reset_command`` (both outcomes met in each direction), ``test=regs`` (register reset during a stop and a run)
   * - 40
     - A carrier reset while a read's acknowledge crosses into ``clk_cfg``: the carrier half clears ``err`` and ``rdata`` with ``ack``, and the requesting half, which still sees ``ack``, takes 0 as a good read (no ``ERROR.access_cN``).
     - high
     - The carrier half's ``err`` and ``rdata`` have no reset and hold through a carrier reset (plan 7.2).
     - bench ``test=carrier_reset_read`` (100 reset starts in 2 ns steps)
   * - 41
     - A carrier reset that reaches the bridge's state flops after an edge and some of the registers its answer comes from before it: ``ack`` rises with a partly cleared answer and falls within the reset's spread, and the requesting half's synchronizer can take the short pulse. The command acknowledge to the controller is cut the same way, and the controller would take a withdrawn command as done.
     - medium
     - The requesting half and the controller take an acknowledge only once they have seen it in two ``clk_cfg`` cycles. A pulse shorter than the reset's spread (under one carrier cycle) is taken at one edge at most, and the carrier's reset is then seen and the access refused or the command withdrawn.
     - the argument; no bench gives the top's reset trees their spread, and bench ``test=carrier_reset_read`` only shows that no answer is lost
   * - 42
     - A carrier reset during a tap bank write (a SAVE, a CHANGE's writes or a window write): the port registers that drive the macro clear at times spread by the reset tree while ``A_CLK`` runs, and an edge inside the spread writes a partly cleared word to another address, possibly another profile's slot, which the bank keeps through the reset.
     - high
     - The port registers have no reset and change only on the clock. A clock gate at the macro, whose enable the reset clears, stops the macro's clock from the first edge after the reset reaches it, so a request that the port registers took after the first clear anywhere in the carrier (at most one cycle before the gate's) never reaches the macro (plan 5.1). In the layout of release 1.4 a carrier's reset reaches its reset pins within 2.40 ns at slow (integration notes, Section 3.2).
     - ``make sim-bank`` (the bank alone, reset spread 6.0 ns over the port registers and the request inputs, 84 reset starts in each of 3 seeds); it also fails a bank with the port registers off the reset but no gate
   * - 43
     - The gate's latch can be caught by the falling enable at a rising edge and pass a short pulse to the macro.
     - low
     - The request at that edge was taken before the first clear, since the spread is shorter than a cycle, so only the word being written can be affected. The plan's rule that each word of the slot holds its old or its new value (Section 5.4) rests on the latch settling, as a synchronizer's output does.
     - the argument; simulation has no metastability
