Run 12: a buffer at every port of the top
=========================================

The first full sign-off of the routed top (run 10) failed ``electrical:port_buffers``: 4,669 ports
met logic with no buffer between. The memory ports ran from the die's north and south edges
straight into the slices, because the slices stood 2.16 um from the edge and the rows halo left no
row there, and the flow was told not to buffer ports.

The die now grows by 8.64 um in height (586.912 x 502.981 um). Between the core's north and south
edges and the slices there is a strip of eight rows (2.16 um) beyond the 2.16 um rows halo, with
its M1 and M2 rails, M5 straps and one M6 strap pair, which the M7 straps above meet. The stock
port buffering (``buffer_ports`` in the resize step) was tried first: it put the north strip's
buffers in the strip but almost every south buffer in the spine, 220 um from its pin, and global
routing then failed with an overflow of 660,058. ``flow/scripts/top_port_buffers.tcl`` now puts a
BUFx4 beside each pin after global placement: in the strip for the memory links, 1 um inside the
core on the west and east edges. The port keeps its own net, so that the netlist's port name stays
on the port side of the buffer; an earlier version moved the port to the new net, which the
sign-off equivalence check showed as 2,943 loops through the ports.

=====================================  ======================  ======================
Figure                                 run 10 (no buffers)     run 12
=====================================  ======================  ======================
Ports buffered                         0                       5,261
Die                                    586.912 x 494.341 um    586.912 x 502.981 um
Global-route overflow                  0                       3 tracks on 2 edges
Setup, SS, final report                +47.2 ps                +57.1 ps
Hold, SS and FF, final report          +35.9, +9.2 ps          +22.8, +9.9 ps
Router DRC markers                     0                       0
Top's own cells                        19,838                  25,712
SLVT share of the top's own cells      12.84%                  18.98%
=====================================  ======================  ======================

The two overflowed gcell edges are in the spine beside slice pins, at (234.8, 225.7) and
(201.8, 251.9) um, one and two tracks over after every incremental pass. The gate to detailed
routing lets up to four such tracks through at the top, and detailed routing ended with no
violation. The SLVT share rose because the repair after the tree sped up the paths through the
port buffers; it stays under the 25% limit.
