Sign-off excerpts
=================

Short excerpts of the reports of the last runs, copied from the sign-off command's logs and the
own checks' output. The first two sections are of run 14b (layout commit 848defc, RTL 7121653);
the sections after them are of run 11c (slice) and 13c (top), at commit 16f67a8.

Slice, run 14b, full run (``signoff run signoff/pac_slice.toml --record``)
--------------------------------------------------------------------------

::

    signoff 1.6d: pac_slice (block, asap7); logs in /var/cache/pac-exp/signoff/pac_slice
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 61 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  crossings    2 of 2 items passed, 152 s
    PASS  lvs          7 of 7 items passed, 311 s
    PASS  equiv        6 of 6 items passed, 393 s
    PASS  electrical   13 of 13 items passed, 756 s
    PASS  parasitics   3 of 3 items passed, 761 s
    PASS  corners      11 of 11 items passed, 766 s
    PASS  slack        36 of 36 items passed, 768 s
    PASS  bench        15 of 15 items passed, 909 s
    PASS  routing      6 of 6 items passed, 1258 s
    PASS  rtl          6 of 6 items passed, 1377 s
    PASS  macros       11 of 11 items passed, 1954 s
    PASS  coverage     4 of 4 items passed, 2121 s
    PASS  exceptions   3 of 3 items passed, 2133 s
    PASS  constrained  19 of 19 items passed, 2134 s
    PASS  clocks       10 of 10 items passed, 2134 s
    PASS  sdc          20 of 20 items passed, 2135 s
    PASS  power        3 of 3 items passed, 2746 s
    PASS  drc          3 of 3 items passed, 2985 s
    PASS  ir           2 of 2 items passed, 3147 s
    PASS  gatesim      24 of 24 items passed, 3493 s
    PASS  mutants      2 of 2 items passed, 3610 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record


Top, run 14b, all checks but bench, coverage, mutants, power, IR, DRC and levels
--------------------------------------------------------------------------------

The goals check fails in this run only because the bench, which measures three of the four goals,
was not part of it; the die area goal passed. The bench, coverage and mutants of the top ran on the
same RTL in CI. Power, IR and levels ran after the slice's run, in a run of their own:

::

    signoff 1.6d: pac_top (block, asap7); logs in build/signoff/pac_top_14b_power
    PASS  power        4 of 4 items passed, 267 s
    PASS  ir           2 of 2 items passed, 673 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=201.18
    SIGNOFF PARTIAL pac_top (not signed off): 3 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equi

The other checks:

::

    signoff 1.6d: pac_top (block, asap7); logs in build/signoff/pac_top_14b
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 152 s
    PASS  crossings    6 of 6 items passed, 204 s
    PASS  rtl          6 of 6 items passed, 306 s
    PASS  parasitics   3 of 3 items passed, 340 s
    PASS  electrical   13 of 13 items passed, 342 s
    PASS  slack        42 of 42 items passed, 346 s
    PASS  corners      11 of 11 items passed, 346 s
    PASS  grid         7 of 7 items passed, 357 s
    PASS  routing      6 of 6 items passed, 905 s
    PASS  macros       7 of 7 items passed, 912 s
    PASS  gatesim      24 of 24 items passed, 993 s
    PASS  lvs          7 of 7 items passed, 1239 s
    PASS  clocks       16 of 16 items passed, 1679 s
    PASS  exceptions   3 of 3 items passed, 1679 s
    PASS  constrained  19 of 19 items passed, 1679 s
    PASS  sdc          21 of 21 items passed, 1687 s
    ERROR goals        1 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    figures: synth_cells=10832 die_area_um2=2.9521e+05 core_area_um2=2.9036e+05 cell_area_um2=3443 wire_length_um=5.9535e+05
    SIGNOFF FAIL pac_top (not signed off): 22 passed; failed: goals; not applicable: frozen, antenna, faults; not run: bench

Slice, run 11c, full run (``signoff run signoff/pac_slice.toml --record``)
--------------------------------------------------------------------------

