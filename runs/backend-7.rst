backend-7: a trunk for every root gate of clk_core, and the roots balanced
==========================================================================

The clock-tree step used to know two roots by name, the crossbar's gate
and the BIST's, and gave the crossbar a trunk of its own while the BIST gate
drove its tree directly. The RTL with a root gate for every clk_core unit
that can be idle (uas, mirror, feeder, allocator, lane0, lane1, buffer and
bist) needs a trunk for each. The step now finds the roots by query, as the
clock gates of clock_reset whose clock pin is on the test-clock mux output,
and gives each one a buffer beside it and a trunk to the centre of its
loads. A bank's early clock goes through the wrapper's own gate, which now
stands at the bank's clock pin in the channel.

The layouts are b35 to b49. b34 is layout b33 of the main RTL, copied as
it was built. b35, b40, b43, b45 and b47 lay out the main RTL. b36 to b39
lay out a working copy of the gate-per-unit RTL taken before its first
commit, and b41, b42, b44, b46, b48 and b49 the first commit of that RTL
(d7efef2), merged with this flow on a scratch branch. Each ran at four threads, on a machine whose load
stood between 15 and 49.

Trunks alone
------------

On the main RTL the new trunks route as before (b35, no violation after
detailed routing). The crossbar's trunk took three buffers, one more than
on b33, and its latest register came 0.16 ns later, at 2.888 ns.

On the gate-per-unit RTL (b36) the clock-tree stage missed setup by
1.69 ns, and global routing by 1.14 ns after its repair:

::

  -1.690 u_buffer_crossbar.g_channel[3].u_channel.priority_mask[0] -> u_lane0.u_read_fifo.entry[0][1]
  -1.142 u_uas_command.u_data_mover.copy_sector[2] -> u_lane1.u_control.state[1]

The launch clock reached the crossbar's registers at 2.76 ns and the lane's
at 1.89 ns (placement estimates). The builder balances every tree on its own,
but not the trees against each other: its report called the whole clk_core
network one tree with 1,464 ps of skew, passing -max_skew, and the option
that lets a tree wait for another's (-latency_for_inputs trees) changed
nothing on b37's placement. So the step now delays early roots itself:
buffers go in behind the first buffer of the earliest root, one at a time,
until every root's latest register is within 80 ps of the latest root's.
On b37 (b36's placement) setup at the clock-tree stage went from -1.69 ns to
-0.20 ns, and at global routing from -1.14 ns to -0.13 ns.

Trees around the bank column
----------------------------

b38 routed with no violation, but two roots ended over the cap:

::

  CLOCK root u_bist_gate sinks 309 latest_ns 3.170 at u_core.u_memory_bist.fail_address[4]$_DFFE_PP_/CLK
  CLOCK root u_buffer_gate sinks 1354 latest_ns 3.072 at u_core.u_buffer_crossbar.g_channel[3].u_channel.bank_write_data[59]$_DFFE_PP_/CLK

Their clock paths wander round the column. The crossbar's latest register
is fed by a leaf at (1976, 1920) that drives a gate in channel 3, 500 um
away, and the BIST's path goes from its trunk end on the column's east
side through buffers west and south of the column and back east, to a
register 130 um from the trunk end. Two causes were found. The trunk ends of
the crossbar and the BIST lay in a keep-out between bank pairs, because the
step moved a trunk's end off macros and fences but not off placement
blockages, and the legalizer then moved those buffers. And the leaves took
eight sinks each, however far apart. The step now moves trunk ends off
blockages too, and leaves keep their sinks within 150 um
(-sink_clustering_max_diameter). On b38's placement, by the step's own
placement estimates, the latest root ended at 2.916 ns instead of 2.956 ns
(trial t1). Ending the column-centred trunks on the column's west side, which
spares them 785 um of trunk, left the latest root at 3.065 ns (trial t2), so
the nearest free side stays.

Trunk spacing and channel taps
------------------------------

b40 (main RTL) and b41 (the first commit of the gate-per-unit RTL) are the
flow of commits 220d3df and a3dc62b. Both routed with no violation, and
each missed the cap by the crossbar alone:

::

  CLOCK root u_buffer_gate sinks 1354 latest_ns 3.024 at u_core.u_buffer_crossbar.g_channel[3].u_channel.access_requester[2]$_DFFE_PP_/CLK
  CLOCK root u_buffer_gate sinks 1354 latest_ns 3.032 at u_core.u_buffer_crossbar.g_channel[2].u_channel.bank_write_data[104]$_DFFE_PP_/CLK

With buffers up to 1,100 um apart, the trunk from the PLL pin to the
column's east side took a third buffer, where b33's one stretch of 1,350 um
to the column had served. Commit f6e58a1 lets trunk buffers stand up to
1,400 um apart. b42 is b41's netlist laid out with it, and every root came
within the cap:

::

  CLOCK root u_bist_gate sinks 309 latest_ns 2.899 at u_core.u_memory_bist.memory[1]$_DFFE_PP_/CLK
  CLOCK root u_buffer_gate sinks 1354 latest_ns 2.891 at u_core.u_buffer_crossbar.g_channel[0].u_channel.bank_row[14]$_DFFE_PP_/CLK
  CLOCK root u_buffer_gate trunk_ns 0.439 share 0.600
  CLOCK root u_buffer_gate tree_ns 1.765 share 1.650 over its share
  CLOCK insertion_max_ns 2.899 at u_core.u_memory_bist.memory[1]$_DFFE_PP_/CLK
  CLOCK PASS

The crossbar's tree still wanders round the column (its latest register's
clock passes a buffer above the column's top on b41). A buffer at each
channel's end for the channel's loads, with the builder growing a tree in
each channel from it, was tried on b41's placement (b44, clock-tree stage
alone) and on the main RTL (b43, routed). It made every root later: the
latest register came 3.551 ns after the PLL pin on b43, and by the step's
placement estimates the latest root ended at 3.259 ns on b44 against 2.741 ns
on b42. The taps were dropped.

