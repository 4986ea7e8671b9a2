Run 10: the top's first routes and the memory ports' hold
=========================================================

The top was taken past placement for the first time, with its own scan chains (2,870 flops on
chains 32 and 33 on clk and chain 34 on hclk, the reset synchronizer's two set-reset flops left
off), a tree balanced against the slices' own insertion delay, and global routing on M2 to M7.
Two global routes stopped at the gate in ``slice_global_route.tcl``, each for a cause that the
paths show.

* First route: setup -41.3 ps from ``scan_en`` into the hclk flops of the AHB slave. The flow's SDC
  leaves ``scan_en`` free, and the crossing bound of one core cycle from clk to hclk took it over
  from the nine-cycle multicycle. ``scan_en`` now has its own 9,999 ps bound into hclk in that
  branch. Sign-off holds ``scan_en`` by case analysis, so its modes do not change.
* First route: hold -26.8 ps at the fast corner from ``mem7_fill_data[239]`` into ``u_slice7``. The
  memory ports go straight from the die edge into the slices, with no rows in between for a hold
  buffer. With 5% OCV at the fast corner the slice's registers are clocked up to 35 ps after the
  top's registers, against whose mean the port budgets count.
* Second route, after the slice took 50 ps of hold on its memory inputs: hold -6.2 ps from
  ``u_slice5`` to ``mem5_wr_data[96]``. The same OCV spread makes the slice launch up to 20 ps
  ahead of the top's registers, so the slice now also holds its memory outputs 25 ps past the edge.

The third route reached a merged GDS.

=====================================  ===================  ===================  ===================
Figure                                 first route          second route         third route
=====================================  ===================  ===================  ===================
Setup, SS, global route                -41.3 ps             -2.0 ps              -2.0 ps
Hold, FF, global route                 -26.8 ps             -6.2 ps              +2.1 ps
Global-route overflow                  0                    0                    0
Setup and hold, final report           not reached          not reached          +47.2, +9.2 ps
Router DRC markers                     not reached          not reached          0
Cells (own, with hold and scan)        not counted          not counted          19,838
SLVT share of the top's own cells      not counted          not counted          12.84%
=====================================  ===================  ===================  ===================

A shift of every top scan chain and the 32 pass-through chains of the slices, at 100 MHz on the
routed netlists, passed on all 35 chains (``make scan-sim-pac_top``). The full sign-off of this top
failed on ``electrical:port_buffers`` (4,669 ports meet logic with no buffer) and on ``ir`` (bump
feed points past the ends of the M9 straps), and its gate-level runs stopped on an assertion before
the reset had reached the slices. Those are run 12.
