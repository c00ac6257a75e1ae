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

The picture shows the routed partition of release run r17 (1977.60 x
1001.70 um): history copies A (north-west) and B (south-west), the tap bank
(north-east), the logic between them and the TopMetal1 straps. The routed
top of run t32 (2303.04 x 4107.60 um, the four partitions in a column) is
in `runs/gridley_fdc_routed.png`.

## Status

Release 1.7 is partition run r17 and top run t32 (record
`runs/r17_release.rst`, release note `doc/release.rst`), laid out from an
empty build folder. The partition was built and signed off at commit
`6bf53b9`, the top's stages from detailed routing on ran at `0974ed7`,
and the top's sign-off and the project's checks ran on the same build
folder. The design is **not signed off**:

- The sign-off command ends **SIGNOFF OPEN** on the partition: 27 checks
  pass, DRC, LVS, antennas, equivalence and mutants included, and
  everything that fails is on the pending list. Setup misses by 0.612 ns
  at the slow corner in mode func on 286 of 8,970 endpoints; mode shift is
  met. Electrical fails with 21 pins over the transition limit and 25 over
  the 0.2 pF limit: four flops that the ECO resized were moved up to
  136 um by its legalization after its electrical repair, and the reset
  tree's root and the `clk` port fail the 0.2 pF limit, which binds strong
  buffers too.
- The sign-off command ends **SIGNOFF OPEN** on the top: 28 checks pass,
  slack, clocks, DRC, LVS, IR, equivalence and mutants included, and
  everything that fails is on the pending list. Setup (+0.114 ns) and hold
  (+0.111 ns) are met in both modes at every corner; the worst clock-pin
  slew is 57.15 ps at typical against 150 ps, and the port skew of
  `scan_clk` 0.160 ns against 0.6 ns. Open are electrical (8 pins over
  0.2 pF: the partitions' clock delay buffers, which drive the partition's
  own clock wire, 3 nets of the tree builder and 1 reset tree net; no pin
  over the transition limit) and the levels check, which follows from the
  partition.
- The project's own checks: the clock-tree check passes (skew 0.420 ns on
  `clk_c0` and 0.574 ns on `clk_c1` against 0.7 ns; insertion 4.821 and
  4.983 ns against 5.1 ns; the partition 0.377 ns). The stricter antenna
  deck passes: it marks 2 gates of one net inside the partition at 200.9,
  over the rule's 200 and within the allowance of 220. Flat timing fails
  on the partition's setup in mode func (-0.612 ns on 488 endpoints at the
  top) and passes in mode shift. Recovery and removal, scan shift, the IR
  sum and the views pass at both levels, and so do the gate-level
  stop-restart run on the final netlists and compare-frozen.

Every known miss of the sign-off command, and of the project's flat
timing and strict antenna check, stands in `signoff/pending` with its
reason.

## Targets and results

