backend-8: taller middle bank channels for the nets that cross the column
==========================================================================

Layout b18, with register load enables (commit 6ab4885), did not close
detailed routing, and its run record put the trouble at the mouths of the
bank channels. Before the gate-per-unit RTL came back, the layouts of this
record and of backend-7 were read at global routing for the cause: the
congestion report, the global routes of every net that crosses a channel's
end, and the placement picture. Every figure is of the first global route,
before repair, and the layouts are those of backend-7, with b39 added.

Where the overflow lies
-----------------------

The overflow sits inside the channels, within 200 um of their ends, and
almost all of it in channel 2, with some in channel 1. The outer channels
have next to none. Summed over each pair (both banks and the channel
between them, in tracks):

======  =========================  =========  ==========  ==========  =========  ======================  =====
Layout  Channels (um)              Channel 0  Channel 1   Channel 2   Channel 3  Above the column        Total
======  =========================  =========  ==========  ==========  =========  ======================  =====
b34     170 each, gaps 20          12         257         2,078       4          234                     2,586
b35     170 each, gaps 20          3          381         2,095       6          188                     2,675
b36     170 each, gaps 20          12         57          1,710       11         426                     2,216
b37     170 each, gaps 20          68         165         2,923       17         384                     3,558
b38     170 each, gaps 40/60/40    33         152         2,281       97         548                     3,127
b39     170/210/210/170, gaps 20   37         0           1,008       15         495                     1,555
b40     170/200/230/170, gaps 20   17         37          67          24         197                     342
b41     170/200/230/170, gaps 20   39         8           110         1          360                     520
b42     170/200/230/170, gaps 20   105        40          218         18         393                     782
b45     170/200/230/170, gaps 20   9          27          40          12         169                     257
b46     170/200/230/170, gaps 20   55         16          144         3          387                     608
b47     170/200/230/170, gaps 20   6          9           17          9          148                     191
b49     170/200/230/170, gaps 20   33         9           143         5          386                     576
======  =========================  =========  ==========  ==========  =========  ======================  =====

b34, b35, b40, b45 and b47 hold the main RTL, b36 to b39 a working copy of
the gate-per-unit RTL, and b41, b42, b46 and b49 its first commit. b42, b46
and b49 differ from b41 only in their clock trees, and b45 and b47 from b40 (run
record backend-7). The
tightest area was 125% to 130% of what detailed routing can fill on b34 to
b39, at channel 2's east end until b39 and at the column's north-east
corner on b39. On b40 it was
107%, at channel 2's east end, and on b41, b42, b46 and b49 119% to 123%,
at the column's north-east corner.

The four channels hold the same logic (859 to 882 cells each), the same
clock gates (30 or so, each at its registers with its buffer) and the same
spread of cells along their length. What differs is the traffic through
their ends. On b36, the global routes crossing each channel's ends on
Metal3 and Metal5 were:

=========  =================  =======================
Channel    Nets, west / east  Nets without a pin in it
=========  =================  =======================
0          530 / 613          47 / 22
1          533 / 633          113 / 73
2          631 / 696          161 / 139
3          483 / 544          13 / 6
=========  =================  =======================

The nets without a pin in the channel pass through it, from logic on one
side of the column to logic on the other at the same height (the control
relay's register read data, the mirror engine's ranges and the UAS unit's
data mover, for example). Over a bank they could cross on Metal5 alone,
whose straps over the memories take half of it, so they take the channels
nearest the core centre, and their number is the whole excess of channel 2
over channel 3. The clock gates of the bank pipelines were no cause: the
gates stand at their registers, and clock nets are 17 to 29 of the 600 to
700 nets at a channel's end.

Fixes tried
-----------

Wider gaps between the pairs, 40, 60 and 40 um instead of the 20 um of
the keep-outs (b38), were to carry the passing nets outside the channels.
They took channel 1's overflow down but left channel 2's, whose nearest gap
lies 200 um away, and the strips above and below the column, 47 um instead
of 89 um, overflowed more at the column's corners.

Taller middle channels, 210 um for channels 1 and 2 (b39), give the passing
nets room where they already go: one more track takes about 0.27 um on
Metal3 and Metal5 after their routing adjustments, so 40 um is about 150
tracks. Channel 1's overflow went to nothing and channel 2's fell from
2,923 to 1,008, and the total from 3,558 to 1,555. The worst column of
routing cells at channel 2's ends still lacked about 100 tracks, so the
floorplan of commit a3dc62b gives channel 2 230 um and channel 1 200 um,
the 110 passing nets of channel 1 at 0.27 um each. The 90 um come from the
strips above and below the column, which keep about 42 um each. b39's
clock-tree stage met setup (+0.219 ns) and fast-corner hold missed by
0.084 ns before global routing, as on the other layouts.

The floorplan of commit a3dc62b was then laid out on both RTLs. Channel 2's
overflow fell from about 2,100 tracks to 67 on the main RTL (b40 against
b35) and from 1,710 to 110 on the gate-per-unit RTL (b41 against b36), and
the total from 2,675 to 342 and from 2,216 to 520 (257 and 782 with the
trunks of b45 and b42). The taller channels draw
more of the passing nets: on b42 about 760 to 790 nets crossed each end of
channel 2 and 590 to 660 each end of channel 1. b40 to b43 and b45 to b49
routed with no violation. The floorplan check passes on b41 with the
channel heights it now holds.

What was not run
----------------

b39 was stopped after its first global route, and b36 and b37 after global
routing. Detailed routing was run on b38, b40 to b43 and b45 to b49, none
of them with register load enables in the bank pipelines beyond those of
the RTL of commit d7efef2, so the trial of commit 6ab4885 itself was not
laid out again. The corners above the column, 360 to 550 tracks of overflow on the
gate-per-unit RTL with the strips of 42 to 47 um against 380 to 430 with
89 um, have no fix yet, and are now the tightest area.
