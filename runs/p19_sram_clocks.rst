=======================================
p19: SRAM clocks early and buffered
=======================================

Run r04's sign-off failed the slew limit at the clock pins of both history
SRAMs (0.634 ns against 0.595 ns at the slow corner, record r04). One buf_16
of the macro tree drove both from a point midway between them, 897 um from
each pin. The same tree put a chain of delay buffers ahead of the SRAM
clocks, which balanced them against the registers, and the SRAM read paths
then had no slack left after the tree (+0.007 and -0.006 ns from the history
SRAMs, +0.049 ns from the bank).

The tree stage (``flow/scripts/cts.tcl``) now does two things after the
tree builder, at a level that sets them (the partition):

1. ``sram_clock_early``: a delay buffer that lies on the way to an SRAM
   clock pin and drives only that way is taken out, its output net's pins
   joined to its input net.
2. ``sram_clock_reach``: an SRAM clock pin farther than 150 um from its
   driver gets a buf_8 halfway along.

Tests
=====

Each test ran the tree stage alone on a placed partition, in a scratch
folder, with the flow's settings: r04's placement (the placement of r03)
or p18's (record p18). Slack from and to the SRAMs was read at the slow
corner on placement estimates after the stage.

- A: r04 as built, no change.
- B: r04's placement, a buffer at each far SRAM pin.
- C: p18's placement, a buffer halfway to each far SRAM pin.
- D: as C, and then the delay buffers taken out.
- E: the flow's order, delay buffers out first, then the far pins buffered.

=============================== ========= ========= ========= ========= =========
Figure                          A         B         C         D         E
=============================== ========= ========= ========= ========= =========
delay buffers taken out         0         0         0         22        22
SRAM pins buffered              0         2         2         2         3
setup after the tree (ns)       -0.979    -0.979    -0.628    -0.548    -0.548
hold after the tree (ns)        -1.227    -0.966    -0.709    -0.052    -0.052
setup after repair (ns)         -1.079    -1.079    -0.705    -0.705    -0.705
setup TNS after repair (ns)     -10.8     -11.2     -40.9     -37.4     -37.4
from history SRAM 0 (ns)        +0.007    -0.130    +0.027    n/a       +1.038
from history SRAM 1 (ns)        -0.006    -0.144    -0.653    n/a       +0.349
from the bank (ns)              +0.049    n/a       n/a       n/a       +0.832
into the SRAMs, worst (ns)      +4.05     +4.30     +4.66     n/a       +3.65
clock latency, slow (ns)        1.90-2.15 1.90-2.46 1.93-2.27 1.13-2.26 1.25-2.24
slew pins on estimates          n/a       n/a       0         1         0
=============================== ========= ========= ========= ========= =========

n/a: not read. In B and C the figure into the SRAMs is the history SRAMs'
only.

In B the buffer at the pin made the SRAM clock 0.39 ns later (0.615 ns from
the tree buffer's output to the new buffer's, against 0.221 ns of wire
before), and the history SRAMs' read paths fell to -0.14 ns. In C the
history SRAM 1 was clocked 0.39 ns after its capturing registers, and its
read path missed by 0.653 ns. In D the bank SRAM, whose net the bypass had
lengthened after the buffering, stood at its slew limit (0.38 ns at the
fast corner). E buffers every far pin after the bypass, the bank's too,
and is what the flow does.

The worst setup after repair does not move between C, D and E: it is the
sparse update's product stage in all of them. The rise in TNS from A to C
comes from p18's placement, where the equalizer's coefficient write
(``stage[14]`` to ``coef_h``, 61 endpoints) is the largest failing group.
The SRAMs' inputs keep more than 3.6 ns of setup, and hold into the SRAMs
becomes easier with the early SRAM clock. The latency range in the table
includes the SRAM clock pins, which the tree no longer balances.

Not checked here: routing, extraction and sign-off, which the release run
gives.
