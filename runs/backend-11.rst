backend-11: repairs and the PHYs' earliest output change, layout b58
====================================================================

Layout b58 is the flow of commit 1aee9dc run from synthesis to GDS at four
threads. Its RTL carries six repairs found from the chip's ports: the bulk
endpoints after a core reset, the link's receive state across a lane
restart, the chirp filter, PT_STATUS of a PIO data-in pass-through,
ANSWER_STATUS's unlisted bits and the sense code of a write that reaches no
drive in service. The PHY views now give every output an earliest change
beside its latest-valid time, so hold at the chip's PHY receive ports is
timed. Synthesis gives 49,131 cells (49,338 on b57).

The PHY views and hold
----------------------

Each PHY output arc now has two rising-edge arcs from its clock: the
latest-valid time as before and an earliest change of 0 ns after
``clk_utmi`` for the UTMI outputs and ``pll_lock``, and the internal dword
clock latency plus 0 ns for the SATA dword outputs (3.0, 1.9 and 1.3 ns at
the slow, typical and fast corners). The two arcs carry a Liberty mode
each, because the timer took both figures from the first of two untagged
arcs. With ideal clocks the fast corner's hold slack at the UTMI receive
flops was 0.036 ns, before any clock tree. On the routed layout hold repair
ran at every stage with the new arcs (2,982 hold buffers after the clock
tree, 1,398 at global routing, 872 after the ECO), and the sign-off
command's hold slack is the figure in the table below.

The floorplan and placement stamps did not read the views, so a change of
the views alone left the layout as it was. They read them now.

Crossings
---------

Two function-mode entries of the sign-off configuration matched no crossing
on b58: the BIST registers into the port A clock gates of the packet
buffers, and port A's read data into the BIST compare. Function mode's case
analysis holds the port A clock mux select at 0. On b58 the buffered net at
that pin also drives the gating of the BIST selects and the compare's
enable, so the sign-off search finds those paths held; on b57 that gating
hung on another buffer of ``bist_mode``. Both entries are gone, and the
crossing check passes 28 of 28 on b58.

Clock insertion
---------------

The clock trees of b58 end later than b57's. The flow balances every root
to the latest, and the latest is now the crossbar's tree, whose builder put
a root buffer behind the trunk end that b57's tree did not have:

=======  =============================  ===========================  ==========================
Layout   Trees at the clock tree stage  Router, routed (latest sink)  Sign-off extraction
=======  =============================  ===========================  ==========================
b57      2.363 to 2.441 ns               2.724 ns                     2.809 ns
b58      2.619 to 2.697 ns               2.932 ns                     3.041 ns
b59      2.539 to 2.590 ns               2.869 ns                     3.015 ns
=======  =============================  ===========================  ==========================

b59 bypassed the builder's root buffer on every trunk end (nine trees).
It took 26 ps off the insertion at sign-off, not enough for the 3.0 ns cap,
and left one setup miss of 0.079 ns from ``response_bank[0]`` into the
crossbar's read data that the router's timer did not see (0.308 ns there),
so it is not kept. The latest sink of b58 sits behind the crossbar's
tree, seven levels deep, then an inferred clock gate and its buffer
(0.40 ns together). The insertion stays open with its figure.

Results
-------

::

  9_eco_nets: func_slow setup worst 0.353
  9_eco_nets: func_fast hold worst 0.071
  eco: round 3 ends met with no routing violation
  eco_nets: 991 tied SRAM inputs given a tie cell of their own
  eco_nets: 10 input pad nets buffered at the core's edge
  CLOCK insertion_max_ns 3.041 at u_core.u_buffer_crossbar.g_channel[0].u_channel.bank_write_data[71]$_DFFE_PP_/CLK
  POWER idle_std_cell_ratio 0.145 (at most 0.15)
  POWER jbod_read_core_ratio 0.580 (at most 0.50)
  UTILIZATION utilization_pct 56.5 (target 52, within 3 points)

======================  =============  =============
Figure                  b57            b58
======================  =============  =============
Cells after synthesis   49,338         49,131
Design area (um2)       3,390,808      3,381,686
Setup, router (ns)      0.326          0.353
Hold, router (ns)       0.072          0.071
Setup, sign-off (ns)    0.214          0.258
Hold, sign-off (ns)     0.087          0.089
Insertion, sign-off     2.809 ns       3.041 ns
======================  =============  =============

The sign-off figures of b58 are those of its full sign-off (run record
signoff-8) and the project's checks after it. The same figures came from a
run of the slack, electrical, clocks, crossings and constrained checks on
the layout that this flow gave from the same RTL, views and scripts before
they were committed; the clean rebuild gave every stage's figures again.
b59's figures come from such a run on its own layout.
