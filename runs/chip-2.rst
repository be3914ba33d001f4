chip-2: whole chip after the first mirror engine changes
========================================================

This run repeats chip-1 on the RTL as it stood a few minutes later, with a
smaller mirror engine. It passes the checks after placement. Its placed
netlist is the one that the equivalence check compares with the RTL.

Size
----

Synthesis gives 46,491 cells with 9,706 registers. The mirror engine fell
from 5,741 to 3,530 registers and is still the largest unit, ahead of the
crossbar (1,346) and each SATA lane (932). The chip is still about 45% over
the planned 32,000 cells.

::

  floorplan: cells 984013 um2 (scan flops), macros 2063842 um2, derived core 2488.5 um, used 2479.7 um
  floorplan: die 3180.5 x 3180.5 um
  scan: chains of 1213 1213 1213 1214 1213 1213 1213 1214 flops, 3 lockup latches
  place: 56012 instances

Timing
------

Placement ends at a WNS of -5.30 ns and a TNS of -1,476 ns, with 1,066
failing endpoints in the functional mode. All ten worst paths run inside
the mirror engine, from the tracker's write pointer into the slot registers:

::

  -5.303  u_core.u_mirror_engine.write_head[2]$_DFFE_PP_/Q  u_core.u_mirror_engine.slot_lba[0]$_DFFE_PP_/D
  -5.134  u_core.u_mirror_engine.write_head[2]$_DFFE_PP_/Q  u_core.u_mirror_engine.slot_lba[46]$_DFFE_PP_/D
  -4.829  u_core.u_mirror_engine.write_head[2]$_DFFE_PP_/Q  u_core.u_mirror_engine.slot_count[2]$_DFFE_PP_/D

The failing endpoints group by unit as follows.

=====================================  =========  ========  ===============================================================
Start to end                           Endpoints  Worst     Worst path
=====================================  =========  ========  ===============================================================
mirror_engine to mirror_engine         578        -5.303    ``write_head[2]`` to ``slot_lba[0]``
mirror_engine to clock gates           158        -3.435    ``h_first[1]`` to the enable of ``clockgate$_295``
mirror_engine to sector_allocator      9          -1.276    ``queue_blocks[0]`` to ``free_read[5]``
buffer_crossbar to buffer_crossbar     15         -1.242    ``u_bank2.u_macro/A_DOUT[47]`` to ``u_bank2.read_data[47]``
uas_command to mirror_engine           32         -1.140    ``job_step[1]`` to ``slot_error[9]``
sata_phy to lane1                      144        -0.755    ``lane1_rx_valid`` to ``u_link.in_data[7]``
sata_phy to lane0                      123        -0.653    ``lane0_tx_ready`` to ``u_link.u_crc.crc[10]``
clock_reset to buffer_crossbar         3          -0.391    ``core_rst`` to ``rsp_read_data[34]``
uas_command to lane0                   2          -0.133    ``u_data_mover.step[0]`` to ``u_control.link_enable``
memory_bist to buffer_crossbar         1          -0.115    ``bist_expect[11]`` to ``u_bank4.bist_error``
lane1 to clock gates                   1          -0.018    ``u_control.failed`` to the enable of ``clockgate$_422``
=====================================  =========  ========  ===============================================================

The SRAM read path (``A_DOUT`` into the capture flop) misses by 1.24 ns with
ideal clocks, which leaves no room for the macro's clock to arrive later than
its capture flops. The PHY inputs still pass logic before their first flop.
Hold reads -2.89 ns at the SATA PHY's dword inputs, which waits for the
clock tree.

The early sign-off of this run's DEF, from the project's root with its own
``design.json``, passes every check that it runs:

::

  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          31 of 31 items passed
  SIGNOFF PARTIAL uddevalla (not signed off): 4 passed; not applicable: placement

Equivalence
-----------

The equivalence check of this run's placed netlist against the RTL found no
difference but proved nothing within its budget, so it fails. It could not
relate the registers of the two designs: every core clock leaves the USB
PHY, which both designs hold as a box, and the checker counts the ticks of
top-level inputs only. Three trials with the PHY's clock outputs turned into
top inputs and the reset held ended the same way. The checker's report lines
and the settings of each trial are kept with the tool notes in ``tools/``.

Not run: timing repair, the clock tree, routing and the sign-off of a routed
layout.
