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

The picture shows the routed partition: history copies A (north-west) and B
(south-west), the tap bank (north-east), the logic between them and the
TopMetal1 straps. The routed top is in `runs/gridley_fdc_routed.png`.

## Status

The design is **not signed off**. Both levels have been taken through the
whole flow to GDS once (partition run r02, top run t12), and the sign-off
command has been run in full on both: the last whole run of each ends SIGNOFF
OPEN (record r02). The RTL is frozen at
commit `c1972b2` (plan section 12). Every miss stands in `signoff/pending`
with its figure:

- setup at the slow corner: the partition misses by 1.524 ns at maximum RC
  on the sparse coefficient write (the saturated add of the update feeds the
  live set's next value and the operand loads in one cycle), and the top by
  0.409 ns on the basis generator's product stage;
- hold at the fast corner on nine SRAM data inputs of the partition
  (-0.042 ns);
- electrical: 17 pins over the slew limit and 24 over the capacitance limit
  in the partition, on nets that routing lengthened after repair;
- the partition has 63,002 logic cells against the size bar of 54,000;
- the top's `levels` check waits for a partition run that passes;
- flat timing across the hierarchy misses recovery by 0.770 ns where the
  carrier reset enters the partitions, and hold in mode shift by 2.05 ns;
- the `clk_c1` skew is 0.764 ns against 0.7 ns;
- in mode shift the top misses hold by 2.055 ns on the crossings (timed as
  `scan_clk` paths, and repaired by the flow in mode func only) and output
  hold by 0.972 ns on `reg_rdata`, and the `scan_clk` port skew is 1.55 ns
  against 0.6 ns.

DRC and LVS pass at both levels; the top takes the partition, whose own run
passed DRC and LVS, as a black box (record r02).

Placed timing now meets the goal of -0.38 ns at both levels (partition
-0.193 ns, run p12; top -0.018 ns, run t12).

## Targets and results

The table gives each target of the specification, the result measured and
the run that gave it. Bench runs are named by their plusargs (`make sim`),
layout runs by their entry in `runs/runs.rst`, sign-off figures by the
check of `signoff run` on that run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, carrier domains | 133 MHz (7.518 ns) | setup -1.524 ns partition, -0.409 ns top (slow, max RC); not met | sign-off `slack` on r02, t12 |
| Throughput | 1 sample per branch every 4 cycles | 4 cycles, every branch | bench `test=workload` |
| Receive-to-output latency | fixed, equal, at most 16 cycles | 15 cycles in every branch and at every polarization phase | bench `test=workload`, `test=phases` |
| Symbol error to updated taps | at most 12 cycles | 3 to 6 cycles (cycle table, plan 4.2) | bench, every run |
| Stop-restart run, 40,000 cycles | carrier 0 no mismatch; carrier 1 bit-exact, first output within 1,100 cycles | 0 mismatches; bit-exact; 1,019 cycles | bench `test=stop_restart` |
| Hold, all functional clocks | met at fast | partition -0.042 ns (9 SRAM data inputs), top -0.064 ns | sign-off `slack` on r02, t12 |
| Recovery and removal, every reset pin | met, both modes, all corners | each level alone met; flat recovery -0.770 ns into the partitions | sign-off `slack`; `make flat-timing` on r02, t12 |
| Skew per carrier domain | at most 0.7 ns | clk_c0 0.690 ns, clk_c1 0.764 ns (not met) | `make clock-tree-check` on r02, t12 |
| Insertion delay | at most 5.1 ns | clk_c0 3.492 ns, clk_c1 4.101 ns | `make clock-tree-check` on r02, t12 |
| Starting utilization | 54% per partition | 53.8% (2024.64 x 1028.16 um) | run p12 |
| Top channels | at most 25 um | 20 um channels, 25 um east strip | run t12 |
| Static IR drop | at most 3% per rail, both levels | sum 0.359% (VDD), 0.335% (VSS): partition 0.116% and 0.130%, top 0.243% and 0.205% | `make ir-sum` on the sign-off `ir` of r02, t12 |
| SRAMs | 12 | 12 (three per partition) | synthesis |
| Cells | about 86,000 | 271,422 logic cells (4 x 63,002 + 19,414) | synthesis, plan 11.1 |
| Scan shift through every chain | all chains | 2 partition chains and 9 top chains pass on the final netlists | `make scan-shift-LEVEL` on r02, t12 |
| Mutants (sign-off) | 85% of 30, 70% of 20 | top 28 of 30 and 18 of 20; partition 28 of 30 and 15 of 20 | `make ci-signoff` |
| Coverage (sign-off) | 90% lines and branches | partition 99.4% and 98.6%; top 98.5% and 97.6% | `make ci-signoff` |
| DRC and LVS | clean | pass at both levels (the top with the partition, clean in its own run, as a black box) | sign-off `drc`, `lvs` on r02, t12 (second runs) |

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
make views-fdc_branch       # partition hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)
make gds-gridley_fdc        # top level on the routed partition's views
make signoff                # both levels to GDS, the sign-off command and the own checks
make ci-signoff             # sign-off subset run in CI, and --early on each level
bash .ci/run                # the test command: everything CI runs (27 minutes here)
```

Every build goes to `build/` (`BUILD=` moves it). A stage reruns when the
content of its inputs changes. `make signoff` takes about two hours.
