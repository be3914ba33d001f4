Uddevalla-RAID integration notes
================================

Uddevalla-RAID is a flat chip, ``uddevalla``, on a square die of 3,150.24 um in IHP
SG13G2. It holds a ring of 72 pads, the USB PHY and the dual-lane SATA PHY as black
boxes, eleven SRAMs and the standard-cell logic, and runs its core at 120 MHz. This guide
gives you what you need to place the chip on a board or in a package and to take its
views into your own flow. The ports and registers are specified in the interface
document, and the design in the specification.

Unless a figure says otherwise, it comes from layout b33, built by the flow of commit
e98de28, with the parasitics that the sign-off command extracted from it
(``signoff run signoff/uddevalla.toml --only parasitics``). The full sign-off of b33 had
not run when these notes were written, and the sign-off figures quoted below are those of
run signoff-4 on layout b32, built by the flow of commit 2739b12.

Hand-off views
--------------

``make handoff`` writes every view from the final routed and repaired layout
(``build/flow/final.def`` and its GDS) into ``build/handoff/``, and then reads each one
back with the tool that takes it. Nothing under ``build/`` is committed. The parasitics
and the power-connected netlist are taken from the sign-off run in
``build/signoff/uddevalla`` when that run judged the same DEF, and you can name another
run folder with ``HANDOFF_SIGNOFF``. Otherwise they are written from the layout, and
``build/handoff/check/sources.txt`` and the first lines of each SPEF say so.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Read back by
   * - ``uddevalla.gds``
     - the flow's final GDS with seal ring and fill, as the sign-off command checks it
     - KLayout: equal to the flow's file, one top cell, outline equal to the die, seal
       ring and fill present, every pin of the DEF drawn and labelled at its place
   * - ``uddevalla.lef``
     - abstract: outline, every pad pin on TopMetal2 at its bond pad, obstructions on
       Metal1 to TopMetal2
     - OpenROAD, against the DEF: every pin shape with its layer and rectangle, each
       pin's direction and use, the outline, and an obstruction on every layer
   * - ``uddevalla_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - Liberty model of the func mode at each corner, written by write_timing_model
       from that corner's Liberty and SPEF alone
     - OpenSTA: linked under a board netlist with the chip's own port declarations and
       constrained by ``uddevalla_boundary.sdc`` with no unmatched object, then each
       port check compared with the flat chip's within 20 ps
   * - ``uddevalla_boundary.sdc``
     - the model's constraints: clocks at ports, their uncertainty, the SPI budgets and
       the 5% derate
     - with the model, as above
   * - ``uddevalla.v``
     - netlist without physical-only cells (fill, corner, pad filler and supply pads)
     - OpenROAD: linked with every abstract and Liberty with no unknown cell, pin or
       undriven net, and as many instances and ports as the layout has
   * - ``uddevalla_physical.v``
     - netlist with every placed instance
     - the same
   * - ``uddevalla_pg.v``
     - power-connected netlist of the sign-off command's layout export, from which the
       physical-only cells are left out
     - the same
   * - ``uddevalla_<corner>.spef``
     - parasitics of each corner
     - OpenSTA, on ``uddevalla.v``: every net that has a wire in the layout is annotated
   * - ``uddevalla_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - constraints of each mode for the final netlist, with propagated clocks, and the
       reason of every command as a comment above it
     - OpenSTA, on ``uddevalla.v`` at each corner with that corner's SPEF: no unmatched
       object, and the worst setup and hold slack of each mode in the log

The constraints are written by the timer from ``constraints/`` after the final netlist is
read, so every pattern is expanded to the objects that it matched, and library cells are
named by ``*/cell`` so that any corner reads them. Write the SDC again whenever the
netlist changes. A port's net runs from its bond pad to the pad cell's pin beneath it by
abutment, so it has no wire, and the SPEF holds no parasitics for the 52 such nets.

Pads
----

The pads below are generated from the final DEF by ``handoff/pad_list.py`` (``make
pad-list``), so they are exactly those of the layout. The order runs from the south end
of the west and east edges and from the west end of the north and south edges.
Coordinates are those of the bond pad centre, from the die's lower left corner. Every
bond pad is 70 um square on TopMetal2.

