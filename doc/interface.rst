Uddevalla-RAID interface
========================

This document gives what you see at the chip's pads and registers, fully enough to
verify the chip from outside. Behaviour inside the chip is in the specification.

Pads
----

.. list-table::
   :header-rows: 1

   * - Pad
     - Direction
     - Edge
     - Function
   * - usb_dp, usb_dm
     - analog
     - west
     - USB 2.0 data lines, to the USB PHY
   * - usb_vbus, usb_rref
     - analog
     - west
     - VBUS sense and the PHY's reference resistor
   * - usb_avdd33, usb_avdd, usb_avss
     - supply
     - west
     - USB PHY supplies, apart from the core grid
   * - sata0_txp, sata0_txn, sata0_rxp, sata0_rxn
     - analog
     - east
     - drive 0 differential pairs
   * - sata1_txp, sata1_txn, sata1_rxp, sata1_rxn
     - analog
     - east
     - drive 1 differential pairs
   * - sata_rref, sata_avdd, sata_avss
     - analog, supply
     - east
     - SATA PHY reference resistor and supplies
   * - spi_sck, spi_cs_n, spi_mosi
     - input
     - north
     - SPI mode 0 target, at most 20 MHz
   * - spi_miso
     - output
     - north
     - SPI data out, always driven
   * - spi_irq_n
     - output
     - north
     - interrupt request, low while an enabled cause is pending
   * - drv_pwr_en[1:0]
     - output
     - north
     - drive power enables, from the DRIVE_CONTROL register
   * - drv_present_n[1:0]
     - input
     - north
     - drive presence, low when a drive is inserted; synchronized and debounced
   * - drv_led_act[1:0], drv_led_fault[1:0]
     - output
     - north
     - activity and fault LEDs, active high
   * - ref_clk
     - input
     - south
     - 25 MHz reference, to both PHYs
   * - rst_n
     - input
     - south
     - chip reset, active low, asynchronous; synchronized into each clock domain
   * - test_clk, test_mode, scan_en
     - input
     - south
     - scan clock, test mode and scan enable; tie test_mode and scan_en low in use
   * - scan_in[7:0], scan_out[7:0]
     - input, output
     - south
     - eight scan chains

The six core VDD and six VSS pads are spread over the four edges (one pair on the west
and east edges, two pairs on the north and south edges), and each edge has one IOVDD and
one IOVSS pad.

Timing at the pads
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Figure
   * - SPI inputs (spi_mosi, spi_cs_n)
     - valid from 0 to 20 ns after the rising spi_sck edge at the pin
   * - SPI output (spi_miso)
     - changes 0 to 22 ns before the next rising spi_sck edge at the pin is guaranteed
       stable, measured against the pin
   * - drive power, presence and LED pins
     - static, synchronized inside, no timing budget
   * - rst_n
     - asynchronous; hold it low until ref_clk runs; the chip also waits for the USB
       PHY's PLL lock before any domain leaves reset

Every digital input is timed as driven through 2 pF of board trace by a driver like the
kit's 30 mA output pad, and every digital output as driving 5 pF of trace and receiver.
A 4 mA driver is too weak for this: its own limit is 0.66 pF at the slow corner.

USB device behaviour
--------------------

The USB engine (``usb_device``) runs on clk_utmi and talks to the PHY over an
8-bit UTMI+ level 0 port. It registers RxActive, RxValid, RxError, DataOut and
LineState on entry, checks the PID, the token CRC5 and the data CRC16, and
answers in high speed. TxReady is used in the same cycle, so the byte on
DataIn advances on the edge at which TxReady and TxValid are both high. The
packet bridge (``usb_packet_bridge``) holds two 512-byte slots in each
direction and carries slot descriptors, configuration and events between
clk_utmi and clk_core.

Endpoints
~~~~~~~~~

=========  =========  ===========  ============================================
Endpoint   Direction  Max packet   Use
=========  =========  ===========  ============================================
0          control    64           SETUP into an 8-byte register, data through
                                   the slots with endpoint 0
1          OUT        512          command pipe
2          IN         512          status pipe
3          IN         512          data-in pipe
4          OUT        512          data-out pipe
=========  =========  ===========  ============================================

A token for any other endpoint or direction gets no answer. So does a token
whose CRC5 fails, a packet that ends with RxError, and a packet whose PID check
fails. The device matches the address in the register port (USB_ADDRESS),
except after a bus reset (see below).

Answers
~~~~~~~

The device answers each token by the first row that applies.

=======================  ==========================================  =========
Token                    Condition                                   Answer
=======================  ==========================================  =========
SETUP (endpoint 0)       core in reset, or reset handshake open      none
SETUP (endpoint 0)       DATA0 of exactly 8 bytes, CRC16 good        ACK
OUT, PING, IN            core in reset, or reset handshake open      NAK
OUT, PING, IN (1 to 4)   usb_configured clear                        NAK
OUT, PING, IN            endpoint stalled                            STALL
OUT, PING (endpoint 0)   status stage of a control read              ACK when
                                                                     status
                                                                     ready,
                                                                     else NAK
IN (endpoint 0)          status stage of a control write or of a     zero-
                         request without data                        length
                                                                     DATA1 when
                                                                     status
                                                                     ready,
                                                                     else NAK
PING                     the next OUT slot is free                   ACK
PING                     no free OUT slot                            NAK
OUT                      no free OUT slot at the token               NAK
OUT                      data toggle repeated                        ACK, data
                                                                     dropped
OUT                      accepted, the other slot is also free       ACK
OUT                      accepted, the other slot is full            NYET
IN                       a committed IN packet for the endpoint      DATA0 or
                                                                     DATA1
IN                       no committed IN packet                      NAK
=======================  ==========================================  =========

An OUT data packet with a bad CRC16, or longer than the endpoint's maximum
packet, gets no handshake and never reaches the core. A data packet that
follows anything but an OUT or SETUP token to this device is ignored. The
endpoint 0 stall is set by a rising ``ep0_stall`` and cleared by the next
SETUP, so a SETUP is never stalled.

The direction of a control transfer is taken from bit 7 of bmRequestType and
from wLength in the last SETUP. A request with a device-to-host direction and
a nonzero wLength is a control read. Its data stage goes through the IN slots,
and its status stage is an OUT. Every other request has its status stage on
IN. The status stage completes only while ``ep0_status_ready`` is high, and the
core then sees ``ep0_status_done``. Note that the address register must be
written after ``ep0_status_done`` of a SET_ADDRESS request, within the 2 ms
that the host allows.

Data toggles
~~~~~~~~~~~~

A SETUP sets both endpoint 0 toggles to DATA1. The toggle of an OUT endpoint
advances when a packet with the expected toggle is committed to a slot. The
toggle of an IN endpoint advances when the host acknowledges the packet. An IN
packet without an ACK stays in its slot and is sent again with the same toggle.
The bulk toggles return to DATA0 on a bus reset, while usb_configured is clear,
while the endpoint's stall bit is set, and on a ``toggle_reset`` pulse (which
resets all four). To reset the toggle of one bulk endpoint, set and clear its
stall bit.

Slots
~~~~~

OUT packets of every OUT endpoint share the two OUT slots and reach the core
in arrival order, with the slots used alternately. The device decides at the
token whether a slot is free, so it never writes a slot that the core is still
reading.

IN packets are sent per endpoint in commit order, but a packet of one endpoint
can pass an older packet of another endpoint. After ``in_commit``, ``in_ready``
stays low for at least seven clk_core cycles, so that the UTMI side always sees
the order of two commits. ``in_slot`` changes only at a commit, or while no
word has been written since the last commit and only the other slot is free.

Timing
~~~~~~

Times are counted in clk_utmi cycles from the first cycle in which the PHY
drives RxActive low at the end of the host's packet.

=============================================  ==========
Answer                                         TxValid by
=============================================  ==========
handshake (ACK, NAK, NYET, STALL)              cycle 4
data packet (IN data or zero-length status)    cycle 7
=============================================  ==========

Once TxValid is high, the device supplies a byte on every edge at which the
PHY takes one, so the PHY may hold TxReady low at any time. TxValid falls in
the cycle after the last CRC byte is taken. After sending a data packet the
device waits for the host's handshake until the next packet arrives, and a new
token ends the wait.

The core side sees these latencies, measured in clk_utmi cycles (the
testbench runs clk_core asynchronously):

