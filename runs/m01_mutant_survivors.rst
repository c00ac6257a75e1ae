=====================================================
m01: Answers to the mutant survivors of release 1.2
=====================================================

The sign-off ``mutants`` check of the release runs (r10 for ``fdc_branch``,
t22 for ``gridley_fdc``) passed at both levels but left six survivors in the
partition's draw and five in the top's (``mutants/mutants.csv`` of each
level). Each is answered below with a test that fails on the mutant and
passes on the RTL, or with the reason why no port of the design shows it.
The draw depends on the RTL's text alone, which is unchanged, so the same
mutants are drawn again.

Partition (``fdc_branch``)
==========================

=== ============================================== ===========================================================
No. Mutant                                         Answer
=== ============================================== ===========================================================
2   ``refill_count[8]`` inverted in                equivalent (below)
    ``refill_count + 9'd1`` (fdc_symbol_control)
95  ``stage[12]`` inverted as the load condition   equivalent (below)
    of ``estimate_4`` (fdc_equalizer)
105 ``ctl_drained`` inverted (fdc_branch)          killed: ``test=stop_restart``, drain time of a stop with
                                                   cleared live sets; also ``fdc_branch_tb``
107 bit 0 of ``CMD_SAVE`` inverted in              killed: ``fdc_branch_tb +test=sequences`` (live set write
    ``command_q != CMD_SAVE`` (refuse_live)        during a SAVE); the top cannot reach it
