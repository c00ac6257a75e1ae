=============================================
p03, p04: ABC's wire-load sizing (partition)
=============================================

The partition on the two-stage product RTL placed at -1.703 ns (p03) and
-1.571 ns (p04) with 66,813 buffers in the synthesized netlist, as many as
logic cells. The ABC script sized with ``stime -c``, ``buffer -c``,
``upsize -c`` and ``dnsize -c``. With ``-c`` ABC takes the Liberty wire-load
model chosen by design area, which at 1.3 mm2 of cells puts a buffer after
almost every gate.

The same RTL, synthesized without ``-c`` and timed at synthesis with ideal
clocks after ``repair_design``, had its worst stage at 5.81 ns against
11.92 ns with it. The flow now sizes without ``-c``.

========================= ============ ============ ============
Synthesis                 Logic cells  Buffers      Worst stage
========================= ============ ============ ============
ABC with -c               62,981       66,469       11.92 ns
ABC without -c            62,902       2,751        5.81 ns
========================= ============ ============ ============

Placed, the run without ``-c`` (p05) ended at -2.064 ns. All but five
endpoints were within 0.1 ns, and the rest ended at the equalizer's
coefficient operand registers (record p05).
