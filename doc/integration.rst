=================================
gridley-fdc integration notes
=================================

1 Block
=======

``gridley_fdc`` is one hard block for the modem's baseband die, 2303.04 by
4107.60 um. It takes the transmit observations and receive samples of four
branches on its west edge, gives the cancelled samples on its east edge, and
is controlled through a 32-bit request/acknowledge register port on its
south edge. Clocks, resets and scan enter on the north edge. Inside, four
copies of the hardened partition ``fdc_branch`` (1977.60 by 1001.70 um) are
stacked north to south (``u_branch0`` at the north) east of a column that
holds the top logic. The ports, registers and the outcome of every access
are specified in the interface specification, and the function and timing
in the block plan.

Every figure below names the run that produced it. The layout figures come
from release 1.7, partition run r17 and top run t32 (record
``runs/r17_release.rst``), except where a figure names another run. Bench
figures come from the testbench runs named by their plusargs.

Neither level of release 1.7 is signed off. The partition misses setup by
0.612 ns at the slow corner and fails the electrical check (slew and
capacitance) (r17). The top meets setup, hold, the clock checks and the
transition limit, and fails the electrical check on capacitance (t32).

2 Pins
======

2.1 Pins by edge
----------------

The signal pins lie on the die edges as below (LEF view of t32, read by
``make pin-table``).
Positions are the range of pin centres along the edge, measured from the
south-west corner.

======= ========== ================================================== ======================
Edge    Layer      Pins                                               Position (um)
======= ========== ================================================== ======================
north   Metal2     clk_c0, clk_c1, clk_cfg, scan_clk                  x 256.8 to 264.5
north   Metal2     rst_c0_n, rst_c1_n, rst_cfg_n                      x 271.2 to 274.1
north   Metal2     test_mode, scan_en, scan_in[8:0], scan_out[8:0]    x 261.6 to 284.6
south   Metal2     reg_req, reg_we, reg_addr[11:0], reg_wdata[31:0]   x 210.7 to 284.6
south   Metal2     reg_ack, reg_rdata[31:0]                           x 209.8 to 273.1
west    Metal3     tx0_*, rx0_* (branch 0)                            y 3086.6 to 3127.7
west    Metal3     tx1_*, rx1_* (branch 1)                            y 2064.3 to 2105.5
west    Metal3     tx2_*, rx2_* (branch 2)                            y 2003.0 to 2044.1
west    Metal3     tx3_*, rx3_* (branch 3)                            y 980.7 to 1021.9
east    Metal3     out0_data, out0_valid                              y 3584.3 to 3604.4
east    Metal3     out1_data, out1_valid                              y 2562.8 to 2583.0
east    Metal3     out2_data, out2_valid                              y 1541.0 to 1561.1
east    Metal3     out3_data, out3_valid                              y 519.5 to 539.7
======= ========== ================================================== ======================

Each east output pin is level with the partition pin that drives its output
register, so the pins of one branch are spread over 20.1 to 20.2 um (t32). The exact
positions are in the LEF view (Section 10). The supply pins are described in
Section 7.

2.2 Port timing
---------------

Port budgets count from the mean clock arrival at the block's port registers,
not from the clock pin. An input budget is the part of the cycle that the
logic outside the block may use, and an output budget is the part that the
block leaves to the logic outside. The table gives what the block needs at
its inputs and gives at its outputs, and the worst slack against those
budgets.

============ ======== ============================================= ================= =================
Ports        Clock    Needs (inputs) or gives (outputs)             Worst slack, slow Worst slack, fast
============ ======== ============================================= ================= =================
txB_*, rxB_* clk_cN   data valid at most 3.4 ns after the mean      setup 0.077 ns    setup 2.376 ns
                      arrival at the west registers, held until     hold 0.476 ns     hold 0.187 ns
                      0 ns after it
outB_*       clk_cN   data valid 4.518 ns after the mean arrival at setup 2.696 ns    setup 3.705 ns
                      the east registers (3.0 ns left outside),     hold 0.991 ns     hold 0.337 ns
                      held until 0 ns after it
reg_* in     clk_cfg  valid at most 20 ns after the mean arrival,   setup 13.822 ns   setup 16.856 ns
                      held until 0 ns after it                      hold 0.533 ns     hold 0.138 ns
