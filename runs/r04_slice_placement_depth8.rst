Run 04: slice placement at FWD_DEPTH 8
======================================

The slice RTL after its fixes (reset register, drained, log words) and with FWD_DEPTH set to 8
synthesized to 34,584 cells, 15,195 flip-flops and 342 clock gates, against 39,618 cells at
depth 16. Depth 8 is the smallest legal depth, so it is the one nearest the planned 26,000 cells;
the specification's size estimate was corrected to the measured figures.

The flow from the netlist to the placed and stitched slice, with the floorplan check, took 75 seconds
on four threads, and the floorplan check passed all of its 26 items (11 at floorplan, 15 after
placement).

=====================================  ==========================  ==========================
Figure                                 Run 01 (depth 16)           Run 04 (depth 8)
=====================================  ==========================  ==========================
Cells after synthesis                  39,059                      34,584
Core                                   141.210 by 225.990 um       135.972 by 217.620 um
Utilization at floorplan               52.97%                      52.40% placed, 53.34% with
                                                                   the SRAM hold buffers
Global placement overflow              0.0998                      0.0986
Worst setup slack (SS, estimated RC)   +89.6 ps                    +91.9 ps
Worst hold slack                       -3.9 ps (FF)                -12.2 ps (worst corner)
Scan chains                            4 of 4,459                  4 of 3,798 or 3,799
=====================================  ==========================  ==========================

The worst setup path now runs from the completion queue's head epoch into its held-entry count
(``u_cpl_queue.head_epoch`` to ``u_cpl_queue.held_used[6]``). The worst hold path is a fill
register into a write-buffer SRAM's data pin, the kind the hold buffers in the halos are for.
Not run here: clock tree, routing, sign-off timing.
