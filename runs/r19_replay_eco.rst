Run 19: the replay ECO, and release 1.2
========================================

Release 1.1's slice gave the in-flight table's replay and the fill engine to the lowest eligible
entry, so no bound held on how long a parked atomic waits (a parked miss waited 2,733 cycles in
``powerfail``, against a testbench allowance of 4,000). Release 1.2 bounds it by a functional ECO on
release 1.1's routed slice. Release 1.1's RTL, testbench and scripts are unchanged, and ``make``
still rebuilds its databases.

The fault and the change
------------------------

The pipeline model, given the released choice and a wait check, fails in a 33-cycle trace (``make
model-starvation``): with three table entries, a miss at entry 2 is passed over by three jobs of one
other slot whose requests alternate between two lines and refill entries 0 and 1. ``make model``
passes on the new choice (document Model checks, section Results).

The patch (``eco/rtl.patch``) gives the table a pointer ``turn`` of three bits. The choice is the
first eligible entry at or above it, else the lowest eligible one, and the pointer moves past an
entry when it is given the fill engine. The table also counts a held place that a rebuild frees in
the same odd cycle as free. The bound that follows is *D*\ :sup:`2` + 27\ *D* + 242 counted cycles,
522 at ``FWD_DEPTH`` = 8 (plan, section Replay selection and forward progress). A fresh review of
the changed specification found thirteen faults and gaps (document Design Review, section Release
1.2 replay review). Two stay open: a full held queue after a release can hold a parked hit back
without limit, in release 1.1 as well (P1), and the held-wait figure, now 810 counted cycles, has no
run of its own (P2).

A variant that also moved the pointer past each hit replay was tried and withdrawn before any
layout was signed off: a hit found by wrapping round sets the pointer back below misses refilled in
the meantime, so a waiting miss can be passed over again. A scratch simulation of the table's choice
alone passed the waiting miss over about 2,400 to 3,600 times in 20,000 issue slots; with the pointer
moving on grants only, it got the engine after six.

New testbench runs
------------------

The testbench patch (``eco/tb.patch``) measures every request's wait as the interface specification
counts it, checks it against the bound in every run and prints ``FIGURE parked_wait_max``. Release
1.1's 4,000-cycle and 700-cycle checks stay. Three runs are new: ``starve_trace`` (the model's
trace), ``starve_stream`` (a stream of misses to other slots while one entry waits) and
``starve_held`` (a parked miss while the held queue is kept full by hits after a release). Each was
run with the patched testbench on release 1.1's slice and on the ECO'd slice:

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Run
     - Release 1.1 slice
     - ECO'd slice
   * - ``starve_trace``
     - fails: "tag 882a to slice 0 slot 5 still waits after 513 counted cycles, over 511"; it left
       after 1,091 counted cycles (3,666 cycles)
     - passes, 14 counted cycles
   * - ``starve_stream``
     - fails: "slice 4 slot 12 still waits after 516 counted cycles, over 511", and the 4,000-cycle
       check; 993 counted cycles
     - passes, 27 counted cycles
   * - ``starve_held``
     - fails the 700-cycle held-wait check ("held by flush 1, still waits after 714 cycles"); the
       pointer alone, without the held-place rule, fails it too (710)
     - passes, held wait at most 147 cycles

These runs used the testbench at the first limit of 511. With the reviewed limit of 522, the three
runs were repeated on release 1.1's slice in the simulator only, not in the sign-off bench: they
fail at 526 and 525 counted cycles and at 708 cycles of held wait, and pass on the ECO'd slice. The
existing run ``powerfail`` also fails on release 1.1's slice at the limit of 511 (waits of 512 to
517), and was not repeated at 522.

ECO stage
---------

``make eco-pac_slice`` synthesizes the patched copy with the released settings, copies the fan-in
cones of the registers that ``eco/cones.txt`` lists into the routed database, removes the gates left
without a load, places the new cells around the locked released cells, repairs, routes the changed
nets and writes the GDS and views (plan, section Release 1.2 ECO).

=========================================  ==================================
Patch figure (``scripts/eco_patch.py``)    Value
=========================================  ==================================
Register inputs changed                    28 (25 registers, 3 new)
Registers given a new cone                 25 ``u_issue.candidate_*``
New scan flip-flops                        3 (``u_table.turn``), chain 1
Cells copied in                            428
Gates removed (no load left)               142
=========================================  ==================================

What failed on the way:

* Matching the two netlists gate by gate found 6,262 changed register inputs: synthesis maps the
  whole slice afresh, so no structure survives a change. The patch is found by values instead, on
  random values at the registers and ports, in groups of different bias.
* Random values missed rare differences. A variant with a held-queue credit in the issue decision
  changed about 2,200 registers, of which the values showed only 110 of the 256 directory selects,
  and a net could match a routed net on every value and still differ in a full-queue state. The
  registers that the RTL change reaches are therefore listed, their cones are copied whole down to
  registers and ports, and a register outside the list whose value changes stops the stage (seen
  to stop with a shortened list: "registers outside the cone list change").
* The copied cones come as synthesis sized them: -118.5 ps at global routing. A repair of the
  failing paths at global routing, on the ECO's own cells, gave +22.0 ps, and +24.4 ps after
  routing and extraction.
* The repair moved a released flip-flop by one site, beside a cell that it resized, although the
  released cells were marked don't-touch: the frozen check failed on placement
  (``u_issue.candidate_quarter[0]``). Released cells are now locked during the repair too.
