backend-fill: dense fill in the density windows that hold a PHY, on layout b33
==============================================================================

Layout b33 is the flow of commit e98de28 run from synthesis to GDS at four
threads. Its GDS gives the kit's density check (``run_drc.py
--density_only``) the same five failing rules in the same 18 windows as
layout b32 in run record backend-6, to the last digit. The fill of commit
9d81df4 was then run on b33's sealed GDS, as ``make gds`` runs it, and its
output is the GDS that the checks below read.

Cause
-----

The kit's deck steps an 800 um window by 400 um from the die's lower left,
and adds a last row and column that end on the die's top and right edges, at
x or y 2350.24 um. Each window counts drawn and filler shapes together. A PHY
is a black box, so its footprint holds neither, and the SATA PHY takes 37.5%
of every window from x 2000 to 2800 um. The rest of such a window is routed
core. The fill patterns need a whole 4.8 um cell of free room, so between
wires they leave most of the room empty, and the pad ring's fillers were
kept clear on every layer although they draw no Metal2.

Fix
---

``flow/fill.py`` now counts every window of the deck after the patterns
are placed, with the deck's layers and datatypes. In a window under 25% it
takes that layer's patterns out and cuts the free area into dense pieces
instead: squares of at most 5 um on a 5.45 um grid, trimmed to at least
1 um wide, 0.42 um from drawn metal and from other fill, 1 um from TRANS and
1.5 um from every front-end layer for Activ (rules MFil.a1, MFil.a2, MFil.b,
MFil.c, MFil.d, AFil.a to AFil.e). Nothing is filled inside a PHY's LEF
outline. A filler cell of the pad ring is now kept clear only on the layers
that it draws, as a memory is, so Metal2 is filled over the ring's gaps.
Where Activ is short, its pattern goes with the GatPoly bars that it
carries. The fill prints every short window before and after::

  fill: Metal3: window at (2000.00, 1200.00) from 16.8% to 28.3%
  fill: Metal4: window at (2000.00, 800.00) from 20.0% to 24.3%, still short
  fill: Metal4: window at (2000.00, 1200.00) from 18.8% to 22.0%, still short
  fill: Activ: window at (2000.00, 1200.00) from 21.9% to 22.4%, still short

Every window that failed on b33, counted by ``flow/density_window.py`` on
b33's GDS before and on the filled GDS after. Before, the kit's density
check gave the same figures.

=======  ===================  ======  =====
Rule     Window corner (um)   Before  After
=======  ===================  ======  =====
AFil.g2  (400, 1200)          24.4%   25.3%
AFil.g2  (2000, 800)          23.4%   24.1%
AFil.g2  (2000, 1200)         21.9%   22.4%
AFil.g2  (2000, 1600)         24.4%   25.1%
AFil.g2  (2350.24, 1200)      23.9%   27.3%
M2Fil.h  (2000, 800)          18.6%   27.9%
M2Fil.h  (2000, 1200)         17.3%   25.3%
M2Fil.h  (2000, 1600)         18.5%   27.5%
M2Fil.h  (2350.24, 800)       23.2%   32.0%
M2Fil.h  (2350.24, 1200)      21.3%   28.8%
M2Fil.h  (2350.24, 1600)      22.9%   32.2%
M3Fil.h  (2000, 800)          18.3%   30.2%
M3Fil.h  (2000, 1200)         16.8%   28.3%
M3Fil.h  (2000, 1600)         17.9%   29.6%
M4Fil.h  (2000, 800)          20.0%   24.3%
M4Fil.h  (2000, 1200)         18.8%   22.0%
M4Fil.h  (2000, 1600)         21.0%   26.0%
M5Fil.h  (2000, 1200)         24.5%   40.0%
=======  ===================  ======  =====

``flow/density_window.py`` on the window from (2000, 1200) to (2800, 2000),
which holds the SATA PHY's whole width:

=======  ===========  ===================  ===================
Layer    Drawn (um2)  Fill before (um2)    Fill after (um2)
=======  ===========  ===================  ===================
Activ    137,614      2,826 (21.9%)        5,905 (22.4%)
Metal2   46,621       63,890 (17.3%)       115,565 (25.3%)
Metal3   47,292       60,131 (16.8%)       134,069 (28.3%)
Metal4   99,452       21,182 (18.8%)       41,057 (22.0%)
Metal5   48,666       107,903 (24.5%)      207,311 (40.0%)
=======  ===========  ===================  ===================

What stays short
----------------

