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

Release runs
------------

Both levels were built on one clean checkout with ``build/`` a link to an empty folder, at eight
threads: release 1.1's slice and top to GDS on commit d283e11 (``make views-pac_slice
views-pac_top``, whose sources no later commit changes), then on commit df45119 the ECO, its views,
the top's GDS merged again, the scan netlists and the frozen table (``make eco-pac_slice
views-eco-pac_slice eco-pac_top views-eco-pac_top eco-scan-netlists eco-frozen``, about 6 minutes;
the frozen table came out equal to the committed one). Then:

* ``make record-eco`` on commit 40bf8cd (record committed as 4a924b0);
* run 20r, ``make signoff-eco-pac_slice SIGNOFF_FLAGS=--release SIGNOFF_CORES=14``: SIGNOFF PASS, 31
  checks, 28 minutes;
* ``make record-eco-top-power`` (the top with its slices 194.56 mW; committed as af24b7d);
* run 20t, ``make signoff-eco-pac_top SIGNOFF_FLAGS=--release SIGNOFF_CORES=14``: SIGNOFF PASS, 32
  checks (the record compared), 44 minutes, then the hand-off views and every own check, all
  passing on the first try.

Run 20t's mutation check passed at 19 of 20 control mutants, above its limit of 70%, but one
survivor was new: control mutant 99, ``held_freed`` stuck at 0 in ``head_open`` of
``u_slice4.u_issue``. Such a slice opens its ingress head only in the odd cycle after a rebuild has
freed a place, so it completes every request and keeps every order, and a request that waits behind
a full held queue only starts two cycles later. The testbench patch gained ``held_open`` (commit
970a5e4): one round on each slice fills its held queue during a flush with a miss waiting at the
ingress head, and the miss's fill request must leave at most six cycles after ``flush_ack`` (the
first rebuild is granted by the third cycle after it, the miss parks in the next cycle and its fill
request follows two cycles later). In the simulator it passes on the patch (5 or 6 cycles), fails
on the mutant in all eight rounds (7 or 8 cycles) and fails on run 19's patch, whose miss parks and
fills during the flush. Both release runs were then made again on commit 970a5e4, on the same
layouts, by ``signoff run -j 14 --release`` on each configuration, since the make targets would
have rebuilt the ECO from the freshly patched sources (runs 20r2 and 20t2).

* run 20r2, ``signoff run -j 14 --release signoff/pac_slice_eco.toml`` on commit 970a5e4: SIGNOFF
  PASS, 31 checks, 28 minutes; the slice's figures as in 20r, ``held_open`` 5 or 6 cycles in all
  eight rounds;
* run 20t2, ``signoff run -j 14 --release signoff/pac_top_eco.toml`` on commit 970a5e4: SIGNOFF PASS,
  32 checks, 48 minutes; the top's figures as in 20t, mutants 29 of 30 and 20 of 20, with control
  mutant 99 caught by the ``reset_min,powerfail_held,held_chain,held_open`` run (survivor 7 only,
  the register file's request match, as before). The own checks were not run again: the layouts,
  views and hand-off files are those of 20t.

==========================================  ======================  ======================
Figure                                      Release 1.2, run 19     Release 1.2, run 20
==========================================  ======================  ======================
Slice setup, SS                             +40.5 ps                +40.4 ps
Slice hold, SS and FF                       +23.0, +3.6 ps          +23.0, +3.6 ps
ECO's worst path in the slice, SS           +46.1 ps                +48.6 ps
Slice cells, utilization                    42,993, 55.30%          43,078, 55.34%
Slice power (est.)                          23.33 mW                23.34 mW
Slice static drop, VDD and VSS              0.147, 0.137%           0.146, 0.137%
Top setup, SS                               +69.6 ps                +69.8 ps
Top hold, SS and FF                         +28.5, +4.7 ps          +28.5, +4.7 ps
Top own cells                               21,960                  21,960
Top power with slices (est.)                194.45 mW               194.56 mW
Top static drop, VDD and VSS                1.126, 1.197%           1.127, 1.197%
Flat timing, func SS setup / FF hold        +46.1 / +3.6 ps         +48.6 / +3.6 ps
Forward progress, counted cycles            39 (workload), 126      39 (workload), 149
                                            (limit 522)             (limit 622, fuller count)
==========================================  ======================  ======================

The slice's worst setup path (``mem_fill_data[170]`` into ``u_filldrain.fill_low[170]``) is not in
the ECO's cones. The ECO's worst sign-off path runs from ``u_undo_log.readback_pending`` into
``u_issue.candidate_pick_hit`` (+48.6 ps), and it is the worst path of flat timing across the top.

The own checks on run 20t's layouts (``make signoff-eco-pac_top``): slice floorplan 11 of 11 and
placement 15 of 15, M6 bands 5 of 5, top floorplan 35 of 35, SRAM clocks 6 of 6, grid and blockages
equal to release 1.1's, scan shift through the slice's 4 chains and the top's 35 (SCAN SHIFT PASS,
2 x 7,826 cycles), SLVT 0.36% (slice) and 0.02% (top), SRAM power 8 of 8, flat timing 4 of 4 (func
SS setup +48.6, FF hold +3.6, shift SS setup +461.4 ps), spine budgets 0 of 20 groups under 50 ps
(worst 65.2 ps), targets 8 of 8 (IR sum x 1.25 = 1.679%), stand-alone SDCs 12 of 12, hand-off 30
files. Against run 19's hand-off, the slice's LEF and the top's LEF and netlist keep their
checksums, which are also release 1.1's (``runs/r20_handoff_SHA256SUMS.txt``).
