# Uddevalla-RAID

Uddevalla-RAID is a USB 2.0 high-speed UAS to dual-SATA bridge that mirrors two drives
(RAID-1) or presents them as two disks (JBOD). It is the whole controller of a two-bay
desktop enclosure: a 72-pad chip in IHP SG13G2 at 120 MHz with the USB PHY and the
dual-lane SATA PHY as black boxes, eleven SRAMs and the standard-cell logic between them.

![Routed chip](runs/layout_small.png)

**The design is not signed off.** The chip is laid out to GDS on its final 3,150.24 um die
at 120 MHz, and the sign-off command has run on it in full, in every mode at every corner
(run record signoff-4, layout b32, built by the flow of commit 2739b12). Its verdict is
SIGNOFF OPEN: 27 checks pass, and two stay open. `routing` counts the 52 bond pads on
TopMetal2 as nets above Metal5, which the command's own rule makes a miss though no signal
wire lies above Metal5 (a 'tool:' row, tried again in this run), and `drc` finds only fill
density short in the 800 um windows that hold a PHY black box, which has no layout. Setup,
hold, slew, load, clock slew, LVS, IR drop and the bench pass, and clk_core insertion is
2.821 ns against 3.0 ns. Both power ratios of the project's own check miss by far. The items
that still miss stand in `signoff/pending`, each with its figure, and the table below gives
every target against what was measured and where.

| Target | Specification | Measured | Where from |
|---|---|---|---|
| Setup and hold, every mode and corner | no negative slack | setup +0.554 ns, hold +0.078 ns (57 of 57 items) | sign-off `slack`, run signoff-4 |
| Slew, capacitance and fanout | within Liberty's limits | no pin over in any mode or corner (28 of 28 items) | sign-off `electrical`, run signoff-4 |
| Clock slew at registers | at most 150 ps, typical corner | 63.2 ps (15 of 15 items) | sign-off `clocks`, run signoff-4 |
| Mirrored 4 KB writes at the USB line rate | at least 45 MB/s | 46.9 MB/s | sign-off `bench`, run signoff-4 |
| Bench runs on the RTL | all pass | 12 of 12 | sign-off `bench`, run signoff-4 |
| Line and branch coverage | 90% each | lines 98.1%, branches 97.6% | sign-off `coverage`, run signoff-4 |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 90% (27 of 30) and 90% (18 of 20) | sign-off `mutants`, run signoff-4 |
| Bench on the netlists | passes from random starts | 24 of 24 runs, synthesized and final netlist | sign-off `gatesim`, run signoff-4 |
| Equivalence | proved | the final netlist against the synthesized one (6 of 6 items) and against the RTL (7 of 7; 2 of 29,422 points on random cycles), and the placed netlist in CI | sign-off `equiv`, `rtl`, run signoff-4; `make equivalence` |
| Clock-domain crossings | every crossing listed with its scheme | 28 of 28 | sign-off `crossings`, run signoff-4 |
| Routing | no violation | no violation, open or short; the 52 bond pads on TopMetal2 counted as nets above Metal5 | sign-off `routing`, run signoff-4 |
| DRC and LVS | clean | LVS clean (29 of 29); DRC clean but fill density in the windows that hold a PHY (AFil.g2, M2Fil.h to M5Fil.h) | sign-off `drc`, `lvs`, run signoff-4 |
| Static IR drop | 1.6% at full load | VDD 1.18%, VSS 0.43% | sign-off `ir`, run signoff-4 |
| clk_core insertion delay | at most 3.0 ns, slow corner | 2.821 ns (2.686 ns without the 5% derate) | `make check-clock`, run signoff-4 |
| Idle standard-cell power | at most 15% of full load | 55.3% (14.06 mW against 25.42 mW) | `make check-power`, run signoff-4 |
| JBOD read power, SRAMs included | at most 50% of full load | 79.2% (22.30 mW against 28.17 mW) | `make check-power`, run signoff-4 |
| Four-state reset | no control output unknown | none unknown | `make check-reset`, run signoff-4 |
| Size | about 32,000 cells | 39,028 cells after synthesis (36,699 without buffers and ties) | sign-off `size`, run signoff-4 |
| Utilization, square die | 52% | 51.6% on the final die after routing | `make check-utilization`, run signoff-4 |
| Scan | 8 chains of about equal length | 7 chains of 1,088 flops and one of 1,089, each shifted end to end, each ending on a register with a reset value | `make check-scan`, run signoff-4 |

The figures come from the runs that the last column names; `runs/` holds their records
and short excerpts of the reports. Layout b32 is that of run records backend-6 and
signoff-4, and the commits after 2739b12 change only documents and records.

RTL freeze is declared at commit 9bf4ab0. From there on an RTL change needs a reason from a
report, a review or a failing test. Commit 8a804b9 holds TxValid low and clears the SPI port
until the PLL locks, because the gate-level runs of run signoff-1 failed in the first UTMI
cycles; layouts b14 and b16 carry it, and the gate-level runs pass. Commit 6ab4885 wrote
registers only when their value changes, so that synthesis could gate their clocks, for the
power check of run signoff-1 (idle from 0.579 to 0.516 of full load on a clock-tree layout);
its layout b18 did not close detailed routing, and commit 1fea28c takes it back, so the RTL
of the last commit is that of 8a804b9. Commit a75ee26 changes the bench's microcontroller
model, whose register tasks two processes shared: the four-state workload run on the
netlist failed on it, and now passes.

