=====================================================
p01, p02: multiplier and adder mapping (partition)
=====================================================

Run p01 placed the partition with Yosys's default array multipliers and
ripple adders. Timing-driven global placement grew the cell area by 29%
(``GPL-1013 Total timing-driven delta area: 236067.49 (+28.86%)``) and setup
repair ended far from the goal.

Run p02 synthesized the same RTL with ``synth -booth`` and the platform's
Kogge-Stone adder map. Cells, area and slack all improved, which fixed the
mapping for every later run. Both runs used the single-cycle product RTL of
record s01 and the flow's first ABC script.

====== ========== ========== ========== ========= ======
Run    WNS (ns)   TNS (ns)   Hold (ns)  Cells     Util.
====== ========== ========== ========== ========= ======
p01    -2.870     -682.1     -0.469     86,883    67.4%
p02    -0.301     -5.1       -0.524     68,543    60.9%
====== ========== ========== ========== ========= ======

The p02 figure was optimistic, because the scan enable drove 3,451 flops
unbuffered (66 ns slew). Case analysis had kept repair off that net. The flow
now releases the scan enable during repair, so later runs carry its tree.
Hold is read at the fast corner with ideal clocks and is left to the clock
tree stage.
