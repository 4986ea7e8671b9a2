Run 09: slice routed with no global-route overflow
==================================================

Run 08 left 4 overflowed tracks. The middle pair of write-buffer quarters (2 and 1) is crossed west
to east on M6 alone, where the reserved bands take a third of the tracks and each strap pair about
12 of the remaining 56 in every 5.376 um period. Global routing's M6 resource figure was the same
with and without the straps (285,359), so it does not see them, and the platform's flat 25% layer
adjustment stands in for them everywhere.

Three changes followed:

* A post-grid hook (``slice_pdn_trim.tcl``) cuts the 32 M6 strap segments, their pin shapes and
  the 416 M5 to M6 vias over the pair and its halo (x 51.3 to 86.9 um), over the SRAMs' height
  only. The SRAMs under the pair are fed through the M5 straps, which reach M6 above and below it.
  Cutting the straps without the pin shapes left 32 "port not drawn" markers at the router.
* Global routing's M6 adjustment is 5% over the pair, where the straps are gone, and stays about
  25% elsewhere.
* The placement density went from 0.55 to 0.58. This one is a trial, not a cause: the last
  overflowed track was on M3 in the west channel and moved with placement (0.55 gave 0 and then 1
  after the pin fix, 0.60 gave 4, 0.58 gave 0). The west channel, which holds execute, the table
  and ingress, is still the busiest part of the slice.

=====================================  ==========================  ==========================
Figure                                 Run 08                      Run 09
=====================================  ==========================  ==========================
Global route overflow                  4 tracks                    0
Router DRC markers, antennas           not run                     0, 0
Setup, SS (sign-off slack check)       +43.8 ps (global route)     +41.3 ps
Hold, SS and FF (sign-off)             +27.7 and +10.3 ps (GR)     +19.0 and +2.5 ps
Electrical (sign-off)                  not run                     pass, 13 of 13
Cells after routing                    not counted                 42,223
Utilization after routing              55%                         55.04%
SLVT share                             not counted                 0.29%
M6 band check (routed DEF, abstract)   not run                     5 of 5
=====================================  ==========================  ==========================

The worst setup path is in execute (``u_execute.first_value[1]`` to ``second_result[63]``); the
worst hold path at the fast corner is an ingress input (``in_word[2]``), with 2.5 ps, thin for
flat timing at the top. The whole flow took 176 s on five threads. Not run: the IR analysis (the
cut straps cost some drop, which the slice must keep under 0.4%; a power and IR run was started and
did not finish), DRC and LVS decks, the full sign-off, the views in the top.