.. include:: pads.rst

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Feeds
   * - VDD, VSS (core, 1.2 V)
     - six each, one pair on the west and east edges and two pairs on the north and
       south edges
     - the core grid, a ring and mesh on TopMetal1 and TopMetal2, and through it the
       standard cells, the SRAMs and the digital ports of both PHYs
   * - IOVDD, IOVSS (3.3 V)
     - one each per edge
     - the pad ring
   * - usb_avdd33, usb_avdd, usb_avss
     - analog pads on the west edge
     - the USB PHY's line supplies, wired to the macro and kept off the core grid
   * - sata_avdd, sata_avss
     - analog pads on the east edge
     - the SATA PHY's line supplies, wired to the macro and kept off the core grid

Only the six VDD and six VSS pads feed the core grid. Run signoff-4 measured a static
drop of 1.18% on VDD and 0.43% on VSS at full-load power, against the specification's
1.6%. The PHY views carry no power figures, so neither the power nor the drop includes
the PHYs' own current on the core rails.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ref_clk
     - pad ``ref_clk``, from a 25 MHz oscillator on the board, to both PHYs only
     - 40 ns
     - func, bist
   * - clk_core
     - USB PHY pin ``clk_pll``, through the test-clock mux
     - 8.333 ns
     - func, bist
   * - clk_utmi
     - USB PHY pin ``clk_utmi``, through the test-clock mux
     - 16.667 ns
     - func, bist
   * - spi_sck
     - pad ``spi_sck``, from the microcontroller, through the test-clock mux
     - 50 ns at the fastest
     - func, bist
   * - test_clk
     - pad ``test_clk``, from the tester, into every test-clock mux
     - 50 ns
     - shift

clk_core, clk_utmi and spi_sck are asynchronous to each other. spi_sck needs to run only
while spi_cs_n is low. The SATA PHY takes ref_clk for its line side and clk_core, ahead of
the root clock gates, for its dword port. Run signoff-9 measured 2.659 ns of clk_core
insertion delay at the slow corner, against the limit of 3.0 ns.

Reset and PLL lock
------------------

The pad rst_n and the USB PHY's ``pll_lock`` are combined inside the chip, and every
clock domain stays in reset while either is low. rst_n does not stop the PLL. Bring the
chip up as follows:

#. Hold rst_n low, and tie test_mode and scan_en low.
#. Start ref_clk. The USB PHY's PLL locks to it, starts clk_core and clk_utmi, and then
   raises pll_lock.
#. Release rst_n once ref_clk runs, before or after the lock. The reset leaves each
   domain through its own two-flop synchronizer a few clock edges after both rst_n and
   pll_lock are high.
#. Read STATUS until bits 0 and 1 are clear. Until then the register port returns
   0xDEAD_DEAD for the datapath's words. While rst_n or the lock is low the whole port
   returns 0xDEAD_DEAD and ignores writes, so a read of ID (0x5544_5231) tells you that
   the chip is out of reset.
#. Set up the chip through the register port, and set CONTROL.usb_connect last.

A drop of pll_lock resets the whole chip, as rst_n does. CONTROL.core_reset and
CONTROL.utmi_reset reset one domain alone, with the outcome given in the specification.

Modes and test pins
-------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks
     - Use
   * - func
     - 0
     - 0
     - ref_clk, spi_sck, and clk_core and clk_utmi from the USB PHY
     - normal operation
   * - bist
     - 0
     - 0
     - as func, with port A of both packet buffers moved to clk_core
     - memory test, started through the register port
   * - shift
     - 1
     - 1
     - test_clk alone, in place of every functional clock
     - scan shift

On the board, tie test_mode and scan_en low and leave test_clk and scan_in[7:0] tied low.
scan_out[7:0] are driven in every mode and can be left open. The tester stops ref_clk
during shift, so the USB PHY's clocks stand still.

Scan chains
~~~~~~~~~~~