* The new flip-flops' names lost the escaped brackets that the database keeps, and 9 nets around
  them read as having no parasitics in sign-off. The names are now escaped as the database's.
* The first repair without those limits resized 1,320 cells across the slice; with the limits it
  changes 23 of the ECO's own cells and swaps the pins of one.
* While the stage was written, an equivalence job with the RTL variable overridden synthesized the
  patched RTL into release 1.1's synthesis folder, and the content stamp rebuilt release 1.1's
  slice. It was rebuilt from the released RTL at eight threads: 42,707 cells, and its LEF and three
  Liberty views equal release 1.1's hand-off checksums.

The top is not laid out again. Its GDS is merged again with the ECO'd slice's, and its DEF is
written again from the released database. The sign-off command refuses a frozen start that is the
same file as the final layout, so the DEF carries a header line that names its source, and the
frozen check then compares the two layouts item by item (25 of 25 items, layers M1 to M9 and V1 to
V8 included).

The ECO's size, from sign-off's frozen check on the release run, against the plan's estimate:

==============================  ========  ==========
Figure                          Estimate  Run 19r
==============================  ========  ==========
Cells added                     500       428
Cells removed                   160       142
Cells resized                   60        0
Cells moved                     0         0
Nets routed again               1,200     1,123
==============================  ========  ==========

Release runs
------------

Both levels were built from one clean checkout with ``build/`` a link to an empty folder, at eight
threads: release 1.1's slice and top to GDS, the ECO, the views and the frozen table (``make
eco-pac_top views-eco-pac_top eco-scan-netlists eco-frozen``, 4 minutes for the ECO's part). The
ECO'd slice's DEF and netlist were byte-identical to those of the working build, and release 1.1's
slice and top came out with the cell counts and views of run 18r. ``make record-eco`` wrote the
record (commit 6cffd62), then ``make signoff-eco-pac_slice SIGNOFF_FLAGS=--release`` gave SIGNOFF
PASS (31 checks, 46 minutes at 14 jobs), and ``make signoff-eco-pac_top SIGNOFF_FLAGS=--record``
ran the top, the hand-off views and the own checks. The top reached SIGNOFF PASS (31 checks, 72 minutes at 14
jobs, with ``--record``), and the target then made the hand-off views and ran the own checks. Two of
them failed on faults of their own scripts, not of the layouts: the stand-alone SDCs took the ECO
configuration's name for the design's (``STA-1398`` on every source SDC), and the grid comparison
read no special net because the flow's DEF indents them. Both scripts were fixed (commits 639b176
and the one after it), and ``make handoff-eco``, ``flat-timing`` and ``check-grid-eco`` were run
again on the same build. The top's run under ``--release`` was not made in this session.

==========================================  ======================  ======================
Figure                                      Release 1.1 (run 18r)   Release 1.2 (run 19)
==========================================  ======================  ======================
Slice setup, SS                             +40.5 ps                +40.5 ps
Slice hold, SS and FF                       +23.0, +3.6 ps          +23.0, +3.6 ps
Slice cells, utilization                    42,707, 55.21%          42,993, 55.30%
Slice power (est.)                          23.28 mW                23.33 mW
Slice static drop, VDD and VSS              0.146, 0.137%           0.147, 0.137%
Top setup, SS                               +69.6 ps                +69.6 ps
Top hold, SS and FF                         +28.5, +4.7 ps          +28.5, +4.7 ps
Top own cells                               21,960                  21,960
Top power with slices (est.)                194.11 mW               194.45 mW  
Top static drop, VDD and VSS                1.124, 1.195%           1.126, 1.197%
Flat timing, func SS setup / FF hold        +57.5 / +3.6 ps         +46.1 / +3.6 ps
Forward progress, counted cycles            no bound                39 (workload), 126
==========================================  ======================  ======================

The slice's worst setup path (``mem_fill_data[170]`` into ``u_filldrain.fill_low[170]``) is not in
the ECO's cones, so its slack did not move. The ECO's worst path, into ``u_issue.candidate_epoch``,
has +46.1 ps at SS in sign-off's report, and it is the worst path of flat timing across the top
with its eight slices (+46.1 ps, against +57.5 ps on release 1.1, where a spine path was the worst).

The own checks on the ECO'd layouts (``make signoff-eco-pac_top``, then ``handoff-eco``,
``flat-timing`` and ``check-grid-eco`` again after their scripts were fixed): slice floorplan 11 of
11 and placement 15 of 15, M6 bands 5 of 5 on the ECO'd slice, top floorplan 35 of 35 with the
ECO'd abstract, SRAM clocks 6 of 6 on the patched synthesis, grid and blockages equal to release 1.1's (65,589 VDD and 66,042 VSS
shapes), scan shift through the slice's 4 chains and the top's 35 (2 x 7,826 cycles, chain 1 of
each slice three flip-flops longer), SLVT 0.32% (slice) and 0.02% (top), SRAM power 8 of 8, flat
timing 4 of 4 (func SS setup +46.1, FF hold +3.6, shift SS setup +461.4 ps), spine budgets 0 of 20 groups under 50 ps (worst 65.1 ps), targets 8 of 8 (IR sum
x 1.25 = 1.680%), stand-alone SDCs 12 of 12, hand-off 30 files.