reg_* out    clk_cfg  valid 20 ns after the mean arrival (20 ns     setup 16.933 ns   setup 18.022 ns
                      left outside), held until 0 ns after it       hold 1.056 ns     hold 0.410 ns
scan_in      scan_clk 40% of the scan period (8 ns) in and out,     setup 8.027 ns    setup 9.964 ns
                      mode shift only                               hold 0.555 ns     hold 0.171 ns
scan_out     scan_clk                                               setup 7.951 ns    setup 10.011 ns
                                                                    hold 1.110 ns     hold 0.352 ns
rst_*_n      none     asynchronous; at most 7.5 ns from the pin to  recovery 5.053 ns recovery 6.482 ns
                      the synchronizer, minimum lengths in 3.2
============ ======== ============================================= ================= =================

The slacks are flat figures from ``make view-timing`` on t32 and r17, with
both netlists and the sign-off command's extraction of each level. That is
one extraction with typical rules, whose capacitance is scaled by 1.12 at
the slow corner and by 0.88 at the fast corner, so the figures are
estimates. The data, register and reset figures are from mode func and the
scan figures from mode shift. ``scan_en`` is held constant in each mode and
has no slack. The reset figure is the worst of the three reset pins, found
on ``rst_cfg_n`` at its synchronizer.

On the partition's timing models instead, the carrier port slacks differ
from the flat ones by up to 0.05 ns and the register port slacks not at
all. The sign-off command, which times the top on those models, reads the
output hold slack as 0.998 ns at slow on ``out0_data[17]`` and 0.376 ns at
fast on ``out0_valid``, and the worst input setup slack as 1.584 ns at
typical on ``tx3_valid`` (t32). Its worst setup slack, +0.114 ns at slow,
is on the input ``tx3_valid`` into ``u_io_c1``. In the flat timing of t32
the paths that cross the partition boundary (group ``boundary``) meet
setup at slow by 0.982 ns at least. Inputs are driven by ``sg13g2_buf_4`` and outputs
load 20 fF in every figure.

2.3 Clock insertion delay
-------------------------

Every clock root is balanced to one insertion target. The table gives the
clock latency at the slow corner from the clock pin to the top's registers
and to each partition's registers and SRAM clock pins, earliest to latest.
Every figure is flat through both levels on the sign-off command's
extraction of t32 and r17 (``make clock-tree-check``), with ``clk_cfg``
timed in mode func and ``scan_clk`` in mode shift.

========== ================= ================================ ===========
Clock pin  Top registers     Partition registers and SRAMs    Spread, all
========== ================= ================================ ===========
clk_c0     4.670 to 4.811 ns 4.401 to 4.779 ns (u_branch0),   0.420 ns
                             4.443 to 4.821 ns (u_branch1)
clk_c1     4.531 to 4.983 ns 4.436 to 4.813 ns (u_branch2),   0.574 ns
                             4.410 to 4.787 ns (u_branch3)
clk_cfg    4.752 to 4.769 ns none                             0.017 ns
scan_clk   5.555 to 6.007 ns 5.367 to 5.744 ns (u_branch0),   0.640 ns
(shift)                      5.409 to 5.786 ns (u_branch1),
                             5.459 to 5.837 ns (u_branch2),
                             5.433 to 5.811 ns (u_branch3)
========== ================= ================================ ===========

The earliest partition sinks are the history SRAMs' clock pins, which the
tree stage keeps within 0.4 ns of the partition's latest register (the rule
comes from record p19, where it was 0.5 ns). The tap bank's SRAM is clocked
through its own clock gate (plan, Section 5.1). The partition alone has a
skew of 0.377 ns (r17). ``clk_c0`` meets the specification's 0.7 ns of
skew with 0.280 ns to spare and ``clk_c1`` with 0.126 ns. The latest sink
of each domain, 4.821 and 4.983 ns, is within the 5.1 ns insertion limit.
Each root gate's enable flop is clocked from its gate's own clock net,
ahead of the leaves, and is not balanced (0.918 and 1.713 ns). The
figures of ``clk_cfg`` and ``scan_clk`` are reported without a limit.
In mode shift every carrier root is switched to ``scan_clk`` (Section 6),
so ``scan_clk`` reaches all four partitions; the top's ECO balances the
roots' scan inputs there, and the partitions of ``clk_c1`` see it 0.02 to
0.09 ns later than those of ``clk_c0``.

3 Clocks and resets
===================