On b42 the banks were clocked 1.86 to 2.05 ns after the PLL pin and their
channels' registers 2.19 to 2.89 ns. 41 buffers delay the early roots.

A lighter mux output
--------------------

With eight root gates on the test-clock mux output instead of two, the mux
took 0.36 ns instead of 0.28 ns, about 3 ps for each fF of load. The SATA
branch and the free-running trunk now start with a buf_8 instead of a
buf_16, which takes 16 fF off that net (commit 5535c5f). b46 and b47 are
b42 and b45 again with it. On b46 the mux took 0.32 ns and the root gates
0.31 ns instead of 0.33 ns, and the latest register of the final layout came
at 2.903 ns instead of 2.966 ns. On b47 it came at 2.738 ns instead of
2.781 ns. Both ECOs ended met with no electrical miss.

The sign-off command extracted the final layouts of b42 and b46 (``signoff
run --only parasitics``, which passed), and the clock check read its
slow-corner parasitics:

::

  b42  CLOCK root u_buffer_gate sinks 1354 latest_ns 3.052 at u_core.u_buffer_crossbar.g_channel[0].u_channel.bank_row[14]$_DFFE_PP_/CLK
  b42  CLOCK FAIL insertion delay 3.052 ns over 3.000 ns
  b46  CLOCK root u_buffer_gate sinks 1354 latest_ns 2.994 at u_core.u_buffer_crossbar.g_channel[0].u_channel.bank_row[14]$_DFFE_PP_/CLK
  b46  CLOCK root u_buffer_gate tree_ns 1.909 share 1.700 over its share
  b46  CLOCK PASS

So b46 meets the cap with sign-off's extraction by 6 ps, and the other
roots of b46 end between 2.768 ns (allocator) and 2.910 ns (free-running).

The mux's fanout
----------------

``signoff run --only parasitics,slack,clocks,electrical`` on b46 passed
slack (57 of 57 items; setup +0.093 ns, hold +0.069 ns) and clocks (15 of
15), but failed electrical in every mode and corner on one pin:

::

  fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_core.u_clock_reset.u_core_test_mux.u_cell/X 11 (at most 8)

Eight root gates, the SATA branch, the free-running trunk and the BIST mux
hang on the test-clock mux output. The step now copies the mux, on the same
inputs and beside it, for the root gates beyond the limit of eight. b48
showed that the builder then buffered the PLL pin's net, which reaches both
muxes, so that net is now left out of the trees as well (commit ff9618c).

b49 is b46's netlist laid out with that flow. The mux took 0.19 ns instead
of 0.32 ns, a root gate 0.25 ns instead of 0.31 ns, and 27 buffers instead
of 41 delay the early roots. It routed with no violation, and its ECO kept
the third round: setup +0.802 ns, hold +0.073 ns, and on its final layout

::

  clock: 2 test-clock muxes u_core.u_clock_reset.u_core_test_mux.u_cell u_core.u_clock_reset.u_core_test_mux.u_cell_copy0, 8 root gates
  CLOCK root u_buffer_gate sinks 1354 latest_ns 2.638 at u_core.u_buffer_crossbar.g_channel[2].u_channel.bank_write_data[104]$_DFFE_PP_/CLK
  CLOCK root u_buffer_gate mux_ns 0.194 share 0.350
  CLOCK root u_buffer_gate gate_ns 0.251 share 0.350
  CLOCK root u_buffer_gate trunk_ns 0.437 share 0.600
  CLOCK root u_buffer_gate tree_ns 1.756 share 1.700 over its share
  CLOCK PASS

Two SRAM input pins stayed over their slew margin after the ECO's three
rounds, bank 7's A_BM[33] among them (0.56 ns against the ECO's 0.38 ns).
``signoff run --only parasitics,slack,clocks,electrical`` on b49 passed
slack (57 of 57 items; setup +0.267 ns, hold +0.097 ns) and clocks (15 of
15), and no pin is over its fanout any more. Electrical still failed, on
data nets that the ECO left: bank 7's A_BM[33] and A_BIST_BM[31] over
their slew limits (0.63 ns and 0.80 ns against 0.595 ns in the shift mode
at the slow corner), and two drivers over 300 fF (_54167_/Y 316.6 fF,
load_slew5881/X 307.6 fF). With sign-off's slow-corner parasitics the clock
check reads:

::

  CLOCK root u_buffer_gate sinks 1354 latest_ns 2.736 at u_core.u_buffer_crossbar.g_channel[2].u_channel.bank_write_data[104]$_DFFE_PP_/CLK
  CLOCK PASS

and the other roots end between 2.497 ns (allocator) and 2.649 ns (lane1).

Results
-------

Setup and hold are the flow's worst slack at the slow corner and at the
fast corner's hold. Insertion is the clock check on the routed layout with
the router's extraction. The cell count is that of synthesis.

======  ===========  ============  ===============  ===============  ========  =============================  ======
Layout  RTL          Stage         Setup / TNS      Hold (fast)      Overflow  clk_core insertion (ns)        Cells
======  ===========  ============  ===============  ===============  ========  =============================  ======
b34     main         GDS (b33)     +0.494 / 0       +0.059           2,586     free 2.135, buffer 2.730,      39,061
                                                                               bist 2.557
b35     main         routed        +0.676 / 0       +0.028           2,675     free 2.246, buffer 2.888,      39,061
                                                                               bist 2.839
b36     gates, copy  global route  -1.142 / -78.5   +0.056           2,216     not routed                     39,503
b37     gates, copy  global route  -0.129 / -0.13   -0.042           3,558     not routed                     39,503
b38     gates, copy  routed        -0.668 / -0.70   +0.016           3,127     2.780 to 3.170, see below      39,503
b40     main         routed        +0.289 / 0       +0.059           342       free 2.785, buffer 3.024,      39,061
                                                                               bist 2.854
