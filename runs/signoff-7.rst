signoff-7: SIGNOFF PASS on layout b57
=====================================

``make signoff`` ran in a clone of main whose build folder started empty.
The clone was made at commit a1a6fc3 and built from synthesis to GDS at
four threads, which gave layout b57's ``final.def`` to the byte (run
record signoff-6). It was then brought forward to commit b59a069, whose
later commits change no input of the flow: the run figures file, the bench
with its lane clock probe, the sign-off configuration's second bench and
the open items. The sign-off command then ran in full, every mode at every
corner, in 4,314 s on a machine shared with a CI run:

::

  PASS  mutants      2 of 2 items passed, 2264 s
  PASS  drc          3 of 3 items passed, 4314 s
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS uddevalla: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check that run signoff-6 passed passes again with the same figures,
coverage apart, which now counts the second bench as well, and the mutant
check passes with the second bench of run record mutants-4:

=============  ========================================================================
Check          Figures
=============  ========================================================================
slack          57 of 57; setup slack 0.214 ns (mode bist, slow corner), hold slack
               0.087 ns (fast corner)
coverage       lines 97.5%, branches 96.9%
mutants        26 of 30 (86.7%, at least 85), control 16 of 20 (80%, at least 70);
               by the chip bench alone 83.3%, which is what binds at a release
ir             VDD 1.43%, VSS 0.52% (limit 1.6%)
drc            3 of 3; the kit's recommended pad exit-length rules (Pad.fR, 970
               markers where a bond pad meets its I/O cell) are not counted
record         30 of 30 figures within 2% of the run figures file
=============  ========================================================================

The project's checks that followed gave the same results as in run
signoff-6: scan, reset, memory BIST and the clock insertion cap (2.809 ns)
pass; the power check fails on the JBOD ratio (19.87 of 33.85 mW, 58.7%,
at most 50%, idle 14.7%), and the utilization check and the routed
floorplan check fail on the utilization (56.6%, target 52% within 3
points). ``make signoff`` therefore ends with an error. Both misses stand in
the open items with three recorded attempts each.

A release is not made. With ``--release`` the sign-off command counts the
chip bench alone for the mutant bar, and its 25 of 30 would miss it.
