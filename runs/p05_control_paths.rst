==================================================
p05 to p07: late paths into the equalizer operands
==================================================

Run p05, the first with ABC sizing without ``-c``, placed the partition at
-2.064 ns. The violators all ended at the operand registers of the shared
equalizer product, and started at partition input ports:

.. code-block:: text

   -2.108  u_equalizer.u_tap_product.coef_sum   <- ctl_cmd
   -0.645  u_equalizer.u_tap_product.coef_re    <- ctl_freeze
   -0.090  u_estimate.coef_q                    <- ctl_cmd
   -0.080  u_equalizer.lms_ii_low               <- u_equalizer.e_im

The operands take the live set's next value, which goes through the swap
and register-write muxes, and the agent's controls arrived 2.5 ns after the
clock straight into that logic. The partition now registers its ``ctl_*``
inputs (p06). Its repair then started from -3.586 ns at the same endpoint,
now from the receive pin: the swap of an idle branch was decided with the
pin's ``rx_valid`` in the same cycle, and a 17-bit pre-add sat behind the
masks. That swap is now taken one cycle after it is decided, and the pre-add
of that operand moved into the product stage (p07). Run p07 started repair
at -0.914 ns and ended at -0.387 ns, with every remaining violator in the
h_0 product, whose coefficient comes straight from a register. Its pre-add
went back to the operand load for run p08. That run ended at -0.594 ns with a
different set of endpoints (the sparse coefficient write and the w operand
preload, both from ``u_sparse_update``), all between -0.4 and -0.6 ns, so the
placements of p07 and p08 differ by more than the change itself. The goal of
-0.38 ns at placement is missed by 0.007 ns (p07) and 0.214 ns (p08).

====== ========================================= ========= ========= ==========
Run    Change                                    WNS (ns)  TNS (ns)  Hold (ns)
====== ========================================= ========= ========= ==========
p05    ABC without -c                            -2.064    -21.5     -0.546
p06    ctl_* registered at the partition edge    -2.572    -66.3     -0.533
p07    idle swap registered, late pre-add        -0.387    -5.3      -0.525
p08    h_0 pre-add back on the operand load      -0.594    -55.9     -0.385
====== ========================================= ========= ========= ==========

The bench passed bit-exact after each RTL change. Hold is at the fast corner
with ideal clocks and is left to the clock tree stage.
