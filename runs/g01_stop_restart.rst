==========================================
g01: stop and restart at gate level
==========================================

The 40,000-cycle stop-restart run (bench ``test=stop_restart``) was run on
the RTL and on the final netlists of t12 and r02 together: the top's
``final.v`` with the partition's ``final.v`` for all four instances, the
kit's SRAM models and cell models written from the kit's typical Liberty
file, with zero delay (``make sim-gate``). Before this run the bench printed
only the largest restart figure (``FIGURE restart_cycles``). It now prints
one ``RESTART`` line per stop and restart with the stop request, the last
output of each branch, the cycle at which the carrier showed stopped, the
run request, the acknowledge window, the first valid output of each branch
and the mismatches of each carrier since the previous line.

The kit's Verilog cells take D, CLK and the other inputs from the delayed
nets of their timing checks, and Verilator drops the specify blocks, so
those nets are never driven and the cells cannot be simulated there. The
cell functions are therefore written by Yosys from the Liberty file. That
file gives the clock gate ``sg13g2_slgcp_1`` no function, so the bench's
latch model of it is compiled instead. Each run starts from random flop and
SRAM contents.

Carrier 1 is stopped and restarted eight times with carrier 0 in traffic,
the fourth time with ``clk_c1`` absent for 1,000 cycles. Cycles are
``clk_c1`` cycles from power-up, and the acknowledge is the last ``STATUS``
read that showed the carrier starting. Mismatches are given as RTL / gate.

=== ========= =============== =============== ======= ======== ===== =========== ========= ======== ========
No. Stop req. Last out, br. 2 Last out, br. 3 Stopped Run req. Ack   First valid After ack Mism. c0 Mism. c1
=== ========= =============== =============== ======= ======== ===== =========== ========= ======== ========
1   6761      309 / 6794      309 / 6794      6856    6904     6968  7982        1014      0 / 0    0 / 0
2   8555      401 / 8546      411 / 8586      8649    8697     8761  9778        1017      0 / 0    0 / 0
3   10325     406 / 10359     405 / 10358     10421   10469    10532 11549       1017      0 / 0    0 / 0
4   12120     411 / 12151     400 / 12109     12214   12262    12310 13328       1018      0 / 0    0 / 0
5   13874     406 / 13911     405 / 13908     13970   14018    14082 15099       1017      0 / 0    0 / 0
6   15686     404 / 15675     415 / 15719     15779   15827    15891 16907       1016      0 / 0    0 / 0
7   17511     419 / 17543     419 / 17542     17604   17652    17716 18733       1017      0 / 0    0 / 0
8   19400     435 / 19431     424 / 19389     19493   19541    19605 20620       1015      0 / 0    0 / 0
=== ========= =============== =============== ======= ======== ===== =========== ========= ======== ========

Every column other than the mismatches is the same at both levels: the
``RESTART`` lines of the two logs are identical, as are the four restarts
of carrier 0 that follow (1,015 to 1,017 cycles). Both runs end with

.. code-block:: text

   FIGURE restart_cycles 1019
   INFO mismatches over the run: carrier 0 0, carrier 1 0
   BENCH PASS

The gate-level run passed from random starts with seeds 1, 2 and 3, with
the same lines each time.

======================== ================== ==================
Step                     RTL                Gate level
======================== ================== ==================
Verilator build          578.5 s, 1 thread  718.6 s, 4 threads
C++ compile in it        573.9 s            552.0 s
stop_restart run         0.5 to 0.7 s       12.2 to 19.8 s
======================== ================== ==================

Both builds are bound by one large C++ file of the bench (10.7 MB on the
RTL, 23.6 MB at gate level), which one compiler process builds alone, so
more threads help little. The Verilator conversion of the netlists took
145 s.

Not run at gate level: the other eleven bench runs, and a start from all
ones. Timing is not simulated. The figures hold for the r02 and t12
netlists as built. A new netlist of either level needs the run again.

The sign-off command's own gate-level runs (group ``gatesim``) take every
bench run on the synthesized and final netlist of each level. At the
partition the partition's netlist stands under the top's RTL, and at the
top the top's netlist over the partitions' RTL, so none of them joins the
two final netlists. ``make sim-gate`` is the project's run that does.
