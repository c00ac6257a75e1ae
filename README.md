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

![placed partition](runs/fdc_branch_placed.png)

The picture shows the placed partition: history copies A (north-west) and B
(south-west), the tap bank (north-east), the logic between them and the
TopMetal1 straps.

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed. The partition has been taken once through clock tree, routing,
fill and GDS (run r01); the top has not, and no full `signoff run` exists
yet, so the layout and timing sign-off items are open. The RTL is not frozen. The
open items stand in `signoff/pending` with their figures:

- placed setup at the slow corner misses the goal of -0.38 ns: partition
  -0.876 ns (run p10; -0.387 ns in p07), top -3.805 ns (run t06, the hub's
  bridge and basis logic spread beyond its guides);
- the partition has 61,053 logic cells against the size bar of 54,000;
- the top's `levels` check waits for a whole sign-off run of the partition.

On the routed partition the sign-off command's layout and timing checks pass
except setup (-0.577 ns at the slow corner, equalizer product stage) and
electrical (seven SRAM read-data pins over their capacitance limit, 98 ports
without a buffer); DRC and LVS were not run (record r01).

The project's own checks that stand in for what the sign-off command does not
measure (scan shift simulation, clock insertion and skew across the levels,
flat timing across the hierarchy, the IR-drop sum of the two levels) need the
routed top and have not been written yet.

## Targets and results

The table gives each target of the specification, the result measured so
far and the run that gave it. Bench runs are named by their plusargs
(`make sim`), layout runs by their entry in `runs/runs.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, carrier domains | 133 MHz (7.518 ns) | placed WNS -0.876 ns partition, -3.805 ns top; routed partition -0.577 ns; not signed off | runs p10, t06, r01 |
| Throughput | 1 sample per branch every 4 cycles | 4 cycles, every branch | bench `test=workload` |
| Receive-to-output latency | fixed, equal, at most 16 cycles | 15 cycles in every branch and at every polarization phase | bench `test=workload`, `test=phases` |
| Symbol error to updated taps | at most 12 cycles | 3 to 6 cycles (cycle table, RTL write-back assertions) | bench, every run |
| Stop-restart run, 40,000 cycles | carrier 0 no mismatch; carrier 1 bit-exact, first output within 1,100 cycles | 0 mismatches; bit-exact; 1,021 cycles | bench `test=stop_restart` |
| Setup and hold, all functional clocks | met, slow and fast, with OCV | routed partition: setup -0.577 ns (slow), hold +0.005 ns (fast); top not routed | run r01 |
| Recovery and removal, every reset pin | met, both modes, all corners | routed partition: recovery +1.39 ns (slow), removal +0.329 ns (fast); top not routed | run r01 |
| Skew per carrier domain | at most 0.7 ns | partition alone 0.328 ns; across partitions not measured | run r01 |
| Insertion delay | at most 5.1 ns | partition alone about 2.19 ns derated (budget 2.5 ns); top not built | run r01 |
| Starting utilization | 54% per partition | 53.9% (2012.16 x 1020.60 um) | run p10 |
| Top channels | at most 25 um | 20 um channels, 25 um east strip | run t06 |
| Static IR drop | at most 3% per rail | not measured | open |
| SRAMs | 12 | 12 (three per partition) | synthesis |
| Cells | about 86,000 | 262,663 logic cells (4 x 61,053 + 18,451) | synthesis, plan 11.1 |
| Mutants (sign-off) | 85% of 30, 70% of 20 | top 27 of 30 and 18 of 20; partition 28 of 30 and 15 of 20 | `make ci-signoff` |
| Coverage (sign-off) | 90% lines and branches | passed | `signoff run --only coverage` |
| Sign-off subset at both levels | lock, design, bench | passed | `make ci-signoff` |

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
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3, the IHP
SG13G2 kit in `$PDK_ROOT` and the platform files in `$FLOW_HOME`, and the
machine's sign-off command `signoff`, which is the project's sign-off. Only a
`SIGNOFF PASS` from it counts as signed off.

## Use

```
make sim                    # testbench, every run, on the RTL
make xcheck                 # four-state check of control outputs after reset
make place-fdc_branch       # partition: synthesis to detailed placement
make place-gridley_fdc      # top level on the placed partition's views
make ci-signoff             # sign-off subset run in CI, and --early on each level
bash .ci/run                # the test command: everything CI runs (18 minutes on this machine)
```

Every build goes to `build/` (`BUILD=` moves it). A stage reruns when the
content of its inputs changes.
