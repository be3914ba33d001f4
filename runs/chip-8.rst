chip-8: bank read data at the capture flop
==========================================

A 512x64 read takes 6.7 to 6.8 ns from A_CLK to A_DOUT at the slow corner with
its load, which leaves about 1 ns of the cycle after uncertainty and the scan
flop's 0.36 ns setup. The runs between chip-4 and chip-8 tried three forms of
the capture flop's input and one placement constraint:

======  ===============================================  ========  ============================================
Run     Change                                           WNS (ns)  Worst path
======  ===============================================  ========  ============================================
chip-4  reset and bypass mux in front of the flop        -0.59     A_DOUT to capture, a22oi and o21ai
chip-5  bypass flop added, one mux in front              -1.79     BIST compare, cells pushed out of the
                                                                   crowded bank channel
chip-6  one mux in front, TRACKED_WRITES = 8             -1.10     A_DOUT to capture, a22oi_1 far from the flop
chip-7  capture flops fenced at the pin edge             -1.71     core reset to the crossbar's read words
chip-8  no logic in front, bypass after the flop,        -0.07     mirror engine h_first to d_valid
        read words without reset, fence kept
======  ===============================================  ========  ============================================

chip-5 showed that 512 more flops in the bank channels push the BIST compare
logic far from its flops, so the bypass stays combinational. chip-6 and
chip-7 showed that the mux in front of the flop, even fenced, is placed where
the bypass source pulls it, and drives a long wire. The capture flop now takes
A_DOUT with nothing in front, the test-mode bypass is selected after it, and
the flops are fenced into a 14 um strip just outside each bank's 10 um
keep-out along its pin edge. chip-7 also showed the core reset reaching the
crossbar's 256 response-word flops along the crossbar's whole length; those
words are read only with their valid bit, so they lost their reset.

Note that in test mode the capture flops take the macro's output, which is
unknown to a pattern generator, so they must be masked in scan capture.

::

  place: 64 capture flops fenced at u_core.u_buffer_crossbar.u_bank7.u_macro
  wns max -0.07
  tns max -0.07
  Design area 2991044 um^2 51% utilization.

Not run: the clock tree and routing of this placement. Hold is not repaired
at placement; -2.94 ns at the SATA PHY inputs waits for the clock tree.
