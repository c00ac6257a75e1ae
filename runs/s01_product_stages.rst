==========================================
s01: single-cycle products at synthesis
==========================================

The first partition RTL formed every product in one cycle, as the first
cycle table planned. It was synthesized to the slow library and timed in
OpenROAD with ideal clocks after ``repair_design``, with a 7.518 ns clock,
0.226 ns uncertainty and a 5% late derate. No placement was run.

Every multiplier stage missed the clock. The worst endpoints were the
equalizer products (a 16x16 multiply behind a 4:1 operand mux) and the sparse
update e * V (12x20).

=============================== ============
Stage                           Delay (ns)
=============================== ============
equalizer h * s                 9.25
sparse update e * V             8.95
other product stages            8.6 to 8.9
available (period less margins) about 7.07
=============================== ============

Splitting the operands into registered halves inside the old schedule
brought the worst stage from 15.44 to 12.56 ns with the synthesis script of
the time and left every multiplier stage above 8 ns. The schedule itself had
no room, so the plan's cycle table was changed: every product is formed in
two register stages, the receive latency grew from 13 to 15 cycles (limit
16), and the equalizer's loop delay from 2 to 3 symbols, so both adaptation
loops are now three symbols. The reference model and the bench followed the
new table and pass bit-exact on the new RTL.
