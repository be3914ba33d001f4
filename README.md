# Uddevalla-RAID

Uddevalla-RAID is a USB 2.0 high-speed UAS to dual-SATA bridge that mirrors two drives
(RAID-1) or presents them as two disks (JBOD). It is the whole controller of a two-bay
desktop enclosure: a 72-pad chip in IHP SG13G2 at 120 MHz with the USB PHY and the
dual-lane SATA PHY as black boxes, eleven SRAMs and the standard-cell logic between them.

![Routed chip](runs/layout_small.png)

**The design is not signed off.** The chip is laid out to GDS at 120 MHz and routes with
no violation, and the sign-off command has run on it in full, in every mode at every
corner (run record signoff-1): 20 checks passed, among them LVS, and its verdict is
SIGNOFF FAIL. The items that still miss stand in `signoff/pending`, each with its figure,
and the table below gives every target against what was measured and where. RTL freeze
is declared below.

| Target | Specification | Measured | Where from |
|---|---|---|---|
| Setup and hold, every mode and corner | no negative slack | setup -0.152 ns at 9 of 20,259 endpoints (slow corner, func and bist); hold met at every corner | sign-off `slack`, run signoff-1 |
| Slew, capacitance and fanout | within Liberty's limits | 38 pins over the slew limit at the slow corner (worst 3.67 ns against 2.51 ns), one output at 322 fF against 300 fF | sign-off `electrical`, run signoff-1 |
| Mirrored 4 KB writes at the USB line rate | at least 45 MB/s | 46.9 MB/s | sign-off `bench`, run signoff-1 |
| Bench runs on the RTL | all pass, under 40 s together | 12 of 12, 30 to 36 s | sign-off `bench`, run signoff-1 and commit 6d148ae |
| Line and branch coverage | 90% each | 98.1% of lines, 97.6% of branches | sign-off `coverage` on the bench of commit 6d148ae |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 90% (18 of 20) | sign-off `mutants`, runs mutants-2 and signoff-1 |
| Bench on the netlists | passes from random starts | fails: the USB PHY model sees TxValid in the first UTMI cycles | sign-off `gatesim`, run signoff-1 |
| Equivalence of the placed netlist | proved | proved, pads, PHY wiring and core | `make equivalence` in CI |
| Clock-domain crossings | every crossing listed with its scheme | all listed; structure and crossings pass on the final RTL's netlist | sign-off `crossings`, run backend-3 |
| Routing | no violation | no violation, open or short; the 52 pad ports on the TopMetal2 bond pads count as nets above Metal5 | sign-off `routing`, run signoff-1 |
| DRC and LVS | clean | LVS clean (29 of 29 items); DRC finds only fill density: the 800 um windows over the PHY black boxes (AFil.g2, M2Fil.h to M5Fil.h, 2 to 4 windows each) and GFil.i at the PHYs' GatPoly no-fill markers, which commit d7b45bc removes | sign-off `drc`, `lvs`, run signoff-1 |
| clk_core insertion delay | at most 3.0 ns, slow corner | 4.34 ns (4.13 ns without the 5% derate) | `make check-clock`, run signoff-1 |
| Idle standard-cell power | at most 15% of full load | 55.9% | `make check-power`, run signoff-1 |
| JBOD read power, SRAMs included | at most 50% of full load | 79.1% | `make check-power`, run signoff-1 |
| Static IR drop | 1.6% at full load | not measured: the PHY views have no supply pins | sign-off `ir`, run signoff-1 |
| Size | about 32,000 cells | 39,052 cells after synthesis at TRACKED_WRITES = 8, its lower end | synthesis at commit 9bf4ab0 |
| Utilization, square die | 52% | 52.9% on the 3,120 um die after routing; 49.9% placed on the final 3,150.24 um die | `make check-utilization`, run signoff-1; CI floorplan check |
| Scan | 8 chains of about equal length | 7 chains of 1,088 flops and one of 1,089, each shifted end to end | `make check-scan`, run signoff-1 |

The figures come from the runs that the last column names; `runs/` holds their records
and short excerpts of the reports. Run signoff-1 judged the layout that the flow of commit
ba1916a built from the RTL of commit 501bcb5. The commits after it add the crossing
entries that it found missing, qualify one register read that it found unsynchronized
(9bf4ab0), repair the routed layout with more margin, fill the GDS with the project's own
fill and fix the die outline. The first layout of the final RTL (run backend-3) passed
the sign-off structure and crossings checks, but its ECO reroute did not close.

RTL freeze is declared at commit 9bf4ab0. From there on an RTL change needs a reason from a
report, a review or a failing test. At freeze the die is derived from 52% utilization of
the cells measured on the routed layout of run signoff-1 (1.028 mm2 with scan, clock tree
and repair, 19.3% above synthesis), the SRAMs and the PHYs (2.064 mm2): the core is
2,449.44 um square, the row and site step nearest 52%, and each side adds 350.4 um for the
pad ring and its gap. **The die is 3,150.24 um square, 9,924,012 um2.** The flow places
the chip on this outline (49.9% placed, floorplan check in CI), and a layout on it routes
with no violation (setup -0.50 ns and hold -0.09 ns on the router's extraction before
repair), but its ECO reroute does not close (run backend-3). Run signoff-1 judged the
earlier 3,120 um outline.

## Building

You need the IHP SG13G2 kit (`PDK_ROOT`), the open tools, and the four tools that
`tools/README.rst` lists with their versions and the step each one runs. You also need
the sign-off command `signoff`, which judges every result and is the only sign-off of
this design: only its verdict SIGNOFF PASS means signed off.

| Command | What it does |
|---|---|
| `make unit` | unit testbenches of each block |
| `make bench` | the chip testbench, all twelve runs |
| `make model` | the Murphi models of the mirror protocol (needs Debian's `rumur`) |
| `make place` | synthesis, floorplan, scan, power grid and placement, then the flow checks |
| `make cts global-route route eco gds` | clock tree, routing, repair of the routed layout, GDS |
| `make check-views` | the PHY views against the interface budgets |
| `make check-floorplan` | the placed chip against the floorplan and scan targets |
| `make equivalence` | the placed netlist against the RTL |
| `make -k checks` | scan shift, four-state reset, clock, power and utilization checks of the final layout |
| `make signoff` | everything to GDS, then the sign-off command and the checks above |
| `bash .ci/run` | everything that runs on each landing |

Build results go to `build/`, and each flow stage is redone when the content of its
inputs changes. Tool commands and their options live in `tools/`, and every other
script names only the step (synthesis, the router, the simulator).

The chip is one flat level, so flat timing is the sign-off command's own timing of the
whole chip, and no script of the project's stands in for it.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface, the design review table |
| `rtl/` | the chip, one module per file |
| `tb/` | the chip testbench, the PHY models and the reference model |
| `tests/` | unit benches, the PHY view test, the floorplan check and the checks of the final layout |
| `model/murphi/` | protocol models of the mirror engine |
| `views/` | the PHYs' LEF and Liberty, and the script that writes them |
| `constraints/` | the SDC of the modes func, bist and shift |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO, fill and GDS |
| `tools/` | the tool include, the synthesis script, the equivalence scripts and the tool notes |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of layout runs, a record of each run that decided something, the layout picture |
