backend-1: first clock tree, routing, ECO and GDS
=================================================

This run took the chip-2 placement (RTL before TRACKED_WRITES was set to 8,
56,012 instances) through the new stages ``cts``, ``route``, ``eco`` and
``gds``, to see whether they run end to end at full size. Detailed routing
was capped at 3 iterations and the ECO at 12, so the routed figures are
first-pass figures. Timing after routing comes from global-route estimates,
because extraction refuses a layout with shorts.

==============================  ==========  ================  =========  ==========
Stage                           Run time    Setup WNS (slow)  Setup TNS  Worst hold
==============================  ==========  ================  =========  ==========
placed, ideal clocks            --          -5.30             -1,475.5   -2.89
tree built, before repair       --          -5.48             -1,589     -1.94
tree built, after repair        4 min       +0.135            0          +0.10
global route                    37 s        -1.10             -2.47      -0.22
detailed route, 3 iterations    6 min       -1.45             -6.91      -0.05
ECO                             16 min      -0.52             -2.98      +0.06
==============================  ==========  ================  =========  ==========

The sign-off command, run with ``--only slack,electrical,clocks`` on the ECO
result, timed every mode at every corner:

::

  setup_slack_func_slow_1p08V_125C_ns -0.833316
  hold_slack_func_fast_1p32V_m40C_ns -0.070803
  setup_slack_bist_slow_1p08V_125C_ns -0.833316
  setup_slack_shift_slow_1p08V_125C_ns 18.165611
  hold_slack_shift_fast_1p32V_m40C_ns -0.07082

Clocks passed (15 of 15 items, clock slew 67 ps at the typical corner);
slack and electrical failed. The clk_core insertion delay, from the USB
PHY's PLL pin to the latest register, was 3.03 ns at the slow corner with
extracted wires and the 5% late derate (about 2.89 ns without it), against the
3.0 ns cap. The SATA PHY's clock pin sat at 0.99 ns on its early branch.

Routing did not close. Global routing ended with about 30,000 tracks of
overflow, up to 229% at (1944, 1382) um, where 1,034 nets must cross the edge
of the bank2/bank3 channel, which has 524 tracks:

::

  [INFO GRT-9038] Overflow: 30025 tracks on 14065 gcell edges, 4445 edges short of tracks.

The router left 16,609 violations after 3 iterations and 10,914 after the ECO,
mostly shorts on Metal5 and Metal2, and 203 nets broke antenna rules. The
crossbar's traffic across the bank column needs wider channels or gaps
between the bank pairs, which is a floorplan change still to make. The
worst setup path after the ECO ran from the core reset to a crossbar read
word through that channel (2.86 ns of slew); chip-8 has since taken the reset
off those words.

Not run: DRC, LVS, antenna and density decks on the GDS (166 MB), and a full
sign-off.