The chip has eight chains of rising-edge scan flops, stitched by placement, from
``scan_in[n]`` to ``scan_out[n]``. Where a chain passes from one clock root to the next
it goes through a lockup latch, which holds the bit for half a test_clk cycle. Every
chain ends on a register that reset sets to a known value, so scan_out is known after
reset. On layout b33:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
   * - scan_in[0] to scan_in[6]
     - 1,088 each
     - three in all
   * - scan_in[7]
     - 1,089
     -

Shift at 20 MHz with test_mode and scan_en high. The constraints of the shift mode
expect scan_in to change 5 to 10 ns after the rising test_clk edge and scan_out to be
strobed 10 ns before the next one. ``make check-scan`` shifts a pattern through every
chain of the final netlist.

Memory BIST
~~~~~~~~~~~

The memory BIST runs March C- on all eleven SRAMs at 120 MHz, in about 52,000 core
cycles (0.43 ms). You run it through the register port, with test_mode and scan_en
low:

#. Clear CONTROL.usb_connect and wait until the datapath is idle. Keep the device
   disconnected for the whole run, and do not write CONTROL.utmi_reset.
#. Set IRQ_ENABLE bit 5 if you want spi_irq_n to signal the end.
#. Write BIST_CONTROL (0x30) with start and bist_mode both set (0x3).
#. Wait for BIST_STATUS.done (0x31, bit 0) or the interrupt, then write 1 to IRQ_STATUS
   bit 5.
#. Read BIST_STATUS. fail (bit 2) is set if any memory failed, bits 26:16 flag each
   memory, and BIST_FIRST_FAIL (0x32) gives the address, memory, port and March element
   of the first failure.
#. Write BIST_CONTROL with bist_mode clear before any functional access.

Board drivers and loads
-----------------------

The constraints time every port against the board below. A board that drives or loads
a port harder than this needs the chip timed again with its own figures.

.. list-table::
   :header-rows: 1

   * - Ports
     - Assumed board
     - Budget
   * - every digital input
     - driven like the kit's 30 mA output pad (sg13g2_IOPadOut30mA) through 2 pF of
       trace
     -
   * - every digital output
     - 5 pF of trace and receiver
     -
   * - spi_mosi, spi_cs_n
     - microcontroller
     - valid 0 to 20 ns after the rising spi_sck edge at the pin
   * - spi_miso
     - microcontroller
     - sampled 22 ns before the next rising spi_sck edge, held 0 ns after it
   * - spi_irq_n
     - microcontroller, sampled asynchronously
     - a registered clk_core level, bounded to 16.667 ns
   * - drv_pwr_en, drv_led_act, drv_led_fault
     - power switches and LEDs, read at leisure
     - bounded to 16.667 ns inside the chip
   * - drv_present_n, rst_n
     - connectors and a reset supervisor, asynchronous
     - synchronized inside, bounded to 8.333 ns
   * - scan_in, scan_out (shift)
     - tester
     - 5 to 10 ns after and 10 ns before the test_clk edge

The output pads are 4 mA cells. Their Liberty limit is 0.66 pF at the slow corner, below
the 5 pF board load, and the chip is timed inside their delay tables, which reach 10 pF.
Each output pad takes 7.4 to 7.7 ns into 5 pF at the slow corner.

Port timing in the Liberty model
--------------------------------

Only the SPI port is timed against a clock at a pin, so the model holds setup and hold
arcs for spi_mosi and spi_cs_n and clock-to-output arcs for spi_miso, all against
spi_sck, with spi_sck's clock tree inside the chip as clock tree arcs. The model covers
the func mode. Every other digital pin is synchronized inside or used only in test, and
has only its capacitance and limits in the model, and the analog pins appear as inout
pins without arcs. Read the model with ``uddevalla_boundary.sdc``, which keeps the
clocks propagated and applies the 5% derate, because the model's clock-to-output arcs
are written without it (spi_miso read 0.48 ns better than flat at the slow corner
without it).

The read-back compared the model with the flat chip at 0.5 ns input slew and 5 pF of
load, with the SPI budgets above. On layout b33 every check agreed within 10 ps:

.. list-table::
   :header-rows: 1

   * - Port
     - Check
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - spi_mosi
     - setup, hold
     - 27.303, 0.535
     - 28.038, 0.328
     - 28.465, 0.227
   * - spi_cs_n
     - setup, hold
     - 26.441, 2.245
     - 27.617, 1.424
     - 28.274, 0.977
   * - spi_miso
     - setup, hold
     - 17.561, 8.801
     - 21.508, 5.191
     - 23.571, 3.413

PHY views
---------

The USB PHY and the SATA PHY are black boxes, and the views in ``views/`` stand in for
the PHY vendor's views. ``views/phy_views.py`` writes them, and ``make check-views``
holds them to the budgets below (``tests/views/check_views.py``). The behavioural models
in ``tb/phy/`` serve the chip testbench and the gate-level runs of the sign-off command.

.. list-table::
   :header-rows: 1

   * - View
     - USB PHY
     - SATA PHY
   * - LEF
     - 250 by 800 um, digital pins on Metal3 on the east face, line pins on the west face
     - 300 by 1400 um, digital pins on Metal3 on the west face, line pins on the east
       face
   * - supply pins
     - VDD and VSS as 4 um Metal5 straps across the body every 100 um, which the
       grid's TopMetal1 stripes reach by vias
     - the same
   * - line supplies
     - usb_avdd33, usb_avdd and usb_avss as analog pins, wired to their own pads
     - sata_avdd and sata_avss as analog pins, wired to their own pads
   * - obstructions
     - at least 95% of the body on Metal1 to Metal5
     - the same
   * - Liberty
     - slow, typical and fast, with VDD and VSS as pg_pins at the corner's core voltage
     - the same
   * - model
     - ``tb/phy/usb_phy.sv`` with ``phy_link_pkg.sv``
     - ``tb/phy/sata_phy.sv`` with ``phy_link_pkg.sv``

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Slow
     - Typical
     - Fast
   * - UTMI outputs (data_out, rx_valid, rx_active, rx_error, line_state, tx_ready),
       earliest change and latest valid after clk_utmi
     - 0, 7.5 ns
     - 0, 7.5 ns
     - 0, 7.5 ns
   * - UTMI inputs (data_in, tx_valid, op_mode, xcvr_select, term_select, suspend_m),
       setup and hold at clk_utmi
     - 7.5, 0.5 ns
     - 7.5, 0.5 ns
     - 7.5, 0.5 ns
   * - pll_lock, earliest change and latest valid after clk_utmi
     - 0, 1.5 ns
     - 0, 1.5 ns
     - 0, 1.5 ns
   * - SATA internal dword clock, after the pin ``clk``
     - 3.0 ns
     - 1.9 ns
     - 1.3 ns
   * - SATA dword outputs, earliest change and latest valid after the pin ``clk`` (0 and
       3.7 ns after the internal clock)
     - 3.0, 6.7 ns
     - 1.9, 5.6 ns
     - 1.3, 5.0 ns
   * - SATA dword inputs, setup at the pin ``clk`` (3.3 ns before the internal clock)
     - 0.3 ns
     - 1.4 ns
     - 2.0 ns
   * - SATA dword inputs, hold at the pin ``clk`` (0.2 ns after the internal clock)
     - 3.2 ns
     - 2.1 ns
     - 1.5 ns

No PHY states an output hold, so every output can change at its own clock edge, and hold
at the chip's receiving flops is timed against that earliest change. Each output has two
arcs from its clock in the Liberty, one for each figure, tagged ``latest`` and
``earliest`` by the cell's mode ``output_window``. Leave that mode unset in your
constraints, so that both arcs stay active. The tags are needed because OpenSTA merges two
untagged arcs between the same pins and times both from the first one's figures.

The USB PHY's Liberty gives the same figures at every corner, so the constraints derate
its delays by 10% either way. clk_pll and clk_utmi are clock outputs with no arc through
the macro, and the constraints create clk_core and clk_utmi on them.

The SATA PHY's dword registers are clocked 3.0 ns after its clock pin at the slow corner.
The chip feeds that pin from the test-clock mux output, ahead of the root gates, on a
branch of its own, and aims the lanes' registers close to the 3.0 ns insertion limit, so
that the lanes and the PHY's internal edge stay close. The hold padding on the
lane-to-PHY bits rests on the latency of each corner.

