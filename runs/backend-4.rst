backend-4: the clock gates' registers, repair at global routing, and an ECO that closes
=======================================================================================

Three layouts on the final outline (3,150.24 um) went into this record: b9
took the placement of b8 (backend-3) through new global-routing and ECO
stages, b12 built the RTL and views of commit a5caaa8 from synthesis to GDS
with the new clock tree as well, and a set of clock-tree trials ran on b9's
placement.

Clock tree
----------

In run signoff-1 the latest clk_core register was 4.34 ns after the PLL pin
(4.13 ns without derate), against 3.0 ns. Its clock path read:

::

   0.281  u_core_test_mux/X (sg13g2_mux2_2)
   0.382  u_buffer_gate/GCLK (sg13g2_slgcp_1)
   0.545  three trunk buffers (sg13g2_buf_16)
   1.220  six tree levels
   0.475  clockgate$_1037/GCLK (sg13g2_slgcp_1)
   0.993  clkbuf_0, clkbuf_2_0, clkbuf_leaf_0 behind the gate

The gate drives six registers within 70 um, yet the tree builder put three
levels behind it (six in other trials), because it balances every branch
behind a gate against the deepest branch of the tree. Synthesis infers 1,115
such gates, each with fewer than eight registers. The trials below changed
one thing each on b9's placement and read every clk_core register's clock
arrival at the slow corner after the tree, with placement parasitics and
without derate:

==================================================  ==========  ================
Tree                                                Latest      Registers over
                                                                2.857 ns
==================================================  ==========  ================
as in signoff-1                                     3.94 ns     768
skew bound 1.5 ns, or none, or no tree balance      3.94 ns     768
gates balanced by insertion delay                   4.48 ns     1,291
one root per bank channel                           4.08 ns     798
gate outputs left out, one buffer per gate          2.85 ns     0
as above, and a buffer beside the crossbar gate     2.76 ns     0
as above, and the channel roots                     2.86 ns     121
as above, no fanout-1 padding buffers               2.77 ns     0
as above, 250 um or 450 um between tree buffers     3.85 ns     4,740
==================================================  ==========  ================

2.857 ns is the cap of 3.0 ns less the 5% derate. The flow now leaves the
gate outputs out of the trees and gives each gate one buffer between it and
its registers' centre (sg13g2_buf_8, or sg13g2_buf_4 for four registers or
fewer), and puts a buffer beside the crossbar root gate, whose first trunk
stretch it drove alone with a 0.27 ns edge.

Repair at global routing
------------------------

b9 repaired slew, capacitance, setup and hold on the global routes with the
ECO's margins (30% slew, 20% capacitance, 0.3 ns setup, 0.1 ns hold). It
added 1,006 buffers for slew and 1,249 hold buffers, and detailed routing
still closed with no violation. A first trial that also cut every wire
over 800 um added 4,705 buffers and lost 2.5 ns of setup; cutting only wires
over 2.5 mm (the select net of run signoff-1 that sign-off gave 3.7 ns of
slew was 4.3 mm long) took the global-route setup of the same tree from
-0.31 ns to +0.28 ns.

ECO
---

======  =============================  ==========  ==========  =========  ==============
Run     ECO                            Round       Setup       Hold       Violations
======  =============================  ==========  ==========  =========  ==============
b9      incremental reroute            before      -0.904      +0.034     0
b9      incremental reroute            1           --          --         52, stalled
b9      every net routed again         1           -0.331      +0.061     0
b9      every net routed again         2           -1.322      +0.066     0
b9      every net routed again         3           -0.48       --         0
b12     every net routed again         before      -0.543      +0.061     0
b12     every net routed again         1           +0.065      +0.081     0
======  =============================  ==========  ==========  =========  ==============

Setup is the worst at the slow corner and hold at the fast corner, on the
router's own extraction. The incremental reroute of b9's 1,808 changed nets
stalled at 52 violations at the east mouths of the bank channels and
between bank 7 and the tag context. Routed again from global routing, the
design closed in each round, but each round's new detours moved setup by up
to a nanosecond: the b9 round 2 path runs from a channel register through
five sg13g2_inv_1 and sg13g2_buf_1 cells that each took over a nanosecond on
their new wires. The ECO therefore stops after the first round that ends met
with no violation. In b12 that was round 1; b12's only misses before the ECO
were four static outputs through their 4 mA pads.

Not run on these layouts: the sign-off command and the project's checks.
