chip-1: first placement of the whole chip
=========================================

This is the first run with every unit in its own RTL, the mirror engine and
the memory BIST included. The chip synthesizes, places and passes the checks
after placement, but it holds far more cells than planned and misses the
core clock by 3.8 ns before timing repair.

Size
----

Synthesis gives 53,070 cells with 11,917 registers, against about 32,000
cells as placed in the plan. The mirror engine alone holds 5,741 of the
registers, nearly half of the chip, which points at the write tracker and its
per-slot state. Its size is set by ``TRACKED_WRITES``, which the plan lets
fall to 8.

===========================  =========  ==========
Unit                         Registers  Share
===========================  =========  ==========
``u_mirror_engine``          5,741      48%
``u_buffer_crossbar``        1,346      11%
``u_lane0``, ``u_lane1``     932 each   8% each
``u_uas_command``            633        5%
other units                  2,333      20%
===========================  =========  ==========

The floorplan derives the core from the cells with their scan flops, so the
outline grew to keep 51% utilization:

::

  floorplan: cells 1173454 um2 (scan flops), macros 2063842 um2, derived core 2573.0 um, used 2570.4 um
  floorplan: die 3271.2 x 3271.2 um
  scan: 11917 flops swapped, 1568 clock gates given scan_en
  scan: chains of 1489 1490 1489 1490 1490 1489 1490 1490 flops, 3 lockup latches

The plan's die is near 3.07 mm, so the outline can only be frozen once the
tracker is sized.

Timing
------

Placement ends at a WNS of -3.81 ns and a TNS of -1,797 ns in the functional
mode. The 1,798 failing endpoints group by unit as below (start unit to end
unit, worst path of each group).

=====================================  =========  ========  ====================================================================
Start to end                           Endpoints  Worst     Worst path
=====================================  =========  ========  ====================================================================
clock_reset to buffer_crossbar         68         -3.811    ``core_rst`` to ``rsp_read_data[33]``
mirror_engine to mirror_engine         643        -3.071    ``write_head[0]`` to ``slot_lba[4]``
mirror_engine to clock gates           358        -3.044    ``h_first[3]`` to the enable of ``clockgate$_644``
uas_command to lane0                   98         -2.892    ``u_data_mover.step[0]`` to ``u_lane0.u_read_fifo.entry[0][27]``
uas_command to buffer_crossbar         147        -2.549    ``u_data_mover.step[0]`` to ``bank_write_data[0]`` of channel 0
memory_bist to buffer_crossbar         1          -1.697    ``bist_expect[32]`` to ``u_bank1.bist_error``
uas_command to clock gates             23         -1.428    ``u_data_mover.step[0]`` to the enable of ``clockgate$_120``
sata_phy to lane0                      139        -1.155    ``lane0_tx_ready`` to ``u_scrambler.mask[14]``
=====================================  =========  ========  ====================================================================

The ten worst paths are the first two groups: two from ``core_rst`` into the
crossbar's response registers, and eight inside the mirror engine (the
tracker's slot LBA, the rebuild window's ``next_past_end`` and the enables of
the tracker's clock gates after stage H). The SATA PHY path shows that
``tx_ready`` still passes logic before its first flop.

Four chain ends missed the functional bound on ``scan_out`` (one clk_core
period) by up to 1.04 ns, most of it in the output pad at the 5 pF board
load. Nothing samples ``scan_out`` outside shift, so that bound is now the
50 ns test_clk period.

Hold reads -2.91 ns at the SATA PHY's dword inputs, as expected with ideal
clocks: the PHY's 3.0 ns internal latency is met by the clock tree, which
the flow does not build yet.

Not run: timing repair, the clock tree, routing and the sign-off of a routed
layout.
