=====================================================
p23: the partition on its freeze outline
=====================================================

Commit ``936986a`` shrank the partition from its freeze outline (2024.64 x
1028.16 um) to 1945.92 x 982.80 um, and the top with it, so that the Booth
netlist of record p18 started at 54% again instead of 49.5%. The release
run r05 placed that netlist at -1.041 ns, and run r06 reproduced the
figure. Record p18 had placed the same netlist on the freeze outline at
-0.429 ns.

Run p23 placed the netlist of commit ``a904162`` (the same RTL and flow as
r06, freeze outline) with ``make place-fdc_branch THREADS=6``. Its groups
were read by ``scripts/slack_groups.tcl`` from the placed database, and they
equal p18's figure for figure, so placement repeats on one outline, netlist
and thread count.

=================================== ========== ==========
Figure                              r06        p23
=================================== ========== ==========
outline (um)                        1945.92 x  2024.64 x
                                    982.80     1028.16
starting utilization                54.0%      49.5%
placed utilization                  63.2%      58.6%
placed WNS (ns)                     -1.041     -0.429
placed TNS (ns)                     -7.5       -10.4
complex product ``k2_high`` (ns)    -1.041     -0.059
history SRAM read (ns)              -0.506     -0.197
sparse update products (ns)         -0.032     -0.429
equalizer ``coef_h`` (ns)           -0.200     -0.355
=================================== ========== ==========

The ``k2_high`` and SRAM figures come from a query of the same kind on the
named registers, with ideal clocks as at placement. The groups move by up
to 0.4 ns either way between the two placements, and the worst moves by
0.6 ns. The architecture fixes both
outlines at the freeze, and a later netlist moves the utilization, so the
freeze outlines are back in the settings and the floorplan check now fails
only a start above 55%. The later stages of p23 were not run. The top's
outline is again 2350.08 x 4213.44 um, and it was not placed in this run.