pll_lock is a status register on clk_utmi. The chip takes it into each domain's reset
synchronizer and into the clears of the SPI port, so it needs no timing relation to
clk_core beyond the one-period bound of the constraints.

What the vendor's views must meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip is signed off against the views above. Its sign-off holds for the vendor's own
views only when they meet the following, and otherwise the chip must be timed and
checked again with them.

- The outline, the pin faces and the pin layers are those of the LEF above, or the
  floorplan is redone. The core supplies must be reachable from TopMetal1 across the
  body, as the straps are.
- The digital ports run on the core rails at the core voltage, because the chip has no
  level shifters.
- On layout b33, in the func mode, the interface paths had the margins below. A vendor
  figure must stay within them at every corner, for example a SATA output valid no
  later than 6.7 + 0.56 ns at the slow corner.

  .. list-table::
     :header-rows: 1

     * - Paths
       - Setup margin, slow
       - Hold margin, slow
       - Hold margin, fast
     * - USB PHY outputs and pll_lock into the core
       - 4.578 ns
       - 0.876 ns
       - 1.053 ns
     * - core into the USB PHY inputs
       - 5.977 ns
       - 0.978 ns
       - 0.084 ns
     * - SATA PHY outputs into the lanes
       - 0.561 ns
       - 6.005 ns
       - 4.537 ns
     * - lanes into the SATA PHY inputs
       - 1.955 ns
       - 1.023 ns
       - 0.230 ns

  These come from the read-back session of ``make handoff`` with the sign-off command's
  extraction, not from a sign-off run. The tightest are the SATA outputs at the slow
  corner and the inputs of both PHYs at the fast corner. In particular the SATA PHY's
  internal latency can lie between about 1.05 and 3.56 ns at the slow corner and must
  not exceed about 1.53 ns at the fast one, and the USB PHY's hold on data_in can grow by
  only 84 ps at the fast corner. The hold margins of the two rows of PHY outputs were
  measured with views that gave the latest-valid time as the earliest change as well, and
  do not hold for the views above. A vendor's outputs must change no earlier than the
  minimum in the budget table. Because the SATA outputs' earliest change follows the
  internal latency, hold at the lanes' receiving flops also bounds that latency from
  below, and that bound has not been measured on a layout.
- The PHYs' GDS must be merged into the chip's, and DRC and LVS run again. The chip's
  fill stays outside each PHY's outline, so density in the windows that hold a PHY then
  counts the PHY's own shapes as well.
- The LEFs must give antenna figures for every pin that the chip's nets reach. The
  views above give none, so the router's antenna repair has not seen these pins.
- Power figures for both PHYs on the core rails must be added to the power and IR-drop
  analysis, which now leave them out.

Open items
----------

The sign-off command passes every check on layout b63, and these items stand open, in
``signoff/pending`` and the README:

- JBOD read power is 58.0% of full load (at most 50%) on layout b63. Idle standard-cell
  power, 14.4%, meets its 15%.
- Utilization is 56.5% on the die of RTL freeze, against 52% within 3 points.
- A write that a drive aborts for another command's NCQ error after its data has left
  the buffer is treated by the medium-error rules, not answered as a retryable ABORTED
  COMMAND, and full-speed USB is not built (specification, section Open items).

Memory test on the final netlist
--------------------------------

``make check-bist`` runs the memory BIST on the final netlist (``CHECK_NETLIST``) with the
kit's SRAM models, in four states from X and without delays. A model of the
microcontroller starts it through the register port as described above and reads
BIST_STATUS and BIST_FIRST_FAIL after the interrupt. The check makes four runs, one clean
and one each with a storage bit held stuck in bank 5, the tag context and the USB OUT
buffer, and passes only if the clean run passes every memory and each other run flags
exactly the memory with the stuck bit. On layout b33 all four pass (run record bist-1).
The testbench counts the cycles, because the registers give no count:

.. list-table::
   :header-rows: 1

   * - Memory
     - Core cycles
   * - each bank (512x64)
     - 5,128
   * - tag context (64x64)
     - 648
   * - each packet buffer (256x32, both ports)
     - 5,139
   * - whole run, start frame to interrupt
     - 52,016