3.1 Clocks
----------

The block needs the clocks below. The carrier clocks and ``clk_cfg`` are
asynchronous to each other, and the block times no path between them except
through its synchronizers, bounded at 7.5 ns.

========== ========= =========================================================
Clock      Period    Requirement
========== ========= =========================================================
clk_c0     7.518 ns  carrier-0 converter PLL; may stop only while carrier 0 shows stopped
clk_c1     7.518 ns  carrier-1 converter PLL; may stop only while carrier 1 shows stopped
clk_cfg    40 ns     control processor; must run while a carrier reset is applied
scan_clk   20 ns     scan shift only, with test_mode = 1; not used in mode func
========== ========= =========================================================

A carrier clock must stop and restart without pulses shorter than half a
period, because the agent, the bridge's carrier half and the reset
synchronizer run on the ungated root and see every edge at the pin.

3.2 Resets
----------

Each reset pin is asynchronous and active low. Assertion clears every flop
of its domain at once, and release passes a two-stage synchronizer on the
domain's clock. Each pin must be held low for at least the time below, and
released while its clock runs.

=========== ========== =================================================
Reset       Minimum    Clears
=========== ========== =================================================
rst_c0_n    160 ns     carrier 0: agent, boundary registers, basis, branches 0 and 1
rst_c1_n    160 ns     carrier 1: agent, boundary registers, basis, branches 2 and 3
rst_cfg_n   80 ns      register port, controllers, requesting bridge halves
=========== ========== =================================================

The lengths follow from the clocks that must see each reset. The register
port and its controllers clear on assertion, and two ``clk_cfg`` periods
(2 x 40 ns) let the ``clk_cfg`` reset synchronizer fill with zeros before
release. A carrier reset must also reach that carrier's controller, which
samples the carrier's synchronized reset through a two-stage synchronizer
on ``clk_cfg``. Four ``clk_cfg`` periods (160 ns) give at least four
sampling edges within the pulse, so that the first stage captures it even
when the edges nearest the pulse's ends go metastable. The carrier clock is
faster, so the carrier's own synchronizer is covered as well. The bench
run ``test=reset_length`` applies all three resets together at exactly these
minimums, and sweeps each carrier reset across every cycle of a register
access, and passes.

