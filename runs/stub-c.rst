stub-c: constraints held to the early sign-off
==============================================

This run repeats stub-b with the fixes from that run, again with the mirror
engine and the memory BIST as port stand-ins. The checks after placement
pass, and the early sign-off of the placed DEF gives SIGNOFF PARTIAL.

Cause
-----

The early sign-off of stub-b, with the constraints as they stood, failed in
two checks:

::

  FAIL  sdc          20 of 31 items passed
        fail derate/func: u_pad_sata0_rxn, u_pad_sata0_rxp, u_pad_sata0_txn and 16 more: derated 5%, with a typical view only (at least 10% each way)
        fail driver/func: drv_present_n[0], drv_present_n[1], ref_clk and 13 more: driven by sg13g2_IOPadOut4mA, and no [[timing.port]] gives its driver
        fail input_delay/shift: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns
  FAIL  constrained  16 of 26 items passed
        fail endpoints/func: 18 endpoints are unconstrained: sata0_rxn, sata0_rxp, sata0_txn, sata0_txp, sata1_rxn and 13 more
        fail clock/shift: 1 register clock pins have no clock: u_usb_phy/clk_utmi

The analog pads and the USB PHY have the same Liberty at every corner, so
they count as typical views and need a 10% derate. The 18 PHY line and
supply ports have no timing at all. The configuration named no board driver
or load for the ports, and no budget for the scan ports in shift.

Fix
---

Both mode files derate ``usb_phy`` and ``sg13g2_IOPadAnalog`` by 10% each
way. The sign-off configuration lists the 18 ports under
``[[timing.analog_port]]``, the outside pins of the output and input pads
under ``[[timing.macro_pin]]`` (the 5 pF board load and the 3.4 ns board
edges lie beyond the pads' own limits but inside their tables), the board
driver and load, and the tester's scan budgets in shift. A first attempt kept
a bound on the PHY's UTMI inputs in shift; with the PHY clocks held at 0 it
matched no path and failed the check on exceptions, so it was removed.

::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          31 of 31 items passed
  SIGNOFF PARTIAL uddevalla (not signed off): 4 passed; not applicable: placement

=====================  =======  =======
Early sign-off         stub-b   stub-c
=====================  =======  =======
sdc items passed       20 / 31  31 / 31
constrained passed     16 / 26  26 / 26
exceptions passed      3 / 3    3 / 3
=====================  =======  =======

Not checked: the early run read a stand-in ``design.json`` in the build
folder, because the project had none at the time. The electrical check, which holds
the pad pins to their tables, runs only on a routed layout.
