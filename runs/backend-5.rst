backend-5: bank inputs, capture fences, clock gate copies and a shorter trunk
=============================================================================

Layout b16 (the flow of commit 1fea28c) missed sign-off timing by 0.060 ns
at one endpoint, had 18 SRAM input pins over their slew limit and 8 outputs
over their load limit, and put the latest clk_core register 3.117 ns after
the PLL pin. This record follows the causes through layouts b20 to b31, all
on the outline of RTL freeze and the RTL of commit 8a804b9. Runs b20 to b23
and b27 started from b16's placement, b24 to b26 from its power grid, and
b28 and b29 are the ECO stage alone on b26's routed design. These reused the
netlist of b14, which synthesis had made before the static outputs of
func.sdc were bounded; b30 and b31 start from a new synthesis (39,061 cells)
and floorplan, so b30 is what the build makes from commit 9e69f72. Each ran
at four threads.

Slew at the bank inputs
-----------------------

The worst pin, bank 6 A_WEN at 1.91 ns against 0.595 ns, was driven by a
hold buffer (sg13g2_buf_1) 378 um from the pin, beyond the far bank of the
pair. Hold repair at global routing had put it beside the pin, but the
channel between the two banks is an exclusive fence, and only cells whose
loads all lie in a fence join it. A macro pin belongs to no fence, so the
buffer counted as free and legalization moved it to the nearest legal site,
across bank 7. The flow's own report after routing showed the same misses
(1.69 ns), but the ECO judged only slack and repaired nothing.

Counting every driver of a bank pin as the channel's (b20) drew about 1,400
cells of the BIST and scan logic into the channels, and global routing fell
to -1.96 ns of setup. The flow now brings into a channel only the unfenced
buffers that lead from the channel's own logic to its banks' pins, and the
first buffer of each net that leaves the channel: in b24 such a buffer stood
330 um away, across bank 0, with 3.4 ns of slew on its input at sign-off.
Hold repair is followed by another slew repair, at global routing and in
the ECO.

Capture flops
-------------

The read data of a bank leaves its macro about 6.9 ns into the cycle, so its
capture flops are fenced in a strip beside the pins. The sweep that fills
the channel fences also took in every cell fed only from the pair, the
capture flops among them, so their strips stood empty and a capture flop of
bank 3 sat 130 um from its pin in b16. With the channel more crowded (b22)
that path took nine buffers and missed by 0.56 ns. The sweep now leaves cells
that already have a fence.

Clock insertion
---------------

On b16 the latest registers sat behind clock gates whose registers placement
had split across the bank column. One buffer beside the gate drove a buffer
for each group, one level more than elsewhere. Each group now gets its own
copy of the gate (39 copies on b26), so the tree reaches every group
directly. The trunks from the PLL pin to the core centre had four
sg13g2_buf_16 at 350 um, each taking 0.13 to 0.20 ns at the slow corner,
while the wire between them takes a small part of that. They now have
buffers up to 1,100 um apart, two to a trunk. Clocking each gate from one
level above its leaf buffer (b27) reached only 40 of 1,154 gates under the
fanout limit of eight, and did not move the latest register, so it was
dropped.

ECO
---

The ECO now counts a routed design as met only with 0.3 ns of setup, 0.05 ns
of hold and no slew or load miss at a pin that sign-off judges, and each
round runs only the repairs whose check misses. The hold margin comes from
b26, whose routed design met hold by 0.021 ns in the router's timing and
missed by 0.027 ns at sign-off. On b26's routed design (b28) the first round
repaired hold, touched 695 nets and routed them all again, which left four
slew misses; the second repaired those on 212 nets and met.

Via resistance
--------------

On b28 one hold path still missed at sign-off by 0.0005 ns, from the BIST's
address register to bank 1's A_BIST_ADDR[4] at the fast corner, where the
router's timing gave it 0.093 ns. The flow sources the platform's RC
settings, which give every via a resistance of 0.002 ohm, and the router's
extraction takes that value, while the technology LEF and the sign-off
extraction give 20 ohms to Via1 to Via4, 22 to Cont and 2.2 to 4 to the top
vias. Every routed timing of the flow so far therefore read the vias as
shorts, which is the gap between the flow's slack and sign-off's on these
layouts. The stages after placement now put the LEF's values back after the
platform's settings. A hold margin of 0.1 ns in the ECO instead (b29) made
its first round touch 4,037 nets and its second lose 0.73 ns of setup, so
the margin stays at 0.05 ns.

Results
-------

Setup and hold are the worst slack in the functional mode, at the slow and
fast corners. Sign-off figures come from ``signoff run --only
parasitics,slack,clocks,electrical`` on each layout, and insertion from the
project's clock check with the sign-off parasitics.

======  ===============  ===============  ================  ================  ==============  ==========
Layout  Global route     Routed (flow)    Sign-off setup    Sign-off hold     Slew / load     Insertion
                                                                              pins over       (ns)
======  ===============  ===============  ================  ================  ==============  ==========
b16     +0.026 / -0.052  +0.240 / +0.023  -0.060            met               18 / 8          3.117
b24     +0.366 / +0.039  +0.667 / +0.098  +0.220            +0.088            8 / 1           3.069
b25     +0.493 / +0.085  +0.483 / +0.048  not run           not run           7 in the flow   not run
b26     +0.548 / -0.004  +0.300 / +0.021  +0.081            -0.027            0 / 0           2.994
b28     (b26)            +0.326 / +0.051  not run           -0.0005           0 / 0           not run
b30     +0.479 / -0.034  +0.493 / +0.058  +0.554            +0.077            1 / 0           2.821
======  ===============  ===============  ================  ================  ==============  ==========

b24 has the capture fences, the channel chains, the gate copies and the
shorter trunk; b25 is b24 without the channel chains; b26 adds the first
buffer out of a channel and the slew repair after hold; b28 is b26 with the
ECO above; b30 adds the LEF's via resistances on the new synthesis. The b24
figures after the ECO are those of its third round, and b30's of its first,
which repaired three slew misses on 126 nets. Runs b20, b22 and b23 were
stopped after global routing or routing with -0.5 to -2.2 ns of setup, b21
after its clock tree, and b31 (b30 without the via resistances) in its ECO.

With the vias read as shorts, the router's timing was optimistic against
sign-off by 0.22 ns of setup and 0.048 ns of hold on b26. With the LEF's
values it is pessimistic on b30, by 0.06 ns of setup and 0.02 ns of hold.
b30's one slew miss (bank 2 A_DIN[34], 0.636 ns against 0.595 ns at the slow
corner) is under the limit in the router's extraction, which is why the ECO
did not repair it; sign-off's maximum RC is 1.12 times the extraction's.
