mutants-2: tests for the survivors
==================================

The testbench now has a check for each survivor of the draw in run record
mutants-1 that a run can reach. The twelve runs stay as they were, and the
new checks sit in the runs that already build the situation. With them, the
sign-off command's mutant check catches 27 of 30 mutants over all modules and
18 of 20 in control logic. Both bars are met, and the only item left failing
is the pending row, which must now be removed:

::

  FAIL  mutants      2 of 3 items passed, 929 s
          fail pending/*: nothing fails under the pending row uddevalla:mutants: remove the row

  all      pass  90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
  control  pass  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

The draw moved by one mutant since mutants-1. The reset value of a bank
wrapper's observe flop (30) was proved to change no output, and its place
was taken by the UTMI test-clock mux select stuck at 0 (31).

New checks
----------

===  ==================================================  ===========  ==============================================
No.  Mutant                                              Caught by    Check
===  ==================================================  ===========  ==============================================
4    mirror_engine: ``chunk_issued`` of tag 5, lane 1,   queues       Eight one-block writes are held open by one
     stuck at 0                                                       drive while four reads go to the other, so
                                                                      tags 0 to 11 are in use at once. This is done
                                                                      for each drive in turn. Every write's status
                                                                      must come after both drives have reported its
                                                                      blocks complete.
9    usb_bus_control: DETACHED decode of                 idle         A bus reset from a host that sends no chirps.
     ``state_next[2]``                                                The device must show full speed (XcvrSelect
                                                                      01, TermSelect 1, OpMode 00) while SE0 lasts
                                                                      and after it.
18   sata_registers: lane 0 ``failure_count`` reset      idle         The four words of each lane are read right
     value                                                            after reset.
20   write_tracker: ``used_count`` bit 1 stuck at 1      idle,        MIRROR_STATUS tracker entries are read with
                                                         hazard       none, one and two writes open.
25   drive_control: ``present_sync[0]`` stuck at 1       drive_fail   DRIVE_STATUS, STATUS and IRQ_STATUS bit 7
                                                                      after the 2^16-cycle debounce of a pulled
                                                                      drive.
31   clock_reset: UTMI test-clock mux select stuck at    idle         With test_mode high and test_clk held still,
     0                                                                an IN token on the status pipe must get no
                                                                      answer. It gets NAK before and after.
108  usb_packet_bridge: ``sof`` inverted as the          reset_utmi   FRAME must still hold the last SOF's frame
     ``frame_toggle`` condition                                       number after a UTMI reset alone.
111  mirror_engine: ``h_moves`` as the ``a_lun``         jbod         Six JBOD writes in a row alternate the LUN,
     condition                                                        so that stage A waits with the other LUN's
                                                                      command in stage H.
===  ==================================================  ===========  ==============================================

Mutant 4 was read in mutants-1 as tag 11. The engine has 12 tags at
``TRACKED_WRITES`` = 8, and bit 11 of the flattened ``chunk_issued`` is lane
1 of tag 5. The first version of the queues check held only drive 1's reads
at tag 11, and the mutant survived it. The check now covers every tag from 0
to 11 on both lanes.

The hazard run also polls MIRROR_STATUS[13:8] until it reads 1 and then 2,
with a time limit, rather than waiting for drive 0 to take two commands. A
mirrored write chunk goes to both drives together, and slow drive 1 still
had the first write's data phase to come, so the second write reached
neither drive while the bench waited. Its tracker entry is taken in stage A,
before the issue, so the poll sees it. The same run starts a second rebuild after the first, and the
drive_fail run checks that a failed lane 1 reads as not linked while lane 0
stays up. These checks were written for mutants 22 and 19, and they stay as
tests of function, although neither mutant can be caught (see below).

The USB PHY model now drops the host's high-speed packets while the device
has its full-speed transceiver selected, as a real PHY does. The FRAME check
moved the reset_utmi run's timing, so that an IN token reached the device
after its UTMI reset, when it was attached at full speed. The device
answered, and the model reported a packet sent outside high-speed mode. The
fault was in the model, not in the RTL.

Figures
-------

==============================  ================  ========================
Figure                          mutants-1         mutants-2
==============================  ================  ========================
Mutants caught, all modules     21 of 30 (70%)    27 of 30 (90%)
Mutants caught, control         16 of 20 (80%)    18 of 20 (90%)
Twelve runs, one after another  20 to 24 s        22 to 24 s
Mutant check                    642 s on 6 cores  929 to 1047 s on 3 cores
==============================  ================  ========================

The run times were taken on a shared machine and vary by about 2 s between
repeats. The idle run now starts its 400 us idle window at 292 us instead of
215 us, because it resets the bus once as a full-speed host first.

What stays
----------

Three mutants of the 30 and two of the 20 survive. None of them is a fault
that the RTL has.

- 19, ``!failure`` stuck at 1 in lane 1's ``link_enable``. It keeps the link
  enabled for one cycle after the lane fails while it is not receiving. The
  link loads a new dword only on a transmit strobe, and the disable in the
  next cycle puts SYNC back before the next strobe, because strobes are never
  in consecutive cycles. The transport ignores whatever the link starts in
  that cycle, because ``run`` is already low. The PHY therefore never takes a
  different dword.
- 22, ``count[4]`` stuck at 1 in the rebuild window when the copy finishes.
  ``count`` is only read while the copy reserves, issues or drops a chunk.
  The copy enters these states only through a window advance, which loads
  ``count`` from ``next_count``. This mutant changes no output.
- 24, the OUT buffer's port B observe flop inverted. It reaches the logic
  only through the test-mode bypass, where it flips bit 0 of the OUT buffer's
  read data. To catch it, a run would have to read a packet word in test mode
  and know that bit's value, which is the parity of the port's address. The
  specification gives the bypass only as the captured write data. The scan
  shift simulation, which is not written yet, is the place for it.
- 98, the ``job_progress`` case match at step 4 of the command unit. Step 5
  reloads the same word, as mutants-1 found.
- 104, lane 1's ``rx_auto`` inverted. Synthesis reads the capture as a mux
  whose hold path is inverted too, so ``rx_auto`` flips again at every later
  dword of the FIS. A DMA Setup FIS has seven dwords and its CRC, so the seven
  flips after the first dword restore the right value before the FIS is
  checked. Only a DMA Setup of another length would show the mutant, and no
  drive sends one. The queues and jbod runs send DMA Setup with and without
  auto-activate on both drives.

Not run: coverage and the gate-level runs.