::

    signoff 1.6d: pac_slice (block, asap7); logs in build/signoff/pac_slice
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  structure    6 of 6 items passed, 82 s
    PASS  design       14 of 14 items passed, 95 s
    PASS  grid         7 of 7 items passed, 113 s
    PASS  macros       11 of 11 items passed, 216 s
    PASS  bench        15 of 15 items passed, 220 s
    PASS  crossings    2 of 2 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  coverage     4 of 4 items passed, 311 s
    PASS  parasitics   3 of 3 items passed, 444 s
    PASS  rtl          6 of 6 items passed, 444 s
    PASS  electrical   13 of 13 items passed, 446 s
    PASS  corners      11 of 11 items passed, 463 s
    PASS  slack        36 of 36 items passed, 469 s
    PASS  lvs          7 of 7 items passed, 580 s
    PASS  routing      6 of 6 items passed, 1203 s
    PASS  drc          3 of 3 items passed, 1348 s
    PASS  exceptions   3 of 3 items passed, 1648 s
    PASS  constrained  19 of 19 items passed, 1649 s
    PASS  clocks       10 of 10 items passed, 1650 s
    PASS  sdc          20 of 20 items passed, 1652 s
    PASS  mutants      2 of 2 items passed, 1970 s
    PASS  power        3 of 3 items passed, 2394 s
    PASS  gatesim      24 of 24 items passed, 2520 s
    PASS  ir           2 of 2 items passed, 2590 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Top, run 13c, full run (``signoff run signoff/pac_top.toml --record``)
----------------------------------------------------------------------

The top's run started while the slice's was still going, so its power and IR checks counted the
slices with their Liberty views alone (no power), and its levels check looked for a slice run on
the GDS copy in the views folder. Both were run again afterwards, below.

::

    signoff 1.6d: pac_top (block, asap7); logs in build/signoff/pac_top
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 59 s
    PASS  size         2 of 2 items passed, 61 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  crossings    6 of 6 items passed, 158 s
    PASS  rtl          6 of 6 items passed, 297 s
    PASS  parasitics   3 of 3 items passed, 303 s
    FAIL  electrical   6 of 13 items passed, 305 s
            fail slew/func/SS: 3 pins over; worst load_slew9679/A 0.3618 ns (at most 0.32), load_slew9673/A 0.3616 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst load_slew9679/A 0.3531 ns (at most 0.32), load_slew9673/A 0.3321 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst load_slew9679/A 0.3484 ns (at most 0.32)
            fail slew/shift/SS: 3 pins over; worst load_slew9679/A 0.3618 ns (at most 0.32), load_slew9673/A 0.3616 ns (at most 0.32)
            fail slew/shift/TT: 2 pins over; worst load_slew9679/A 0.3531 ns (at most 0.32), load_slew9673/A 0.3321 ns (at most 0.32)
            fail slew/shift/FF: 1 pins over; worst load_slew9679/A 0.3484 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mem2_flush_ack
    PASS  slack        42 of 42 items passed, 306 s
    PASS  corners      11 of 11 items passed, 308 s
    PASS  grid         7 of 7 items passed, 473 s
    PASS  bench        16 of 16 items passed, 497 s
    PASS  macros       7 of 7 items passed, 530 s
    PASS  gatesim      24 of 24 items passed, 550 s
    PASS  routing      6 of 6 items passed, 952 s
    PASS  power        4 of 4 items passed, 953 s
    PASS  coverage     4 of 4 items passed, 990 s
    PASS  ir           2 of 2 items passed, 1408 s
    PASS  lvs          7 of 7 items passed, 1900 s
    PASS  clocks       16 of 16 items passed, 1920 s
    PASS  exceptions   3 of 3 items passed, 1920 s
    PASS  constrained  19 of 19 items passed, 1922 s
    PASS  sdc          21 of 21 items passed, 1944 s
    PASS  mutants      2 of 2 items passed, 2387 s
    PASS  drc          3 of 3 items passed, 4666 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail pac_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL pac_top (not signed off): 28 passed; failed: electrical, levels; not applicable: frozen, antenna, faults, record

