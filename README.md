# Uddevalla-RAID

Uddevalla-RAID is a USB 2.0 high-speed UAS to dual-SATA bridge that mirrors two drives
(RAID-1) or presents them as two disks (JBOD). It is the whole controller of a two-bay
desktop enclosure: a 72-pad chip in IHP SG13G2 at 120 MHz with the USB PHY and the
dual-lane SATA PHY as black boxes, eleven SRAMs and the standard-cell logic between them.

![Routed chip](runs/layout_small.png)

**The sign-off command gives SIGNOFF PASS on layout b63, and two targets that the
project's own checks judge are missed.** Layout b63 is the chip of this commit's RTL and
flow, laid out to GDS on the 3,150.24 um die of RTL freeze at 120 MHz: every clk_core
unit that can be idle has a root clock gate at the PLL pin, the rebuild keeps two chunks
in flight, the lanes recover from NCQ errors with READ LOG EXT, and the register port has
an ATA pass-through. Its RTL carries the repairs found from the chip's ports (the bulk
endpoints after a core reset, a lane's receive state across a restart, the chirp filter
with normal and with fast timers, PT_STATUS of a PIO data-in pass-through,
ANSWER_STATUS's unlisted bits and the write error of a write that reaches no drive in
service), each with a bench case that failed before it, and the PHY views give each
output an earliest change, so that hold is timed at the PHY receive ports. `make
signoff` ran in a fresh clone of commit 2ddd844, whose build started empty (run record
signoff-9): the sign-off command passed all 30 of its checks, DRC and LVS among them.
The mutant bar is met with a second bench that checks each lane's clock during link
bring-up; the chip bench alone catches 25 of 30, which would miss the bar at a release.
The project's checks pass scan, reset, memory BIST and the clock insertion cap (2.659 ns
against 3.0), and miss the JBOD power ratio (58.0% against 50%) and the utilization
(56.5% against 52%). Each miss stands in `signoff/pending` with its figure, cause and
attempts. The table gives every target against what was measured and where.

| Target | Specification | Measured | Where from |
|---|---|---|---|
| Setup and hold, every mode and corner | no negative slack | all 57 items met; setup slack 0.555 ns, hold 0.057 ns, hold timed at the PHY receive ports against each output's earliest change | sign-off `slack`, run signoff-9 |
| Slew, capacitance and fanout | within Liberty's limits | 28 of 28 items met | sign-off `electrical`, run signoff-9 |
| Clock slew at registers | at most 150 ps, typical corner | 15 of 15 items met | sign-off `clocks`, run signoff-9 |
| Mirrored 4 KB writes at the USB line rate | at least 45 MB/s | 47.0 MB/s, with the rebuild at 70.5 MB/s (floor 56.8) | sign-off `bench`, run signoff-9 |
| JBOD reads at the line rate | at least 45 MB/s for the power ratio | 47.8 MB/s | sign-off `bench`, run signoff-9 |
| Bench runs on the RTL | all pass | 12 of 12 | sign-off `bench`, run signoff-9 |
| Line and branch coverage | 90% each | lines 97.6%, branches 97.1% | sign-off `coverage`, run signoff-9 |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30) and 80% (16 of 20) with the lane clock bench; 83.3% (25 of 30) by the chip bench alone, which binds at a release | sign-off `mutants`, run signoff-9; run record mutants-4 |
| Bench on the netlists | passes from random starts | 24 of 24 runs, synthesized and final netlist | sign-off `gatesim`, run signoff-9 |
| Equivalence | proved | final against synthesized netlist, 6 of 6 items; RTL against the netlist, 7 of 7; the placed netlist against the RTL, top and core, proved in CI | sign-off `equiv`, `rtl`, run signoff-9; `make equivalence` |
| Clock-domain crossings | every crossing listed with its scheme | 30 of 30, every one bounded | sign-off `crossings`, `constrained`, run signoff-9 |
| Routing | no violation, signals on Metal1 to Metal5 | no violation, open or short; every signal wire and via on Metal1 to Metal5, the 72 port pins on their bond pads | sign-off `routing`, run signoff-9; `make check-routed-floorplan` |
| DRC and LVS | clean, no waiver | DRC clean, fill density and the fill rules included; LVS 29 of 29 | sign-off `drc`, `lvs`, run signoff-9 |
| Static IR drop | 1.6% at full load | VDD 1.50%, VSS 0.52%, at the full load with the rebuild at 70 MB/s | sign-off `ir`, run signoff-9 |
| clk_core insertion delay | at most 3.0 ns, slow corner | 2.659 ns with the sign-off command's extraction | `make check-clock`, run signoff-9; run record backend-12 |
| Idle standard-cell power | at most 15% of full load | 14.4% (4.93 mW against 34.14 mW) | `make check-power`, run signoff-9 |
| JBOD read power, SRAMs included | at most 50% of full load | **missed**: 58.0% (19.99 mW against 34.47 mW) | `make check-power`, run signoff-9 |
| Four-state reset | no control output unknown | none unknown | `make check-reset`, run signoff-9 |
| Memory BIST on the final netlist | every memory passes, a stuck bit is found | 11 of 11 pass; each stuck bit reported in exactly its memory | `make check-bist`, run signoff-9 |
| Size | about 32,000 cells (planned 39,000) | 49,106 cells after synthesis (49,073 counted by the sign-off command) | sign-off `size`, run signoff-9; specification, section on size |
| Utilization, square die | 52%, die fixed at RTL freeze | **missed**: 56.5% on the frozen die | `make check-utilization`, run signoff-9; run record backend-10 |
| Scan | 8 chains of about equal length | 8 chains of 1,382 and 1,383 flops, 11,057 in all, each shifted end to end | `make check-scan`, run signoff-9 |