b41     gates        routed        +0.349 / 0       -0.019           520       2.820 to 3.032, see below      39,813
b42     gates        ECO           +0.654 / 0       +0.086           782       2.796 to 2.966, see below      39,813
b43     main, taps   routed        +0.146 / 0       +0.053           302       free 3.408, buffer 3.551,      39,061
                                                                               bist 3.504
b45     main         ECO           +0.639 / 0       +0.051           257       free 2.672, buffer 2.781,      39,061
                                                                               bist 2.742
b46     gates        ECO           +0.314 / 0       +0.055           608       2.731 to 2.903, see below      39,813
b47     main         ECO           +0.461 / 0       +0.066           191       free 2.609, buffer 2.652,      39,061
                                                                               bist 2.738
b49     gates        ECO           +0.802 / 0       +0.073           576       2.473 to 2.638, see below      39,813
======  ===========  ============  ===============  ===============  ========  =============================  ======

Overflow is that of the first global route, before repair, in tracks. b39
is the floorplan trial of run record backend-8. b44 reached the clock-tree
stage alone.

Insertion of every root, in ns:

======  =====  =====  ======  =====  =====  ======  ======  =====  =========
Layout  free   uas    mirror  lane1  lane0  feeder  buffer  bist   allocator
======  =====  =====  ======  =====  =====  ======  ======  =====  =========
b38     2.924  2.970  2.780   2.866  2.802  2.850   3.072   3.170  2.831
b41     2.900  2.874  2.896   2.895  2.911  2.872   3.032   2.953  2.820
b42     2.853  2.850  2.812   2.842  2.803  2.856   2.891   2.899  2.848
b42     2.865  2.876  2.796   2.835  2.800  2.852   2.966   2.921  2.853
b46     2.843  2.814  2.731   2.779  2.736  2.810   2.903   2.847  2.759
b49     2.529  2.520  2.473   2.597  2.497  2.507   2.638   2.592  2.490
======  =====  =====  ======  =====  =====  ======  ======  =====  =========

The second row of b42 is its final layout, after the ECO, and so are the
rows of b46 and b49. b48 was stopped after its ECO, because the buffer that
the builder put on the PLL pin's net hid the muxes from the clock check.

b38's setup misses are paths of the copied RTL, from lane 1's read FIFO
into the packet buffer's scan observe flop. b42's worst setup path runs
from the register file's address to the control relay's read data, both
on clock trees of their own.

b45 is the main RTL laid out with the flow of commit f6e58a1, on b40's
netlist. It routed with no violation, with every root within the cap
(free 2.696, buffer 2.767, bist 2.774 ns) but with fast-corner hold missed
by 0.257 ns, from the BIST's address register to bank 6's A_BIST_ADDR, which
the repair at global routing had not mended. The ECO's first round mended it,
and its third round was kept: setup +0.639 ns, hold +0.051 ns, and the clock
check on the final layout passes at 2.781 ns. One net's slew stayed over its
limit, 2.67 ns against 2.51 ns at the input of load_slew23077, which the
ECO's three rounds did not mend.

b42 went on through the ECO. Its one round changed 1,756 nets and
routed every net again, met setup by 0.654 ns and hold by 0.086 ns, and left
no routing violation. On its final layout the clock check read:

::

  CLOCK root u_buffer_gate sinks 1354 latest_ns 2.966 at u_core.u_buffer_crossbar.g_channel[0].u_channel.bank_row[14]$_DFFE_PP_/CLK
  CLOCK root u_bist_gate sinks 309 latest_ns 2.921 at u_core.u_memory_bist.memory[1]$_DFFE_PP_/CLK
  CLOCK insertion_max_underated_ns 2.825
  CLOCK PASS

That is 34 ps under the cap.

What was not run
----------------

No layout of this record went to GDS. The sign-off command ran its
parasitics check on b42, b46 and b49, and its slack, clocks and electrical
checks on b46 and b49 alone, so every other figure is the router's. The
bench, the equivalence check and the power check were not run on these
layouts, and the main RTL was not laid out again with the copy of the mux,
which its five loads on the mux output do not call for.