At freeze the die is derived from 52% utilization of the cells measured on the routed layout
of run signoff-1 (1.028 mm2 with scan, clock tree and repair, 19.3% above synthesis), the
SRAMs and the PHYs (2.064 mm2): the core is 2,449.44 um square, the row and site step nearest
52%, and each side adds 350.4 um for the pad ring and its gap. **The die is 3,150.24 um
square, 9,924,012 um2**, a goal on `die_area_um2` in the limits file. Layouts b14 to b32
are laid out on it.

The chip is one flat level, so flat timing is the sign-off command's own timing of the
whole chip, and no script of the project's stands in for it.

Known weaknesses, found by runs and by reading:

- Idle power is the clock: on layout b30, of 14.06 mW of idle standard-cell power, the
  clock network takes 9.53 mW and the registers, nearly all through their clock pins,
  4.31 mW. The RTL now gives every clk_core unit that can be idle a root gate of its own at
  the PLL pin, and each SRAM wrapper gates its macro's clock by the chip select
  (specification, section on clock gating). No layout has been built from it yet, so the
  power figures above are still those of b32. An earlier trial of whole-unit gates placed
  at the units put their clocks 1.1 to 1.7 ns later, against the insertion cap, which b30
  and b32 meet with 0.18 ns to spare; the root gates are meant to avoid that, which a
  layout still has to show. The core side of the packet bridge stays on the free clock.
- The JBOD ratio cannot reach 50% by clock gating alone: on the layout of run signoff-1 a
  JBOD read at line rate added 7.0 mW over idle and full load 12.2 mW, so even with no idle
  power the ratio would be 57%.
- The router's extraction reads slew below the sign-off command's maximum RC (1.12 times
  the capacitance). The ECO holds SRAM inputs to a margin for it, since one of them broke
  its limit on b30, but judges every other pin by its Liberty limit alone.
- Fill cannot bring four of the 800 um windows beside the SATA PHY to the kit's density
  minimum: Activ and Metal4 in the windows from x 2000 um at y 800 and 1200 um stay at
  24.1%, 22.4%, 24.3% and 22.0% against 25% (run record backend-fill). The PHY is a
  black box, so no fill goes into its footprint, and the routed core beside it has no
  room left at the filler rules' spacing. Those windows are judged for real only once
  the PHYs' own layout is merged. The dense fill that the other short windows take lies
  0.42 um from signal wires, and no timing run extracts it.
- Two of the RTL's 29,422 compare points, lane 0's CRC bits 25 and 28, rest on 20,000
  random cycles in the sign-off command's RTL check, not on a proof.
- An ECO round that touches more than 500 nets routes every net again, and such a round can
  lose setup on new detours; the ECO therefore repairs only what misses, and keeps the best
  of the routed design and its rounds.
- Whether the BIST mode bit's crossing into the packet buffers shows in the functional mode
  depends on the buffering of one net (see the sign-off configuration), so another layout
  may need that crossing listed again.
- The layout has little room left at the bank channels' mouths: with the register enables
  of commit 6ab4885 (taken back) detailed routing no longer closed.
- The SRAM wrappers' capture flops are never clock-gated, because their enable includes the
  untimed test_mode.
- The mirror engine's unit bench updates its allocator stand-in with blocking assignments on
  the clock edge, and passes only because the engine samples after them.
- The chip bench's own tasks (issue, keep_open, wait_us) are static. No run calls one from
  two processes at once; one that did would share its arguments, as the microcontroller
  model's tasks did until commit a75ee26.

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
| `make -k checks` | scan shift, four-state reset, memory BIST, clock, power and utilization checks of the final layout, and the floorplan check on it with its signal layers |
| `make handoff` | the hand-off views of the final layout, each read back (see below) |
| `make signoff` | everything to GDS, then the sign-off command and the checks above |
| `bash .ci/run` | everything that runs on each landing |

Build results go to `build/`, and each flow stage is redone when the content of its
inputs changes. Tool commands and their options live in `tools/`, and every other
script names only the step (synthesis, the router, the simulator).

The chip is one flat level, so flat timing is the sign-off command's own timing of the
whole chip, and no script of the project's stands in for it.

## Hand-off views

`make handoff` writes into `build/handoff/` every view that chip integration takes, from
the final layout: the GDS with seal ring and fill, the LEF abstract, a Liberty model at
the slow, typical and fast corners, the netlists with and without physical-only cells and
the power-connected one, the SPEF of each corner, and the SDC of the modes func, bist and
shift for the final netlist. It then reads each view back and fails when one of them does
not read cleanly. `doc/integration.rst` is the integrator's guide to the chip and to
these views.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | the specification, the interface, the design review table, the integration notes |
| `rtl/` | the chip, one module per file |
| `tb/` | the chip testbench, the PHY models and the reference model |
| `tests/` | unit benches, the PHY view test, the floorplan check and the checks of the final layout |
| `model/murphi/` | protocol models of the mirror engine |
| `views/` | the PHYs' LEF and Liberty, and the script that writes them |
| `constraints/` | the SDC of the modes func, bist and shift |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO, fill and GDS |
| `handoff/` | the scripts of the hand-off views, their read-backs and the pad list |
| `tools/` | the tool include, the synthesis script, the equivalence scripts and the tool notes |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of layout runs, a record of each run that decided something, the layout picture |
