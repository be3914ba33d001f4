Uddevalla-RAID specification
============================

Uddevalla-RAID bridges a USB 2.0 high-speed host to two SATA drives, either as a RAID-1
mirror or as two JBOD disks. It is the whole controller of a two-bay desktop enclosure.
The board adds a housekeeping microcontroller on the SPI register port, a 25 MHz
reference oscillator and the drive connectors. The chip, ``uddevalla``, is one flat
level in IHP SG13G2: a ring of 72 pads, the USB PHY and the dual-lane SATA PHY as black
boxes, eleven SRAMs and about 49,000 standard cells (section on size), clocked at
120 MHz.

This document is the plan of record. The ports and registers are specified in the
interface document, fully enough to verify from. The design review document lists the
faults found in the plan and the tests that cover their fixes.

Data flow
---------

A host write arrives on the UTMI port as UAS traffic on four bulk pipes: a command IU on
the command pipe, data packets on the data-out pipe, and READY and status IUs on the
status pipe. The USB device engine checks CRC16 and writes each 512-byte packet into the
OUT packet buffer, which carries it from the 60 MHz UTMI clock to the 120 MHz core clock.
The UAS command unit decodes the command IU and gives READ and WRITE commands to the
mirror engine. Every other IU, and the control endpoint, is relayed to the
microcontroller.

The mirror engine checks a write's LBA range for hazards, enters it in the write
tracker and splits it into chunks of at most 16 sectors (8 KB). For each chunk it
reserves sectors of the write share of the buffer and asks the UAS command unit to fill
them. At the first chunk of a command the UAS command unit sends WRITE READY, and it
then copies each data-out packet over the crossbar into the next reserved sector. Once
a chunk is complete in the buffer, the engine issues a WRITE FPDMA QUEUED for it to each
member drive, with the chunk number as the NCQ tag on both. Each drive has at most one
write chunk whose data phase is still to come, so both drives ask for the same tag. The
lane feeder reads each sector once and pushes every word to both lanes. A sector is
freed when every member lane has taken it. The status IU is sent after every chunk has
completed on every member drive.

A read is split into chunks in the same way. In RAID-1 each chunk goes to the member
drive with fewer queued commands, but only once its sectors are reserved in the read
share, in the order in which the data-in pipe will send them. When fewer than 16 read
sectors are free but at least 8 are, a chunk is cut to 8 sectors, so that the next
chunk is read from a drive while the sectors of the one before are still being sent.
At most four read
chunks are outstanding, and at most eight write chunks wait for issue. The drive's data
is written into those sectors by its lane. When the chunk has completed, the UAS command
unit sends READ READY (at the first chunk of the command), copies each sector into an
IN packet and sends it on the data-in pipe, and frees the sector. Status follows the
last data packet.

The buffer holds 64 sectors of 512 bytes in eight single-port banks. Sector ``s`` lies
in bank ``s mod 8``. The sectors are divided into fixed shares, so that no class of
traffic can take the sectors that another needs to drain:

.. list-table::
   :header-rows: 1

   * - Share
     - Sectors
     - Used by
   * - write
     - 0 to 31
     - host writes, in command order
   * - read
     - 32 to 47
     - host reads, in data-in order
   * - rebuild
     - 48 to 63
     - rebuild copies, two 8-sector chunks

The rebuild share holds two chunks, one that is written to the target while the next
is read from the source (see Rebuild). Its eight extra sectors come from the read
share and not from the write share, because a lane keeps only five bits of the sector
number of a read and places every read in sectors 32 to 63. Sixteen read sectors
still hold one 16-sector chunk, or an 8-sector chunk on each drive. The shares stay
free of the two deadlocks that the design review found, a pool full of sectors that one
lane still needs and a pool full of a later read's sectors, for the same reasons as
before. Each share has one
consumer that frees its sectors in order. A write chunk needs at most 16 of the 32 write
sectors, and a read chunk is cut to 8 sectors when fewer than 16 read sectors are free,
so the oldest chunk of each class always finds room once the chunks ahead of it drain.
The older rebuild chunk never waits for the younger one, and neither waits for a
sector of another class.

Each share is used as a ring, which replaces the plan's free list and reference
counts. Sectors are reserved in ring order and released in the
same order, because each share has exactly one consumer that takes its sectors in order
(the lane feeder for the write and rebuild shares, the data-in pipe for the read
share). The sector allocator therefore keeps a head, a tail and a free count per share.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``usb_device``
     - clk_utmi
     - UTMI receive and transmit, PID and token decode, CRC5 and CRC16, handshakes,
       data toggles, SOF, high-speed detection, five endpoints
   * - ``usb_packet_bridge``
     - both
     - two 2-port packet buffers, packet descriptors and reset state between domains
   * - ``control_relay``
     - clk_uas
     - control endpoint relay and relayed IUs, through registers
   * - ``uas_command``
     - clk_uas
     - command IUs, READY and status IUs for 32 tags, tag context SRAM, data mover
   * - ``mirror_engine``
     - clk_mirror
     - chunking, write tracker, hazard check, read selection, rebuild window, drive
       states, completion join, JBOD routing
   * - ``sector_allocator``
     - clk_allocator
     - the three sector rings
   * - ``buffer_crossbar``
     - clk_buffer
     - four requesters by eight banks, 64 bits, bank pipelines
   * - ``lane_feeder``
     - clk_feeder
     - one read of each write and rebuild sector, pushed to every member lane
   * - ``sata_lane`` (two)
     - clk_lane0, clk_lane1; wake detector on clk_core
     - link layer (primitives, CRC32, scrambler), transport layer (FIS), NCQ tags,
       NCQ error recovery, pass-through commands
   * - ``sata_passthrough``
     - clk_passthrough
     - pass-through registers and the 24-dword data window, shared by both lanes
   * - ``spi_target``, ``register_file``
     - spi_sck, clk_core
     - SPI mode 0 target, registers, interrupt
   * - ``memory_bist``
     - clk_bist
     - March test of all eleven SRAMs
   * - ``drive_control``
     - clk_core
     - drive power enables, presence synchronizers and debounce, LEDs
   * - ``clock_reset``
     - all
     - test-clock muxes, root clock gates and their enables, BIST clock mux, reset
       synchronizers

