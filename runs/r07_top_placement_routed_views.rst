Run 07: top placement with the routed slice's views
===================================================

The top was placed again with the abstract and the per-corner timing views written from the routed
slice of run 06, in place of run 03's trial view from a placed slice. The smaller slice at
FWD_DEPTH 8 shrank the die to 586.912 by 494.341 um. Floorplan to global placement took 40 seconds
and the top floorplan check passed all 35 items.

With the real views the worst path was a register-file counter, not a spine wire::

    u_regfile.cpl_count[0] -> 26 OR2/OR3/OR5 stages -> u_regfile.cpl_count[31]   slack -63.76 ps

The 32-bit completion count's increment had been mapped as a ripple. Its upper half now steps on a
carry decoded from the lower half's register, which keeps the count's value in every cycle.

=====================================  ==========================  ==========================
Figure                                 Before                      After the counter fix
=====================================  ==========================  ==========================
Worst setup slack (SS, estimated RC)   -63.76 ps                   +31.68 ps
Total negative slack                   -165.16 ps                  0
Global placement overflow              0.0997                      0.0989
Top's own cells                        10,907                      10,840
=====================================  ==========================  ==========================

The worst paths are now the controllers' flush acknowledges into the flush sequencer
(``mem7_flush_ack`` to ``u_flush_seq.mem_acked[7]``, +31.68 ps), which cross from the die edge to
the spine over a slice with 610 ps already spent outside, then the completion column ready and the
request spine into the slices (+47.68 ps). Not run: the top's scan chains, clock tree, routing, IR.
