signoff-5: the full sign-off of layout b55, and layout b56
==========================================================

The sign-off command ran in full, every mode at every corner, with
``--record``, on layout b55 (run record backend-9): the RTL of the closure
work, laid out by the flow of commit f880b46 on the 3,150.24 um die. It ran
with eight cores on a machine shared with other jobs. Two of its misses were
then mended in the flow, and layout b56, the flow of commit a8cf9be, was
judged by the command's layout timing checks alone.

The verdict on b55:

::

  SIGNOFF FAIL uddevalla (not signed off): 25 passed; failed: mutants,
  electrical, constrained; open: drc; not applicable: frozen, rebuilt,
  levels, faults, record

The drc row was open because the open items of that commit listed the
density miss of run signoff-4; the fill rules below are new misses.

Checks of b55
-------------

=============  ==========  ===================================================================
Check          Result      Figures and notes
=============  ==========  ===================================================================
lock           pass        2 of 2; the locked limits as kept
design         pass        14 of 14
size           pass        49,338 cells after synthesis
structure      pass        7 of 7; three lockup latches listed
placement      pass        3 of 3
equiv          pass        6 of 6, with scan_en and test_mode at 0
antenna        pass        1 of 1
bench          pass        12 runs (17 of 17 items)
grid           pass        11 of 11
parasitics     pass        3 of 3
electrical     fail        22 of 28; three pins over at the slow corner (below)
slack          pass        57 of 57
corners        pass        21 of 21
crossings      pass        30 of 30
exceptions     pass        3 of 3
constrained    fail        25 of 26; the static utmi_rst path into port A in mode bist had
                           no bound (below)
clocks         pass        15 of 15
sdc            pass        31 of 31
coverage       pass        lines 97.4%, branches 96.8%
routing        pass        5 of 5; no violation, open or short
power          pass        4 of 4
ir             pass        VDD 1.43%, VSS 0.52% (limit 1.6%)
rtl            pass        7 of 7; 3 of 36,480 compare points (lane 1's CRC bits 0, 10 and 26)
                           on 20,000 random cycles
lvs            pass        29 of 29
macros         pass
gatesim        pass        24 of 24 runs, synthesized and final netlist
mutants        fail        23 of 30 (76.7%, at least 85), control 16 of 20 (80%); run record
                           mutants-3
drc            fail        3 of 11 items; density 0 markers; the fill rules fail, 2,276 markers
                           (M2Fil.a1 702, M2Fil.b 619, M3Fil.a1 594, M3Fil.b 290, M4Fil.a1 30,
                           M4Fil.b 12, M5Fil.a1 24, M5Fil.b 5); the kit's recommended pad
                           exit-length rules (Pad.fR, 970 markers) are not counted
goals          pass        die_area_um2 9,924,012 on the frozen outline
=============  ==========  ===================================================================

Fill density, the miss of run signoff-4, is met in every window. The dense
fill that meets it is drawn in pieces under 1.0 um wide and 0.42 um apart,
which the fill rules forbid; that was not checked before this run, since the
fill's own runs used the kit's density check alone.

What failed and what followed
-----------------------------

``constrained`` found the crossing from utmi_rst into the packet buffers'
port A in mode bist without a bound: the BIST constraints of that commit
left it out of setup with a false path, and a false path overrides the
crossing's bound. The path is static in BIST, and it now has a bound of one
clk_utmi period instead (BIST constraints), which the early sign-off and
b56 pass.

``electrical`` found three pins over their limits at the slow corner, which
the router's extraction had read under them: the scan input pad
``u_pad_scan_in_4/p2c`` at 1.287 ns against 1.2 ns, bank 0's
``A_BIST_BM[36]`` at 0.643 ns against 0.595 ns, and ``rebuffer13955/Y`` at
316.3 fF against 300 fF. The stage after the ECO now repairs slew and load
with an 11% margin for the command's maximum RC and routes the nets it
touches again: on b55's ECO output it touched 16 nets, with no routing
violation and the same slack.

Layout b56
----------

b56 is b55 again up to the ECO, then the margin repair. The command's
timing checks on it (``--only parasitics,slack,electrical,clocks,constrained,
crossings,exceptions,sdc,corners``):

::

  PASS  crossings    30 of 30 items passed
  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   25 of 28 items passed
          fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_buffer_crossbar.u_bank0.u_macro/A_BIST_BM[36] 0.6425 ns (at most 0.5952)
  PASS  slack        57 of 57 items passed
  PASS  corners      21 of 21 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       15 of 15 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          31 of 31 items passed

The pad and the buffer are mended. Bank 0's BIST mask bit is not: its net
reads well under the margin in the router's extraction, and the slew at
sign-off is 1.28 times the router's there, more than the 1.12 the margins
allow for. DRC, LVS, IR drop, the gate-level runs and the rest were not run
on b56; their figures are b55's, whose wiring differs from b56's in 16 nets.