The figures come from the runs that the last column names, on layout b63 (run records
backend-12 and signoff-9, whose power and clock figures read the sign-off command's
extraction); `runs/` holds their records and short excerpts of the reports. Layout b63
is the flow of commit 81c65dd, rebuilt from an empty build folder in a fresh clone; the
later commits change only the run figures file, documents, records, the open items and
the layout picture.

RTL freeze was declared at commit 9bf4ab0, and its outline still holds. After it, the RTL
changed for the reasons the specification and the run records give: commit 8a804b9 holds
TxValid low and clears the SPI port until the PLL locks (gate-level runs of run
signoff-1); the closure work added the root clock gates and load enables for the power
ratios, the two-chunk rebuild so that full load uses the lanes' remaining bandwidth, and
NCQ error recovery and the pass-through, the design review's last two open cases. Each of
these changes was reviewed once more against the requirements and the specification
(design review, reviews of the closure changes). The chip grew from 39,061 to 49,131 cells
after synthesis, against the requirements' estimate of about 32,000 and the planned
39,000 (specification, section on size), so on the frozen die its utilization is 56.5%
against 52%. Three attempts to take area out (synthesis for area, shared tie cells, a
smaller hold margin) each gave at most 0.3 points (run record backend-10).

The die is 3,150.24 um square, 9,924,012 um2, a goal on `die_area_um2` in the limits
file. Layouts b14 to b32 and b52 to b63 are laid out on it.

The chip is one flat level, so flat timing is the sign-off command's own timing of the
whole chip, and no script of the project's stands in for it.

Known weaknesses, found by runs, reviews and by reading:

- JBOD reads take 58.0% of full-load power. What a JBOD read still clocks is mostly what
  it uses: the crossbar, whose gate the lanes' read data keeps open because a word comes
  every 6.4 cycles inside its eight-cycle hold, the UAS unit, lane 0, the free clock and
  the packet bridge's core side, which stays on the free clock. A data-in mover with four
  words in flight took the ratio to 55.7% on layout b53 but is not kept, since its
  layouts did not close in the ECO (run record backend-9).
- The clock tree reaches an inferred clock gate's pin earlier than an ungated register by
  the gate and its buffer, so a path from an ungated register into a gated one has about
  0.3 ns less time than on b58. One of them, from a bank's response register into the
  crossbar's read data, missed setup at sign-off by 2 ps on b62, before the ECO kept its
  wider margin (run record backend-12).
- The idle ratio, 14.4%, meets its 15% with little to spare, and any power taken off full
  load raises it.
- Utilization is 56.5% on the frozen die, and the ECO at 56 to 57% is fragile: a round
  that touches more than 500 nets routes every net again and can lose setup, as on b53
  and b54; b55's to b63's ECOs kept their third round. The ECO keeps 0.5 ns of setup
  margin, because paths through weak cells on long wires lose up to 0.44 ns from the
  router's timing to the sign-off command's (run record backend-12).
