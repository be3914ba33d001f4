backend-9: the closure RTL on the frozen outline
================================================

The layouts of this record lay out the RTL of the closure work: a root clock
gate for every clk_core unit, the two-chunk rebuild, NCQ error recovery and
the ATA pass-through, with the clock tree of backend-7 and the channels of
backend-8. Each ran at four threads on a machine shared with other jobs
(load 12 to 40 on 15 cores). Timing is the router's own after the ECO (setup
at the slow corner, hold at the fast one), power is that of the project's
check (``make check-power``, typical corner, the router's extraction), and
insertion that of ``make check-clock`` at the slow corner.

The outline
-----------

b50 and b51 were laid out on a core of 2,509.92 um and a die of 3,210.72 um,
two grid steps wider than the outline of RTL freeze: the floorplan still
derived the core from the synthesized cell area at 52%, and the closure RTL
is about 9,300 cells larger than the RTL of freeze (48,350 against 39,061).
The specification's limits now fix the die at 3,150.24 um, so from b52 on the
floorplan keeps the frozen core side of 2,449.44 um, and the cells added
since freeze raise the utilization to about 56% instead.

Power
-----

======  ====================================  ==========  ==========  ===========  ===========
Layout  RTL                                   Full load   Idle        JBOD read    Ratios
                                              core (mW)   std (mW)    core (mW)    idle, JBOD
======  ====================================  ==========  ==========  ===========  ===========
b33     main (commit e98de28)                 28.35       14.17       22.45        55.3%, 79.2%
b50     root gates, rebuild, recovery         34.69       4.82        21.80        14.0%, 62.8%
b52     b50's and the tracker gate, frozen    34.75       6.16        20.88        17.9%, 60.1%
        outline
b53     b52's and a data-in mover that keeps  35.81       6.29        19.95        17.7%, 55.7%
        four words in flight
======  ====================================  ==========  ==========  ===========  ===========

Full load rose from 28.35 to 34.7 mW because the rebuild now uses the
lanes' remaining bandwidth (70.4 MB/s against 36.9 MB/s before, bench run
``workload``), and idle fell by 9.3 mW once every unit had a root gate. On
b52 idle rose again by 1.3 mW: the pass-through block that NCQ recovery
added, 946 registers of which 909 sit behind 150 inferred clock gates, ran on
the free clock, and those gates' clock pins and their tree drew 1.48 mW at
idle. b55 gives the block a root gate of its own.

The JBOD ratio was attacked three times. The root gates (b50) stop lane 1,
the feeder and the rebuild's share but leave the mirror engine's clock open
94% of a JBOD read: 62.8%. A root gate for the write tracker and the rebuild
window, and load enables on the tag table and the engine's rarely written
registers, took about 1.6 mW off a JBOD read on a layout of its own: 58.7%.
The crossbar's clock then stayed open 55% of a JBOD read, because the data
mover moved a data-in sector one word at a time in about 450 cycles; a mover
that keeps four words in flight (133 cycles a sector, the gate open 39.5% of
the run) gave 55.7% on b53. Its layouts b53 and b54 did not close in the ECO
(below), so it is not in b55, whose RTL is b52's with the pass-through gate.
What is left is mostly clock that a JBOD read does need (crossbar, UAS unit,
lane 0, the free clock and the packet bridge), and the lanes' read data
reaches the buffer one word every 6.4 cycles, inside the crossbar gate's
eight-cycle hold.

The ECO at 56 to 57%
--------------------

b52 routed with setup met and its ECO closed in one round of six nets. b53
(the mover, 370 more cells) and b54 (the mover and the pass-through gate)
routed with setup at -0.02 and +0.05 ns and hold at -0.02 ns, and each ECO
round touched 1,200 to 5,000 nets, routed every net again and came out worse
(b54: -1.92 ns, then -2.87 ns). b54 was stopped in its third round.

Sign-off of b52
---------------

The full sign-off command on b52 found setup in mode bist missed by 0.242 ns,
from utmi_rst (a clk_utmi register) to the OUT buffer's port A read data,
which runs on clk_core in BIST, under the crossing bound of one clk_core
period, and one load of 305.2 fF against 300 fF at the data mover's
``data[52]`` register at the slow corner. No stage of the flow timed mode
bist. utmi_rst holds still in BIST (it changes only on rst_n, a loss of PLL
lock or a write of CONTROL.utmi_reset, and the first two end BIST), so the
BIST constraints leave it out of port A's setup, and the ECO now times the
bist mode too. Its crossings check also found the BIST selects reaching the
packet buffers' port A clock gates, which run on clk_utmi in function mode;
they hold still there and are listed as static.

Layout b55
----------

b55 is b52's RTL with the pass-through block's root gate, on the floorplan
with the 70 um fill strip west of the SATA PHY (run record backend-fill),
laid out by the flow of commit f880b46. Its ECO timed mode bist as well,
repaired setup from +0.052 ns and hold in three rounds that each routed
every net again, and kept the third: setup +0.329 ns in func and +0.188 ns in
bist at the slow corner, hold +0.074 ns, and one load miss, the tag context
SRAM's A_DOUT[0], whose net ran 1.6 mm round the north band to a buffer 2 um
from the pin (180 fF against 60 fF). The stage after the ECO routed that net
again on its own, with no routing violation and no other change:

::

  eco_nets: u_core.u_uas_command.u_tag_context.u_macro/A_DOUT[0] misses its load limit ... 0.06 0.18 -0.12 (VIOLATED)
  eco_nets: 1 nets routed again
  eco_nets: 0 SRAM outputs still over their load limit

The project's checks on b55 (router's extraction):

======================  =========================================================
Check                   Result
======================  =========================================================
scan                    pass, 11,053 scan flops, every chain shifted end to end
four-state reset        pass, no control output unknown
memory BIST             pass, every memory clean, and each stuck bit found in
                        exactly its memory (bank 5, tag context, OUT buffer)
clk_core insertion      2.723 ns at the slow corner (cap 3.0 ns), pass
power                   full load 34.08 mW, idle 4.97 mW (14.7%, pass), JBOD read
                        19.99 mW (58.7%, fail); rebuild 70.4 MB/s against a
                        56.8 MB/s floor, JBOD reads 47.8 MB/s
utilization             56.6%, fail (52% within 3 points)
routed floorplan        every signal wire and via on Metal1 to Metal5, 72 port
                        pins on 72 bond pads, pass; utilization as above, fail
======================  =========================================================
