backend-3: repair margins for the sign-off timing, and the final RTL
====================================================================

The sign-off timing of run signoff-1 reads setup 0.24 ns worse and some
slews more than twice as long as the router's own extraction at nominal RC,
because it times at 1.12 times the extracted capacitance. Three layouts
tried the ECO's margins; each restarted from a routed database, so the
rest of the flow is that of the run named.

===  ==========================  ================================  ===========  ==========  ==============
Run  Routed database             ECO                               Setup (own)  Hold (own)  ECO violations
===  ==========================  ================================  ===========  ==========  ==============
b4   signoff-1's (ba1916a flow)  3 rounds, 0.3 ns setup, 30% slew  +0.247       +0.043      0
b5   final RTL (9bf4ab0)         as b4, 1.2 ns slew aim            -1.752       --          stopped
b6   b5's                        as b4                             +0.264       +0.049      1,057
b8   final RTL, 3,150 um die     as b4                             -1.607       +0.037      1,411
===  ==========================  ================================  ===========  ==========  ==============

Setup and hold are the router's, at the slow and fast corner on its own
extraction; b5 was stopped after its first round. The sign-off command timed b4 at -0.052 ns (2 endpoints) and
found 36 pins over the slew limit, against -0.152 ns (9 endpoints) and 38
pins for signoff-1's own ECO, so the margin helps setup and barely touches
the long-net slews. A slew aim of 1.2 ns on all nets (b5) strung chains of
twenty buffers onto the reset tree and lost 1.75 ns; it was dropped.

b6 is the first layout of the final RTL. After the tree its global routing
overflowed by 12,325 tracks, against 4,615 for signoff-1's layout, because
the buffers released from the channel fences (commit ba1916a) now stand
outside the channels and cross their ends. Routing itself closed, but each
ECO round's reroute stopped with about 1,000 violations, and the router
reported that the count fell too slowly to reach zero. This layout is not a
candidate for sign-off. On its netlist the sign-off command's structure and
crossings checks pass with the entries of commit 3d82d2a.

b8 is the first layout on the die outline fixed at RTL freeze (commit
a2e3c02). Global routing after the tree overflowed by 9,428 tracks, and
detailed routing closed with no violation at -0.50 ns of setup and -0.09 ns
of hold. Its ECO rounds stopped as b6's did, with 1,136 and then 1,411
violations, and the second round's setup fell to -1.61 ns, so it was stopped
after two rounds.

Not run on b6 and b8: DRC, LVS and the rest of the sign-off, and the
project's checks.
