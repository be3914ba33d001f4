# Uddevalla-RAID

Uddevalla-RAID is a USB 2.0 high-speed UAS to dual-SATA bridge that mirrors two drives
(RAID-1) or presents them as two disks (JBOD). It is the whole controller of a two-bay
desktop enclosure: a 72-pad chip in IHP SG13G2 at 120 MHz with the USB PHY and the
dual-lane SATA PHY as black boxes, eleven SRAMs and the standard-cell logic between them.

![Routed chip](runs/layout_small.png)

**The design is not signed off.** The chip is laid out to GDS on its final 3,150.24 um die
at 120 MHz and routes with no violation, and the sign-off command has run on it in full, in
every mode at every corner (run record signoff-2, layout b14 of commit 31b196f). Its verdict
is SIGNOFF FAIL with 23 checks passed: two checks failed that later commits fix (crossings
and clock slew, both passing on layout b16 of commit bbad9f6), and slack, electrical, routing and DRC are open.
The items that still miss stand in `signoff/pending`, each with its figure, and the table
below gives every target against what was measured and where.

| Target | Specification | Measured | Where from |
|---|---|---|---|
| Setup and hold, every mode and corner | no negative slack | b16: setup -0.060 ns at 1 of 20,260 endpoints (slow corner, func and bist), hold met; b14: setup -0.196 ns at 11 endpoints, hold -0.001 ns at 1 | sign-off `slack`, run signoff-2 |
| Slew, capacitance and fanout | within Liberty's limits | b16: 18 pins over the slew limit at the slow corner, all SRAM inputs (worst 1.91 ns against 0.595 ns), 8 outputs over their load limit (worst 380.8 fF against 300 fF); b14: 32 and 9 | sign-off `electrical`, run signoff-2 |
| Clock slew at registers | at most 150 ps, typical corner | b16: met; b14: 11 pins over, worst 237 ps | sign-off `clocks`, run signoff-2 |
| Mirrored 4 KB writes at the USB line rate | at least 45 MB/s | 46.9 MB/s | sign-off `bench`, run signoff-2 |
| Bench runs on the RTL | all pass | 12 of 12 | sign-off `bench`, run signoff-2 |
| Line and branch coverage | 90% each | 98.1% of lines, 97.6% of branches | sign-off `coverage`, run signoff-2 |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 90% (18 of 20) | sign-off `mutants`, run signoff-2 |
| Bench on the netlists | passes from random starts | 24 of 24 runs | sign-off `gatesim`, run signoff-2 |
| Equivalence | proved | the final netlist against the RTL, and the placed netlist in CI | sign-off `equiv`, run signoff-2; `make equivalence` |
| Clock-domain crossings | every crossing listed with its scheme | b16: 29 of 29 with commit abe1ee9; b14: one stale entry | sign-off `crossings`, run signoff-2 |
| Routing | no violation | no violation, open or short; the 52 pad ports on the TopMetal2 bond pads count as nets above Metal5 | sign-off `routing`, run signoff-2 |
| DRC and LVS | clean | LVS clean (29 of 29 items); DRC finds only fill density, in the 800 um windows over the PHY black boxes (AFil.g2 in 4 windows, Metal2 to Metal5 fill in 1 to 5 each); every width, spacing and enclosure rule passes | sign-off `drc`, `lvs`, run signoff-2 |
| Static IR drop | 1.6% at full load | VDD 1.14% (13.6 mV), VSS 0.39%; the PHYs' own current is not counted, since their views give no power | sign-off `ir`, run signoff-2 |
| clk_core insertion delay | at most 3.0 ns, slow corner | b16: 3.117 ns (2.969 ns without the 5% derate); b14: 3.398 ns | `make check-clock`, run signoff-2 |
| Idle standard-cell power | at most 15% of full load | 57.0% on b14 | `make check-power`, run signoff-2 |
| JBOD read power, SRAMs included | at most 50% of full load | 79.5% on b14 | `make check-power`, run signoff-2 |
| Four-state reset | no control output unknown | none unknown | `make check-reset`, run signoff-2 |
| Size | about 32,000 cells | 39,017 cells after synthesis | synthesis at commit 8a804b9, the RTL of the last commit |
| Utilization, square die | 52% | 51.9% on the final die after routing | `make check-utilization`, run signoff-2 |
| Scan | 8 chains of about equal length | 7 chains of 1,088 flops and one of 1,089, each shifted end to end, each ending on a register with a reset value | `make check-scan`, run signoff-2 |

The figures come from the runs that the last column names; `runs/` holds their records
and short excerpts of the reports. Layouts b14 and b16 are those of run records backend-4
and signoff-2.

RTL freeze is declared at commit 9bf4ab0. From there on an RTL change needs a reason from a
report, a review or a failing test. Commit 8a804b9 holds TxValid low and clears the SPI port
until the PLL locks, because the gate-level runs of run signoff-1 failed in the first UTMI
cycles; layouts b14 and b16 carry it, and the gate-level runs pass. Commit 6ab4885 wrote
registers only when their value changes, so that synthesis could gate their clocks, for the
power check of run signoff-1 (idle from 0.579 to 0.516 of full load on a clock-tree layout);
its layout b18 did not close detailed routing, and commit 1fea28c takes it back, so the RTL
of the last commit is that of 8a804b9.

At freeze the die is derived from 52% utilization of the cells measured on the routed layout
of run signoff-1 (1.028 mm2 with scan, clock tree and repair, 19.3% above synthesis), the
SRAMs and the PHYs (2.064 mm2): the core is 2,449.44 um square, the row and site step nearest
52%, and each side adds 350.4 um for the pad ring and its gap. **The die is 3,150.24 um
square, 9,924,012 um2**, a goal on `die_area_um2` in the sign-off configuration, beside the
limits of the specification. Layout b14 is laid out on it.

The chip is one flat level, so flat timing is the sign-off command's own timing of the
whole chip, and no script of the project's stands in for it.

Known weaknesses, found by runs and by reading:

- The JBOD ratio cannot reach 50% by clock gating alone: on the layout of run signoff-1 a JBOD read at line
  rate adds 7.0 mW over idle and full load adds 12.2 mW, so even with no idle power the ratio
  would be 57%. Idle would need whole-unit gates; a trial of such gates for the mirror
  engine, the UAS unit and the lane feeder reached 31% on a clock-tree layout but put the gated units' clocks
  1.1 to 1.7 ns later, against the insertion cap.
- The router's extraction under-reads the slew at SRAM inputs and on long wires against the
  sign-off command's, so repair does not see the electrical misses above.
- Each ECO round routes every net again, and a round can lose a nanosecond of setup on new
  detours; the ECO therefore repairs only a routed design that misses, and keeps the best
  of the routed design and its rounds.
- The workload bench run on the final netlist in four states ends with 7 errors (reads of
  IRQ_STATUS and the rebuild state), though it passes on the RTL and from random starts in
  two states; its cause is not found.
- The layout has little room left at the bank channels' mouths: with the register enables
  of commit 6ab4885 (taken back) detailed routing no longer closed.
- The SRAM wrappers' capture flops are never clock-gated, because their enable includes the
  untimed test_mode.
- The mirror engine's unit bench updates its allocator stand-in with blocking assignments on
  the clock edge, and passes only because the engine samples after them.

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
