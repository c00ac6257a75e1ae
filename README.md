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

The picture shows the routed partition of run r02: history copies A (north-west) and B
(south-west), the tap bank (north-east), the logic between them and the
TopMetal1 straps. The routed top is in `runs/gridley_fdc_routed.png`.

## Status

The design is **not signed off**. The last whole run (partition r03, top
t16, record r03) took every closure change through the flow to GDS at both
levels. Its flow files are those of commit `8524cd4`, and the figures below
come from it unless a row names another run.

- The sign-off command's run on r03 ended SIGNOFF FAIL. The reset tree
  script had named each tree net after its driving buffer, which a Verilog
  netlist cannot hold, so every check that reads the netlist written from
  the layout (equiv, structure, crossings, power, IR, gate-level bench) and
  the extraction check of the 647 tree nets failed. Commit `ca251a4` fixes
  the naming. Run r04 from that commit was started and has not reached
  sign-off.
- DRC, LVS, placement, routing, antennas, the grid, clocks, constraints,
  electrical, size (62,665 cells against 132,000), mutants and coverage
  passed on r03.
- The partition misses setup by 0.750 ns at the slow corner and maximum RC
  on the first product stage of the sparse update (97 endpoints, TNS
  -9.247 ns). The coefficient write that missed by 1.524 ns in r02 now has
  its register stage (record p14). A split of the products (trial p16) moved
  the miss into the sum stage and was not taken.
- On t16 the sign-off command was run for slack, clocks and electrical
  only. Clocks and electrical pass, setup passes (+0.123 ns), and hold in
  mode shift misses by 0.013 ns on seven input paths, which the ECO stage
  (mode func only) left. The other checks, flat timing, the clock-tree
  check, scan shift and the IR sum were not run on t16.

Every known miss stands in `signoff/pending`. Work in progress is listed
there and in the records of `runs/`.

## Targets and results

The table gives each target of the specification, the result measured and
the run that gave it. Bench runs are named by their plusargs (`make sim`),
layout runs by their entry in `runs/runs.rst`, sign-off figures by the
check of `signoff run` on that run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, carrier domains | 133 MHz (7.518 ns) | partition setup -0.750 ns (slow, max RC), not met; top +0.121 ns in the flow's extraction | sign-off `slack` on r03; flow final and ECO of t16 |
| Throughput | 1 sample per branch every 4 cycles | 4 cycles, every branch | bench `test=workload` |
| Receive-to-output latency | fixed, equal, at most 16 cycles | 15 cycles in every branch and at every polarization phase | bench `test=workload`, `test=phases` |
| Symbol error to updated taps | at most 12 cycles | 3 to 6 cycles (cycle table, plan 4.2) | bench, every run |
| Stop-restart run, 40,000 cycles | carrier 0 no mismatch; carrier 1 bit-exact, first output within 1,100 cycles | 0 mismatches on RTL and on the final netlists of r02/t12; first valid output 1,014 to 1,018 cycles after the acknowledge | bench `test=stop_restart`, `make sim-gate` (record g01) |
| Hold, all functional clocks | met at fast | partition met (sign-off); top +0.003 ns func and +0.030 ns shift at global route | sign-off `slack` on r03; flow of t16 |
| Recovery and removal, every reset pin | met, both modes, all corners | partition met; flat recovery -0.770 ns into the partitions on r02/t12; reset trees built since (record p15), flat check not run on r03/t16 | sign-off `slack` on r03; `make flat-timing` on r02, t12 |
| Skew per carrier domain | at most 0.7 ns | top registers clk_c0 0.129 ns, clk_c1 0.229 ns at global route (estimate); 0.690 and 0.764 ns on r02/t12 by the clock-tree check | flow of t16; `make clock-tree-check` on r02, t12 |
| Insertion delay | at most 5.1 ns | partition registers 3.87 to 4.22 ns at global route (estimate) | flow of t16 |
| Starting utilization | 54% per partition | 53.7% (2024.64 x 1028.16 um, fixed outline) | run r03 |
| Top channels | at most 25 um | 20 um channels; the east strip is 40 um (it holds the port registers, not a channel) | run t16 |
| Static IR drop | at most 3% per rail, both levels | sum 0.359% (VDD), 0.335% (VSS): partition 0.116% and 0.130%, top 0.243% and 0.205% | `make ir-sum` on the sign-off `ir` of r02, t12 |
| SRAMs | 12 | 12 (three per partition) | synthesis |
| Cells | partition at most 132,000 | partition 62,665 logic cells (65,440 with buffers); plan 11.1 gives the corrected planned size | sign-off `size` on r03 |
| Scan shift through every chain | all chains | 2 partition chains and 9 top chains pass on the final netlists | `make scan-shift-LEVEL` on r02, t12 |
| Mutants (sign-off) | 85% of 30, 70% of 20 | top 28 of 30 and 18 of 20; partition 28 of 30 and 15 of 20 | `make ci-signoff` |
| Coverage (sign-off) | 90% lines and branches | partition 99.4% and 98.6%; top 98.5% and 97.6% | `make ci-signoff` |
| DRC and LVS | clean | partition pass on r03; top pass on t12 (not run on t16) | sign-off `drc`, `lvs` on r03; r02, t12 second runs |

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
content of its inputs changes. `make signoff` takes about two hours.