Every SRAM sits behind a wrapper (``sram_2p_256x32``, ``sram_1p_64x64``,
``sram_1p_512x64``), and every clock gate, clock mux and synchronizer behind a cell
wrapper (``clock_gate``, ``clock_mux``, ``sync_2ff``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_usb_out_buffer``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - two 512-byte OUT packets, written in clk_utmi, read in clk_core
   * - ``u_usb_in_buffer``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - two 512-byte IN packets, written in clk_core, read in clk_utmi
   * - ``u_tag_context``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 128-bit context of tag slot t at words 2t and 2t+1
   * - ``u_bank0`` to ``u_bank7``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 32 KB sector buffer

Each wrapper ties A_DLY and B_DLY high, as the macro's datasheet asks, and captures the
read data in a flop right at the macro. At the slow corner a 512x64 read takes 6.4 ns
from the clock. Of the 8.333 ns cycle, 0.25 ns of setup uncertainty, about 0.35 ns of
derate and the capture flop's setup leave about 1.2 ns, so the read data pins go
straight into the capture flops in the bank channel, and the bank's clock pin must not
be clocked later than those flops.

Each wrapper also holds a clock gate (``u_clock_gate``, or ``u_clock_gate_a`` and
``u_clock_gate_b`` for the two ports of a 2-port buffer) in front of the macro's clock
pin. Its enable is the macro's chip select (A_MEN or B_MEN) or the BIST select, and its
test enable is scan_en. The macro samples its enable, address, data and write inputs
only at a rising A_CLK or B_CLK edge with the chip select high, and does nothing at an
edge with it low, so the gated clock gives the same accesses on the same edges as the
free one. The read data stays on the macro's outputs until the next read, so the capture
flops, which stay on the unit's clock, see the same values as before. In BIST the macro
takes A_BIST_CLK and B_BIST_CLK instead, which come from clk_bist.

In test mode each wrapper bypasses the macro: the read data seen by the logic comes from
a flop that captures the macro's write data input, and an XOR of the address and control
inputs is captured in an observe flop. Scan therefore reaches the logic on both sides of
every SRAM.

Buffer and crossbar
-------------------

The crossbar connects four requesters to the eight banks, 64 bits wide:

.. list-table::
   :header-rows: 1

   * - Requester
     - Source
     - Traffic
   * - 0
     - UAS command unit
     - data-out packets into write sectors, read sectors into data-in packets
   * - 1
     - lane 0
     - read data from drive 0 into read or rebuild sectors
   * - 2
     - lane 1
     - read data from drive 1 into read or rebuild sectors
   * - 3
     - lane feeder
     - write and rebuild sectors to the lanes

A request is taken in the cycle in which its bank's arbiter grants it. Banks arbitrate
round-robin per word among the requesters that address them, so two requesters on one
bank alternate word by word, and the order between them within a cycle is free. A read
returns in four cycles without contention: the request is registered at the bank input,
the SRAM is accessed, the data is captured at the macro, and it is registered at the
requester. Each requester also announces its first request one cycle ahead, so the
crossbar's gate is open when the request arrives and a read returns in four cycles
after an idle period as well. Each requester moves
at most one word a cycle, so a sector crosses in 64 cycles. A SATA lane moves a dword every 3.2 cycles on average (150 MB/s), and the USB
side a byte every two core cycles, so the crossbar is far from saturated. A write and a
read of the same word in one cycle by different requesters cannot occur, because a
sector is owned by one producer until it is released.

Mirror engine
-------------

Hazard pipeline
~~~~~~~~~~~~~~~

A command enters the mirror engine in stage D, where the last LBA (first LBA plus block
count minus one) is computed and registered. In stage H the range is compared with every
valid tracker entry and with the rebuild window (two 48-bit comparisons each), and the
result is registered. In stage A a write with no overlap and a free entry is written
into the tracker and starts its chunking. Stage H also compares against the write in
stage A, so back-to-back writes issue one a cycle. A write that overlaps waits in stage
H and checks again every cycle, and every command behind it waits too.

The rebuild window covers the chunks that the rebuild is copying, at most two positions
of eight LBAs each: the trailing position t, whose chunk is being written to the target
or waits for that, and the window position w, whose chunk is being read. With two
chunks in flight (w = t + 1) the window covers LBAs 8t to 8w + 7, and with one chunk
(w = t) the eight LBAs of that chunk. Stage H holds every write that overlaps any LBA
that the window covers, so a write that overlaps either chunk waits until that chunk
has completed on the target and the lane feeder has passed it. The window takes the
position after w only while it holds fewer than two chunks, and only when no write in
the tracker or in stage A overlaps that position. The tracker is
compared with the next position one entry a cycle, because an advance is not urgent (a
chunk copy takes tens of microseconds) and one comparator pair per entry is saved. The
scan starts again whenever stage A holds a write on the next position, so a clear scan
stays valid until the advance, which comes at least TRACKED_WRITES + 2 cycles after a
position is released. The window takes its first position in the same way. In the cycle of
an advance, stage H compares its write against the next position as well and holds it
on an overlap. A write that has passed stage H can therefore never be overtaken by the
window, and a write that straddles two window positions cannot block the window that it
waits for. The number of tracker entries, ``TRACKED_WRITES``, is 8 (8 to 32 are
allowed) and equals the number of outstanding mirrored writes. It was set after the
first synthesis of the whole chip, as the section on size explains. An entry is freed when
every member drive has completed every chunk of its write, and the status IU is queued
then.

A read is checked against the rebuild window only. A read that ends below the trailing
position (below 8w while nothing is held) is behind the window and may go to either
drive. Any other read goes to the healthy drive. While the rebuild stops, no read is
behind the window and the target serves no read, because the trailing position may
already have moved past a chunk whose copy write failed.

Rebuild
~~~~~~~

The rebuild copies LBA 0 up to the end LBA minus one in chunks of eight sectors, with
NCQ tag 31 on both drives. The source serves at most one rebuild read and the target at
most one rebuild write, so at most two chunks are in flight: the trailing chunk is
written to the target while the chunk at the window position is read from the source.
The newer chunk is read only after the read of the trailing chunk has completed, and it
is written only after the trailing chunk has completed on the target and the lane
feeder has passed it, when it becomes the trailing chunk. The window then takes its next
position, and the next read starts. A position is released, and the trailing position
moves past it, in the cycle in which its chunk completes.

The issue slot serves host writes first, then the rebuild write, the rebuild read and
host reads. A rebuild read waits while a host write on the source still has its data
phase to come, because the drive may send the read data first and hold up the mirrored
feed. A rebuild write waits while any write on the target has its data phase to come,
because each drive has at most one such write chunk.

A stop request, a lost source or target, a write error on the target and a read error
on the source stop the rebuild, which then takes no new position. A chunk that has asked
for its read or write still gets it, a read that completes after the stop is dropped
instead of written, and the newer chunk is dropped without a read when the older one's
read fails. Dropped chunks return their sectors through the lane feeder in ring order.
Once no chunk is left, the target becomes failed. When the stop came from an error (a
copy write or read error, or a lost drive) and not from the register alone, the engine
also sets the target's failed cause and raises its error interrupt at that point, as for
any drive that it fails. A target that its own lane failed has both already. A
read error on the source sets the window position to the failed chunk, so that
WINDOW_LOW and WINDOW_HIGH give its first LBA, and the source stays a member. The rebuild
stops rather than skip the chunk, because the target would otherwise become a member
that never received those eight LBAs. You can have the host write the unreadable block
again, which lets the drive reallocate it, and then start the rebuild again.

The read error flag and cause are set only when the stop has settled, and only if the
source is still a member then. A lane that loses its drive ends its tags with
``done_error`` before it raises ``failed``, so a pulled source first looks like a read
error. Its flush ends at most 32 tags, one a cycle, once its two-entry read FIFO has
drained, while the failed chunk's drop through the lane feeder alone takes 64 cycles
per sector. ``failed`` has therefore risen before the stop settles, and a pulled source
is reported as a lost drive (its own failed cause) without the read error.

Rebuild rate
~~~~~~~~~~~~

Full load is mirrored 4 KB writes at about 47 MB/s on both lanes, with the rebuild in
the lanes' remaining time. Each lane moves 150 MB/s, one dword per 26.7 ns. The rate
below is counted in dword times of the target lane, which carries the rebuild writes,
and the source lane, which carries the rebuild reads, comes out within 1% of it.

.. list-table::
   :header-rows: 1

   * - Item
     - Dword times per 4 KB chunk
   * - FIS dwords of a write: command (5), Register Device to Host (5), DMA Setup (7),
       DMA Activate (1), Data (1 + 1024), Set Device Bits (2)
     - 1,045
   * - framing and handshakes of six frames, about 10 each (X_RDY and R_RDY, SOF, CRC,
       EOF, WTRM and R_OK, SYNC)
     - 60
   * - the bench's drive model: command to data phase 30 to 300 dword times (mean 165),
       and data to completion 0 to 40 (mean 20)
     - 185
   * - one rebuild write, which waits for the completion of the one before it
     - 1,290
   * - one host write, which holds the lane until the slower drive's data phase ends
       (mean of the larger of two latencies, 210) and needs no completion before the next
     - 1,315

Host writes at 47 MB/s are 11,475 chunks a second and take 11,475 x 1,315 = 15.1 million
of the lane's 37.5 million dword times a second, or 40%. The remaining 22.4 million
dword times give 17,370 rebuild chunks a second, so the rebuild rate is
**R = 71 MB/s** (10^6 bytes). A rebuild read costs 1,279 dword times on the source
(no DMA Activate) and waits for the same host writes, so two chunks in flight, one read
while one is written, keep both lanes busy. One chunk at a time would add the read to
every write and reach about half of R.

The floor that the chip bench's workload run holds the rebuild to,
``rebuild_floor_mbps``, is 0.8 R = **57 MB/s**, measured as sectors copied over the
workload window. The share of 20% below R covers the gaps that the derivation leaves
out: the window's advance after each completion (a tracker scan and a reservation,
under 20 core cycles), the issue slot's order, which lets a host write pass a waiting
rebuild command, and the random drive latencies, which do not average out over the
forty or so chunks of one window.

Drive states
~~~~~~~~~~~~

Each drive has a mirror state:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - member
     - holds valid data, takes writes and reads
   * - rebuilding
     - takes every write; valid only behind the window, so reads ahead of it go to the
       other drive
   * - failed
     - takes nothing; its lane discards write data
   * - absent
     - no drive present

