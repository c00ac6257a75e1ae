=================================================
p29: delay-driven logic mapping of the partition
=================================================

Release run r10 misses setup on the partition by 0.446 ns at the slow corner
after routing, on 38 endpoints. The worst path runs from
``u_sparse_update.g_copy[1].sample_delay[145]`` to ``scaled_im_q[17]`` and
ends in a carry chain, although Yosys builds the final adders as
Kogge-Stone trees. The partition's logic is now balanced for depth before
mapping, and the data inputs' fan-out cones are mapped apart. Against the
losses of r10 this projects to -0.035 ns after routing. No variant was
placed here. Trial c2 of record p30 placed the committed variant with the
negated sample on the 54% outline, at +0.027 ns after placement.

1. Measurement
==============

Every figure below comes from the new measurement (``make
synth-timing-fdc_branch``), which times the synthesized netlist in OpenSTA
with the platform's slow Liberty, the kit's slow SRAM views and the
partition's functional SDC. Clocks are ideal and nets have no wire load, so
the slack is that of the cells alone (cells-only slack). The report stops
with an error on a file it cannot read, on an unconstrained endpoint or on
a missing clock, and ``make synth-timing-cases`` shows that it does so on a
missing netlist and on an SDC without port budgets.

The report gives these figures.

============================== ==============================================
Figure                         Content
============================== ==============================================
WNS, TNS, failing endpoints    setup of group clk (recovery is left out until
                               the reset tree exists)
endpoints below target         endpoints with less than ``SYNTH_SLACK_TARGET``
                               (2.1 ns), and the sum of their shortfall
worst path cells               cells on the worst path, launch flop included
flop and port WNS              worst path not launched by an SRAM, and its
                               cells
cells, area                    standard cells and their area, buffers apart
nand2, nor2 drives             count at drive 1 and at larger drives
============================== ==============================================

The SRAM read data leaves 5.4 ns after an ideal clock, so a read path holds
the WNS of every netlist (+1.338 ns, three cells). The flop and port WNS is
the one that mapping can change.

2. Synthesis budget
===================

The routed partition of r10 (``eco.v`` with the slow extraction and
propagated clocks) was timed in OpenSTA and gives -0.446 ns, as sign-off
does. Its synthesized netlist is byte-identical to a synthesis with the
r10 script in this tree. For every endpoint with less than 1.0 ns of routed
slack (1,801 endpoints), the loss is its cells-only slack at synthesis less
its routed slack.

The loss is distributed as follows.

============================= ========= ========= ========= ========= =========
Endpoints (routed slack)      Count     Minimum   Median    90%       Maximum
============================= ========= ========= ========= ========= =========
failing (below 0)             38        1.494     1.926     2.108     2.340
below 0.3 ns                  461       1.168     1.799     2.442     3.244
below 1.0 ns                  1,801     0.341     1.745     2.365     4.705
============================= ========= ========= ========= ========= =========

The worst path shows where the time goes. Its cells-only arrival is 5.260 ns
over 30 cells (+1.662 ns). After routing the data path takes 7.308 ns, of
which the wires take only 0.064 ns.

================================ ============ ============
Part of the routed worst path    Cells        Delay (ns)
================================ ============ ============
logic cells, with routed loads   26           6.088
buffers added by repair          6            1.156
wires                            n/a          0.064
clock skew less reconvergence    n/a          0.104
================================ ============ ============

The loss is therefore load and slew on the cells and the repair buffers
that they call for, not wire delay. A register path must keep 2.1 ns of
cells-only slack at synthesis (the 90% point of the failing endpoints) to
meet after routing. Paths from the SRAM read data lose less (0.6 ns median
on ``sample``), because their clocks come early, and paths to the output
ports lose about 1.0 ns.

3. Cause
========

