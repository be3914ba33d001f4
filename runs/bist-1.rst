bist-1: the memory BIST on the final netlist of layout b33
==========================================================

Layout b33 is the flow of commit e98de28 run to GDS. Its RTL is that of
commit 1fea28c, the last commit before e98de28 to change ``rtl/``. A copy of
its build folder was linked as ``build/``, and ``make check-bist`` ran the
memory BIST on its final netlist (``build/flow/final.v``, 246,447 lines)
with the simulator in four states from X, the kit's cell, pad and SRAM
models, the project's PHY models and no specify blocks. The microcontroller
model of the chip bench started each run through the register port and read
BIST_STATUS and BIST_FIRST_FAIL after the done interrupt.

The check made four runs: one clean, and one with a storage bit held stuck
in the kit's model of one macro of each type. All four passed, in 109 s for
the whole target at two threads.

Results
-------

The cycle counts were counted by the testbench on clk_core, because the
registers give none. A memory's count runs from the first to the last cycle
with its BIST_EN pin high, and the run's count from the end of the start
frame to the falling spi_irq_n.

===============  ======  ==========================  =====  =====  ===========  ==============
Memory           Cycles  BIST reads, writes          clean  bank5  tag_context  usb_out_buffer
===============  ======  ==========================  =====  =====  ===========  ==============
bank 0 to 4      5,128   2,560, 2,560                pass   pass   pass         pass
bank 5           5,128   2,560, 2,560                pass   flag   pass         pass
bank 6, 7        5,128   2,560, 2,560                pass   pass   pass         pass
tag context      648     320, 320                    pass   pass   flag         pass
USB OUT buffer   5,139   1,280, 1,280 on each port   pass   pass   pass         flag
USB IN buffer    5,139   1,280, 1,280 on each port   pass   pass   pass         pass
Whole run        52,016
===============  ======  ==========================  =====  =====  ===========  ==============

==============  =====================================  ===========  ===============  ======  ====
Run             Stuck bit                              BIST_STATUS  BIST_FIRST_FAIL  Result  Time
==============  =====================================  ===========  ===============  ======  ====
clean           none                                   00001a01     00000000         pass    27 s
bank5           bank 5, word 300, bit 41, at 0         00201a05     8205012c         pass    27 s
tag_context     tag context, word 37, bit 63, at 1     01001a05     81080025         pass    28 s
usb_out_buffer  USB OUT buffer, word 200, bit 7, at 0  02001a05     820900c8         pass    27 s
==============  =====================================  ===========  ===============  ======  ====

Each faulty run flagged only its memory, and BIST_FIRST_FAIL gave its
memory, its word, port A, and element 2 for a bit stuck at 0 or element 1
for a bit stuck at 1. The stuck bit overrode 2, 3 and 4 BIST writes in the
three runs. From the bank5 run:

::

  bist: bank5 (RM_IHPSG13_1P_512x64) word 300 bit 41 stuck at 0
  445634.6 ns bist: interrupt after 52016 core cycles
  450604.6 ns bist: BIST_STATUS 00201a05 BIST_FIRST_FAIL 8205012c
  BIST memory 5 bank5 RM_IHPSG13_1P_512x64 flag 1 cycles 5128 port A 2560 reads 2560 writes fails as injected
  BIST memory 6 bank6 RM_IHPSG13_1P_512x64 flag 0 cycles 5128 port A 2560 reads 2560 writes pass
  BIST stuck bank5 word 300 bit 41 at 0, 2 writes overridden
  BIST expected 00000100000 reported 00000100000
  BIST PASS
  bist: run bank5 pass in 27 s
  BIST PASS 4 runs

Seen to fail
------------

=============================================  ============================================================
Bad input                                      Result
=============================================  ============================================================
D of bank 5's error flag tied low              clean and the other two faulty runs pass, bank5 fails:
                                               ``flag 0 ... MISSED``, ``BIST FAIL 1 memories``
D of bank 5's error flag tied to its own Q     the clean run fails: the flag stays X, and spi_miso is X
                                               in 20 bits of the BIST_STATUS and BIST_FIRST_FAIL reads
``BIST_TIMEOUT_US=200``, clean run             ``no done interrupt within 200 us (23988 core cycles)``,
                                               bank 4 and the six memories after it ``INCOMPLETE``
=============================================  ============================================================

The netlist copies differed from the final netlist in the D pin of
``u_core.u_buffer_crossbar.u_bank5.bist_error``. In the first, the bank5
run read:

::

  ERROR 450604.6 ns mcu: BIST_STATUS fail bit 0, expected 1
  BIST memory 5 bank5 RM_IHPSG13_1P_512x64 flag 0 cycles 5128 port A 2560 reads 2560 writes MISSED
  BIST FAIL 1 memories, 3 register port errors, 0 PHY model errors
  bist: run bank5 FAIL in 26 s
  BIST FAIL

Not checked
-----------

The runs are untimed, so they show function and connection, not the timing
of the bist mode, which sign-off judges. Only one bit of one memory of each
type was made stuck, and only stuck bits: the kit's model cannot show
coupling or address decoder faults. For the packet buffers the stuck bit is
first read through port A, and the status has one flag per memory, so that
port B would find it alone is not shown. The stuck bit is written back at
each falling clk_core edge rather than forced, because a force cannot take
an array element chosen at run time. The full sign-off of b33 has not run.
