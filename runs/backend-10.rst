backend-10: fill rules, tied SRAM inputs and pad nets, layout b57
=================================================================

Layout b57 is the flow of commit a921805 run from synthesis to GDS at four
threads. Its RTL and constraints are those of b55 and b56, and its
synthesis and placement came out the same to the byte. Two stages changed:
the fill, which broke the kit's filler width and space rules, and the
repair after the ECO, which left two pins over their slew limit at
sign-off.

Fill width and space
--------------------

On b55 the design rule check failed only on the filler rules of Metal2 to
Metal5, with 2,276 markers (run record signoff-5). The dense fill of the
short density windows cut the free area into squares and opened each piece
by 1 um. An opening still leaves two lobes joined on the diagonal by a neck
under 1.0 um, and stair-step notches under 0.42 um, which the deck's
Euclidean width and space checks flag. Windows that overlap were also
filled one after the other.

``flow/fill.py`` now takes a layer's short windows as one area, takes the
patterns out of it once, and fills it in tiles that lie on the pieces'
grid, so that no piece crosses a tile. In each tile every piece that the
filler width check (1.0 um) or space check (0.42 um) flags, against the
layer's other fill, is dropped, and the tile stops the run if any mark is
left. Counted with KLayout's width and space checks on the filler layers,
b56's GDS gives the markers of the sign-off command's deck to the last one,
and b57's gives none:

=======  =========  =========  =========  =========
Layer    b56 width  b56 space  b57 width  b57 space
=======  =========  =========  =========  =========
Metal2   702        619        0          0
Metal3   594        290        0          0
Metal4   30         12         0          0
Metal5   24         5          0          0
=======  =========  =========  =========  =========

The fill log of b57::

  fill: Metal2: 47101 dense pieces in its short area, 1349 dropped by the filler width and space checks
  fill: Metal3: 56729 dense pieces in its short area, 788 dropped by the filler width and space checks
  fill: Metal3: window at (2000.00, 1200.00) from 18.2% to 28.6%
  fill: Activ: window at (2000.00, 1200.00) from 24.9% to 27.3%

Every short window ends between 27.3% and 41.4%, against 27.3% to 41.7%
with the fill of b55, so density keeps its margin.

Slew on tied nets and pad nets
------------------------------

On b56 bank 0's ``A_BIST_BM[36]`` read 0.643 ns at sign-off against its
0.595 ns limit. Raising the slew margin of the repair after the ECO from
11% to 25% did not touch it, and the router's timer gave the pin 0.134 ns.
The net is tied: a tie cell below the macro drives it through a buffer and
930 um of wire round the macro to the pin on its top edge, 128 fF in the
sign-off extraction. The router's timer reads no slew on a net that only a
constant drives, so no repair sees it, while the sign-off command times it.
Bank 7's ``A_BM[32]`` had the same cause at 0.632 ns.

``flow/eco_nets.tcl`` now gives each tied SRAM input whose tie or buffer
stands more than 40 um away a tie cell of its own, just outside the macro's
keep-out on the pin's edge, and drops a buffer or tie left without loads.
974 inputs were moved to new tie cells on b57.

With the pins of the banks mended, ``scan_in[4]`` read 1.33 ns at its pad's
output against 1.2 ns. Repair leaves the net of a pad's own output alone,
and this one runs 1.85 mm to its first load. Every input pad net that
reaches more than 600 um, clock inputs apart, now gets a buffer at the
core's edge (13 nets), and repair then mends the net behind it. The margin
repair now repairs antennas on its new routes (41 marks at global routing,
none after detailed routing).

::

  eco_nets: 974 tied SRAM inputs given a tie cell of their own
  eco_nets: 13 input pad nets buffered at the core's edge
  eco_nets: margin repair touched 1662 nets
  9_eco_nets: func_slow setup worst 0.326
  9_eco_nets: bist_slow hold worst 0.14

The sign-off command's timing checks of b57 (``--only slack, electrical,
constrained, clocks, crossings, antenna, routing``):

::

  PASS  slack        57 of 57 items passed
  FAIL  electrical   28 of 29 items passed
          fail pending/*: nothing fails under the pending row uddevalla:electrical: remove the row
  PASS  constrained  26 of 26 items passed
  PASS  clocks       15 of 15 items passed
  PASS  crossings    30 of 30 items passed
  PASS  antenna      1 of 1 items passed
  PASS  routing      5 of 5 items passed
  figures: setup_slack_ns=0.21398 hold_slack_ns=0.086755 timed_endpoints=76508

The only failure was the open item itself, which has since been taken out.

Utilization
-----------

Utilization is 56.6% on b57 as on b56, against 52% within 3 points. Flip-flops
are 0.70 of the 1.33 mm2 of standard cells, and the tree, the hold cells
and the repairs add 2.7 points between placement (53.9%) and the routed
layout. Three changes were tried on b57's flow, each judged at the clock
tree stage, where b57 stands at 55.8%:

=========================================================  ==========  ===========  =================================================
Attempt                                                    Placement   Clock tree   Result
=========================================================  ==========  ===========  =================================================
synthesis for area at high effort                          53.8%       55.5%        1,940 fewer cells, 0.3 points
one tie cell for up to eight loads within 30 um            53.8%       55.8%        1,200 ties shared at placement, split again by
                                                                                    the tree stage's repair (RSZ-9912)
hold repair after the tree with a 0.03 ns margin (0.1)     53.9%       55.7%        466 fewer delay cells, 0.1 points, and hold at
                                                                                    the fast corner 0.054 ns short before the ECO
=========================================================  ==========  ===========  =================================================

None of them brings the routed layout within 3 points of 52%, and together
they would take about 0.4 points. None is kept. Getting within the window
on the frozen die takes about 0.1 mm2 of cells out, the area of some 1,500
scan flops, which only a smaller function would give.

Not run
-------

The kit's full design rule deck ran on b57 only in the full sign-off run
(run record signoff-6). The utilization attempts were not routed.