==================================================  ==========
Event                                               Latency
==================================================  ==========
TxValid of the OUT handshake to ``out_valid``       at most 3
TxValid of the SETUP ACK to ``setup_valid``         at most 4
``in_commit`` to the packet being sent on an IN     at most 4
register change to the device's configuration       at most 12
==================================================  ==========

Attach and speed detection
~~~~~~~~~~~~~~~~~~~~~~~~~~

While usb_connect is clear the device does not drive the bus (OpMode 01,
TermSelect 0). When it is set, the device attaches at full speed (XcvrSelect
01, TermSelect 1, OpMode 00) and waits for a bus reset. The high-speed
detection handshake then runs as below. Every duration is counted in ticks,
which are 64 clk_utmi cycles (1.067 us) in normal operation and one clk_utmi
cycle with fast_timers set.

======================================  =======  ===========  =============
Step                                    Ticks    Normal       Fast timers
======================================  =======  ===========  =============
SE0 seen before reset is detected       4        3.2 to 4.3   4 cycles
                                                 us
device chirp K (TxValid with DataIn     1500     1.600 ms     1500 cycles
00h, OpMode 10, XcvrSelect 00,
TermSelect 1)
wait for host chirps after chirp K      1500     1.600 ms     1500 cycles
host K or J stable before it counts     4        3.2 to 4.3   4 cycles
                                                 us
bus idle before reverting to full       2850     3.04 ms      2850 cycles
speed
revert to sampling LineState            125      133 us       125 cycles
======================================  =======  ===========  =============

The device switches to high speed (XcvrSelect 00, TermSelect 0, OpMode 00) in
the cycle after it has counted three K-J pairs. If the pairs do not arrive in
time, it stays at full speed until the host ends the reset. While the device
chirps and waits for host chirps, the bridge treats the bus as in reset.

In high speed the device treats the bus as idle while RxActive is low, it is
not transmitting, and LineState is SE0. After the idle time it reverts to full
speed terminations and samples LineState. SE0 starts a new bus reset and chirp.
J means suspend. The device stays attached in suspend, returns to high speed
when the host's resume K ends in SE0, and keeps SuspendM high throughout,
because the PHY's PLL also clocks the core. A testbench must therefore send a
SOF (or other traffic) at least every 2850 ticks.

Resets
~~~~~~

=======================  ==================================================
Event                    Behaviour
=======================  ==================================================
bus reset                ``usb_bus_reset`` pulses at the start of the chirp.
                         Both halves of the bridge are cleared until the
                         chirp ends. Toggles return to DATA0, the endpoint 0
                         stall and control state clear, and the device
                         answers at address 0 with the bulk endpoints
                         closed until you have written address 0 and cleared
                         usb_configured.
core reset alone         The device stays attached with its address and
                         speed. Until both domains report done, SETUP gets
                         no handshake and every other token gets NAK. Both
                         halves are cleared, which discards every packet in
                         the slots. The bulk endpoints then stay closed
                         (NAK) until usb_configured is seen clear and set
                         again. Set it again only when the host configures
                         the device again (SET_CONFIGURATION), because the
                         host still holds the bulk transfers that it had
                         queued, and the data-out packets of a forgotten
                         write would otherwise become the data of the next
                         write. To make the host reset the bus and
                         configure the device at once, reset the UTMI side
                         with CONTROL.utmi_reset.
UTMI reset alone         The device gives no handshake and releases the bus
                         (OpMode 01, TermSelect 0) for the reset. The core
                         sees ``utmi_in_reset`` high, ``in_ready`` and
                         ``out_valid`` low, and both halves are cleared. The
                         device then attaches again at full speed, so a host
                         in high speed must reset the bus and chirp again.
=======================  ==================================================

Each domain's reset must last at least 16 cycles of its own clock. The two
sides exchange done and clearing flags, and a side leaves its cleared state
only after it has seen the other side clear, so no slot toggle from before a
reset can be taken as a new packet afterwards. An OUT data packet whose token
came before a core reset and whose data ends after it gets NAK and is not
stored, and an IN packet acknowledged across such a reset frees no slot.

UAS command handling
--------------------

The command unit serves the four bulk pipes of the USB Attached SCSI interface: the
command pipe (EP1 OUT), the status pipe (EP2 IN), the data-in pipe (EP3 IN) and the
data-out pipe (EP4 OUT). It decodes command IUs, hands READ and WRITE commands to the
mirror engine, moves data between the USB packet buffers and the sector buffer, and
builds every IU on the status pipe. Every other IU is passed to the microcontroller
through the control relay, which also carries the control endpoint. Multi-byte IU fields
are big-endian, as the UAS standard defines them.

Commands handled in hardware
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A command IU (IU ID 01h) of at least 32 bytes is handled in hardware when its CDB is one
of the commands below. The tag is taken from bytes 2 and 3, the LUN from bit 0 of byte 9
(single-level LUN 0 or 1), and the CDB from byte 16 on.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Condition
   * - 28h, 2Ah
     - READ(10), WRITE(10)
     - none
   * - 88h, 8Ah
     - READ(16), WRITE(16)
     - CDB bytes 2, 3, 10 and 11 are zero (48-bit LBA, at most 65,535 blocks)

The task attribute, FUA, DPO and group number are ignored. Commands go to the mirror
engine in the order in which their IUs arrived. Every other command IU, every task
management IU (05h) and every IU with an unknown ID is relayed.

Tags
~~~~

The unit holds 32 tag slots. Each hardware command takes the lowest free slot, and its
128-bit context (host tag, LUN, direction, LBA, block count, blocks handed to the data
phase and whether READ READY or WRITE READY has been sent) is kept in the tag context
SRAM at words 2t and 2t+1. A slot is free again once the mirror engine has reported the
status of its command.

Every incoming command or task management IU is checked in this order:

1. If its tag equals the tag of an open hardware command or of the open relayed IU, the
   unit sends a Response IU with OVERLAPPED TAG ATTEMPTED (0Ah) and drops the new IU. The
   open command is not affected.
2. An IU that is not handled in hardware is relayed. A second relayed IU waits at the
   head of the OUT packets until the first one has been answered.
3. A READ or WRITE with a transfer length of zero is answered at once with a Sense IU
   with status GOOD. It takes no slot and never reaches the mirror engine.
4. When no slot is free, the command is answered with a Sense IU with status TASK SET
   FULL (28h).

IUs on the status pipe
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - IU
     - ID
     - Length
     - Contents
   * - READ READY
     - 06h
     - 4 bytes
     - tag in bytes 2 and 3
   * - WRITE READY
     - 07h
     - 4 bytes
     - tag in bytes 2 and 3
   * - Sense
     - 03h
     - 16 or 34 bytes
     - tag in bytes 2 and 3, status in byte 6, sense length in bytes 14 and 15 (0 or
       18), fixed-format sense data from byte 16 with response code 70h, sense key,
       additional sense length 0Ah, ASC and ASCQ; the information field is not valid
   * - Response
     - 04h
     - 8 bytes
     - tag in bytes 2 and 3, response code in byte 7

Sense data is sent only with status CHECK CONDITION. The mirror engine's result maps to
the Sense IU as follows.

.. list-table::
   :header-rows: 1

   * - Result
     - Status
     - Sense key
     - ASC, ASCQ
   * - good
     - GOOD (00h)
     - none
     - none
   * - medium error
     - CHECK CONDITION (02h)
     - MEDIUM ERROR (3h)
     - 11h, 00h (unrecovered read error)
   * - write error
     - CHECK CONDITION (02h)
     - MEDIUM ERROR (3h)
     - 0Ch, 00h (write error)
   * - aborted, retryable
     - CHECK CONDITION (02h)
     - ABORTED COMMAND (Bh)
     - 00h, 00h

Data phases
~~~~~~~~~~~

The mirror engine asks for data-out one chunk at a time. At the first chunk of a write
the unit sends WRITE READY, and then copies each 512-byte data-out packet into the next
sector of the chunk. A data-out packet always fills one whole sector, so you must send
every block as one maximum-size packet. For a read the engine hands over one chunk at a
time in data-in order. The unit sends READ READY before the first sector that carries
data, commits each sector as one 512-byte packet on the data-in pipe, and then frees the
sector. The sectors of a chunk that failed on every drive are freed without being sent,
and READ READY then waits for the first chunk with data.

All IN packets are committed in one order. The unit guarantees that:

* READ READY is committed before the first data-in packet of its command.
* The Sense IU of a read is committed after its last data-in packet.
* Only one data-in phase is open at a time. A relayed READ READY waits until the data
  phase of the current hardware read has ended, and READ READY of a new hardware read
  waits while a relayed data phase is open.
* WRITE READY is sent once per command.

Sense IUs of different tags may be committed in any order, and a Sense IU of another
command may come between the data-in packets of a read.

Resets
~~~~~~

A USB bus reset and the start of a UTMI-side reset discard every open tag. The unit
finishes the sector copy or IU it is working on (at most about 500 cycles) and then:

* forgets every open host tag, so the host can use it again at once;
* frees the slots of commands not yet given to the mirror engine, and drops them;
* keeps the slots of commands already with the mirror engine taken until the engine
  reports their status, which is then dropped without a Sense IU;
* writes zeros, in place of host data, into every sector that the engine still asks to
  be filled for a discarded command, and reports the fill done, so the drives never
  receive another command's stale buffer contents;
* frees, without sending, every sector that the engine still hands over for a discarded
  read (a sector whose copy had already started is still sent);
* drops any READY, Sense or Response IU not yet written, closes the relayed IU (later
  answers are ignored) and closes your open IN packet without committing it;
* releases unread every OUT packet that is waiting when the tags are discarded or that
  arrives in the 64 cycles after, and every OUT packet while the UTMI side is in reset.

Note that IN packets committed before the reset belong to the packet bridge. The
microcontroller can discard the hardware tags in the same way with ANSWER_CONTROL bit 3
(for example for a LOGICAL UNIT RESET task management function). That discard leaves
the relayed IU, its answer, your IN packet and the OUT packets alone. A core reset clears
the unit and the mirror engine together, so no slot is then held by the engine.

SPI register port
-----------------

The microcontroller reads and writes the 32-bit register words through an SPI mode 0
target: spi_sck idles low, both sides sample on the rising edge, and every byte is sent
most significant bit first. spi_sck may run at up to 20 MHz, and it needs to run only
while spi_cs_n is low. spi_miso is always driven, so a board with a second SPI target
needs a buffer that spi_cs_n enables.

Each frame starts when spi_cs_n falls and carries one access. The first byte holds the
direction in bit 7 (1 for a read, 0 for a write) and the word address in bits 6 to 0.

.. list-table::
   :header-rows: 1

   * - Byte
     - Write frame, spi_mosi
     - Read frame, spi_mosi
     - Read frame, spi_miso
   * - 0
     - ``{0, address}``
     - ``{1, address}``
     - 0x00, except the first bit (see below)
   * - 1
     - data bits 31 to 24
     - ignored
     - 0x00 (turnaround)
   * - 2 to 4
     - data bits 23 to 0
     - ignored
     - data bits 31 to 8
   * - 5
     - ignored
     - ignored
     - data bits 7 to 0
   * - 6 and later
     - ignored
     - ignored
     - 0x00

During a write frame spi_miso stays low. The write takes effect after the 32nd data bit
(rising edge 40). A write frame that ends before that edge changes nothing. A read is
started at rising edge 8, once the address is complete, so a read frame that ends after
its first byte still reads the word. Note that this matters for a word whose read has a
side effect, such as a FIFO pop: end such a frame only after its data.

Timing
~~~~~~

spi_miso changes on the rising edge at which you sample the previous bit. Until the
first rising edge of a frame it holds the last bit that the previous frame left in the
shift register (a random value after power-up), because nothing clears that register
from spi_cs_n. This keeps every path from spi_cs_n to spi_miso out of the design. The
first bit of the command byte carries no data, so you ignore it. Edges are counted from
1 at the first rising spi_sck edge of the frame.

.. list-table::
   :header-rows: 1

   * - Point in the frame
     - Read frame
     - Write frame
   * - spi_cs_n falls
     - spi_miso holds its last value
     - spi_miso holds its last value
   * - edges 1 to 8
     - command byte sampled, spi_miso 0
     - command byte sampled, spi_miso 0
   * - edge 8
     - the read is passed to the core
     -
   * - edges 9 to 16
     - turnaround, spi_miso 0
     - data bits 31 to 24 sampled
   * - edge 16
     - spi_miso launches data bit 31
     -
   * - edges 17 to 47
     - spi_miso launches data bits 30 to 0
     - (data until edge 40)
   * - edge 40
     -
     - the write is passed to the core
   * - edge 48 and later
     - spi_miso 0
     - ignored

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - spi_sck period
     - at least 50 ns
   * - spi_cs_n high between frames
     - at least 50 ns
   * - spi_mosi and spi_cs_n at the pin
     - valid from 0 to 20 ns after the rising spi_sck edge
   * - spi_miso at the pin
     - stable from 22 ns after the rising spi_sck edge that launches it until the next
       rising edge

A read crosses from spi_sck to the core clock and back in the turnaround byte, which
needs about 70 ns of the 300 ns between edges 8 and 14 at 20 MHz. A frame that starts
after an aborted one behaves as the first frame after reset, because the frame state is
cleared while spi_cs_n is high.

Core reset
~~~~~~~~~~

While rst_n or the USB PHY's PLL lock is low, the whole register port is in reset:
reads return 0xDEAD_DEAD and writes are ignored. This also holds while the core clock
does not run. While only the core datapath is in reset (CONTROL.core_reset), words 0x00
to 0x07 and 0x28 to 0x2B can be read and written, and every other word reads as
0xDEAD_DEAD and ignores writes. A read cut by the start of a reset returns 0xDEAD_DEAD.

Registers
---------

Every register is a 32-bit word reached through the SPI port. A bit that is not listed reads as 0 and ignores writes.

Core registers
~~~~~~~~~~~~~~

Words 0x00 to 0x07 belong to the register file and words 0x28 to 0x2B to drive control.
Both stay reachable while the core datapath alone is in reset, and both are reset only
by rst_n and the PLL lock. A bit that is not listed reads as 0 and ignores writes, and
so does a word that no unit owns.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset value
   * - 0x00
     - ID
     - read
     - 0x5544_5231
   * - 0x01
     - CONTROL
     - read, write
     - 0x0000_0000
   * - 0x02
     - STATUS
     - read
     - 0x0000_0003 while the core datapath and the UTMI side are in reset
   * - 0x03
     - IRQ_STATUS
     - read, write 1 to clear
     - 0x0000_0000
   * - 0x04
     - IRQ_ENABLE
     - read, write
     - 0x0000_0000
   * - 0x05
     - USB_ADDRESS
     - read, write
     - 0x0000_0000
   * - 0x06
     - FRAME
     - read
     - 0x0000_0000
   * - 0x07
     - SCRATCH
     - read, write
     - 0x0000_0000
   * - 0x28
     - DRIVE_CONTROL
     - read, write
     - 0x0000_0000
   * - 0x29
     - DRIVE_STATUS
     - read
     - 0x0000_0000
   * - 0x2A
     - LED_CONTROL
     - read, write
     - 0x0000_0000
   * - 0x2B
     - reserved
     - read
     - 0x0000_0000

CONTROL
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Function
   * - 0
     - jbod
     - 1 selects JBOD mode; change it only while no command is outstanding
   * - 1
     - usb_connect
     - 1 lets the USB device engine connect to the bus
   * - 2
     - usb_configured
     - 1 opens the bulk endpoints; cleared while the core datapath is in reset
   * - 3
     - fast_timers
     - 1 divides the USB reset and chirp timers by 64, for simulation only
   * - 8
     - core_reset
     - writing 1 resets the core datapath for 16 core clock cycles; reads 1 until
       that reset has ended
   * - 9
     - utmi_reset
     - writing 1 resets the UTMI side for 16 UTMI clock cycles; reads 1 until that
       reset has ended

A write of 1 to core_reset or utmi_reset while the same reset is still running is
ignored.

STATUS
^^^^^^

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Function
   * - 0
     - core_in_reset
     - the core datapath is in reset
   * - 1
     - utmi_in_reset
     - the UTMI side is in reset, or has not yet reported reset done to the core
   * - 2
     - high_speed
     - the device runs at high speed
   * - 5:4
     - link_up
     - bit 4 + n: the link of lane n is up
   * - 7:6
     - drive_present
     - bit 6 + n: drive n is present, as in DRIVE_STATUS bits 1:0

IRQ_STATUS and IRQ_ENABLE
^^^^^^^^^^^^^^^^^^^^^^^^^

