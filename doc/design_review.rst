Design review
=============

The plan was reviewed before any design work against the requirements alone, in three
passes that worked ordinary traffic, limits and error cases, and the budgets. A second
review later worked six more cases through the plan. Every fault below was shown with a
concrete failing case, and the plan was fixed as the table says. Each later change to the
architecture (clock gating, the two-chunk rebuild, NCQ error recovery and the
pass-through) was reviewed once more by a reviewer who read only the requirements, the
specification and the change. The last column names
the test or run in this repository that covers the fix. A row whose test does not exist
yet, or has not passed yet, says so. Bench runs are named by their ``+test`` argument
(see the verification section of the specification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The rebuild window advances in the cycle in which a write in stage H passes its
       check against the old window position. The write issues while the rebuild copies
       the same LBAs, and the rebuilt drive keeps stale data behind the window.
     - high
     - The window advances only when no write in the tracker or in stage A overlaps its
       next position, and stage H compares against the next position in the cycle of an
       advance (see case 1 of the second review).
     - Hazard pipeline model (``make model``); bench run ``hazard``
   * - DR-2
     - Drives choose their own NCQ order, so one sector read cannot feed both lanes, and
       16 tracked 4 KB writes need 128 sectors against 64. The pool fills and the chip
       deadlocks.
     - high
     - Chunks of at most 16 sectors. A write chunk goes to the drives only once its data
       is in the buffer, each drive has at most one write chunk with its data phase
       pending, and the pool has fixed write, read and rebuild shares.
     - Message model (``make model``); bench run ``queues``
   * - DR-3
     - Two RAID-1 reads go to different drives. The faster drive fills the pool with the
       second tag's sectors, and the first tag's data can never be taken.
     - high
     - Read chunks are issued only with their sectors reserved, in data-in order, within
       the read share.
     - Bench run ``queues``
   * - DR-4
     - A drive fails, is pulled out, or aborts its NCQ queue. No completion arrives,
       tracker entries never free, and every later write waits forever.
     - high
     - Each drive has a mirror state. A failure ends the lane's tags as failed, drops the
       drive from every join, and takes status from the surviving member.
     - Message model (``make model``); bench run ``drive_fail``
   * - DR-5
     - A core reset alone during a write leaves the UTMI domain handshaking packets into a
       buffer whose reader is in reset, and a stale data packet is later taken as a
       command.
     - high
     - Each domain's reset state crosses to the other side of the packet bridge. The bulk
       endpoints answer NAK and both halves clear until both sides report reset done.
       Each lane sends COMRESET after a core reset.
     - Bench runs ``reset_core`` and ``reset_utmi``
   * - DR-6
     - spi_sck stops while spi_cs_n is high, so a synchronous clear of the SPI shift logic
       never acts, and a frame after an aborted one starts mid-count.
     - high
     - The SPI shift logic is cleared asynchronously while spi_cs_n is high (held off by
       test_mode), and a read has a turnaround byte.
     - Bench runs ``spi`` and ``reset_spi``; gate-level runs from random start states
       (sign-off gatesim, run signoff-1) fail earlier, on a USB PHY model fault in the
       first UTMI cycles, so they do not reach this case yet
   * - DR-7
     - There is no JBOD path, so a read of LUN 1 can go to drive 0.
     - high
     - JBOD mode routes LUN n to drive n and bypasses the hazard check, window and join.
     - Bench runs ``jbod`` and ``jbod_read``
   * - DR-8
     - spi_miso launched on the falling edge has 3 ns against the 22 ns output budget.
     - high
     - MISO is launched on the rising edge, and the first bit is driven when spi_cs_n
       falls, which leaves 28 ns.
     - Sign-off port budget on spi_miso at every corner, run signoff-4: 17.2 ns of slack
       at the slow corner against the 22 ns budget; bench run ``spi``
   * - DR-9
     - A 2.95 mm die cannot hold a 2.33 mm core with a 320 um pad ring, and scan flops
       make the cells nearer 0.9 mm2.
     - medium
     - The die is derived as the core plus the pad ring on each side, near 3.07 mm, and
       the outline is fixed at RTL freeze.
     - Floorplan check (``make check-floorplan``) in CI: die 3,150.24 um, core
       2,449.44 um at 50% placed; 51.6% after routing (utilization check, run signoff-4)
   * - DR-10
     - The SATA PHY's 3.0 ns internal latency behind the root gates fails hold on about 70
       lane-to-PHY bits by about 1.4 ns.
     - medium
     - The SATA PHY clock pin is fed from the test-clock mux output ahead of the root
       gates, the lanes' registers are aimed near the 3.0 ns cap, and hold padding is
       budgeted.
     - Sign-off hold at the fast corner, run signoff-4: the worst lane-to-PHY bit
       (lane 0 tx_data[29]) holds with 0.26 ns
   * - DR-11
     - In BIST the 2P buffers' port A is read by clk_core, but the macro's Liberty times
       A_DOUT from A_CLK only, which is on clk_utmi.
     - medium
     - In BIST a clock mux moves A_CLK to clk_core.
     - Sign-off timing in mode bist, run signoff-4: port A read data of the packet
       buffers meets setup with 0.65 ns, and their BIST inputs hold with 0.086 ns at the
       fast corner; bench run ``bist``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A write that straddles two window positions waits in stage H for the window, while
       the window waits for the write. Every command behind stage H stops.
     - high
     - Only the tracker and stage A block an advance. In the cycle of an advance, stage H
       also compares with the next position and holds its write on an overlap.
     - Hazard pipeline model; bench run ``hazard``
   * - 2
     - After a core reset alone, the host's queued data-out packets of a forgotten tag
       are written as the data of a new command.
     - high
     - A core reset clears the configured state, so the bulk endpoints stay closed until
       the host configures the device again. Every open tag is discarded after a UTMI
       reset or a USB bus reset.
     - Bench run ``reset_core``
   * - 3
     - One unreadable sector on the last complete copy marks that drive failed and loses
       half the volume.
     - high
     - After an NCQ error the lane reads the NCQ error log (READ LOG EXT, page 10h), ends
       only the named command with a medium error and issues the others again. The last
       complete copy and a JBOD disk are never failed for a medium error.
     - Lane unit bench; mirror engine unit bench; bench run ``drive_fail`` (one
       unreadable sector on the healthy drive during a rebuild)
   * - 4
     - RAID-1 read chunks queued on a drive that fails are not moved to the good drive.
     - high
     - Each unfinished read chunk of a failed drive is reissued to the surviving member
       with its reserved sectors and its place in the data-in order.
     - Message model; bench run ``drive_fail``
   * - 5
     - The microcontroller cannot send a cache flush or IDENTIFY to a drive.
     - medium
     - The register port has an ATA pass-through per lane: the lane holds new chunks,
       drains its queue, sends one non-queued command and returns its status and up to
       512 bytes of PIO data.
     - Lane and register port unit benches; bench run ``queues`` (SYNCHRONIZE CACHE
       reaches both drives as FLUSH CACHE EXT after their queues drain, and IDENTIFY
       DEVICE returns its 512 bytes)
   * - 6
     - A reset that ends before the PLL locks is never seen, so the chip starts from a
       random state.
     - high
     - The USB PHY has a lock output. Both clock domains stay in reset while rst_n or the
       lock is low, and rst_n does not stop the PLL.
     - Bench run ``idle``, which releases rst_n before the PHY's clocks start and reads
       the register port before and during the lock

Reviews of the closure changes
------------------------------

Clock gating: a root gate for every clk_core unit that can be idle, their registered
enables and wake conditions, the lanes' wake detector and the SRAM clock gates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - After nine idle cycles the crossbar's clock is stopped. A requester raises a read,
       the masked ready lets it wait one cycle for the registered enable, and the read
       returns in five cycles against the fixed four.
     - high
     - The crossbar's gate opens one cycle ahead of each requester's first request, from
       the requesters' own wake terms, so no request meets a stopped crossbar.
     - ``clock_reset`` unit bench; the bench's clock-enable probe, which found no buffer
       request at a closed gate in any run
   * - G-2
     - A lane that waits for a link that never comes (an empty bay) keeps its clock
       running, because it counts as idle only when it runs or has failed.
     - medium
     - Not fixed. No workload of the specification has an empty bay, so the power
       targets are not affected; the cost is power in one-drive use. Listed as a weakness.
     - None
   * - G-3
     - The specification said that the feeder's write-data valid into a lane does not
       depend on the lane's ready, and left out the feeder as a wake source of a lane.
       Built from the text, a lane that fails before its DMA Setup would stop and the
       feeder would wait for it for ever.
     - medium
     - The specification names the feeder's write data beside ``lane_cmd_valid`` as the
       two valids that follow their ready, and the lanes are woken by a feeder word held
       for them, as the RTL does.
     - Bench run ``drive_fail``
   * - G-4
     - The documents gave the enable's hold as eight idle cycles, one short of the RTL's
       nine.
     - low
     - The documents give nine idle cycles.
     - ``clock_reset`` unit bench

Two-chunk rebuild: two rebuild chunks in flight, the sector shares, and the mirror
engine's answer to a medium error.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Drive 0 is the last complete copy and drive 1 rebuilds from it. A host write fails
       on drive 0 with a medium error and completes on drive 1, and the join returns GOOD
       for data that only the rebuilding drive holds.
     - high
     - A write error on a drive that stays a member as the last complete copy ends the
       command with MEDIUM ERROR (ASC 0Ch), whatever the rebuilding drive returns.
     - Mirror engine unit bench; message model configuration ``mirror_steady`` with the
       invariant that GOOD means the data is on every member
   * - R-2
     - The rebuild's copy write fails with a medium error, the window moves past its
       chunk, and a host read of that chunk can go to the target.
     - medium
     - While a rebuild stops, no read counts as behind the window and the target takes
       no reads.
     - Mirror engine unit bench
   * - R-3
     - A rebuild stopped by a failed copy write raises no interrupt.
     - medium
     - A rebuild that stops on an error with the target still rebuilding fails the
       target and raises the drive-failed interrupt.
     - Mirror engine unit bench; bench run ``drive_fail``
   * - R-4
     - Both lanes report a write error in one cycle, each drive is judged against the
       other's old state, and both members are failed.
     - medium
     - At most one drive is failed in a cycle (drive 1 only if drive 0 is not failed in
       the same cycle).
     - Mirror engine unit bench
   * - R-5
     - A rebuild start is accepted in JBOD mode and copies LUN 0 over LUN 1.
     - medium
     - A start is ignored while JBOD is set, and a running rebuild keeps the engine from
       reading as idle, so the mode cannot change under it.
     - Mirror engine unit bench
   * - R-6
     - A source drive that is pulled mid-copy ends its tags with errors before it reports
       failed, and the rebuild reports a medium error of the source.
     - low
     - A source read error is reported only once the stop has settled and only if the
       source is still a member; the margin is stated in the specification, without a
       proof.
     - Mirror engine unit bench
   * - R-7
     - A host read for lane 1 waits in the issue slot while lane 1 is held by a
       pass-through for seconds, and lane 0 gets nothing.
     - low
     - A command in the slot whose lane becomes held goes back to its queue, and RAID-1
       reads prefer the other member while a lane is held.
     - Mirror engine unit bench
   * - R-8
     - The message model did not reach the two-chunk steady state or a medium error.
     - low
     - A second configuration of the message model (three window positions, one command,
       one medium error) reaches both.
     - ``make model`` (``mirror_steady``)

NCQ error recovery and the pass-through: the lane's READ LOG EXT after an NCQ error, the
commands that it issues again, and the register-port ATA pass-through.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N-1
     - The lane ends one tag with ``done_error`` while the drive stays a member, but the
       mirror engine still failed the drive for any error: a read's data could come from
       an earlier chunk, or the host got MEDIUM ERROR while the other drive held the data.
     - high
     - The mirror engine's medium-error rules: a read goes again to the other drive
       when it holds the data, a write fails the drive unless it is the last complete
       copy, a rebuild read error stops the rebuild (review R-1 to R-6).
     - Mirror engine unit bench; message model with the lane part; bench run
       ``drive_fail``
   * - N-2
     - The command timeout (0.14 s) is far below a drive's own error recovery, and a lane
       held in a mirrored write's data phase by the other, slow drive times out and fails
       a healthy drive.
     - high
     - The queued timeout is 2^31 cycles (17.9 s), the pass-through's 2^32, and a lane's
       timeout stops while its write data waits on the feeder.
     - Lane unit bench
   * - N-3
     - A drive may send about 20 more dwords after the lane starts HOLD, and the
       pass-through's two-word FIFO overflows and fails a healthy drive.
     - high
     - A 24-dword window, shared by both lanes, with HOLD whenever a dword waits in it.
     - Lane unit bench, with a drive that sends 20 dwords after each HOLD
   * - N-4
     - One ``done_error`` bit cannot tell the named failing command from a write that the
       drive aborted for another command after its data had left the buffer.
     - medium
     - The lane adds ``done_aborted``. The mirror engine does not read it and treats such
       a write by the medium-error rules for a host write (specification, open items).
     - Lane unit bench for the output; the engine's side has no test
   * - N-5
     - A pass-through refused for want of a link kept the previous outcome, and one cut by
       a core reset never showed done.
     - medium
     - A refused start sets done, failed and refused at once; the documents give the
       outcome after a reset, and the microcontroller polls pending.
     - Lane unit bench
   * - N-6
     - A pass-through of a kind the lane does not run (two log pages, a DMA or data-out
       command) failed a healthy drive.
     - medium
     - Starts are checked against a list of commands, and an unexpected DMA or PIO setup
       in answer ends the pass-through as refused with a COMRESET.
     - Lane unit bench
   * - N-7
     - RAID-1 reads went to a lane held by a pass-through, since its flag reached no
       unit.
     - low
     - The lanes' pass-through flags reach the mirror engine's read selection and issue.
     - Mirror engine unit bench; bench run ``drive_fail`` (a pass-through on the
       rebuild target)
   * - N-8
     - The replay rules were not model-checked.
     - medium
     - The message model has a lane part: an NCQ error aborts the queue, the log names
       one tag, the rest are issued again, and a pass-through drains one lane, against
       the two-chunk rebuild.
     - ``make model``
