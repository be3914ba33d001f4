signoff-1: the first full sign-off run
======================================

The sign-off command ran in full, every mode at every corner, on the layout
that the flow of commit ba1916a built from the RTL of commit 501bcb5 (the
sources of commit 3a206a9, which differ only in documents). It wrote
``runs/signoff.csv``. The project's checks of the final layout
(``make -k checks``) ran on the same layout afterwards, with the command's
extracted parasitics. The verdict was SIGNOFF FAIL.

Checks that passed
------------------

lock, design, size, placement, antenna, bench (12 runs, mirror_write_mbps
46.9), grid, equiv, parasitics, coverage, corners, exceptions, clocks,
constrained, sdc, power, mutants and rtl.

Checks that failed, and what was done
-------------------------------------

structure and crossings
  The configuration had no entry for the scan lockup latches and none for
  any clock-domain crossing (1,137 unlisted in func). Commit 788071b adds
  one latch allowance and 24 crossing entries, and with them structure
  passed and crossings left only 20 crossings in func and bist: the
  RELAY_STATUS read of the held OUT packet's length, which sampled the UTMI
  side's descriptor with no qualifier. Commit 9bf4ab0 qualifies that read.

slack
  55 of 57 items passed. Setup at the slow corner, in func and bist,
  missed by 0.152 ns at 9 endpoints (0.54 ns in all):

  ::

    fail setup/func/slow_1p08V_125C: -0.15178 ns (at least 0),
      u_core.u_uas_command.u_data_mover.copy_sector[2]$_DFFE_PP_/Q to
      u_core.u_usb_packet_bridge.u_usb_out_buffer.observe_b$_DFF_P_/D;
      9 of 20259 endpoints miss, by 0.5401 ns in all

  Hold met at every corner in every mode. The ECO had left +0.09 ns on
  the router's own extraction at nominal RC; the command times at 1.12 times
  that capacitance. Commit e63de62 repairs with 0.3 ns in hand.

electrical
  38 pins over their slew limit at the slow corner (worst 3.67 ns against
  2.51 ns at the far end of a 2 mm data net across the bank column), and one
  register output over its 300 fF limit (321.7 fF). The router's extraction
  gives the same capacitance for that net but 1.53 ns of slew.

routing
  No router violation, no open and no short. The top-layer item failed on
  52 pad nets, whose ports are the TopMetal2 bond pads:

  ::

    fail top_layer: 52 nets above Metal5: drv_led_act[0] on TopMetal2 at
      2082.000 3015.000 um, ...

gatesim
  0 of 24 runs passed on either netlist. Each fails in the first UTMI
  cycles, before the UTMI reset has reached its registers:

  ::

    ERROR 1989.9 ns usb_phy: packet sent outside high-speed mode
      (xcvr 11 term 1 op 11)

ir and macros
  The PHY views have no supply pins, so the command could not count the
  PHYs' current and did not run the drop analysis, and bondpad_70x70 has no
  Liberty view or model in the configuration.

lvs and drc
  LVS passed, 29 of 29 items: every pin and port of the GDS is on the net
  that the database gives it. The DRC decks took 8,846 s and found no
  width, spacing or enclosure fault; only fill density failed:

  ::

    fail rule/AFil.g2: 4 of 'Min. Activ coverage ratio for any 800.0 x 800.0 um2
      chip area: 25.00' at (2400.00, 1200.00), (2400.00, 1600.00), ...
    fail rule/GFil.i: 6 of 'Max. GatPoly:nofill area is 400.0 um x 400.0 um'
    fail rule/M2Fil.h to M5Fil.h: 2 to 4 windows of 800 x 800 um each

  The short windows lie over the PHY black boxes, which have no layout and
  are kept free of fill. GFil.i comes from the GatPoly no-fill markers over
  the PHYs, which commit d7b45bc removes.

The project's checks
--------------------

=================  ======  =====================================================
Check              Result  Figures
=================  ======  =====================================================
scan shift         pass    7 chains of 1,088 and one of 1,089 flops, 8,705 in all
four-state reset   fail    scan_out[6] unknown (chain 6 ends on a register without
                           reset); 14 other pads and 9 PHY control pins known
clock insertion    fail    4.335 ns at the latest clk_core sink (4.128 ns without
                           the 5% derate), earliest 1.980 ns, limit 3.0 ns
power              fail    idle 55.9% of full load (limit 15%), JBOD read 79.1%
                           (limit 50%); full load 25.8 mW of core power
utilization        pass    52.9% (standard cells 1.028 mm2, SRAMs and PHYs
                           2.064 mm2, core 5.843 mm2)
=================  ======  =====================================================

The power figures come from bench runs on the final netlist in the
simulator's four-state mode, and those runs fail themselves (workload 8
errors, idle 34, jbod_read 1), so their activity is not that of the
workloads. In idle, the clock tree above the unit clock gates still runs at
120 MHz.
