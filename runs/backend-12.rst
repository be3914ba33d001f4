backend-12: the clock insertion won back, layouts b60 to b63
============================================================

Layout b63 is the flow of commit 81c65dd run from synthesis to GDS at four
threads. Its RTL is b58's with the chirp filter's count starting in the
first cycle of a new line state, so that host chirps of 5 cycles count with
fast timers. Synthesis gives 49,106 cells. Four layouts led to it, each
judged by the sign-off command's slack, electrical, clocks, crossings and
constrained checks on its own extraction.

Clock insertion
---------------

The clock-tree step told the tree builder to ignore the time behind the
design's own clock gates. A clock gate that synthesis inferred was then
balanced as a register, although the gate and its buffer (about 0.35 ns)
come after its clock pin. The crossbar's registers are nearly all gated,
so its tree ended 0.5 ns after every other one, and the balancing step
delayed every other root to it. The step now prints each tree's end before
that padding. On b58's placement:

=============  ========================  ========================
Tree           Ignoring gates (ns)       Counting gates (ns)
=============  ========================  ========================
crossbar       2.641                     2.214
others         1.334 to 2.110            1.204 to 2.079
after padding  2.619 to 2.697            2.158 to 2.227
=============  ========================  ========================

The reason for ignoring the gates was the banks: counting the time behind
them had put two extra levels in front of each bank's clock pin. The bank
entries are now off the tree while it is built and are clocked from the
trunk end afterwards, so that reason is gone. On the same placement the
clock-tree stage met setup by 0.011 ns instead of missing it by 0.645 ns,
with 2,756 hold buffers instead of 2,982.

On b63 the trees end at 2.33 to 2.41 ns after the PLL pin by the placement
estimate, with 45 padding buffers (69 on b58). The project's clock check
reads, with the sign-off command's extraction of b63 (2.758 ns on b60)::

  CLOCK root u_buffer_gate sinks 1354 latest_ns 2.620 at u_core.u_buffer_crossbar.g_channel[3].u_channel.bank_write_data[124]$_DFFE_PP_/CLK
  CLOCK root u_buffer_gate tree_ns 1.787 share 1.700 over its share
  CLOCK root u_bist_gate sinks 309 latest_ns 2.659 at u_core.u_memory_bist.bist_address[82]$_DFF_P_/CLK
  CLOCK insertion_max_ns 2.659 at u_core.u_memory_bist.bist_address[82]$_DFF_P_/CLK
  CLOCK skew_ns 1.059
  CLOCK PASS

Gated clock pins are now reached earlier than ungated registers, so a path
from an ungated register into a gated one has less time. The worst of
these is the next section's path.

What the new layouts found
--------------------------

b60 carried the clock-tree change alone. Its sign-off timing passed, and
two other checks failed:

- A lane 0 read FIFO register drove 314 fF against its 300 fF limit. The
  repair after the ECO had buffered the net, but it judged the changed net
  by estimates, and the router laid it out longer (280 fF in the router's
  extraction). The stage now repairs slew and load a second time on the
  extracted wires, which touched 4 to 38 nets.
- Two function-mode crossings from the BIST registers into the packet
  buffers' port A were unlisted again. Their entries had been removed for
  b58, whose buffering held them constant by the case analysis. They are
  listed again.

On b61 a bank's mask pin read 1.16 ns of slew at sign-off (limit 0.595 ns)
behind 1.2 mm of wire. The second repair had buffered its tie net, whose
tie cell stood 376 um from the pin. The ECO puts a tie beside each tied
SRAM input, but legalization moved the cells out of the channel fences
between the banks: on b58 221 of 991 new ties stood over 300 um from their
pins, and on b61 215 of 996. A bank's tie now joins its channel's fence.
On b62, 903 of 996 stand within 40 um of their pins and the rest within
100 um.

On b62 one path missed setup at sign-off by 2 ps, from bank 0's response
register into bit 45 of the crossbar's read data. It runs 7 ns through
weak cells on long wires (a buf_1 with 208 fF, a nand4_1 with 68 fF), and
the router's timing gave it 0.439 ns, since the sign-off extraction reads
1.12 times the capacitance and the slews compound along such a path. The
ECO kept 0.3 ns of setup margin; it now keeps 0.5 ns. Only 16 endpoints of
b62 had less than that, and on b63 the ECO ended met in its third round.

Results
-------

=======================  ==========  ==========  ==========  ==========  ==========
Figure                   b58         b60         b61         b62         b63
=======================  ==========  ==========  ==========  ==========  ==========
Setup, router (ns)       0.353       0.288       0.288       0.300       0.516
Hold, router (ns)        0.071       0.050       0.050       0.050       0.052
Setup, sign-off (ns)     0.258       met         met         -0.002      0.555
Hold, sign-off (ns)      0.089       met         met         met         0.057
Electrical, sign-off     28 of 28    25 of 28    19 of 28    28 of 28    28 of 28
Crossings, sign-off      28 of 28    27 of 28    30 of 30    30 of 30    30 of 30
Insertion, sign-off      3.041 ns    2.758 ns    --          --          2.659 ns
Design area (um2)        3,381,686   3,375,295   3,375,662   3,375,364   3,384,329
=======================  ==========  ==========  ==========  ==========  ==========

Router figures are those of the stage after the ECO. b60 to b62 were not
timed in full at sign-off beyond the checks named above, and their
insertion was read on b60 alone. b63's sign-off figures are those of its
full sign-off (run record signoff-9).

The ECO's first round on b63 touched 4,664 nets and routed every net again,
which the 0.5 ns margin asked for. Global routing left 2,787 tracks of
overflow on gcell edges with free tracks (1,579 on b58), and detailed
routing ended with no violation.