Activ and Metal4 in the two windows from x 2000 um at y 800 and 1200 um.
In the window from (2000, 1200) the core strip west of the PHY, x 2000 to
2499.84 um, is standard-cell rows, and 11,593 of its cells are
sg13g2_fill_8, which carry Activ and GatPoly of their own. Activ fill can
only go into the 10 um halo beside the PHY, and the strip's 35% of Activ
gives 22.4% of the window. Metal4 is drawn on 99,452 um2 of that strip,
and 0.42 um from its wires only 67,110 um2 is free, so even solid fill of
every free spot would give 26.0%. The pieces, which must be 1 um wide, take
61% of it. These windows reach 25% only with fill inside the PHY's
footprint, which waits for the PHY's own layout, or with a core strip that
has more room. A second grid, half a pitch over the first, for the room
that the first one split too narrow, took Metal4 in these windows only to
24.6% and 22.2% and left Activ as it was, so it was not kept.

Checks
------

The kit's density check on the filled GDS (``run_drc.py --density_only``,
1,609 s on a loaded machine) fails only the four windows above, and every
maximum holds::

  Violated rules are : {'AFil.g2', 'M4Fil.h'}
  AFil.g2 (2000.000,800.000) - (2800.000,1600.000)   24.059%
  AFil.g2 (2000.000,1200.000) - (2800.000,2000.000)  22.425%
  M4Fil.h (2000.000,1200.000) - (2800.000,2000.000)  21.954%
  M4Fil.h (2000.000,800.000) - (2800.000,1600.000)   24.277%

On the whole die, against the limits of the same check:

=========  ======  ======  ============
Layer      b33     Filled  Limits
=========  ======  ======  ============
Activ      36.68%  37.01%  35% to 55%
GatPoly    16.45%  16.31%  at least 15%
Metal1     45.35%  45.35%  35% to 60%
Metal2     37.51%  44.30%  35% to 60%
Metal3     46.88%  48.40%  35% to 60%
Metal4     47.52%  48.11%  35% to 60%
Metal5     51.64%  52.64%  35% to 60%
=========  ======  ======  ============

The kit's filler tables (``--table=activfiller --table=gatpolyfiller
--table=metalnfiller``) found no marker on the output of commit aad74e3,
whose dense pieces were 4.5 um squares on a 5 um grid, with the ring's
fillers still kept clear.

The sign-off command's ``drc`` check (``signoff run --only drc``, four
jobs) was started on the filled GDS once the density figures above were
known, and its result is not in this record.

Not checked
-----------

The sign-off command extracts parasitics from the routed DEF, which holds
no fill, so the coupling of the dense pieces to the wires beside them, 0.42
um away, is in no timing run. Taking Activ's pattern out of its short
windows removes 0.2% of the die's GatPoly fill; the die's GatPoly density
was 16.45% on b33 against the 15% minimum (GFil.g).

Fill strip beside the SATA PHY on the merged layout
----------------------------------------------------

The merged flow of commit 8fd6fe5 (clock gating, the taller middle channels
and this fill) derives a core of 2,509.92 um, two steps of 30.24 um over
b33's, on a die of 3,210.72 um. The deck's window grid from the die's lower
left then puts only 240 um of the SATA PHY's width into the windows from x
2000 um, against 300 um on b33, and the two windows that b33 left short
came out over 25%. The kit's density check (``run_drc.py --density_only``,
four threads, 1,355 s) found no violation on that layout's GDS. Every
window counted as the fill counts them gave these as the lowest::

  Activ:  (2000, 1200) 25.67%, (2000, 1600) 26.77%, (2000, 800) 26.91%
  Metal4: (2000, 1200) 27.03%, (2000, 800) 30.18%, (2000, 1600) 31.43%
  Metal5: (2000, 1200) 26.10%, (400, 1200) 27.27%

Each window was sized against 26%, one point over the minimum. Only Activ
in the window from (2000, 1200) fell under that, by 0.33 points or 2,100
um2 (0.33% of 640,000 um2). Every Metal4 window had over a point to spare,
so the power grid was left as it is. The window's Activ comes from rows
whose cells and fillers carry 36% Activ, over 550 um of its width, and
from dense fill in the 10 um halo beside the PHY, which reaches 72% there.

Two changes close the point:

- ``flow/fill.py`` takes a window as short under 26%, so that a window the
  patterns leave just over 25% gets dense pieces too. On the merged
  layout's sealed GDS this took the window from (2000, 1200) from 25.2%
  after the patterns to 25.8%, 1,300 um2 short of 26%.
