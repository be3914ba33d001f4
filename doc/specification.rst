Uddevalla-RAID specification
============================

Uddevalla-RAID bridges a USB 2.0 high-speed host to two SATA drives, either as a RAID-1
mirror or as two JBOD disks. It is the whole controller of a two-bay desktop enclosure.
The board adds a housekeeping microcontroller on the SPI register port, a 25 MHz
reference oscillator and the drive connectors. The chip, ``uddevalla``, is one flat
level in IHP SG13G2: a ring of 72 pads, the USB PHY and the dual-lane SATA PHY as black
boxes, eleven SRAMs and about 32,000 standard cells, clocked at 120 MHz.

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
sectors are free but at least 8 are, a chunk is cut to 8 sectors, so that a 16-sector
and an 8-sector chunk can be outstanding together, one on each drive. At most four read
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
     - 32 to 55
     - host reads, in data-in order
   * - rebuild
     - 56 to 63
     - rebuild copies, one 8-sector chunk at a time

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
     - clk_core
     - control endpoint relay and relayed IUs, through registers
   * - ``uas_command``
     - clk_core
     - command IUs, READY and status IUs for 32 tags, tag context SRAM, data mover
   * - ``mirror_engine``
     - clk_core
     - chunking, write tracker, hazard check, read selection, rebuild window, drive
       states, completion join, JBOD routing
   * - ``sector_allocator``
     - clk_core
     - the three sector rings
   * - ``buffer_crossbar``
     - clk_core
     - four requesters by eight banks, 64 bits, bank pipelines
   * - ``lane_feeder``
     - clk_core
     - one read of each write and rebuild sector, pushed to every member lane
   * - ``sata_lane`` (two)
     - clk_core
     - link layer (primitives, CRC32, scrambler), transport layer (FIS), NCQ tags,
       NCQ error recovery, pass-through commands
   * - ``sata_passthrough``
     - clk_core
     - pass-through registers and the 24-dword data window, shared by both lanes
   * - ``spi_target``, ``register_file``
     - spi_sck, clk_core
     - SPI mode 0 target, registers, interrupt
   * - ``memory_bist``
     - clk_core
     - March test of all eleven SRAMs
   * - ``drive_control``
     - clk_core
     - drive power enables, presence synchronizers and debounce, LEDs
   * - ``clock_reset``
     - all
     - test-clock muxes, root clock gates, BIST clock mux, reset synchronizers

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
requester. Each requester moves at most one word a cycle, so a sector crosses in 64
cycles. A SATA lane moves a dword every 3.2 cycles on average (150 MB/s), and the USB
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

The rebuild window covers the eight LBAs that the rebuild is copying. It advances only
when no write in the tracker or in stage A overlaps its next position. The tracker is
compared with the next position one entry a cycle, because an advance is not urgent (a
chunk copy takes tens of microseconds) and one comparator pair per entry is saved. The
scan starts again whenever stage A holds a write on the next position, so a clear scan
stays valid until the advance, which comes at least TRACKED_WRITES + 2 cycles after the
copy is done. The window takes its first position in the same way. In the cycle of
an advance, stage H compares its write against the next position as well and holds it
on an overlap. A write that has passed stage H can therefore never be overtaken by the
window, and a write that straddles two window positions cannot block the window that it
waits for. The number of tracker entries, ``TRACKED_WRITES``, is 8 (8 to 32 are
allowed) and equals the number of outstanding mirrored writes. It was set after the
first synthesis of the whole chip, as the section on size explains. An entry is freed when
every member drive has completed every chunk of its write, and the status IU is queued
then.

A read is checked against the rebuild window only. A read at or ahead of the window goes
to the healthy drive, and a read behind it may go to either member.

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

A lane error that the link cannot recover, an NCQ error (which aborts the drive's whole
queue), loss of presence or a command timeout ends every outstanding tag of that lane as
failed and marks the drive failed. The engine has no presence input of its own, so a
drive that is pulled becomes failed, not absent. The microcontroller writes the absent
state when it sees the presence change. The drive then leaves every completion join. A write
chunk that the failed drive had not taken is fed to the surviving member alone, and the
lane of the failed drive accepts and drops the words that the lane feeder pushes to it,
so the sectors are freed. Each unfinished read chunk of the failed drive is issued again
to the surviving member with the same reserved sectors and the same place in the data-in
order. In RAID-1 status comes from the surviving member. The microcontroller is
interrupted, and starts a rebuild once a drive has been replaced.

RAID-1 and JBOD
~~~~~~~~~~~~~~~

In RAID-1 mode LUN 0 is the mirror. In JBOD mode, set in the CONTROL register while no
command is outstanding, LUN n is drive n, and the tracker, the window and the
completion join are bypassed. Status then follows the one drive's completion.

Model checking
~~~~~~~~~~~~~~

The ordering rules of the mirror are the main job of the block, so they were
model-checked in Murphi before the mirror engine's RTL was written. ``make model``
builds and runs both models. The message model covers the command unit, the mirror
engine, the rebuild and two drives that complete out of order, with a drive that fails
or aborts its queue mid-write. The hazard model covers stages D, H and A cycle by cycle
with the tracker and the window. Both check that the drives hold equal data behind the
window, that status follows both completions, that a sector is freed only after every
member lane has taken it, and that nothing deadlocks. The document Mirror engine models, in its
section What the models leave out, lists the sizes at which they run.

