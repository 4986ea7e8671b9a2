Run 06: slice back end to a routed GDS
======================================

The slice at FWD_DEPTH 8 (34,584 cells) went from global placement through our clock tree and repair
hooks, global and detailed routing, fill and the GDS merge in 2 minutes 25 seconds on eight threads.
The changes against run 02 were made for the causes found there:

* The constraints are read again after the tree, so the port budgets count from the mean clock
  arrival. Setup after the tree went from -151 ps to about +50 ps.
* The scan chains are reordered by clock leaf after the tree, each chain keeping its flops and its
  ends. Most hold buffers had sat on scan links joining flops under different clock gates; the hold
  cells fell from 12,075 to about 4,600.
* The SRAM clock pins come off the clock net before the tree and hang on the register tree after it,
  aimed 50 ps ahead of the registers' mean arrival (they landed at 240 to 260 ps against a mean of
  301 ps). That removed most of the hold padding at the SRAM inputs, paid from the 400 ps of setup
  slack at their outputs. Hold cells: 3,366 in the end.
* Hold repair may use the kit's HB1 to HB4 delay cells.

Sign-off's slack and electrical checks, run on this layout alone with a scratch configuration:

=====================================  ==========================
Figure                                 Run 06
=====================================  ==========================
Setup, SS (sign-off)                   +53.9 ps, TNS 0
Hold, SS and FF (sign-off)             +18.2 ps and +4.1 ps
Electrical (slew, capacitance)         pass, 13 of 13 items
Router DRC markers                     0
Global route overflow                  47 tracks
Cells after routing                    43,020 (3,366 hold cells)
Utilization after routing              55.3% (8,526 um2 cells, 7,725 um2 SRAM)
Clock tree                             300 to 335 ps, 34.6 ps skew
SLVT share                             0.23%
=====================================  ==========================

The routed netlist was proved equal to the RTL with scan enable held low, and the reserved M6 bands
are empty of slice wires and open in the abstract (five of five items of the band check).

What failed: global routing left 47 overflowed tracks, mostly on M6 at the west edge of write-buffer
quarters 2 and 1, which abut in the middle of the north half (x 52 to 53 um, y 123 to 149 um). Over
the SRAMs only M6 runs horizontally, and the bands take a third of it. Spreading cells, padding and a
lower placement density did not clear it. Our routing hook stops at any overflow, so this layout
came from a trial with that limit raised to 50, and it is not a hand-off. The fix goes into the
macro placement (a channel between quarters 1 and 2, or less horizontal demand across the north
half). Hold at the fast corner has only 4 ps of margin. Not run: DRC and LVS decks, antenna, grid,
IR, clock checks, flat timing.