- ``flow/floorplan.tcl`` keeps a 10 um strip west of the SATA PHY's halo
  free of rows, over the PHY's height and halo (893 to 2,313 um, 377 rows
  shortened), with a placement blockage over it. Dense fill replaces 36%
  of Activ by about 74% there, so 1,300 um2 needs 4.3 um over the window's
  800 um of rows. One pitch of the fill's 5.45 um grid is added, since a
  strip narrower than a pitch can fall between two columns of pieces.

The strip takes 14,200 um2 of rows, 0.23% of the 6.29 mm2 core. The
floorplan check counts utilization over the core's outline, so its figure
does not move, but the placeable rows hold 0.23% more cells. The check now
also fails on a cell or a row inside the strip. On the placed layout of
commit 8fd6fe5 it failed with 240 cells and 377 rows there, and on the
layout below it passed, after placement and after the ECO.

Layout with the strip
---------------------

The flow of commit 01c726e was run from the merged flow's synthesis to GDS
at four threads. In the strip, from y 1200 to 2000 um, Activ fill covers
71.6% (cells 31.6% before), and in the halo beside it 85.0% (72.4%
before). The fill printed::

  fill: Activ: window at (2000.00, 1200.00) from 25.8% to 26.6%
  fill: Metal4: window at (2000.00, 1200.00) from 22.1% to 26.5%

=========  ==================  ===========  ==========
Rule       Window corner (um)  8fd6fe5      01c726e
=========  ==================  ===========  ==========
AFil.g2    (2000, 1200)        25.67%       26.58%
AFil.g2    (400, 1200)         27.1% or up  26.01%
AFil.g2    (2400, 1200)        27.7%        28.4%
M4Fil.h    (2000, 1200)        27.03%       26.49%
M5Fil.h    (2000, 1200)        26.10%       39.9%
=========  ==================  ===========  ==========

Figures are counted as the fill counts them, which matched the kit's check
to the last digit on b33. Metal4 at (2000, 1200) fell by half a point and Activ at
(400, 1200), beside the USB PHY, by over a point, with the same netlist.
The strip holds 1.25% of the first window, so these changes come from the
router's and the placer's different solutions, and they show the size of
the margin that a window needs from one layout to the next.

The router's figures of the two layouts, after the ECO:

======================  ============  ============
Figure                  8fd6fe5       01c726e
======================  ============  ============
Setup, func_slow (ns)   +0.378        +0.673
Hold, func_fast (ns)    +0.064        +0.092
Hold, func_slow (ns)    +0.191        +0.078
First global route      604 tracks    1,373 tracks
After repair            2,984 tracks  2,750 tracks
Detailed route DRC      0             0
Design area (um2)       3,318,211     3,317,724
clk_core insertion      3.142 ns      3.064 ns
======================  ============  ============

Of the first global route's overflow, 6 and 10 gcell edges lie between x
2400 and 2600 um beside the PHY, so the rise comes from elsewhere in the
different placement. Insertion delay is the router's estimate, and both
miss the 3.0 ns cap there.

The kit's density check on this layout's GDS (four threads, 1,469 s)
found no violation either. On the whole die:

=========  =======  =======  ============
Layer      8fd6fe5  01c726e  Limits
=========  =======  =======  ============
Activ      37.10%   37.17%   35% to 55%
GatPoly    16.37%   16.33%   at least 15%
Metal1     45.44%   45.42%   35% to 60%
Metal2     45.37%   44.74%   35% to 60%
Metal3     48.45%   48.82%   35% to 60%
Metal4     48.96%   49.00%   35% to 60%
Metal5     50.93%   51.75%   35% to 60%
TopMetal1  50.21%   50.21%   25% to 70%
TopMetal2  44.80%   44.80%   25% to 70%
=========  =======  =======  ============

What stays open
---------------

The sign-off command's full design rule check was not run on this layout,
and its timing rests on the router's extraction only. The strip stays open
to the router on Metal4, because every Metal4 window had its point to spare.
Should Metal4 beside the PHY lose that point, a Metal4 obstruction over the
strip gives its room to the fill.

The windows pass because the core is 83 grid steps wide. At b33's 81 steps
the same two windows needed 22,900 um2 of Activ and 25,900 um2 of Metal4 to
reach 26%. At 0.38 um2 of Activ gained per um2 of strip, and about 0.45 of
Metal4 with the strip closed to the router, that is a strip near 75 um wide
(about 107,000 um2 of rows over the PHY's height). This figure is an
estimate and was not laid out.