109 ``start`` stuck at 1 as the load condition     killed: ``fdc_branch_tb +test=sequences`` (ctl_profile
    of ``profile_q`` (fdc_sequencer)               moved after a SAVE's strobe); the top cannot reach it
110 ``cmd_valid_q`` never reset (fdc_branch:55)    equivalent (below)
=== ============================================== ===========================================================

**105.** The agent closes the gate only after both branches report
``ctl_drained``. Inverted, both report it in the first cycle of the drain
wait, so with no live set valid (no SAVE, which would wait for an idle
branch itself) the gate closes about five cycles after the freeze, while
symbols are still in flight. ``stop_drain_time`` (at the end of
``stop_cleared_sets``, both carriers) stops a carrier slowed 40 times, with
both live sets cleared and both branches in traffic, and requires STATUS to
show it stopped no earlier than 24 carrier cycles after the request: the
last symbol is accepted at most 4 cycles before the freeze, the freeze
follows the request's synchronizer and four-cycle check, and the drain is 20
cycles (plan 6.3). The RTL shows 35 and 36 cycles, the mutant 15.

**107 and 109.** At the top, a SAVE is given only in the stop sequence,
after ``stopping`` has made the bridge refuse every new access and the agent
has waited for the accepted one (plan 6.3, step 1), so no live set write can
meet a SAVE; and the agent changes ``live_profile``, which drives
``ctl_profile``, only at the ``ctl_done`` of the branch's pending command.
The partition's interface (interface 2) asks for stable ``ctl_*`` inputs
only with the strobe, and a live set write is refused only from a CHANGE's
snapshot (or a LOAD's command) to the end of its swap (plan 5.3), so both
mutants change the partition's ports. The new bench
``tb/fdc_branch_tb.sv`` drives an idle partition at its ports: a SAVE to
slot 2 with ``ctl_profile`` set to 5 from the cycle after the strobe must
fill slot 2 and leave slot 5 (109 writes words 2 to 15 into slot 5), and a
live word write three cycles into a SAVE must be performed while the slot
keeps the snapshot (107 refuses it). It is the partition's ``[[extra_bench]]``
in ``signoff/fdc_branch.toml``, which counts for ``mutants`` and
``coverage`` but not at a release, and ``make sim`` and ``make sim-branch``
run it.

**2, equivalent.** With pin A's bit 8 inverted the counter steps as
``x -> (x xor 256) + 1 mod 512``. From its reset value 0 it visits 0, 257, 2,
259, ..., 254, 511, 256, 1, 258, 3, 260, and reaches 260 (``N_VALID``) after
exactly 260 accepted symbols without passing 260 before, as the true counter
does; both then hold. The counter is read only through ``refill_done``
(``refill_count == 260``), so ``refill_done``, ``symbol_valid``, the valid
outputs and STATUS[0] are the same in every cycle.

**95, equivalent.** ``estimate_4`` is read only in the cycles with
``stage[13]``, by ``update_sample``. Symbols are accepted at least four
cycles apart (``early``), so a ``stage[12]`` cycle T has no ``stage[12]`` in
cycle T-1. The mutant loads ``estimate_3`` at the end of T-1 and holds it at
the end of T; the RTL loads it at the end of T. ``estimate_3`` changes only
at the end of ``stage[12]`` cycles, so both load the same value, and in
cycle T+1 (``stage[13]``) the two registers agree. A reset clears both and
the stage pipeline together.

**110, equivalent.** ``cmd_valid_q`` is loaded in every cycle, so it differs
only while ``rst_n`` is low and in the first cycle after. Its one reader is
the sequencer's ``start = ctl_cmd_valid & (state == S_IDLE) & (ctl_cmd !=
0)``, and ``ctl_cmd`` is ``cmd_q``, reset to 0 by the same ``rst_n``, so
``start`` is 0 in that cycle either way. No port differs.

Top (``gridley_fdc``)
=====================

=== ============================================== ===========================================================
No. Mutant                                         Answer
=== ============================================== ===========================================================
1   ``~freeze`` stuck at 1 in the logic of         killed in test mode: ``test=cfg_reset_access``
    ``u_branch0.u_symbol.cadence``                 (``test_mode_freeze``)
2   ``stage[14] & (write_index == TAP1)`` stuck    killed: ``test=corners``, h_0 rewritten with its own
    at 1 in ``u_branch3`` sparse copy 0            value while the sparse taps adapt
    (``coef_written``)
21  ``u_clock_root_c0.u_root_gate.test_enable``    killed: ``test=stop_restart``, carrier 0 restart without
    inverted                                       its clock and symbols before the gate opens
91  ``u_bridge_c1.cfg_req[0]`` inverted as the     equivalent at the top's ports (below)
    load condition of ``u_branch2`` sequencer's
    ``wdata_q``
102 ``u_branch0.u_history.g_copy[1].read`` stuck   equivalent: reads that no output uses (below)
    at 1
=== ============================================== ===========================================================

**1.** ``freeze`` is high in a branch only from step 3 of a stop to the hold
of step 6 (plan 6.3), and the hold resets the cadence flag before any access
can read it, since the bridge refuses accesses from step 1 on. In test mode
the hold is forced inactive, so a stopped carrier keeps its branches
clocked and frozen. ``test_mode_freeze``, at the end of
``test=cfg_reset_access``, stops the pin clocks, sets ``test_mode`` and
clocks the whole block from ``scan_clk`` (20 ns, the period
``designs/gridley_fdc.json`` now states for it), drives branch 0 with
symbols every fourth cycle, clears its cadence flag, stops and restarts
carrier 0 with the symbols still arriving through the stop, and requires
the flag to read 0: a dropped symbol is neither early nor late. The mutant
reads 1.

**2.** Any live set write that lands in a sum cycle of copy 0 (three cycles
of every four in traffic) made the update of taps 0 to 2 start from the
written word instead of the tap. ``test=corners`` now restarts carrier 1
with ADAPT = 1 (sparse taps only) and writes h_0 of branches 2 and 3 twelve
times with the value it holds, at spread register phases, and compares every
output with the model. The mutant fails from symbol 299 on.

**21.** With the test pin inverted the root gate of carrier 0 never closes in
function mode. After a run command that waited for ``clk_c0``, the agent
clears the hold at the seventh edge and opens the gate two cycles later
(plan 6.4), so the mutant clocks the partitions for three cycles in which
the RTL does not. ``restart_window`` (carrier 0's third restart in
``test=stop_restart`` is now made without the clock) places one symbol of
each branch in that window and tells the checker that refill starts with the
first symbol driven in cycle 10 after the clock returns; the mutant takes
the earlier symbol, and its first valid output fits no latency.

**91, equivalent at the top.** The mutant loads ``wdata_q`` in every cycle
without ``cfg_req[0]`` instead of the cycle with it. ``wdata_q`` is read only
while the branch's ``req_q`` is 1 (live write data, window write data). The
bridge loads ``cfg_wdata`` only in its IDLE state on a new request, at least
four cycles before it raises ``cfg_req``, and keeps it until it leaves
BRANCH, which waits for this branch's acknowledge even for an abandoned
access, and an access to branch 3 starts only after that. So ``cfg_wdata``
is constant from before the request to after the acknowledge, and
``wdata_q`` holds the request's data whenever it is read. The partition
bench would catch the same mutant at the partition's ports, where
``cfg_wdata`` is valid only with ``cfg_req``, but it is drawn in the top.

**102, equivalent.** The read enable of copy 1 is 1 in every cycle, so the
macro also reads, at the slot-2 address, in the cycles without a write or a
slot read. Its data reach the sample register three cycles later, and that
register is used only in cycles 3 to 5 of a symbol (the estimate's product
registers, accumulated in cycles 5 to 7, and the sparse update's sample
delay, read in cycles 10 to 12), whose data come from the reads of cycles 0
to 2, which the RTL makes as well at the same addresses; an extra read can
fall only in other cycles. Writes, at accepted symbols, are the same. This is
the case that the check sets aside as reads that no output uses; its
analysis did not finish on the top.

How the kills were shown
========================

The mutations were written by hand, each switched by a plusarg
``+hand_mutant=N`` and limited to the instance of the draw, into a copy of
``rtl/`` outside the repository (``/var/cache/gridley-fdc/s8/handmut``),
and the bench of this work was built on that copy with Verilator at
``-O0`` (about one minute). With no mutant on, every changed run passes on
the copy and on a build of the repository's RTL; with each mutant on, its
run fails:

================ ============================== ===============================================================
Mutant           Run                            First failure
================ ============================== ===============================================================
partition 105    ``test=stop_restart``          stop shown 15 cycles after the request (both carriers)
partition 105    ``fdc_branch_tb``              ctl_drained 1 in a branch without symbols or freeze
partition 107    ``fdc_branch_tb``              live set write during a SAVE refused
partition 109    ``fdc_branch_tb``              bank slot 2 word 2 reads 00000000 after the SAVE to slot 2
top 1            ``test=cfg_reset_access``      cadence flag of branch 0 reads 1 after the test-mode stop
top 2            ``test=corners``               branch 3 symbol 299 out 40a34b, model fd0f37 (711 errors)
top 21           ``test=stop_restart``          branch 0 and 1: first valid output fits no latency
================ ============================== ===============================================================

All thirteen runs of ``make sim`` and the partition bench pass on the
repository's RTL (built at ``-O0``: stop_restart 6.3 s, corners 1.8 s,
cfg_reset_access 0.3 s, the partition bench 0.01 s; the longest runs are
still reset_length at 19 s). In the sign-off bench check the simulated
time grew from 393 to 453 us in stop_restart, from 91 to 114 us in corners
and from 17 to 22 us in cfg_reset_access (wall time 0.50 to 0.67 s, 0.17 to
0.20 s and 0.06 to 0.04 s).

