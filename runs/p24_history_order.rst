=====================================================
p24: history word in the order of its select
=====================================================

In run r06 the read path of history copy B missed setup by 0.677 ns after
the tree, with the SRAM clock 0.43 ns ahead of the latest register:

.. code-block:: text

   u_history.g_copy[1].u_sram.u_sram/A_DOUT[19]   5.396   6.833
   wire45142/X (sg13g2_buf_4)                     0.163   6.996
   _096781_/Y (sg13g2_a22oi_1)        65.9 fF     0.732   7.728
   place30839/X (sg13g2_buf_2)                    0.392   8.120
   _096782_/Y (sg13g2_o21ai_1)       100.9 fF     0.802   8.922
   place30063/X (sg13g2_buf_8)                    0.383   9.305
   sample[47]$_DFF_PN0_/D                                 9.306
   slack (VIOLATED)                                      -0.677

The macro's read takes 5.4 ns of the 7.5 ns period at the slow corner. Its
data pins run in bit order along the 784 um edge, and the basis select of
one sample bit took the linear, cubic and quintic fields from pins up to
550 um apart (for example ``A_DOUT[63]``, ``[39]`` and ``[19]`` for I bit
11), so each bit's select gathered three long wires before the register.

The word is now stored so that the three fields of each sample bit lie on
neighbouring pins (plan, Section 4.3). The order is wiring at the macro's
data pins. ``make sim`` passed its 13 runs on the change.

Runs p25 (shrunk outline of r06) and p24 (freeze outline, record p23) were
placed with ``make place-fdc_branch THREADS=6`` and read as in p23.

=================================== ========== ========== ========== ==========
Figure                              r06        p25        p23        p24
=================================== ========== ========== ========== ==========
outline                             shrunk     shrunk     freeze     freeze
storage order                       fields     select     fields     select
placed WNS (ns)                     -1.041     -1.345     -0.429     -0.663
placed TNS (ns)                     -7.5       -62.6      -10.4      -6.5
history SRAM read (ns)              -0.506     n/a        -0.197     +0.268
complex product ``k2_high`` (ns)    -1.041     n/a        -0.059     -0.595
sparse update products (ns)         -0.032     n/a        -0.429     -0.663
equalizer LMS products (ns)         n/a        n/a        -0.161     -0.484
equalizer ``coef_h`` (ns)           -0.200     n/a        -0.355     -0.132
=================================== ========== ========== ========== ==========

On the freeze outline the read path gained 0.47 ns, as much as the SRAM
clocks ran further ahead in run r05, and it is no longer among the worst
groups. The other groups moved by up to 0.5 ns either way with a netlist
that differs only in the select's wiring, which is the spread that one
placement of this partition has shown before (records p18, p20, p21). The
design takes the change. Only placement was run. The groups of p25 were not
read.
