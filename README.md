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

The picture shows the routed partition of the release run r05 (1945.92 x
982.80 um): history copies A (north-west) and B (south-west), the tap bank
(north-east), the logic between them and the TopMetal1 straps. The routed
top of run t17 (2271.36 x 4032.00 um, the four partitions in a column) is
in `runs/gridley_fdc_routed.png`.

## Status

Release 1.0 is the release run r05 (partition) and t17 (top), built from a
clean checkout of commit `f5301e3` with `make signoff` (record
`runs/r05_release.rst`, release note `doc/release.rst`). The design is
**not signed off**:

- The sign-off command ends **SIGNOFF OPEN** on the partition: 28 checks
  pass, DRC and LVS included, and slack is open. Setup misses by 0.638 ns
  at the slow corner on the equalizer's complex product (90 endpoints), and
  one shift-mode output by 14 ps.
- It ends **SIGNOFF FAIL** on the top: 28 checks pass, DRC and LVS
  included; hold in mode shift misses by 14 ps on one input, and levels is
  open because the partition is. Run t18 repeated only the top's ECO with a
  hold margin of 0.12 ns on t17's database: the sign-off command then
  passed slack and every other check it could run (record t18), and the
  flow now uses that margin.
- The project's own checks: scan shift, IR sum, views, the gate-level
  stop-restart run and compare-frozen pass; flat timing fails on the
  partition's setup only (recovery, removal and hold are met at both
  levels); the strict antenna deck finds 2 gates over its allowance.
- The project's clock-tree check fails both levels: the release run's tree
  stage took every delay buffer ahead of the SRAM clocks out, which put the
  SRAMs up to 1.06 ns ahead of the latest register against the skew limit
  of 0.7 ns. The flow now keeps them within 0.5 ns (record p19): partition
  run r06 with it reads 0.488 ns of skew, and its history SRAM read path
  then misses setup by 0.68 ns (record r06; the top was not run on it). clk_c1 misses 0.7 ns at the top also without
  the SRAMs (0.765 ns).

Every known miss stands in `signoff/pending` with its reason. The commits
after `f5301e3` are records, documents and the flow changes named above.

## Targets and results

Each target of the specification, the result measured and the run that
gave it. Layout figures are from the release run (r05, t17) unless a row
names another run; bench runs are named by their plusargs (`make sim`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, carrier domains | 133 MHz (7.518 ns) | partition setup -0.638 ns (slow, max RC), **not met**; top setup +0.106 ns | sign-off `slack` on r05, t17 |
| Hold, all functional clocks | met at fast | partition +0.049 ns; top func met, shift -0.014 ns on one input (**not met**), met in t18 (+0.058 ns) | sign-off `slack` on r05, t17, t18 |
| Recovery and removal, every reset pin | met, both modes, all corners | met: flat through both levels, worst recovery +3.349 ns and removal +0.397 ns (rst_c1_n at fast); per-domain report in integration notes 3.2 | `make flat-timing` on r05, t17 |
| Skew per carrier domain | at most 0.7 ns | clk_c0 1.133 ns, clk_c1 1.106 ns (**not met**; SRAM clocks early, record p19) | `make clock-tree-check` on r05, t17 |
| Insertion delay | at most 5.1 ns | clk_c0 4.312 ns, clk_c1 4.079 ns | `make clock-tree-check` on r05, t17 |
| Throughput | 1 sample per branch every 4 cycles | 4 cycles, every branch | bench `test=workload`, sign-off `bench` |
| Receive-to-output latency | fixed, equal, at most 16 cycles | 15 cycles in every branch and at every polarization phase | bench `test=workload`, `test=phases` |
| Symbol error to updated taps | at most 12 cycles | 3 to 6 cycles (cycle table, plan 4.2) | bench, every run |
| Stop-restart run, 40,000 cycles | carrier 0 no mismatch; carrier 1 bit-exact, first output within 1,100 cycles | 0 mismatches on RTL and on the final netlists of r05/t17; first valid output 1,014 to 1,018 cycles after the acknowledge | bench `test=stop_restart`, `make sim-gate` |
| Starting utilization | 54% per partition | 54.0% (1945.92 x 982.80 um) | floorplan of r05 |
| Top channels | at most 25 um | 20 um channels; the east strip is 40 um (port registers, not a channel) | run t17 |
| Static IR drop | at most 3% per rail, both levels | sum 0.275% (VDD), 0.281% (VSS) | `make ir-sum` on sign-off `ir` of r05, t17 |
| SRAMs | 12 | 12 (three per partition) | synthesis |
| Cells | partition at most 132,000 | 57,413 synthesized (with ABC's buffers), 73,020 after the ECO | sign-off `size`, flow of r05 |
| Scan shift through every chain | all chains | 2 partition and 9 top chains pass on the final netlists | `make scan-shift-LEVEL` on r05, t17 |
| Mutants (sign-off) | 85% of 30, 70% of 20 | pass at both levels | sign-off `mutants` on r05, t17 |
| Coverage (sign-off) | 90% lines and branches | pass at both levels | sign-off `coverage` on r05, t17 |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs` on r05, t17 |
| Antennas | kit rules | sign-off `antenna` passes at both levels; the stricter copy of the deck finds 2 gates at 247.2 against an allowance of 220 | sign-off `antenna`; `make antenna-check` on t17 |

## Repository

| Folder | Contents |
|---|---|
| doc/ | block plan (specification), interface specification, design review, integration notes |
| rtl/ | SystemVerilog: `common/` wrappers, `branch/` the partition, `top/` the top level |
| model/ | bit-exact reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench |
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
make sim                    # testbench, every run, on the RTL
make xcheck                 # four-state check of control outputs after reset
make gds-fdc_branch         # partition: synthesis to GDS
make views                  # hand-off views of both levels, checked against GDS and netlist
make gds-gridley_fdc        # top level on the routed partition's views
make sim-gate               # stop-restart bench run on both final netlists
make compare-frozen         # partition against the frozen RTL, cycle by cycle
make signoff                # both levels to GDS, the sign-off command and the own checks
make ci-signoff             # sign-off subset run in CI, and --early on each level
bash .ci/run                # the test command: everything CI runs (15 minutes on a quiet machine, record i01)
```

Every build goes to `build/` (`BUILD=` moves it). A stage reruns when the
content of its inputs changes. `make signoff` took about four hours in the
release run at 8 threads.
