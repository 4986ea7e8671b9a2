=================
Integration Notes
=================

The completer is handed to the chip as one hard block, ``pac_top``, with the eight slices already
merged into its GDS. It is a rectangle of 586.912 by 502.981 um (295,206 um2) that routes its
signals on M1 to M7 and takes its supply only from bumps over its own M8 and M9 grid. The CXL
transaction layer connects on the west edge, the eight DRAM controllers on the north and south
edges, and the register bus and scan on the east edge. This note covers what the chip team needs to
place it, feed it and drive it. The behaviour at the ports is specified in the interface
specification, and the reasons behind the sizes are in the specification.

This note is for release 1.2. Section Changes from release 1.1 lists what the chip team must take
over, and section Results gives the signed-off figures.

Changes from release 1.1
========================

Release 1.2 is a functional ECO on release 1.1's routed slice. The top is not laid out again.

* Forward progress. Every request now completes within a stated number of counted cycles, 622 at
  ``FWD_DEPTH`` = 8, whatever the traffic to other slots and however many requests are outstanding
  (interface specification, section Forward progress, which says which cycles count and from when).
  Release 1.1 has no such bound: under a stream of misses to other slots of one slice a parked miss
  could wait without limit, and a requester could see a completion timeout. The in-flight table's replay
  choice now takes turns among its entries, and while the held queue is full the slice takes no
  request from its ingress queue.
* Views that change. The slice's GDS, routed netlist, Liberty views and parasitics are new, and so
  are the top's GDS (the slices merged again) and its Liberty views, which carry the slices' new
  timing. The slice's LEF and the top's LEF and netlist keep release 1.1's checksums, as do the
  slice's outline, pins, grid and M6 reservation and every port budget. The top's parasitics
  come from its unchanged layout. The top's stand-alone SDCs differ only in the
  header line that names their source run, and the slice's also in the register clock pin that the
  port budgets count from, which the SDC writer picks near the mean arrival of each corner
  (``operand[184]`` for ``operand[217]`` of one table entry). Take the whole hand-off set of
  release 1.2; its checksums are in ``runs/r20_handoff_SHA256SUMS.txt``.
* Held-wait figure. The wait of a new-epoch request after ``flush_ack`` is stated again as 810
  counted cycles at ``FWD_DEPTH`` = 8 (interface specification, section Flush handshake), counting
  only cycles in which the slice has no fill outstanding and the request is not waiting at the port.
  Release 1.1 stated 700 cycles, which a slow controller can exceed.

Changes from release 1.0
========================

* Slice views. Both levels were built again: the slice's RTL changed (below), so its GDS, LEF,
  Liberty and netlist are new, with the same outline, pins, grid and M6 reservation. The top's
  views and GDS are new as well. Take the whole hand-off set of release 1.1; its checksums are in
  the run record of the release.
* Hit latency. An isolated hit takes 10 or 11 cycles from request to completion, by the issue
  phase, and never more than 12 (release 1.0: 9 or 10), because the top registers the spine beside
  each slice column. A flush takes two cycles longer before the controllers' flush starts.
* Completion order. Within a slice a completion now always leaves after every completion of its
  write-buffer slot that executed before it, across any number of flushes (interface
  specification, section Completion link). Release 1.0 carries a fault here: an atomic that missed
  or waited behind a miss in one flush's new epoch and replayed after the next flush's marker could
  complete ahead of older completions of its slot that the first flush still held, and a held
  completion could wait for a further flush. A host that relies on per-address completion order
  across back-to-back flushes must not use release 1.0.
* Flush pacing. A slice takes a new flush marker only after the previous flush's held completions
  have left it, so a flush that starts while they are still leaving can hold ``req_ready`` low
  (interface specification, section Flush handshake, gives how long). Release 1.1 stated that every
  new-epoch request completes within 700 cycles after ``flush_ack`` (after its fill for a miss), counting cycles with
  ``cpl_ready`` high; release 1.2 states 810 counted cycles (above).
  The power-fail hold-up figure grows for short fill latencies (specification, section Power-fail
  hold-up).
* Clock insertion. The mean arrival of ``clk`` at the block's registers, from which every port
  budget counts, moved from 0.490 to 0.537 ns at SS (0.309 to 0.341 ns at FF), because the top now
  drives each slice's clock through two buffers (section Clocks and resets).