Side effects on the bench: ``test=stop_restart`` ends ``stop_cleared_sets``
with a carrier reset and the slowed stop, and then sets the profile and
ADAPT of both branches before their traffic starts, which removes a race of
the old ending (ADAPT written under traffic near the first valid output,
which the new timing hit). The checker (``fdc_tb_pkg``) takes a start cycle
(``start_at``) that a new epoch keeps. ``test=corners`` now makes register
writes while the sparse taps adapt, but only to h_0 with its own value,
which no update touches (plan 3.5 still holds for writes to an adapting
coefficient).

Sign-off runs
=============

``signoff run signoff/LEVEL.toml --only lock,design,bench,mutants`` on the
branch's commits (``--out /var/cache/gridley-fdc/s8/so-mutants-branch`` and
``so-mutants-top``, -j 1 and -j 2 beside other jobs):

============= ======== ====================== ========================= =================================
Level         Bench    Mutants, all           Mutants, control          Survivors
============= ======== ====================== ========================= =================================
fdc_branch    pass     29 of 30 (96.7%)       18 of 20 (90%); 16 of 20  2, 95, 110 (equivalent above)
                       (was 29 of 30)         (80%) by the top bench
                                              alone (was 15 of 20)
gridley_fdc   pass     30 of 30 (100%)        18 of 20 (90%)            91, 102 (equivalent above)
                       (was 27 of 30)         (was 18 of 20)
============= ======== ====================== ========================= =================================

The draws are those of r10 and t22 (same numbers and places). 105 is caught
by ``test=stop_restart``, 107 and 109 by ``fdc_branch_tb.test=sequences``,
top 1 by ``test=cfg_reset_access``, top 2 by ``test=corners`` and top 21 by
``test=stop_restart``. The bench checks passed with every run, and the
top's ``clock/scan_clk`` item reads the 20 ns that the test-mode run
applies. The bench took 188 s (partition) and 144 s (top) of the checks'
time, against 790 s and 316 s in the release runs (other cores and load). The
``lock`` check was not applicable in that run, since no locked limits lay
beside its checkout.

``make sim THREADS=1`` on the branch passes all thirteen runs and the
partition bench (build 10.7 minutes). ``make sim-gate THREADS=1``, with
``GATE_NETLISTS`` pointed at the final netlists of the release build
(``/var/cache/gridley-fdc/rel6/build``, commit ``ac3b33e``, whose RTL is
unchanged), passes ``test=stop_restart`` with its slowed stops (36 and 35
cycles) and the clock-less restart of carrier 0, with no mismatch on either
carrier (build 13.5 minutes, run 7.6 s); the same build passes
``test=cfg_reset_access`` (with its test-mode part) and ``test=corners``.

The sign-off ``coverage`` check (``--only coverage``) passes at both levels
with the figures of the release runs: partition 99.0% of lines and 98.3% of
branches, top 98.3% and 97.5%.

Not run: the sign-off ``gatesim`` check (every bench run on each level's
synthesized and final netlist, from random starts and all ones); the other
gate-level runs; ``make compare-frozen``; and the CI command.
