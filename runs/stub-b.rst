stub-b: lockup latches without supplies
=======================================

This run took the chip through placement with the mirror engine and the
memory BIST as port stand-ins, because their RTL was not written yet. It was
the first run with the checks after placement (``make flow-checks``).

Cause
-----

The checks found eight supply pins on no net, all on cells that the scan
stitching adds after the floorplan: the tie cell for the latches' reset and
the three lockup latches of chain 7.

::

  checks: FAIL scan_lockup_tie/VDD is on no net
  checks: FAIL scan_lockup_tie/VSS is on no net
  checks: FAIL scan_lockup_7_0/VDD is on no net
  checks: FAIL scan_lockup_7_0/VSS is on no net
  checks: 8 supply pins on no net
  checks: VDD grid connected

The power grid check alone passed, because it looks only at pins that are on
the supply nets. The global connections run once in the floorplan, before
these cells exist.

The same checks found the first flop of each chain without a bound in the
functional and BIST modes (its scan data pin, from ``scan_in``), and the
first stage of both reset synchronizers unbounded in shift (from ``rst_n``).

Fix
---

``flow/place.tcl`` runs ``global_connect`` after stitching. The functional
constraints bound ``scan_in`` like the other static inputs, and the shift
constraints bound ``rst_n``, ``spi_mosi`` and ``drv_present_n``. The shift
mode also holds both USB PHY clocks at 0, so that the UTMI clock pin of the
PHY counts as stopped and not as unclocked. Run stub-c shows the result.

==========================  ======  ======
Check                       stub-b  stub-c
==========================  ======  ======
Supply pins on no net       8       0
Unbounded endpoints, func   8       0
Unbounded endpoints, bist   8       0
Unbounded endpoints, shift  2       0
==========================  ======  ======

Not checked here: timing repair, the clock tree and routing, which the flow
does not reach yet.