* The undo log's format, the registers, the pins and the budgets at the block's ports are
  unchanged.

Outline
=======

Inside the block the slices stand in two rows of four around a horizontal spine 50.464 um high,
which holds the top's own logic. Each slice is 138.132 by 219.744 um. The north row is placed R0 and
the south row MX, so every slice turns its spine edge toward the spine. Neighbouring slices in a row
are 9.996 or 10.044 um apart (run 13c). A strip of rows between each memory edge and the slices
holds one buffer for every memory port.

==============================  ==================================  ========  ======================
Instances                       Origin x (um)                       y (um)    Orientation
==============================  ==================================  ========  ======================
``u_slice0`` to ``u_slice3``    2.160, 150.336, 298.464, 446.592    276.736   R0, memory edge north
``u_slice4`` to ``u_slice7``    2.160, 150.336, 298.464, 446.592    6.528     MX, memory edge south
==============================  ==================================  ========  ======================

Pins
----

Pin positions come from the top's abstract (``pac_top.lef``, built by ``make views-pac_top``), and
the counts and spans below were read from the abstract of run 13c. Every pin is a shape 0.1 um deep
on the die edge, as wide as its layer's wire. The block has 5,289 signal pins and the two supply
pins.

=====  =====  ========================  =========================================================
Edge   Pins   Layers                    Ports and span (um, along the edge from the south-west)
=====  =====  ========================  =========================================================
West   478    M4 and M6, alternating    y 226.380 to 276.540, over the spine. From the south:
                                        ``flush_req``, ``flush_ack``, ``req_valid``,
                                        ``req_ready``, ``req_data`` (226.768 to 260.316),
                                        ``rst_n``, ``clk``, ``cpl_valid``, ``cpl_ready``,
                                        ``cpl_data`` (260.940 to 276.540)
North  2,328  M5                        x 10.524 to 583.884. ``mem0_`` to ``mem3_``, 582 pins
                                        each, directly above the memory pins of ``u_slice0``
                                        to ``u_slice3``
South  2,328  M5                        the same spans for ``mem4_`` to ``mem7_``, directly
                                        below ``u_slice4`` to ``u_slice7``
East   155    M4 and M6, alternating    y 226.572 to 276.396. From the south: ``hclk``,
                                        ``hresetn``, ``ahb_`` (227.216 to 253.136),
                                        ``scan_en``, ``scan_in`` (253.776 to 264.784),
                                        ``scan_out`` (265.404 to 276.396)
=====  =====  ========================  =========================================================

The memory groups on the north and south edges each span 128.928 um, at x 10.524, 158.700,
306.828 and 454.956 um for links 0 to 3 (and 4 to 7). A link's two flush pins stand near the middle
of its group, at x 71.088 and 71.184 um for links 0 and 4, for example.

Supply
======

VDD and VSS enter only through a bump array at 50 um pitch over the block's M9 straps. The block has
120 bump sites in 12 columns and 10 rows. The centres are at x = 18.436 + 50 *i* um (*i* from 0 to
11) and y = 26.370 + 50 *j* um (*j* from 0 to 9), with VDD where *i* + *j* is even and VSS where it
is odd, so the south-west bump at (18.436, 26.370) is VDD. These positions are the centres of the
feed points that the sign-off IR analysis uses (``signoff/pac_top.bumps.toml``, written by
``flow/scripts/top_bump_sources.tcl`` from the grid and compared with the built copy by sign-off).

Under each bump column run four 1.6 um M9 straps (VDD, VSS, VDD, VSS from the west) with centres
at -5.7, -1.9, +1.9 and +5.7 um from the column centre, and four M8 straps run the same way under
each bump row. A VDD bump feeds the straps at -5.7 and +1.9 um, and a VSS bump those at -1.9 and
+5.7 um. The 16 um pads themselves are not drawn in the layout. A pad covers straps of both nets, so
it must sit above M9 and connect only to the two straps of its own net.

Power
-----

The power comes from the testbench's sustained workload (128-bit CAS at one request per cycle spread
over all slices, with fills under way and every SRAM accessed each cycle) at the SS corner, 0.63 V.
The current is that power over 0.63 V, and each net has 60 bumps.

