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
     - output (three-state)
     - north
     - SPI data out, driven while spi_cs_n is low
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

USB function
------------

The device enumerates at high speed with one configuration whose interface carries the
UAS protocol on four bulk endpoints. The microcontroller answers every control request
through the register port; the chip only relays them.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Direction
     - Max packet
     - Use
   * - 0
     - control
     - 64
     - relayed to the microcontroller
   * - 1
     - OUT
     - 512
     - UAS command pipe
   * - 2
     - IN
     - 512
     - UAS status pipe
   * - 3
     - IN
     - 512
     - UAS data-in pipe
   * - 4
     - OUT
     - 512
     - UAS data-out pipe

Commands handled in hardware are READ (10), WRITE (10), READ (16) and WRITE (16) on LUN
0 (RAID-1) or LUN 0 and 1 (JBOD), up to 32 open tags. Every other command IU and every
task management IU is relayed to the microcontroller.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two open writes whose LBA ranges overlap
     - The later one waits in the hazard check until the earlier one has completed on
       every member drive, so the drives hold the later data. Status IUs follow
       completion, so the later write's status never comes first.
   * - A write and an open read on overlapping LBAs
     - The order is free. A read issued before the write completes may return the old or
       the new data for the overlapping blocks, as with a single SCSI disk under SIMPLE
       task attributes.
   * - A write on the LBAs that the rebuild is about to copy
     - The window does not advance over a tracked write, and a waiting write is held
       while the window moves, so the rebuilt drive holds the write's data.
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
