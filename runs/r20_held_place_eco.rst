Run 20: the held-place gate in release 1.2's ECO
================================================

Run 19's ECO bounded the wait of a parked miss, but a parked hit could still wait without limit
behind a chain of atomics to one line while the slice's held queue stayed full after a flush's
release. The forward-progress count left out every cycle with 64 or more requests of the slice
outstanding, so the bound said nothing in that case. Run 20 adds the fix to the same ECO on
release 1.1's routed slice and takes both levels through sign-off again.

The fault
---------

The case, at the top's ports with ``FWD_DEPTH`` = 8: every held queue is filled during a flush, and
one slice then gets four atomics to line X of slot S (a miss, three followers), W, an atomic to line
Y of slot T (a miss), and six more atomics to X, so that X's chain takes table entries 0 to 3 and 5
to 7 and W entry 4. Both fills land while the flush is pending, and W's grant leaves ``turn`` at 5.
After ``flush_ack`` the host sends one request a cycle in turn to the eight slices: atomics to X to
that slice, hits to the others. Each place that a rebuild frees goes to the oldest chain entry
(entries 0 to 3 lie below W, and 5 to 7 at or above ``turn``), and in each odd cycle without a
rebuild grant the ingress head parks the next atomic to X in the entry just freed. The held queue
stays full, ``turn`` does not move, and W waits until the stream stops.

The change
----------

``eco/rtl.patch`` now also makes the ingress head a candidate only while the held queue has a free
place, counting one that a rebuild frees in the same odd cycle (``head_open`` in
``pac_slice_issue``). With no free place every request at the head is held-bound and could only
park, and a marker waits for an empty held queue anyway, so only parking changes: the table does not
grow while the queue is full, and a parked hit takes one of the next places. The gate adds the nets
``held_space`` and ``rebuild_grant`` to the cone of ``candidate_valid``, which the ECO already
copies, so the register list (``eco/cones.txt``) is unchanged.

The testbench patch counts every cycle however many requests are outstanding, and the bound gains
a term for decisions that wait one issue slot more for a held place: 2\ *D*\ :sup:`2` + 28\ *D* +
270 counted cycles, 622 at ``FWD_DEPTH`` = 8 (plan, section Replay selection and forward progress).
The new run ``held_chain`` is the case above, with a stream of 8,000 requests after ``flush_ack``;
it also fails if the watched request completes after the stream has ended. It joins the
``reset_min,powerfail_held`` run of both ECO configurations.

Runs before and after
---------------------

In the simulator (``poppy sim``, the patched testbench, seed 7 unless stated):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - ``held_chain``
   * - Run 19's patch (pointer and held-place rule of the table, no gate)
     - fails with four errors: the 700-cycle held-wait check (707), the 4,000-cycle check (4,003),
       the bound ("still waits after 623 counted cycles, over 622") and "the watched request to
       slice 1 completed 524 cycles after the stream ended"; W left after 1,089 counted cycles,
       9,530 cycles after its transfer
   * - This patch
     - passes: W completes 1,610 cycles after its transfer, 72 counted cycles; every held
       completion of the run, W's included, left at most 553 cycles after its ``flush_ack``
   * - Release 1.1 (no patch)
     - passes, 76 counted cycles; whether release 1.1 can starve a parked hit this way was not
       settled
   * - ``FWD_DEPTH`` = 13 and 32, scratch copies, seeds 7 and 11
     - this patch passes (71 and 72 counted cycles, limits 972 and 3,214); run 19's patch fails
       (1,089 counted cycles, and the 700 and 4,000-cycle checks)

The three starvation runs of run 19 fail on release 1.1 at the new limit as well: ``starve_trace``
at 625 counted cycles (1,104 at the end), ``starve_stream`` at 628 (993, and the 4,000-cycle
check), ``starve_held`` at 632 (2,607 now that the full held queue counts, and the 700-cycle check
at 712). Every plusarg group of both ECO configurations was also run in the simulator at depths 8,
13 and 32 (scratch copies for 13 and 32): the largest count was 149 at 8 and 13 and 310 at 32. In
the simulator the reset-edge checks of the testbench report errors ("req_ready is 1 after clk edge
1 of rst_n low") on run 19's patch and on this one alike, in every group that resets the core; the
sign-off command runs the testbench in Verilator, where these groups pass, and the simulator runs
are not counted as a pass of those groups.

``make model`` passes all five pipeline sizes with the gate, and ``make model-starvation`` still
finds the released choice's wait trace (document Model checks, section Results).

ECO stage
---------

``make eco-pac_slice`` on this patch, from release 1.1's routed slice rebuilt at eight threads:

=========================================  ==================================
Figure                                     Value
=========================================  ==================================
Register inputs changed                    28 (25 registers, 3 new), as in run 19
Cells copied in                            513 (run 19: 428)
Gates removed (no load left)               142 (run 19: 142)
Setup at global routing, before repair     -49.7 ps
After the repair on the ECO's cells        +26.5 ps
After routing the changed nets             +17.2 ps; router violations 713 to 0 in six passes
Final report, SS setup; SS and FF hold     +16.6 ps; +21.9, +6.2 ps
=========================================  ==================================

The flow's worst path runs from ``u_undo_log.readback_pending`` into ``u_issue.candidate_epoch``
through the rebuild grant and the table's choice. The copied cones come from a new synthesis of the
whole slice, which mapped them into 85 more cells than run 19's.

The estimate was written from the patch's own figures before the layout steps were run on this
patch (plan, section Release 1.2 ECO). Against sign-off's frozen check:

==============================  ========  ==========
Figure                          Estimate  Run 20
==============================  ========  ==========
Cells added                     590       513
Cells removed                   160       142
Cells resized                   60        0
Cells moved                     0         0
Nets routed again               1,400     1,321
==============================  ========  ==========

What failed on the way: nothing in the ECO stage. ``make bench-eco`` was stopped once both benches
had passed (top bench 16 of 16 and coverage passed; the slice's 12 runs passed), before its
mutation checks ended, because the release runs repeat them.