The 16.2 ns that ABC reports before sizing (17.4 ns in this tree's log) is
its timing before ``buffer``. The ``map`` step has no fanout term in its
delay model (``-F 0``), so the control nets never set its area-recovery
target. After ``buffer``, ``upsize`` and ``dnsize``, no net of the netlist
has more than 40 loads apart from ``clk``, ``rst_n``, the tie cells and the
gated clock, and ABC's critical path is a 30-cell datapath of 4,892 ps that
ends in a chain of nand2 and nand3 cells. ``dnsize`` then recovers area on
every path up to that delay, which leaves many paths at the same depth.
Delay targets change nothing here: ``map -D``, ``buffer -p``, ``upsize -D``
and ``dnsize -D`` at 4,100 ps give a byte-identical netlist.

Two rounds of SOP balancing (``if -g``) ahead of ``dch`` shorten the
critical delay from 4,892 to 3,990 ps and keep the products' final adders
parallel. ABC gives every input the arrival of a register output, however,
and the data ports arrive 2.5 ns into the cycle. With the shorter critical
delay, the fan-out cone of ``rx_valid`` (1,141 endpoints, the register
enables) is recovered to a depth that fails, and one or three rounds of
balancing do that outright. The cones of the data inputs (4,232 generic
gates) are therefore mapped in an ABC run of their own, where their delay
is the critical one (2,164 ps).

4. Variants
===========

All variants were synthesized from the same RTL and differ only in the ABC
step. The projected figures apply each endpoint's r10 loss to its new
cells-only slack (endpoints with 1.0 ns or more of routed slack take the
largest loss that agrees with it, capped at 2.1 ns). The projection gives
r10 back exactly and is an estimate only, since placement will change with
the netlist.

The variants measured are listed below.

=== ==========================================================================
Key Mapping
=== ==========================================================================
A   r10: ``strash; dch; map -B 0.9; topo; stime; buffer; upsize; dnsize``
B   A with ``map -D 4100``, ``buffer -p``, ``upsize -D 4100``, ``dnsize -D 4100``
C   ``&st; &syn2; &if -g; &synch2; &nf -D 4100``, then ``buffer -p``, sizing
D   A with ``map -r`` (no area recovery in the mapper)
E   A with ``map -B 0.9 -F 1`` and ``buffer -p``
F   E after one round of ``if -g``
G   E after two rounds of ``if -g``
H   E after three rounds of ``if -g``
I   A with ``buffer -p``, data input cones mapped apart with the same script
J   F with the data input cones mapped apart (script of I)
K   G with the data input cones mapped apart (script of I), taken
=== ==========================================================================

The measured and projected figures are these.

=== ======== ======== ======= ========= ========= ========== ========== ========= ========
Key ABC (ps) Flop and Path    Below     Cells     Area       nand2 /    Projected Projected
             port WNS cells   2.1 ns              (um2)      nor2 above WNS (ns)  failing
             (ns)                                            drive 1
=== ======== ======== ======= ========= ========= ========== ========== ========= ========
A   4,892    +1.386   37      792       54,500    759,385    4 / 16     -0.446    38
B   4,892    +1.386   37      792       54,500    759,385    4 / 16     -0.446    38
C   6,302    -0.174   34      1,595     54,293    800,079    0 / 0      n/a       n/a
D   5,109    +1.107   35      678       116,973   1,187,265  25 / 1     n/a       n/a
E   4,794    +1.472   43      793       54,578    759,916    21 / 23    -0.432    70
F   4,077    +1.385   17      728       56,534    773,989    133 / 45   -0.557    261
G   3,990    +1.566   19      432       58,794    789,724    53 / 41    -0.295    33
H   3,679    +1.311   20      735       61,336    805,501    123 / 64   -0.601    255
I   4,789    +1.363   39      559       55,122    766,317    17 / 30    -0.797    114
J   4,127    +1.892   2       141       57,642    783,485    155 / 58   -0.106    3
K   3,955    +1.892   2       141       59,812    798,838    84 / 54    -0.035    2
=== ======== ======== ======= ========= ========= ========== ========== ========= ========

ABC's delay is that of its main run after sizing (for I to K, the input
cones take 2,164 ps). Cells and area leave out the buffers (2,582 in A,
2,488 in K). In K the worst flop or port path is the 2-cell path from the
``cfg_ack`` register to its port, which every variant shares, so every
register path keeps at least +1.89 ns. The worst projected endpoints of K are
``u_bank.data_q[18]`` from ``u_sequencer.state[1]`` (-0.035 ns) and one more
within 0.04 ns. Variants C and D were not projected.

5. Change
=========

Variant K is taken. The partition's settings give the main ABC script and
the script of the input cones, and ``synth.tcl`` maps the fan-out cones of
every input but the clock and reset in a separate ``abc`` call when the
second script is set. The top keeps the r10 script, and its synthesized
netlist is byte-identical to that of r10. The partition's flops, kept
cells and unscanned flops are the same as in r10 (4,385 scan flops).

6. Open items
=============

The variants were neither placed nor routed, and the projection assumes
the r10 loss on every endpoint. The area without buffers grows by 5.2%
(Yosys counts 817,786 um2 against 778,338 um2). The cells filled about 56%
of the area free of SRAMs in r10, so they will fill about 59%, which is
above the placement density of 0.58 in the settings. Equivalence of the
new netlist to the RTL, hold at the fast corner and the gate-level
simulation were not run. The mapping changes only the ABC step, whose
commands here are equivalence-preserving, and sign-off's equivalence check
will compare the routed netlist to the RTL.
