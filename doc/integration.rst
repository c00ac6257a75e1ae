=================================
gridley-fdc integration notes
=================================

1 Block
=======

``gridley_fdc`` is one hard block for the modem's baseband die. It takes the
transmit observations and receive samples of four branches on its west edge,
gives the cancelled samples on its east edge, and is controlled through a
32-bit request/acknowledge register port on its south edge. Clocks, resets
and scan enter on the north edge. The ports, registers and the outcome of
every access are specified in the interface specification, and the function
and timing in the block plan.

2 Clocks and resets
===================

2.1 Clocks
----------

The block needs the clocks below. The carrier clocks and ``clk_cfg`` are
asynchronous to each other, and the block times no path between them except
through its synchronizers.

========== ========= =========================================================
Clock      Period    Notes
========== ========= =========================================================
clk_c0     7.518 ns  carrier-0 converter PLL
clk_c1     7.518 ns  carrier-1 converter PLL; may stop only while carrier 1 shows stopped
clk_cfg    40 ns     control processor
scan_clk   20 ns     scan shift only, with test_mode = 1
========== ========= =========================================================

Port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. The carrier clock's insertion delay from
the pin to those registers must therefore be added by the integrator when the
budgets are turned into pin timing. Its value is published here once the
clock trees are built and signed off; until then the plan's budget of at most
5.1 ns (derated, slow corner) stands.

Every clock root is balanced to one insertion target. The table below gives
the mean clock latency at the slow corner, midway between early and late,
from the clock pin to the top's registers and to the partitions' registers
(the partition pin's arrival plus the insertion of its timing view). The
figures come from the clock tree stage of layout run t14 on placement
estimates, and are not signed off.

========== ================= ======================= ===================
Clock pin  Top registers     Partition registers     Spread, top
========== ================= ======================= ===================
clk_c0     4.325 ns          4.262 ns, 4.249 ns      0.215 ns
clk_c1     4.285 ns          4.246 ns, 4.243 ns      0.115 ns
clk_cfg    4.290 ns          none                    0.031 ns
scan_clk   5.145 ns (shift)  not measured            0.304 ns
========== ================= ======================= ===================

2.2 Resets
----------

Each reset pin is asynchronous, active low, and synchronized inside the block.
It must be held low for the minimum time below, with its clock running when
it is released.

=========== ========== =================================================
Reset       Minimum    Clears
=========== ========== =================================================
rst_c0_n    160 ns     carrier 0: agent, boundary registers, basis, branches 0 and 1
rst_c1_n    160 ns     carrier 1: agent, boundary registers, basis, branches 2 and 3
rst_cfg_n   80 ns      register port, controllers, requesting bridge halves
=========== ========== =================================================

A reset of one domain leaves the others running. At power-up all three are
asserted together.

3 Software sequences
====================

3.1 Bring-up
------------

After the resets, software writes the bank sets of each branch through its
tap bank window (16 words per profile), sets the step fields, selects a
profile by writing ``PROFILE`` (which loads the set because the live set is
not yet valid), waits for ``PROFILE.busy`` to clear and enables adaptation
through ``ADAPT``. Outputs become valid 260 symbols after the first symbol
that the branch accepts.

3.2 Carrier retune
------------------

To retune carrier N, software writes 1 to ``CTRL_CN`` and polls ``STATUS``
until the carrier shows stopped. The carrier's live sets have then been saved
into their profiles' bank slots and its outputs are idle. ``clk_cN`` may now
stop. Software then writes 0 to ``CTRL_CN``. The restart completes once
``clk_cN`` runs again, and ``STATUS`` shows running. The first valid output
of each branch follows within 1,100 cycles of that acknowledge. Register
accesses to a carrier that is stopping, stopped or starting are refused at
once and set ``ERROR.access_cN``.

4 Hand-off views
================

The Makefile builds the views below from the committed sources. The results
that are not yet signed off are listed in the README.

=============================== ===========================================================
View                            Make target and file
=============================== ===========================================================
synthesized netlist             ``synth-LEVEL``: build/LEVEL/synth.v
routed database, DEF, netlist   ``final-LEVEL``: build/LEVEL/final.odb, final.def, final.v
extracted parasitics            ``final-LEVEL``: build/LEVEL/final.spef (typical rules)
GDS                             ``gds-LEVEL``: build/LEVEL/final.gds
partition hand-off set          ``views-fdc_branch``: build/fdc_branch/handoff/ (GDS, LEF,
                                Liberty for slow, typical and fast, netlist, SPEF, SDC)
constraints                     constraints/LEVEL.{func,shift}.sdc
=============================== ===========================================================

Each Liberty view of the partition is written in an OpenROAD session of its
own, from the routed partition and its parasitics, and without the SDC's
driving cells, so that no arc carries the slow corner's clock-to-output or
the clock driver's delay.

5 Checks of the project
=======================

The sign-off command judges each level. The project's own scripts cover
what it does not measure, and ``make signoff`` runs the command at both
levels and then every script below on the final layout.

=========================== ==================================================================
Target                      What it checks
=========================== ==================================================================
``scan-shift-LEVEL``        shifts a random sequence through every chain of the final netlist
                            (the top with the partition netlists) in Verilator, and each
                            ``scan_out`` must return it delayed by the chain length of the list
``clock-tree-check``        insertion delay (at most 5.1 ns) and skew (at most 0.7 ns) per
                            carrier, over both partitions and the top registers, flat, at the
                            slow corner with the 5% late derate
``flat-timing``             setup, hold, recovery and removal across the hierarchy, both modes,
                            slow and fast, on both levels' netlists and parasitics
``ir-sum``                  the static IR drops of the two levels add to at most 3% per rail
=========================== ==================================================================

Each script was seen to fail on a bad input: a chain with one scan input
opened or one flop bypassed, a leaf clock net with 400 times its
resistance, a missing or unreadable report, and a sum over the limit. A
script that cannot read its inputs fails. The scan shift simulation is two
state with two random initial states, so an unknown value shows only as a
random one, and it checks shift, not capture.
