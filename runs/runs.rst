Layout runs
===========

Each run below took the chip from synthesis through global placement, scan
stitching, design repair and legalization with ``make place``, which ends
with the checks of ``flow/checks.tcl``. Timing is at the slow corner with
ideal clocks and placement parasitics. Runs up to chip-3 stop before any
timing repair; from chip-4 on, placement repairs setup by sizing and
buffering. Hold figures include the SATA PHY's internal clock latency that the clock tree has
yet to meet. Overflow is that of the last global placement. Routed runs
have records of their own (backend-).

Runs named ``stub-`` replace the mirror engine and the memory BIST with
stand-ins that have their ports and a small register mix, because their RTL
did not exist yet.

======  =========  ========  =========  ========  ========  ===  ==========  =====  =====================
Run     Stage      WNS (ns)  TNS (ns)   Hold      Overflow  DRC  Area (um2)  Util.  Cells after synthesis
======  =========  ========  =========  ========  ========  ===  ==========  =====  =====================
stub-a  placement  -3.16     -480.14    not kept  0.0995    --   2,697,379   51%    26,145
stub-b  placement  -1.55     -254.84    not kept  0.0991    --   2,698,735   51%    26,107
stub-c  placement  -4.11     -356.25    -2.90     0.0996    --   2,699,181   51%    26,241
chip-1  placement  -3.81     -1,796.94  -2.91     0.0987    --   3,338,917   51%    53,070
chip-2  placement  -5.30     -1,475.52  -2.89     0.0990    --   3,131,689   51%    46,491
chip-3  placement  -6.07     -2,217.53  -2.88     0.0996    --   3,139,238   51%    47,056
chip-4  placement  -0.59     -0.92      -2.88     0.0996    --   3,122,615   51%    47,056
chip-5  placement  -1.79     -4.27      -2.94     0.0996    --   3,154,089   50%    47,650
chip-6  placement  -1.10     -17.75     -2.89     0.0994    --   2,993,664   51%    39,656
chip-7  placement  -1.71     -16.48     -2.94     0.1028    --   2,994,547   51%    39,656
chip-8  placement  -0.07     -0.07      -2.94     0.1027    --   2,991,044   51%    39,436
chip-9  placement  0.00      0.00       -2.94     --        --   2,982,556   51%    38,805
b14     placement  -0.05     -0.05      -2.94     0.0973    --   2,992,715   50%    39,017
======  =========  ========  =========  ========  ========  ===  ==========  =====  =====================

Routed layouts
--------------

Layouts from b16 on went through the clock tree and, unless the row says
otherwise, routing, the ECO and GDS on the 3,150.24 um die. WNS is the worst
setup slack and hold the worst hold slack in the functional mode, from the
sign-off command's timing where it ran (``so``) and from the router's timing
after the ECO otherwise (``flow``). TNS was not kept for these runs, only
the endpoint counts that the records give. DRC is the detailed router's
violation count after its last pass. The design area is 3.09 mm2 (52% of the
core) on every layout of the final outline. Numbers with no row (b15, b17)
were not used.

