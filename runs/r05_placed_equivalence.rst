Run 05: equivalence of the placed slice netlist with the RTL
============================================================

CI proves the last netlist of the slice flow, taken after global placement with the scan flops
swapped in and the four chains stitched, equal to the RTL with ``scan_en`` held low and the scan
outputs taken off both sides.

The first attempt ran the checker on that netlist alone, as it had been run on the synthesized one
but without the synthesis stages, because the job only passed them for the synthesized netlist.
After 12 minutes on four threads it ended undecided, having found no relation between the
registers of the two designs.

The stages that synthesis writes beside its netlist guide the search and are not believed, so they
serve a later netlist of the same synthesis as well. With them passed as hints the same job was
proved equivalent in 14 seconds, with the six SRAMs compared at their pins. The log excerpts of
both attempts are in the tools' notes.

============================  ==================  =====================
Job                           Stages as hints     Result
============================  ==================  =====================
Placed slice, first attempt   no                  undecided, 12 min
Placed slice                  yes                 equivalent, 14 s
============================  ==================  =====================

The job now always passes them. Not covered by this check: the scan paths themselves (``scan_en``
is held low), which the scan shift simulation is meant to cover.
