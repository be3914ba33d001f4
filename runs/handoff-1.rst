handoff-1: the hand-off views of layout b33 and their read-backs
================================================================

Layout b33 is the flow of commit e98de28 run to GDS at four threads. Its
build folder was copied, and ``make handoff`` ran on the copy twice: once
with the parasitics of ``signoff run signoff/uddevalla.toml --only
parasitics`` (the parasitics check passed, 3 of 3 items, in 238 s), and
once with no sign-off run, where the views take the router's extraction
with the kit's rules. Each run wrote every view and read each one back in
under two minutes, and both ended with ``handoff: every view read back``.

Results
-------

With the sign-off extraction, the read-back timed every mode at every
corner (worst slack, ns):

======  ================  ================  ================
Mode    Slow              Typical           Fast
======  ================  ================  ================
func    +0.327, +0.206    +1.942, +0.125    +2.676, +0.046
bist    +0.327, +0.206    +1.942, +0.125    +2.676, +0.046
shift   +20.576, +0.206   +22.124, +0.125   +23.003, +0.046
======  ================  ================  ================

Each pair is setup, then hold. These come from the read-back session, not
from a sign-off run. The Liberty model agreed with the flat chip within
10 ps on all six SPI port checks at every corner. The 52 port nets, which
join the bond pad to the pad cell by abutment, have no wire and no
parasitics, and every other net is annotated. The three netlists link with
no unknown cell or undriven net, with the layout's 265,984 instances
(54,231 without physical-only cells) and its ports.

Two decisions
-------------

The first read-back of the model missed the flat chip by 0.48 ns on
spi_miso at the slow corner (0.29 ns typical, 0.20 ns fast), in both
setup and hold, while the inputs agreed exactly. The difference is the 5%
derate over the output path, which the model's clock-to-output arcs leave
out. The model's constraints now apply the derate, and spi_miso agrees
within 10 ps.

The first read-back of the constraints showed hold misses of -0.24 ns at
the fast corner and -0.53 ns at the slow one in bist and shift, at the
tag context SRAM's A_ADDR[3], with the same figures for either extraction.
The scenes of those modes had been defined after the SPEF was read, so
they were timed without wires. The SPEF is now read once every scene is
defined, and every mode meets hold.

Seen to fail
------------

Each read-back was run once on a bad input:

================================  ============================================================
Bad input                         Result
================================  ============================================================
GDS without seal ring and fill    ``gds: FAIL`` differs from the flow's GDS, no seal ring, no fill
spi_miso moved 1 um in the LEF    ``lef: FAIL`` the layout's pin shape and the abstract's differ
clock pin misnamed in the SDC     ``sdc: FAIL`` STA-0363 pin 'u_usb_phy/clk_pl' not found
one routed net cut from the SPEF  ``spef: FAIL`` net _00002_ has wires and no parasitics
spi_irq_n cut from the model      ``model: FAIL`` the cell has no pin spi_irq_n
spi_mosi setup arcs 0.3 ns more   ``model: FAIL`` spi_mosi setup differs by -0.300 ns
an exception with no comment      ``sdc: FAIL`` no reason for set_false_path -hold -from rst_n
one buffer cut from the netlist    ``netlist: FAIL`` STA-9702, nothing drives net _02013_
an unknown cell in the netlist     ``netlist: FAIL`` the netlist does not link
================================  ============================================================

Not checked
-----------

The netlists are read back by linking them and counting their instances
and ports against the layout, not by comparing their connections with
the DEF. The full sign-off of b33 has not run, so no figure here is a
sign-off figure.
