Run 13: where the top repairs setup
===================================

After the slice took 60 ps of hold on its memory inputs (its sign-off had read -0.8 ps on
``mem_wr_credit`` at the fast corner, where the flow read +1.9 ps), the top was built again from the
new slice views, and its flow behaved very differently from run 12.

The setup repair after the clock tree works on placement estimates. Wires across a slice (the
memory flush handshakes from the north and south strips to the spine, and the spine's taps to the
slice pins) have no estimate layer that fits a wire over a hardened block, and read over a
nanosecond late there (``mem4_flush_ack`` to ``u_flush_seq.mem_acked[4]``: -1,106.8 ps). In run 12
that repair happened to stay small. In run 13a it inserted 16,668 buffers into the spine and the
strips, and global routing then overflowed by 3,290 tracks. From run 13b on, only hold is repaired
after the tree, and setup is repaired at global routing, on routed wires.

Detailed routing of 13b then lost 55 ps against global routing, on the completion column's merge
registers (``u_slice1`` to ``gen_column[1].u_cpl_column.tail_data[81]``), where the spine's wires
detour round the slices' pins. ``flow/scripts/top_detail_route.tcl`` now extracts the routed top,
and where setup misses or hold is negative it repairs on the routed database, places the changed
cells and routes only the nets that changed (13c).

=====================================  ==================  ==================  ==================
Figure                                 13a                 13b                 13c
=====================================  ==================  ==================  ==================
Setup repair after the tree            yes                 no                  no
Buffers from that repair               16,668              0                   0
Global-route overflow                  3,290 tracks        2 tracks            2 tracks
Setup, SS, global route                not reached         -6.9 ps             -6.9 ps
Setup, SS, after detailed routing      not reached         -61.2 ps            -61.2 ps
Setup, SS, flow's final report         not reached         -61.6 ps            +7.7 ps
Hold, SS and FF, flow's final report   not reached         +38.1, +18.4 ps     +38.1, +18.4 ps
Router DRC markers                     not reached         0                   0
Top's own cells                        not counted         30,873              30,901
SLVT share of the top's own cells      not counted         16.79%              16.78%
=====================================  ==================  ==================  ==================

The request bus from ``u_req_port`` at the west end to the far slices (``u_slice3`` and
``u_slice7``) is the top's longest path, about 850 ps of wire and buffers against the slice's
600 ps input budget. It meets timing only because the slice's own paths from ``in_tag`` and
``in_operand`` to their registers are shorter than the budget assumes, so it rests on the slice's
views. Flat timing checks it across the hierarchy. A register stage in the middle of the spine,
or the distributor's registers placed there, would give it a budget of its own; neither is done.