A bit of IRQ_STATUS is set on the rising edge of its cause and stays set until you
write 1 to it. A cause that rises in the cycle of the clearing write keeps its bit set.
spi_irq_n is low while IRQ_STATUS and IRQ_ENABLE have a bit in common. IRQ_ENABLE has
the same bit layout.

.. list-table::
   :header-rows: 1

   * - Bit
     - Cause
   * - 0
     - an EP0 SETUP packet has arrived
   * - 1
     - an EP0 OUT data packet is held for you, an EP0 IN packet was acknowledged, or
       the EP0 status stage has ended
   * - 2
     - a relayed IU is waiting
   * - 3
     - a lane has declared its drive failed, the mirror engine has failed a drive for a
       write error or a rebuild that stopped on an error, or a rebuild read has failed
       (MIRROR_STATUS tells which)
   * - 4
     - a rebuild has finished
   * - 5
     - the memory BIST has finished
   * - 6
     - a USB bus reset was seen
   * - 7
     - the debounced presence of a drive has changed

Other words
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Function
   * - USB_ADDRESS
     - 6:0
     - device address; write it after the status stage of SET_ADDRESS
   * - FRAME
     - 10:0
     - frame number of the last start-of-frame packet
   * - SCRATCH
     - 31:0
     - free for the microcontroller
   * - DRIVE_CONTROL
     - 1:0
     - bit n drives drv_pwr_en[n]
   * - DRIVE_STATUS
     - 1:0
     - bit n: drive n is present. The drv_present_n pins are taken a few core clock
       cycles after reset, without IRQ_STATUS bit 7. A later change is taken once the
       pin has been stable for 2^16 core clock cycles (about 0.55 ms), and it sets
       IRQ_STATUS bit 7.
   * - DRIVE_STATUS
     - 3:2
     - bit 2 + n: lane n has declared its drive failed
   * - DRIVE_STATUS
     - 5:4
     - bit 4 + n: lane n has a command outstanding
   * - LED_CONTROL
     - 1:0
     - bit n turns drv_led_fault[n] on

drv_led_act[n] is on while lane n has a command outstanding and for 2^22 core clock
cycles (about 35 ms) after. drv_led_fault[n] is on while lane n has declared its drive
failed or LED_CONTROL bit n is set.

Control relay registers
~~~~~~~~~~~~~~~~~~~~~~~

The control relay owns register words 0x08 to 0x17. It gives you the SETUP bytes of
the control endpoint, the OUT packets that the hardware does not handle itself (EP0 OUT
data and relayed IUs), one IN packet at a time that you fill word by word, and the
answer registers from which the command unit builds READ READY, Sense and Response IUs
for a relayed IU. Words are little-endian: byte 0 of a packet is in bits 7:0 of its
first word.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Word
     - Name
     - Access
     - Fields
   * - 0x08
     - RELAY_STATUS
     - R
     - Bit 0: an OUT packet is held for you. Bit 1: the held packet is a relayed IU (0:
       EP0 OUT data). Bit 2: a relayed IU is open (not yet answered with a Sense or
       Response IU). Bit 3: your IN packet is open. Bit 4: an IN packet is requested and
       not yet open. Bit 5: an answer is waiting to be taken. Bit 6: EP0 stall. Bit 7:
       EP0 status stage ready. Bits 11:8: count of SETUP packets received, modulo 16.
       Bits 25:16: length of the held OUT packet in bytes, 0 while bit 0 is clear.
   * - 0x09
     - SETUP_LOW
     - R
     - Bytes 0 to 3 of the last SETUP packet.
   * - 0x0A
     - SETUP_HIGH
     - R
     - Bytes 4 to 7 of the last SETUP packet.
   * - 0x0B
     - OUT_DATA
     - R, pops
     - Next word of the held OUT packet. Words past the packet length read as 0, and the
       register reads 0 while no packet is held. In the last word, the bytes past the
       length are undefined.
   * - 0x0C
     - OUT_CONTROL
     - W, R
     - Write bit 0 = 1 to release the held packet. Reads bits 6:0 as the number of words
       popped.
   * - 0x0D
     - IN_DATA
     - W, R
     - A write places the word at the next position of your open IN packet and is
       ignored while no packet is open. Reads bits 6:0 as the number of words written.
   * - 0x0E
     - IN_CONTROL
     - W, R
     - Bit 0: open an IN packet. Bit 1: commit the open packet. Bit 2: cancel the open
       packet. Bits 7:4: endpoint of the commit (0 or 3). Bits 25:16: length of the
       commit in bytes (at most 64 on endpoint 0 and 256 on endpoint 3). Reads the last
       endpoint and length written.
   * - 0x0F
     - EP0_CONTROL
     - R/W
     - Bit 0: stall the control endpoint. Bit 1: let the status stage complete. Both
       clear at the next SETUP and at a USB bus reset. Bit 1 also clears when the
       status stage completes.
   * - 0x10
     - ENDPOINT_CONTROL
     - R/W
     - Bits 4:1: halt of bulk endpoints 1 to 4 (STALL until cleared). Bit 8: write 1 to
       reset the data toggles of the bulk endpoints. Bit 8 reads 0.
   * - 0x11
     - ANSWER_STATUS
     - R/W
     - Bits 7:0: SCSI status of a Sense IU, or response code of a Response IU. Bits 11:8:
       sense key. Bits 23:16: additional sense code. Bits 31:24: additional sense code
       qualifier. Sense data is sent only with status CHECK CONDITION (02h).
   * - 0x12
     - ANSWER_CONTROL
     - W, R
     - Bit 0: send READ READY for the relayed IU. Bit 1: send a Sense IU from
       ANSWER_STATUS and close the relayed IU. Bit 2: send a Response IU from
       ANSWER_STATUS and close the relayed IU. Bit 3: discard every open hardware tag.
       Of bits 0 to 2 only the lowest set bit acts, and it is ignored while an answer is
       waiting or no relayed IU is open. Reads bit 0 as 1 while an answer is waiting.
   * - 0x13 to 0x17
     - reserved
     - R
     - Read 0, writes are ignored.

The relay raises IRQ_STATUS bits 0 to 2 (see IRQ_STATUS and IRQ_ENABLE).

Control transfers
^^^^^^^^^^^^^^^^^

After the SETUP interrupt you read SETUP_LOW and SETUP_HIGH. For a control read you open
an IN packet, wait for RELAY_STATUS bit 3, write the data into IN_DATA and commit it on
endpoint 0 with its length, one packet of at most 64 bytes at a time. Then you set
EP0_CONTROL bit 1. For a control write you pop each EP0 OUT data packet from OUT_DATA and
release it, then set EP0_CONTROL bit 1. To reject a request you set EP0_CONTROL bit 0.
Compare the SETUP count before and after reading the SETUP words when a new SETUP could
have arrived in between.

Relayed IUs
^^^^^^^^^^^

A relayed IU stays at the head of the OUT packets until you release it, so bulk OUT
traffic waits behind it. Release it as soon as you have popped it. For a command with
data-in you write ANSWER_CONTROL bit 0 and wait for its bit 0 to clear, open an IN packet,
write the data and commit it on endpoint 3, and then send the status with ANSWER_CONTROL
bit 1. A command without data is answered with ANSWER_CONTROL bit 1 alone, and a task
management IU with ANSWER_CONTROL bit 2. Data-out commands cannot be relayed, so answer
them with CHECK CONDITION. While your IN packet is open the command unit commits no other
IN packet, so keep the time between open and commit short.

Mirror engine registers
~~~~~~~~~~~~~~~~~~~~~~~

The mirror engine owns words 0x18 to 0x1F. Drive states are encoded as 0
(member), 1 (failed), 2 (rebuilding) and 3 (absent). Both drives are members
after reset. A lane that reports a failure moves its drive from member or
rebuilding to failed and sets its interrupt cause. You start a rebuild by
writing the end LBA, then the start bit with the source drive. A start is
ignored while a rebuild is active, while CONTROL.jbod is 1, when the source is
not a member, or when the target's lane has failed. Any other start is taken,
even one whose target is a member, and the target becomes rebuilding. While a
rebuild is active the engine does not read as idle, so you must not set JBOD
mode then.
The rebuild copies LBA 0 up to the end LBA minus one in chunks of 8 sectors,
with up to two chunks in flight, and the window position is the first LBA of
the newer chunk being copied. When it finishes, the target becomes a member.
When it stops early, the target becomes failed. When it stops on an error (a
copy write or read error, or a lost drive), the target's failed cause is also
set, unless its lane had failed it already. When it stops because the source
reported a medium error on a rebuild read, the read error flag and cause are
set once the stop has settled, the source stays a member, and the window
position is the first LBA of the chunk whose read failed. A source that is
lost during the rebuild sets its own failed cause and never the read error,
even though its lane ends the rebuild read with an error first.

