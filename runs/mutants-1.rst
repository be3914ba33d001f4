mutants-1: first mutant draw
============================

The first draw of the sign-off command's mutant check failed before any
mutant: with no mutant on, the workload run failed on the RTL as synthesis
reads it, because every command came back as tag 0 with a Response IU. The
first difference between the two readings was the context write of the LBA
(0x1668 in the simulator, 0x1600 in the synthesis reading), and it led to the
USB protocol unit's OUT word assembly:

::

  out_write_data[8 * byte_count[1:0] +: 8] <= data_byte;

Synthesis read the variable part-select on the left-hand side as a select of
``data_byte`` at a negative offset, so bytes 1 to 3 of every OUT packet word
were lost. The line now loops over the four byte lanes with constant selects.
All twelve runs then passed on both readings.

The second draw caught 21 of 30 mutants over all modules (70%, 85% needed)
and 16 of 20 in control logic (80%, 70% needed); one and two others were
proved to change no output. The survivors, and what a test needs to catch
each:

===  ======================================================  ==================================================
No.  Mutant                                                  What a test needs
===  ======================================================  ==================================================
4    mirror_engine: ``chunk_issued[11]`` bit 1 stuck at 0    tag 11 in use on drive 1, and its completion
                                                             checked
9    usb_bus_control: DETACHED decode of ``state_next[2]``   the USB PHY model checking op_mode, xcvr_select
                                                             and term_select at the end of a bus reset
18   sata_registers: lane 0 ``failure_count`` reset value    lane 0's count read right after reset
19   sata_control: ``!failure`` stuck at 1 in lane 1's link  lane 1's link seen to stop while its drive is
     enable                                                  failed
20   write_tracker: ``used_count`` bit 1 stuck at 1          MIRROR_STATUS tracker entries read while 0 or 1
                                                             writes are held
22   rebuild_window: ``count[4]`` stuck at 1 at the end      a second rebuild after the first
25   drive_control: ``present_sync[0]`` stuck at 1           drive 0 unplugged, and its presence read after the
                                                             2^16-cycle debounce
24,  2-port and 512x64 wrappers: test-mode observe flops     a run in test mode reading through the bypass
30
98   uas_command: ``job_progress`` at step 4                 none; step 5 reloads the same word
104  sata_transport: lane 1 ``rx_auto`` inverted             a drive 1 model that sends DMA Setup with and
                                                             without auto-activate and refuses early data
108  usb_packet_bridge: ``sof`` as the ``frame_toggle``      the FRAME register checked against the host's SOFs
     condition
111  mirror_engine: ``h_moves`` as the ``a_lun`` condition   back-to-back JBOD writes to LUN 0 and 1 with stage
                                                             A held
===  ======================================================  ==================================================

The check took 642 s on 6 cores. Not run: coverage.
