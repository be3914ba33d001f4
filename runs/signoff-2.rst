signoff-2: the full sign-off of the final outline
=================================================

The sign-off command ran in full, every mode at every corner, on layout b14:
the RTL of commit 8a804b9 laid out by the flow of commit 7f12845 on the
3,150.24 um die, with the pending list of commit 31b196f. The flow built it
from synthesis to GDS in one pass (run record backend-4). The routed design
met setup by 0.47 ns and hold by 0.00 ns on the router's extraction with no
routing violation, so the ECO left it as it was. The run wrote
``runs/signoff.csv``, and its verdict was SIGNOFF FAIL: 23 checks passed,
crossings and clocks failed, and routing, DRC, slack and electrical stayed
open. The project's checks ran on the same layout with the
command's extracted parasitics. A second layout, b16, took b14's placement
through the clock tree of commit bbad9f6, and four checks of the command
(``--only parasitics,clocks,slack,electrical``) and the crossings check ran
on it.

Checks
------

=============  ==========  ===================================================================
Check          Result      Figures and notes
=============  ==========  ===================================================================
lock           pass        the locked limits, the die area goal among them
design         pass
size           pass        39,017 cells after synthesis
structure      pass        three lockup latches listed
placement      pass
antenna        pass        the pads', bond pads' and PHYs' inputs have no antenna area in
                           their LEF and were not checked
bench          pass        12 runs, mirror_write_mbps 46.9
grid           pass        11 of 11, the PHYs' core straps included
crossings      fail        28 of 29: one entry named the OUT buffer's BIST compare, which
                           this synthesis does not keep; fixed in commit abe1ee9, and 29 of
                           29 pass on b16
parasitics     pass
electrical     open        32 pins over the slew limit at the slow corner, worst 2.20 ns
                           against 0.595 ns at bank 6's A_BIST_ADDR[8]; 9 pins over their
                           capacitance limit, worst 622.5 fF against 600 fF
slack          open        setup -0.196 ns at 11 of 20,259 endpoints (slow corner, func
                           and bist, u_lane0.u_control.failed to
                           u_mirror_engine.chunk_good[20]); hold -0.001 ns at one endpoint
                           (fast corner, the tag context's A_ADDR[2])
equiv          pass        with scan_en and test_mode at 0
corners        pass
coverage       pass        98.1% of lines, 97.6% of branches
exceptions     pass
clocks         fail        11 register clock pins over 150 ps of slew at the typical
                           corner (worst 237 ps); fixed in commit bbad9f6, and 15 of 15
                           pass on b16
constrained    pass
sdc            pass
routing        open        no violation, open or short; the 52 pad ports on TopMetal2 bond
                           pads count as nets above Metal5
gatesim        pass        24 of 24 runs, on the synthesized and the final netlist
macros         pass        41 of 41
power          pass        the workload's activity, the PHYs' own power not counted
mutants        pass        27 of 30 and 18 of 20 in control logic
ir             pass        VDD 1.14% (13.6 mV) and VSS 0.39% at full load, against 1.6%
rtl            pass
drc            open        only fill density, in the 800 um windows over the two PHY black
                           boxes: AFil.g2 in 4 windows, M2Fil.h in 5, M3Fil.h and M4Fil.h
                           in 4, M5Fil.h in 1; 7,343 s
lvs            pass        29 of 29 items; 4,136 s
goals          pass        die_area_um2 9,924,012 and mirror_write_mbps
=============  ==========  ===================================================================

The project's checks
--------------------

=================  ======  =====================================================
Check              Result  Figures
=================  ======  =====================================================
scan shift         pass    7 chains of 1,088 flops and one of 1,089, 8,705 in all
four-state reset   pass    every output pad and PHY control pin known after
                           reset; spi_miso is left out until the first frame
clock insertion    fail    3.398 ns at bank 0's A_BIST_CLK (3.236 ns without
                           the 5% derate), earliest 1.808 ns, limit 3.0 ns
power              fail    idle 57.0% of full load (limit 15%), JBOD read 79.5%
                           (limit 50%); full load 25.7 mW of core power
utilization        pass    51.9% (standard cells 1.043 mm2, SRAMs and PHYs
                           2.064 mm2, core 5.991 mm2)
=================  ======  =====================================================

The power figures come from bench runs on the final netlist in four states.
The idle and jbod_read runs pass on this netlist; the workload run ends with
7 errors in four states (it passes in the RTL run and in the command's
gate-level runs from random starts), so its activity is close to the
workload's but not exact.

b16
---

b16 has the same netlist and placement as b14, with the gate registers
split into groups by distance and the tree built from strong cells only.
The six more checks are structure, placement, grid, antenna, equiv and
macros.

===================  ============================  ============================
Check                b14                           b16
===================  ============================  ============================
clocks               fail, 11 pins over 150 ps     pass, 15 of 15
slack, setup         -0.196 ns, 11 endpoints       -0.060 ns, 1 endpoint
slack, hold          -0.001 ns, 1 endpoint         met
electrical, slew     32 pins (slow corner)         18 pins (slow corner)
electrical, load     9 pins                        8 pins
crossings            28 of 29                      29 of 29 (with commit abe1ee9)
routing              top_layer only                top_layer only
six more checks      pass                          pass
clk_core insertion   3.398 ns                      3.117 ns (2.969 ns underated)
===================  ============================  ============================

b16's worst setup path runs from u_buffer_crossbar.response_bank[9] to
rsp_read_data[220]. Its slew misses are at bank inputs (A_WEN, A_ADDR and
A_BIST_ADDR), whose limit is 0.595 ns at the slow corner, and the worst load
is u_memory_bist.bist_address[32] at 380.8 fF against 300 fF. The router's
own extraction put these pins under the repair's aim, so the repair never
saw them.

Not run on b16: DRC, LVS, the bench on its netlist, power and IR, and the
project's checks other than the clock insertion. b16 has b14's netlist,
so the checks of the RTL and the synthesized netlist carry over.

b18 and b19
-----------

b18 laid out commit 6ab4885, whose RTL writes registers only when their
value changes so that synthesis can gate them (1,214 gates for 6,741 bits,
from 1,115 for 6,191; 39,469 cells). On a clock-tree layout of that RTL the
power check read idle at 51.6% of full load and JBOD reads at 76.7%. Its
detailed routing did not close (977 violations after the sixth pass, where
b14 and b16 closed), and the ECO's rerouted rounds ended at -1.45 ns, then
with 2,260 and 2,314 violations. The flow now keeps the best of the routed
design and the rounds (commit d47989c): run again with it on b18, the ECO
scored the routed design and rounds 2 and 3 below round 1 for their routing
violations and kept round 1, with no violation and setup at -1.45 ns.
Commit 1fea28c takes the RTL change back.

b19 took b18's placement through a flow that barred the weakest buffers and
inverters from repair, since b18's worst path after the ECO ran through ten
slew buffers of sizes 1 and 2 on one BIST address net. Setup after global
routing improved from -0.07 ns to +0.29 ns, but detailed routing stopped
with 533 violations, so the change was dropped.