A host write that the drive refuses with a medium error fails that drive,
with its failure cause, unless the drive holds the last complete copy. The
write then ends with the write error even if the rebuilding drive completed
it. When both members refuse a write in the same cycle, drive 0 is failed and
drive 1 is kept as the last complete copy. Interrupt causes are cleared by
writing 1, and the engine's interrupt request is asserted while any cause is
set. That request does not reach IRQ_STATUS itself. A drive that the engine
fails, including a target failed by a rebuild that stopped on an error, and a
rebuild read error raise IRQ_STATUS bit 3, and a finished rebuild bit 4, so you
read MIRROR_STATUS after those interrupts. A rebuild stopped by the register
alone gives no interrupt. It still sets the stopped cause in MIRROR_STATUS, as
every stop does.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Bits
     - Access
     - Function
   * - 0x18
     - DRIVE_STATE
     - 1:0, 3:2
     - RW
     - State of drive 0 and drive 1. A write sets both states.
   * - 0x18
     - DRIVE_STATE
     - 5:4, 7:6
     - RO
     - Link up and lane failed, one bit per lane.
   * - 0x19
     - LANE_RESTART
     - 1:0
     - W1S, RO
     - Restart request per lane. The restart is sent once no command and no
       write data is in flight on that lane, and the bit then reads 0.
   * - 0x1A
     - REBUILD_CONTROL
     - 0
     - W1
     - Start a rebuild.
   * - 0x1A
     - REBUILD_CONTROL
     - 1
     - W1
     - Stop the rebuild after the chunks in flight.
   * - 0x1A
     - REBUILD_CONTROL
     - 4
     - RW
     - Source drive, taken at the start. The other drive is the target.
       Reads return the source of the last rebuild.
   * - 0x1A
     - REBUILD_CONTROL
     - 8, 9
     - RO
     - Rebuild active, window holds a position.
   * - 0x1A
     - REBUILD_CONTROL
     - 10
     - RO
     - Read error: the last rebuild stopped on a medium error of the source,
       which was still a member when the stop settled. Cleared by the next
       start.
   * - 0x1B
     - REBUILD_END_LOW
     - 31:0
     - RW
     - End LBA bits 31:0.
   * - 0x1C
     - REBUILD_END_HIGH
     - 15:0
     - RW
     - End LBA bits 47:32.
   * - 0x1D
     - WINDOW_LOW
     - 31:0
     - RO
     - Window position bits 31:0, or the failed chunk's first LBA after a
       read error.
   * - 0x1E
     - WINDOW_HIGH
     - 15:0
     - RO
     - Window position bits 47:32.
   * - 0x1F
     - MIRROR_STATUS
     - 4:0
     - W1C
     - Interrupt causes: drive 0 failed, drive 1 failed, rebuild done,
       rebuild stopped, rebuild read error. A stop on an error also sets the
       target's failed cause, and a read error also sets the stopped cause.
   * - 0x1F
     - MIRROR_STATUS
     - 13:8
     - RO
     - Tracker entries in use. A write holds one until its status is queued, in JBOD
       mode too.
   * - 0x1F
     - MIRROR_STATUS
     - 16
     - RO
     - Engine idle: no command, chunk, status or feed outstanding and no
       rebuild active. Change the JBOD mode only while this bit reads 1.

SATA lane registers
~~~~~~~~~~~~~~~~~~~

Each lane owns four status words. Lane 0 answers at 0x20
to 0x23 and lane 1 at 0x24 to 0x27, so status word n of lane L is at address 0x20 + 4L +
n. A read returns its data in the cycle after ``reg_valid``. Reads of the status words
have no side effects. Bits not listed read as 0.

.. list-table:: Lane register words (offset from the lane base)
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - Offset
     - Name
     - Bits
     - Access
     - Meaning
   * - 0
     - LANE_STATUS
     - 0
     - RO
     - Link up. The lane runs and accepts commands (``link_up``).
   * -
     -
     - 1
     - RO
     - Drive failed (``failed``). Cleared by a restart.
   * -
     -
     - 2
     - RO
     - Busy. A tag is outstanding or its completion is waiting (``busy``).
   * -
     -
     - 3
     - RO
     - COMRESET is asserted towards the PHY.
   * -
     -
     - 4
     - RO
     - Drive present, as the lane sees its input.
   * -
     -
     - 13:8
     - RO
     - Number of outstanding tags, 0 to 32.
   * -
     -
     - 21:16
     - RO
     - Failure cause, captured when the lane fails and cleared by a restart. Bit 16 link
       lost, bit 17 drive absent, bit 18 command timeout, bit 19 NCQ error, bit 20 link
       error, bit 21 protocol error. Several bits can be set together.
   * - 1
     - LANE_OUTSTANDING
     - 31:0
     - RO
     - Bit t is set while tag t is outstanding on the drive.
   * - 2
     - LANE_ERRORS
     - 7:0
     - RO, W1C bit 0
     - Received frames with a CRC error or cut short by WTRM or SYNC. Saturates at 255.
       Writing 1 to bit 0 clears it.
   * -
     -
     - 15:8
     - RO, W1C bit 8
     - Transmitted frames that ended with R_ERR or SYNC instead of R_OK. Saturates at 255.
       Writing 1 to bit 8 clears it.
   * -
     -
     - 23:16
     - RO, W1C bit 16
     - Number of times the lane declared the drive failed. Saturates at 255. Writing 1 to
       bit 16 clears it.
   * -
     -
     - 31:24
     - RO, W1C bit 24
     - Number of NCQ errors recovered, counted when a log page is taken. Saturates at 255.
       Writing 1 to bit 24 clears it.
   * - 3
     - LANE_DRIVE_STATUS
     - 7:0
     - RO
     - Status byte of the last Register Device to Host or Set Device Bits FIS received.
       After an NCQ error it holds the Status of the FIS that caused it until the next
       Register Device to Host or Set Device Bits FIS. The log read's PIO Setup does not
       change it.
   * -
     -
     - 15:8
     - RO
     - Error byte of the same FIS.
   * -
     -
     - 23:16
     - RO
     - Byte 0 of the last NCQ error log page read: the failing tag in bits 20:16 and NQ in
       bit 23.

A link error is an R_ERR (or SYNC) on a transmitted Data FIS, a fourth R_ERR on the same
command FIS, or a received Data FIS that fails its CRC. A protocol error is a DMA Setup
for a tag that is not outstanding, that waits to be sent again after an NCQ error, or
with the wrong direction or transfer count, a DMA Setup during the log read, a PIO Setup
outside a non-queued command, a DMA Activate or Data FIS outside a data phase, a Data
FIS whose length differs from the transfer count, write data with another tag than the
one in its data phase, or an overflow of the read data FIFO or of the pass-through
window. A DMA Setup, a DMA Activate or an unrequested PIO Setup in answer to a
pass-through is not a protocol error: it ends the pass-through as refused and the lane
resets the link.

SATA lane pass-through registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip runs one non-queued ATA command for you at a time, on either lane: a non-data
command such as FLUSH CACHE EXT, or a PIO data-in command of one 512-byte block such as
IDENTIFY DEVICE. Both lanes share one set of pass-through words and one data window.
The words answer at 0x40 to 0x47 and again at 0x48 to 0x4F, so word n is at 0x40 + 8L +
n, where L selects the lane that a start names. Reads and writes of the other words reach
the same fields through either address. All reset values are 0.

You write the command, LBA and count words, then write PT_CONTROL of the lane with start
set, and with data_in set for a data-in command. The lane finishes the queued commands it
holds and takes no new ones until the pass-through has ended, so host commands to that
drive wait meanwhile. The pass-through has no interrupt cause, so you poll PT_CONTROL
until pending reads 0 and then read the outcome bits. Poll pending rather than done,
because a core reset clears done together with every other bit. For a data-in command
you read PT_DATA whenever window reads 1, 128 times in all, and check failed, data_error
and underrun before you use the data. The lane holds the drive with HOLD while the
window waits for you, so you can pause between reads for as long as the pass-through
timeout allows, or write discard to drop the rest.