Top, levels again, with the slice's GDS named where the slice's run judged it
(``--only levels``)::

    PASS  levels       1 of 1 items passed, 11 s

Top, power and IR after the slice's run (``--only power,ir``)::

    PASS  power        4 of 4 items passed, 448 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: each pac_slice counts with the 23.71 mW of its own run
    PASS  ir           2 of 2 items passed, 1045 s
            note: static, with ideal supplies: VDD at the 468 points of power.sources; VSS at the 468 points of power.sources
    SIGNOFF PARTIAL pac_top (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
            "1.1495 % (at most 2), 7.24 mV at u_slice1 (219.402, 396.208)"
            "1.2178 % (at most 2), 7.67 mV at u_slice7 (515.658, 107.184)"

Own checks, runs 11c and 13c
----------------------------

::

    PASS flat:func/SS: setup 0.024982 ns, hold 0.021528 ns (build/checks/flat_timing/pac_top/func_SS/sta.log, 1085 s)
    PASS flat:func/FF: setup 0.233988 ns, hold 0.009316 ns (build/checks/flat_timing/pac_top/func_FF/sta.log, 1124 s)
    PASS flat:shift/SS: setup 0.262103 ns, hold 0.021528 ns (build/checks/flat_timing/pac_top/shift_SS/sta.log, 825 s)
    PASS flat:shift/FF: setup 0.705081 ns, hold 0.009316 ns (build/checks/flat_timing/pac_top/shift_FF/sta.log, 850 s)
    flat timing pac_top: 4 passed, 0 failed
    PASS slvt:pac_slice: 0.46% of 43020 cells are SLVT (at most 25%); 0.23% of 8526.4 um2; SLVT 199, LVT 17132, RVT 25689; left out: 0 fill, decap and tap cells, 5 
    PASS slvt:pac_top: 16.78% of 30901 cells are SLVT (at most 25%); 11.97% of 3568.5 um2; SLVT 5184, LVT 2290, RVT 23427; left out: 0 fill, decap and tap cells, 8 
    NOTE slvt:design: 1.81% of 375061 cells are SLVT (pac_top + 8 x pac_slice)
    PASS targets:macros: 48 SRAMs in 8 slices of 5 fakeram_256x128, 1 fakeram_256x64
    NOTE targets:cells: slice 43020, top 30901, whole design 375061 standard cells (fill, tap and decap cells are not in the netlists)
    PASS targets:fwd_depth: FWD_DEPTH 8 (from 8 to 32)
    PASS targets:ports: 36 of 36 link ports at their widths
    PASS targets:bumps: 120 bumps (60 VDD) in 12 columns and 10 rows at 50 um; VDD and VSS alternate; 12 edge pads with part of their feed points, not measured
    PASS targets:ir_drop: (0.181% slice + 1.218% top) x 1.25 = 1.748% at 1.25 times the workload's power (at most 3%)
    sram power: 8 passed, 0 failed (build/signoff/pac_slice/power/instances.tsv)
    SCAN SHIFT PASS: 35 chains, 7854 cycles at a 10.0 ns period

Budget check, run 14b (``make check-budgets``, first lines)
-----------------------------------------------------------

::

    slice's reference register u_cpl_queue.g_held[13].tag[5]$_DFF_P_/CLK, 293.7 ps after the slice's clock pin
    pin group      kind    budget  top needs   margin  worst pin
    in_operand     input      640      681.4    -41.4  u_slice6/in_operand[47]
    log_rd_done    output     820      293.0     37.0  u_slice7/log_rd_done
    log_rd_word    input      640      598.0     42.0  u_slice0/log_rd_word[0]
    drained        output     790      339.9     53.9  u_slice3/drained
    log_rd_data    output     820      310.8     54.8  u_slice0/log_rd_data[8]
    budgets: FAIL, 1 of 20 pin groups over the slice's budget, worst margin -41.4 ps
