signoff-9: the full sign-off of layout b63
==========================================

``make signoff THREADS=4`` ran in a clone of main whose build folder started
empty. The clone was made at commit 81c65dd and built from synthesis to GDS,
which gave layout b63 (run record backend-12) with the same final DEF, to
the byte, as the flow run in the working tree before. The run figures file
was then written on b63 by the command with ``--record``, committed as
2ddd844, and pulled into the clone, which changed no input of the flow.
``make signoff`` then went straight to the sign-off command, every mode at
every corner, and to the project's checks. No other run shared the
machine, and the command gives its tools five times their base time-out.
The whole run took 110 minutes.

::

  PASS  lvs          29 of 29 items passed, 4278 s
  PASS  drc          3 of 3 items passed, 5983 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS uddevalla: 30 passed; not applicable: frozen, rebuilt, levels, faults

Checks of b63
-------------

=============  ==========  ===================================================================
Check          Result      Figures and notes
=============  ==========  ===================================================================
lock           pass        2 of 2; the locked limits as kept
design         pass        14 of 14
size           pass        2 of 2; 49,073 cells counted by the command
structure      pass        7 of 7
placement      pass        3 of 3
antenna        pass        1 of 1
equiv          pass        6 of 6, final against synthesized netlist
parasitics     pass        3 of 3
grid           pass        11 of 11
electrical     pass        28 of 28
slack          pass        57 of 57; setup slack 0.555 ns, hold slack 0.057 ns (fast corner,
                           shift mode); setup at the slow corner is set by the tag context's
                           read data
corners        pass        21 of 21
crossings      pass        30 of 30
clocks         pass        15 of 15
exceptions     pass        3 of 3
constrained    pass        26 of 26
sdc            pass        31 of 31
coverage       pass        lines 97.6%, branches 97.1%
bench          pass        17 of 17; mirrored writes 47.0 MB/s, rebuild 70.5 MB/s (floor
                           56.8), JBOD reads 47.8 MB/s; the runs took 80 s in all
routing        pass        5 of 5; wire length 7.45 m
power          pass        4 of 4; 38.41 mW, of which 21.78 mW clock
rtl            pass        7 of 7; 32 of 36,495 compare points, the 32 bits of lane 1's
                           CRC, rest on 64 random runs of 20,000 cycles, not on a proof
macros         pass        41 of 41
ir             pass        2 of 2; VDD 1.50% at a crossbar clock buffer, VSS 0.52%
                           (limit 1.6%)
gatesim        pass        24 of 24
mutants        pass        26 of 30 (86.7%, at least 85), control 16 of 20 (80%, at least
                           70); the chip bench alone 83.3%; survivors 23, 26, 28 and 29 as
                           in run record mutants-4
lvs            pass        29 of 29
drc            pass        3 of 3; fill density and the fill rules included; 970 markers of
                           the kit's recommended pad exit-length rules inside the pads are
                           not counted by the command
=============  ==========  ===================================================================

The project's checks
--------------------

``make -k checks`` ran after the command, in the same clone, with its
extraction (slow corner for the clock, typical for power)::

  SCAN PASS
  RESET PASS
  CLOCK insertion_max_ns 2.659 at u_core.u_memory_bist.bist_address[82]$_DFF_P_/CLK
  CLOCK PASS
  POWER idle_std_cell_ratio 0.144 (at most 0.15)
  POWER jbod_read_core_ratio 0.580 (at most 0.50)
  UTILIZATION FAIL 56.5% is not within 3 points of 52%
  BIST PASS 4 runs
  FLOORPLAN FAIL

============  ======  ==================================================================
Check         Result  Figures
============  ======  ==================================================================
scan          pass    8 chains of 1,382 and 1,383 flops, 11,057 in all
reset         pass    no pad output or PHY control unknown once the PLL locks
clock         pass    2.659 ns at a BIST register (2.532 ns without the derate)
power         fail    idle 14.4% (4.93 of 34.14 mW, met), JBOD read 58.0% (19.99 of
                      34.47 mW, missed)
utilization   fail    56.5% against 52% within 3 points
bist          pass    11 of 11 memories, the injected stuck bit found in its memory
floorplan     fail    on the utilization alone; keep-outs, fill strip, chains, signal
                      layers and port pins pass
============  ======  ==================================================================

``make signoff`` exits with an error because of the two project checks that
fail. Both misses were listed before this layout and stand in
``signoff/pending`` with their figures.