.. list-table:: Commands that a start accepts
   :header-rows: 1
   :widths: 20 30 50

   * - Command
     - Kind
     - Condition
   * - 40h, 42h, E0h, E1h, E2h, E3h, E5h, E7h, EAh, EFh
     - non-data
     - data_in written 0
   * - ECh (IDENTIFY DEVICE)
     - PIO data-in
     - data_in written 1
   * - 2Fh (READ LOG EXT)
     - PIO data-in
     - data_in written 1, count 1
   * - B0h (SMART)
     - non-data
     - data_in written 0, features D8h, D9h or DAh
   * - B0h (SMART)
     - PIO data-in
     - data_in written 1, features D0h

.. list-table:: Pass-through words (offset from 0x40 + 8L)
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - Offset
     - Name
     - Bits
     - Access
     - Meaning
   * - 0
     - PT_COMMAND
     - 7:0
     - RW
     - Command register of the Register Host to Device FIS.
   * -
     -
     - 15:8
     - RW
     - Device register.
   * -
     -
     - 31:16
     - RW
     - Features 15:0.
   * - 1
     - PT_LBA_LOW
     - 31:0
     - RW
     - LBA 31:0.
   * - 2
     - PT_LBA_HIGH
     - 15:0
     - RW
     - LBA 47:32.
   * -
     -
     - 31:16
     - RW
     - Count 15:0.
   * - 3
     - PT_CONTROL
     - 0
     - W, RO
     - Write 1 to start the command on lane L. Reads 1 from an accepted start until the
       command has ended (pending, the same as ``passthrough_busy`` of that lane).
   * -
     -
     - 1
     - W, RO
     - data_in: written with start and read back until the next start. 1 passes one
       512-byte PIO data-in block to the window.
   * -
     -
     - 2
     - W, RO
     - discard: reads 1 after a start with data_in 0, and 0 after a start with data_in
       1. Writing 1 while the command is pending sets it, which empties the window and
       drops the rest of the block.
   * -
     -
     - 3
     - RO
     - lane: the lane that the last start named.
   * -
     -
     - 4
     - RO
     - done: the command has ended, or the start was refused.
   * -
     -
     - 5
     - RO
     - failed: the lane failed the drive during the command, or the command was refused.
   * -
     -
     - 6
     - RO
     - data_error: the Data FIS had a bad CRC or was cut off.
   * -
     -
     - 7
     - RO
     - underrun: PT_DATA was read while no dword was waiting.
   * -
     -
     - 8
     - RO
     - window: a dword waits in PT_DATA.
   * -
     -
     - 9
     - RO
     - refused: the start was refused (no link on lane L, or a command not in the
       table above), or the drive answered the command with a DMA Setup or a PIO Setup
       that it does not call for, after which the lane reset the link with COMRESET.
   * -
     -
     - 10
     - RO
     - ignored: a start was written while a command was pending and had no effect.
   * -
     -
     - 23:16
     - RO
     - Number of dwords read from PT_DATA since the start.
   * - 4
     - PT_STATUS
     - 7:0
     - RO
     - Ending status: the Status of the Register FIS that ended the command, or the
       E_Status of the PIO Setup.
   * -
     -
     - 15:8
     - RO
     - Error register of the same FIS.
   * - 5
     - PT_DATA
     - 31:0
     - RO, pops
     - The next dword of the block, byte 0 of the block in bits 7:0 of the first read.
       A read with no dword waiting returns 0, sets underrun and takes nothing.
   * - 6, 7
     - reserved
     - 31:0
     - RO
     - Read 0.

Every start that is not ignored clears bits 4 to 10, the dword count and PT_STATUS.

.. list-table:: Outcome of a write of start
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - No command pending, lane L has its link, command accepted by the table
     - pending 1, the lane runs the command
   * - No command pending, lane L without link (COMRESET, waiting for the link, or
       failed), or a command that the table does not accept
     - Refused: pending stays 0, done, failed and refused read 1 at once, no FIS is sent
   * - A command pending on either lane
     - Ignored: ignored reads 1, the pending command and its outcome are unchanged
   * - Start written to lane 0 and lane 1 in consecutive accesses
     - The first is taken as above, and the second is ignored

.. list-table:: How a pass-through ends
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome bits
   * - Register FIS with BSY clear, whatever its ERR and DF bits
     - done, PT_STATUS from the FIS
   * - PIO data-in block ended and the window read or discarded
     - done, PT_STATUS from the PIO Setup, data_error if the Data FIS was bad
   * - DMA Setup, DMA Activate, or a PIO Setup other than one 512-byte block to the
       host for a data-in command
     - done, failed and refused. The lane sends COMRESET, waits for the link and takes
       commands again. The drive stays in service.
   * - The lane fails the drive, or times out the command
     - done and failed

While a command is pending, writes to PT_COMMAND, PT_LBA_LOW and PT_LBA_HIGH are
ignored, and so is a write to PT_CONTROL other than discard. While the core datapath is
in reset every pass-through word reads 0xDEAD_DEAD and ignores writes, and the reset
ends a command in progress and clears every word, so that after the reset pending, done
and failed all read 0.

Memory test registers
~~~~~~~~~~~~~~~~~~~~~

The memory test runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0)
with solid backgrounds on every SRAM in turn: bank 0 to bank 7, the tag context, the USB OUT
buffer and the USB IN buffer. Each packet buffer is tested twice, first entirely through port A
and then entirely through port B. A read is compared two cycles after it is issued. A full run
takes about 52,000 core cycles (0.43 ms at 120 MHz).

To run it, you write BIST_CONTROL with start and bist_mode both set. The test waits 32 core
cycles before its first access, so that the clock muxes of the packet buffers have moved port A
to the core clock. The run ends with done set in BIST_STATUS and an interrupt (IRQ_STATUS bit
5), and bist_mode stays set until you clear it. No functional access to any SRAM may be made while bist_mode is set, and bist_mode must
only be set while the datapath is idle. Because the host, not you, starts OUT packets, keep
the device disconnected (CONTROL.usb_connect clear) while bist_mode is set, and do not reset
the UTMI domain (CONTROL.utmi_reset) during a run: its reset reaches the packet buffers'
port A registers, which run on the core clock in BIST, and can fail the test falsely.
Writing BIST_CONTROL with bist_mode clear stops a run.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 56

   * - Address
     - Name
     - Bits
     - Access
     - Function
   * - 0x30
     - BIST_CONTROL
     - 0
     - W
     - start: writing 1 starts a run when bit 1 is written as 1 in the same access and no
       run is active. Reads as 0.
   * -
     -
     - 1
     - RW
     - bist_mode: selects the test clocks and the BIST pins of the SRAMs. Reset value 0.
   * - 0x31
     - BIST_STATUS
     - 0
     - R
     - done: the last run finished. Cleared by start.
   * -
     -
     - 1
     - R
     - running.
   * -
     -
     - 2
     - R
     - fail: any bit of 26:16 is set.
   * -
     -
     - 11:8
     - R
     - Memory under test, or the last one tested (0 to 10, in the order above).
   * -
     -
     - 12
     - R
     - Port B of a packet buffer is under test.
   * -
     -
     - 26:16
     - R
     - Error flag per memory (bit 16 bank 0, bit 24 tag context, bit 25 USB OUT buffer,
       bit 26 USB IN buffer). Cleared by start.
   * - 0x32
     - BIST_FIRST_FAIL
     - 8:0
     - R
     - Word address of the first read that failed.
   * -
     -
     - 19:16
     - R
     - Memory of the first failure.
   * -
     -
     - 20
     - R
     - The first failure was read through port B.
   * -
     -
     - 26:24
     - R
     - March element of the first failure (0 to 5).
   * -
     -
     - 31
     - R
     - valid: a failure was recorded since the last start.
   * - 0x33
     - (reserved)
     - 31:0
     - R
     - Reads as 0.

Bits not listed read as 0. While the core datapath is in reset the register port returns
0xDEAD_DEAD, and a core reset stops a run and clears bist_mode.

SATA lane protocol
------------------

Each lane is the host side of one SATA link at 1.5 Gb/s. It sends and receives one dword
at a time on the PHY's dword port and implements the link layer (primitives, scrambling,
CRC) and a transport layer that handles first-party DMA queued commands (READ FPDMA
QUEUED and WRITE FPDMA QUEUED) and two kinds of non-queued command: the READ LOG EXT of
its NCQ error recovery, and the pass-through commands of the register port. The PHY handles ALIGN, 8b/10b and the out-of-band
signals, so ALIGN never appears on the dword port. The lane never sends CONT.

