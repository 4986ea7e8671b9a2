Run 03: top, first floorplan and global placement
=================================================

The top's own netlist (10,848 cells, the slices as black boxes) was placed with the eight slices from
a first abstract written from the slice's globally placed database of run 01. That abstract is a
trial view: its timing model rests on placement estimates, and its LEF still blocks the reserved
M6 bands.

Floorplan to global placement took 63 seconds on four threads.

=====================================  ==========================
Figure                                 Run 03
=====================================  ==========================
Die                                    607.216 by 510.469 um
Slices                                 north row R0, south row MX
Channels between slices                10.008 um (limit 12)
Spine height                           50.464 um
Cell density in the spine              7.8%
Global placement overflow              0.0995
Worst setup slack (SS, estimated RC)   -6.16 ps, TNS -6.16 ps
Worst hold slack (SS)                  +23.5 ps
=====================================  ==========================

The spine height comes from the track demand (920 wires of the request bus and the four
completion column buses on half of the M4 and M6 tracks), not from the cells, which would need 7 um.
The one failing endpoint is ``req_valid`` into the enable of the port register's operand bits,
through the valid signal's large fanout.

An earlier netlist of the same evening missed by 110.8 ps (TNS -1,127 ps) on the controllers' flush
acknowledges and ``flush_req`` into the flush sequencer. The sequencer now registers the eight
``mem<i>_flush_ack`` inputs before it uses them, and those paths left the report.

Not run: the top's scan chains, clock tree, routing and IR analysis.
