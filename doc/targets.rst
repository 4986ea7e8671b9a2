========================
Targets and Their Checks
========================

The completer is signed off level by level: the slice ``pac_slice`` once, and the top ``pac_top``
with the eight slices as hardened blocks. The sign-off command judges most of the requirements'
targets from the limits in ``signoff/pac_slice.limits.toml`` and ``signoff/pac_top.limits.toml``.
The rest are judged by our own scripts, which read the same build outputs (the final netlists, the
parasitics, the power table and the feed points of the bump array). Each script prints one ``PASS``
or ``FAIL`` line per item and exits non-zero when an item fails or an input is missing.

The table lists every quantitative target of the requirements, where it comes from and what measures
it. The source is a section of the requirements, where Overview stands for the description of the
design ahead of its targets. A figure name in the last column is one that the sign-off command writes
into its ``report.json``, and an item is a ``PASS`` or ``FAIL`` line of a check.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - Target
     - Source
     - Measured by
     - Figure or run
   * - Core clock 900 MHz (1.111 ns) in the functional mode
     - Targets
     - sign-off ``sdc`` and ``slack``
     - ``period_clk_ns``, ``setup_slack_func_SS_ns``
   * - Fabric clock 250 MHz (4.0 ns), asynchronous to the core clock
     - Targets
     - sign-off ``sdc``, ``constrained`` and ``crossings`` at the top
     - ``period_hclk_ns``, ``crossings``
   * - Scan shift at 100 MHz (10 ns), as a mode of its own
     - Targets
     - sign-off ``sdc`` and ``slack``
     - ``setup_slack_shift_SS_ns``, ``hold_slack_shift_FF_ns``
   * - Setup at SS (0.63 V, 100 C) with OCV, hold at SS and FF
     - Targets
     - sign-off ``corners``, ``sdc`` (5% derate) and ``slack``
     - ``setup_slack_ns``, ``hold_slack_ns``
   * - Clock uncertainty 35 ps for setup, 8 ps for hold
     - Targets
     - sign-off ``sdc``
     - check item ``sdc``
   * - Input and output delays: requests 450 ps, completions 500 ps, memory ports 550 ps, flush
       request and acknowledge 610 ps, AHB-Lite 1.6 ns
     - Targets
     - sign-off ``sdc`` against the top's port limits, then ``slack``
     - check item ``sdc``, ``setup_slack_func_SS_ns``
   * - Setup and hold met across the hierarchy, flat
     - Verification and sign-off
     - ``scripts/flat_timing.py`` (OpenSTA, every mode at SS and FF)
     - ``setup_slack_MODE_CORNER_ns`` lines in ``build/checks/flat_timing``
   * - SLVT at most 25% of the cells of each level; LVT unrestricted
     - Targets
     - ``scripts/check_slvt.py`` on each final netlist
     - SLVT share of cells (and of area, for information)
   * - Slice routes on M1 to M6, with a third of the M6 tracks left to the top
     - Targets
     - sign-off ``routing`` (top layer M6), ``scripts/check_m6_bands.tcl``
     - ``router_violations``, band items
   * - Slice outline about 1:1.6 at 53% starting utilization
     - Targets
     - ``scripts/check_floorplan.tcl`` at the floorplan
     - outline and utilization items; ``utilisation_pct`` after placement
   * - Slice pins: request, completion and flush on the spine edge, memory ports opposite
     - Targets
     - ``scripts/check_floorplan.tcl``
     - pin items
   * - Top routes signals on M1 to M7 and keeps M8 and M9 for power
     - Targets
     - sign-off ``routing`` (top layer M7, supply up to M9), ``scripts/check_top_floorplan.py``
     - ``router_violations``, layer items
   * - Channels between slices at most 12 um, pins on their edges
     - Targets
     - ``scripts/check_top_floorplan.py``
     - channel and pin side items
   * - Static IR drop at most 3% per rail at 1.25 times the peak workload's power, in every slice
       and the top
     - Targets
     - sign-off ``ir`` per level (0.4% slice, 2.0% top at the workload's power); the sum by
       ``scripts/check_targets.py``
     - ``ir_drop_pct`` of both levels; item ``ir_drop``
   * - SRAM power for IR analysis: 3.0 mW per 256x128 macro, 1.8 mW per 256x64 macro
     - Overview (heaviest draw)
     - ``scripts/check_sram_power.py`` on the slice's power table, with ``[power] macro_mw``;
       ``scripts/check_sram_clocks.py`` keeps the SRAM clocks ungated
     - each SRAM's mW; ``macro_power_mw``
   * - Supply only through the M9 bump array at 50 um, VDD and VSS alternating
     - Overview (floorplan)
     - ``scripts/check_targets.py`` on the bump feed points of the top's IR analysis
     - item ``bumps``
   * - Hit latency, ingress to completion, at most 12 cycles without contention
     - Targets
     - sign-off ``goals`` on the testbench's latency run
     - ``bench_hit_latency``
   * - One request per cycle on the link for the eight slices together, one atomic every two cycles
       per slice, back-to-back atomics to one line included
     - Overview
     - sign-off ``goals`` on the workload and same-line runs
     - ``bench_req_stall_cycles`` (0), ``bench_same_line_interval`` (2.0)
   * - Forwarding depth from 8 to 32 (plan 16)
     - Overview
     - ``scripts/check_targets.py``
     - item ``fwd_depth``
   * - Six SRAMs per slice, 48 macros in all: four 256x128 write-buffer quarters and a 256x128 and
       256x64 undo log
     - Overview
     - ``scripts/check_targets.py`` on the final netlists
     - item ``macros``
   * - Link widths: 320-bit request, 150-bit completion, 256-bit fill and drain links, 31-bit line
       addresses, 32-bit AHB-Lite data
     - Overview
     - ``scripts/check_targets.py`` on the top's netlist
     - item ``ports``
   * - About 26,000 cells per slice and 16,000 at the top (224,000 in all)
     - Overview
     - sign-off ``size`` (at most 1.5 times the planned count) and ``levels``
     - ``synth_cells``, ``placed_cells``, ``all_levels_cells``
   * - Release 1.1: the top's own cells at most 23,000 on the routed top, their SLVT share below
       release 1.0's 14.37%
     - Release 1.1
     - ``scripts/check_targets.py`` on the top's final netlist
     - items ``top_cells``, ``top_slvt``
   * - Release 1.1: cells that the layout flow inserts on the request bus and the completion
       columns at most half of run 14's (2,914 and 1,544)
     - Release 1.1
     - ``scripts/check_targets.py`` on the routed top's DEF (``scripts/inserted_cells.py``)
     - item ``inserted``
   * - Release 1.1: the top's own power in the workload below release 1.0's 10.913 mW
     - Release 1.1
     - sign-off ``goals`` on the top
     - ``top_own_power_mw`` (``power_mw`` less ``macro_power_mw``)
   * - Release 1.1: each of the 20 spine pin groups at least 50 ps inside the slice's budget
     - Release 1.1
     - ``make check-budgets``
     - ``budgets`` line
   * - DRC with no class of error beyond a stock block's
     - Verification and sign-off
     - sign-off ``drc``
     - ``drc_violations``

Notes
=====

``scripts/check_targets.py`` reads the pending list as sign-off does: an item whose
``targets:ITEM`` row is listed there and fails is reported as open and does not fail the check, and
a listed item that passes fails it, so that the row is removed.

The SRAM power is read from the table that the sign-off command's power check writes
(``power/instances.tsv`` of the slice's run). That table holds the timer's figure alone. The command
adds ``[power] macro_mw`` (0.45 mW for each 256x128 macro) to the instance afterwards, so the check adds
it too, and it confirms the choice against the run's ``macro_power_mw`` when the report has one.
Because the SRAM models have a typical view only, these figures are estimates.

The IR item multiplies the sum of the two levels' drops by 1.25, since the drops add and both
levels are analyzed at the workload's own power.

Flat timing reads every level's final netlist, links ``pac_top``, reads the top's parasitics and
each slice copy's under its instance path, and applies the top's constraints of each mode. Because
the top's constraints do not see the SRAMs, the flat run gives them the 10% derate that the slice's
own constraints give. The bump item takes the bump centres from the feed points of the top's IR
analysis (``bump_sources.toml``), because the pads themselves are not drawn in the layout.