====================================  ===========  ====================  ==================================
Level                                 Workload     1.25 times workload   Run
====================================  ===========  ====================  ==================================
Slice, each                           23.28 mW     29.10 mW              sign-off of run 18r
Whole block, eight slices included    194.11 mW    242.64 mW             sign-off of run 18r
Whole block, current                  308 mA       385 mA                derived, about 6.4 mA per bump at
                                                                         1.25 times the workload
====================================  ===========  ====================  ==================================

Static drop
-----------

The requirement is at most 3% static drop per rail at 1.25 times the workload's power. Drop scales
with current, so that is 2.4% at the workload's power, and the block splits it as 0.4% for the slice
and 2.0% for the top. The IR analyses hold every bump as an ideal source at 0.63 V. The budgets
therefore take the whole 3% inside the block, and none of it is left for the bumps, the package or
the board. Their drop must come from the chip's own budget.

=====================================  ============  ============  ============================
Figure                                 VDD           VSS           Run
=====================================  ============  ============  ============================
Slice, workload (budget 0.4%)          0.146%        0.137%        sign-off of run 18r
Top, workload (budget 2.0%)            1.124%        1.195%        sign-off of run 18r
Both levels, workload, at one point    1.270%        1.331%        whole-die map of run 18r
Both levels, 1.25 times workload       1.587%        1.664%        whole-die map of run 18r
Worst of each level added, 1.25 times  1.675%        1.675%        ``make check-targets`` (18r)
=====================================  ============  ============  ============================

The block uses at most 1.675% of the 3% in run 18r (the check adds the worse rail of each level, the
slice's VDD and the top's VSS, so the figure stands for both rails), which leaves 1.325%, 8.3 mV of
0.63 V, unused. That margin is measured, not budgeted, and it rests on SRAM power estimates (section
Estimates), so the chip should not count on it. The document Power grid gives both grids and the IR
maps.

Clocks and resets
=================

Both clocks and both resets come from outside the block, which holds no PLL, divider or clock
multiplexer. The constraints assume a ``BUFx4_ASAP7_75t_R`` driving every input, the clocks
included, and 4 fF on every output.

==========  ===========================  ========  ==========================================
Clock       Pin                          Period    Loads
==========  ===========================  ========  ==========================================
``clk``     west, y 260.508 um           1.111 ns  the spine's registers and the eight slices
``hclk``    east, y 226.572 um           4.0 ns    the AHB-Lite slave only, asynchronous to
                                                   ``clk``
both        as above, in mode ``shift``  10 ns     every scan chain of its domain
==========  ===========================  ========  ==========================================

The top's tree on ``clk`` treats each slice as a sink with the insertion delay of the slice's own
tree. The clock ports have no port buffer. Every port budget below counts from the mean clock
arrival at the block's registers, not from the clock pin, so the chip's clock tree should treat each
clock pin as having that insertion delay. The sign-off run of run 18r (release 1.1) measured it as
follows (run 15b, release 1.0: ``clk`` 0.490, 0.375 and 0.309 ns).

==========  ========  ========  ========
Clock       SS        TT        FF
==========  ========  ========  ========
``clk``     0.537 ns  0.413 ns  0.341 ns
``hclk``    0.148 ns  0.112 ns  0.092 ns
==========  ========  ========  ========

The same run measured 36.9 ps of clock skew, and 20.9 ps of skew among the port registers.

Resets
------

Both resets are active low, and both clocks must run while either is asserted. ``hclk`` may stop
while no access is in progress and neither reset is asserted. The interface specification, section
Resets, gives the full behaviour.

===========  ====================  ===========  =====================================================
Reset        Minimum length        At full      Assertion and release
                                   speed
===========  ====================  ===========  =====================================================
``rst_n``    16 ``clk`` and        17.8 ns      asserted asynchronously, released through a
             4 ``hclk`` cycles                  synchronizer on ``clk``
``hresetn``  4 ``hclk`` and        16.0 ns      synchronous to ``hclk``, so it must meet the
             8 ``clk`` cycles                   AHB-Lite budget
===========  ====================  ===========  =====================================================