This section is what a drive model must follow to work with the lane. The lane accepts
any behavior of a SATA drive that is listed here, and treats anything else as a protocol
error that fails the drive.

Primitives
~~~~~~~~~~

Primitives are sent with ``tx_is_k`` set. The values below are dwords, byte 0 in bits 7:0.
On receive the lane decodes a primitive from bytes 1 and 2 only.

.. list-table:: Primitive dwords
   :header-rows: 1

   * - Primitive
     - Dword
     - Primitive
     - Dword
   * - SYNC
     - 0xB5B5957C
     - R_OK
     - 0x3535B57C
   * - X_RDY
     - 0x5757B57C
     - R_ERR
     - 0x5656B57C
   * - R_RDY
     - 0x4A4A957C
     - HOLD
     - 0xD5D5AA7C
   * - SOF
     - 0x3737B57C
     - HOLDA
     - 0x9595AA7C
   * - EOF
     - 0xD5D5B57C
     - CONT
     - 0x9999AA7C
   * - WTRM
     - 0x5858B57C
     - DMAT
     - 0x3636B57C
   * - R_IP
     - 0x5555B57C
     -
     -

Every dword between SOF and EOF that is not a primitive is a FIS dword or the CRC, the
last one before EOF. The CRC is computed over the FIS dwords, bit 31 first, with the
polynomial 0x04C11DB7, the initial value 0x52325032 and no final inversion. The FIS dwords
and the CRC are scrambled with x^16 + x^15 + x^13 + x^4 + 1, restarted at every SOF, so
the first dword of every frame is XORed with 0xC2D2768D and the second with 0x1F26B368.
The scrambler advances only on FIS and CRC dwords.

Link rules
~~~~~~~~~~

After ``rst`` or a restart the lane holds COMRESET for 64 cycles and waits for
``link_up``, sending SYNC. The drive must then send a Register Device to Host FIS with BSY
clear (its signature) before the lane sends its first command.

.. list-table:: Link behavior of the lane
   :header-rows: 1

   * - Situation
     - The lane sends
   * - Idle
     - SYNC
   * - Drive sends X_RDY
     - R_RDY until SOF, then R_IP. The drive wins a collision: if both send X_RDY the
       lane answers R_RDY and sends its own frame later.
   * - Lane has a frame
     - X_RDY until R_RDY, then SOF, the scrambled FIS and CRC, EOF, then WTRM until R_OK
       or R_ERR, then SYNC
   * - Drive sends HOLD while the lane transmits
     - HOLDA instead of data, until the HOLD ends
   * - Lane transmit data not ready
     - HOLD, until the next dword is ready
   * - Drive sends HOLD while the lane receives
     - HOLDA
   * - Received EOF
     - R_OK when the CRC is good, R_ERR otherwise, until the drive sends SYNC
   * - Received WTRM without EOF
     - R_ERR
   * - Received SYNC inside a frame
     - The frame is dropped, and the lane returns to idle

On receive, CONT repeats the primitive before it, and every non-primitive dword after a
CONT is ignored until the next primitive other than CONT. Inside a frame the drive must
therefore send a primitive (HOLD, for example) before it resumes data after a CONT.
DMAT is ignored.

An idle lane stops its clock while it sends SYNC, and the PHY repeats that SYNC. When
the drive sends X_RDY to a stopped lane, the lane may miss that first X_RDY dword: it
starts again two cycles after the dword's strobe and answers from the next X_RDY, so its
first R_RDY can come one received dword later than on a running lane. The drive must
therefore repeat X_RDY until it sees R_RDY, as SATA requires, and send X_RDY at least
twice before a CONT. Every other primitive, and a data dword that does not follow a CONT,
also wakes the lane, as does a change of ``link_up`` or of the drive's presence. The lane
does not stop while a command is outstanding, so its command timeout is never paused.

The lane sends HOLD while it receives a queued command's Data FIS when a word has waited
more than four cycles at the buffer port, or when its two-word read FIFO is full. With
the round-robin buffer arbitration of this chip this does not happen in normal
operation. Once the lane has started to send HOLD there it has room for two more data
dwords, counted at its own dword port, so the drive and PHY models together must stop
the data within that. Data that overflows the FIFO fails the drive.

During a pass-through data-in command the dwords go to the 24-dword register window
instead, and the lane sends HOLD whenever a dword waits in it. Counted at the lane's
dword port from the first HOLD that it sends, the drive and PHY models together may
deliver up to 20 more data dwords, as SATA allows, and must then send HOLDA. The window
takes those 20 dwords and the lane's own two dwords of latency, with one place to
spare. Data that overflows the window fails the drive.

Queued commands
~~~~~~~~~~~~~~~

The lane sends one Register Host to Device FIS per command and then waits for a Register
Device to Host FIS with BSY clear before it sends the next. It sends no command FIS
between a DMA Setup and the end of the Data FIS that belongs to it.

.. list-table:: Queued read (drive transmits unless noted)
   :header-rows: 1

   * - Step
     - FIS
     - Rule
   * - 1
     - Register Host to Device, command 0x60 (lane transmits)
     - Tag in Count bits 7:3
   * - 2
     - Register Device to Host
     - BSY, DRQ and ERR clear. Any time after step 1.
   * - 3
     - DMA Setup, D = 1
     - Tag in buffer identifier bits 4:0, offset 0, transfer count = sectors × 512
   * - 4
     - Data
     - Exactly one Data FIS, of the whole transfer count, right after step 3
   * - 5
     - Set Device Bits
     - Tag bit set in SActive. May report several tags.

.. list-table:: Queued write (drive transmits unless noted)
   :header-rows: 1

   * - Step
     - FIS
     - Rule
   * - 1
     - Register Host to Device, command 0x61 (lane transmits)
     - Tag in Count bits 7:3
   * - 2
     - Register Device to Host
     - BSY, DRQ and ERR clear
   * - 3
     - DMA Setup, D = 0
     - Offset 0, transfer count = sectors × 512. With A = 1 the Data FIS follows at once.
   * - 4
     - DMA Activate
     - Only when A = 0 in step 3
   * - 5
     - Data (lane transmits)
     - One Data FIS of the whole transfer count
   * - 6
     - Set Device Bits
     - Tag bit set in SActive

Steps 3 to 5 of different tags may come in any order, but the data phase of one tag must
end before the next DMA Setup. The lane starts a write Data FIS only once the first word
of that tag has arrived from the lane feeder. It pauses with HOLD when the feeder falls
behind, which happens while the other lane of a mirrored write is not yet ready.

Non-queued commands
~~~~~~~~~~~~~~~~~~~

The lane sends a non-queued command only while no queued command is outstanding on
the drive, except for the READ LOG EXT of an NCQ error, which it sends while the aborted
commands wait. It sends nothing else until the command has ended.

.. list-table:: Non-queued command (drive transmits unless noted)
   :header-rows: 1

   * - Step
     - FIS
     - Rule
   * - 1
     - Register Host to Device, C = 1 (lane transmits)
     - READ LOG EXT, or the pass-through registers' values
   * - 2a
     - Register Device to Host
     - BSY clear. Ends a non-data command, and ends any command the drive refuses (ERR
       set). A Register FIS with BSY set is ignored.
   * - 2b
     - PIO Setup, D = 1
     - Transfer count 512. E_Status (dword 3 byte 3) is the ending status. Only for
       READ LOG EXT or a pass-through with data_in set. Any other PIO Setup, a DMA
       Setup or a DMA Activate in answer to a pass-through ends it as refused, and the
       lane sends COMRESET and brings the drive up again.
   * - 3
     - Data
     - Exactly one Data FIS of 128 dwords, right after step 2b. No Register FIS follows.

.. list-table:: READ LOG EXT of the NCQ error log, sent by the lane
   :header-rows: 1

   * - Dword
     - Byte 3
     - Byte 2
     - Byte 1
     - Byte 0
   * - 0
     - Features 7:0 = 0
     - Command 0x2F
     - 0x80 (C bit)
     - 0x27
   * - 1
     - Device 0x40
     - LBA 23:16 = 0
     - LBA 15:8 = 0 (page)
     - LBA 7:0 = 0x10 (log address)
   * - 2
     - 0
     - 0
     - 0
     - 0
   * - 3
     - 0
     - 0
     - Count 15:8 = 0
     - Count 7:0 = 1
   * - 4
     - 0
     - 0
     - 0
     - 0

