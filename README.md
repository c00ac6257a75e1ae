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

The picture shows the routed partition of release run r10 (2024.64 x
1028.16 um): history copies A (north-west) and B (south-west), the tap bank
(north-east), the logic between them and the TopMetal1 straps. The routed
top of run t22 (2350.08 x 4213.44 um, the four partitions in a column) is
in `runs/gridley_fdc_routed.png`.

## Status

Release 1.2 is the release run r10 (partition) and t22 (top), one
`make signoff THREADS=6 SIGNOFF_FLAGS=--record` from a clean clone of
commit `ac3b33e` into an empty build folder (record
`runs/r10_release.rst`, release note `doc/release.rst`). The design is
**not signed off**:

- The sign-off command ends **SIGNOFF OPEN** on the partition: 27 checks
  pass, DRC, LVS and electrical included, and slack is open. Setup misses
  by 0.446 ns at the slow corner on 38 endpoints (TNS -4.26 ns).
- It ends **SIGNOFF OPEN** on the top: 28 checks pass, slack, electrical,
  DRC and LVS included. Levels is open, because the partition is.
- The project's own checks: the clock-tree check (skew and insertion),
  scan shift at both levels, the IR sum and the views pass. Flat timing
  fails on the partition's setup only. Hold, recovery and removal are met
  at both levels in both modes. The strict antenna deck, the gate-level
  stop-restart run and compare-frozen pass.

Every known miss stands in `signoff/pending` with its reason. The commits
after `ac3b33e` are records and documents.

## Targets and results

Each target of the specification, the result measured and the run that
gave it. Layout figures are from the release run (r10, t22) unless a row
names another run; bench runs are named by their plusargs (`make sim`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, carrier domains | 133 MHz (7.518 ns) | partition setup -0.446 ns (slow, max RC), **not met**; top setup +0.303 ns | sign-off `slack` on r10, t22 |
| Hold, all functional clocks | met at fast | partition +0.033 ns; top +0.110 ns | sign-off `slack` on r10, t22 |
| Recovery and removal, every reset pin | met, both modes, all corners | met: flat through both levels in both modes, worst recovery +2.129 ns (partition, slow) and removal +0.410 ns (top, fast) | `make flat-timing` on r10, t22 |
| Skew per carrier domain | at most 0.7 ns | partition 0.429 ns; clk_c0 0.601 ns, clk_c1 0.683 ns | `make clock-tree-check` on r10, t22 |
| Insertion delay | at most 5.1 ns | clk_c0 4.888 ns, clk_c1 4.985 ns | `make clock-tree-check` on r10, t22 |
| Throughput | 1 sample per branch every 4 cycles | 4 cycles, every branch | bench `test=workload`, sign-off `bench` |
| Receive-to-output latency | fixed, equal, at most 16 cycles | 15 cycles in every branch and at every polarization phase | bench `test=workload`, `test=phases` |
| Symbol error to updated taps | at most 12 cycles | 3 to 6 cycles (cycle table, plan 4.2) | bench, every run |
| Stop-restart run, 40,000 cycles | carrier 0 no mismatch; carrier 1 bit-exact, first output within 1,100 cycles | 0 mismatches on RTL and on the final netlists of r10/t22; first valid output 1,014 to 1,018 cycles after the acknowledge | bench `test=stop_restart`, `make sim-gate` |
| Starting utilization | 54% per partition | 54% at the RTL freeze on the freeze outline; 49.5% with the netlist of the Booth products, since the outline is fixed (plan 11.2) | floorplan of r07 |
| Top channels | at most 25 um | 20 um channels; the east strip is 40 um (port registers, not a channel) | run t22 |
| Static IR drop | at most 3% per rail, both levels | sum 0.306% (VDD), 0.308% (VSS) | `make ir-sum` on sign-off `ir` of r10, t22 |
| SRAMs | 12 | 12 (three per partition) | synthesis |
| Cells | partition at most 132,000 | 57,082 synthesized (with ABC's buffers) | sign-off `size` on r10 |
| Scan shift through every chain | all chains | 2 partition and 9 top chains pass on the final netlists | `make scan-shift-LEVEL` on r10, t22 |
| Mutants (sign-off) | 85% of 30, 70% of 20 | pass at both levels; of their 11 survivors, 6 are killed by new tests (2 only by the partition bench) and 5 are shown equivalent | sign-off `mutants` on r10, t22; record m01 |
| Coverage (sign-off) | 90% lines and branches | pass at both levels | sign-off `coverage` on r10, t22 |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs` on r10, t22 |
| Antennas | kit rules | sign-off `antenna` passes at both levels; the stricter copy of the deck marks 6 gates, every ratio within its allowance of 220 | sign-off `antenna`; `make antenna-check` on t22 |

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
content of its inputs changes. `make signoff` took 208 minutes in the
release run r10 at 6 threads.
