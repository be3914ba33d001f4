signoff-6: the full sign-off of layout b57
==========================================

The sign-off command ran in full, every mode at every corner, on layout
b57 (run record backend-10): the RTL of the closure work, laid out by the
flow of commit a921805 on the 3,150.24 um die, with the bench of commit
a0e6d88, which is the bench of b55 and b56. It ran with eight cores on a
machine shared with other jobs, in 3,933 s. The verdict:

::

  SIGNOFF FAIL uddevalla (not signed off): 28 passed; failed: record; open:
  mutants; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passes, the design rule check included. The
record failed because ``runs/signoff.csv`` still held the figures of the
layout of run signoff-4 and lacked the bench figures added since; the
mutants stay open under their row in the open items.

Checks of b57
-------------

=============  ==========  ===================================================================
Check          Result      Figures and notes
=============  ==========  ===================================================================
lock           pass        2 of 2; the locked limits as kept
design         pass        14 of 14
size           pass        2 of 2
structure      pass        7 of 7; three lockup latches listed
placement      pass        3 of 3
equiv          pass        6 of 6, with scan_en and test_mode at 0
antenna        pass        1 of 1
bench          pass        12 runs (17 of 17 items)
grid           pass        11 of 11
parasitics     pass        3 of 3
electrical     pass        28 of 28
slack          pass        57 of 57; setup slack 0.214 ns, hold slack 0.087 ns
corners        pass        21 of 21
crossings      pass        30 of 30
exceptions     pass        3 of 3
constrained    pass        26 of 26
clocks         pass        15 of 15
sdc            pass        31 of 31
coverage       pass        lines 97.4%, branches 96.8%
routing        pass        5 of 5; no violation, open or short
power          pass        4 of 4
ir             pass        VDD 1.43%, VSS 0.52% (limit 1.6%)
rtl            pass        7 of 7; 3 of 36,480 compare points (lane 1's CRC bits 0, 10 and 26)
                           on 20,000 random cycles
lvs            pass        29 of 29
macros         pass        41 of 41
drc            pass        3 of 3; the kit's recommended pad exit-length rules (Pad.fR, 970
                           markers where a bond pad meets its I/O cell) are not counted
gatesim        pass        24 of 24 runs, synthesized and final netlist
mutants        open        23 of 30 (76.7%, at least 85) with this bench, control 16 of 20
goals          pass        die_area_um2 9,924,012 on the frozen outline
record         fail        13 of 23; the figures of an older layout (above)
=============  ==========  ===================================================================

Against run signoff-5 on b55, the design rule check now passes, the fill
rules included, and so do electrical (the tied SRAM inputs and the input
pad nets of run record backend-10) and constrained (the bounded BIST
crossing).

The mutant check with the bench of commit 6045f70, which holds the cases of
run record mutants-4, catches 25 of 30 over all modules and 16 of 20 in
control logic. That bench was merged after this run started.

From a clean checkout
---------------------

``make signoff`` then ran on a fresh clone of commit bbb680f, whose build
folder started empty: the flow from synthesis to GDS at four threads, the
sign-off command in full, and ``make -k checks``. The flow gave b57's
``final.def`` to the byte. The figures of the record are those that a run
with ``--record`` wrote on b57 with the same bench. The verdict, in 4,020 s
(the design rule check is the last to end):

::

  OPEN  mutants      1 of 2 items passed, 1671 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  drc          3 of 3 items passed, 4020 s
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF OPEN uddevalla (not signed off): 29 passed; open: mutants; not
  applicable: frozen, rebuilt, levels, faults

Every check passed but the mutants, which are open under their row: lock,
design, size, placement, structure, antenna, grid, equiv, crossings,
parasitics, electrical, slack, corners, bench, clocks, constrained, sdc,
exceptions, coverage, routing, power, macros, ir, gatesim, rtl, lvs, drc,
goals and record.

The project's checks that followed read the sign-off command's extraction
(slow corner for the clock, typical for power), where the same checks of
b57 in the power check's notes read the router's:

============================  ===========================================  ==================
Check                         Figures                                      Result
============================  ===========================================  ==================
scan                          8 chains, 11,053 flops, shifted end to end   pass
reset                         no control output unknown                    pass
clock                         insertion 2.809 ns (2.724 ns with the        pass
                              router's extraction), limit 3.0 ns
power                         full load 33.85 mW, idle standard cells      fail (JBOD ratio)
                              4.93 of 33.52 mW (14.7%), JBOD read 19.87
                              mW (58.7%, at most 50%)
utilization                   56.6%, target 52% within 3 points            fail
memory BIST                   11 of 11 pass, a stuck bit found in each     pass
                              of the three types
routed floorplan              signals on Metal1 to Metal5, chains, keep-   fail (utilization)
                              outs and fill strip pass
============================  ===========================================  ==================

``make signoff`` therefore ends with an error, on the two open items of the
project's checks and the open mutant item of the sign-off command.
