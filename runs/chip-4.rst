chip-4: setup repair at placement
=================================

chip-3 placed the RTL of the first fully passing bench (TRACKED_WRITES = 16,
47,056 cells) and ended at a WNS of -6.07 ns. Placement had repaired slew and
capacitance only. The worst path ran through 30 levels of weak gates in the
mirror engine's write issue logic, several of them over 1 ns because a
drive-1 gate drove a long wire:

::

  -6.066  u_mirror_engine.write_head[1]  ->  u_mirror_engine.slot_lba[13]
          0.946 nand4_1, 1.034 nor2_1, 0.993 nand2_1, 1.433 nor2_1 ...

A trial of the router's timing repair on the same database showed that sizing
and buffering alone meet most of it. With pin swaps and rebuilt logic cones
allowed, the repair reached +0.21 ns, but it rebuilt 1,242 cones, which makes
the placed netlist harder to prove equal to the RTL. Sizing and buffering only
(``-skip_pin_swap``) reached -0.12 ns in 34 s, so ``flow/place.tcl`` now does
that after repairing slew and capacitance.

==================  ========  ===========  ==========
Run                 WNS (ns)  TNS (ns)     Endpoints
==================  ========  ===========  ==========
chip-3, no repair   -6.07     -2,217.53    1,308
chip-4, repaired    -0.59     -0.92        3
==================  ========  ===========  ==========

The one path left over -0.42 ns runs from a bank's A_DOUT (6.78 ns at the
slow corner) through two gates of the capture flop's reset and bypass mux,
0.8 ns of it on one weak gate's wire. chip-8 takes it up.
