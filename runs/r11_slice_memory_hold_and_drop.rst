Run 11: the slice's memory pins and the middle pair's drop
==========================================================

Two changes to the slice came from the top and from the slice's first full sign-off run.

**Memory-pin hold.** The top's first routes (run 10) missed hold at the memory ports by 26.8 ps
on the inputs and 6.2 ps on the outputs, with no room at the top for a hold buffer on those nets.
The slice now holds 50 ps on its memory inputs (``set_input_delay -min -50``) and 25 ps on its
memory outputs (``set_output_delay -min -25``), in both modes, and its sign-off configuration
tightens the memory ports' budgets to match. The hold buffers that this adds near the memory edge
leave one track over the adjusted capacity on three gcell edges, each with free tracks, and the
gate to detailed routing now lets up to ten such tracks through (11a). Detailed routing ended with
no violation.

**The middle pair's drop.** The full sign-off of 11a failed ``ir``: 1.709% on VDD and 1.566% on
VSS (10.8 and 9.9 mV), at ``u_write_buffer.g_quarter[1].u_sram.u_ram``. Run 09 had cut every M6
strap pair over the middle SRAM pair, so those SRAMs were fed along their 0.12 um M5 straps alone
(0.463 ohm a square in sign-off) from M6 up to 40 um away. Every second pair now stays over the
pair (11b), and global routing counts 15% of M6 there for them.

=====================================  ======================  ======================
Figure                                 11a                     11b
=====================================  ======================  ======================
Global-route overflow                  3 tracks                6 tracks (1 per edge)
Router DRC markers                     0                       0
Setup, SS, flow's final report         +21.4 ps                +42.8 ps
Hold, SS and FF, flow's final report   +17.1, +8.8 ps          +23.2, +1.9 ps
Setup and hold, sign-off               +31.8, +5.0 ps          see run table
Static drop, VDD (sign-off)            1.709%                  0.180%
Cells                                  42,602                  42,921
Utilization                            55.19%                  55.22%
SLVT share                             0.19%                   0.41%
=====================================  ======================  ======================

The same full run of 11a also failed ``gatesim`` (an assertion before reset had acted, fixed in the
RTL at the freeze commit) and ``record`` (no runs/signoff.csv yet). Everything else passed,
including routing, DRC on the sampled windows and LVS.

**11c.** The full sign-off of 11b missed hold by 0.8 ps at the fast corner on ``mem_wr_credit`` to
``u_filldrain.write_credits[0]``, where the flow's extraction had read +1.9 ps. Sign-off counts the
port budgets from a mean clock arrival a few picoseconds off the flow's, so the memory inputs now
take 60 ps of hold. A first attempt repaired every end under the 5 ps margin after detailed routing
instead; that added hold buffers behind the spine inputs too, which lengthened the slice's paths
from ``in_tag`` and ``in_operand`` by about 110 ps and left the top's request bus 185 ps short, so
it was taken back. 11c routed with 5 tracks of global-route overflow (one per edge) and no router
violation, setup +52.2 ps and hold +23.5 and +9.7 ps in the flow's final report. Its sign-off
figures are in the README.
