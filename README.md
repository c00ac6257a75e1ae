# gridley-fdc

gridley-fdc is the same-frequency full-duplex echo canceller of a dual-carrier
backhaul modem. Two carriers (40 MHz channels, 33.25 Mbaud) with two
polarizations each give four receive branches. Each branch subtracts an
estimate of its own transmitter's echo, formed from linear, cubic and quintic
bases of the transmit signal through six sparse taps (proportionate NLMS) and
a four-tap residual equalizer (LMS), and passes one cancelled 24-bit complex
sample every four cycles to the demodulator. The block is built for IHP
SG13G2 at 133 MHz with its own Yosys and OpenROAD flow: four copies of one
hardened partition (`fdc_branch`, three SRAMs each) under a top level
(`gridley_fdc`) that holds the boundary registers, the basis generators, the
clock stop and restart control of both carrier clocks and the register port.

![routed partition](runs/fdc_branch_routed.png)

The picture shows the routed partition of release run r15 (1977.60 x
1001.70 um): history copies A (north-west) and B (south-west), the tap bank
(north-east), the logic between them and the TopMetal1 straps. The routed
top of run t28 (2303.04 x 4107.60 um, the four partitions in a column) is
in `runs/gridley_fdc_routed.png`.

## Status

Release 1.4 lays out the reset fixes of the tap bank, the bridge and the
stop and restart control (design review, Section 7) in runs r15
(partition) and t28 (top), on a new build machine from an empty build
folder (record `runs/r15_release.rst`, release note `doc/release.rst`).
The partition was built from a clean clone of commit `8d10036` and the top
by `make signoff` in the same clone at `f68556b`; the top's ECO then ran
again at `d15c323`, followed by the rest of `make signoff`'s steps. No
partition input changed after `8d10036`. The layout is a full run through
the flow: no ECO or metal patch of an earlier layout exists, and the trial
patches in `runs/` (p13, p16, p21, p26) apply only to the commits that
their records name. The design is **not signed off**:

- The sign-off command ends **SIGNOFF OPEN** on the partition: 26 checks
  pass, DRC, LVS, antennas, equivalence and mutants included, and
  everything that fails is on the pending list. Setup misses by 0.610 ns
  at the slow corner in mode func on 252 of 8,970 endpoints; mode shift
  is now met. Electrical fails with 9 pins over the transition limit and
  21 over the 0.2 pF limit, which binds strong buffers too (the reset
  tree's root and the `clk` port among them).
- On the top, the run in `make signoff`'s steps ended SIGNOFF FAIL on two
  items: the top's slack row of the pending list no longer matched a
  failure, and the clocks check. A second run with the pending list of
  `974dda5`, which drops that row and gives the clocks item one, had
  passed slack and left electrical and clocks open when this release was
  written; its DRC and LVS (passed in the first run) had not ended, so its
  verdict is not given here. Setup (+0.028 ns) and hold
  (+0.100 ns) are met in both modes at every corner, DRC, LVS, IR and
  mutants pass. Open are electrical (27 pins over 0.2 pF, worst the
  partitions' clock delay buffers), the clocks check, where one clock pin
  misses the 150 ps slew limit at typical (158.52 ps, the enable flop of
  carrier 1's root gate), and the
  levels check, which follows from the partition.
- The project's own checks: the clock-tree check **fails** on `clk_c1`,
  whose skew is 0.870 ns against the specification's 0.7 ns (`clk_c0`
  0.623 ns; insertion 4.788 and 5.021 ns, within 5.1 ns). Flat timing
  fails on the partition's setup in mode func and passes in mode shift.
  The stricter antenna deck fails on 2 gates (ratio 222.7 against the
  allowance of 220). Scan shift, the IR sum and the views pass at both
  levels, and so do the gate-level stop-restart run on the final netlists
  and compare-frozen.

Every known miss of the sign-off command stands in `signoff/pending` with
its reason. Release 1.3 (r13, t25) missed setup at both levels (-2.782 ns
in the partition, -0.546 ns at the top) and met the skew target.

## Targets and results

Each target of the specification, the result measured and the run that
gave it. Layout figures are from the release runs (r15, t28) unless a row
names another run; bench runs are named by their plusargs (`make sim`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, carrier domains | 133 MHz (7.518 ns) | partition setup -0.610 ns (slow, max RC), **not met**; top setup +0.028 ns, met | sign-off `slack` on r15, t28 |
| Hold, all functional clocks | met at fast | partition +0.035 ns; top +0.100 ns | sign-off `slack` on r15, t28 |
| Recovery and removal, every reset pin | met, both modes, all corners | met: flat through both levels in mode func, worst recovery +2.233 ns (slow) and removal +0.375 ns (fast); the partition alone in both modes, worst removal +0.520 ns (fast) | `make flat-timing` on r15, t28 |
| Skew per carrier domain | at most 0.7 ns | partition 0.427 ns; clk_c0 0.623 ns; clk_c1 0.870 ns, **not met** | `make clock-tree-check` on r15, t28 |
| Insertion delay | at most 5.1 ns | clk_c0 4.788 ns, clk_c1 5.021 ns | `make clock-tree-check` on r15, t28 |
| Throughput | 1 sample per branch every 4 cycles | 4 cycles, every branch | bench `test=workload`, sign-off `bench` |
| Receive-to-output latency | fixed, equal, at most 16 cycles | 15 cycles in every branch and at every polarization phase | bench `test=workload`, `test=phases` |
| Symbol error to updated taps | at most 12 cycles | 3 to 6 cycles (cycle table, plan 4.2) | bench, every run |
| Stop-restart run, 40,000 cycles | carrier 0 no mismatch; carrier 1 bit-exact, first output within 1,100 cycles | RTL: 0 mismatches, first output 1,021 cycles after the acknowledge; final netlists of r15/t28: 0 mismatches, first output 1,015 to 1,020 cycles after the acknowledge | bench `test=stop_restart`, `make sim-gate` |
| Resets that meet work in progress | interface specification 3.2 and 4, plan 5.4 | a command in flight at `rst_cfg_n` shown as it is; a read cut by a carrier reset performed or refused; no tap bank word but the one being written changes under a reset spread over 6.0 ns | bench `test=cfg_reset_command`, `test=carrier_reset_read`, `make sim-bank` |
| Starting utilization | 54% per partition | 54.0% on the outline of plan 11.2; the floorplan check fails outside 53% to 55% | floorplan of r15 |
| Top channels | at most 25 um | 20 um channels, 20.8 um at the south edge; the east strip is 40 um (port registers, not a channel) | run t28 |
| Static IR drop | at most 3% per rail, both levels | sum 0.288% (VDD), 0.354% (VSS) | `make ir-sum` on sign-off `ir` of r15, t28 |
| SRAMs | 12 | 12 (three per partition) | synthesis |
| Cells | partition at most 132,000 | 62,394 synthesized (with ABC's buffers) | sign-off `size` on r15 |
| Scan shift through every chain | all chains | 2 partition and 9 top chains pass on the final netlists | `make scan-shift-LEVEL` on r15, t28 |
| Mutants (sign-off) | 85% of 30, 70% of 20 | pass at both levels (partition 96.7% and 90%, top 90% and 90%); the four new survivors are answered in record m02 | sign-off `mutants` on r15, t28 |
| Coverage (sign-off) | 90% lines and branches | pass at both levels | sign-off `coverage` on r15, t28 |
| Slew, capacitance, fanout | 0.75 ns and 0.2 pF (constraints), library fanout | **fail** at both levels: partition 9 pins over the transition limit and 21 over 0.2 pF; top 27 pins over 0.2 pF, worst the clock delay buffers | sign-off `electrical` on r15, t28 |
| Clock-pin slew (sign-off) | 150 ps at typical | **fail** on one top clock pin, 158.52 ps | sign-off `clocks` on t28 |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs` on r15, t28 |
| Antennas | kit rules | sign-off `antenna` passes at both levels; the stricter copy of the deck **fails** on 2 gates at ratio 222.7 against the allowance of 220 (near x 396, y 97 to 100 um at the south edge) | sign-off `antenna`; `make antenna-check` on t28 |

## Repository

| Folder | Contents |
|---|---|
| doc/ | block plan (specification), interface specification, design review, integration notes |
| rtl/ | SystemVerilog: `common/` wrappers, `branch/` the partition, `top/` the top level |
| model/ | bit-exact reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench, partition bench at its ports |
| tests/ | generated stimulus with its generator (`cases/`), four-state check (`xcheck/`) |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | Yosys and OpenROAD scripts, one per stage, and settings per level |
| scripts/ | project checks that the sign-off command does not make |
| signoff/ | sign-off configuration, locked limits and open items (`pending`) |
| runs/ | run table, run records, layout pictures |
| .ci/ | the CI entry point |

## Tools

The project needs the tools of the chip machine image: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3, the IHP SG13G2 kit in `$PDK_ROOT` and the platform files in
`$FLOW_HOME`, and the machine's sign-off command `signoff`, which is the
project's sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

## Use

```
make sim                    # testbench, every run, on the RTL, the partition bench and the tap bank bench
make sim-branch             # partition bench at its own ports (fdc_branch_tb)
make sim-bank               # tap bank alone under a reset spread over its registers (Icarus)
make xcheck                 # four-state check of control outputs after reset
make gds-fdc_branch         # partition: synthesis to GDS
make views                  # hand-off views of both levels, checked against GDS and netlist
make gds-gridley_fdc        # top level on the routed partition's views
make sim-gate               # stop-restart bench run on both final netlists
make compare-frozen         # partition against the frozen RTL, cycle by cycle
make signoff                # both levels to GDS, the sign-off command and the own checks
make ci-signoff             # sign-off subset run in CI, and --early on each level
bash .ci/run                # the test command: everything CI runs (24 minutes in the last dry run, on commit e8af102 beside other runs; record i02 gives where the time goes)
```

Every build goes to `build/` (`BUILD=` moves it). A stage reruns when the
content of its inputs changes. In release 1.4 the partition's flow took 90
minutes at 8 threads (r15), and `make signoff` then took about an hour to
the end of the top's sign-off (t27). `make signoff` took 211 minutes in the
release run r13 at 6 threads.
