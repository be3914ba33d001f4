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

Fill strip on the frozen outline
--------------------------------

Commit 0fd23e7 brings the core back to the 2,449.44 um side of RTL freeze,
so the windows from x 2000 um again hold 300 um of the SATA PHY. Layout
bfin, the flow of that commit with the 10 um strip of commit 01c726e open to
the router, left four layers short in the window from (2000, 1200) after
dense fill::

  fill: Activ: window at (2000.00, 1200.00) from 23.4% to 24.1%, still short
  fill: Metal2: window at (2000.00, 1200.00) from 16.6% to 22.1%, still short
  fill: Metal3: window at (2000.00, 1200.00) from 15.7% to 23.6%, still short
  fill: Metal4: window at (2000.00, 1200.00) from 18.8% to 22.5%, still short

Activ at (2000, 800) and (2000, 1600) stayed under the 26% aim at 25.2% and
25.6%, and so did Metal2 beside the USB PHY at (400, 1200), at 25.5%.
Metal2 and Metal3 were not short on b33, so the denser routing of the gated
netlist takes room that b33 left to the fill.

Sizing the strip
~~~~~~~~~~~~~~~~

The strip keeps its height, the PHY and its halo (y 863.18 to 2283.18 um),
and grows west. Before bfin existed, its width came from b33's figures.
Metal4 was 25,600 um2 short of 26% there, and a strip closed to the router
takes the fill's pieces at their full density, 5 um squares on a 5.45 um
grid or 84%, against the 35% that the rows carry. With about 1 um lost at
the strip's edge, 25,600 um2 needs 67 um over the window's 800 um. Activ
needed 23,040 um2, or 62 um with the 1.5 um that Activ fill keeps from the
cells. The strip was set to 70 um.

A first layout, b01, closed the strip to Metal4 alone, since Metal4 runs
upright and the wires to the PHY's Metal3 pins cross the strip on Metal3
and Metal5. Activ came to 27.6%, Metal3 to 26.4% and Metal4 to 26.6%, but
Metal2 stayed short at 24.2%. The router had moved its upright wires into
the strip on Metal2 instead: the floorplan check found 1,337 Metal2 shapes
of 205 nets there, and the strip's Metal2 came to 57%. The strip is
therefore closed to both upright layers, Metal2 and Metal4, by routing
obstructions over it. No supply straps were put there: the strip has no
rows, so straps would feed nothing.

Layout b02 is the flow of commit 5e70c15 (its comments aside) from bfin's
synthesis to GDS at four threads. ``flow/density_window.py`` on bands of
the window from (2000, 1200), drawn and fill together:

==================  ======  =====  ======  ======  ======
Band x (um)         Layout  Activ  Metal2  Metal3  Metal4
==================  ======  =====  ======  ======  ======
Rows, 2000 to 2420  bfin    37.0%  31.4%   33.7%   32.5%
Rows, 2000 to 2420  b02     36.9%  35.4%   39.8%   37.7%
2420 to 2480        bfin    35.3%  48.3%   53.7%   48.2%
2420 to 2480        b02     81.7%  84.1%   77.4%   84.0%
Old strip, to 2490  bfin    73.1%  78.4%   74.9%   70.7%
Old strip, to 2490  b02     87.6%  87.6%   80.5%   87.6%
Halo, to 2500       bfin    83.4%  83.4%   71.4%   77.9%
Halo, to 2500       b02     83.5%  56.2%   72.2%   37.4%
==================  ======  =====  ======  ======  ======

In the strip every layer now takes dense fill at 77% to 88%. The rows
nearest the PHY that the strip replaced already carried about 48% of
Metal2 and Metal4, because the router leaves them emptier, so the strip
itself gains less than the b33 estimate assumed. Of Metal2's gain of 29,300
um2 in the window, the strip and halo give 15,800 um2 (the halo loses
2,200 um2 to pin access wires that left the strip), and the rows west of
the strip give 13,500 um2. Metal4 gains 15,300 um2 in the strip and halo
and 17,600 um2 in the rows, where the upright wires that left the strip
now run. The rows carried the same 35.4% of Metal2 on b01, so the rise
is not one router solution alone, but its cause was not found.

At the rates of b02 against bfin over the whole window (Activ 380 um2 a
micron of the 60 um added, Metal2 420 and Metal4 470 um2 a micron of the 70
um closed), bfin's needs give the narrowest strip for each layer:

=======  ============  ===============  ===========
Layer    bfin          Short of 26%     Width
=======  ============  ===============  ===========
Activ    24.1%         12,200 um2       42 um
Metal2   22.1%         25,000 um2       60 um
Metal3   23.6%         15,400 um2       not closed
Metal4   22.5%         22,400 um2       48 um
=======  ============  ===============  ===========

Metal2 sets the width at 60 um. The 70 um strip leaves Metal2 0.7 points
over the aim, about 10 um, which is within the half to one point that a
window moved between two layouts of one netlist above. Counted on the strip
and halo alone, without the rows' rise, Metal2 would have needed about
110 um. A narrower or a wider strip was not laid out.

Every window under 26% on bfin, b01 or b02 and the lowest window of each
layer, counted as the fill counts them (which matched the kit's check to the
last digit on b33):

