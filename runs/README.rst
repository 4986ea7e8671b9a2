Layout runs
===========

One row per run that decided something, failed ones included. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty unless the row says otherwise; before
the clock tree the clocks are ideal and the wires are estimated from placement. Area is the cell
area without fill, with the SRAMs or slices counted separately where given.

Threads is the layout flow's thread count as the run's record gives it (for run 05, the
equivalence check's). The placer and router give the same layout only at the same thread count,
and the Makefile runs the flow at eight (``FLOW_CORES``), the count of the release runs 18r. Run
17's record names a plain ``make signoff``, whose default was then four threads, but not the count
it ran at.

====  =====  ============  ===========================  ========  ========  ==========  =========  ==========  =============================
Run   Level  Threads       Stage reached                WNS (ps)  TNS (ps)  Hold (ps)   Overflow   DRC         Area
====  =====  ============  ===========================  ========  ========  ==========  =========  ==========  =============================
01    slice  4             global placement             +89.6     0         -3.9 (FF)   0.0998     not run     39,059 cells
02    slice  8             global route (stock tree)    -151.66   -45,450   not read    81 tracks  not run     39,059 cells + 9,864 hold
03    top    4             global placement             -6.16     -6.16     +23.5 (SS)  0.0995     not run     10,848 cells, die 607x510 um
04    slice  4             global placement             +91.9     0         -12.2       0.0986     not run     34,584 cells, core 29,590 um2
05    slice  4             equivalence, placed          n/a       n/a       n/a         n/a        n/a         proved in 14 s with hints
06    slice  8             GDS (overflow limit 50)      +53.9     0         +4.1 (FF)   47 tracks  0 (router)  43,020 cells, 55.3%
07    top    not recorded  global placement             +31.68    0         not read    0.0989     not run     10,840 cells, die 587x494 um
08    slice  8             global route (turned SRAMs)  +43.8     0         +10.3 (FF)  4 tracks   not run     16,355 um2 with SRAMs, 55%
09    slice  5             GDS                          +41.3     0         +2.5 (FF)   0          0 (router)  42,223 cells, 55.04%
10    top    not recorded  GDS (third route)            +47.2     0         +9.2 (FF)   0          0 (router)  19,838 cells, die 587x494 um
11a   slice  not recorded  GDS, full sign-off           +31.8     0         +5.0 (FF)   3 tracks   0 (router)  42,602 cells, 55.19%
11b   slice  not recorded  GDS (straps kept)            +42.8     0         +1.9 (FF)   6 tracks   0 (router)  42,921 cells, 55.22%
12    top    not recorded  GDS (port buffers)           +57.1     0         +9.9 (FF)   3 tracks   0 (router)  25,712 cells, die 587x503 um
11c   slice  not recorded  GDS (60 ps memory hold)      +52.2     0         +9.7 (FF)   5 tracks   0 (router)  43,020 cells, 55.28%
13c   top    not recorded  GDS (routed repair)          +7.7      0         +18.4 (FF)  2 tracks   0 (router)  30,901 cells, die 587x503 um
14a   top    not recorded  GDS (row snap, slice 11c)    +53.6     0         +11.3 (FF)  2 tracks   0 (router)  26,809 cells, die 587x503 um
14b   slice  not recorded  GDS (spine budgets)          +42.4     0         +0.8 (FF)   9 tracks   0 (router)  43,100 cells, 55.39%
14b   top    not recorded  GDS (row snap, slice 14b)    +17.5     0         +13.2 (FF)  5 tracks   0 (router)  29,115 cells, die 587x503 um
14c   top    not recorded  global route (density 0.35)  -25.8     -2,250    +18.6 (FF)  1 track    not run     stopped at the gate
14d   top    not recorded  global route (slice hold 5)  -22.8     -1,601    +16.1 (FF)  7 tracks   not run     stopped at the gate
15a   top    not recorded  global route (budgets held)  -11.7     -131      +18.2 (FF)  9 tracks   not run     stopped at the gate (limit 6)
15a   top    not recorded  GDS (gate at 10 tracks)      +16.8     0         +15.4 (FF)  9 tracks   0 (router)  28,909 cells, die 587x503 um
15b   slice  4             full sign-off, make signoff  +43.8     0         +1.35 (FF)  9 tracks   0 (deck)    43,100 cells, 55.39%, PASS
15b   top    4             full sign-off, make signoff  +23.2     0         +14.1 (FF)  9 tracks   0 (deck)    28,909 cells, PASS
16a   top    not recorded  global route (column stage)  +9.6      0         --          289        not run     15,260 synthesized cells
16b   top    not recorded  global route (clock gates)   -45.9     --        --          83         not run     11,862 synthesized cells
16d   top    not recorded  global route (scan by gate)  -49.6     --        --          10         not run     6,092 hold buffers at GR
16e   top    not recorded  global route (slice clocks)  -2.2      -6.0      --          2          not run     3,522 hold buffers at GR
16g   top    not recorded  global route (hold padding)  -14.3     -309      +10.0 (FF)  4          not run     68 hold buffers at GR
16k   top    not recorded  global route (no region)     +6.7      0         -2.2 (FF)   603        not run     stopped at the gate
16n   top    not recorded  global route (density 0.40)  -0.2      --        -4.0 (FF)   60         not run     stopped at the gate
16o   top    not recorded  global route (fenced)        -46.6     --        -14.2 (FF)  1,828      not run     stopped at the gate
16p   top    not recorded  global route (GR keeps 15%)  +17.8     0         +8.1 (FF)   6          not run     stopped at the gate
16r   top    not recorded  GDS (GR keeps 5%)            +26.3     0         +5.9 (FF)   0          0 (router)  24,050 cells, sign-off slack
                                                                                                               +50.5 / +6.2 ps
17    slice  not recorded  full sign-off, make signoff  +43.8     0         +1.35 (FF)  9 tracks   0 (deck)    43,100 cells, OPEN (coverage, mutants)
17    top    not recorded  full sign-off, make signoff  +50.5     0         +6.2 (FF)   0          0 (deck)    24,050 cells, FAIL (own-power goal
                                                                                                               as then set), OPEN otherwise
18a   slice  not recorded  global route (new netlist)   +29.5     0         +6.0 (FF)   25 tracks  not run     stopped at the gate (10)
18b   top    not recorded  global route (5% reserve)    +13.6     0         +2.4 (FF)   1 track    not run     stopped at the gate (0)
18c   top    not recorded  GDS (no reserve)             +37.8     0         +7.3 (FF)   0          0 (router)  24,476 cells; out_valid budget 14.3 ps
18e   top    not recorded  GDS (attempt 2)              +26.7     0         +5.4 (FF)   0          0 (router)  21,993 cells, sign-off slack
18f   slice  not recorded  GDS (freeze outline)         +40.5     0         +3.6        2 tracks   0 (router)  42,707 cells, sign-off slack
18f   top    not recorded  GDS (attempt 2, slice 18f)   +69.6     0         +4.7        0          0 (router)  21,960 cells, sign-off slack
18r   slice  8             release run (--release)      +40.5     0         +3.6 (FF)   2 tracks   0 (deck)    42,707 cells, 55.21%, PASS
18r   top    8             release run (--release)      +69.6     0         +4.7 (FF)   0          0 (deck)    21,960 cells, PASS
19a   slice  8             ECO at global route          -118.5    -484.4    +8.0 (FF)   not read   not run     428 cells copied in, 142 removed
19b   slice  8             ECO, repaired at GR          +22.0     0         +8.0 (FF)   not read   not run     23 ECO cells resized
19c   slice  8             ECO to GDS                   +24.4     0         +6.3 (FF)   not read   0 (router)  42,993 cells, 55.30%
19r   slice  8             release run (--release)      +40.5     0         +3.6 (FF)   not read   0 (deck)    42,993 cells, 55.30%, PASS
19t   top    8             full sign-off (--record)     +69.6     0         +4.7 (FF)   0          0 (deck)    21,960 cells, PASS
20a   slice  8             ECO at global route (gate)   -49.7     -186.3    +7.9 (FF)   not read   not run     513 cells copied in, 142 removed
20b   slice  8             ECO, repaired at GR          +26.5     0         +7.9 (FF)   not read   not run     8 ECO cells resized
20c   slice  8             ECO to GDS                   +16.6     0         +6.2 (FF)   not read   0 (router)  43,078 cells, 55.34%
20r   slice  8             release run (--release)      +40.4     0         +3.6 (FF)   not read   0 (deck)    43,078 cells, 55.34%, PASS
20t   top    8             release run (--release)      +69.8     0         +4.7 (FF)   0          0 (deck)    21,960 cells, PASS; control mutant 99
                                                                                                               survived (held_open added)
20r2  slice  8             release run again            +40.4     0         +3.6 (FF)   not read   0 (deck)    43,078 cells, 55.34%, PASS
20t2  top    8             release run again            +69.8     0         +4.7 (FF)   0          0 (deck)    21,960 cells, PASS, mutants 29, 20
====  =====  ============  ===========================  ========  ========  ==========  =========  ==========  =============================

Each decision is recorded beside this table (``rNN_*.rst``).
