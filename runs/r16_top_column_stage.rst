Run 16: the top's spine registered at the slice columns
=========================================================

Run 15 met the slices' spine budgets only through path delay limits that the top's flow set on
2,624 slice pins, which sign-off never reads. The request fields reached the far slices 546 ps
after the slices' budget reference (640 ps budget), ``drained`` kept 10.4 ps of margin and
nothing in the flow held the slices' outputs. The top carried 28,909 own cells against 10,840
synthesized, 14.37% of them SLVT. Run 16 registers the spine beside each column of two slices
(the plan, section Slice pipeline) and takes the top's flow to its layout without the limits.
The slice is as released (run 15b's layout, rebuilt here bit for bit: setup +43.8, hold +1.35 ps).

Release 1.0 was rebuilt from commit 366798e on a scratch checkout for the "before" figures. Its
top came out as run 15a's: 28,909 own cells, the same inserted-cell table, SLVT 14.37%, and
sign-off's power check gave the top's own power as 10.913 mW.

RTL
---

* ``pac_top_slice_column`` registers the request beats, ``release_held`` and the ``log_rd_*``
  inputs of its two slices, and takes their ``drained``, ``log_rd_done`` and ``log_rd_data``.
  The request port sends at most two beats to a slice in three cycles, which the slice's
  room-for-two ``in_ready`` needs with the extra cycle. The column register asserts the rule at
  the slice's pins; with the port's limit taken out, that assertion and the ingress queue's
  overflow assertion fire in the bench (runs ``slot``, ``reset_core``, ``reset_fabric`` and
  ``powerfail``).
* The column stage added 1,480 flip-flops, and with load-enable multiplexers the top's netlist
  grew from 10,840 to 15,260 cells (16a). The wide data registers (column fields, port and skid,
  completion heads and tails, the output stage's waiting registers) now take 26 clock gates
  instead: 11,862 cells.
* Bench (locked testbench): stall 0, hit latency 11, same-line interval 2.000, flush stall 0.

Layout runs
-----------

Each run is the top's flow on the slice of run 15b, judged at global routing (GR). Overflow is
in tracks over the adjusted capacity.

====  ======================================================  ========  =========  ===========
Run   Change                                                  Overflow  Setup, GR  Hold bufs
====  ======================================================  ========  =========  ===========
16a   column registers with enables; limits gone; setup       289       +9.6       --
      repair after the tree; gate at 0
16b   clock gates (11,862 cells)                              83        -45.9      3,998 + 4,477
16c   a west-end region (in effect four cells, see 16j)       3         -45.2      --
16d   scan chains by clock gate; estimate wire values of      10        -49.6      3,642 + 6,092
      M4 and M7 by direction
16e   two clock buffers at each slice's clock pin             2         -2.2       3,642 + 3,522
16f   flush nets routed on M7 for the estimate                --        --         --
      (set_net_routing), stopped after the tree step
16g   request-link port buffers HB4; hold margin 1x after     4         -14.3      66 + 68
      the tree; only ends under the margin padded; full
      reroute after the repairs
16h   memory-link input port buffers BUFx6f                   7         -14.8      --
16i   region to 100 um, three slice clock buffers             55        +15.7      --
16j   region made after the scan swap (1,445 cells)           failed    --         --
16k   no region                                               603       +6.7       --
16l   output register alone in a region at the west end       failed    --         --
16m   clock gates alone in a region at the west end           2         -25.9      --
16n   no region, density 0.40                                 60        -0.2       --
16o   output register in a region between columns 0 and 1     1,828     -46.6      --
16p   density 0.40, GR keeps 15% of tracks back, memory       6         +17.8      --
      outputs BUFx6f too
16q   GR keeps 10% back                                       2         +14.8      --
16r   GR keeps 5% back                                        0         +17.0      229 + 111
====  ======================================================  ========  =========  ===========

Causes and fixes
----------------

*Congestion.* Free, the completion output register settled on column 1's spine pins and
registers (16k: its median at x = 193 um, column 1's pins at 170 to 221 um), where the four column
buses, the request bus and the link's 150 bits met: 603 tracks over. Every placement region we
tried was a fence to the global placer, which kept all other cells out: a region at the west end
piled column 0's registers, whose pins lie 20 to 71 um in, against its edge (16f to 16m), and one
between the columns piled the output register against its own edge (16o). The first regions also
held only four cells, because the scan swap replaces every flop after the group was made (16j
found it). Without a region, density 0.40 left 60 tracks (16n), and the platform's reserve of a
quarter of every layer's tracks for global routing left 6, 2 and 0 at 15%, 10% and 5% (16p to
16r). The spine has no macro or blockage of its own; detailed routing then ended with 0
violations in 15 seconds.

*Memory links.* The tree left the top's registers later against the slices than in 1.0 (the
port budgets count from their mean arrival), so memory inputs missed setup into the slices by
60 ps at GR and 1,008 memory outputs sat under the hold margin (16d, timing classes of
``flow/scripts/top_timing_classes.tcl``). Three clock buffers at each slice's clock pin move the
slices about 45 ps later against the top's registers, and the memory links' port buffers became
BUFx6f, about 18 ps faster than BUFx4 at SS. The 2,288 hold buffers on the memory ports of
release 1.0 are gone: the class shows 0 (run 14 counted 2,243).

*Hold padding.* The stock repair pads every end that meets the hold margin by less than its own
reserve. At the top that is nearly every scan step (clock to output and a micron of wire, about
13 ps at FF), and it took 3,642 hold buffers after the tree and 3,522 at GR for 38 ends under
the margin (16e). The request link's inputs missed hold by up to 22 ps at FF against the port and
skid registers' clock, late by the tree's on-chip variation (16e). Fixes: the request link's port
buffer is HB4xp67; after the tree the margin is the global route's (10 ps, not 20); only ends
under the margin are repaired (``-hold_missed_only``, ``flow/scripts/top_pre_global_route.tcl``);
the scan chains keep the flops of one clock gate together.

*Setup repair after the tree* is on again. With one wire value for every net, the flush handshakes
(the only nets that cross the slices, on M7) read -313 ps after the tree; taking the estimate's
values by direction from M4 and M7 the repair brings them to +25.4 ps (161 buffers in all), and at GR
they were not among the worst paths. Routing the 16 nets on M7 for the estimate (``set_net_routing``) read
them later still (16f).

Before and after
----------------

Release 1.0 is run 15b (rebuilt in run 16, same figures); release 1.1 is run 16r (layout in the
working tree, sign-off checks with ``--only``). Flat timing, DRC, LVS, IR and the full sign-off
of 16r's commit are those of the clean run in ``runs/README.rst`` (run 17).

=========================================  ========================  ==========================
Figure                                     Release 1.0 (15b)         Release 1.1 (16r)
=========================================  ========================  ==========================
Top setup, SS, global route                -11.7 ps                  +17.0 ps
Top setup and hold, routed, extracted      +16.9 ps, --              +26.3, +5.9 ps
Sign-off slack: setup SS; hold SS, FF      +23.2; +44.0, +14.1 ps    +50.5; +31.1, +6.2 ps
Top's own cells (routed)                   28,909                    24,050 (goal 23,000)
Synthesized cells                          10,840                    11,862
Inserted: port buffers                     5,261                     5,261
Inserted: request bus                      5,513 (run 14: 5,829)     2,041 (goal 2,914)
Inserted: completion columns               3,149 (run 14: 3,088)     2,040 (goal 1,544)
Inserted: memory ports, hold               2,288                     0
Inserted: slew/load, setup, hold, total    2,414, 5,989, 4,122       1,190, 4,886, 340
Inserted cells in all                      18,064                    12,155
SLVT share of the top's own cells          14.37%                    4.20%
Top's own power, workload (est.)           10.913 mW                 7.834 mW
Budget margin, worst of 20 pin groups      +10.4 ps (drained)        +99.0 ps (out_valid)
Global-route overflow and gate             9 tracks, gate 10         0, gate 0
Nets over the slices                       235 (run 13c)             16, all flush handshakes
Hit latency                                10 cycles                 11 cycles
=========================================  ========================  ==========================

Power by part (sign-off's power check, top's own cells): internal 4.90 to 3.39 mW, switching 5.73
to 4.21 mW, clock 1.66 to 1.32 mW, leakage 0.286 to 0.231 mW.

``make check-budgets`` on 16r (margin against the slice's budget, ps): out_valid 99.0, in_ready
134.3, out_data 154.2, in_bad 157.6, log_rd_done 167.2, log_rd_index 187.0, in_valid 244.8,
in_word 265.5, log_rd_word 296.8, in_mark 297.9, release_held 298.4, drained 316.7, in_tag
339.1, in_operand 364.8, in_line 373.0, log_rd_valid 380.0, in_opcode 422.2, out_ready 427.5,
in_size 468.7, log_rd_data 541.2.

Surviving mutants
-----------------

Release 1.0's ``make signoff`` left three survivors. The extra bench ``tests/bench/pac_extra_tb.sv``
answers them as follows (each check run on a hand-made copy of the mutant, then on the RTL).

* ``pac_slice_directory.sv`` line 103, ``read_dirty`` stuck at 1: caught. The bench requires an
  atomic to a line, accepted after that line's previous write-back, before each write-back; on the
  mutant ``evict_clean`` reports "slice 0 line 00010010 written back with no atomic to it since
  its last write-back", and both random seeds fail alike.
* Line 104, ``read_dirty_old`` stuck at 1: not caught, and no test at the ports can catch it. The
  term is read only when a drain job is in its lookup, for the slot that the drain's scan picked
  because it holds closed-epoch data; the scan slot is registered the cycle before, directory
  writes land at the end of even cycles, the engine is busy with this job, a dirty mark never
  clears ``dirty_old`` and the epoch cannot flip while draining. A scratch assertion that the
  lookup always sees the term high held over all 12 locked runs and the new ones (about 5,900
  drain lookups), and fired when inverted. The bench's ``drain_epoch`` run, a flush with one line
  dirty only in the new epoch and one clean line, catches a scan that takes new-epoch lines.
* ``pac_top_regfile.sv`` line 126: the mutant is the case match of state IDLE, inverted in the
  logic of ``log_select``. A write taken in IDLE is then taken again with the same data in the
  first ACK cycle, because the request stays seen for three or more core cycles, and nothing can
  read LOG_SEL before the handshake ends. It differs only for a request seen for a single core
  cycle, which needs a write cut off by ``hresetn`` at other clock ratios, where the
  specification allows either result. Not caught.

Missed and unchecked
--------------------

* The top's own cells (24,050) miss the 23,000 goal, and the completion columns' inserted cells
  (2,040) miss half of run 14's (1,544). Most of the remaining setup-repair cells buffer wide
  selects (the skid-or-input select of 312 port bits, the output stage's 150-bit selects) and the
  completion path to the output register in the middle of the spine; not pursued further.
* The final figures of the full sign-off, flat timing, DRC, LVS, IR, the hand-off and the own
  checks of this commit come from run 17 (``runs/README.rst``), not from 16r's working tree.
* Coverage and mutants are open at both levels (``signoff/pending``): the extra benches' runs
  ``held_order`` and ``held_rebuild`` fail on the slice as released (completion order on a slot
  across two flushes, the same on release 1.0's RTL), and the locked testbench's ``reset_core``
  seed 3 fails in the coverage build from a race in its own last step, which the column stage's
  timing now meets (a probe showed ``flush_wanted`` set 0.089 ns after the fork and cleared 0.1 ns
  after it, so ``flush_req`` never rose).
