=====================================================
r06: the partition with the SRAM clocks bounded
=====================================================

Run r06 rebuilt the partition from a clean build folder with ``make
gds-fdc_branch THREADS=8`` from commit ``1be996c``, whose tree stage takes
out the delay buffers ahead of the SRAM clocks only while each SRAM stays
within 0.5 ns of the latest register clock (record p19). Everything up to
the tree stage came out equal to the release run r05 (placement -1.041 ns,
TNS -7.528 ns in both). The top was not run on r06.

The tree stage took out 9 delay buffers (r05: 22); after the tree the
latest register clock was at 2.267 ns and the earliest SRAM at 1.837 ns.

The sign-off command ran with ``--only parasitics,slack,electrical,clocks``
(``-j 8``), so it is no sign-off, and the project's clock-tree check ran on
its extraction.

=================================== ========== ==========
Figure                              r05        r06
=================================== ========== ==========
setup after the tree (ns)           -1.178     -1.178
final setup WNS, flow (ns)          -0.747     -0.894
ECO setup WNS, flow (ns)            -0.638     -0.858
sign-off setup (ns)                 -0.638     -0.858
sign-off failing endpoints          90         97
sign-off electrical, clocks         pass       pass
clock-tree check: skew (ns)         1.061      0.488
clock-tree check: insertion (ns)    1.911      1.911
from history SRAM 1, flow (ns)      n/a        -0.677
from history SRAM 0, flow (ns)      n/a        -0.054
from the bank, flow (ns)            n/a        +0.793
=================================== ========== ==========

The SRAM slacks of r06 are read from its ECO database with the flow's slow
extraction (not sign-off's), on the paths from each SRAM's read data.

The partition's skew now passes the limit of 0.7 ns. The cost is on the
history SRAMs' read paths: the read data of history copy B reaches the
``sample`` registers through a weak select cell and a long wire (record
p19), and with its clock 0.43 ns ahead of the latest register instead of
1.06 ns it misses by 0.68 ns. The worst path stays the complex product
(``k2_high``), 0.22 ns worse than in r05. The top's skew was not measured
on r06: its registers alone span 0.765 ns on clk_c1 (record r05).

Not run on r06: DRC, LVS and the other sign-off checks, the top, flat
timing, scan shift and the gate-level bench.
