==============================================
r02 and t12: first full pass of both levels
==============================================

Partition run r02 is placement p12 taken through the tree, routing,
antenna repair, fill and GDS. The top run t12 was built on the views of r02
(each corner written in a session of its own from the routed partition and
its parasitics) and taken to GDS the same way. The sign-off command was
then run in full on both levels, and the project's scan shift simulation
and flat clock check on the final layout.

========================== ============ ============ ==========================================
Stage                      r02          t12          Note
========================== ============ ============ ==========================================
placed setup (slow)        -0.193 ns    -0.018 ns    estimated parasitics
after the tree, setup      -0.347 ns    -0.043 ns    hold repaired over both corners
global route, setup        -1.003 ns    -1.057 ns    global-route parasitics, no overflow
detailed route             0 markers    0 markers    17 antenna nets repaired in r02
final, flow extraction     -1.137 ns    -0.330 ns    typical extraction rules
sign-off setup (slow)      -1.524 ns    -0.409 ns    maximum RC
sign-off hold (fast)       -0.042 ns    -0.064 ns
run time                   54 min       17 min       8 threads, with synthesis; r02 routing 34 min
========================== ============ ============ ==========================================

The partition's worst group starts at the registered update increment and
ends at the sparse coefficient, the estimate's w operand and the live set,
through the saturated add, the live set's next value and the operand
muxes, about 25 logic levels in one cycle:

.. code-block:: text

   u_sparse_update.g_copy[0].increment_re_q[0] -> u_sparse_update.g_copy[0].coef[25]   -1.524
   1,277 of 8,964 endpoints miss, 609.6 ns in all

It read about -0.2 ns at placement and lost most of a nanosecond to wires
between the update unit, the live set's word registers and the estimate.
The cycle table has no spare cycle there, so the fix is in the RTL: the
saturated new coefficient registered one cycle earlier and a bypass for the
read that meets its write. The partition also misses hold by 0.042 ns on
nine SRAM data inputs, and the electrical check on 17 slews and 24
capacitances, on high-fanout nets that routing lengthened after repair.

At the top, the remaining setup paths are the basis generator's
``p_square`` to ``p2`` product stage (-0.409 ns). Hold in mode shift misses
by up to 2.05 ns: with every clock replaced by ``scan_clk``, the crossings
between the carrier and register clocks become paths of one clock, and the
flow repaired hold in mode func only. The clock check reads 281 ps of slew
at typical on nine clock pins of boundary registers, and a ``scan_clk``
port skew of 1.55 ns in shift, for the same reason.

The flat clock check (``make clock-tree-check``) on the final layout gives:

========= ========== =========== ========== ====================================
Carrier   Sinks      Insertion   Skew       Note
========= ========== =========== ========== ====================================
clk_c0    9,653      3.492 ns    0.690 ns   met
clk_c1    9,653      4.101 ns    0.764 ns   skew over 0.7 ns, top registers alone
========= ========== =========== ========== ====================================

The partition registers of each carrier lie within the top registers'
range, so the skew is that of the top's own registers. The scan shift
simulation passes on every chain at both levels (two partition chains of
2,192 and 2,193 flops, nine top chains of 228 to 2,411). DRC and LVS pass
on the partition (the SRAMs as the kit's black boxes). In the top's first
whole run, LVS found no report that showed the partition clean; the
second runs below settle DRC and LVS at the top.

Second sign-off runs of r02 and t12
-----------------------------------

Both whole runs were made again on the same layouts.

- The first whole run of the top had started before the partition's run
  had written its report, so the command did not yet take the partition as
  signed off and checked inside it. Its DRC then read the kit's SRAMs
  inside each partition: 10,240 markers of ``metal1_pin_Offgrid``, every
  one inside an SRAM instance (the partition's own run keeps the kit's
  SRAMs as black boxes), and one rule deck was ended by the machine's
  out-of-memory killer at 14 GB after 2.5 hours. The second run, with the
  partition's report in place, takes the partition as a black box that
  passed in its own run: DRC and LVS pass
  (115,501 instances, 24,058 nets and 408 ports compared).
- The partition's first whole run had read two RTL files
  (``fdc_branch.sv``, ``fdc_sparse_update.sv``) with an uncommitted trial
  edit in the working tree, while its netlist and layout came from the
  committed RTL. The top's ``levels`` check showed this (the report's RTL
  differed from the files). The second partition run reads the committed
  RTL at the freeze. It gives the same figures as the first: setup
  -1.524 ns, hold -0.042 ns, the same 17 slew and 24 capacitance pins, and
  DRC, LVS, the bench, coverage, mutants, gate-level simulation and the
  RTL comparison pass. Its ``record`` check found three figures that the
  first run had not written (``exceptions``, ``excepted_endpoints``,
  ``timed_endpoints``).
- The top's second run wrote its figures to ``signoff.csv`` (``--record``).
- The top's third whole run, with the rows that no longer fail taken out of
  the pending list, ends SIGNOFF OPEN: open on slack, clocks, electrical
  and levels, every other check passing.
- The partition's third whole run, with the three figures recorded, ends
  SIGNOFF OPEN: open on size, slack and electrical, every other check
  passing.
- ``make ir-sum`` on the two reports adds the levels' static drops: VDD
  0.359% (top 0.243%, partition 0.116%) and VSS 0.335% (top 0.205%,
  partition 0.130%), against 3%.

The flat recovery miss of ``make flat-timing`` (-0.770 ns on 916 partition
flops of carrier 1) was read path by path on t12: the carrier reset leaves
the agent's ``hold_n`` register, passes the reset gate, a 0.66 ns hold
delay cell and three top fan-out buffers of drive 1 and 2 (slews up to
0.81 ns), and then up to eight partition fan-out buffers of drive 1 in
series (slews up to 0.93 ns): about 6 ns from the gate to the flop. The
partition's SDC gives ``rst_n`` the same 2.5 ns as every input, so neither
level sees the whole path; both reset nets need a tree of strong buffers
built for them.

Trial p13 (stopped at detailed placement) took ``runs/p13_trial.patch``
onto commit ``da15041``: the sparse write registered one cycle earlier
(``fdc_sparse_update``) and ``rst_n`` given 4.0 ns in the partition SDC.
Placement then read -6.45 ns on 5,532 endpoints (from ``coef_h`` and the
estimate's products as well as the reset pins), and repair could not
recover it; the trial was stopped after 24 minutes of repair in detailed
placement. The two changes are to be judged apart, the reset budget only
with a reset tree.
