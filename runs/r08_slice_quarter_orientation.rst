Run 08: slice, write-buffer quarters turned to clear the M6 crossing
====================================================================

Run 06 left 47 overflowed global-route tracks between write-buffer quarters 2 and 1, which stand
back to back in the middle of the north half. We traced the nets that cross that pair in the placed
slice:

* 256 read-data nets of quarters 1 and 3 (the east pair) going west,
* about 113 inner gates of the old-value multiplexer, which the placer split across both channels,
* about 120 nets of execute's result going east to the write-data pins of quarters 1 and 3,
* the rest scan, clock-gate and buffer nets.

The placer puts execute in the west channel beside the undo-log value SRAM, with the in-flight table
and the ingress queue, so the old-value multiplexer and the drain buffer follow it to the foot of
that channel. Everything that crosses the middle pair must use M6, the only horizontal layer over an
SRAM, and the reserved bands take a third of it. The overflow sat where those nets turn down into
the channel at the height of the read pins, in the bottom 37 um of the SRAM.

The fix turns the quarters upside down, keeping their pins on the same channels: quarters 0 and 1
at R180 (pins east), quarters 2 and 3 at MX (pins west). The read pins now sit at the top, next to
the drain buffer under the memory edge, and the address and control pins face issue below. The
floorplan check was changed to require these orientations, and its damaged cases still fail.

=====================================  ==========================  ==========================
Figure (global route, 8 threads)       Run 06                      Run 08
=====================================  ==========================  ==========================
Overflow                               47 tracks on 47 edges       4 tracks on 4 edges
Setup slack, SS                        +29.9 ps                    +43.8 ps
Hold slack, SS and FF                  +25.0 and +10.0 ps          +27.7 and +10.3 ps
=====================================  ==========================  ==========================

Trials that did not help, each at global route with the limit raised: the undo-log SRAMs swapped
between corners (41 tracks), a channel between quarters 2 and 1 (64), only the middle pair flipped
(29), the four quarters stacked two by two around one channel (152 and 182). With all quarters
turned, placement densities from 0.50 to 0.65 gave 2 to 20 tracks with no trend, so 0.55 stays.

What is left: 2 horizontal edges at quarter 2's west edge (M6) and 2 vertical edges in the west
channel (M3). The west channel holds execute, the table, ingress and the fill logic while the east
channel is light. Not run in this round: detailed routing, sign-off timing, views.
