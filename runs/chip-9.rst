chip-9: room for the wires into the bank channels
=================================================

The backend-1 layout overflowed at the ends of the bank channels, so this
series judged floorplan changes by global routing straight after placement,
each in about 1.5 minutes, with the congestion map drawn as a picture.
Overflow is the router's total of tracks short over all gcell edges, from
``global_route -verbose`` at 30 congestion iterations on the placed database
with ideal clocks.

=====  ===========================================================  ========  ==========
Step   Change                                                       Overflow  Placed WNS
=====  ===========================================================  ========  ==========
0      chip-8 floorplan, 80 um channels, Metal3 cut by 0.5          22,484    -0.07
1      channels 150 um, pairs back to back, tag context moved       25,970    -0.73
2      exclusive fence for each pair's own logic                    35,008    -2.30
3      packet buffers to the west corners, tag context to the       31,947    -3.70
       north-east corner
4      capture strips exclusive as well                             29,413    -1.43
5      Metal3 cut by 0.25, channels 170 um                          2,978     -2.36
6      one BIST data and expected bit for each memory, a second     5,226     -0.03
       round of repair after legalization
7      the BIST compare reads the capture flops, and the fence      810       0.00
       takes every cell fed only from its pair
=====  ===========================================================  ========  ==========

The channels are open only at their ends, because the banks block Metal2 to
Metal4, so every wire into a channel enters on Metal3 or Metal5 within the
channel's height. Counting the nets with pins on both sides of the channel
boundary gave 874 to 1,224 a channel at step 1 and about 1,030 from step 2 on,
against about 450 that the function needs (192 write-data bits of three
requesters, their addresses, 128 read bits, and the BIST and test controls).
The BIST data and expected words were 64 equal bits each from 64 flops; they
are now one bit for each memory, widened in the wrapper, which takes 126
wires out of each channel and 117 flops out of the chip.

At step 2 the response multiplexers, whose inputs come from all four channels,
had filled the central channels; the fence keeps them outside. The fence did
not cut the count, because the capture strips, which other cells could still
use, took the multiplexers instead, until step 4 made them exclusive too. The
packet buffers beside the USB PHY had left a passage of about 100 um between
their ends and the column for every wire from north to south in the west band,
which the map showed as the worst vertical congestion.

Step 5 is most of the gain, and much of it is accounting: with Metal3 cut by
0.25 instead of 0.5 the router counts more tracks everywhere. The cut was
there to shorten detailed routing, not for room, so the trade is run time.
A region adjustment over the channels alone was tried first and did not change
their capacity in the report, so it was dropped. Step 6 brought setup at
placement back to -0.03 ns; its extra repair buffers raised the overflow, at
the channel ends of pairs 1 and 2.

At step 6 a net of each bank's read data still left its channel to the
test-mode bypass mux outside, and came back to the BIST compare inside. The
compare now reads the capture flops, which equal the mux output whenever the
memory test runs, and the fence also takes each cell whose inputs all come
from the pair (nets of more than 32 pins, such as test_mode, aside), which
brings the bypass mux in. The nets into the four channels fell from about
3,200 to 1,744, near the function's 450 a channel, and placed setup was met.
The clock tree and routing of this placement are in run record backend-2.
