mutants-3: the mutant draw of the closure RTL
=============================================

The sign-off command's mutant check ran on the RTL of layout b55 (the root
clock gates, the two-chunk rebuild, NCQ recovery, the pass-through with its
own root gate) with the chip bench of the same commit:

::

  FAIL  mutants      1 of 2 items passed, 2186 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The control draw passes. The draw changes with the RTL, and on the RTL of
the closure branch before the tracker gate (bench of the same branch) it was
25 of 30 (83.3%). A round of chip cases written for those survivors (a
pass-through whose data is discarded, reissued tags after medium errors on
both lanes, statuses of discarded reads that arrive while the UAS unit is
stopped, a pass-through on the rebuild target with a rebuild stop) caught
the pass-through discard mutant and none of the other four it aimed at.

Survivors
---------

=====  ======================================================  ==================================================
No.    Mutant                                                  Why the bench does not see it
=====  ======================================================  ==================================================
2      rebuild_window: ``drop_allowed`` with the write-wait    the chunks drop in ring order in every stop the
       term inverted                                           bench makes; the stop while the target lane is
                                                               held did not reach the other order
14     sata_passthrough: ``underrun`` stuck at 0               no run reads PT_DATA past the end of the window
16     sata_lane: the wake detector's ``settled`` with         power only: a lane that is still bringing its
       ``run || failed`` stuck at 1                            link up may stop, and a change of link_up wakes it
23     sata_control: ``link_enable`` with ``!failure`` stuck   one more cycle of link_enable after a failure,
       at 1                                                    which no port shows
26     sram_2p_256x32: ``observe_b`` inverted                  scan observe logic; the bench has no scan run
28     clock_enable: a hold counter bit of the pass-through    power only: the gate stays open a few cycles more
       gate inverted                                           or less
29     uddevalla_core: the UAS gate's enable on                power only in every case the bench makes
       ``status_ready`` stuck at 1
95     control_relay: ``busy`` with ``fetch_valid`` stuck      power only: the UAS gate stays open
       at 1
97     sata_lane: the wake detector's ``quiet`` with ``!busy`` power only: the lane's clock never stops
       stuck at 1
102    mirror_engine: the pass-through flag of the rebuild     the lane's own cmd_ready holds the copy write
       target in ``load_rebuild_write``                        back as well
103    uas_command: ``job_progress`` case 4 inverted           not found
=====  ======================================================  ==================================================

Five of the eleven change only when a clock gate opens or closes. The sign-off
command runs the bench without reaching inside the chip, so a gate that stays
open, or closes later, shows in power alone. The bench's own clock-enable
probe, which checks every gate at its root, is bound only by ``make bench``.
The miss stands in the open items. A run that reads PT_DATA past the end of
a window would take mutant 14; the others need cases that are not written.