A lane error that the link cannot recover, an NCQ error whose log cannot be read or
names no tag, loss of presence or a command timeout ends every outstanding tag of that
lane as failed and marks the drive failed. An NCQ error whose log names a tag is
recovered by the lane, and only that command ends with a medium error (section on medium
errors below, and the SATA lane's NCQ error recovery). The engine has no presence input of its own, so a
drive that is pulled becomes failed, not absent. The microcontroller writes the absent
state when it sees the presence change. The drive then leaves every completion join. A write
chunk that the failed drive had not taken is fed to the surviving member alone, and the
lane of the failed drive accepts and drops the words that the lane feeder pushes to it,
so the sectors are freed. Each unfinished read chunk of the failed drive is issued again
to the surviving member with the same reserved sectors and the same place in the data-in
order. In RAID-1 status comes from the surviving member. The microcontroller is
interrupted, and starts a rebuild once a drive has been replaced.

Medium errors
~~~~~~~~~~~~~

A lane completes a tag with ``done_error`` set when the drive reports that command as
failed with an unrecoverable medium error. The engine's answer depends on the command
and on whether another drive holds the data:

.. list-table::
   :header-rows: 1

   * - Command
     - Case
     - Drive that reported the error
     - Result
   * - host read
     - another drive holds the LBAs (a RAID-1 member, or the rebuilding drive when
       the read is behind the window)
     - stays a member
     - the chunk is issued again to that drive with the same sectors and the same
       place in the data-in order, and never returns to the drive that failed it
   * - host read
     - no other drive holds them (JBOD, the other drive failed or absent, or the read
       is not behind the window)
     - stays a member
     - the command ends with CHECK CONDITION, MEDIUM ERROR, ASC 11h
   * - host write
     - RAID-1, the other drive is a member in service
     - failed, with its failure cause
     - status comes from the other drive
   * - host write
     - RAID-1, the drive holds the last complete copy (the other drive is failed,
       absent or rebuilding)
     - stays a member
     - the command ends with CHECK CONDITION, MEDIUM ERROR, ASC 0Ch (write error),
       whatever the rebuilding drive returns
   * - host write
     - JBOD
     - stays a member
     - the command ends with CHECK CONDITION, MEDIUM ERROR, ASC 0Ch
   * - rebuild read
     - from the source
     - stays a member
     - the rebuild stops with its read error flag and cause (see Rebuild)
   * - rebuild write
     - to the target
     - failed when the rebuild stops, with its failed cause and the error
       interrupt
     - the rebuild stops, and no read goes to the target until then

Only the command whose chunk failed is affected, and the other chunks of that command
go on. A write completion counts in the join only while its drive is in service, so a
write that completed on a drive that has since been failed, or on a target whose
rebuild stopped, cannot give GOOD status on its own. A write error on a drive that is
kept marks its command for the write error at the chunk's join, so a write that the
last complete copy refused never ends with GOOD because the rebuilding drive took it.
The LBAs of a write that ends with a write error hold undefined data, and the two
drives may differ there until the host writes them again.

When both lanes end the same write with an error in one cycle, drive 0 is judged first:
drive 1's error fails drive 1 only if drive 0 is not failed in that cycle. Drive 0 is
then failed, drive 1 stays as the last complete copy, and the command ends with the
write error, so one cycle of errors never takes both members.

A lane that fails ends its outstanding tags with ``done_error`` set before it raises
``failed``, and the engine cannot tell those completions from medium errors when they
arrive. The rules above are therefore chosen so that they also hold for a failing
drive: a read goes to the other drive, a write fails the drive (which ``failed`` then
confirms), a write on the last complete copy ends with the write error, and a rebuild
read is judged when the stop settles (see Rebuild).

ATA pass-through on a lane
~~~~~~~~~~~~~~~~~~~~~~~~~~

While a lane runs a pass-through command for the microcontroller, it holds
``lane_cmd_ready`` low and asserts ``lane_passthrough_busy``. The engine then loads no
command for that lane into the issue slot, so the slot stays free for the other lane.
A RAID-1 read goes to the other member when that drive holds the data, and waits
otherwise. A mirrored write chunk waits for both members, and a rebuild read or write
waits for its own lane. A command that is in the slot when a lane that it needs becomes
held goes back, because the hold can last seconds and would otherwise stop the other
lane too: a host chunk returns to its place in its queue (a read may then go to the
other member), and a rebuild command to the rebuild window, which asks for it again. A
command that a lane takes in the cycle its hold begins is issued. When
``lane_passthrough_busy`` falls, the chunks that waited are issued in their usual
order. The held lane drains its queue without
anything from the issue slot, because the write data of its queued chunks comes from the
lane feeder's queue, which holds only chunks already issued. The hold therefore always
ends, and no chunk waits for ever.

RAID-1 and JBOD
~~~~~~~~~~~~~~~

In RAID-1 mode LUN 0 and LUN 1 both reach the mirror, so report one logical unit to the
host. In JBOD mode, set in the CONTROL register while no command is outstanding and no
rebuild runs, LUN n is drive n, and the hazard check, the window and the completion join
are bypassed. Status then follows the one drive's completion. Each write still holds a
tracker entry until its status, so MIRROR_STATUS bits 13:8 count JBOD writes, and at
most ``TRACKED_WRITES`` of them are outstanding. A rebuild start is ignored while JBOD
is set, and an active rebuild keeps the engine's idle bit low, so the mode does not
change under a rebuild that the microcontroller waits for.

Model checking
~~~~~~~~~~~~~~

The ordering rules of the mirror are the main job of the block, so they were
model-checked in Murphi before the mirror engine's RTL was written. ``make model``
builds and runs both models. The message model covers the command unit, the mirror
engine, the rebuild with two chunks in flight and two drives that complete out of
order, with a drive that fails or aborts its queue mid-write. Its lane part adds one
NCQ error recovery or one pass-through per run, on drive 0 or on the drive being
rebuilt, under the same rebuild rules. A second configuration
of it has three LBAs and one command, so that the window takes a new position while
the older copy writes, and lets a drive refuse one command with a medium error and
keep running. The message model also checks that GOOD status leaves the data on
every drive that is or will become a member. The hazard model covers
stages D, H and A cycle by cycle with the tracker and a window of up to two positions.
Both check that the drives hold equal data behind the
window, that status follows both completions, that a sector is freed only after every
member lane has taken it, and that nothing deadlocks. The document Mirror engine models, in its
section What the models leave out, lists the sizes at which they run.

What the models found
^^^^^^^^^^^^^^^^^^^^^

Each row is a rule of the engine, the failing case that a model found on a variant of
the engine without the rule, and the test that covers the case.

.. list-table::
   :header-rows: 1

   * - Rule
     - Counterexample without it
     - Bench run
   * - While the window is ready to advance, stage H also compares against
       the next position. The advance itself uses a clear flag registered one
       cycle earlier from the tracker scan and stage A, which this rule makes
       safe.
     - Hazard model, four cycles: a write reaches stage H in the cycle the
       window takes position 0, passes its check against the old window and
       sits in stage A on the held position.
     - ``hazard``: writes to the window's next position, timed so that one
       reaches stage H in the cycle the window advances
   * - The tracker is compared with the next position one entry a cycle.
       The scan starts again whenever the window is not ready or stage A
       holds a write on the next position, so a clear scan stays valid until
       the advance.
     - Hazard model, with the scan left running while stage A holds such a
       write: the entry is scanned before the write leaves stage A, and the
       window advances onto the tracked write.
     - ``hazard`` (not yet timed to hold stage A while the window becomes ready)
   * - The advance is blocked only by the tracker and stage A, not by stage H.
     - Hazard model, liveness: the window holds position 1 with its copy done,
       a write to positions 1 and 2 waits in stage H on position 1 and blocks
       the advance to 2, so neither moves.
     - ``hazard``: a write over two window positions during a rebuild
   * - The window takes its first position like an advance, after every
       tracked write that overlaps it has completed.
     - Message model: a write issued before the start is overwritten on the
       rebuilding drive by the copy of the same position.
     - not yet covered by a bench run
   * - The tracker scan restarts in the cycle in which the window takes a
       position, because a window that holds one chunk stays ready to take the
       next.
     - Hazard model, seven cycles: a write to position 1 reaches the tracker
       while the window takes position 0, the scan's clear flag for position 0
       carries over to position 1, and the window takes position 1 over the
       tracked write. The first RTL of the two-chunk window had this fault.
     - Unit bench of the mirror engine: a write on position 1 right after a
       rebuild start, with a check in every cycle that no tracked write and no
       write in stage A meets a held position
   * - A copy's sectors go back in ring order: the newer copy drops its chunk
       only after the older one has queued its own feed or drop.
     - Message model, with the order left free: the newer copy's sector is
       released ahead of the older one's.
     - Unit bench of the mirror engine: a source read error with the newer
       chunk reserved, whose allocator stand-in checks the release order
   * - A drive has at most one write chunk whose data phase is still to come.
     - Message model: a drive asks for the data of a tag that the feeder is
       not serving.
     - ``queues``: queued mirrored writes with drives that reorder
   * - A chunk id is reused only after its join and its feeder pass are both
       done, because an error completion can arrive before the feeder has
       passed the chunk.
     - Message model: the feeder reaches a chunk that the join has already
       freed.
     - ``drive_fail``: an NCQ error during mirrored writes
   * - A replaced drive's lane is restarted only when the feeder holds no
       chunk for it.
     - Message model, deadlock: the feeder waits for a restarted lane that
       no longer knows the tag.
     - ``drive_fail``: a drive pulled, restarted and rebuilt
   * - A failed drive leaves every completion join, and a completion it sent
       before failing is discarded.
     - Message model: drive 0 completes a write, fails and is replaced before
       drive 1 completes, and the join counts the old completion of a drive
       that no longer holds the data.
     - not yet covered by a bench run
   * - A write error on a drive kept as the last complete copy ends the
       command with the write error, whatever the rebuilding drive returns.
     - Message model, steady configuration, 23 steps: drive 1 fails and is
       rebuilt, a write completes on drive 1, drive 0 refuses it and stays a
       member, and the join sends GOOD for data that no member holds.
     - Unit bench of the mirror engine: writes behind and ahead of the window
       refused by the source and taken by the target

Other decisions in the models:

* A read chunk of a failed drive is reissued to the survivor with the same
  sectors and keeps its place in data-in order, which the ring order and
  data asserts check. The bench run ``drive_fail`` pulls a drive with a read
  chunk queued on it.
* A feed command with no lanes releases its sectors without moving data. The
  engine uses it for a dropped rebuild chunk and for a write chunk with no
  drive in service, because the engine has no release port of its own.
* Writes go to both the member and the rebuilding drive on either side of the
  window. Reads at or ahead of the window go to the member.
* If the rebuild source fails, the rebuild stops and the target is failed too.
* A write chunk that completes on no drive in service ends its command with
  the write error (ASC 0Ch).
* The rebuild uses one tag on each drive, so the source never holds two copy
  reads and the target never two copy writes. The older copy writes, the newer
  one reads, and the newer one's read waits for the older one's.
* An NCQ error aborts the rebuild tag with the rest of the queue. A copy read, and
  a copy write whose data phase has not come, are sent again by the lane, and the
  copy keeps its place in the window. A copy write whose data the target had taken
  ends with an error, and the rebuild stops as for any copy write error.
* In the model the NCQ error log names a host read only. A named write or copy
  would end by the engine's medium-error rules, which the steady configuration
  already covers, and the lane's drop of a named write's words is covered by the
  lane bench.
* While a lane recovers or holds a pass-through, no chunk or copy is issued to it,
  and a mirrored write waits for both lanes.
* A copy that has asked for its command waits for the engine to issue or drop
  it, even when the rebuild stops, because the command may already sit in the
  issue slot.

The unit bench of the mirror engine found two more faults in the first RTL. A sector
reserved for the newer chunk in the cycle in which the older chunk retired was lost in
the shift from the newer to the older place, which the message model, with its
reservation in one step, cannot show. The chunk's next state, sector included, is now
computed before the shift. And when the older chunk was dropped while the newer one
had its data and waited to be written, the newer one waited for ever, because only the
older chunk asks for a write. The model drops such a copy, and the RTL now does too.


SATA lanes
----------

Each lane is the host side of one SATA link. It takes queued commands from the mirror
engine, sends them to its drive as READ FPDMA QUEUED and WRITE FPDMA QUEUED, moves the
read data into the buffer through its crossbar port and the write data from the lane
feeder to the drive, and hands the completions back one tag at a time. What the drive
sees on the link is in the interface document, section SATA lane protocol.

.. list-table:: Lane ports towards the mirror engine
   :header-rows: 1

   * - Port
     - Meaning
   * - ``cmd_valid``, ``cmd_ready``
     - A queued command with its tag, LBA, sector count and first sector. ``cmd_ready``
       is low while the tag is outstanding or waits in the completion register, while
       all eight parameter slots are in use, while a command FIS waits to be sent, and
       from an NCQ error until every aborted command has been sent again, and while a
       pass-through command is pending or running.
   * - ``done_valid``, ``done_tag``, ``done_error``
     - One completion, lowest tag first. ``done_error`` is 1 when the NCQ error log
       names the tag, when the tag is a write whose data the lane had sent before an NCQ
       error, and for every tag that the lane ends because it fails the drive.
   * - ``done_aborted``
     - Valid with ``done_valid``. 1 only together with ``done_error`` for a write that
       the drive aborted after the lane had sent its data, and that the log does not
       name. The drive reported no medium error for it, so the command can be retried
       by the host (ABORTED COMMAND), while a completion with ``done_error`` alone is a
       medium error or a failed drive.
   * - ``failed``
     - The drive is gone for the lane: the link is lost, the drive is absent, a command
       timed out, a protocol or link error, a device fault, or an NCQ error that the
       lane could not recover.
   * - ``passthrough_busy``
     - A pass-through command from the register port is pending or running.

The lane keeps the LBA and sector count of each outstanding command in one of eight
parameter slots, and its direction and first sector for each of the 32 tags. The
mirror engine can keep up to 14 tags on one lane at ``TRACKED_WRITES`` = 8 (twelve host
chunk tags and up to two rebuild tags), so while eight of them are queued on a lane it
sees ``cmd_ready`` held low for want of a slot, until one of them completes. Eight is
the fewest that lets one drive hold all eight tracked writes while reads go to the
other, which the chip bench's queue run requires. Four slots would save about 1,000
cells on the chip, and six are not enough for that run. The slots and the tag words load only through their enables, so
that synthesis gates their clocks.

A lane fails its drive when no tag completes for 2^31 cycles (17.9 s) while tags are
outstanding. This is longer than a drive's own error recovery (several seconds) and a
spin-up from standby (5 to 10 s), which a queued command may have to wait for. The count
stops while a write Data FIS waits for the lane feeder, because in RAID-1 the feeder
serves both lanes and waits for the slower drive, so a slow drive must not time out the
healthy one. The ``TIMEOUT_BITS`` parameter of ``sata_lane`` sets the exponent, and the
lane bench shortens it to 13.

NCQ error recovery
~~~~~~~~~~~~~~~~~~

A drive reports an NCQ error with a Set Device Bits FIS that has ERR set, or with a
Register Device to Host FIS that has ERR set and DF clear, and it then aborts every
command in its queue. The lane recovers as follows.

#. The SActive bits of the error FIS complete those tags, as in any Set Device Bits
   FIS. Every other outstanding tag that has not completed is marked aborted, and
   ``cmd_ready`` goes low. A command that waits to be sent is aborted with the rest.
#. The lane waits until the drive has answered every command FIS sent before the
   error with a Register FIS that has BSY clear, whatever its ERR bit.
#. The lane sends READ LOG EXT (2Fh) for log page 10h, page 0, one block.
#. The drive answers with a PIO Setup FIS for 512 bytes to the host and one Data
   FIS of 512 bytes. The lane keeps byte 0 and drops the rest of the page, and does not
   check the page's checksum.
#. The page is taken when its Data FIS is good, the ending status of the PIO Setup
   has ERR clear, byte 0 bit 7 (NQ) is clear, and bits 4:0 name an aborted tag. That
   tag completes with ``done_error`` = 1. So does every aborted write whose DMA Setup
   the lane had taken, because its data has left the buffer and cannot be sent again,
   and it also has ``done_aborted`` = 1, because the drive reported no error for it.
   When the named tag is a write whose data phase had not come, the lane takes and
   drops the words that the lane feeder still holds for it, until the mirror engine
   issues the tag anew, because the feeder reads each sector once for both lanes.
#. The lane sends every other aborted command again, lowest tag first, with the
   parameters it kept, and takes new commands once the last of them has been sent.

The lane fails the drive instead when the log cannot be read (the drive answers READ
LOG EXT with a Register FIS, the page's Data FIS has a bad CRC or the wrong length, or
the ending status has ERR set), when the page names no aborted tag or has NQ set, or
when a second error arrives between the error FIS and the end of the page (a Set Device
Bits FIS with ERR, or a Register FIS with DF). A device fault (DF) outside a pass-through
fails the drive at once, without a log read. The drive must not report an NCQ error
between a DMA Setup and the end of its Data FIS; the lane takes that as a protocol
error. The failure cause in LANE_STATUS is the NCQ error bit.

The retry limits are these. READ LOG EXT is sent once for each error, and its command
FIS is resent at most three times after R_ERR like any other. Each aborted command is
sent again once for each error. The number of recoveries is not limited, because each
one ends at least the tag that the log names, so a drive that keeps failing commands
ends them one by one with ``done_error`` and cannot hold the queue. An error after the
page has been read, also while the aborted commands are being sent again, starts a new
recovery, and the commands not yet sent stay aborted through it.

The message model of the mirror engine holds this recovery in a part of its own, as
the document Mirror engine models describes. It found that a named write whose data
phase had not come left the lane feeder waiting for ever, which the drop of its words
above answers. The lane bench covers that case.

Pass-through commands
~~~~~~~~~~~~~~~~~~~~~

The microcontroller can give either lane one non-queued ATA command, such as FLUSH CACHE
EXT, IDENTIFY DEVICE or READ LOG EXT, through the pass-through registers in the
interface document. One pass-through runs on the chip at a time. Its registers, its
outcome and its data window sit in one block, ``sata_passthrough``, that both lanes
share, because the command is rare and the microcontroller waits for each one. The
command is either a non-data command or a PIO data-in command of one 512-byte block.

#. A start names a lane. It is taken while no pass-through is pending, the lane's link
   is up and the command is on the list of accepted commands in the interface
   document. ``passthrough_busy`` of that lane rises and its ``cmd_ready`` goes low.
#. The lane waits until its queue has drained: no outstanding tag, no completion
   waiting, no recovery, and no command FIS waiting to be sent or to be answered.
#. It sends a Register Host to Device FIS with the command, features, LBA, count and
   device from the registers.
#. A non-data command ends with the drive's Register FIS with BSY clear. A data-in
   command gets a PIO Setup FIS for 512 bytes and one Data FIS, whose dwords go to the
   data window, and ends when that Data FIS has ended and the window is empty. A
   Register FIS in place of the PIO Setup ends it too, so a command that the drive
   refuses ends with its status.
#. The status, error and outcome bits are set, ``passthrough_busy`` falls and the
   lane takes queued commands again.

A start that is not taken leaves a fresh outcome at once. Without a link or for a
command that is not on the list it is refused, with done, failed and refused set and
the status cleared. While another pass-through is pending it is ignored and only sets
the ignored bit, so the running command keeps its outcome. The list holds only commands
whose data phase the lane can run. READ DMA EXT, a data-out command or READ LOG EXT of
more than one page would otherwise get a DMA Setup or a second PIO Setup, which the lane
would take as a protocol error and fail a healthy drive. Should the drive still answer a
pass-through with a DMA Setup, a DMA Activate, or a PIO Setup that the command does not
call for, the lane ends the pass-through as refused, sends COMRESET and brings the drive
up again without failing it. The drive has no queued command then, so nothing is lost.

An NCQ error during the drain is recovered as above, and the pass-through follows.
A Register FIS with ERR or DF in answer to the pass-through is its result and does not
fail the drive, and neither does a bad CRC on its Data FIS, which sets the data error
bit instead. A pass-through that has sent its FIS times out after 2^32 cycles (about
35.8 s), twice the queued command timeout, because FLUSH CACHE EXT can take seconds and a
drive in standby spins up first. The lane then fails the drive. A pass-through that is
pending when the lane fails ends with done and failed set. A core reset ends it and
clears every pass-through word, so done reads 0 afterwards, and the microcontroller
therefore waits for pending to fall rather than for done to rise.

The data window is a ring of 24 dwords. While any dword waits in it, the lane sends HOLD
to the drive. The Serial ATA 2.6 link layer (flow control) lets a transmitter send up to 20
more dwords after the receiver starts to send HOLD, before it answers with HOLDA, and the
lane adds two dwords of its own between the window's request and the dwords reaching it
(the HOLD register in the link and the receive path). HOLD from the first waiting dword
leaves 23 free places, one more than the 22 that can still arrive. The microcontroller
reads the window one dword per SPI frame, so a block takes 128 frames (about 0.3 ms at
20 MHz), and it may pause for as long as the pass-through timeout allows. The link has
nothing else to carry meanwhile, because the queue has drained. Because the Data FIS's
CRC is checked at its end, the microcontroller must check the data error bit after the
last dword before it uses the data. Sharing the window between the lanes keeps it to
one copy of 768 flops. Writing the block into a buffer sector through the lane's
crossbar port would need a sector outside the three shares, whose rings each have one
consumer, and a path from the register port to the crossbar, which has no such
requester.

The lane bench sends 20 dwords after each HOLD while the window is read with pauses of
5,000 cycles, and sees the window fill to 23 dwords without overflow.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - clk_core
     - USB PHY pin ``clk_pll``, through the test-clock mux
     - 8.333 ns
     - func, bist
   * - clk_utmi
     - USB PHY pin ``clk_utmi``, through the test-clock mux
     - 16.667 ns
     - func, bist
   * - spi_sck
     - pad spi_sck, through the test-clock mux
     - 50 ns
     - func, bist
   * - ref_clk
     - pad ref_clk, to both PHYs only
     - 40 ns
     - func, bist
   * - test_clk
     - pad test_clk, into every test-clock mux
     - 50 ns
     - shift

clk_core, clk_utmi and spi_sck are asynchronous to each other. Every crossing goes
through a two-flop synchronizer, or is data held stable while a synchronized flag
qualifies it, and is bounded in timing to one period of the faster clock. The packet
buffers carry data between clk_utmi and clk_core inside the macro.

clk_core leaves the USB PHY on the west edge. Its test-clock mux and the root gates sit
at the pin. Trunks on Metal4 and Metal5 with a non-default rule carry the free clock and
each gated clock to the centre of its loads, and trees from there reach the registers, the SRAM
clock pins and the clock gates that synthesis infers from register enables. Each
inferred gate stands at its registers and drives them through one buffer, and the banks
are clocked from the trunk end, ahead of their registers. The insertion delay from the
PHY pin to every clk_core register and macro clock pin must be at most 3.0 ns at the
slow corner, to stay balanced with the SATA PHY's internal latency. The SATA PHY's clock
pin is fed from the test-clock mux output ahead of the root gates, on a branch of its
own, and its dword registers lag that pin by 3.0 ns. The lanes' registers are therefore
aimed close to the 3.0 ns cap, and hold padding on the lane-to-PHY bits is budgeted in
the east band.

Clock gating
~~~~~~~~~~~~

Idle power is almost all clock network and register clock pins, so every clk_core unit
that can be idle has a root gate of its own. The gates are ``clock_gate`` wrappers of
sg13g2_slgcp_1 placed at the PLL pin beside the test-clock mux, and each drives its own
clock net, so a gated unit has no more levels in its tree than the crossbar had before.
Only clock_reset, the synchronizers, the core side of the packet bridge, the core side
of the register port (``spi_target``, ``register_file``) and drive control run on the
free clock.

.. list-table:: Root gates of clk_core
   :header-rows: 1

   * - Clock
     - Gate
     - Units
     - Busy while
     - Woken by
   * - clk_uas
     - u_uas_gate
     - ``uas_command`` with the tag context SRAM, ``control_relay``
     - a job runs, a tag is open, a data phase, IU, discard, drain or settle count is
       pending, the relay fetches or holds a handshake, or an output pulse is high
     - a packet in the OUT head slot, a fill, send or status request, a SETUP, EP0 done
       or bus reset pulse of the packet bridge, a change of utmi_in_reset, a register
       access
   * - clk_mirror
     - u_mirror_gate
     - ``mirror_engine`` without the write tracker and the rebuild window
     - a command is in stage D, H or A, a write is tracked or queued, a chunk is not
       free, a lane has commands outstanding or a data phase pending, a feed or status
       queue is not empty, a restart is requested, or a rebuild runs
     - a command, a lane completion, fill done, feed done, a change of a lane's
       failed or link_up flag or of CONTROL.jbod, a register access
   * - clk_tracker
     - u_tracker_gate
     - ``write_tracker`` and ``rebuild_window`` inside the mirror engine
     - a write is tracked or in stage H or A, a rebuild runs, or a rebuild request,
       finish or abort output is high
     - a write in stage H, a register access
   * - clk_feeder
     - u_feeder_gate
     - ``lane_feeder``
     - a chunk is active, reads are in flight, words are held, or a release or done
       pulse is high
     - a feed request
   * - clk_allocator
     - u_allocator_gate
     - ``sector_allocator``
     - never on its own
     - a request of clk_uas, clk_mirror or clk_feeder, a reservation, a release
   * - clk_lane0, clk_lane1
     - u_lane0_gate, u_lane1_gate
     - ``sata_lane``
     - the lane is not idle (below)
     - a command for the lane in the mirror engine's issue slot, a restart, a
       received dword other than SYNC, ALIGN or CONT filler, a change of link_up or
       drive presence, a register access
   * - clk_buffer
     - u_buffer_gate
     - ``buffer_crossbar`` with the eight banks
     - a read is in flight (the hold below covers it)
     - a request of any requester, and one cycle ahead of it the UAS data mover's
       start or activity, the lane feeder's chunk, or a lane pushing read data into its
       FIFO
   * - clk_bist
     - u_bist_gate
     - ``memory_bist``
     - BIST mode
     - a register access
   * - clk_passthrough
     - u_passthrough_gate
     - ``sata_passthrough``
     - a lane has a pass-through pending (``passthrough_busy``); every dword that a
       lane pushes into the window, and every end pulse, comes while its lane is busy
     - a register access

Each gate's enable is a flop in clock_reset (``clock_enable``), set in the cycle after a
request and kept for 8 cycles after the last one. The gate latches its enable while
clk_core is low, so a unit gets the edge at the end of a cycle exactly when its enable
flop is set during that cycle. Work raised in cycle t therefore reaches a stopped unit at
the edge that ends cycle t+1, one cycle later than on a running unit. A register access
wakes every unit with registers from ``host_valid``, one cycle ahead of ``reg_valid``, so
register timing does not change, and the crossbar is woken one cycle ahead of every
requester's first request, so the four-cycle buffer read holds. The 8-cycle hold covers the four-cycle read pipeline of
the banks and lets every registered output pulse clear before its unit stops. A unit's
busy output never falls while anything is in flight inside it, including an SRAM read.

The write tracker and the rebuild window are used only by writes and rebuilds, so
they have a gate of their own, and a JBOD read leaves it closed. Its request is part of
the mirror engine's own, so clk_tracker never runs while clk_mirror is stopped, and every
tracker and window output is seen by the engine. A write is woken from stage H and takes
its entry in stage A at the earliest one cycle later, which is the first edge of the
opened gate, so the gate adds no cycle to a write. The hazard check in stage H reads the
tracker and the window without an edge. A rebuild is started by a register access, which
wakes the gate ahead of it.

Inside the units, wide registers that load rarely load through one enable each, so that
synthesis gates their clocks: the tracker entries, the tag table's open and engine
vectors, its free-slot search and compare pipeline, the mirror engine's per-entry chunk
counters, per-slot read errors and register read word. An enable must not be late, because
synthesis then drops clock gates across the chip (a single enable on the mirror engine's
chunk table did that, and is not used).

A stopped unit keeps its registers, so its ready outputs still show its state, but no
transfer may complete on them because the unit gets no edge. The core therefore
qualifies every ready that crosses between gated roots with the enable of the unit
that gives it: cmd_ready, fill_ready, send_ready, status_ready, lane_cmd_ready,
lane_done_ready, feed_ready, reserve_ready, the crossbar's req_ready and the lanes'
write_data_ready. Inside the mirror engine, the tracker's free-entry flag is qualified the
same way with the enable of u_tracker_gate. Every valid on these interfaces is held until it is taken and does not
depend on the ready, so a request into a stopped unit waits one cycle while its gate
opens and completes once. The mirror engine's lane_cmd_valid is the exception, because it
follows the lanes' ready, so the engine reports the lanes that its issue slot waits for
(``issue_lanes``) to wake them. Pulses from the free clock or from another gated unit
into a stopped unit (SETUP, EP0 done and bus reset into clk_uas, a lane restart) are
held by ``pulse_hold`` until the first cycle in which the receiving clock runs, and
reach the unit exactly once. Pulses from gated units into the free clock clear before
their unit stops, because they count as busy.

A lane is idle when it runs or has failed (not in COMRESET, waiting for the link or
failing), has no command outstanding or completion pending, has no pass-through waiting
to start (the lane starts it from its own drain, which nothing outside would wake), has no
read data waiting for the buffer, has no frame to send and is not receiving, no command or write data waits
for it, and its transmit register holds SYNC. The PHY repeats that SYNC while the lane is
stopped, so the drive sees an idle link. A wake detector (``sata_wake``) on the free
clock captures bytes 1 and 2, the K flag and the strobe of each received dword, and wakes
the lane on any primitive other than SYNC, ALIGN and CONT, on a data dword that does not
follow a CONT, and on a change of link_up or drive presence. A drive starts every frame
with X_RDY, which it repeats until it sees R_RDY, so the lane misses at most the first
X_RDY: the strobe in cycle t is captured at its end, the request follows in cycle t+1,
and the lane's first edge ends cycle t+2, before the next dword strobe at least three
cycles later. The lane's command timeout runs only while commands are outstanding, and a
lane with outstanding commands is busy, so a timeout is never stopped. COMRESET and link
bring-up run with the lane awake, because the lane is busy until it runs or has failed.

While a domain is in reset its units need edges, because every reset is synchronous.
The enables are therefore set by core_sys_rst and forced on while core_soft_active,
core_rst or bist_mode is high. core_soft_active leads core_rst by one cycle, so every
cycle of a datapath reset, and the cycle after it, has an edge at every gated unit. In
shift every gate passes test_clk, because the cells' test enable is scan_en. In BIST
every gate is open, so the SRAM wrappers' capture flops run on every cycle.

Resets
------

Every flip-flop has a synchronous reset, except the SPI shift logic (see the SPI
section). The pad rst_n and the USB PHY's ``pll_lock`` are combined, so both clock
domains stay in reset while rst_n or the lock is low, and the reset is synchronized into
each domain. rst_n does not stop the PHY's PLL. The PHY clocks run for some cycles
before the lock rises, and the synchronized reset reaches the registers only a few edges
later, so TxValid is held low while the UTMI domain is in reset and while the lock is
low, and the SPI port's clears also act while the lock is low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Asserted by
     - Resets
   * - core_sys_rst
     - clk_core
     - rst_n or lock low
     - register file, core side of the SPI port, soft reset logic
   * - core_rst
     - clk_core
     - core_sys_rst, or CONTROL.core_reset for 16 cycles
     - the core datapath
   * - utmi_rst
     - clk_utmi
     - rst_n or lock low, or CONTROL.utmi_reset for 16 cycles
     - USB device engine, UTMI side of the packet bridge

A reset of one domain alone does the following. While the core datapath is in reset, the
register port returns 0xDEAD_DEAD for the datapath's registers and ignores writes to
them, the USB engine answers every bulk packet with NAK, and the lanes send only SYNC.
When it ends, the configured state is clear, so the bulk endpoints stay closed until the
host configures the device again (SET_CONFIGURATION) and the microcontroller then sets
CONTROL.usb_configured. It must not set the bit earlier, because the host still holds
the bulk transfers that it had queued. It can reset the UTMI side (CONTROL.utmi_reset)
to make the host reset the bus and configure the device at once. Each lane sends
COMRESET and waits for the link before its first command, because the drive still holds
the old queue. While the UTMI side is in reset, the USB engine does not handshake. When
it ends, the core discards every open tag. Each side's reset state crosses to the other
side of the packet bridge, and both halves of the bridge are cleared until both sides
report reset done.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held
   * - func
     - clk_core, clk_utmi, spi_sck, ref_clk
     - test_mode = 0, scan_en = 0
   * - bist
     - the same; BIST runs at 120 MHz on clk_core, and a clock mux moves each 2-port
       buffer's port A clock from clk_utmi to clk_core
     - test_mode = 0, scan_en = 0
   * - shift
     - test_clk alone, in place of every functional clock
     - test_mode = 1, scan_en = 1

BIST is started and read through the register port. In BIST mode the 2-port buffers'
port A clock and both BIST clock pins are driven from clk_core, because the macro's
Liberty times A_DOUT from A_CLK alone. The port A side of each 2-port buffer learns of BIST
mode through a synchronizer whose source is a copy of the mode bit, registered on
clk_core in clock_reset (``bist_mode_crossing``), that drives nothing else. The crossing
therefore does not share a net with the port A clock mux select, which the functional
mode holds at 0.

Scan uses rising-edge scan flops in eight chains of about equal length, ``scan_in[7:0]``
to ``scan_out[7:0]``, shifted by test_clk at 20 MHz. The chains are stitched by
placement after a first global placement, with lockup latches where a chain passes
between clock roots. Every chain ends on a register with a reset value that is not a synchronizer stage, so scan_out is known after reset. Clock gates take
scan_en as their test enable.

SPI register port
-----------------

The microcontroller reaches the chip through an SPI mode 0 target (clock idle low, data
sampled on the rising edge), most significant bit first. The frame format, the register
map and the outcome of every access are given in the interface document.

spi_sck runs only while spi_cs_n is low, so a synchronous clear of the SPI shift logic
could never act between frames. The shift logic is therefore cleared asynchronously
while spi_cs_n is high, and test_mode holds that clear inactive so that scan keeps
control of the flops. The first frame after rst_n, and the frame after an aborted one,
start from a cleared state. MISO is launched on the rising spi_sck edge at which the
host samples the previous bit, and the first bit of a frame is driven when spi_cs_n
falls. The host's 50 ns period less the 22 ns output budget leaves 28 ns for the input
pad, the clock tree, the flop and the output pad. A read has a turnaround byte after the
address, so the register data can cross from clk_core before its first bit. Requests
and acknowledges cross between spi_sck and clk_core as toggles. The core side takes
the synchronized request's value as its own at reset, so a stale toggle from before a
reset never starts an access.

Size
----

The plan estimated about 32,000 cells, and its table by unit adds up to about 35,000
with scan flops. The write tracker's size, ``TRACKED_WRITES`` (8 to 32), is the knob
for the total. The first synthesis at 16 entries gave 47,056 cells, about 925 a tracker
entry, so ``TRACKED_WRITES`` is 8, and the planned size is about 39,000 cells (39,061 in
the flat synthesis of the RTL before the closure work). The closure work added a root
clock gate for each unit, the two-chunk rebuild, NCQ error recovery, the ATA
pass-through with its shared window and the load enables. The flat synthesis of the
chip as handed in gives 49,338 cells, 11,053 of them registers.

The table below gives each unit's estimate from the plan against a synthesis in which
``uddevalla_core`` and each of its units stay as modules. Cells are standard cells,
clock gates included. The SRAMs, the PHYs and the pads are counted apart, and each SRAM
wrapper is counted in the unit that holds it. The registers are those of the measured
column.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Before closure
     - Measured
     - Registers
   * - ``usb_device``
     - 4,000
     - 1,782
     - 1,779
     - 439
   * - ``usb_packet_bridge``
     - 1,500
     - 1,615
     - 1,619
     - 408
   * - ``control_relay``
     - 2,000
     - 658
     - 673
     - 197
   * - ``uas_command``
     - 3,000
     - 3,629
     - 3,557
     - 652
   * - ``mirror_engine`` with the write tracker and rebuild window
     - 7,000 at 16 entries
     - 13,385
     - 14,507
     - 2,596
   * - ``sector_allocator``
     - 800
     - 328
     - 324
     - 36
   * - ``buffer_crossbar`` with its bank channels and SRAM wrappers
     - 4,500
     - 7,208
     - 7,160
     - 1,338
   * - ``lane_feeder``
     -
     - 1,164
     - 1,148
     - 449
   * - ``sata_lane`` ``u_lane0``
     - 4,500
     - 4,405
     - 7,218
     - 1,565
   * - ``sata_lane`` ``u_lane1``
     - 4,500
     - 4,402
     - 7,216
     - 1,565
   * - ``sata_passthrough``
     -
     -
     - 2,397
     - 946
   * - ``spi_target`` and ``register_file``
     - 1,500
     - 1,142
     - 1,160
     - 345
   * - ``memory_bist``
     - 1,500
     - 706
     - 715
     - 303
   * - ``drive_control``
     - 300
     - 472
     - 467
     - 129
   * - ``clock_reset``
     - 200
     - 99
     - 274
     - 74
   * - ``uddevalla_core`` between the units
     -
     - 360
     - 517
     - 11
   * - ``uddevalla`` (tie cells)
     -
     - 2
     - 2
     - 0
   * - Standard cells
     - 35,300
     - 41,357
     - 50,733
     - 11,053
   * - SRAMs, PHYs and pads
     -
     - 85
     - 85
     -
   * - Chip with the units kept
     -
     - 41,442
     - 50,818
     - 11,053
   * - Chip, flat synthesis
     - about 32,000
     - 39,061
     - 49,338
     - 11,053

The mirror engine, the crossbar's bank channels and the lanes were already well above
the plan before the closure work, and of the 9,376 standard cells that it added, NCQ
error recovery and the lane's side of the pass-through take 5,627 in the two lanes, the
shared pass-through block 2,397 and the two-chunk rebuild with the load enables 1,122 in
the mirror engine.

Kept module borders stop optimization across the units, so the chip with its units kept
is 1,480 cells (3.0%) larger than the flat synthesis, 517 of them the buffers and
inverters between the units. The register count is the same in both, because synthesis
keeps every register of the RTL. Each unit's figure is therefore a few percent above its
share of the flat chip. The function was not cut to reach the estimate.

You can rebuild the measured column with ``make synth-units``, which runs the flat
synthesis first and prints both totals. The table was made by that target at commit
8f4445b on the RTL of commit e2bafc5. The column before the closure work is the same
script run on the RTL of commit 1fea28c, with ``sata_passthrough`` (which that RTL does
not have) taken out of its unit list. Its flat total is that of layout b40 in the run
records. The counts at each layout run are in the run records.

Derived sizes and margins
-------------------------

The core area follows from 52% utilization, counting standard cells, SRAMs and PHYs
over the core area.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - eight 512x64 SRAMs (784.48 x 191.34 um each)
     - 1.201 mm2
   * - two 2-port 256x32 SRAMs (702.83 x 136.97 um each)
     - 0.193 mm2
   * - one 64x64 SRAM (784.48 x 64.36 um)
     - 0.050 mm2
   * - USB PHY (250 x 800 um) and SATA PHY (300 x 1400 um)
     - 0.620 mm2
   * - standard cells: about 8,000 scan flops at 63.5 um2, the rest of the logic, and
       15 to 20% for the clock tree and repair buffers
     - about 0.90 mm2
   * - total
     - about 2.96 mm2

At 52% the core is about 5.70 mm2, a square of about 2.39 mm. Each side of the die adds
320 um for the pad ring (a 70 um seal-ring offset, a 70 um bond pad and a 180 um I/O
cell) and the gap between the ring and the core, so the die is near 3.07 mm. The outline
is fixed at RTL freeze from a scan-inserted synthesis plus the growth measured in
layout.

The static IR-drop limit is 2% per rail at 1.25 times full-load power, so the drop at
full-load power must stay within 1.6% (19.2 mV at 1.2 V), fed only from the six VDD and
six VSS core pads.

Floorplan
---------

The floorplan follows the data flow from west to east. The USB PHY sits against the
west edge facing its pads, with the USB engine and the UAS command unit in the west band.
The two packet buffers sit in the north-west and south-west corners, the upper one facing
down and the lower one mirrored to face up. Placed directly above and below the PHY, as
first planned, they closed the west band off from the bank column except for a passage
about 100 um wide, which global routing could not fit (run record chip-9).

The eight banks form one column at the centre in four facing pairs. The lower bank of
each pair is mirrored (MX) so that its pins face up, the upper one faces down, and the
channel between them holds the pair's bank pipelines and capture flops. Pairs meet back
to back with only their 10 um keep-outs between them. Because the banks block Metal2 to
Metal4, every wire into a channel enters at one of its two ends, on Metal3 or Metal5.
Each channel carries about 450 such wires at the least (192 write-data bits of three
requesters, their addresses, 128 read bits and the BIST and test controls), and
placement roughly doubles that, so the channel is 170 um tall rather than the 80 um first
planned. The channel is fenced for the pair's own logic, which keeps the response
multiplexers, whose inputs come from all four channels, outside the column. The
crossbar runs through these four channels from the USB side to the lanes.

The two middle channels are taller, 200 um for channel 1 and 230 um for channel 2.
Nets that cross the column without a pin in a channel take the channels nearest the
core centre, because over a bank they have Metal5 alone. In global routing about 110
such nets passed each end of channel 1 and 160 each end of channel 2, against 20 at
the outer channels, and the ends of the middle channels overflowed. One more track
across a channel end takes about 0.27 um of height on Metal3 and Metal5, so channel 1
gets the 30 um that its passing nets need. Channel 2 gets 60 um, because at 210 um its
worst column of routing cells still lacked about 100 tracks. The 90 um come from the
strips above and below the column, which keep about 42 um each. The run record
backend-8 gives the figures.

The mirror engine and the two lanes sit in the east band, lane 0 north and lane 1 south,
facing the SATA PHY's lane pins. The SATA PHY sits against the east edge. The tag context
SRAM sits in the north-east corner above the SATA PHY, because above the column its pins
would face a strip that wires can reach only from its ends. The register port and drive
control sit in the north band near their pads, and BIST and test control in the south
band. Macros keep R0 or MX orientation.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pads
   * - West (11)
     - usb_dp, usb_dm, usb_vbus, usb_rref, usb_avdd33, usb_avdd, usb_avss, one core VDD
       and VSS, one IOVDD and IOVSS
   * - East (15)
     - sata0_txp, sata0_txn, sata0_rxp, sata0_rxn, sata1_txp, sata1_txn, sata1_rxp,
       sata1_rxn, sata_rref, sata_avdd, sata_avss, one core VDD and VSS, one IOVDD and
       IOVSS
   * - North (19)
     - spi_sck, spi_cs_n, spi_mosi, spi_miso, spi_irq_n, drv_pwr_en[1:0],
       drv_present_n[1:0], drv_led_act[1:0], drv_led_fault[1:0], two core VDD and two
       VSS, one IOVDD and IOVSS
   * - South (27)
     - ref_clk, rst_n, test_clk, test_mode, scan_en, scan_in[7:0], scan_out[7:0], two
       core VDD and two VSS, one IOVDD and IOVSS

The PHY line and supply pads are analog pad cells wired to the PHY macro, and the PHYs'
line supplies do not join the core grid. Each PHY takes core VDD and VSS for its digital
port, on Metal5 straps across its body that the TopMetal1 stripes reach by vias. The core
grid is a ring and mesh on TopMetal1 and TopMetal2 fed only by the six VDD and six VSS
pads, with Metal5 straps over each SRAM's Metal4 supply pins and Metal1 rails. Signals route on Metal1 to Metal5.

Clock tree
~~~~~~~~~~

The clock-tree step finds its roots in the placed netlist. The test-clock mux of
clk_core is the cell on the PLL pin ``clk_pll``, and every clock gate of clock_reset
whose clock pin is on the mux output is a root gate. The mux and the root gates are
moved to the PLL pin, and each root gate drives a strong buffer beside it. The mux
output may drive eight pins at most, so a copy of the mux, on the same inputs, takes
the root gates beyond that. Each root
then drives a trunk of its own to the centre of its loads, which is its unit's region.
Where that centre lies on a macro, in a fence or in a keep-out, the trunk ends on the
nearest free side. The free-running clock has a trunk too, for clock_reset, the
synchronizers, the register port's core side, drive control and every register that no
root gate reaches. Trunk buffers stand up to 1,400 um apart, because a buffer costs more
delay than that much trunk wire, and the trunk nets take double width and spacing on
Metal4 and Metal5. The SATA PHY's clock pin has a branch of its own from the mux
output, ahead of every gate.

A tree from each trunk end reaches the registers, the SRAM clock pins and the clock gates
that synthesis infers. Its leaves drive at most eight sinks within 150 um. An inferred
gate stands at its registers and drives them through one buffer, and a wrapper's gate
stands at its macro's clock pin. The tree builder counts the gate and its buffer behind
each inferred gate's clock pin, so that pin is reached that much earlier than an ungated
register.

A bank is clocked about 1 ns before the registers of its channel, because its read data
arrives 6.4 to 6.8 ns after its clock at the slow corner and its inputs must be held
0.4 ns past it at the fast corner. One buffer at the crossbar's trunk end drives a
buffer in each channel beside the bank's own clock gate, which drives the bank's clock
pin.

The tree builder balances each tree alone, not the trees against each other. Buffers
therefore go in behind the first buffer of the earliest root, one at a time, until every
root's latest register is clocked within 80 ps of the latest root's, by placement
estimates. Without them the lanes' registers were clocked 0.9 ns before the crossbar's,
and paths from the crossbar's arbiters and the UAS unit into the lanes missed setup by
1.1 to 1.7 ns. The balance also brings the lanes near the cap, as the SATA PHY's
internal latency asks.

The insertion delay from the PLL pin to every clk_core register and SRAM clock pin must
be at most 3.0 ns at the slow corner. It is shared out between the segments of the path:

.. list-table::
   :header-rows: 1

   * - Segment
     - From
     - To
     - Share (ns)
   * - Test-clock mux
     - PLL pin
     - mux output
     - 0.35
   * - Root gate
     - mux output
     - root gate output
     - 0.35
   * - Trunk
     - root gate output, or the mux output for the free-running clock
     - output of the last trunk buffer
     - 0.60
   * - Local tree
     - output of the last trunk buffer
     - register or SRAM clock pin
     - 1.70
   * - Total
     -
     -
     - 3.00

The shares come from layout b46 (run record backend-7), the gate-per-unit RTL laid out
with this tree to its final layout, timed at the slow corner with the 5% derate and the
router's extraction. There the mux took 0.32 ns with eight root gates on its output
(0.23 ns with two, on the main RTL), and a root gate 0.31 ns. The two latest roots were
the crossbar's, 2.903 ns with a trunk of 0.44 ns and a local tree of 1.84 ns, and the
BIST's, 2.847 ns with 0.60 ns and 1.62 ns. With the sign-off extraction of the same
layout the crossbar's latest register came at 2.994 ns. The crossbar's tree takes
0.14 ns over its share, which its shorter trunk leaves free. The mux output of b46
drove eleven pins, over the fanout limit of eight, so the clock-tree step now copies the
mux for the root gates beyond the limit. With the copy (layout b49) the mux takes
0.19 ns and a root gate 0.25 ns, and the latest register comes at 2.638 ns, which
leaves the mux and the root gate well within their shares. A root that the balancing delays carries
those buffers in its trunk, so its trunk exceeds its share by design while its total
stays within the latest root's. The clock check prints every segment of every root
against its share, and fails on a sink over 3.0 ns or a root without sinks, not on a
share.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Where it is measured
   * - Clock
     - 120 MHz, setup uncertainty 0.25 ns, hold 0.05 ns, 5% OCV
     - sign-off timing, every mode and corner
   * - Insertion delay
     - at most 3.0 ns on clk_core at the slow corner
     - project script
   * - SPI
     - inputs 20 ns, output 22 ns, against the pin
     - sign-off port budgets
   * - UTMI
     - outputs change no earlier than the clk_utmi edge and are valid 7.5 ns after it,
       inputs needed 7.5 ns before it
     - PHY views, view test, sign-off slack
   * - SATA dword port
     - outputs change no earlier than the PHY's internal dword clock edge and are valid
       3.7 ns after it, inputs needed 3.3 ns before it, with the internal clock 3.0 ns
       after the PHY's pin
     - PHY views, view test, sign-off slack
   * - Idle standard-cell power
     - at most 15% of full load
     - project script, three workloads
   * - JBOD read power, SRAMs included
     - at most 50% of full load
     - project script
   * - Static IR drop
     - 1.6% at full load
     - sign-off ir, fed at the core pads
   * - Utilization
     - 52%, square die
     - floorplan check
   * - Throughput
     - mirrored 4 KB writes at the USB line rate, at least 45 MB/s
     - bench figure ``mirror_write_mbps``

Full load is mirrored 4 KB writes at the USB line rate with a rebuild using the lanes'
remaining bandwidth. It is the workload whose activity sign-off uses for power and IR
drop. Idle is a configured device with start-of-frame traffic only and idle drives. The
partial load is one-drive JBOD reads at the USB line rate.

Verification
------------

The self-checking chip testbench drives the chip at its pads. It holds a
high-speed USB host with the UAS pipes, two SATA drives at the PHY's dword port
with out-of-order FPDMA completion, latency and error injection, and a
microcontroller on the SPI port. A transaction-level reference model serves as
its scoreboard. Each run is chosen with ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - full load: mirrored 4 KB writes at the USB line rate with a rebuild using
       the lanes' remaining bandwidth; prints ``FIGURE mirror_write_mbps``
   * - ``idle``
     - a configured device with start-of-frame traffic only; rst_n released
       before the PHY's PLL locks, with register reads before and during the lock;
       a bus reset without chirps falls back to full speed; no IN token is answered
       while test_mode is high and test_clk is still; packets the device must ignore
       (wrong endpoint or address, bad CRC or PID check, receive errors, oversize),
       endpoint halt and toggle reset, control reads and writes and a stall, suspend
       and resume; host chirps of 6 ticks with normal timers and a one-cycle J after
       each stable K, with normal and fast timers, which must reach high speed only
       once the third J has been stable for 4 ticks; host chirps of 5 cycles with
       fast timers, which must reach high speed by 3 cycles after the third J ends
   * - ``jbod_read``
     - one-drive JBOD reads at the USB line rate
   * - ``reset_core``, ``reset_utmi``, ``reset_spi``
     - each clock domain's reset alone in mid-traffic, and an access in the first
       cycle after it ends; FRAME keeps the last SOF's frame number across a UTMI
       reset; a command IU whose OUT token starts at each of 36 clk_utmi cycles
       around the end of a core reset gets NAK, and no drive command follows until
       usb_configured is set again
   * - ``bist``
     - the memory BIST through the register port
   * - ``hazard``
     - a write reaching stage H as the window advances, and a write over two
       window positions during a rebuild
   * - ``queues``
     - queued mirrored writes and reads over both drives, TASK SET FULL and
       OVERLAPPED TAG ATTEMPTED; tags 0 to 11 held open on each drive in turn, with
       each write's status only after both drives complete; relayed commands with
       READ READY, sense data and OVERLAPPED TAG, OUT slots full (NYET, then NAK), a
       LOGICAL UNIT RESET that discards held writes, a PT_DATA read past the end
       of a pass-through's data, which gives 0 and sets the underrun flag, and
       PT_STATUS of a PIO data-in pass-through from its PIO Setup's Error and
       E_Status
   * - ``drive_fail``
     - an NCQ error and a drive pulled mid-traffic with a read chunk queued on it,
       a lane restart and a rebuild; rebuild starts that must be refused, a rebuild
       stopped by the register, by R_ERR and by an NCQ error, a rebuild stopped while
       the target holds the completion of the older copy chunk, which must end once
       the target completes, reads ahead of the window, the lane error counters,
       commands with no drive in service (a write ends with ASC 0Ch, a read with
       11h), and lane restarts while the failed drive repeats X_RDY, after which the
       lane answers only the drive's new X_RDY and takes a signature sent once
   * - ``jbod``
     - reads and writes to both LUNs in JBOD mode, checked per drive, with six
       writes in a row alternating the LUN; a drive that sends HOLD while the lane
       transmits and cuts every seventh frame with SYNC; a write and a read to
       LUN 1 after lane 1 has failed its drive
   * - ``spi``
     - aborted frames followed by a write and a read, and the first frame after
       rst_n; control registers read back with the pins that follow them, long frames
       whose extra bytes are ignored, a read cut by rst_n, and ANSWER_STATUS
       reading 0 in its unlisted bits

The second review's case 3 is run in ``drive_fail``: the healthy drive of a
half-rebuilt mirror reports one unreadable sector, only that command gets MEDIUM
ERROR, the drive stays a member, and the rebuild reports its read error. Its case 5
is run in ``queues``: SYNCHRONIZE CACHE while FPDMA writes are outstanding reaches
each drive as FLUSH CACHE EXT after its queue has drained.

Open items
----------

The following behaviour is not built, and is listed here so that you do not rely on it:

- The mirror engine's interrupt request (any cause in MIRROR_STATUS) has no bit of its
  own in IRQ_STATUS. The engine's own drive failures, rebuilds that end on an error and
  rebuild read errors share bit 3 with the lanes' failures, and a rebuild stopped by
  the register raises no interrupt.
- A write that the drive aborts for another command's NCQ error after its data has
  left the buffer cannot be issued again, since its sectors are freed. The lane ends it
  with ``done_error`` and ``done_aborted``. The mirror engine, which does not read
  ``done_aborted``, treats it by the medium-error rules for a host write (section
  Medium errors). A RAID-1 member whose partner is in service is failed, and the
  write's status comes from the partner. On the last complete copy or a JBOD disk the
  write ends with the write error (ASC 0Ch). It is not answered as a retryable ABORTED
  COMMAND.
- Full-speed operation. The device works at high speed only.