=======  ===================  ======  ======  ======
Layer    Window corner (um)   bfin    b01     b02
=======  ===================  ======  ======  ======
Activ    (2000, 800)          25.21%  27.38%  27.29%
Activ    (2000, 1200)         24.05%  27.65%  27.62%
Activ    (2000, 1600)         25.65%  27.38%  27.36%
Metal2   (400, 1200)          25.51%  31.96%  33.06%
Metal2   (2000, 800)          26.35%  25.95%  28.34%
Metal2   (2000, 1200)         22.12%  24.20%  26.68%
Metal3   (2000, 800)          27.68%  27.23%  29.19%
Metal3   (2000, 1200)         23.56%  26.37%  28.64%
Metal4   (400, 1200)          26.26%  27.80%  28.84%
Metal4   (2000, 800)          26.94%  28.87%  29.97%
Metal4   (2000, 1200)         22.53%  26.63%  27.73%
Metal5   lowest               33.22%  33.24%  35.55%
=======  ===================  ======  ======  ======

Metal1 is lowest at (2350.24, 1200) with 26.92%, 29.93% and 29.95%. GatPoly
has a limit on the whole die only, and its lowest window, the one over the
SATA PHY and the pad ring, holds about 4% on all three.

Cost
~~~~

The strip takes 70 by 1,420 um, 99,400 um2 or 1.66% of the 5.99 mm2 core,
and 85,500 um2 more than the 10 um strip. The rows shrink from 3.675 to
3.589 mm2 (2.3%), and the placed cells fill 32.4% of them against 31.7% on
bfin. The utilization check counts cells and macros over the core's outline,
so the strip does not change its figure: 56.3% on both bfin and b02 after
the ECO (1.306 mm2 of cells on b02, 1.308 on bfin), which misses the check's
3 points around 52% on this outline with or without the strip.

The router's figures after the ECO:

=======================  ============  ============  ============
Figure                   bfin          b01           b02
=======================  ============  ============  ============
Setup, func_slow (ns)    +0.374        +0.241        +0.487
Hold, func_fast (ns)     +0.052        +0.089        +0.022
Hold, func_slow (ns)     +0.105        +0.210        +0.148
First global route       2,123 tracks  1,452 tracks  2,230 tracks
After repair             1,952 tracks  1,548 tracks  2,323 tracks
Within 200 um of strip   32 tracks     231 tracks    96 tracks
Detailed route DRC       0             0             0
Misses left by the ECO   none          1 SRAM input  none
clk_core insertion       2.826 ns      2.846 ns      2.662 ns
=======================  ============  ============  ============

The overflow rows sum the congestion reports of the first global route
and of the route after repair, and the last of them counts the latter
within x 2300 to 2500 um beside the PHY. On b02 the router's first global
route ran out of room on the upper layers' tracks and routed again off
them. Hold at func_fast, +0.022 ns, is under the ECO's 0.05 ns margin, and
b01 kept one SRAM input (bank 7's A_BIST_BM[35]) over its margin. Both
differ from bfin by as much as the layouts of one netlist did above.

Checks
~~~~~~

The floorplan check now holds the strip to 70 um with no cells, no rows
and obstructions on Metal2 and Metal4, and on a routed layout to no signal
shape on Metal2 or Metal4 in it. It passed on b02's placed database and,
on b02's routed DEF, found the strip clear::

  fill strip: 0 cells, 0 rows, obstructions on Metal2 Metal4
  fill strip: 0 signal shapes of 0 nets on Metal2 or Metal4
  FAIL utilization 56.2% is not within 3 points of 52%

The utilization failure is the outline's (bfin's routed DEF gives 56.3%).
The check failed on bfin's placed database (1,714 cells and 377 rows in the
strip, no obstruction), on bfin's routed DEF (29,842 signal shapes on Metal2
or Metal4 in the strip) and on b01's routed DEF (no Metal2 obstruction,
1,337 shapes of 205 nets).

The kit's density check (``run_drc.py --density_only``, four threads,
1,495 s) found no violation on b02's GDS::

  KLayout DRC Check Passed: No DRC violations detected in the layout.

On the whole die, against the limits of the same check:

=========  =======  ============
Layer      b02      Limits
=========  =======  ============
Activ      37.51%   35% to 55%
GatPoly    15.59%   at least 15%
Metal1     45.04%   35% to 60%
Metal2     43.99%   35% to 60%
Metal3     48.49%   35% to 60%
Metal4     48.89%   35% to 60%
Metal5     52.69%   35% to 60%
TopMetal1  50.05%   25% to 70%
TopMetal2  44.58%   25% to 70%
=========  =======  ============

The check was not run on bfin or b01. GatPoly, counted the same way on
bfin's GDS, is 15.70%, so the strip costs 0.11 points of it, and the die
keeps 0.59 points over its minimum against 1.3 points on the layouts of
the wider core.

What stays open on the frozen outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Metal2 in the window from (2000, 1200) has 0.7 points over the aim, and
half of its gain came from the rows west of the strip, whose rise was seen
on two layouts but not explained. Rows that route as bfin's did would leave
it near 24.6%, under the minimum. Should a layout lose that, the next step
is a wider strip, at about 225 um2 of Metal2 a micron from the strip and
halo alone.

Closing Metal2 and Metal4 over 70 by 1,420 um moves upright wiring into the
rows and the halo, where Metal4 fell from 77.9% to 37.4%. The sign-off
command's timing and its full design rule check were not run on b02, and
the dense fill 0.42 um from the wires that cross the strip on Metal3 and
Metal5 is in no timing run. The specification's floorplan section does not
describe the strip. GatPoly on the whole die has 0.59 points over its
minimum, so a wider strip, or dense Activ fill in more windows, must
watch it.
