==============================================
p20: error registers kept apart in synthesis
==============================================

The RTL gives each copy of the sparse update its own error register, to
share out the load of e[n] (``fdc_sparse_update.sv``). Synthesis merges
equal registers, and these three (two sparse update copies and the
equalizer's) have the same data and enable, so one register fed both
copies' Booth digits and the equalizer's LMS rows. After the tree stage
on p18's placement (record p19, test C) the worst path started at that
register (``u_equalizer.e_re[8]`` to a sparse update product, -0.705 ns).

Trial p20 marked the registers with Yosys's ``keep`` from the front end to
the flop mapping, and took the mark off after it, so that the flops stay
free for the layout's repair. The trial's synthesis script read a list of
the wires that the registers drive. The netlist then had 4,433 flops
against 4,385 (the two copies' 24 bits each), 56,995 cells, and none of
the registers in the list of kept cells. The run went to detailed
placement with ``make place-fdc_branch THREADS=4``, on the old outline
(2024.64 x 1028.16 um), from commit ``6466865`` with the change.

The groups' worst slack was read by ``scripts/slack_groups.tcl`` at the
slow corner.

=================================== ========== ==========
Figure                              p18        p20
=================================== ========== ==========
synthesis, cells                    57,416     56,995
synthesis, flops                    4,385      4,433
placed cells                        72,769     70,745
setup WNS (ns)                      -0.429     -1.267
setup TNS (ns)                      -10.4      -82.5
sparse update products (ns)         -0.429     -0.340
estimate products (ns)              +0.007     -0.263
equalizer LMS products (ns)         -0.161     -0.313
equalizer ``coef_h`` (ns)           -0.355     -1.267
shadow set (ns)                     +0.030     -0.289
=================================== ========== ==========

The sparse update's products gained 0.09 ns, and the equalizer's
coefficient write lost 0.9 ns with 121 failing endpoints. That write
selects one of four coefficient registers by ``stage[14]`` to ``stage[16]``,
adds the step, saturates and writes, all in one cycle, and its slack has
ranged from +0.031 to -1.267 ns between placements of unchanged RTL
(records p18 and p20). It is the most placement-sensitive group of the
partition, and a register stage ahead of its select, with a bypass of a
write in the same cycle like the sparse update's (plan, Section 4.2), is
its likely cure. Neither was done here.

Outcome
=======

Not taken. The change is not in the flow. Whether the duplication helps
can only be judged once the coefficient write no longer dominates the
placement.