A pass-through command has the same layout, with Command in dword 0 byte 2, Features
7:0 in dword 0 byte 3, Device in dword 1 byte 3, LBA in dwords 1 and 2, Features 15:8
in dword 2 byte 3 and Count 15:0 in dword 3 bytes 1 and 0, all as written in the
pass-through registers.

In the NCQ error log page, byte 0 bits 4:0 hold the tag of the failing command and
bit 7 (NQ) is set when no queued command failed. The lane uses no other byte of it.

FIS fields
~~~~~~~~~~

Byte b of dword d is bits 8b+7:8b of that dword. Fields not listed are sent as 0 and
ignored on receive.

.. list-table:: Register Host to Device FIS (0x27), sent by the lane
   :header-rows: 1

   * - Dword
     - Byte 3
     - Byte 2
     - Byte 1
     - Byte 0
   * - 0
     - Features 7:0 = sector count (1 to 16)
     - Command 0x60 or 0x61
     - 0x80 (C bit)
     - 0x27
   * - 1
     - Device 0x40 (LBA mode, FUA clear)
     - LBA 23:16
     - LBA 15:8
     - LBA 7:0
   * - 2
     - Features 15:8 = 0
     - LBA 47:40
     - LBA 39:32
     - LBA 31:24
   * - 3
     - 0
     - 0
     - Count 15:8 = 0
     - Count 7:0 = tag × 8
   * - 4
     - 0
     - 0
     - 0
     - 0

.. list-table:: FISes the lane receives
   :header-rows: 1

   * - FIS
     - Dwords
     - Fields the lane uses
   * - Register Device to Host (0x34)
     - 5
     - Dword 0 byte 2 Status (BSY bit 7, DF bit 5, ERR bit 0), byte 3 Error
   * - Set Device Bits (0xA1)
     - 2
     - Dword 0 byte 2 Status (ERR bit 0), byte 3 Error. Dword 1 SActive.
   * - DMA Setup (0x41)
     - 7
     - Dword 0 bit 13 D (1 = drive to host), bit 15 A (auto-activate). Dword 1 bits 4:0
       tag. Dword 5 transfer count in bytes (a multiple of 8, 8 to 8192).
   * - DMA Activate (0x39)
     - 1
     - None
   * - PIO Setup (0x5F)
     - 5
     - Dword 0 bit 13 D (must be 1), byte 3 Error. Dword 3 byte 3 E_Status. Dword 4 bits
       15:0 transfer count (must be 512).
   * - Data (0x46)
     - 1 + count / 4
     - Dword 0 = 0x00000046, then the data. Byte 0 of the sector is bits 7:0 of the
       first data dword.

Other FIS types are answered with R_OK and ignored. A PIO Setup outside a non-queued
command, or with D clear or another transfer count, is a protocol error.

Completions
~~~~~~~~~~~

A Set Device Bits FIS completes every outstanding tag whose SActive bit is set, also one
with ERR set, whose SActive bits name the tags that the drive finished before the
error. The lane hands the completions to the mirror engine one at a time, lowest tag first,
and only after the read data of earlier Data FISes has reached the buffer.

Errors
~~~~~~

.. list-table:: Error handling
   :header-rows: 1

   * - Condition
     - Lane action
   * - R_ERR or SYNC answers a command FIS
     - Sends the FIS again, at most three times. A fourth failure fails the drive.
   * - R_ERR or SYNC answers a Data FIS sent by the lane
     - Fails the drive, because the data cannot be read again
   * - Received FIS with a bad CRC
     - Answers R_ERR. The drive may resend any FIS except a Data FIS. A bad Data FIS
       fails the drive, except that of a pass-through, which sets its data_error bit.
   * - Set Device Bits with ERR, or Register Device to Host with ERR and DF clear
     - NCQ error: recovers through the NCQ error log as the specification's section NCQ
       error recovery gives, and ends only the failing tag with ``done_error``
   * - The log read fails, the page has NQ set or names no aborted tag, or a Set Device
       Bits with ERR or a Register FIS with DF arrives between the error and the page
     - Fails the drive (NCQ error)
   * - Register Device to Host with DF, other than in answer to a pass-through
     - Fails the drive (NCQ error)
   * - An NCQ error between a DMA Setup and the end of its Data FIS
     - Fails the drive (protocol error)
   * - Protocol error (see the register description)
     - Fails the drive
   * - No completion for 2^31 cycles (17.9 s) while a tag is outstanding, not counting
       cycles in which a write Data FIS waits for the lane feeder, or a pass-through
       command not ended 2^32 cycles (35.8 s) after its FIS
     - Fails the drive (timeout)
   * - ``link_up`` falls, or ``drive_present`` is low while the lane runs
     - Fails the drive

When the lane fails the drive it ends every tag not yet reported with ``done_error`` set,
including tags that the drive completed but whose completion was still waiting, and then
raises ``failed``. A frame that the lane is receiving still gets its R_OK or R_ERR, a
frame that it is sending is cut off with SYNC, and from then on the lane sends only SYNC. Write data from the lane feeder is accepted and
dropped. A ``restart`` pulse while ``failed`` is set clears it, sends COMRESET and brings
the drive up again. A restart at any other time is ignored.

Clock gating at the ports
-------------------------

The units of the core datapath stop their clocks when they are idle (specification,
section on clock gating). This changes no timing at the pads or in the registers except
as listed here. A register access wakes every unit ahead of the access, so register
reads and writes keep their timing. The USB engine and the core side of the packet
bridge never stop. The write tracker and rebuild window open their gate when a write
reaches the hazard check, one cycle before it can take an entry, so a write's timing does
not change.

.. list-table::
   :header-rows: 1

   * - Event after an idle period
     - Change
   * - Drive sends X_RDY to an idle lane
     - R_RDY at most one received dword later (see the lane's link rules)
   * - Command IU or data packet for a stopped UAS command unit
     - taken one clk_core cycle later
   * - Any other request into a stopped unit
     - taken one clk_core cycle later

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two open writes whose LBA ranges overlap
     - The later one waits in the hazard check until the earlier one has completed on
       every member drive, so the drives hold the later data. Status IUs follow
       completion, so the later write's status never comes first. In JBOD mode they
       are not held, and their order is free, as on a single disk.
   * - A write and an open read on overlapping LBAs
     - The order is free. A read issued before the write completes may return the old or
       the new data for the overlapping blocks, as with a single SCSI disk under SIMPLE
       task attributes.
   * - A write on the LBAs that the rebuild is about to copy or is copying
     - The window does not take a position that a tracked write overlaps, and a write
       that overlaps either chunk in flight waits until that chunk has completed on
       the target, so the rebuilt drive holds the write's data.
   * - A command for a lane that runs a pass-through
     - A RAID-1 read goes to the other member when that drive holds the data. Other
       commands for the lane wait, and are issued in their usual order once the
       pass-through has ended. A command already waiting for issue when the hold
       begins is put back, so commands for the other lane are not held up.
   * - Medium errors from both members on one write in the same cycle
     - Drive 0 is failed and drive 1 stays a member; the write ends with the write
       error (ASC 0Ch).
   * - Two commands with the same host tag
     - The second gets a Response IU with OVERLAPPED TAG ATTEMPTED, and the first goes on.
   * - A 33rd open command
     - Status TASK SET FULL; it is not executed.
   * - Two requesters on one bank in one cycle
     - Round-robin per word; each waits at most three cycles for a word.
   * - A register written from SPI while the core updates it
     - For a write-1-to-clear status register, a cause that the core raises in the same
       cycle stays set. For a control register, the SPI write wins, and a self-clearing
       bit that the core clears in the same cycle reads back as written.
   * - A register access while the core datapath is in reset
     - Reads return 0xDEAD_DEAD, writes are ignored.
   * - A pass-through start while queued commands are outstanding on the lane
     - The queued commands finish first. Host commands for that drive wait until the
       pass-through has ended, and in RAID-1 a mirrored write waits for both drives.
   * - Pass-through starts for both lanes
     - One pass-through runs on the chip at a time. A start while one is pending on
       either lane is ignored and sets the ignored bit in PT_CONTROL.
   * - An NCQ error on a lane while its pass-through is pending
     - The lane recovers first, sends the aborted commands again, lets them drain, and
       then sends the pass-through command.