Reset timing of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` times every reset flat through both levels on the
sign-off command's extraction of the release run (r17, t32), per domain,
from the domain's synchronizer output and from the agent's hold register,
which resets the rest of a carrier during a stop (plan, Section 6.3). Each
row gives the reset endpoints (every one has a recovery and a removal
check), the latest arrival of the reset from its source's clock edge
against one cycle, and the worst recovery and removal slack. Mode func:

========= ======== ========================= ========= =========== ========= ========== =========
Reset     Corner   Source                    Endpoints Earliest to Cycle     Recovery   Removal
                                                       latest
========= ======== ========================= ========= =========== ========= ========== =========
rst_c0_n  slow     synchronizer              9,611     1.291 to    7.518 ns  +1.190 ns  +1.384 ns
                                                       3.826 ns
rst_c0_n  typical  synchronizer              9,611     0.809 to    7.518 ns  +3.418 ns  +0.836 ns
                                                       2.416 ns
rst_c0_n  fast     synchronizer              9,611     0.534 to    7.518 ns  +4.612 ns  +0.531 ns
                                                       1.625 ns
rst_c0_n  slow     agent hold (stop)         9,429     2.353 to    7.518 ns  +2.765 ns  +2.112 ns
                                                       3.899 ns
rst_c0_n  typical  agent hold (stop)         9,429     1.472 to    7.518 ns  +4.463 ns  +1.292 ns
                                                       2.454 ns
rst_c0_n  fast     agent hold (stop)         9,429     0.975 to    7.518 ns  +5.378 ns  +0.840 ns
                                                       1.644 ns
rst_c1_n  slow     synchronizer              9,611     1.256 to    7.518 ns  +2.097 ns  +1.458 ns
                                                       3.856 ns
rst_c1_n  typical  synchronizer              9,611     0.779 to    7.518 ns  +3.993 ns  +0.872 ns
                                                       2.426 ns
rst_c1_n  fast     synchronizer              9,611     0.505 to    7.518 ns  +5.016 ns  +0.543 ns
                                                       1.618 ns
rst_c1_n  slow     agent hold (stop)         9,429     2.236 to    7.518 ns  +3.032 ns  +2.042 ns
                                                       3.834 ns
rst_c1_n  typical  agent hold (stop)         9,429     1.389 to    7.518 ns  +4.609 ns  +1.195 ns
                                                       2.416 ns
rst_c1_n  fast     agent hold (stop)         9,429     0.910 to    7.518 ns  +5.476 ns  +0.748 ns
                                                       1.620 ns
rst_cfg_n slow     synchronizer              252       1.119 to    40 ns     +37.166 ns +1.216 ns
                                                       1.386 ns
rst_cfg_n typical  synchronizer              252       0.702 to    40 ns     +37.777 ns +0.735 ns
                                                       0.871 ns
rst_cfg_n fast     synchronizer              252       0.462 to    40 ns     +38.123 ns +0.465 ns
                                                       0.575 ns
========= ======== ========================= ========= =========== ========= ========== =========

The arrivals count from the source register's clock edge and the cycle is
the domain's period. A carrier reset reaches its 9,611 reset pins within
2.60 ns of each other at slow, well inside one cycle, which the tap bank's
clock gate relies on (plan, Section 5.1). The tap bank's port registers and
the bridges' answer registers have no reset and are not counted. The worst
recovery slack of ``rst_c0_n``, +1.190 ns at slow, is at the root gate's
enable flop, which is clocked ahead of the leaves (Section 2.3).
``rst_cfg_n`` also clears the requesting halves of the bridges (88 flops)
within 0.251 ns of each other at slow, far inside one 7.518 ns carrier
cycle. In mode shift every reset is held
inactive by ``test_mode`` (Section 6), and the check holds 19,712 reset pins
inactive there. The only recovery checks of mode shift are the six of the
``clk_cfg`` synchronizer itself, met by +5.053 ns at slow. The partition
alone, with its own ``rst_n`` port budget of 2.5 ns, meets recovery by
+2.203 ns and removal by +1.403 ns at slow (r17).

The minimum lengths in the table above follow from the plan, Section 6.7:
160 ns for a carrier reset gives the ``clk_cfg`` controller four sampling
edges; 80 ns for ``rst_cfg_n`` is two ``clk_cfg`` cycles to fill its
synchronizer. They do not depend on the layout.

3.3 Sequencing
--------------

At power-up all three resets are asserted together, with ``test_mode`` and
``scan_en`` low. Each reset must be released while its clock runs. The
bench releases ``rst_cfg_n`` 100 ns and the carrier resets 200 ns after
power-up, and makes its first access two ``clk_cfg`` cycles later. A reset
of one domain leaves the other domains running. ``test_mode`` is a static
input and changes only between test and function.

4 Stop and restart
==================

4.1 Stop sequence
-----------------

Software writes 1 to ``CTRL_CN``. The request crosses into the carrier
through a two-stage synchronizer and is performed only after it has stayed
high for four further carrier cycles. The agent then refuses new accesses,
waits for a profile change in progress, raises ``freeze`` and waits until
both branches have been drained for 20 cycles, so that every output has left
the block. It saves each valid live set (16 bank writes per branch), then
closes the root gate. The gate-enable flop adds one cycle, so the last gated
edge is the one after the enable falls, and the hold that resets the rest of
the carrier is set one edge after that. The agent then raises its
acknowledge, which reaches ``STATUS`` through a two-stage synchronizer on
``clk_cfg``.

4.2 Restart sequence
--------------------

Software writes 0 to ``CTRL_CN``. The command waits in the agent's request
synchronizer until ``clk_cN`` runs. The agent clears the hold and
``freeze`` and waits two cycles, opens the root gate and waits two cycles,
loads each valid live set from its profile's bank slot, then raises its
acknowledge. ``STATUS`` showing running is the acknowledge for software.
History refill starts with the first symbol after the gate opens, and the
first valid output of each branch follows 260 symbols later.

4.3 Ports during a stop
-----------------------

The ports of the stopping carrier behave as below. The other carrier and
the register domain carry on unchanged.

========================= ===================================================================
Ports                     Behaviour from the stop request to the restart acknowledge
========================= ===================================================================
outB_valid, outB_data     outputs continue until ``freeze``; the last output is that of the
                          last symbol accepted before ``freeze``; ``outB_valid`` is low before
                          the gate closes, and ``outB_data`` is 0 while it is low
txB_*, rxB_*              ignored from ``freeze`` until the gate opens again
reg_* to the carrier      refused at once: read 0, write dropped, ``ERROR.access_cN`` set
CTRL_CN                   a write of the other state while stopping or starting is refused
                          and sets ``ERROR.busy_cN``
========================= ===================================================================

4.4 Measured stop and restart
-----------------------------

The bench run ``test=stop_restart`` stops and restarts carrier 1 eight times
while carrier 0 carries traffic, the fourth time with ``clk_c1`` absent for
1,000 cycles, and then stops carrier 0 four times and each carrier with
cleared live sets. It runs 40,000 cycles of ``clk_c0``. The table gives the
eight restarts of carrier 1 in ``clk_c1`` cycles from power-up. The last
output of each branch after the stop request is given as its symbol number
in the branch's epoch and the cycle in which it left the block. The bench
sees the acknowledge only through ``STATUS`` reads, so the acknowledge
column is the last read that still showed the carrier starting, and the
cycles to the first valid output (of the later branch) count from there,
which makes them an upper bound. Mismatches against the reference model
are counted per restart for each carrier and given as RTL / gate level.

=== ========= =============== =============== ======= ======== ===== =========== ========= ======== ========
No. Stop req. Last out, br. 2 Last out, br. 3 Stopped Run req. Ack   First valid After ack Mism. c0 Mism. c1
=== ========= =============== =============== ======= ======== ===== =========== ========= ======== ========
1   7373      309 / 7406      309 / 7406      7468    7516     7579  8594        1015      0 / 0    0 / 0
2   9337      443 / 9326      454 / 9370      9431    9479     9543  10559       1016      0 / 0    0 / 0
3   11277     448 / 11311     449 / 11314     11389   11437    11501 12517       1016      0 / 0    0 / 0
4   13259     454 / 13291     443 / 13249     13352   13400    13448 14468       1020      0 / 0    0 / 0
5   15182     448 / 15219     447 / 15216     15294   15342    15406 16423       1017      0 / 0    0 / 0
6   17164     443 / 17155     453 / 17195     17257   17305    17369 18386       1017      0 / 0    0 / 0
7   19104     449 / 19139     448 / 19138     19199   19247    19311 20329       1018      0 / 0    0 / 0
8   21069     454 / 21103     442 / 21057     21179   21226    21290 22308       1018      0 / 0    0 / 0
=== ========= =============== =============== ======= ======== ===== =========== ========= ======== ========

The table comes from the gate-level run on the final netlists of t32 and
r17 (``make sim-gate``, Section 9), which printed the same cycles as on
t31 and r16. The RTL run of the same bench in the
sign-off of t31 printed the same cycles in every column, and both end
with no mismatch on either carrier, so carrier 1 is bit-exact from its
first valid output after every restart. The first valid output comes 1,015
to 1,020 cycles after the acknowledge, against the 1,100 allowed. Where a branch
carried no traffic at the stop (restarts 2, 4, 6 and 8 for one branch), its
last output precedes the request.

A stop takes 93 to 112 cycles from the request to the read that shows the
carrier stopped, and a restart 63 to 64 cycles from the run request to the
acknowledge. In the fourth restart the run request was written while
``clk_c1`` was absent, and the table gives the cycle of a repeated request
after the clock returned (48 cycles). All counts include the register
port, both crossings and the ``STATUS`` reads.

5 Software rules
================

The rules below keep a stop and a restart within the behaviour of Section 4.

1. Stop a carrier by writing 1 to ``CTRL_CN`` and polling ``STATUS`` until
   the carrier's state reads stopped (2). Its live sets are then saved and
   its outputs are idle.
2. Stop ``clk_cN`` only while the carrier reads stopped, and restart it
   before or after the run request.
3. Restart by writing 0 to ``CTRL_CN`` and polling ``STATUS`` until the
   state reads running (0). The first valid output of each branch follows
   within 1,100 cycles of that acknowledge.
4. Never write the other state while the carrier reads stopping (1) or
   starting (3). Such a write is refused and sets ``ERROR.busy_cN``.
5. Make no access to a carrier's registers or tap bank windows unless it
   reads running. Such an access is refused and sets ``ERROR.access_cN``.
6. A carrier reset ends any stop. The live profiles return to 0 and the
   live sets must be loaded again. A command in progress is withdrawn and
   sets ``ERROR.abort_cN``.
7. A ``rst_cfg_n`` pulse keeps each carrier's state. A stopped carrier
   reads stopped after it. A stop or restart in flight goes on to its end
   if the carrier had taken it (``STATUS`` stopping or starting) and is
   dropped otherwise (interface specification 3.2).

6 Scan
======

Every flop except the synchronizer stages and the root gates' enable flops
is a scan flop, in nine chains at the top. No chain crosses a clock root, so no
chain needs a lockup latch.

====== ========= ========================= ============= ==============================
Chain  Root      Through                   Flops         Ports
====== ========= ========================= ============= ==============================
0, 1   clk_c0    u_branch0 chains 0 and 1  2,431, 2,431  scan_in[0:1], scan_out[0:1]
2, 3   clk_c0    u_branch1 chains 0 and 1  2,431, 2,432  scan_in[2:3], scan_out[2:3]
4, 5   clk_c1    u_branch2 chains 0 and 1  2,431, 2,431  scan_in[4:5], scan_out[4:5]
6, 7   clk_c1    u_branch3 chains 0 and 1  2,431, 2,432  scan_in[6:7], scan_out[6:7]
8      clk_cfg   top register logic only   232           scan_in[8], scan_out[8]
====== ========= ========================= ============= ==============================

Each partition chain holds 2,194 flops and the rest (237 or 238) are top
flops.
The settings of the test pins are listed below.

=========== =========== ===========================================================
Pin         Shift       Effect
=========== =========== ===========================================================
test_mode   1           every clock root switched to scan_clk, root gates open, resets held inactive
scan_en     1           every scan flop takes its scan input, local clock gates open
scan_clk    20 ns       shift clock of all nine chains
=========== =========== ===========================================================

In mode func both ``test_mode`` and ``scan_en`` are 0. Capture
(``test_mode`` 1, ``scan_en`` 0) is not constrained and has not been timed.
The lengths are those of the release run (r17, t32). Scan shift passes
through every chain of both levels on their final netlists (``make
scan-shift-LEVEL``). Flat timing of mode shift through both levels of the
release run meets setup, hold and recovery at every corner (``make
flat-timing``). The sign-off command, which times the top on the
partitions' Liberty views, meets hold in mode shift with +0.374 ns at slow,
+0.211 ns at typical and +0.111 ns at fast (t32), and its port skew of
``scan_clk`` is 0.160 ns at slow against 0.6 ns. The partition alone meets
setup in mode shift at slow by 0.077 ns, at the output ``cfg_rdata[19]``
(sign-off on r17).

7 Power
=======

The block has one supply, VDD and VSS. The top's supply pins are its
TopMetal2 straps (2.2 um wide, 75.6 um pitch, 57 VDD and 57 VSS shapes in
t32, as the sign-off command's ``ir`` check reads them). The grid of each
level is listed below.

=========== =================================== ===================================
Level       Layers                              Pins
=========== =================================== ===================================
top         Metal1 rails 0.44 um, TopMetal1 and TopMetal2, TopMetal2 straps
            TopMetal2 straps 2.2 um at 75.6 um
partition   Metal1 rails 0.44 um, Metal5 straps TopMetal1 straps
            2.2 um at 25.2 um, TopMetal1 straps
            2.2 um at 75.6 um
=========== =================================== ===================================

The top's TopMetal2 straps join the partitions' TopMetal1 pins. Static IR
drop was analysed per level with ideal supplies at that level's pins, and
the drops of the two levels are added (``make ir-sum``).

=========== ============ ============ =============================
Rail        Partition    Top          Sum (limit 3%)
=========== ============ ============ =============================
VDD         0.128%       0.161%       0.289%
VSS         0.133%       0.182%       0.315%
=========== ============ ============ =============================

The figures are from the sign-off command's ``ir`` check on the release run
(r17, t32), summed by ``make ir-sum``. The drop of the die's grid up to the
block's TopMetal2 pins
comes on top of these and is the chip team's. The figures rest on typical
activity and typical SRAM power, so they are estimates of the drop in use.

8 SRAMs
=======

Each partition holds three single-port SRAMs of the kit: two
``RM_IHPSG13_1P_256x64_c2_bm_bist`` (history copies A and B) and one
``RM_IHPSG13_1P_256x32_c2_bm_bist`` (tap bank), twelve in the block. The
pins that the function does not use are tied as below, and no SRAM pin
reaches the block's ports.

=============================== ========= ===========================================
Pins                            Tie       Reason
=============================== ========= ===========================================
A_DLY                           1         read delay select held constant
A_BM                            all 1     every write is a full word
A_BIST_EN                       0         BIST multiplexer off, functional port selected
A_BIST_CLK, A_BIST_MEN,         0         unused behind A_BIST_EN
A_BIST_WEN, A_BIST_REN,
A_BIST_ADDR, A_BIST_DIN,
A_BIST_BM
=============================== ========= ===========================================

The SRAMs are therefore not reachable by a memory BIST from outside the
block. They are covered by the functional bench and the scan chains reach
their address and data registers only.

9 Gate-level simulation
=======================

``make sim-gate`` runs the testbench on both final netlists together: the
top's ``eco.v`` with the partition's ``eco.v`` for all four instances,
the kit's SRAM models, and cell models written from the kit's typical
Liberty file, with zero delay. The kit's Verilog cells take their inputs
from the delayed nets of their timing checks, which Verilator drops, so
they cannot be used there, and the clock gate, which has no function in the
Liberty file, uses the bench's model. Each run starts from random flop and
memory contents. On release 1.6 (t31, r16) the build and ``make
compare-frozen`` together took 26 minutes with Verilator on 4 threads,
beside the top's sign-off, and the 40,000-cycle run 22.9 seconds. The size of the build, 271,000 cell
instances with most of the compile in one 24 MB file of the bench, was
measured on the netlists of t12 and r02 of an earlier release (record g01)
and not measured again.

The sign-off command runs every bench run on the synthesized and the final
netlist of each level, from three random starts and from all ones. At the
partition it puts the partition's netlist under the top's RTL, and at the
top it puts the partitions' RTL under the top's netlist. These runs pass
at both levels of release 1.7 (r17, t32). Neither of them joins the two
final netlists. That run is the project's own ``make sim-gate``.

10 Hand-off views
=================

``make views`` builds the sets below into ``build/views/LEVEL`` from a clean
checkout, through the whole flow of both levels, and then checks them.

=========== ======================================================================
Level       Views
=========== ======================================================================
gridley_fdc GDS, LEF abstract, Liberty for slow, typical and fast, netlist, SPEF
            for slow, typical and fast, SDC for modes func and shift
fdc_branch  GDS, LEF abstract, Liberty for slow, typical and fast, netlist, SPEF,
            SDC for modes func and shift
=========== ======================================================================

Each Liberty view is written in an OpenROAD session with that corner alone,
from the routed level and its parasitics and without the SDC's driving
cells, because a session with several corners gives the fast view the slow
clock-to-output. The flow extracts each level once with typical rules, and
that extraction is written under each corner's name. A flow that extracts
once per corner (``final_CORNER.spef``) is taken as it is. Each folder
holds ``manifest.txt`` with the source of each SPEF and the checksum of
every file. The SDC files source the sign-off command's helper for the
mean clock arrival, so they are read with that helper or with the arrival
of Section 2.3 written in.

The timing models time each reset pin as a setup and hold check of one
value against its clock (``rst_c0_n`` of the top, for example, against
``clk_c0``), not as recovery and removal. The reset pins are asynchronous
and are used as Section 3.2 states. Inside the block this form hides the
carrier reset into the partitions from the top's timing on the partition's
model. In t32 the model shows 2.965 ns of setup slack at slow on that
reset, and flat timing, which checks recovery, finds 2.765 ns.

Each LEF abstract obstructs every routing layer over the whole outline
(TopMetal2 included at the top), and the pins lie inside that obstruction
at the edges. The top was routed on a partition abstract of the same form,
and OpenROAD's router reached its pins with no violation (t32).

In the release run ``make views`` built both sets from the ECO stage of
r17 and t32, and ``make check-views`` passed on them: 216 signal pins and
6 obstruction shapes in the partition's LEF, 406 signal pins and 7
obstruction shapes in the top's, each matching its netlist's ports.

``make check-views`` compares each LEF with its GDS and netlist. The LEF
pins must be the netlist's ports with the same directions. Each pin shape
must lie on GDS pin shapes of its layer and carry the pin's label there, and
every GDS label must be a LEF pin. Every drawn shape of a routing layer must
lie under that layer's obstruction or a pin, and a layer carries an
obstruction exactly when the GDS has shapes on it. The LEF outline must
hold the GDS. The check failed as it should on copies with one pin moved,
one layer's obstruction dropped, one pin renamed and one obstruction
shrunk.

11 Measured and estimated
=========================

The table separates what was measured on the final layout from what rests
on a model that is not the final one.

=============================================== =========== ================================================
Figure                                          Kind        Basis
=============================================== =========== ================================================
stop and restart cycles, mismatches (4.4)       measured    bench on RTL and on both final netlists, zero delay
slack of the top at sign-off (t32)              estimate    partition timing models, not flat
top on partition models against flat (2.2)      estimate    typical extraction scaled at slow and fast
flat slack across the hierarchy                 measured    both netlists and both levels' parasitics; an
                                                            estimate where the flow's typical extraction is read
port slack (2.2)                                estimate    flat, typical extraction scaled at slow and fast
IR drop (7)                                     estimate    per level, ideal supplies, typical SRAM power
scan shift (6)                                  measured    final netlists of r17 and t32, zero delay
SPEF for slow and fast (10)                     estimate    one extraction with typical rules
=============================================== =========== ================================================

At sign-off the top's worst setup slack is +0.114 ns, at slow in mode func
from ``tx3_valid`` into ``u_io_c1``, and its worst hold slack +0.111 ns, at
fast in mode shift (t32). Flat through both levels, ``make flat-timing``
misses setup at slow in mode func by 0.612 ns on 488 endpoints (t32), and
the partition alone misses it by 0.612 ns on 286 endpoints (r17). The
worst endpoint at both levels is ``u_equalizer.step_im[8]`` of a
partition.

The sign-off command passes its equivalence checks at both levels, but it
does not prove everything. The final netlist of each level is proved equal
to the synthesized one. The synthesized netlist is compared with the RTL,
and there some compare points are covered only by 64 random runs of 20,000
cycles each, in which no difference was found. The table lists these and
the other parts that the command reports as unchecked.

=========== ========== ================================================================
Check       Level      Not proven or not checked
=========== ========== ================================================================
rtl         partition  1,292 of 14,636 compare points rest on random cycles (r17),
                       ``u_equalizer.lms_ii_high[10]`` and 1,291 more
rtl         top        2 of 7,161 compare points rest on random cycles (t32),
                       ``u_basis_c0.cubic_cross_high_i[7]`` and 1 more
rtl, equiv  both       compared with ``scan_en`` and ``test_mode`` at 0 only, and the
                       ``scan_out`` ports are not compared (Section 6 covers shift)
drc         both       density, and the SRAMs' interior at the partition and the
                       partition's at the top
lvs         both       the SRAMs' interior at the partition, the partition at the top
                       (checked at its own level)
antenna     top        the inputs of ``fdc_branch``, whose LEF has no ANTENNAGATEAREA
crossings   both       mode shift is not searched
crossings   top        ``rst_c0_n`` is listed with a reason, and Gray coding, pulse
                       widths and data stability are left to the bench
=========== ========== ================================================================

12 Checks of the project
========================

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
                            slow corner with the 5% late derate, and the insertion delay of
                            ``clk_cfg`` (mode func) and ``scan_clk`` (mode shift) without a limit
``flat-timing``             setup, hold, recovery and removal across the hierarchy, both modes,
                            slow and fast, on both levels' netlists and parasitics
``ir-sum``                  the static IR drops of the two levels add to at most 3% per rail
``antenna-check``           the kit's antenna deck on the top's GDS, partitions and SRAMs included,
                            with a diode or driver counted only from the metal that joins it; a
                            ratio up to 220 (the rule's 200) may stand
``sim-gate``                the bench on both final netlists together (Section 9)
``check-views``             each LEF against its GDS and netlist (Section 10)
``view-timing``             the top's slack per path group and per port group, modes func and
                            shift, on the partition's timing models against flat timing
=========================== ==================================================================

Each script was seen to fail on a bad input: a chain with one scan input
opened or one flop bypassed, a leaf clock net with 400 times its
resistance, a missing or unreadable report, a sum or an antenna ratio over the limit, and a
damaged LEF. A script that cannot read its inputs fails. The scan shift
simulation is two state with two random initial states, so an unknown value
shows only as a random one, and it checks shift, not capture.
