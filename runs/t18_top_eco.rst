=====================================================
t18: the top's ECO again with a larger hold margin
=====================================================

The sign-off command failed the release run's top (t17) on one item: hold
in mode shift, -0.014 ns at fast and -0.003 ns at typical, from
``tx1_data[22]`` to ``u_io_c0.tx_reg_data[46]`` (record r05). The flow's
ECO had met that path and left its own worst shift hold, -0.044 ns, on an
output (``out1_data[15]``) that sign-off passed. Its hold repair, at a
margin of 0.03 ns, found 55 endpoints and inserted 4 buffers.

Both the flow and sign-off time a port's budget in mode shift from the
mean arrival at reference registers, and the flow writes that arrival into
its constraints as a number (``modes.tcl``). On these ports the two
differed by up to about 0.06 ns, in both directions.

Run t18 ran the ECO stage again on t17's final database (``final.odb`` and
its extractions, copied from the release build with the partition r05),
with the top's ECO hold margin at 0.12 ns and the flow otherwise as in
``716c08d``, in a folder of its own with 4 threads. The GDS was then
written from its ``eco.odb`` by the flow's GDS rule (``make -o``, so that
make did not rebuild the earlier stages, whose digests the changed setting
moved), and the sign-off command ran on it with the release run's partition
report.

========================== ========== ==========
Figure (flow, after ECO)   t17        t18
========================== ========== ==========
hold margin (ns)           0.03       0.12
hold endpoints found       55         210
hold buffers inserted      4          161
cells added / nets routed  61 / 123   218 / 437
setup WNS, func slow (ns)  +0.102     +0.102
hold WNS, func fast (ns)   +0.002     +0.124
hold WNS, shift fast (ns)  -0.044     +0.055
hold WNS, shift slow (ns)  +0.036     +0.145
DRC markers, antennas      0, 0       0, 0
========================== ========== ==========

Sign-off on t18 (``signoff run signoff/gridley_fdc.toml -j 6``):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   figures: setup_slack_ns=0.10587 hold_slack_ns=0.057974
   PASS  design, placement, antenna, structure, grid, crossings, bench,
         parasitics, electrical, corners, constrained, clocks, routing,
         exceptions, sdc, macros, coverage, power, ir, lvs, rtl,
         drc (3 of 3), mutants, goals
   OPEN  levels       the partition's report (r05) says OPEN
   FAIL  record       figures against the file of run r02, which the
                      release run's file had not yet replaced
   ERROR size, equiv, gatesim: the synthesized netlist had not been copied
   N/A   lock         the folder had no locked files beside it

The synthesized netlist was then copied from the release build and
``--only size,equiv,gatesim`` passed (2 of 2, 6 of 6, 24 of 24). The lock
comparison was not made on t18, and the project's own checks were not run
on it.

The setting is in the flow from commit ``c6ebbe0``. A rebuild from it
repeats the whole top, not only its ECO stage, so its result is expected,
not measured, to equal t18's.
