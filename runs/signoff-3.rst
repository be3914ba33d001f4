signoff-3: the full sign-off of layout b30
==========================================

The sign-off command ran in full, every mode at every corner, on layout b30
(run record backend-5): the RTL of commit 8a804b9 with the bench of commit
a75ee26, synthesized and laid out by the flow of commit 9e69f72 on the
3,150.24 um die, with the sign-off configuration and open items of commit
68cc66f. The flow built it from synthesis to GDS at four threads, and the
ECO's one round repaired three slew misses on 126 nets. The run did not
end: the machine was shut down while ``drc`` ran, after every other check
had reported, so it gave no verdict, wrote no record to ``runs/signoff.csv``
and left no report, and the build folder was lost with the machine. The
results below are those its log printed, as noted while it ran; where a
figure was not noted, the entry says so. Run signoff-4 runs the same layout
in full again. The project's checks ran on the same layout with the
command's extracted parasitics.

Checks
------

=============  ==========  ===================================================================
Check          Result      Figures and notes
=============  ==========  ===================================================================
lock           pass        the locked limits as kept; the die area goal stands in the
                           configuration
design         pass
size           pass        figures not noted
structure      pass        three lockup latches listed
placement      pass
antenna        pass        the pads', bond pads' and PHYs' inputs have no antenna area in
                           their LEF and were not checked
grid           pass        11 of 11
bench          pass        12 runs (17 of 17 items)
parasitics     pass
electrical     open        one pin over the slew limit at the slow corner: bank 2
                           A_DIN[34], 0.636 ns against 0.595 ns; no load or fanout miss
slack          pass        57 of 57 items; setup +0.554 ns, hold +0.077 ns
corners        pass
crossings      fail        28 of 29: the entry for u_memory_bist.bist_mode matched
                           nothing, because the functional mode's case analysis on the
                           port A clock mux's select reaches u_bist_mode_sync through a
                           shared net on this layout; commit 499ae6b drops the entry,
                           and ``--only crossings`` then passes 28 of 28
equiv          pass        6 of 6, with scan_en and test_mode at 0
coverage       pass        3 of 3 items; figures not noted
clocks         pass        15 of 15
constrained    pass
exceptions     pass
sdc            pass
routing        open        5 of 6: no violation, open or short; the 52 pad ports on the
                           TopMetal2 bond pads count as nets above Metal5
power          pass        the workload's activity; the PHYs' own power not counted
macros         pass        41 of 41
gatesim        pass        24 of 24 runs, on the synthesized and the final netlist
mutants        pass        2 of 2 items; survivors 19, 22, 24, 98 and 104, as in run
                           mutants-2
ir             pass        2 of 2 items; figures not noted
rtl            pass        7 of 7
lvs            pass        29 of 29 items; 4,002 s
drc            not ended   the machine was shut down while it ran
goals          not run     it follows drc
=============  ==========  ===================================================================

Lines from the report:

::

  PASS  slack        57 of 57 items passed, 375 s
  OPEN  electrical   25 of 28 items passed, 349 s
          fail slew/func/slow_1p08V_125C: 1 pins over; worst
          u_core.u_buffer_crossbar.u_bank2.u_macro/A_DIN[34] 0.6355 ns (at most 0.5952)
  PASS  clocks       15 of 15 items passed, 590 s
  FAIL  crossings    28 of 29 items passed, 416 s
          fail synchroniser/u_core.u_memory_bist.bist_mode: u_core.u_memory_bist.bist_mode:
          matches no crossing that an earlier entry has not taken
  figures: period_ns=40 setup_slack_ns=0.55397 hold_slack_ns=0.077349

The project's checks
--------------------

=================  ======  =====================================================
Check              Result  Figures
=================  ======  =====================================================
scan shift         pass    7 chains of 1,088 flops and one of 1,089, 8,705 in all
four-state reset   pass    every output pad and PHY control pin known after
                           reset; spi_miso is left out until the first frame
clock insertion    pass    2.821 ns at channel 0's bank_write_data[92] (2.686 ns
                           without the 5% derate), earliest 1.662 ns, limit 3.0 ns
power              fail    idle 55.3% of full load (limit 15%), JBOD read 79.2%
                           (limit 50%); full load 28.17 mW of core power
utilization        pass    51.6% (standard cells 1.026 mm2, SRAMs and PHYs
                           2.064 mm2, core 5.991 mm2)
=================  ======  =====================================================

All three bench runs of the power check pass on the final netlist in four
states, the workload run among them, since commit a75ee26 made the
microcontroller model's tasks automatic. The idle power splits into 9.53 mW
of clock network, 4.31 mW of registers and 0.22 mW of other logic, out of
14.06 mW of standard-cell power (the router's power report with the same
activity and parasitics).

Against run signoff-2
---------------------

===================  ============================  ============================
Check                signoff-2 (b14)               signoff-3 (b30)
===================  ============================  ============================
slack, setup         -0.196 ns, 11 endpoints       +0.554 ns
slack, hold          -0.001 ns, 1 endpoint         +0.077 ns
electrical, slew     32 pins (slow corner)         1 pin
electrical, load     9 pins                        none
clocks               fail, 11 pins over 150 ps     pass
crossings            28 of 29                      28 of 29 (28 of 28 with
                                                   commit 499ae6b)
clk_core insertion   3.398 ns                      2.821 ns
idle power ratio     57.0%                         55.3%
JBOD power ratio     79.5%                         79.2%
utilization          51.9%                         51.6%
===================  ============================  ============================

Not run: the ECO for the one slew miss, since each layout change needs the
decks again, which take about two hours.
