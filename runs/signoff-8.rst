signoff-8: the full sign-off of layout b58
==========================================

``make signoff`` ran in a clone of main whose build folder started empty.
The clone was made at commit 2608f81 and built from synthesis to GDS at
four threads, which gave layout b58 (run record backend-11) stage by stage
with the figures of the same flow run in the working tree before. The
sign-off command's first run there was stopped before its checks began,
the run figures file was written on b58 by the command with ``--record``
(bench, size, placement, exceptions, slack and power in one run, routing in
a second), committed as adde7ac, and the clone was brought forward to it.
``make signoff`` then ran the sign-off command in full, every mode at every
corner, on a machine shared with a CI run and the project's checks.

::

  ERROR lvs          23 of 24 items passed, 5309 s
          error run: magic had not finished after 60 minutes (patience = 3 triples every time-out)
  PASS  drc          3 of 3 items passed, 8113 s
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF FAIL uddevalla (not signed off): 29 passed; failed: lvs; not applicable:
  frozen, rebuilt, levels, faults

Every check passed but LVS, whose layout extraction had not finished within
its time-out. On b57 the same extraction finished inside the run (run
record signoff-7); this run shared the machine with a CI run, two runs of
the command that wrote the run figures, and the project's checks.

Checks of b58
-------------

=============  ==========  ===================================================================
Check          Result      Figures and notes
=============  ==========  ===================================================================
lock           pass        2 of 2; the locked limits as kept
design         pass        14 of 14
size           pass        2 of 2; 49,098 cells counted by the command
structure      pass        7 of 7
placement      pass        3 of 3
antenna        pass        1 of 1
equiv          pass        6 of 6, final against synthesized netlist
parasitics     pass        3 of 3
grid           pass        11 of 11
electrical     pass        28 of 28
slack          pass        57 of 57; setup slack 0.258 ns, hold slack 0.089 ns
corners        pass        21 of 21
crossings      pass        28 of 28
clocks         pass        15 of 15
exceptions     pass        3 of 3
constrained    pass        26 of 26
sdc            pass        31 of 31
coverage       pass        lines 97.6%, branches 97.1%
bench          pass        17 of 17; mirrored writes 47.0 MB/s, rebuild 70.5 MB/s (floor
                           56.8), JBOD reads 47.8 MB/s; the runs took 75 s in all
routing        pass        5 of 5
power          pass        4 of 4
rtl            pass        6 of 6
macros         pass        41 of 41
ir             pass        2 of 2; VDD 1.47%, VSS 0.47% (limit 1.6%)
gatesim        pass        24 of 24
mutants        pass        26 of 30 (86.7%, at least 85), control 16 of 20 (80%, at least
                           70); the chip bench alone 83.3%; survivors 23, 26, 28 and 29 as
                           in run record mutants-4
lvs            error       23 of 24; the extraction of the top cell timed out after 60 minutes
drc            pass        3 of 3; fill density and the fill rules included; 970 markers of
                           the kit's recommended pad exit-length rules inside the pads are
                           not counted by the command
=============  ==========  ===================================================================

The project's checks
--------------------

``make -k checks`` ran in the same clone on b58 with the command's
extraction (slow corner for the clock, typical for power), started by hand
while the design rule check ran; the copy that ``make signoff`` starts
after the command was stopped once these had ended.

::

  SCAN PASS
  CLOCK FAIL insertion delay 3.041 ns over 3.000 ns
  POWER idle_std_cell_ratio 0.145 (at most 0.15)
  POWER jbod_read_core_ratio 0.580 (at most 0.50)
  UTILIZATION FAIL 56.5% is not within 3 points of 52%
  BIST PASS 4 runs

============  ======  ==================================================================
Check         Result  Figures
============  ======  ==================================================================
scan          pass    8 chains of 1,382 and 1,383 flops, 11,057 in all
reset         pass    no pad output or PHY control unknown once the PLL locks
clock         fail    3.041 ns at a crossbar register (2.896 ns without the derate)
power         fail    idle 14.5% (4.96 of 34.18 mW, met), JBOD read 58.0% (20.00 of
                      34.50 mW, missed)
utilization   fail    56.5% against 52% within 3 points
bist          pass    11 of 11 memories, the injected stuck bit found in its memory
floorplan     fail    on the utilization alone (56.4% by its own count); keep-outs, fill
                      strip, chains, signal layers and port pins pass
============  ======  ==================================================================