- A write that a drive aborts for another command's NCQ error after its data has left
  the buffer is not answered as a retryable ABORTED COMMAND, because the mirror engine
  does not read the lane's ``done_aborted``. It is treated as a medium error on that
  drive, so a RAID-1 member whose partner is in service is failed and the partner gives
  the status. On the last complete copy or a JBOD disk the write ends with the write
  error (specification, open items).
- Mutants: 26 of 30 caught over all modules, one of them only by the lane clock bench,
  which the sign-off command does not count at a release; there the chip bench's 25 of 30
  miss the bar. Of the four survivors, two change only when a clock gate closes (the
  pass-through gate's hold, the UAS gate's status term), one is the OUT buffer's scan
  observe logic, and one moves a failed lane's link enable by one cycle, which neither
  the specification nor the interface times (run record mutants-4). The clock-enable
  probe that checks every gate's hold runs under `make bench` only, since it reaches into
  the chip's hierarchy, which the mutant check flattens.
- A lane that waits for a link that never comes (an empty bay) keeps its clock running.
- Each PHY output has two timing arcs, the latest-valid time and the earliest change, each
  tagged with a Liberty mode, because the timer took both figures from the first of two
  untagged arcs. A constraint that sets the mode ``output_window`` would switch one of
  them off. The hand-off's timing model has not been written from these views.
- Two function-mode crossings from the BIST registers into the packet buffers' port A
  are listed, and whether the sign-off search finds them depends on buffering: on layout
  b58 the net at the port A clock mux select also drove their gating, so the case
  analysis held them and their entries matched nothing. A layout that buffers that net
  the same way again needs them taken out.
- The bench case for the bulk endpoints after a core reset caught the fault before its
  repair at one token placement of 36, with the bench's clock phases, and checks the
  configured bit only; the endpoint halts and the EP0 stall and status-ready bits, which
  the repair also clears, have no case of their own. The lane restart case caught the
  fault before its repair by the early R_RDY alone, in 10 of 16 phases; a signature cut
  by SYNC was never produced. The chirp filter cases allow the switch to high speed up to
  264 cycles into the third J (normal timers), 12 (fast timers) and 8 for chirps of 5
  cycles with fast timers, bounds of the bench's own.
- The fill strip beside the SATA PHY (70 um, closed to Metal2 and Metal4 routing) leaves
  Metal2 in its window about 0.7 points above the kit's minimum, and the dense fill lies
  0.42 um from signal wires that no timing run extracts (run records backend-fill and
  backend-10). The fill drops every dense piece that the filler width and space checks
  flag, about 2% of them, and the kit's recommended pad exit-length rules mark the 72
  pads, which the sign-off command does not count.
- The router's extraction reads slew and load below the sign-off command's maximum RC
  (1.12 times), and its timer reads no slew on a net that only a constant drives. The
  stage after the ECO repairs with a 25% slew and 11% load margin, gives each tied SRAM
  input a tie cell beside it and buffers long input-pad nets at the core's edge, but a
  tied net that reaches another cell far away is seen by the sign-off command alone.
- 32 of the RTL's 36,495 compare points, the 32 bits of lane 1's CRC, rest on 64 random
  runs of 20,000 cycles in the sign-off command's RTL check, not on a proof (three of
  them on b58). The project's own
  proof of the placed core reads the pass-through window past its last row as rows 16 to
  23, which the netlist gives there and function mode never reaches, and compares clock
  gates only as enables (record of equivalence runs among the tool notes).
- The SRAM wrappers' capture flops are never clock-gated, because their enable includes the
  untimed test_mode.
- The mirror engine's unit bench updates its allocator stand-in with blocking assignments on
  the clock edge, and passes only because the engine samples after them.
- The chip bench's own tasks (issue, keep_open, wait_us) are static. No run calls one from
  two processes at once; one that did would share its arguments, as the microcontroller
  model's tasks did until commit a75ee26.
- Two unit benches (lane feeder, UAS command unit) leave outputs open, which the unit
  runner waives by name.
- The chip bench's twelve runs take 63 to 80 s in all, above the 40 s that the sign-off command
  takes as its guide, which slows its netlist and mutant checks. The chirp cases with
  normal timers in ``idle``, the 36 core resets in ``reset_core`` and the 18 lane restarts
  in ``drive_fail`` added most of it.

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
not read cleanly. The integration notes are the integrator's guide to the chip and to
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
