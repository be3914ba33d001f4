# Uddevalla-RAID

Uddevalla-RAID is a USB 2.0 high-speed UAS to dual-SATA bridge that mirrors two drives
(RAID-1) or presents them as two disks (JBOD). It is the whole controller of a two-bay
desktop enclosure: a 72-pad chip in IHP SG13G2 at 120 MHz with the USB PHY and the
dual-lane SATA PHY as black boxes, eleven SRAMs and the standard-cell logic between them.

![Placed chip](runs/layout_small.png)

**The design is not signed off.** It is placed and nearly meets setup at placement, and
the testbench passes, but the layout does not route yet and the sign-off command has not
been run in full. RTL freeze has not been declared. The table gives each target against
what has been measured, and where.

| Target | Specification | Measured | Where from |
|---|---|---|---|
| Core clock | 120 MHz (8.333 ns), slow corner, 0.25 ns setup uncertainty | placed WNS -0.07 ns, TNS -0.07 ns, ideal clocks | CI flow at commit f67a06c (run chip-8) |
| Mirrored 4 KB writes at the USB line rate | at least 45 MB/s | 46.9 MB/s | bench run `workload`, commit f67a06c |
| Bench runs on the RTL | all pass | 12 of 12 | sign-off `bench`, commit f67a06c |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 70% (21 of 30), 80% (16 of 20) | sign-off `mutants`, commit f67a06c, run mutants-1 |
| Equivalence of the placed netlist | proved | pad and PHY wiring proved; the core stays undecided | `make equivalence`, commit f67a06c |
| Size | about 32,000 cells | 39,436 cells after synthesis at TRACKED_WRITES = 8 (47,056 at 16) | CI flow at commit f67a06c, run chip-3 |
| Utilization, square die | 52% | 51.2%, die 3,120 x 3,120 um | CI floorplan check at commit f67a06c |
| Scan | 8 chains of about equal length | 8 chains of 1,088 or 1,089 flops | CI floorplan check at commit f67a06c |
| clk_core insertion delay | at most 3.0 ns, slow corner | 3.03 ns (first pass, older placement) | run backend-1 |
| Setup and hold in every mode and corner | no negative slack | setup -0.83 ns, hold -0.07 ns (routing not closed) | run backend-1 |
| Idle standard-cell power | at most 15% of full load | not measured | |
| JBOD read power, SRAMs included | at most 50% of full load | not measured | |
| Static IR drop | 1.6% at full load | not measured | |
| DRC and LVS | clean | not run | |

Open items stand in `signoff/pending`, each with its figure. Runs and their records are
in `runs/`.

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
| `make cts route eco gds` | clock tree, routing, repair of the routed layout, GDS |
| `make check-views` | the PHY views against the interface budgets |
| `make check-floorplan` | the placed chip against the floorplan and scan targets |
| `make equivalence` | the placed netlist against the RTL |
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
| `tests/` | unit benches, the PHY view test, the floorplan check |
| `model/murphi/` | protocol models of the mirror engine |
| `views/` | the PHYs' LEF and Liberty, and the script that writes them |
| `constraints/` | the SDC of the modes func, bist and shift |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO and GDS |
| `tools/` | the tool include, the synthesis script, the equivalence scripts and the tool notes |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of layout runs, a record of each run that decided something, the layout picture |