The DRAM controllers are reset with the core, so the chip must assert their resets with ``rst_n``.
After ``rst_n`` rises, ``req_ready`` rises within 8 ``clk`` cycles, and a controller must not return
a credit earlier than 8 ``clk`` cycles after the release, because an earlier credit can be lost
while the slices are still in reset.

A core reset alone keeps the fabric side running. AHB-Lite accesses end with ERROR until the fabric
side sees the core out of reset, which takes at most about 11.3 ns, and accesses sampled from the
fourth ``hclk`` edge after the release are served. A fabric reset alone returns the AHB-Lite slave to
idle and leaves traffic and flushes undisturbed. Both together act as a core reset.

A core reset discards the write buffer, which can hold completed results that are not yet in the
controllers. Before it asserts ``rst_n``, the system must stop the request link, wait for every
completion and complete a global persistent flush. A core reset in mid-traffic loses the dirty
lines and the atomics in flight.

Power failure
-------------

On a power failure, hold-up power must keep the block, both clocks and the controllers running
through the sequence of the interface specification, section Power-fail sequence. The host stops
offering requests and keeps ``cpl_ready`` high, completes any pending flush, then runs one more
flush to its end, and may read the undo log. Only then may ``rst_n`` be asserted or power be
removed. The block's own part of that flush is at most about max(656, 17 (*L* + 12)) + 1,024 ``clk``
cycles, where *L* is the controller's fill latency, so about 3.3 us for *L* = 100 cycles, with write
credits returned as fast as the drain sends beats. Slower write credits lengthen the drain, and that
time counts with the controllers' own flush to the media, which comes on top. Reading the whole log
takes about 0.5 ms (the specification, section Power-fail hold-up).

Memory controllers
==================

