Power grid
==========

The completer has one supply, VDD, and one ground, VSS, at 0.7 V nominal (0.63 V at the slow corner
that the IR analysis uses). Supply enters only through the M9 bump array of the top. The slices are
hardened with their own grid, which ends on M6 with supply pins that the top's M7 straps land on.
Both grids are drawn by the layout scripts named below, and every figure here comes from the
sign-off command's static IR analysis of the runs named with it.

Slice grid
----------

The slice owns M1 to M6, less the reserved M6 bands (28 of every 84 tracks, with a period of
5.376 um), which the top uses for its memory buses. The grid is drawn by
``flow/scripts/pdn_slice.tcl`` and trimmed by ``flow/scripts/slice_pdn_trim.tcl``.

=========  ================================  ======================  ==================================
Layer      Shape                             Pitch                   Reason
=========  ================================  ======================  ==================================
M1, M2     0.018 um rails on every row       0.54 um (two rows)      the cells' own supply pins
M5         VDD and VSS pairs 0.12 um wide,   2.688 um (half a band   most of the slice's drop is along
           0.072 um apart                    period)                 the rails between M5 pairs, so
                                                                     the pairs stand close
M6         VDD and VSS pairs 0.288 um wide,  5.376 um (one band      centred in the gap between two
           0.096 um apart                    period)                 bands, so the pattern is its own
                                                                     mirror image about x and serves
                                                                     both slice rows of the top
=========  ================================  ======================  ==================================

Vias join M1 to M2, M2 to M5 and M5 to M6 wherever the straps cross. The SRAMs have their supply
pins on M4, and the M5 straps that cross them are joined to those pins by a macro grid. The M6
straps are the slice's supply pins.

Over the middle pair of write-buffer SRAMs (quarters 2 and 1), M6 is the only horizontal layer and
carries every west-east signal between the slice's channels. Every second M6 strap pair is cut
there, with its vias and pin shapes. Run 09 cut them all, which routed with no overflow but left
the SRAMs under the pair fed only along their M5 straps, up to 40 um from the nearest M6 strap:
the sign-off analysis of run 11 read 1.71% of drop on VDD and 1.57% on VSS there, four times the
slice's share. With every second pair kept, no M5 strap runs more than one band period from an
M6 strap.

Top grid
--------

The top's grid is drawn by ``flow/scripts/top_pdn.tcl``. M7 to M9 serve the whole die, and the
lower layers only the spine and the port-buffer strips along the north and south edges, where the
top's own cells sit.

=========  ================================  ======================  ==================================
Layer      Shape                             Pitch                   Reason
=========  ================================  ======================  ==================================
M1, M2     0.018 um rails on every row       0.54 um                 the cells' supply pins
M5         VDD and VSS pairs, 0.12 um wide   5.4 um                  as in the slice; cut back to
                                                                     the spine and the strips
M6         pairs 0.288 um wide               10.8 um in the spine,   joins M5 to M7 there, and stays
                                             one pair in each strip  out of the slices' bands
M7         pairs 0.544 um wide, 5.4 um       10.8 um over the die    lands on every slice M6 pin
           apart                                                     pair at a 0.078 um cut pitch
M8, M9     four 1.6 um straps in a 13.0 um   50 um, under each bump  carry the bump current to M7;
           band, VDD and VSS alternating     row (M8) and column     a band fits under a 16 um pad
                                             (M9)
=========  ================================  ======================  ==================================

The bumps stand at a 50 um pitch, VDD and VSS alternating in both directions, and each lands on a
16 um pad over the M9 straps of its own net. The grid generator's default via arrays above M6 break
the kit's cut spacing, so the M6 to M7 vias are drawn at a 0.078 um cut pitch and the M8 to M9
vias at 0.114 um. The platform gives M8 and M9 no resistance, so the layout flow's own final
report sets them to the extraction rules' values; the sign-off analysis uses the kit's.

In the sign-off IR analysis each bump feeds its net at four points along each of its net's M9
straps under the pad, at 1/8 and 3/8 of the pad from its centre, so the current spreads as it does
under a real pad. ``flow/scripts/top_bump_sources.tcl`` writes those points in the grid step, and
the committed copy (``signoff/pac_top.bumps.toml``) must equal the one built. Points that would
fall past the end of a strap, under the pads at the array's edge, are left out.

Power and drop
--------------

