========================================================
m02: Answers to the new mutant survivors of release 1.4
========================================================

The sign-off ``mutants`` check, run as CI runs it (``make ci-signoff``, the
subset lock, design, bench, mutants and coverage) on commit ``9f9a40d``,
passed at both levels. It left three survivors in the partition's draw and
five in the top's. The release runs r15 and t28 drew the same mutants and
left the same survivors. Of these, partition 2 and 95 and top 91 and 100 are
the mutants 2, 95, 91 and 102 of record m01, answered there as equivalent;
their text is unchanged. The four below are new: each lies in code that the
reset fixes of this release changed. Each is answered with a test that
fails on the mutant and passes on the RTL, or with the reason why no port
of the design shows it.

=== ============================================== ===========================================================
No. Mutant                                         Answer
=== ============================================== ===========================================================
98  ``u_bank.clock_enable`` stuck at 1             killed: ``make sim-bank`` (all three seeds fail, 8 errors
    (fdc_sram_bank, partition)                     each); outside the sign-off benches, which may not force
                                                   internal registers
7   bit 20 of ``agent_rdata`` stuck at 0 in the    equivalent: ``agent_rdata`` bits 10 to 31 are constant 0
    carrier half's answer (fdc_bridge, top)
13  ``agent_stopping[1]`` stuck at 0 in the        equivalent at the top's ports (below)
    bridge's ``halted`` (gridley_fdc, top)
20  ``u_regport.g_request[1].u_request.state``     equivalent (below)
    never reset (fdc_bridge_request, top)
=== ============================================== ===========================================================

**98.** With the enable at 1 the macro's clock runs through a reset, which
is the bank without its gate. ``make sim-bank`` cuts a burst of writes by a
reset spread over 6.0 ns across the port registers and the request inputs;
the port registers take a partly cleared request and the macro writes it,
to another address or with mixed data. The sign-off benches clear every
register at once and cannot show it.

**7.** In ``fdc_bridge`` the agent register read data sets bits 0 to 9 only
(live profile, busy, live set valid, or the adaptation enables), and bits
10 to 31 are the constant 0 of its default. The stuck bit is 0 in every
cycle.

**13.** ``halted`` refuses an access at the carrier half while the agent is
stopping or stopped. With ``stopping`` stuck at 0 it refuses only once the
carrier is stopped. An access reaches the carrier half only when the
controller shows the carrier running (``accessible``), and the controller
shows stopping from the ``CTRL_CN`` write that starts a stop, before the
agent sets ``stopping``; after ``rst_cfg_n`` it shows stopping while the
agent's flags read stopping. The register port performs one access at a
time, so no carrier access is in flight when the ``CTRL_CN`` write is
taken. The carrier half therefore never sees a request while ``stopping``
alone is set, and its refusal there is a second guard that no port sequence
reaches.

**20.** ``rst_cfg_n`` also resets the controller's synchronizer of the
carrier's reset, whose output then reads "in reset" until it has filled, so
the requesting half's ``abort`` is high for at least two ``clk_cfg`` cycles
after every register reset. From either wait state ``abort`` returns the
requesting half to idle, and from idle it stays there, so its state after
the reset is the same with or without the reset of the state register. The
``done`` pulse that the abort gives is not awaited: the register port's own
state is reset, and it uses ``done`` only while it waits on a bridge. The
test added in commit ``f68556b`` (``test=cfg_reset_access``: register reset
20 to 120 ns into a read of branch 3, then the next read) checks this case
on the design and passes on the mutant too; a run of the sign-off's
``mutants`` check on that commit left the mutant a survivor, which is how
the argument above was found.
