Run 01: slice, first floorplan and global placement
===================================================

The first slice netlist (39,059 cells, 17,836 flip-flops at FWD_DEPTH 16) was taken through our
floorplan, scan swap, macro and pin placement, grid and global placement, on four threads in 69
seconds.

The outline is derived in the floorplan script from the netlist's Liberty areas with every flop
counted as its scan twin and five BUFx2 per SRAM input for hold, at 53% utilization and 1:1.6. That
gave a die of 143.370 by 228.192 um, against the plan's estimate of 129 by 206 um, because the
netlist has about 4,200 more flip-flops than the plan assumed. The four write-buffer quarters sit
under the memory edge in two face-to-face pairs, the undo-log SRAMs in the south corners.

=====================================  ==========================
Figure                                 Run 01
=====================================  ==========================
Core                                   141.210 by 225.990 um
Utilization at floorplan               52.97% as derived
Global placement overflow              0.0998
Worst setup slack (SS, estimated RC)   +89.6 ps, TNS 0
Worst hold slack (FF)                  -3.9 ps
Scan chains                            4 of 4,459 flops
=====================================  ==========================

The worst setup paths were ``mem_rd_credit`` into the read-credit counter (+89.6 ps) and the
in-flight hit select (+103.7 ps). Hold is left to the repair after the clock tree. 191 cells had
their centre inside an SRAM halo after global placement, which detailed placement clears. Not run:
clock tree, routing and sign-off timing.