======  ==============  ==================  ==================  ===============  ============  ========================  =========================
Layout  Stage reached   WNS (ns)            TNS                 Hold (ns)        Overflow      DRC                       Record
======  ==============  ==================  ==================  ===============  ============  ========================  =========================
b16     GDS             -0.060 so           1 endpoint          met so           not kept      0                         signoff-2, backend-5
b18     ECO             -1.45 flow          not kept            not kept         not kept      977, then 0 in round 1    signoff-2
b19     routing         +0.29 global route  not kept            not kept         not kept      533, stopped              signoff-2
b20     global route    -1.96 global route  not kept            not kept         not kept      not routed                backend-5
b21     clock tree      not kept            not kept            not kept         not kept      not routed                backend-5
b22     global route    -0.5 to -2.2        not kept            not kept         not kept      not routed                backend-5
b23     routing         -0.5 to -2.2        not kept            not kept         not kept      stopped                   backend-5
b24     GDS             +0.220 so           met                 +0.088 so        not kept      0                         backend-5
b25     ECO             +0.483 flow         met                 +0.048 flow      not kept      7 pins over in the flow   backend-5
b26     GDS             +0.081 so           met                 -0.027 so        not kept      0                         backend-5
b27     clock tree      not kept            not kept            not kept         not kept      not routed                backend-5
b28     ECO on b26      +0.326 flow         met                 -0.0005 so       (b26)         0                         backend-5
b29     ECO on b26      -0.73 lost          not kept            not kept         (b26)         not kept                  backend-5
b30     GDS             +0.554 so           met                 +0.077 so        2,586 tracks  0                         backend-5, signoff-3
b31     ECO, stopped    not kept            not kept            not kept         not kept      not kept                  backend-5
b32     GDS             +0.554 so           met                 +0.0776 so       2,586 tracks  0                         backend-6, signoff-4
======  ==============  ==================  ==================  ===============  ============  ========================  =========================

The overflow of b30 and b32 is that of global routing's final congestion
report (2,586 tracks on 1,620 gcell edges, each with free tracks left, 0.7%
of the die above 100%; read from the rebuild of b32 by the flow of commit
2739b12); the records before b30 did not keep it. The sign-off DRC of b32 failed only on fill density in
18 windows over the PHYs (run signoff-4); b30's sign-off DRC did not finish.

Area is the design area that the placement reports, macros and pads
included, and utilization is its share of the core. The RTL changed between
the runs, so their timing is not comparable.

Layouts from b34 on went past placement. Their timing is the flow's own at
the last stage reached, with propagated clocks: setup at the slow corner and
hold at the fast one. Overflow is that of the first global route, in tracks,
and DRC the violations left by detailed routing. RTL "main" is that of the
main line at commit e98de28, and "gates" the gate-per-unit RTL of commit
d7efef2 merged with the flow ("gates, copy" is a working copy taken before
that commit).

======  ===========  ==============  ========  ========  =======  ========  ===  ==========  =====  =====================
Layout  RTL          Stage           WNS (ns)  TNS (ns)  Hold     Overflow  DRC  Area (um2)  Util.  Cells after synthesis
======  ===========  ==============  ========  ========  =======  ========  ===  ==========  =====  =====================
b35     main         routed          +0.676    0         +0.028   2,675     0    3,092,390   52%    39,061
b36     gates, copy  global route    -1.142    -78.52    +0.056   2,216     --   3,105,612   52%    39,503
b37     gates, copy  global route    -0.129    -0.13     -0.042   3,558     --   3,117,569   52%    39,503
b38     gates, copy  routed          -0.668    -0.70     +0.016   3,127     0    3,106,031   52%    39,503
b39     gates, copy  global route    +0.219    0         -0.084   1,555     --   3,099,507   52%    39,503
b40     main         routed          +0.289    0         +0.059   342       0    3,085,590   52%    39,061
b41     gates        routed          +0.349    0         -0.019   520       0    3,117,879   52%    39,813
b42     gates        ECO             +0.654    0         +0.086   782       0    3,135,268   52%    39,813
b43     main         routed          +0.146    0         +0.053   302       0    3,090,919   52%    39,061
b45     main         ECO             +0.639    0         +0.051   257       0    3,093,991   52%    39,061
b46     gates        ECO             +0.314    0         +0.055   608       0    3,118,249   52%    39,813
b47     main         ECO             +0.461    0         +0.066   191       0    3,089,504   52%    39,061
b49     gates        ECO             +0.802    0         +0.073   576       0    3,128,236   52%    39,813
b50     closure      ECO             +0.378    0         +0.064   2,984     0    3,318,211   53%    48,350
b51     closure      routed          -0.25     -1.06     -0.284   --        0    3,310,345   53%    48,611
b52     frozen       ECO             +0.374    0         +0.052   1,952     0    3,372,256   56%    49,053
b53     mover        ECO             +0.207    0         -0.016   2,377     0    3,409,190   57%    49,420
b54     mover, gate  ECO, stopped    -2.874    -6.54     -0.009   2,245     --   3,405,191   57%    49,648
b55     final        ECO, nets       +0.329    0         +0.074   1,368     0    3,390,567   57%    49,338
b56     final        ECO, margin     +0.329    0         +0.074   1,368     0    3,390,643   57%    49,338
b57     final        ECO, ties       +0.326    0         +0.072   1,368     0    3,390,808   57%    49,338
b58     repairs      ECO, nets       +0.353    0         +0.071   1,579     0    3,381,686   57%    49,131
b59     repairs      ECO, nets       +0.308    0         +0.056   2,608     0    3,383,017   57%    49,131
b60     chirp        ECO, nets       +0.288    0         +0.050   2,787     0    3,375,295   57%    49,106
b61     chirp        ECO, margin     +0.288    0         +0.050   2,787     0    3,375,662   57%    49,106
b62     chirp        ECO, ties       +0.300    0         +0.050   2,787     0    3,375,364   57%    49,106
b63     chirp        ECO, setup      +0.516    0         +0.052   2,787     0    3,384,329   57%    49,106
======  ===========  ==============  ========  ========  =======  ========  ===  ==========  =====  =====================

