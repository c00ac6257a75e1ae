=====================================================
r03 and t16: first whole run with the closure changes
=====================================================

Runs r03 (partition) and t16 (top) took every change made after r02 through
the flow from synthesis with the flow files of commit ``8524cd4`` (each
stage reads its scripts as it starts, and the partition's later stages
started after the commits that touched them): the sparse write register stage (record
p14), timing at sign-off's corners (record c01), the designed reset trees
(record p15), the top's clock trunks, one insertion target and hold in both
modes (record t14), the basis generator's split products (record t13), the
40 um east strip and the ECO stage (record e01).

Partition r03
=============

The flow now predicts the routed result. The flow's final stage read
-0.771 ns and the sign-off command -0.750 ns after the ECO. Global route
was pessimistic by 0.76 ns here, more than the 0.15 ns of record c01,
because the partition's global-route stage repairs hold only.

The figures below are at the slow corner with maximum RC for setup, and at
the fast corner with minimum RC for hold, from each stage's metrics and
from the sign-off command.

======================= ========== ========== ========== ========== ==========
Figure                  Placement  Tree       Global rt. Final      ECO
======================= ========== ========== ========== ========== ==========
setup WNS (ns)          -0.789     -1.079     -1.530     -0.771     -0.750
setup TNS (ns)          -5.3       -10.8      -294.7     -29.1      -9.2
hold WNS, fast (ns)     ideal      +0.025     +0.028     +0.036     +0.036
slew / cap pins         n/a        n/a        n/a        0 / 0      0 / 0
cells                   85,341     86,706     87,040     87,053     87,057
======================= ========== ========== ========== ========== ==========

The worst path is now the first product stage of the sparse update
(``step_im_q[2]`` to ``product_ii_high[23]``, about 40 cells, 97 endpoints,
TNS -9.247 ns at sign-off). The coefficient write of r02 (-1.524 ns) is
gone. Trial p16 split those products and moved the miss into the sum stage
(record p16). Detailed routing and the ECO's router left no marker and no
antenna violation. The ECO repaired 4 endpoints and rerouted 632 nets in
18 minutes.

The sign-off command's run on r03 ended SIGNOFF FAIL:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2020 s
   PASS  lvs          11 of 11 items passed, 712 s
   PASS  mutants      2 of 2 items passed, 781 s
   FAIL  parasitics   0 of 3 items passed, 205 s
           fail slow_1p08V_125C: 647 of 87018 loaded nets have no or partial parasitics
           (unrouted or open?): reset_tree_rst_n_0_22, reset_tree_rst_n_0_383, ...
   ERROR equiv        0 of 1 items passed, 18 s
           error run: yosys exited with 1: .../layout/final.v:325419: ERROR: Cannot add
           cell `\reset_tree_rst_n_0_1' because a signal with the same name was already created
   FAIL  setup/func/slow_1p08V_125C: -0.74996 ns ... 97 of 8964 endpoints miss

The reset tree script named each new net after the buffer that drives it.
A Verilog module holds nets and instances in one scope, so the netlist
written from the layout cannot be read back, and the checks that read it
(equiv, structure, crossings, power, ir, gatesim, rtl) could not run. The
extraction check missed the same 647 nets. Commit ``ca251a4`` names the
tree nets with a suffix. DRC, LVS, placement, routing, antennas, the grid,
clocks, constraints and coverage passed. Electrical passed, so its pending
row is removed, and the size check passes at 62,665 cells against 132,000.

Top t16
=======

The top ran on r03's views, written from the ECO's database one corner a
session. It met setup and hold in both modes in the flow at every stage
from the tree on, with no global-route overflow in the widened east strip.

========================= ========== ========== ========== ==========
Figure                    Tree       Global rt. Final      t12 final
========================= ========== ========== ========== ==========
setup WNS, func slow (ns) -0.051     +0.010     +0.121     -0.409
hold WNS, func fast (ns)  +0.033     +0.031     +0.003     -0.064
hold WNS, shift fast (ns) +0.031     +0.030     n/a        -2.055
clk_c0 / clk_c1 spread    0.120 / 0.184 ns      n/a        0.690 / 0.764
clock-pin slew, registers 53 ps      56 ps      n/a        281 ps
partition insertion (ns)  4.28-4.32  3.87-4.22  n/a        3.49-4.10
========================= ========== ========== ========== ==========

The clock figures in the table are the flow's, at the slow corner on
estimated or global-route parasitics. The sign-off command was run on t16
for slack, clocks and electrical only (``--only``, SIGNOFF PARTIAL in
effect, the other checks not run). Clocks and electrical passed, so their
pending rows are removed. Slack is open on one item:

.. code-block:: text

   OPEN  slack        38 of 39 items passed, 42 s
           fail hold/shift/fast_1p32V_m40C: -0.012936 ns (at least 0), tx1_data[11] to
           u_io_c0.tx_reg_data[35]$_DFFE_PN0P_/D; 7 of 4883 endpoints miss
   figures: period_ns=7.518 setup_slack_ns=0.12307 hold_slack_ns=-0.012936

The ECO repairs hold in mode func only, so these seven shift-mode input
paths stayed 13 ps short. The top holds the same reset tree naming as the
partition, so a whole sign-off run would stop on the same netlist, and its
reset nets carry no extracted parasitics in these figures. The project's
own layout checks read the sign-off command's whole run and were not run
on t16.

Open
====

- A run from ``ca251a4`` to sign-off at both levels. Run r04 started from
  the partition's placement and had reached its final stage. Its netlist
  reads into Yosys without error (``read_verilog final.v``), where r03's
  stops at ``\reset_tree_rst_n_0_1``. The sign-off command was not run on
  r04.
- Partition setup on the sparse update's product stage, -0.750 ns.
- Flat timing, the per-domain reset report, the clock-tree check, scan
  shift and the IR sum were not run on r03 and t16.
