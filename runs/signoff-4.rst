signoff-4: the full sign-off of layout b32
==========================================

The sign-off command ran in full, every mode at every corner, on layout b32
(run record backend-6): the RTL of commit 8a804b9 with the bench of commit
a75ee26, synthesized and laid out by the flow of commit 2739b12 at four
threads on the 3,150.24 um die, with the sign-off configuration and open
items of that commit. It ran for about 80 minutes with eight cores, most of
them in ``drc`` (4,483 s), and wrote ``runs/signoff.csv``. A rerun of layout b30's full sign-off had
been started on the same machine and was stopped after 14 minutes, once b32
was built; it gave no result. The project's checks ran on b32 afterwards
with the command's extracted parasitics.

The verdict:

::

  SIGNOFF OPEN uddevalla (not signed off): 27 passed; open: routing, drc;
  not applicable: frozen, rebuilt, levels, faults, record

Checks
------

=============  ==========  ===================================================================
Check          Result      Figures and notes
=============  ==========  ===================================================================
lock           pass        2 of 2; the locked limits as kept; the die area goal stands in
                           the configuration
design         pass        14 of 14
size           pass        39,028 cells after synthesis, 36,699 without buffers and ties
                           (at most 96,000), 8,705 registers
structure      pass        7 of 7; three lockup latches listed
placement      pass        3 of 3
antenna        pass        no net breaks a rule; the pads', bond pads' and PHYs' inputs have
                           no antenna area in their LEF and were not checked
grid           pass        11 of 11
bench          pass        12 runs (17 of 17 items); mirrored writes 46.9 MB/s, JBOD
                           reads 43.2 MB/s
parasitics     pass        every one of 54,898 loaded nets extracted at all three corners
electrical     pass        28 of 28; no slew, load or fanout miss in any mode or corner
slack          pass        57 of 57; setup +0.554 ns, hold +0.0776 ns
corners        pass        21 of 21
crossings      pass        28 of 28
equiv          pass        6 of 6, with scan_en and test_mode at 0
coverage       pass        lines 98.1% (3,459 of 3,525), branches 97.6% (1,491 of 1,527)
clocks         pass        15 of 15; clock slew 63.2 ps at the typical corner
constrained    pass        26 of 26
exceptions     pass        3 of 3
sdc            pass        31 of 31
routing        open        5 of 6: no violation, open or short in 54,950 signal nets, 6.37 m
                           of wire; the 52 pad ports on the TopMetal2 bond pads count as
                           nets above Metal5 (the open item's 'tool:' row)
power          pass        31.63 mW on the workload at the typical corner, 15.31 mW of it
                           clock; the PHYs' own power not counted
ir             pass        VDD 1.18% (14.2 mV), VSS 0.43%, against 1.6%
macros         pass        41 of 41
gatesim        pass        24 of 24 runs, on the synthesized and the final netlist
mutants        pass        27 of 30 (90%) over all modules, 18 of 20 (90%) in control
                           logic; survivors 19, 22, 24, 98 and 104, as in run mutants-2
rtl            pass        7 of 7; 2 of 29,422 compare points (lane 0's CRC bits 25 and
                           28) rest on 20,000 random cycles, not on a proof
lvs            pass        29 of 29
drc            open        3 of 8: only fill density, in the 800 um windows that hold a
                           PHY: AFil.g2 in 5, M2Fil.h in 6, M3Fil.h and M4Fil.h in 3,
                           M5Fil.h in 1 (run record backend-6 gives each window)
goals          pass        die_area_um2 9,924,012 and bench_mirror_write_mbps 46.9
=============  ==========  ===================================================================

Lines from the report:

::

  PASS  electrical   28 of 28 items passed, 294 s
  PASS  slack        57 of 57 items passed, 304 s
  OPEN  routing      5 of 6 items passed, 1422 s
          fail top_layer: 52 nets above Metal5: drv_led_act[0] on TopMetal2 at
          2104.000 3045.000 um, ... and 47 more [open: tool: ...]
  OPEN  drc          3 of 8 items passed, 4483 s
          fail rule/AFil.g2: 5 of '5.6. AFil.g2: Min. Activ coverage ratio for any
          800.0 x 800.0 µm2 chip area [%]: 25.00.' at (2400.00, 1200.00) ...
          note: not counted: 970 markers inside black boxes, where a bond pad meets
          its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
          Pad.fR_TM2)
  figures: synth_cells=39028 wire_length_um=6.3696e+06 power_mw=31.628
  period_ns=40 setup_slack_ns=0.55397 hold_slack_ns=0.077598

The project's checks
--------------------

``make -k checks`` on the same layout:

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

Idle standard-cell power is 14.06 mW against 25.42 mW at full load, and JBOD
read core power 22.30 mW against 28.17 mW. All three bench runs of the power
check pass on the final netlist in four states.

Against run signoff-3
---------------------

Layout b32 is b30 with one scan flop sized up by the ECO and 131 nets
routed again. Where run signoff-3 noted a figure, this run's is the same,
but for these: the
electrical check passes (b30: one SRAM input 41 ps over its slew limit),
hold is +0.0776 ns (b30: +0.0773 ns), and this run's ``drc`` ended, where
signoff-3's was cut by the machine's shutdown. ``routing`` fails its
top-layer item as in runs signoff-2 and signoff-3, so the 'tool:' row stays.