The analysis uses the workload run's activity at the slow corner. Each 256x128 SRAM is charged
3.0 mW and each 256x64 SRAM at least 1.8 mW (the models' own 2.55 mW plus 0.45 mW where needed),
which is the rate that the requirements state. The SRAM models have a typical view only, so every
drop figure below rests on them and is an estimate, marked (est.).

====================================  ============  ============  ============  ==========================
Level                                 Power (est.)  VDD (est.)    VSS (est.)    Share of the budget
====================================  ============  ============  ============  ==========================
Slice (each of eight)                 23.28 mW      0.146%        0.137%        0.4%
Top, eight slices included            194.11 mW     1.124%        1.195%        2.0%
Both levels, workload power           --            1.270%        1.331%        2.4%
Both levels, 1.25 times that          --            1.587%        1.664%        3% (the requirement)
====================================  ============  ============  ============  ==========================

The figures come from the release runs of release 1.1 (run 18r): the slice's full sign-off run
under ``--release``, fed over its 48 M6 pin shapes on each net as the top's M7 straps feed them,
and the top's full run, made after the slice's had passed, so that each slice counts with the
23.28 mW of its own run (a top run made while the slice's run is unfinished counts the slices with
their Liberty views alone, which carry no power). The worst points are clock leaf buffers in the
slice and the supply pins of ``u_slice1`` (VDD) and ``u_slice7`` (VSS) at the top, where the
current of a whole slice enters from the M7 straps between two bump columns. Release 1.0's figures
(run 15b) were 23.75 mW, 0.154% and 0.159% for the slice and 200.94 mW, 1.152% and 1.220% for the
top.

.. figure:: figures/pac_slice_ir_vdd.png
   :width: 240

   Slice, VDD (est.), run 18r: worst 0.92 mV (0.146%) in red, black where no pin lies (the six SRAMs).

.. figure:: figures/pac_slice_ir_vss.png
   :width: 240

   Slice, VSS (est.), run 18r: worst 0.86 mV (0.137%).

.. figure:: figures/pac_top_ir_vdd.png
   :width: 300

   Top, VDD (est.), run 18r: worst 7.08 mV (1.124%). The spine's cells show as the band across the middle
   and the port-buffer strips as the lines along the edges. Each slice shows as a single point,
   because the analysis gives one voltage per slice.

.. figure:: figures/pac_top_ir_vss.png
   :width: 300

   Top, VSS (est.), run 18r: worst 7.53 mV (1.195%).

The maps are drawn by ``scripts/ir_map.py`` (``make figures``) from the per-pin voltages of the
sign-off analyses, each pixel the worst pin inside it, from blue (no drop) to red (the level's
worst). Current density is not judged by the sign-off command, and the kit states no limit.

Whole die
---------

The drops of the two levels add, so what a cell in a slice sees is the top's drop at that slice's
supply pins plus the slice's own drop from its pins to the cell. ``scripts/die_ir_map.py`` draws
that sum over the whole die for each rail. It reads the same two analyses as the table above: the
slice's and the top's full sign-off runs of run 18r, in which every slice draws the 23.28 mW of
its own run.

The top's analysis holds each slice as one node per net, which it reports at the mean of the
centres of the slice's 48 pin shapes on that net. The node takes the whole slice's current from
those M6 shapes, and the analysis gives no voltage for a single pin. We take that node's drop as
the top's drop at every pin of the slice. The current flows from the pins into the node, so its
drop is at least that of the pins that feed it, and the sum errs on the high side. The slice's own
map was made with its pins held at the supply. It is turned by the instance's orientation (N in
the north row, FS in the south row), moved to the instance's place, and raised by the node's drop.
The spine and the port-buffer strips keep the top's own figures.

=====  ================  ========  ==============  ===========  ================  ================
Rail   Worst point (um)  Where     Top at the      Slice's      Total (est.)      1.25 times the
                                   pins (est.)     own (est.)                     power (est.)
=====  ================  ========  ==============  ===========  ================  ================
VDD    (265.2, 393.6)    u_slice1  7.08 mV         0.92 mV      8.00 mV, 1.270%   10.00 mV, 1.587%
VSS    (517.3, 149.1)    u_slice7  7.53 mV         0.86 mV      8.39 mV, 1.331%   10.48 mV, 1.664%
=====  ================  ========  ==============  ===========  ================  ================

The percentages are of the 0.63 V supply at the slow corner, at which both analyses run. Both
worst points lie at the slice's own worst point, in the slice whose node has the most drop on that
net. The worst points lie in different slices because the VDD and VSS bumps alternate, so a slice
that sits well for one net can sit poorly for the other: the worst totals per slice run from 5.20
to 8.00 mV on VDD and from 4.52 to 8.39 mV on VSS. The top's own cells reach 4.98 mV on VDD and
5.28 mV on VSS, both in the spine (``doc/figures/pac_die_ir.csv``).

Static drop is linear in the current, so at 1.25 times the workload's power every drop is 1.25
times as large, and the worst rail reads 1.664% against the requirement's 3%. The targets check
adds the two levels' worst figures without regard to rail or place (1.675%), which bounds these
figures from above.

.. figure:: figures/pac_die_ir_vdd.png
   :width: 400

   Whole die, VDD (est.), run 18r: worst 8.00 mV (1.270%) in ``u_slice1``, under the white cross. The slices
   are outlined in grey, and black is where no pin lies (the SRAMs and the channels).

.. figure:: figures/pac_die_ir_vss.png
   :width: 400

   Whole die, VSS (est.), run 18r: worst 8.39 mV (1.331%) in ``u_slice7``.

Each pixel is the worst point inside it, from blue (no drop) to red (the rail's worst), with north
up. The figures of every slice and of the top's own cells, at the workload's power and at 1.25
times it, are written to ``figures/pac_die_ir.csv`` beside the maps. The script fails on a missing
or unreadable input, on analyses at another supply, and on a top run that counts the slices at
other than the slice run's power. In run 18r the top's full run counted the slices at their own
run's power, so ``make figures`` reads it directly.
