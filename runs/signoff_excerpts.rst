Sign-off excerpts
=================

Short excerpts of the reports of run 20, the release runs of release 1.2, of run 19, the runs of
its first ECO, and of run 18r, the release runs of release 1.1, copied from their logs. Run 18r was made on one clean checkout of
commit a175eef with ``build/`` a link to an empty folder under
``/var/cache``, ``make views-pac_slice FLOW_CORES=8`` (the slice from synthesis to GDS and its
views), ``make signoff-pac_slice FLOW_CORES=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release`` (the slice's
sign-off), ``make views-pac_top FLOW_CORES=8`` beside it (the top to GDS and its views), then
``make signoff-pac_top FLOW_CORES=8 SIGNOFF_FLAGS=--release`` (the top's sign-off, the hand-off
views and the own checks). Most notes of the checks are left out. Run 17's excerpts (release 1.1's
first build, before the slice fix) and run 15b's (release 1.0) follow.

Release 1.2 (run 20)
====================

Run 20's runs were made on one clean checkout with ``build/`` a link to an empty folder under
``/var/cache``: on commit d283e11 ``make views-pac_slice views-pac_top FLOW_CORES=8`` (release
1.1's levels to GDS, whose sources no later commit changes), then on commit df45119 ``make eco-pac_slice views-eco-pac_slice eco-pac_top views-eco-pac_top
eco-scan-netlists eco-frozen FLOW_CORES=8`` (the ECO with the held-place gate, the views and the
frozen table, which came out unchanged), ``make record-eco`` on commit 40bf8cd, then on commit
4a924b0, which adds the record, ``make signoff-eco-pac_slice SIGNOFF_FLAGS=--release
SIGNOFF_CORES=14``.

Slice after the ECO, run 20r (``signoff run -j 14 --release signoff/pac_slice_eco.toml``, 28 minutes)
------------------------------------------------------------------------------------------------------

::

    signoff 1.6d: pac_slice_eco (block, asap7); logs in /var/cache/pac-s10/signoff/pac_slice_eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  grid         7 of 7 items passed, 47 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  crossings    2 of 2 items passed, 110 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 138 s
    PASS  corners      11 of 11 items passed, 148 s
    PASS  slack        36 of 36 items passed, 149 s
    PASS  frozen       7 of 7 items passed, 161 s
    PASS  macros       11 of 11 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 233 s
    PASS  rtl          6 of 6 items passed, 606 s
    PASS  exceptions   3 of 3 items passed, 701 s
    PASS  clocks       10 of 10 items passed, 702 s
    PASS  constrained  19 of 19 items passed, 702 s
    PASS  sdc          20 of 20 items passed, 702 s
    PASS  bench        15 of 15 items passed, 1165 s
    PASS  routing      6 of 6 items passed, 1272 s
    PASS  coverage     4 of 4 items passed, 1273 s
    PASS  drc          3 of 3 items passed, 1358 s
    PASS  gatesim      24 of 24 items passed, 1426 s
    PASS  mutants      2 of 2 items passed, 1519 s
    PASS  power        3 of 3 items passed, 1582 s
    PASS  ir           2 of 2 items passed, 1674 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pac_slice_eco: 31 passed; not applicable: antenna, levels, faults

Figures of that run: setup +40.4 ps (SS, ``mem_fill_data[170]`` into ``u_filldrain.fill_low[170]``;
the ECO's worst, into ``u_issue.candidate_pick_hit``, +48.6 ps), hold +23.0 (SS) and +3.6 ps (FF),
43,078 cells, 55.34%, power 23.34 mW, drop 0.146% (VDD) and 0.137% (VSS), coverage 100/100%,
mutants 29 of 30 and 20 of 20 (survivor 22, ``read_dirty_old`` stuck at 1), frozen figures: 513
cells added, 142 removed, none resized or moved, 1,321 nets routed again, ``bench_parked_wait_max``
39 (the workload run).

Top with the ECO'd slices, run 20t (``signoff run -j 14 --release signoff/pac_top_eco.toml``, 44 minutes)
-----------------------------------------------------------------------------------------------------------

Run by ``make signoff-eco-pac_top SIGNOFF_FLAGS=--release SIGNOFF_CORES=14`` on commit af24b7d, after
``make record-eco-top-power``. The notes kept are the mutation check's survivors.

::

    signoff 1.6d: pac_top_eco (block, asap7); logs in /var/cache/pac-s10/signoff/pac_top_eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  crossings    6 of 6 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 63 s
    PASS  electrical   13 of 13 items passed, 64 s
    PASS  slack        42 of 42 items passed, 65 s
    PASS  corners      11 of 11 items passed, 65 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  frozen       25 of 25 items passed, 82 s
    PASS  macros       7 of 7 items passed, 542 s
    PASS  rtl          6 of 6 items passed, 552 s
    PASS  exceptions   3 of 3 items passed, 607 s
    PASS  clocks       16 of 16 items passed, 607 s
    PASS  constrained  19 of 19 items passed, 607 s
    PASS  sdc          21 of 21 items passed, 612 s
    PASS  bench        16 of 16 items passed, 676 s
    PASS  lvs          7 of 7 items passed, 690 s
    PASS  coverage     4 of 4 items passed, 801 s
    PASS  routing      6 of 6 items passed, 884 s
    PASS  power        4 of 4 items passed, 1109 s
    PASS  gatesim      24 of 24 items passed, 1134 s
    PASS  ir           2 of 2 items passed, 1248 s
    PASS  mutants      2 of 2 items passed, 2254 s
            note: survivor 7 (all): ../../var/cache/pac-s10/eco/src/rtl/pac_top_regfile.sv:126: the case match for 'if (request_seen) begin' inverted, in the logic of u_regfile.log_select
            note: survivor 99 (control): ../../var/cache/pac-s10/eco/src/rtl/pac_slice_issue.sv:156: u_slice4.u_issue.held_freed stuck at 0 in 'held_space || held_freed', in the logic of u_slice4.u_issue.head_open
    PASS  drc          3 of 3 items passed, 2660 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS pac_top_eco: 32 passed; not applicable: antenna, faults

Figures of that run: setup +69.8 ps (SS), hold +28.5 (SS) and +4.7 ps (FF), 21,960 own cells,
power 194.56 mW with the slices (own 7.854 mW), drop 1.127% (VDD) and 1.197% (VSS), coverage
99.78/99.75%, mutants 29 of 30 and 19 of 20 (survivors 7, the register file's request match, and
99, ``held_freed`` stuck at 0 in the ingress head's gate, which ``held_open`` was then written to
catch), frozen 25 of 25 items against release 1.1's top, levels on the slice's run 20r.

Runs 20r2 and 20t2 (``signoff run -j 14 --release`` on each ECO configuration, commit 970a5e4)
-------------------------------------------------------------------------------------------------

The same layouts with the testbench patch's ``held_open`` run. Lines that differ from 20r and 20t:

::

    SIGNOFF PASS pac_slice_eco: 31 passed; not applicable: antenna, levels, faults
    PASS  mutants      2 of 2 items passed, 2231 s
            note: survivor 7 (all): ../../var/cache/pac-s10/eco/src/rtl/pac_top_regfile.sv:126: the case match for 'if (request_seen) begin' inverted, in the logic of u_regfile.log_select
    PASS  drc          3 of 3 items passed, 2903 s
    SIGNOFF PASS pac_top_eco: 32 passed; not applicable: antenna, faults

The first line is 20r2's verdict (28 minutes), the rest 20t2's (48 minutes), whose control mutants
were 20 of 20 (mutant 99 caught by the run group that holds ``held_open``).

Release 1.2's first ECO (run 19)
================================

Run 19's release runs were made on one clean checkout (``build/`` a link to an empty folder under
``/var/cache``): ``make eco-pac_top views-eco-pac_top eco-scan-netlists eco-frozen FLOW_CORES=8``
(release 1.1's levels to GDS, the ECO, and the views), ``make record-eco`` on commit 15c9ef8, then
on commit 6cffd62, which only adds the record, ``make signoff-eco-pac_slice
SIGNOFF_FLAGS=--release SIGNOFF_CORES=14`` and ``make signoff-eco-pac_top SIGNOFF_FLAGS=--record
SIGNOFF_CORES=14`` (the top's run, the hand-off views and the own checks).

Slice after the ECO, run 19r (``signoff run -j 14 --release signoff/pac_slice_eco.toml``, 46 minutes)
------------------------------------------------------------------------------------------------------

::

    signoff 1.6d: pac_slice_eco (block, asap7); logs in /var/cache/pac-rel6/signoff/pac_slice_eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  grid         7 of 7 items passed, 76 s
    PASS  size         2 of 2 items passed, 78 s
    PASS  structure    6 of 6 items passed, 90 s
    PASS  macros       11 of 11 items passed, 127 s
    PASS  crossings    2 of 2 items passed, 181 s
    PASS  parasitics   3 of 3 items passed, 235 s
    PASS  electrical   13 of 13 items passed, 239 s
    PASS  slack        36 of 36 items passed, 252 s
    PASS  corners      11 of 11 items passed, 256 s
    PASS  frozen       7 of 7 items passed, 267 s
    PASS  design       14 of 14 items passed, 267 s
    PASS  lvs          7 of 7 items passed, 376 s
    PASS  equiv        6 of 6 items passed, 835 s
    PASS  rtl          6 of 6 items passed, 1201 s
    PASS  coverage     4 of 4 items passed, 1573 s
    PASS  routing      6 of 6 items passed, 1701 s
    PASS  exceptions   3 of 3 items passed, 1784 s
    PASS  constrained  19 of 19 items passed, 1785 s
    PASS  clocks       10 of 10 items passed, 1785 s
    PASS  sdc          20 of 20 items passed, 1788 s
    PASS  bench        15 of 15 items passed, 1864 s
    PASS  drc          3 of 3 items passed, 1948 s
    PASS  gatesim      24 of 24 items passed, 2204 s
    PASS  mutants      2 of 2 items passed, 2268 s
    PASS  power        3 of 3 items passed, 2646 s
    PASS  ir           2 of 2 items passed, 2767 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pac_slice_eco: 31 passed; not applicable: antenna, levels, faults

Figures of that run: setup +40.5 ps (SS), hold +23.0 (SS) and +3.6 ps (FF), 42,993 cells, 55.30%,
power 23.33 mW, drop 0.147% (VDD) and 0.137% (VSS), coverage 100/100%, mutants 29 of 30 and 20 of
20 (survivor 22, ``read_dirty_old`` stuck at 1), frozen figures: 428 cells added, 142 removed,
none resized or moved, 1,123 nets routed again, ``bench_parked_wait_max`` 39 (126 at most over
all runs).

Top with the ECO'd slices, run 19t (``signoff run -j 14 --record signoff/pac_top_eco.toml``, 72 minutes)
----------------------------------------------------------------------------------------------------------

::

    signoff 1.6d: pac_top_eco (block, asap7); logs in /var/cache/pac-rel6/signoff/pac_top_eco
    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 88 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  parasitics   3 of 3 items passed, 130 s
    PASS  grid         7 of 7 items passed, 141 s
    PASS  electrical   13 of 13 items passed, 141 s
    PASS  slack        42 of 42 items passed, 146 s
    PASS  corners      11 of 11 items passed, 162 s
    PASS  crossings    6 of 6 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 171 s
    PASS  design       14 of 14 items passed, 192 s
    PASS  frozen       25 of 25 items passed, 206 s
    PASS  rtl          6 of 6 items passed, 235 s
    PASS  macros       7 of 7 items passed, 235 s
    PASS  bench        16 of 16 items passed, 1015 s
    PASS  coverage     4 of 4 items passed, 1132 s
    PASS  clocks       16 of 16 items passed, 1251 s
    PASS  exceptions   3 of 3 items passed, 1251 s
    PASS  constrained  19 of 19 items passed, 1254 s
    PASS  routing      6 of 6 items passed, 1286 s
    PASS  sdc          21 of 21 items passed, 1299 s
    PASS  power        4 of 4 items passed, 1563 s
    PASS  lvs          7 of 7 items passed, 1648 s
    PASS  gatesim      24 of 24 items passed, 1862 s
    PASS  ir           2 of 2 items passed, 1876 s
    PASS  mutants      2 of 2 items passed, 2780 s
    PASS  drc          3 of 3 items passed, 4299 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pac_top_eco: 31 passed; not applicable: antenna, faults, record

Figures of that run: setup +69.6 ps (SS), hold +28.5 (SS) and +4.7 ps (FF), 21,960 own cells,
power 194.45 mW with the slices (own 7.854 mW), drop 1.126% (VDD) and 1.197% (VSS), coverage
99.78/99.75%, mutants 29 of 30 and 20 of 20 (survivor 7, the register file's request match),
frozen 25 of 25 items against release 1.1's top, levels on the slice's run 19r. The run wrote the
record and was not a release run.

Release 1.1 (run 18r)
=====================

Slice, run 18r (``signoff run -j 7 --release signoff/pac_slice.toml``, 60 minutes)
----------------------------------------------------------------------------------

::

    signoff 1.6d: pac_slice (block, asap7); logs in /var/cache/pac-rel5/signoff/pac_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  crossings    2 of 2 items passed, 212 s
    PASS  parasitics   3 of 3 items passed, 231 s
    PASS  electrical   13 of 13 items passed, 232 s
    PASS  slack        36 of 36 items passed, 234 s
    PASS  corners      11 of 11 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  lvs          7 of 7 items passed, 281 s
    PASS  macros       11 of 11 items passed, 1276 s
    PASS  routing      6 of 6 items passed, 2067 s
    PASS  exceptions   3 of 3 items passed, 2590 s
    PASS  clocks       10 of 10 items passed, 2591 s
    PASS  constrained  19 of 19 items passed, 2591 s
    PASS  sdc          20 of 20 items passed, 2592 s
    PASS  coverage     4 of 4 items passed, 2822 s
    PASS  bench        15 of 15 items passed, 2917 s
    PASS  rtl          6 of 6 items passed, 2926 s
    PASS  power        3 of 3 items passed, 3267 s
    PASS  gatesim      24 of 24 items passed, 3398 s
    PASS  drc          3 of 3 items passed, 3441 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 42709 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 3454 s
    PASS  mutants      2 of 2 items passed, 3586 s
            note: survivor 22 (all): rtl/pac_slice_directory.sv:104: 'dirty_old[slot] && read_select[slot]' stuck at 1, in the logic of u_directory.read_dirty_old
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    figures: bench_req_stall_cycles=0 bench_workload_start_ns=521.6 bench_workload_end_ns=2742.5 bench_flush_stall_cycles=0 bench_hit_latency=11 bench_same_line_interval=2 bench_powerfail_held_flush_cycle
    SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, run 18r (``signoff run -j 14 --release signoff/pac_top.toml``, 70 minutes)
-------------------------------------------------------------------------------

::

    signoff 1.6d: pac_top (block, asap7); logs in /var/cache/pac-rel5/signoff/pac_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 41 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  crossings    6 of 6 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 116 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  electrical   13 of 13 items passed, 117 s
    PASS  corners      11 of 11 items passed, 118 s
    PASS  slack        42 of 42 items passed, 142 s
            note: timed by the project's Liberty views as given, not flat: pac_slice
    PASS  rtl          6 of 6 items passed, 609 s
    PASS  macros       7 of 7 items passed, 683 s
    PASS  bench        16 of 16 items passed, 806 s
    PASS  coverage     4 of 4 items passed, 942 s
    PASS  clocks       16 of 16 items passed, 1052 s
    PASS  exceptions   3 of 3 items passed, 1053 s
    PASS  constrained  19 of 19 items passed, 1054 s
    PASS  routing      6 of 6 items passed, 1077 s
    PASS  sdc          21 of 21 items passed, 1086 s
    PASS  lvs          7 of 7 items passed, 1272 s
    PASS  gatesim      24 of 24 items passed, 1464 s
    PASS  power        4 of 4 items passed, 1484 s
            note: each pac_slice counts with the 23.28 mW of its own run
    PASS  ir           2 of 2 items passed, 1751 s
    PASS  mutants      2 of 2 items passed, 2415 s
            note: survivor 7 (all): rtl/pac_top_regfile.sv:126: the case match for 'if (request_seen) begin' inverted, in the logic of u_regfile.log_select
    PASS  drc          3 of 3 items passed, 4190 s
            note: the deck ran on 602 of the die's 3009 windows; --seed draws others
            note: 342765 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       25 of 25 items passed, 0 s
    figures: bench_req_stall_cycles=0 bench_workload_start_ns=521.6 bench_workload_end_ns=2742.5 bench_flush_stall_cycles=0 bench_hit_latency=11 bench_same_line_interval=2 bench_powerfail_held_flush_cycle
    SIGNOFF PASS pac_top: 31 passed; not applicable: frozen, antenna, faults

Release 1.1's first build (run 17)
===================================

Short excerpts of the reports of run 17: ``make signoff`` in one call on a clean checkout of
commit f093057 (release 1.1's layouts), with ``build/`` a link to an empty folder under
``/var/cache`` (144.9 minutes in all), copied from its log. Notes of the checks are left out. The
top's goals failed on the own-power goal as it then read (``power_mw`` with the slices); the
goal has since been corrected (``README.rst``, section Status). Run 15b's excerpts (release 1.0)
follow.

Slice, run 17 (``signoff run -j 14 --record signoff/pac_slice.toml``)
---------------------------------------------------------------------

::

    signoff 1.6d: pac_slice (block, asap7); logs in /var/cache/pac-rel2/signoff/pac_slice
    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 58 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  crossings    2 of 2 items passed, 194 s
    PASS  bench        15 of 15 items passed, 215 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  parasitics   3 of 3 items passed, 310 s
    PASS  electrical   13 of 13 items passed, 310 s
    PASS  macros       11 of 11 items passed, 319 s
    PASS  corners      11 of 11 items passed, 320 s
    PASS  slack        36 of 36 items passed, 321 s
    OPEN  coverage     1 of 2 items passed, 342 s
            error run: run test=reset_core,seed=3 of pac_tb does not pass: BENCH FAIL 1 errors, last: see the first ERROR lines above, after: ERROR cycle 28885: flush_ack not seen 20000 cycles after flush
    PASS  rtl          6 of 6 items passed, 346 s
    PASS  lvs          7 of 7 items passed, 367 s
    PASS  routing      6 of 6 items passed, 674 s
    OPEN  mutants      0 of 1 items passed, 753 s
            error run: with no mutant on, run test=held_order of pac_extra_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 1 errors, see the first ERROR lines above, after: ERROR cycle 379: tag 
    PASS  drc          3 of 3 items passed, 889 s
    PASS  exceptions   3 of 3 items passed, 1087 s
    PASS  constrained  19 of 19 items passed, 1088 s
    PASS  clocks       10 of 10 items passed, 1089 s
    PASS  sdc          20 of 20 items passed, 1090 s
    PASS  gatesim      24 of 24 items passed, 1644 s
    PASS  power        3 of 3 items passed, 1720 s
    PASS  ir           2 of 2 items passed, 1902 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_req_stall_cycles=0 bench_workload_start_ns=521.6 bench_workload_end_ns=2742.5 bench_flush_stall_cycles=0 bench_hit_latency=11 bench_same_line_interval=2 synth_cells=34507 die_area_um2=3
    SIGNOFF OPEN pac_slice (not signed off): 26 passed; open: coverage, mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, run 17 (``signoff run -j 14 --record signoff/pac_top.toml``)
-----------------------------------------------------------------

::

    signoff 1.6d: pac_top (block, asap7); logs in /var/cache/pac-rel2/signoff/pac_top
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  crossings    6 of 6 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  rtl          6 of 6 items passed, 156 s
    PASS  parasitics   3 of 3 items passed, 158 s
    PASS  electrical   13 of 13 items passed, 159 s
    PASS  slack        42 of 42 items passed, 160 s
    PASS  corners      11 of 11 items passed, 160 s
    PASS  grid         7 of 7 items passed, 214 s
    PASS  bench        16 of 16 items passed, 253 s
    OPEN  coverage     1 of 2 items passed, 269 s
            error run: run test=reset_core,seed=3 of pac_tb does not pass: BENCH FAIL 1 errors, last: see the first ERROR lines above, after: ERROR cycle 28885: flush_ack not seen 20000 cycles after flush
    PASS  macros       7 of 7 items passed, 281 s
    PASS  gatesim      24 of 24 items passed, 339 s
    PASS  routing      6 of 6 items passed, 631 s
    PASS  power        4 of 4 items passed, 761 s
    PASS  ir           2 of 2 items passed, 1088 s
    OPEN  mutants      0 of 1 items passed, 1140 s
            error run: with no mutant on, run test=held_order of pac_extra_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 1 errors, see the first ERROR lines above, after: ERROR cycle 379: tag 
    PASS  exceptions   3 of 3 items passed, 1354 s
    PASS  clocks       16 of 16 items passed, 1354 s
    PASS  constrained  19 of 19 items passed, 1356 s
    PASS  sdc          21 of 21 items passed, 1388 s
    PASS  lvs          7 of 7 items passed, 1521 s
    PASS  drc          3 of 3 items passed, 4366 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail pac_slice: build/signoff/pac_slice/report.json says OPEN [open: listed at the block's level]
    FAIL  goals        4 of 5 items passed, 0 s
            fail power_mw: 193.74 (at most 10.9)
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_req_stall_cycles=0 bench_workload_start_ns=521.6 bench_workload_end_ns=2742.5 bench_flush_stall_cycles=0 bench_hit_latency=11 bench_same_line_interval=2 synth_cells=11854 die_area_um2=2
    SIGNOFF FAIL pac_top (not signed off): 26 passed; failed: goals; open: coverage, mutants, levels; not applicable: frozen, antenna, faults, record

Own checks of run 17 (lines of their verdicts)
----------------------------------------------

::

    SCAN SHIFT PASS: 4 chains, 2 x 7854 cycles at a 10.0 ns period around one capture
    SCAN SHIFT PASS: 35 chains, 2 x 7854 cycles at a 10.0 ns period around one capture
    slvt: 2 passed, 0 failed
    sram power: 8 passed, 0 failed (build/signoff/pac_slice/power/instances.tsv)
    PASS flat:func/SS: setup 0.051250 ns, hold 0.025192 ns (build/checks/flat_timing/pac_top/func_SS/sta.log, 474 s)
    PASS flat:func/FF: setup 0.226613 ns, hold 0.005590 ns (build/checks/flat_timing/pac_top/func_FF/sta.log, 482 s)
    PASS flat:shift/SS: setup 0.455162 ns, hold 0.025192 ns (build/checks/flat_timing/pac_top/shift_SS/sta.log, 493 s)
    PASS flat:shift/FF: setup 0.788082 ns, hold 0.005590 ns (build/checks/flat_timing/pac_top/shift_FF/sta.log, 542 s)
    flat timing pac_top: 4 passed, 0 failed
    budgets: PASS, 0 of 20 pin groups under 50 ps inside the slice's budget, worst margin 99.0 ps
    PASS targets:macros: 48 SRAMs in 8 slices of 5 fakeram_256x128, 1 fakeram_256x64
    PASS targets:fwd_depth: FWD_DEPTH 8 (from 8 to 32)
    PASS targets:ports: 36 of 36 link ports at their widths
    PASS targets:bumps: 120 bumps (60 VDD) in 12 columns and 10 rows at 50 um; VDD and VSS alternate; 12 edge pads with part of their feed points, not measured
    PASS targets:ir_drop: (0.159% slice + 1.192% top) x 1.25 = 1.689% at 1.25 times the workload's power (at most 3%)
    FAIL targets:top_cells: 24050 standard cells of the top's own (at most 23000)
    PASS targets:top_slvt: 1009 SLVT cells, 4.20% of the top's own (below 14.37%)
    FAIL targets:inserted: cells inserted by the layout flow: request bus 2041 (at most 2914), completion columns 2040 (at most 1544)
    targets: 6 passed, 2 failed

Budget check, run 17 (``make check-budgets``)
---------------------------------------------

::

    pin group      kind    budget  top needs   margin  worst pin
    out_valid      output     790      385.0     99.0  u_slice2/out_valid
    in_ready       output     700      510.3    134.3  u_slice3/in_ready
    out_data       output     600      630.2    154.2  u_slice5/out_data[121]
    in_bad         input      640      482.4    157.6  u_slice3/in_bad
    log_rd_done    output     820      423.2    167.2  u_slice4/log_rd_done
    log_rd_index   input      640      453.0    187.0  u_slice0/log_rd_index[3]
    in_valid       input      600      355.2    244.8  u_slice0/in_valid
    in_word        input      640      374.5    265.5  u_slice0/in_word[2]
    log_rd_word    input      640      343.2    296.8  u_slice3/log_rd_word[0]
    in_mark        input      640      342.1    297.9  u_slice4/in_mark
    release_held   input      640      341.6    298.4  u_slice0/release_held
    drained        output     790      602.7    316.7  u_slice0/drained
    in_tag         input      640      300.9    339.1  u_slice3/in_tag[9]
    in_operand     input      640      275.2    364.8  u_slice1/in_operand[142]
    in_line        input      640      267.0    373.0  u_slice3/in_line[0]
    log_rd_valid   input      640      260.0    380.0  u_slice0/log_rd_valid
    in_opcode      input      640      217.8    422.2  u_slice1/in_opcode[0]
    out_ready      input      600      172.5    427.5  u_slice3/out_ready
    in_size        input      640      171.3    468.7  u_slice7/in_size[0]
    log_rd_data    output     820      797.2    541.2  u_slice0/log_rd_data[9]
    budgets: PASS, 0 of 20 pin groups under 50 ps inside the slice's budget, worst margin 99.0 ps

Release 1.0 (run 15b)
=====================

Short excerpts of the reports of run 15b: ``make signoff`` in one call on a clean checkout of
commit ebc1d1f, with ``build/`` a link to an empty folder under ``/var/cache`` (172.9 minutes in
all), copied from its log. The logs' folders are those of that checkout's build. The slice's
figures equal those of its run 14b, since its layout is the same; earlier runs' excerpts are in
the history of this file (runs 11c, 13c and 14b).

Slice, run 15b (``signoff run -j 14 --record signoff/pac_slice.toml``)
----------------------------------------------------------------------

::

    signoff 1.6d: pac_slice (block, asap7); logs in /var/cache/pac-rel/signoff/pac_slice
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 55 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    6 of 6 items passed, 75 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  macros       11 of 11 items passed, 182 s
    PASS  bench        15 of 15 items passed, 186 s
    PASS  crossings    2 of 2 items passed, 203 s
    PASS  coverage     4 of 4 items passed, 261 s
    PASS  equiv        6 of 6 items passed, 317 s
    PASS  parasitics   3 of 3 items passed, 339 s
    PASS  electrical   13 of 13 items passed, 339 s
    PASS  rtl          6 of 6 items passed, 339 s
    PASS  slack        36 of 36 items passed, 352 s
    PASS  corners      11 of 11 items passed, 353 s
    PASS  lvs          7 of 7 items passed, 463 s
    PASS  routing      6 of 6 items passed, 1218 s
    PASS  drc          3 of 3 items passed, 1289 s
    PASS  exceptions   3 of 3 items passed, 1342 s
    PASS  clocks       10 of 10 items passed, 1343 s
    PASS  constrained  19 of 19 items passed, 1343 s
    PASS  sdc          20 of 20 items passed, 1345 s
    PASS  mutants      2 of 2 items passed, 1643 s
    PASS  gatesim      24 of 24 items passed, 1885 s
    PASS  power        3 of 3 items passed, 2048 s
    PASS  ir           2 of 2 items passed, 2290 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top, run 15b (``signoff run -j 14 --record signoff/pac_top.toml``)
------------------------------------------------------------------

::

    signoff 1.6d: pac_top (block, asap7); logs in /var/cache/pac-rel/signoff/pac_top
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 53 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  crossings    6 of 6 items passed, 127 s
    PASS  rtl          6 of 6 items passed, 174 s
    PASS  parasitics   3 of 3 items passed, 226 s
    PASS  bench        16 of 16 items passed, 228 s
    PASS  electrical   13 of 13 items passed, 228 s
    PASS  slack        42 of 42 items passed, 229 s
    PASS  corners      11 of 11 items passed, 230 s
    PASS  grid         7 of 7 items passed, 253 s
    PASS  macros       7 of 7 items passed, 268 s
    PASS  coverage     4 of 4 items passed, 295 s
    PASS  gatesim      24 of 24 items passed, 403 s
    PASS  routing      6 of 6 items passed, 487 s
    PASS  power        4 of 4 items passed, 948 s
    PASS  ir           2 of 2 items passed, 1265 s
    PASS  clocks       16 of 16 items passed, 1694 s
    PASS  exceptions   3 of 3 items passed, 1694 s
    PASS  constrained  19 of 19 items passed, 1698 s
    PASS  sdc          21 of 21 items passed, 1751 s
    PASS  lvs          7 of 7 items passed, 1971 s
    PASS  mutants      2 of 2 items passed, 2009 s
    PASS  drc          3 of 3 items passed, 5605 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pac_top: 30 passed; not applicable: frozen, antenna, faults, record

Release runs (``signoff run --release``), after run 15b
--------------------------------------------------------

Both on the same checkout and build as run 15b, with its record in ``runs/signoff.csv``, each into a
folder of its own (``--out``) so that the own checks' inputs stayed in place.

Slice (``signoff run -j 6 --release signoff/pac_slice.toml``, 77 minutes):

::

    signoff 1.6d: pac_slice (block, asap7); logs in /var/cache/pac-rel/signoff/pac_slice_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    6 of 6 items passed, 63 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  lvs          7 of 7 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 733 s
    PASS  bench        15 of 15 items passed, 744 s
    PASS  macros       11 of 11 items passed, 779 s
    PASS  crossings    2 of 2 items passed, 937 s
    PASS  electrical   13 of 13 items passed, 1168 s
    PASS  parasitics   3 of 3 items passed, 1171 s
    PASS  corners      11 of 11 items passed, 1175 s
    PASS  slack        36 of 36 items passed, 1176 s
    PASS  rtl          6 of 6 items passed, 1187 s
    PASS  routing      6 of 6 items passed, 1648 s
    PASS  coverage     4 of 4 items passed, 2329 s
    PASS  exceptions   3 of 3 items passed, 2985 s
    PASS  clocks       10 of 10 items passed, 2987 s
    PASS  constrained  19 of 19 items passed, 2988 s
    PASS  sdc          20 of 20 items passed, 2990 s
    PASS  power        3 of 3 items passed, 2997 s
    PASS  ir           2 of 2 items passed, 3584 s
    PASS  drc          3 of 3 items passed, 4082 s
    PASS  gatesim      24 of 24 items passed, 4510 s
    PASS  mutants      2 of 2 items passed, 4610 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pac_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``signoff run -j 8 --release signoff/pac_top.toml``, 111 minutes):

::

    signoff 1.6d: pac_top (block, asap7); logs in /var/cache/pac-rel/signoff/pac_top_release
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  crossings    6 of 6 items passed, 164 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  electrical   13 of 13 items passed, 211 s
    PASS  slack        42 of 42 items passed, 211 s
    PASS  corners      11 of 11 items passed, 212 s
    PASS  rtl          6 of 6 items passed, 344 s
    PASS  bench        16 of 16 items passed, 506 s
    PASS  grid         7 of 7 items passed, 652 s
    PASS  routing      6 of 6 items passed, 787 s
    PASS  macros       7 of 7 items passed, 857 s
    PASS  gatesim      24 of 24 items passed, 906 s
    PASS  power        4 of 4 items passed, 978 s
    PASS  coverage     4 of 4 items passed, 989 s
    PASS  ir           2 of 2 items passed, 1240 s
    PASS  clocks       16 of 16 items passed, 1405 s
    PASS  exceptions   3 of 3 items passed, 1405 s
    PASS  constrained  19 of 19 items passed, 1407 s
    PASS  sdc          21 of 21 items passed, 1442 s
    PASS  lvs          7 of 7 items passed, 1590 s
    PASS  mutants      2 of 2 items passed, 2696 s
    PASS  drc          3 of 3 items passed, 6635 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pac_top: 31 passed; not applicable: frozen, antenna, faults

Own checks, run 15b (``make signoff``'s own checks, selected lines)
-------------------------------------------------------------------

The floorplan, M6-band, SRAM-clock and scan-structure checks passed every item; their lines are
left out here, as are the SRAM power lines of five SRAMs (the write buffer's four at 3.012 to
3.045 mW against 3 mW, and the undo log's metadata SRAM at 2.568 mW against 1.8 mW).

::

    SCAN SHIFT PASS: 4 chains, 2 x 7854 cycles at a 10.0 ns period around one capture
    SCAN SHIFT PASS: 35 chains, 2 x 7854 cycles at a 10.0 ns period around one capture
    PASS slvt:pac_slice: 0.29% of 43100 cells are SLVT (at most 25%); 0.16% of 8559.5 um2; SLVT 123, LVT 17000, RVT 25977; left out: 0 fill, decap and tap cells, 5 fakeram_256x128, 1 fakeram_256x64 (build/signoff/pac_slice/layout/final.v)
    PASS slvt:pac_top: 14.37% of 28909 cells are SLVT (at most 25%); 9.05% of 3409.2 um2; SLVT 4154, LVT 2473, RVT 22282; left out: 0 fill, decap and tap cells, 8 pac_slice (build/signoff/pac_top/layout/final.v)
    NOTE slvt:design: 1.37% of 373709 cells are SLVT (pac_top + 8 x pac_slice)
    slvt: 2 passed, 0 failed
    NOTE sram_power:adder: macro_power_mw 17.71 = table 15.46 + macro_mw 2.25, so the table leaves the adder out
    PASS sram_power:u_undo_log.u_value.u_ram: 3.027 mW (fakeram_256x128: 2.577 mW from the workload + 0.45 mW macro_mw; at least 3 mW)
    sram power: 8 passed, 0 failed (build/signoff/pac_slice/power/instances.tsv)
    PASS flat:func/SS: setup 0.028328 ns, hold 0.025192 ns (build/checks/flat_timing/pac_top/func_SS/sta.log, 472 s)
    PASS flat:func/FF: setup 0.223899 ns, hold 0.009340 ns (build/checks/flat_timing/pac_top/func_FF/sta.log, 487 s)
    PASS flat:shift/SS: setup 0.373313 ns, hold 0.025192 ns (build/checks/flat_timing/pac_top/shift_SS/sta.log, 465 s)
    PASS flat:shift/FF: setup 0.764879 ns, hold 0.009340 ns (build/checks/flat_timing/pac_top/shift_FF/sta.log, 444 s)
    flat timing pac_top: 4 passed, 0 failed
    budgets: PASS, 0 of 20 pin groups over the slice's budget, worst margin 10.4 ps
    PASS targets:macros: 48 SRAMs in 8 slices of 5 fakeram_256x128, 1 fakeram_256x64
    NOTE targets:cells: slice 43100, top 28909, whole design 373709 standard cells (fill, tap and decap cells are not in the netlists)
    PASS targets:fwd_depth: FWD_DEPTH 8 (from 8 to 32)
    PASS targets:ports: 36 of 36 link ports at their widths
    PASS targets:bumps: 120 bumps (60 VDD) in 12 columns and 10 rows at 50 um; VDD and VSS alternate; 12 edge pads with part of their feed points, not measured
    PASS targets:ir_drop: (0.159% slice + 1.220% top) x 1.25 = 1.724% at 1.25 times the workload's power (at most 3%)
    targets: 5 passed, 0 failed

Budget check, run 15b (``make check-budgets``)
----------------------------------------------

::

    slice's reference register u_cpl_queue.g_held[13].tag[5]$_DFF_P_/CLK, 293.7 ps after the slice's clock pin
    pin group      kind    budget  top needs   margin  worst pin
    drained        output     790      296.4     10.4  u_slice3/drained
    log_rd_done    output     820      308.1     52.1  u_slice4/log_rd_done
    log_rd_data    output     820      345.1     89.1  u_slice4/log_rd_data[9]
    in_operand     input      640      546.0     94.0  u_slice3/in_operand[86]
    in_valid       input      600      505.3     94.7  u_slice3/in_valid
    out_valid      output     790      396.2    110.2  u_slice1/out_valid
    log_rd_index   input      640      524.9    115.1  u_slice0/log_rd_index[5]
    in_line        input      640      524.2    115.8  u_slice3/in_line[30]
    in_word        input      640      522.7    117.3  u_slice3/in_word[2]
    in_tag         input      640      506.3    133.7  u_slice3/in_tag[9]
    out_data       output     600      614.9    138.9  u_slice4/out_data[147]
    in_mark        input      640      498.0    142.0  u_slice3/in_mark
    log_rd_word    input      640      489.7    150.3  u_slice0/log_rd_word[2]
    in_size        input      640      480.9    159.1  u_slice7/in_size[0]
    release_held   input      640      476.7    163.3  u_slice4/release_held
    in_opcode      input      640      465.0    175.0  u_slice3/in_opcode[0]
    in_bad         input      640      437.4    202.6  u_slice3/in_bad
    log_rd_valid   input      640      420.6    219.4  u_slice0/log_rd_valid
    in_ready       output     700      611.5    235.5  u_slice7/in_ready
    out_ready      input      600      285.9    314.1  u_slice3/out_ready
    budgets: PASS, 0 of 20 pin groups over the slice's budget, worst margin 10.4 ps
