backend-6: layout b32, the SRAM input slew margin in the ECO, and the fill density over the PHYs
================================================================================================

Layout b32 is the flow of commit 2739b12 run from synthesis to GDS at four
threads on a clean build folder. Up to routing it is layout b30 again: the
same 39,061 cells after synthesis, and the same slack at every stage
(placement, clock tree, global route, routed: setup +0.494 ns, fast-corner
hold +0.059 ns). The rebuild of b30 by the flow of commit 499ae6b, made
first on the same machine, gave the same figures and the same ECO round,
so the layout repeats at a fixed thread count.

The slew margin for SRAM inputs
-------------------------------

On b30 the sign-off command found one pin over its slew limit at the slow
corner: bank 2's A_DIN[34], 0.636 ns against 0.595 ns (run signoff-3). The
router's extraction of the same layout, read back with the ECO's own
timing, put it at 0.586 ns, under the limit, so the ECO counted no miss
there. Its net is driven by a channel register of the smallest scan flop,
sg13g2_sdfrbpq_1, with 0.067 pF of load: the SRAM pin, a capture flop, and
a 324 um branch to a slew buffer that the routed design's repair had put
in. On the routed design before the ECO it read 0.623 ns, and the ECO's
repair_design, which judges nets by its own estimate once the incremental
route has started, took it only to 0.586 ns.

Every other SRAM input of the 3,166 reads at most 0.35 ns in the router's
extraction (probe of b30's ECO output, slew_max of every SRAM input pin).
So the ECO of commit 2739b12 counts an SRAM input above 0.53 ns, which is
the 0.595 ns limit over the sign-off command's maximum RC of 1.12 times the
extraction, as a miss, and gives the pin's driver the next larger size of
its cell. On b30's ECO output, sizing that flop to sg13g2_sdfrbpq_2 took
the pin from 0.586 ns to 0.324 ns on the same wires.

The ECO on b32:

::

  eco: score -0.040 with 4 electrical misses
  eco: round 1 repairs 3 electrical misses and 1 SRAM inputs, setup 0.494, hold 0.058
  eco: u_core.u_buffer_crossbar.g_channel[1].u_channel.bank_write_data[34]$_DFFE_PP_ sized
       from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2 for u_core.u_buffer_crossbar.u_bank2.u_macro/A_DIN[34]
  eco: round 1, 131 nets to route again
  9_eco_round1: func_slow setup worst 0.493
  9_eco_round1: func_fast hold worst 0.058
  eco: score 0.008 with 0 electrical misses
  eco: keeping 9_eco_round1

``signoff run --only electrical,slack,clocks`` on b32 then passed slack (57
of 57 items; setup +0.554 ns, hold +0.0776 ns), clocks (15 of 15) and every
item of electrical but the open item's own row, which nothing failed under
any more; commit 2739b12 removes that row.

Fill density over the PHYs
--------------------------

The kit's density deck, run on its own over b32's GDS (``run_drc.py
--density_only``, 860 s), fails five rules, all of them in windows that
hold a PHY. The PHYs are black boxes: the GDS carries only their pins, and
the fill keeps off their outlines, because their own metal is unknown here.

=======  ==============================  ==============  =======
Rule     Window (um)                     Density         Minimum
=======  ==============================  ==============  =======
AFil.g2  (2000, 1200) to (2800, 2000)    21.9%           25%
AFil.g2  (2000, 800) to (2800, 1600)     23.4%           25%
AFil.g2  (2350, 1200) to (3150, 2000)    23.9%           25%
AFil.g2  (400, 1200) to (1200, 2000)     24.4%           25%
AFil.g2  (2000, 1600) to (2800, 2400)    24.4%           25%
M2Fil.h  six windows, x from 2000        17.3% to 23.2%  25%
M3Fil.h  three windows, x 2000 to 2800   16.8% to 18.3%  25%
M4Fil.h  three windows, x 2000 to 2800   18.8% to 21.0%  25%
M5Fil.h  (2000, 1200) to (2800, 2000)    24.5%           25%
=======  ==============================  ==============  =======

The SATA PHY stands at x 2499.84 to 2799.84 um and y 873.18 to 2273.18 um,
so it takes 37.5% of any window from x 2000 to 2800, and wherever a 300 um
wide block stands, one window of the 400 um grid holds its whole width. The
rest of such a window is routed core, which would need 40% of each metal on
average for the window to reach 25%. ``flow/density_window.py`` counts
b32's GDS in the window from (2000, 1200) to (2800, 2000), merged shapes
clipped to the window, with the core strip west of the PHY:

=======  ============  ===========  ======  ==================================
Layer    Drawn (um2)   Fill (um2)   Window  The core strip, x 2000 to 2499.84
=======  ============  ===========  ======  ==================================
Activ    137,614       2,826        21.9%   35.1%
Metal2   46,621        63,890       17.3%   27.6%
Metal3   47,292        60,131       16.8%   26.9%
Metal4   99,452        21,182       18.8%   30.2%
Metal5   48,666        107,903      24.5%   39.2%
=======  ============  ===========  ======  ==================================

Metal3 would need 160,000 um2 in the window. Its fill patterns cover 47%
to 56% of the room they take, so that room is about 107,000 to 128,000
um2, and even solid metal there would bring the window only to 24% to 27%.
No denser fill was tried. Fill over the PHY would meet the PHY's own layout
when that is merged, so the misses stay open, with the windows above as
their figures.

The window at x 400 to 1200 holds the USB PHY and misses Activ by 0.6
points.