Each slice has its own controller, link *i* serving ``u_slice``\ *i*. A line's byte address on link
*i* is {``mem<i>_rd_line`` or ``mem<i>_wr_line``, *i* [2:0], 6'b0}. The link is credited both ways.
The read and write credit counters are 4 bits wide, so a controller's buffers can be at most 15
deep, and after reset the controller returns its buffer depth as credit pulses. Fill beats are
never back-pressured. The controller's write queue must be in the persistence domain, because the
block treats a written-back line as durable once its last beat has been sent. A fill must return
every write beat to that line sent in an earlier cycle.

Flush handshakes
----------------

The host requests a global persistent flush on ``flush_req`` and sees ``flush_ack``, a four-phase
handshake. Once every slice has drained its old epoch, the block raises all eight
``mem<i>_flush_req`` together. Each controller raises ``mem<i>_flush_ack`` once every write beat that
it received before its request rose is in the media, and lowers it after the request falls. When all
eight acknowledges are high, the block raises ``flush_ack`` and lowers the eight requests in the same
cycle. It lowers ``flush_ack`` only when ``flush_req`` and all eight acknowledges are low. A
controller that never acknowledges holds the flush and, once a slice's 64 held completions are
taken, the request link as well.

The interface specification, sections Flush handshake and Memory links, gives the rest.

Port budgets
============

The port budgets are the same in both modes, except for the scan ports. Every port but ``rst_n``
has zero hold (a minimum input and output delay of 0), counted like the budgets from the registers'
mean clock arrival.

====================================================  ========  ============  ===========================
Ports                                                 Edge      Clock         Input and output delay
====================================================  ========  ============  ===========================
``req_valid``, ``req_data``, ``req_ready``            west      ``clk``       450 ps
``cpl_valid``, ``cpl_data``, ``cpl_ready``            west      ``clk``       500 ps
``flush_req``, ``flush_ack``                          west      ``clk``       610 ps
``mem<i>_flush_req``, ``mem<i>_flush_ack``            north,    ``clk``       610 ps
                                                      south
``mem<i>_`` memory links                              north,    ``clk``       550 ps
                                                      south
``ahb_``, ``hresetn``                                 east      ``hclk``      1.6 ns
``scan_in``, ``scan_out``, ``scan_en`` (``func``)     east      ``clk``,      0.3 ns
                                                                chain 34 on
                                                                ``hclk``
``scan_in``, ``scan_out`` (``shift``)                 east      as above      4.0 ns
``rst_n``                                             west      none          1.111 ns to the
                                                                              synchronizer, no hold
====================================================  ========  ============  ===========================

The memory links pass from their pins through one port buffer straight to the slices, with no
register of the top in between. With 5% OCV at the fast corner the slice's registers are clocked up
to 35 ps after the top's and launch up to 20 ps before them, and there is no room for a hold buffer
on those wires. The slice therefore takes that hold on its own side. Its memory pins are timed with
a minimum input delay of -60 ps and a minimum output delay of -25 ps against a 600 ps budget, so the
chip sees only the top's 550 ps and zero hold. The slice's spine-edge budgets are internal to the
block (the specification, section Port budgets).

Scan
====

The block has 35 scan chains, which run in mode ``shift`` with both clocks at 10 ns. Chain 4\ *i* +
*k* is chain *k* of slice *i*. No chain crosses a clock domain.

===========  ======  ======================  =========================================
Chains       Clock   Flip-flops (run 18r)    Inverting from ``scan_in`` to ``scan_out``
===========  ======  ======================  =========================================
0 to 31      clk     3,782 or 3,783 each     4\ *i* + 3 inverts, 4\ *i* to 4\ *i* + 2 do not
32, 33       clk     2,147 and 2,148         32 inverts, 33 does not
34           hclk    55                      yes
===========  ======  ======================  =========================================

A full load takes 3,783 shift cycles, 38 us at 100 MHz. The scan shift simulation of the routed
top of run 18r (``make scan-sim-pac_top``) shifted twice 7,822 cycles through all 35 chains, around
one capture, and passed.

``scan_en`` high shifts, and a rising edge with ``scan_en`` low captures. ``rst_n`` and ``hresetn``
are held high in test. While ``scan_en`` is high the clock gates are open and the reset
synchronizer is held inactive. ``scan_en`` must be stable for at least nine core clock periods
(10.0 ns) before a capture edge, on ``hclk`` as on ``clk``. The interface specification, section
Scan, gives the protocol and how it is timed, with an example of the tester's waveforms.

M6 reservation
==============

Each slice leaves a third of its M6 tracks to the top, in horizontal bands of 28 tracks in every 84
that repeat every 5.376 um. One band is centred on the slice's middle, so the pattern is its own
mirror image and stays on the top's M6 track grid in both orientations. Neither slice signals nor
slice straps use the bands, and the slice's abstract leaves them open. In the routed slice of run
15b, ``make check-m6-bands`` found the 28 of 84 tracks empty.

The bands were planned for memory-side buses to controllers beyond the slices. Because every
controller sits at its own slice, the memory links do not cross a slice. The top's wires over the
slices are the controllers' flush handshakes, which run from the north and south edges to the
sequencer in the spine, and the spine nets that the repair stages buffered through cells in the
port-buffer strips. A count over the routed top's DEF of run 13c found 235 such nets crossing the
slice outlines on M7 (about 52 mm of wire), 166 of them carrying the slices' completion data. Since
run 14 the top's cells that were off the rows go to the nearest row band in the spine instead of
the strip beyond a slice, which removed the cause of those crossings. The same count over the
routed top of run 16r (the column stage) finds 16 nets with wire inside a slice outline, each about
220 um on M7 (3.5 mm in all, and 132 um of M5 where they change layer): the eight
``mem<i>_flush_req`` and eight ``mem<i>_flush_ack`` paths between the sequencer and their ports. The chip routes
nothing over the block, since the top's abstract blocks M1 to M9.

Estimates
=========

The kit's SRAM models have a typical view only, so every figure that rests on them is an estimate.

* SRAM timing. The slice is timed at SS and FF with the SRAMs' typical arcs under a 10% derate, and
  its timing views are written from the same models. Every slack through an SRAM, in the slice or
  across the hierarchy, is an estimate.
* SRAM power. Each 256x128 SRAM draws about 3.0 mW (its model's figure plus a 0.45 mW adder) and
  each 256x64 SRAM about 2.6 mW. The SRAMs make up about three quarters of each slice's 23.28 mW (run 18r), so
  every power figure above is an estimate.
* Static drop. Every IR figure rests on that power.

The workload's activity comes from a simulation without cell delays, so glitch power is left out.

Results
=======

Release 1.2's figures come from run 20, on one clean checkout with an empty build folder: the
ECO'd slice and the top with the ECO'd slices reached SIGNOFF PASS under ``--release`` (slice: setup
+40.4 ps, hold +23.0 and +3.6 ps, 23.34 mW, drop 0.146% and 0.137%; top: setup +69.8 ps, hold +28.5
and +4.7 ps, 194.56 mW with the slices, drop 1.127% and 1.197%, DRC 0 beyond stock classes, LVS
pass). Flat timing across the top and its eight slices gives +48.6 ps of setup (the ECO's path into
the issue unit's candidate registers) and +3.6 ps of hold at FF, and the scan shift passes through
all 35 chains. The table below is release 1.1's.

The figures below come from run 18r, the release runs of release 1.1 on a clean checkout with an
empty build folder (commit a175eef): the sign-off runs of the routed slice and top under
``--release`` and the project's own checks on the same layouts, as listed in the README's table of
targets. Slack is at SS for setup and at SS and FF for hold, with 5% OCV. Release 1.0's figures (run
15b) stand beside them.

==========================================  ============================  ============================
Figure                                      Release 1.1 (run 18r)         Release 1.0 (run 15b)
==========================================  ============================  ============================
Sign-off verdict, slice and top             SIGNOFF PASS at both          SIGNOFF PASS at both
Setup slack, top (slice views)              +69.6 ps                      +23.2 ps
Hold slack, top, SS and FF                  +28.5 and +4.7 ps             +44.0 and +14.1 ps
Flat setup slack, ``func`` and ``shift``    +57.5 and +461.4 ps           +28.3 and +373.3 ps
Flat hold slack, SS and FF                  +23.0 and +3.6 ps             +25.2 and +9.3 ps
Setup and hold slack, slice                 +40.5, +23.0 and +3.6 ps      +43.8, +25.2 and +1.35 ps
Power, each slice and the top (est.)        23.28 and 194.11 mW           23.75 and 200.94 mW
Static IR drop, top, VDD and VSS (est.)     1.124% and 1.195%             1.152% and 1.220%
Die area, top                               295,206 um2                   295,206 um2
DRC, top                                    0 beyond stock classes        0 beyond stock classes
LVS, top                                    pass                          pass
Scan shift, 35 chains at 100 MHz            pass                          pass
==========================================  ============================  ============================

Rebuilding the views
====================

The slice is built first, because the top's flow reads the slice's abstract and timing views.
The netlists and parasitics come from each level's sign-off run. ``make signoff`` runs every step
in order, both sign-off runs and the project's own checks included. The top's full sign-off run
takes about 70 minutes at ``-j 14``.

===================================  ==============================  ==========================================
View                                 Target                          Written to
===================================  ==============================  ==========================================
Slice GDS                            ``make route-pac_slice``        ``build/pac_slice/results/asap7/pac_slice/base``
Slice LEF, Liberty (slow, typ,       ``make views-pac_slice``        ``build/pac_slice/views``
fast)
Top GDS, slices merged               ``make route-pac_top``          ``build/pac_top/results/asap7/pac_top/base``
Top LEF, Liberty (slow, typ, fast)   ``make views-pac_top``          ``build/pac_top/views``
Netlists, SPEF (SS, TT, FF)          ``signoff run`` of each level   ``build/signoff/<level>``
                                     (part of ``make signoff``)
Hand-off set                         ``make handoff``                ``build/handoff``
===================================  ==============================  ==========================================

``make handoff`` collects GDS, LEF, Liberty per corner, netlist, SPEF per corner and the SDCs of both
modes of both levels, with a checksum list. It takes the views that the targets above built, and it
fails when one is missing.

Open points
===========

The README's status lists every open item. Two of them concern the chip team.

* The slice's hold slack at FF is +3.6 ps on its own. Flat timing of the top with all eight slices
  (``make flat-timing``) is the check across the hierarchy; the chip's own flat timing should keep
  an eye on the slices' request and completion pins at FF.
* The top's flow ran without the router's crosstalk repair, and the sign-off command checks no
  crosstalk. A chip that signs off crosstalk should analyse the block's nets over the slices.
