=========================================================
r04: whole sign-off of the partition with renamed nets
=========================================================

Run r04 rebuilt the partition of commit ``ca251a4`` from its detailed
placement (the placement of run r03, with the reset tree's nets named apart
from their buffers) through the tree, routing, the final stage, the ECO and
the GDS, with ``make gds-fdc_branch THREADS=8``. The sign-off command then
ran every check on it with 4 cores (``signoff run signoff/fdc_branch.toml
-j 4 -D level=build/fdc_branch``, a clone of ``ca251a4`` with its own
pending list). The top was not run on r04.

Flow
====

================================ ========== ==========
Figure                           final      ECO
================================ ========== ==========
setup WNS, slow (ns)             -0.840     -0.908
setup TNS (ns)                   -21.4      -7.0
hold WNS, fast (ns)              +0.012     +0.040
slew / capacitance pins          2 / 0      2 / 0
cells added, nets routed again   n/a        4, 567
================================ ========== ==========

The ECO's sizing lowered TNS and worsened WNS by 0.068 ns. The two slew
pins are the clock pins of the history SRAMs.

Sign-off
========

.. code-block:: text

   PASS  design, size, structure, placement, equiv, crossings, grid,
         parasitics, corners, lvs, bench, power, antenna, macros, ir,
         constrained, exceptions, clocks, sdc, coverage, drc, gatesim,
         mutants, goals
   OPEN  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst
           u_history.g_copy[0].u_sram.u_sram/A_CLK 0.6339 ns (at most 0.5952)
           (and the same two pins at typ and fast, in both modes)
   OPEN  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -0.90798 ns,
           u_sparse_update.g_copy[1].step_im_q[7] to
           u_sparse_update.g_copy[1].product_ii_high[23]; 56 of 8964
           endpoints miss, by 7.043 ns in all
   FAIL  record       13 of 17 items passed (figures of r02, run without --record)
   SIGNOFF FAIL fdc_branch (not signed off)

The renamed tree nets cured everything that r03's netlist stopped: equiv,
structure, crossings, power, ir, gatesim and parasitics pass. DRC (3 of 3,
2,493 s), LVS and antennas pass. Hold passes at +0.039 ns.

Causes
======

- **Clock-pin slew.** One buf_16 of the tree drove both history SRAMs,
  which stand at the partition's west edge 770 um apart, from a point
  midway (897 um to each pin), over 0.34 pF of wire. The tree stage now
  buffers any SRAM clock pin farther than 150 um from its driver, halfway
  along (record p19).
- **Setup.** The same product stage as in r03. The partial products from
  Booth digits (record p18) placed it at -0.429 ns. r04's SRAM read path
  had +0.007 ns after the tree, with eleven delay buffers (1.1 ns) ahead of
  the SRAM clocks (record p19).
