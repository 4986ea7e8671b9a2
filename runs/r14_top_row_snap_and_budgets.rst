Run 14: the top's legalizer, and budgets that each level holds
==============================================================

The three slew misses of run 13c sat on nets that crossed a slice twice. A buffer that the repair
put at a slice pin on the spine's north edge (``rebuffer1579``, placed at y = 275.5 um, between
the spine's last row at 274.3 um and the slice at 276.7 um) was sent by the legalizer to the north
strip at y = 498.7 um, and the nets on both sides of it then ran 225 um over the slice on M7.
The legalizer moves every cell that is off the rows, whether in the rows halo or over a slice, to
the band north of it. At the top's first legalizing step 575 cells were off the rows, the largest
move was 224.8 um and the wirelength rose by 14%. The breakdown below shows that 166 of the 235
top nets over the slices carried completion data that never had to leave the spine.

``flow/scripts/top_row_snap.tcl`` now moves each cell that is off the rows to the nearest row band
before every legalizing step of the top (placement, tree, global route and the routed repair), so
that the legalizer only shifts it along that band. The port buffers are ``dont_touch``, so that no
repair can take one out (run 13c lost the buffer of ``mem2_flush_ack``).

=====================================  ==================  ==================  ==================
Figure                                 13c                 14a                 14b
=====================================  ==================  ==================  ==================
Slice layout                           11c                 11c                 14b (new budgets)
Largest move at legalizing             224.8 um            2.5 um              2.5 um
Wirelength added at legalizing         14%                 0.8%                0.8%
Global-route overflow (tracks)         2                   2                   5
Setup, SS, global route                -6.9 ps             +0.7 ps             -11.3 ps
Setup, SS, flow's final report         +7.7 ps             +53.6 ps            +17.5 ps
Hold, SS and FF, flow's final report   +38.1, +18.4 ps     +43.8, +11.3 ps     +38.9, +13.2 ps
Setup and hold, sign-off slack check   +19.2, +18.0 ps     +48.4, +6.9 ps      +21.6, +12.8 ps
Electrical, sign-off                   slew 3, port 1      pass                pass
Top's own cells                        30,901              26,809              29,115
SLVT share of the top's own cells      16.78%              11.75%              13.13%
=====================================  ==================  ==================  ==================

Budgets between the levels
--------------------------

Run 13 gave the request bus about 850 ps against the slice's 600 ps; that figure did not count
from the slice's budget reference. ``scripts/check_budgets.py`` now measures the split as the
slice's sign-off defines it: at every spine-edge pin of every slice, the top's latest arrival
(inputs) or the latest time the top can take the slice's output (outputs), counted from the clock
at the slice's reference register (the slice's clock pin plus its own 292.7 ps to that register).
On the layout of 13c six pin groups failed, the worst ``out_valid`` by 240.8 ps and
``in_operand`` by 31.1 ps. On 14a the request fields arrived up to 606.7 ps after the reference,
and the completion handshake, ``drained`` and the readback data were needed 200 to 260 ps after
it, where the slice delivers them in 130 to 265 ps.

A register stage for the request beside each column was not tried. It would add a cycle to the
hit latency (10 to 11 against the cap of 12), about 1,200 flops in the spine at the locked die
area, and, because the slice raises ``in_ready`` with two entries free for one cycle of ready
delay, either a skid buffer per column or a change to the slice's ingress after the RTL freeze.
The slice's budgets were set from the measured arrivals instead, with a margin on both sides:

=====================================================  ========  =========  ========================
Pins                                                   Budget    Measured   Margin, top and slice
=====================================================  ========  =========  ========================
request fields, ``release_held``, ``log_rd_*`` (in)    640 ps    606.7 ps   33 and 40 ps (in_line)
``in_valid``, ``out_ready`` (in)                       600 ps    466.3 ps   134 and 54 ps
``in_ready`` (out)                                     700 ps    196 ps     124 and 180 ps
``out_valid``, ``drained`` (out)                       790 ps    265 ps     28 and 21 ps (drained)
``log_rd_done``, ``log_rd_data`` (out)                 820 ps    182 ps     39 and 74 ps
``out_data`` (out)                                     600 ps    229 ps     97 and 247 ps
=====================================================  ========  =========  ========================

Both levels were routed again under these budgets (14b). On 14b the check fails one pin group:
``in_operand`` reaches ``u_slice6`` 681.4 ps after the slice's reference, 41.4 ps over its budget,
while the other 19 groups hold with 37 ps or more (``log_rd_done`` 37.0, ``log_rd_word`` 42.0,
``drained`` 53.9 ps). The top's flow times the slices by their views, where the internal paths
from ``in_operand`` have room, so nothing in the top's repair holds the request bus to the budget,
and its arrival moved by 75 ps between 14a and 14b. A flow-only delay limit from the port register
to the slices' request pins, or budget views of the slice, would hold it; neither is done. The completion columns into the west-edge
output register are inside the top and are timed by its own sign-off.

Inserted cells
--------------

``scripts/inserted_cells.py`` follows each inserted buffer through its chain to the logic at both
ends. The request bus is a broadcast of about 300 bits to all eight slices in one cycle, and takes
most of the setup repair.

==================================  ======  ==========  ======  ======  ===========  ===========
Interface (14b)                     Port    Slew, load  Setup   Hold    Total, 14b   Total, 13c
==================================  ======  ==========  ======  ======  ===========  ===========
Memory ports                        4,640   0           0       2,243   6,883        8,056
Request bus                         319     1,644       2,608   1,258   5,829        4,826
Completion columns                  152     639         1,833   464     3,088        4,777
Register and undo-log readback      60      290         840     98      1,288        1,232
Scan chains (with the enable tree)  70      38          215     10      431          401
Flush handshakes                    16      1           58      0       75           56
Other spine logic                   4       59          437     0       500          563
Clock tree                          --      --          --      --      180          158
All inserted cells                  5,261   2,671       5,991   4,073   18,274       20,069
==================================  ======  ==========  ======  ======  ===========  ===========

Beside these the top has 10,841 synthesized cells. The memory ports take a buffer each at the
die edge (4,640) and hold buffers where the top's registers are clocked after the slices'; the
completion columns lost 1,689 cells once their buffers stayed in the spine.

Overflow and the estimate over the slices
-----------------------------------------

The slice's global route of 14b leaves 9 tracks and the top's 5, each one track over the adjusted
capacity on its gcell edge, and the router counts free tracks on every one of them ("5 gcell edges
exceed the adjusted capacity by 5 tracks; all have free tracks", "0 edges short of tracks").
Detailed routing ended with no violation at both levels. The top's gate therefore allows up to six
such tracks and the slice's up to ten. A lower placement density at the top (0.35 against 0.45,
14c) left one track but took setup at global route to -25.8 ps, and was stopped.

With the snap, no wire needs to cross a slice except the flush handshakes and the scan ports, so
the placement estimate no longer sees nets a nanosecond late. Setup repair after the tree was not
run again in this round: the placement estimate takes one resistance and capacitance for every
signal net (``set_wire_rc -signal``), so the long M7 runs of the flush handshakes still read late
there, and setup stays repaired at global routing and on the routed top.

A hold floor of 5 ps on the slice's extracted wires (14d) put hold buffers on the memory fill
inputs, whose setup time in the slice's view then grew by about 30 ps, and the top missed setup at
global routing by 22.8 ps on ``mem2_fill_data[190]``. It was taken out. The slice keeps +1.35 ps of
hold at FF by sign-off's slack check.

Not run in this round: the full sign-off of either level on the 14b layouts (only the slack and
electrical checks), DRC and LVS, flat timing on the new hand-off set.
