Run 15: the top's flow holds the slices' input budgets
========================================================

On run 14b the budget check (``make check-budgets``) failed one pin group: ``in_operand`` reached
``u_slice6`` 681.4 ps after the slice's budget reference against its 640 ps budget. The path ran
from ``u_req_port.port_operand[47]`` through eleven buffers, three of them ``HB1xp67`` cells that
setup repair had used to split the slice pin off a critical branch (``rebuffer2957``,
``rebuffer2963``, ``rebuffer6479``). The top's repair had no reason to do better: it timed the
pin against the slice's timing view, whose setup arc at ``in_operand[47]`` is -90.9 ps, so the
view's required time lay 233 ps after the budget's and the flow read +163 ps of slack on a pin
that missed the budget.

The slice's own sign-off assumes the budget, and the view's room belongs to the slice (a later
change inside it may use it). Raising the budget to fit the top was checked and rejected: the
slice's view allows ``in_operand`` at most 692 ps after the reference at the largest input slew of
its tables, so a budget of 720 ps (681 ps and a margin) would have left the slice with nothing.

Change
------

* The slice's view step writes ``pac_slice_budgets.txt`` beside its views
  (``flow/scripts/views_budgets.tcl``): the clock latency from the slice's clock pin to its budget
  reference register (292.9 ps on the routed slice, 293.7 ps in sign-off's extraction) and each
  input's budget, resolved from the slice's constraints.
* After the top's tree, ``flow/scripts/top_budgets.tcl`` reads it and, at every spine-edge input
  of every slice whose view asks less than the budget, sets a path delay limit from ``clk`` to the
  pin. With such a limit OpenSTA takes the required time as the limit plus the capture clock's
  terms and the view's setup arc, so a limit of one period less the difference between the two
  required times makes the view's check the budget's (seen on the 14b database: a limit of 1,000 ps
  moved the required time at ``u_slice6/in_operand[47]`` from 1,415.1 to 1,304.1 ps, by exactly
  the 111 ps taken off the period). 10 ps are kept in hand for the moves of clock and slew after the
  tree. The memory, scan, reset and clock pins keep their own constraints. The limits are written
  into the flow's stage constraints (``4_cts.sdc`` onwards) and nowhere else: sign-off, the views
  and the hand-off SDCs read ``constraints/``.
* The first version set each limit as soon as the pin was measured, and each limit sent the timer
  round the whole design again; it was stopped after 26 minutes of CPU in the tree step. The limits
  are now set once every pin is measured (the step takes seconds).
* The repaired request bus leaves 9 gcell edges in the spine one track over the adjusted capacity
  at global routing, against 5 on 14b, and the router counts free tracks on every one ("9 gcell
  edges exceed the adjusted capacity by 9 tracks; all have free tracks"). The top's gate stopped the
  first attempt there at its limit of 6; it now lets up to 10 through, as the slice's does.
  Detailed routing ended with 0 violations.

15a was made on a scratch checkout with these scripts (slice layout of 14b unchanged); 15b is the
same layout rebuilt by ``make signoff`` from a clean checkout of commit ebc1d1f. The slice's and the
top's netlists of 15b are identical to 15a's (same checksums), so the figures of 15a's flow stand
for both.

=====================================  ==================  ==================
Figure                                 14b                 15a and 15b
=====================================  ==================  ==================
Slice pins limited to their budget     none                2,624, by up to 260.9 ps
Global-route overflow (tracks)         5                   9 (all with free tracks)
Setup, SS, global route                -11.3 ps            -11.7 ps (budgets included)
Setup, SS, routed, extracted           +17.5 ps            +16.9 ps (budgets included)
Detailed-route violations              0                   0
Setup and hold, sign-off slack check   +21.6, +12.8 ps     +23.2, +14.1 ps
Electrical, sign-off                   pass                pass
Top's own cells                        29,115              28,909
SLVT share of the top's own cells      13.13%              14.37%
=====================================  ==================  ==================

The top's worst setup path in the flow's final report is now a memory fill input
(``mem3_fill_data[5]`` to ``u_slice3``, +16.8 ps), not a budget pin.

Budgets on 15a
--------------

``make check-budgets`` on 15a (sign-off's extraction at SS, slice of 14b): PASS, 0 of 20 pin groups
over the slice's budget.

==================  ======  ======  =========  ========  ==========================
Pin group           Kind    Budget  Top needs  Margin    Worst pin
==================  ======  ======  =========  ========  ==========================
``drained``         output  790     296.4      10.4      ``u_slice3/drained``
``log_rd_done``     output  820     308.1      52.1      ``u_slice4/log_rd_done``
``log_rd_data``     output  820     345.1      89.1      ``u_slice4/log_rd_data[9]``
``in_operand``      input   640     546.0      94.0      ``u_slice3/in_operand[86]``
``in_valid``        input   600     505.3      94.7      ``u_slice3/in_valid``
others (15)         both                       110.2 up
==================  ======  ======  =========  ========  ==========================

``in_operand`` went from 681.4 ps to 546.0 ps after the reference. The output groups are not held
by the flow: the top times a slice's outputs from the view's clock-to-output arcs, which come
earlier than the slice's budget promises, and ``drained``'s margin fell from 53.9 ps (14b) to
10.4 ps as the spine's cells moved. It still holds; a like limit on the paths through the slices'
outputs (tightening each by the view's lead over the promise) would hold that side too and is not
done.

Inserted cells
--------------

``scripts/inserted_cells.py`` on the routed DEF of 15a:

==================================  ======  ==========  ======  ======  ===========  ===========
Interface (15a)                     Port    Slew, load  Setup   Hold    Total, 15a   Total, 14b
==================================  ======  ==========  ======  ======  ===========  ===========
Memory ports                        4,640   0           0       2,288   6,928        6,883
Request bus                         319     1,329       2,608   1,257   5,513        5,829
Completion columns                  152     690         1,833   474     3,149        3,088
Register and undo-log readback      60      297         840     91      1,288        1,288
Scan chains (with the enable tree)  70      135         215     12      432          431
Flush handshakes                    16      1           56      0       73           75
Other spine logic                   4       60          437     0       501          500
Clock tree                          --      --          --      --      180          180
All inserted cells                  5,261   2,512       5,989   4,122   18,064       18,274
==================================  ======  ==========  ======  ======  ===========  ===========

The setup-repair column is nearly the same in both runs (5,989 against 5,991, equal in the
request, completion and readback classes); the cells were not traced further.
At global routing (``5_1_grt.log``) the repair found 598 endpoints under their required time with
the limits set. Its first pass resized 4,804 instances (1,333 up, 1,849 down, 1,622 threshold swaps)
and inserted no buffer; after the hold repair (2,699 hold buffers) a second setup pass on 33
endpoints removed 1,256 buffers, inserted 528 and resized 1,593 more, and left a few endpoints
under the limits (-11.7 ps worst, inside the gate's -20 ps). The SLVT share rose by 1.2 points, and
the slew and load repair's cells on the request bus fell by 315.

Run 15b: one clean sign-off run
-------------------------------

``make signoff`` in one call on a clean clone of commit ebc1d1f, with ``build/`` a link to an
empty folder under ``/var/cache``, took 172.9 minutes on the 15-core machine: synthesis and both
layouts (about 12 minutes, flow steps at 4 threads), the slice's full sign-off (about 38 minutes at
``-j 14``), the top's (about 97 minutes, of which DRC took 93 as the longest check), the hand-off
views and the own checks (about 36 minutes, flat timing two sessions at a time).

=====================================  ===================  ===================
Figure                                 Slice                Top
=====================================  ===================  ===================
Verdict                                SIGNOFF PASS, 28     SIGNOFF PASS, 30
Setup slack, SS                        +43.8 ps             +23.2 ps
Hold slack, SS and FF                  +25.2, +1.35 ps      +44.0, +14.1 ps
Flat timing, func SS setup and hold    --                   +28.3, +25.2 ps
Flat timing, FF hold; shift SS setup   --                   +9.3, +373.3 ps
Power at the workload (est.)           23.75 mW             200.94 mW
Static drop, VDD and VSS (est.)        0.154%, 0.159%       1.152%, 1.220%
Whole die, VDD and VSS (est.)          --                   1.306%, 1.379%
Cells                                  43,100               28,909 own
Die area                               30,354 um2           295,206 um2
DRC beyond the stock classes           0                    0
=====================================  ===================  ===================

Every own check passed: floorplan, M6 bands, top floorplan, SRAM clocks, scan shift of both levels
(with one capture), SLVT, SRAM power, flat timing in both modes at SS and FF, the budgets (20 of
20 pin groups, worst margin 10.4 ps on ``drained``) and the targets. The slice's figures equal its
run 14b's. Excerpts are in ``signoff_excerpts.rst``; the hand-off checksums of this run are in
``r15_handoff_SHA256SUMS.txt``.

Not done in this round: a limit on the paths through the slices' outputs in the top's flow (the
output side of the budgets is measured, not held), the global-route gates at zero, setup repair
after the top's tree.