b39's timing is that of its clock-tree stage, since it was stopped after
its first global route.

From b50 on the RTL is that of the closure work (run record backend-9):
"closure" is the root gates, the two-chunk rebuild and NCQ recovery with
the pass-through, on a core derived from the cells (die 3,210.72 um); from
b52 on the die is the frozen 3,150.24 um. "frozen" adds the tracker gate and
load enables, "mover" the data-in mover with four words in flight, "gate"
the pass-through block's own root gate, and "final" is b52's RTL with that
gate, the 70 um fill strip and the ECO's timing of mode bist; b56 adds the
repair of slew and load with a margin after the ECO, and b57 a tie cell of
their own for tied SRAM inputs, buffers on long input-pad nets and the
fill that keeps the filler rules (run record backend-10). Their
overflow is that of the final global route (GRT-9010), in tracks. b51 kept
its routed design after three ECO rounds that came out worse, and b54 was
stopped in its third ECO round.

"repairs" is the RTL of b57 with six repairs found from the chip's ports,
laid out with PHY views that give each output an earliest change (run
record backend-11). b59 bypasses the tree builder's root buffer on each
trunk end, which took 26 ps off the clock insertion and lost setup at
sign-off, so it is not kept. WNS and hold are the router's; b58 reads
+0.258 and +0.089 ns at sign-off and b59 -0.079 and +0.056 ns.

"chirp" is the RTL of b58 with the chirp filter's count starting in the
first cycle of a new line state, laid out with a clock tree that counts
the time behind the inferred clock gates (run record backend-12). b60 to
b63 share their placement, clock tree and first routing. b61 repairs slew
and load a second time after the ECO, b62 keeps each bank's new tie cell
in its channel fence, and b63 keeps 0.5 ns of setup margin in the ECO.
b63 reads +0.555 and +0.057 ns at sign-off, and b62 missed setup there by
2 ps.

Records
-------

- ``stub-b.rst``: the checks after placement find lockup latches without
  supplies and unbounded scan and reset inputs.
- ``stub-c.rst``: the constraints pass the early sign-off.
- ``chip-1.rst``: the first whole chip holds 53,070 cells, nearly half of
  its registers in the mirror engine.
- ``chip-2.rst``: the mirror engine's write pointer sets the worst paths,
  and the equivalence check compares this run's netlist with the RTL.
- ``chip-4.rst``: timing repair at placement takes the mirror engine's
  30-level paths from -6.07 to met, and leaves a bank read path.
- ``chip-8.rst``: the bank read data reaches its capture flop at the macro
  pins, and placement meets -0.42 ns with 0.35 ns to spare.
