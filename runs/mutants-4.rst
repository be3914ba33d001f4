mutants-4: cases for the survivors of the closure draw
=====================================================

The chip bench gained two cases for survivors of the draw in run record
mutants-3, and the clock-enable probe of ``make bench`` two more checks.
The sign-off command's mutant check then catches 25 of 30 mutants over all
modules, against 23 before and a bar of 85% (26 of 30), and 16 of 20 in
control logic, which passes:

::

  PASS  bench        17 of 17 items passed, 328 s
  OPEN  mutants      1 of 2 items passed, 1170 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The RTL did not change, and the draw is mutant for mutant that of
mutants-3. Only 2 and 14 moved from survived to caught, and no mutant that
was caught before is lost. The run used the bench of commit 6045f70 on the
RTL of layout b55 to b57.

New cases
---------

===  ===================================================  ===========  =============================================
No.  Mutant                                               Caught by    Case
===  ===================================================  ===========  =============================================
14   sata_passthrough: ``underrun`` stuck at 0            queues       After lane 1's 128-dword IDENTIFY DEVICE
                                                                       block, PT_DATA is read once more. The read
                                                                       must give 0 and set the underrun flag,
                                                                       through both lanes' addresses, while done
                                                                       and the count of 128 stay. The next start
                                                                       clears the flag.
2    rebuild_window: ``drop_allowed`` with the            drive_fail   Drive 1 holds its completion of the older
     write-wait term inverted                                          copy chunk, and the rebuild is stopped once
                                                                       the source has taken the newer chunk's
                                                                       read. 20 us after that read the hold ends,
                                                                       and REBUILD_CONTROL, read from 1 us after
                                                                       the target completes, must show the rebuild
                                                                       over (0). The mutant gives 00000300, since
                                                                       the newer chunk's drop waits for the older
                                                                       one. The target must end failed, with the
                                                                       newer chunk never written to it.
===  ===================================================  ===========  =============================================

Each case was seen to fail on a copy of the RTL with its mutant made by hand
outside the repository: 14 as a flag that is never set, 2 as the exact
inversion. The earlier order of mutants-3, in which the target is held by
IDENTIFY DEVICE before the older copy is issued, also drops out of ring
order under mutant 2, but nothing outside the chip can see that.

The clock-enable probe of ``make bench`` now checks
that every root gate's enable is on exactly while a request or a reset came
within the gate's hold, and that a lane's gate stays open from COMRESET
until its link is up. With mutant 28 and mutant 16 made by hand, the spi
run fails on each. The probe itself cannot serve the mutant check (below).

The bench took 34.1 s for the twelve runs under ``make bench`` with the
probe (33.4 s before) and 23.5 s in the sign-off run without it.

Survivors
---------

=====  ====================================================  ==================================================
No.    Mutant                                                Why no case at the ports catches it
=====  ====================================================  ==================================================
16     sata_lane: the wake detector's ``settled`` with       power only: a lane that waits for its link may
       ``run || failed`` stuck at 1                          stop its clock, and a change of link_up wakes it
23     sata_control: ``link_enable`` with ``!failure``       one cycle more of link_enable after a failure, at
       stuck at 1                                            most one more dword to the PHY; neither the
                                                             specification nor the interface gives the cycle
                                                             from a failure to the first SYNC
26     sram_2p_256x32: ``observe_b`` inverted                scan observe logic of the OUT buffer, used only
                                                             in test mode; the bench has no scan run
28     clock_enable: a hold-counter bit of the pass-through  the gate closes two cycles late, never early, so
       gate inverted                                         only power changes
29     uddevalla_core: the UAS gate's enable on              the UAS unit's status_ready is high only while its
       ``status_ready`` stuck at 1                           accept job runs, which keeps the gate's request
                                                             up; the sign-off command's proof did not end
=====  ====================================================  ==================================================

A case for 23 that fails both lanes from one presence edge was considered.
It would catch the mutant in about 5 of 16 alignments of the debounce strobe
and be bound to the RTL's latency, so it was not written.

Weaknesses
----------

- The held-copy case rests on a time bound that the specification does not
  give as a number: it fails on any RTL that adds more than about 170
  cycles between a copy's completion and the rebuild's end.
- The underrun case reads past the end after the command has ended, not an
  empty window while the command is still pending.
- The probe checks the exact hold of every gate, so a change of the hold
  needs the probe changed too.

A bench for the lane clock
--------------------------

The clock-enable probe reaches into the chip's hierarchy, and the mutant
check simulates the RTL flattened, where only the instances of cells and
macros keep their names, so a bench with that probe does not build there
(``Can't find definition of 'u_core'``). The lane part of the probe moved
into ``tb/uddevalla_tb_lane_clock.sv``, which is bound to the clock gate
cell and reads the PHY's own pins: each lane's root gate must stay open from
COMRESET until its link is up, as the specification's clocking section
requires. The sign-off configuration gives it to the command as a second
bench of the chip (``[[extra_bench]]``, runs spi, reset_spi, idle, jbod and
reset_core), and ``make bench`` binds it beside the probe. With a copy of
the lane's wake detector that takes a lane waiting for its link as settled,
the spi and idle runs fail; on the RTL all twelve runs pass.

The mutant check of commit b59a069 (CI dry run on a clean clone):

::

  PASS  mutants      2 of 2 items passed, 1390 s
          note: all: 83.3% by the design's own bench alone, which is what binds at a release
          note: control: 80.0% by the design's own bench alone, which is what binds at a release

Mutant 16 is caught by the second bench's spi run, so 26 of 30 are caught
over all modules (86.7%, at least 85%) and 16 of 20 in control logic. The
sign-off command counts a second bench for the checks of a run but not at a
release, where the chip bench alone gives 25 of 30 and would miss the bar.
Survivors 23, 26, 28 and 29 stay as in the table above.
