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

The picture shows the routed partition of release run r13 (1977.60 x
1001.70 um): history copies A (north-west) and B (south-west), the tap bank
(north-east), the logic between them and the TopMetal1 straps. The routed
top of run t25 (2303.04 x 4107.60 um, the four partitions in a column) is
in `runs/gridley_fdc_routed.png`.

## Status

Release 1.3 is the release run r13 (partition) and t25 (top), one
`make signoff THREADS=6 SIGNOFF_FLAGS=--record` from a clean clone of
commit `7e9f74c` into an empty build folder (record
`runs/r13_release.rst`, release note `doc/release.rst`). The design is
**not signed off**, and release 1.3 misses setup by more than release 1.2
(runs r10 and t22), which started the partition at 49.4% on the freeze
outline against the specification's 54%:

- The sign-off command ends **SIGNOFF FAIL** on the partition: 26 checks
  pass, DRC, LVS, antennas and equivalence included. Electrical fails with
  60 pins over the transition limit and 50 over the capacitance limit, and
  setup misses by 2.782 ns at the slow corner on 536 endpoints. The
  partition met setup after placement and nearly after the tree, lost
  1.1 ns in routing, and its ECO's sizing moved 291 cells up to 147 um
  and broke the rest. An ECO without sizing reached -0.665 ns on the same
  database (trial e07), and is the flow's setting since `2f4e27c`, not yet
  through a whole run.
- It ends **SIGNOFF FAIL** on the top: 26 checks pass, DRC, LVS and IR
  included. Setup misses by 0.546 ns on an input of one partition, and 19
  clock delay buffers exceed the 0.2 pF limit, which binds strong buffers
  too and must be narrowed to weak drivers.
- The project's own checks: the clock-tree check (carrier skew 0.526 and
  0.554 ns, insertion 4.822 and 4.868 ns), scan shift at both levels, the
  IR sum, the views, the strict antenna deck (16 gates, every ratio within
  220), the gate-level stop-restart run and compare-frozen pass. Flat
  timing fails on the partition's setup in mode func and on its scan
  output in mode shift.
- Two clean builds of the release commit wrote equal databases at every
  stage up to the top's tree stage (record r12 gives the cause that was
  removed).

Every known miss stands in `signoff/pending` with its reason. The commits
after `7e9f74c` are records, documents, the hand-off scripts and the ECO
setting above.

## Targets and results

Each target of the specification, the result measured and the run that
gave it. Layout figures are from the release run (r13, t25) unless a row
names another run; bench runs are named by their plusargs (`make sim`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, carrier domains | 133 MHz (7.518 ns) | partition setup -2.782 ns (slow, max RC), **not met** (-0.446 ns in release 1.2 on the freeze outline; -0.665 ns in ECO trial e07); top setup -0.546 ns, **not met** | sign-off `slack` on r13, t25 |
| Hold, all functional clocks | met at fast | partition +0.030 ns; top +0.084 ns | sign-off `slack` on r13, t25 |
| Recovery and removal, every reset pin | met, both modes, all corners | met: flat through both levels in both modes, worst recovery +2.154 ns (partition, slow) and removal +0.423 ns (top, fast) | `make flat-timing` on r13, t25 |
| Skew per carrier domain | at most 0.7 ns | partition 0.325 ns; clk_c0 0.526 ns, clk_c1 0.554 ns | `make clock-tree-check` on r13, t25 |
| Insertion delay | at most 5.1 ns | clk_c0 4.822 ns, clk_c1 4.868 ns | `make clock-tree-check` on r13, t25 |
| Throughput | 1 sample per branch every 4 cycles | 4 cycles, every branch | bench `test=workload`, sign-off `bench` |
| Receive-to-output latency | fixed, equal, at most 16 cycles | 15 cycles in every branch and at every polarization phase | bench `test=workload`, `test=phases` |
| Symbol error to updated taps | at most 12 cycles | 3 to 6 cycles (cycle table, plan 4.2) | bench, every run |
| Stop-restart run, 40,000 cycles | carrier 0 no mismatch; carrier 1 bit-exact, first output within 1,100 cycles | 0 mismatches on RTL and on the final netlists of r13/t25; first valid output 1,014 to 1,020 cycles after the acknowledge | bench `test=stop_restart`, `make sim-gate` |
| Starting utilization | 54% per partition | 54.1% on the outline of plan 11.2; the floorplan check fails outside 53% to 55% | floorplan of r13 |
| Top channels | at most 25 um | 20 um channels, 20.8 um at the south edge; the east strip is 40 um (port registers, not a channel) | run t25 |
| Static IR drop | at most 3% per rail, both levels | sum 0.280% (VDD), 0.323% (VSS) | `make ir-sum` on sign-off `ir` of r13, t25 |
| SRAMs | 12 | 12 (three per partition) | synthesis |
| Cells | partition at most 132,000 | 62,712 synthesized (with ABC's buffers) | sign-off `size` on r13 |
| Scan shift through every chain | all chains | 2 partition and 9 top chains pass on the final netlists | `make scan-shift-LEVEL` on r13, t25 |
| Mutants (sign-off) | 85% of 30, 70% of 20 | pass at both levels; of release 1.2's 11 survivors, 6 are killed by new tests (2 only by the partition bench) and 5 are shown equivalent | sign-off `mutants` on r13, t25; record m01 |
| Coverage (sign-off) | 90% lines and branches | pass at both levels | sign-off `coverage` on r13, t25 |
| Slew, capacitance, fanout | 0.75 ns and 0.2 pF (constraints), library fanout | **fail** at both levels: partition 60 pins over the transition limit and 50 over 0.2 pF after its ECO; top 19 clock delay buffers over 0.2 pF | sign-off `electrical` on r13, t25 |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs` on r13, t25 |
| Antennas | kit rules | sign-off `antenna` passes at both levels; the stricter copy of the deck marks 16 gates, worst ratio 208.0, every ratio within its allowance of 220 | sign-off `antenna`; `make antenna-check` on t25 |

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
make sim                    # testbench, every run, on the RTL, and the partition bench
make sim-branch             # partition bench at its own ports (fdc_branch_tb)
make xcheck                 # four-state check of control outputs after reset
make gds-fdc_branch         # partition: synthesis to GDS
make views                  # hand-off views of both levels, checked against GDS and netlist
make gds-gridley_fdc        # top level on the routed partition's views
make sim-gate               # stop-restart bench run on both final netlists
make compare-frozen         # partition against the frozen RTL, cycle by cycle
make signoff                # both levels to GDS, the sign-off command and the own checks
make ci-signoff             # sign-off subset run in CI, and --early on each level
bash .ci/run                # the test command: everything CI runs (15 minutes in the last dry run, most of it the partition's placement, record i02)
```

Every build goes to `build/` (`BUILD=` moves it). A stage reruns when the
content of its inputs changes. `make signoff` took 211 minutes in the
release run r13 at 6 threads.