- ``backend-1.rst``: the first clock tree, routing, ECO and GDS on the
  chip-2 placement.
- ``chip-9.rst``: wider bank channels, fenced for each pair's own logic,
  and the packet buffers in the west corners take global routing after
  placement from 22,484 tracks of overflow to 810.
- ``backend-2.rst``: with the banks clocked early, the chip-9 placement
  routes with no violation after the sixth pass.
- ``mutants-1.rst``, ``mutants-2.rst``: the mutant check before and after the
  tests for its survivors.
- ``signoff-1.rst``: the first full sign-off run, in every mode at every
  corner, and the project's checks of the same layout.
- ``backend-3.rst``: the ECO's margins for the sign-off timing, and the first
  layout of the final RTL, whose ECO reroute does not close.
- ``backend-4.rst``: the registers behind each inferred clock gate get one
  buffer in place of a balanced tree, repair moves to global routing, and the
  ECO routes every net again and stops once met.
- ``signoff-2.rst``: the full sign-off of layout b14 on the final outline, and
  four of its checks on layout b16 with the split clock-gate buffers.
- ``backend-5.rst``: the capture flops back in their fences, buffers at the
  bank inputs kept in their channels, copies of split clock gates, shorter
  clock trunks, the kit's via resistances in the router's extraction, and an
  ECO that repairs slew and load misses too; layouts b20 to b31.
- ``signoff-3.rst``: the full sign-off of layout b30, cut by the machine's
  shutdown during the design rule check, and the project's checks of the
  same layout.
- ``backend-6.rst``: layout b32, whose ECO holds SRAM inputs to a slew
  margin, and the fill density windows over the PHYs.
- ``signoff-4.rst``: the full sign-off of layout b32, open only on the
  top-layer count of the bond pads and on fill density over the PHYs, and
  the project's checks of the same layout.
- ``handoff-1.rst``: the hand-off views of layout b33, their read-backs, and
  each read-back seen to fail on a bad input.
- ``bist-1.rst``: the memory BIST on the final netlist of layout b33, clean
  and with a stuck bit in one macro of each type, and the check seen to fail.
- ``backend-fill.rst``: dense fill in the density windows that hold a PHY,
  on layout b33, and the windows that still miss 25% beside the SATA PHY.
- ``backend-7.rst``: a trunk for every root gate of clk_core, found by query,
  and the roots balanced; layouts b35 to b49, of which b49, with a gate per
  unit, ends its latest register 2.638 ns after the PLL pin.
- ``backend-8.rst``: the passing nets that overflowed the middle bank
  channels' ends, and channels of 170, 200, 230 and 170 um that take them.
- ``backend-9.rst``: the closure RTL on the frozen outline, power by layout,
  the three attempts on the JBOD ratio, the ECO at 56 to 57% and layout b55.
- ``mutants-3.rst``: the mutant draw of the closure RTL and its survivors.
- ``signoff-5.rst``: the full sign-off of layout b55, and the timing checks of
  layout b56.
- ``backend-10.rst``: layout b57, the fill that keeps the filler width and
  space rules, tied SRAM inputs and long pad nets, and three attempts on the
  utilization.
- ``mutants-4.rst``: cases for the survivors of the closure draw, 25 of 30.
- ``signoff-6.rst``: the full sign-off of layout b57, and the run of ``make
  signoff`` from a clean checkout.
- ``signoff-7.rst``: SIGNOFF PASS on layout b57 with the lane clock bench.
- ``backend-11.rst``: layout b58, six repairs from the chip's ports and PHY
  views with each output's earliest change, and the clock insertion lost.
- ``signoff-8.rst``: the full sign-off of layout b58, which ended on an LVS
  time-out.
- ``backend-12.rst``: layouts b60 to b63, a clock tree that counts the time
  behind the inferred gates, ties kept in the channel fences and a wider
  setup margin in the ECO.
- ``signoff-9.rst``: the full sign-off of layout b63 from a clean checkout.