Each target of the specification, the result measured and the run that
gave it. Layout figures are from the release runs (r17, t32) unless a row
names another run; bench runs are named by their plusargs (`make sim`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, carrier domains | 133 MHz (7.518 ns) | partition setup -0.612 ns (slow, max RC), **not met**; top setup +0.114 ns, met | sign-off `slack` on r17, t32 |
| Hold, all functional clocks | met at fast | partition +0.046 ns; top +0.111 ns | sign-off `slack` on r17, t32 |
| Recovery and removal, every reset pin | met, both modes, all corners | met: flat through both levels in mode func, worst recovery +1.190 ns (slow, at the root gate's enable flop) and removal +0.465 ns (fast); the partition alone in both modes, worst removal +0.576 ns (fast) | `make flat-timing` on r17, t32 |
| Skew per carrier domain | at most 0.7 ns | partition 0.377 ns; clk_c0 0.420 ns; clk_c1 0.574 ns | `make clock-tree-check` on r17, t32 |
| Insertion delay | at most 5.1 ns | clk_c0 4.821 ns, clk_c1 4.983 ns | `make clock-tree-check` on r17, t32 |
| Throughput | 1 sample per branch every 4 cycles | 4 cycles, every branch | bench `test=workload`, sign-off `bench` |
| Receive-to-output latency | fixed, equal, at most 16 cycles | 15 cycles in every branch and at every polarization phase | bench `test=workload`, `test=phases` |
| Symbol error to updated taps | at most 12 cycles | 3 to 6 cycles (cycle table, plan 4.2) | bench, every run |
| Stop-restart run, 40,000 cycles | carrier 0 no mismatch; carrier 1 bit-exact, first output within 1,100 cycles | RTL: 0 mismatches, first output 1,021 cycles after the acknowledge; final netlists of r17/t32: 0 mismatches, first output 1,015 to 1,020 cycles after the acknowledge | bench `test=stop_restart`, `make sim-gate` |
| Resets that meet work in progress | interface specification 3.2 and 4, plan 5.4 | a command in flight at `rst_cfg_n` shown as it is; a read cut by a carrier reset performed or refused; no tap bank word but the one being written changes under a reset spread over 6.0 ns | bench `test=cfg_reset_command`, `test=carrier_reset_read`, `make sim-bank` |
| Starting utilization | 54% per partition | 54.0% on the outline of plan 11.2; the floorplan check fails outside 53% to 55% | `make check-floorplan-fdc_branch` in the CI dry run on `0974ed7` (r17's settings) |
| Top channels | at most 25 um | 20 um channels, 20.8 um at the south edge; the east strip is 40 um (port registers, not a channel) | run t32 |
| Static IR drop | at most 3% per rail, both levels | sum 0.289% (VDD), 0.315% (VSS) | `make ir-sum` on sign-off `ir` of r17, t32 |
| SRAMs | 12 | 12 (three per partition) | synthesis |
| Cells | partition at most 132,000 | 62,394 synthesized (with ABC's buffers) | sign-off `size` on r17 |
| Scan shift through every chain | all chains | 2 partition and 9 top chains pass on the final netlists | `make scan-shift-LEVEL` on r17, t32 |
| Mutants (sign-off) | 85% of 30, 70% of 20 | pass at both levels (partition 96.7% and 90%, top 90% and 90%); the survivors are those of release 1.4, answered in records m01 and m02 | sign-off `mutants` on r17, t32 |
| Coverage (sign-off) | 90% lines and branches | pass at both levels | sign-off `coverage` on r17, t32 |
| Slew, capacitance, fanout | 0.75 ns and 0.2 pF (constraints), library fanout | **fail** at both levels: partition 21 pins over the transition limit and 25 over 0.2 pF (r16: 9 and 22); top 8 pins over 0.2 pF (t31: 10), the partitions' clock delay buffers, 3 nets of the tree builder and 1 reset tree net, and none over the transition limit | sign-off `electrical` on r17, t32 |
| Clock-pin slew (sign-off) | 150 ps at typical | pass: worst 57.15 ps | sign-off `clocks` on t32 |
| Port skew (sign-off) | 0.5 ns carriers, 1.2 ns `clk_cfg`, 0.6 ns `scan_clk` | pass: `clk_c0` 0.028 ns, `clk_c1` 0.147 ns, `scan_clk` 0.160 ns in mode shift (slow) | sign-off `clocks` on t32 |
| DRC and LVS | clean | pass at both levels | sign-off `drc`, `lvs` on r17, t32 |
| Antennas | kit rules | sign-off `antenna` passes at both levels; the stricter copy of the deck passes: 2 gates marked, at 200.9 (Metal1 to Metal4) against the rule's 200 and the allowance of 220, on a net inside the partition | sign-off `antenna`; `make antenna-check` on t32 |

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

Code that the release layout no longer runs stays in the tree, outside the
build and CI, each piece with the commit at which it runs:

| File | What it is | Runs at |
|---|---|---|
| `flow/retired/eco_port_buffers.tcl` | the ECO's buffer beside a clock port (trial e10, record r16) | `a1e2795`, inside `flow/scripts/eco.tcl`, where a level's ECO settings set `eco_port_buffers` |
| `flow/retired/eco_sram_diodes.tcl` | the ECO's diode at named SRAM input pins (releases up to 1.6) | `5ad1f03`, inside `flow/scripts/eco.tcl`, where a level's ECO settings set `eco_sram_diode` |
| `runs/p13_trial.patch` | trial p13 (record r02) | applies at `da15041` |
| `runs/p16_trial.patch` | trial p16 (record p16) | applies at `f9f769e` |
| `runs/p21_trial.patch` | trial p21 (record p21) | applies at `716c08d` |
| `runs/p26_trial.patch` | trial p26 (record p26) | applies at `2ce2464` |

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
bash .ci/run                # the test command: everything CI runs (29 minutes in the last dry run, on commit 3868243; record i02 gives where the time goes)
```

Every build goes to `build/` (`BUILD=` moves it). A stage reruns when the
content of its inputs changes. At 8 threads the partition's stages took
150 minutes in all (r17: detailed routing 75 and the ECO 35 of them), the
top's stages 74 minutes (t32), the partition's sign-off 55 minutes beside
the top's flow (r17) and the top's sign-off 30 minutes beside the strict
antenna deck (t32). `make signoff` took 211 minutes in the release run r13
at 6 threads.
