=====================================================
p22: delay target and unit-wise mapping in synthesis
=====================================================

The partition's worst paths after placement are products and sums of 40 to
50 cells, such as the equalizer's complex product (``k2_high``, -1.041 ns in
run r06) and its sum stage (+0.049 ns, 40 cells). Their final adders come
out of ABC as carry chains, although Yosys maps them as Kogge-Stone trees.
This record checks whether synthesis gave these paths a delay target.

Delay target
============

The flow called ``abc -script FILE -D 6500``. Yosys replaces ``{D}`` only in
its own scripts, so the script's ``map -B 0.9`` never saw a target. The
flow's input to ABC was kept with ``abc -nocleanup`` and mapped again with
``yosys-abc``:

=============================== ============ ============ ============ ==========
Script                          Mapped area  Sized area   ABC delay    Netlist
=============================== ============ ============ ============ ==========
flow (``map -B 0.9``)           484,423      502,538      4,726 ps     flow's
``map -D`` 2000 to 5500         484,423      n/a          n/a          identical
``map -D 20000``                474,777      n/a          n/a          smaller
ABC's delay script              493,495      515,851      5,728 ps     n/a
=============================== ============ ============ ============ ==========

ABC's delay script is the sequence ``&dch``, ``&nf``, ``&syn2``, ``&if -g``,
``&synch2``, ``&nf``. Every target from 2,000 to 5,500 ps printed ``Cannot
meet the target required times`` and gave the same mapping (50,482 gates)
as no target. ABC's delay is at the slow corner with the flow's driving
cell and output load and without wires. Before sizing, ABC reports 16.2 ns,
which comes from unbuffered control nets of up to 459 loads. Syntheses
with ``map -D 5500`` and ``map -D 4800`` in the flow's script gave the same
57,416 cells and 781,063 um2 as the flow's netlist. The option and its
setting were removed, and the script's comment now says that the script
maps for delay with area recovery up to the netlist's critical delay.

Units mapped apart
==================

Run p22 kept the RTL's modules through ABC (``synth_hierarchy 1``, as at the
top), so that each unit's area recovery stops at its own critical delay, and
placed the partition on the outline of that time (1945.92 x 982.80 um) with
``make place-fdc_branch THREADS=6``.

============================ ============ ============
Figure                       r06 (flat)   p22
============================ ============ ============
synthesis, cells             57,416       65,415
synthesis, area (um2)        781,063      865,516
starting utilization         54.0%        58.6%
placed WNS (ns)              -1.041       -1.690
placed TNS (ns)              -7.5         -15.6
worst group                  main k2_high tap k2_high
============================ ============ ============

Mapping the units apart cost 11% of area and 0.65 ns, and at 58.6% the
freeze outline would start above the floorplan check's limit. It was not
taken. The later stages of p22 were not run, and neither delay target was
placed.