What the models found
^^^^^^^^^^^^^^^^^^^^^

Each row is a rule of the engine, the failing case that a model found on a variant of
the engine without the rule, and the bench run that covers the case.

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
  CHECK CONDITION MEDIUM ERROR.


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

clk_core leaves the USB PHY on the west edge. Its test-clock mux and two root gates sit
at the pin: the buffer crossbar's gate is open while a requester has a request or data
to drain, and the memory BIST's while BIST runs or a register access is in progress.
Trunks on Metal4 and Metal5 with a non-default rule carry the clock and the crossbar's
gated clock to the core centre, and trees from there reach the registers, the SRAM
clock pins and the clock gates that synthesis infers from register enables. Each
inferred gate stands at its registers and drives them through one buffer, and the
banks are clocked from the trunk end, ahead of their registers. No unit has a gate of
its own. The insertion delay from the PHY pin to every clk_core register and macro clock pin must be
at most 3.0 ns at the slow corner, to stay balanced with the SATA PHY's internal
latency. The SATA PHY's clock pin is fed from the test-clock mux output ahead of the
root gates, on a branch of its own, and its dword registers lag that pin by 3.0 ns. The
lanes' registers are therefore aimed close to the 3.0 ns cap, and hold padding on the
lane-to-PHY bits is budgeted in the east band.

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

A reset of one domain alone does the following. While the core datapath is in reset,
the register port returns 0xDEAD_DEAD for the datapath's registers and ignores writes to
them, the USB engine answers every bulk packet with NAK, and the lanes send only SYNC.
When it ends, the configured state is clear, so the bulk endpoints stay closed until the
microcontroller configures the device again, and each lane sends COMRESET and waits for
the link before its first command, because the drive still holds the old queue. While
the UTMI side is in reset, the USB engine does not handshake. When it ends, the core
discards every open tag. Each side's reset state crosses to the other side of the packet
bridge, and both halves of the bridge are cleared until both sides report reset done.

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
Liberty times A_DOUT from A_CLK alone.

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

The plan estimated about 32,000 cells, with the write tracker's size as the knob that
brings the count there. The first synthesis of the whole chip at ``TRACKED_WRITES`` = 16
gave 47,056 cells (9,736 registers), so the parameter was set to the bottom of its range,
8. The chip is still well above the estimate at 8, because the mirror engine, the
crossbar and the lanes are each larger than planned. The function was not cut to reach
the figure. The counts at each layout run are in the run records.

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
     - outputs valid 7.5 ns after the clk_utmi edge, inputs needed 7.5 ns before it
     - PHY views, view test, sign-off slack
   * - SATA dword port
     - 3.7 ns out and 3.3 ns in at the PHY's internal dword clock, 3.0 ns after its pin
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
       and resume
   * - ``jbod_read``
     - one-drive JBOD reads at the USB line rate
   * - ``reset_core``, ``reset_utmi``, ``reset_spi``
     - each clock domain's reset alone in mid-traffic, and an access in the first
       cycle after it ends; FRAME keeps the last SOF's frame number across a UTMI
       reset
   * - ``bist``
     - the memory BIST through the register port
   * - ``hazard``
     - a write reaching stage H as the window advances, and a write over two
       window positions during a rebuild
   * - ``queues``
     - queued mirrored writes and reads over both drives, TASK SET FULL and
       OVERLAPPED TAG ATTEMPTED; tags 0 to 11 held open on each drive in turn, with
       each write's status only after both drives complete; relayed commands with
       READ READY, sense data and OVERLAPPED TAG, OUT slots full (NYET, then NAK), and a
       LOGICAL UNIT RESET that discards held writes
   * - ``drive_fail``
     - an NCQ error and a drive pulled mid-traffic with a read chunk queued on it,
       a lane restart and a rebuild; rebuild starts that must be refused, a rebuild
       stopped by the register, by R_ERR and by an NCQ error, reads ahead of the
       window, the lane error counters, and commands with no drive in service
   * - ``jbod``
     - reads and writes to both LUNs in JBOD mode, checked per drive, with six
       writes in a row alternating the LUN; a drive that sends HOLD while the lane
       transmits and cuts every seventh frame with SYNC
   * - ``spi``
     - aborted frames followed by a write and a read, and the first frame after
       rst_n; control registers read back with the pins that follow them, long frames
       whose extra bytes are ignored, and a read cut by rst_n

Two cases of the second design review wait for the behaviour that the next
section lists as not built. When NCQ error recovery is built, a run must make
the healthy drive of a half-rebuilt mirror report one unreadable sector and check
that only that command gets MEDIUM ERROR and the drive stays a member. When the
ATA pass-through is built, a run must send SYNCHRONIZE CACHE while FPDMA writes
are outstanding and check that each drive receives FLUSH CACHE EXT after its
queue has drained.

Open items
----------

The following behaviour is not built, and is listed here so that you do not rely on it:

- NCQ error recovery. An NCQ error marks the drive failed, even when it holds the last
  complete copy or is a JBOD disk. Only the failing command should report a medium
  error, after READ LOG EXT.
- ATA pass-through for the microcontroller (FLUSH CACHE EXT, IDENTIFY DEVICE). SYNCHRONIZE
  CACHE can only be answered from the microcontroller without reaching the drives.
- Full-speed operation. The device works at high speed only.
