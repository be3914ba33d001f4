backend-2: the first layout routed without violations
=====================================================

This run took the chip-9 placement (commit da7cff3 and later) through the
clock tree, global and detailed routing, the ECO on the routed database and
the GDS. Three trials of the clock tree went before it, each judged by the
tree's latency, the hold cells that repair added and the overflow of global
routing after the tree:

=================================================  ==========  ==========  ========
Clock tree                                         Insertion   Hold cells  Overflow
=================================================  ==========  ==========  ========
gated and ungated branches balanced                4.29 ns     3,584       18,832
gates not balanced (``-no_insertion_delay``)       3.51 ns     2,912       7,337
banks clocked from the crossbar trunk end          3.62 ns     2,297       2,622
=================================================  ==========  ==========  ========

Insertion is the latest clk_core sink at the slow corner with placement
parasitics, from the router's report after the tree. With the gates
balanced, the builder put two more levels in front of every bank's clock
pin, which then came 0.6 ns after the bank's own registers. The banks hold
their inputs for 0.4 ns after the clock at the fast corner, so hold repair
padded every bank input with up to four delay cells, inside the channels
that were already the crowded places of the die. The banks now hang on a
buffer of their own at the crossbar trunk's end, with one buffer beside each
clock pin, about a nanosecond ahead of their registers; their 6.8 ns read
then also has that much more room.

==============================  ==========  ================  ================  ==========
Stage                           Run time    Setup WNS (slow)  Hold WNS (fast)   Violations
==============================  ==========  ================  ================  ==========
placed, ideal clocks            1 min       0.00              --                --
tree built, before repair       --          -0.51             -1.03             --
tree built, after repair        4 min       +0.26             +0.10             --
global route                    21 s        +0.11             -0.06             --
detailed route                  69 s        +0.66             -0.27             0
ECO                             4 min       +0.78             +0.05             0
==============================  ==========  ================  ================  ==========

Detailed routing went from 3,048 violations after the first pass to none
after the sixth, and the ECO's reroute of 8,266 nets ended with none too.
check_antennas found no violation after either. Timing after routing and
after the ECO in this table comes from the router's estimates, not from the
extraction: the flow called the extraction without handing its result to the
timer. The flow now hands it over; the sign-off command's own figures, from
its extraction, are in the run record signoff-1.

Still open after this run: clk_core insertion above its 3.0 ns cap, and the
crowding at the ends of the two middle channels (124% at worst in global
routing, which detailed routing still resolved).
