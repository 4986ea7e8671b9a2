Run 02: slice, stock clock tree and global route on the trial netlist
=====================================================================

We took the first slice netlist (39,059 cells at FWD_DEPTH 16) from the placement of run 01 through
the stock clock tree step and global routing, to see what routing and the tree do to this floorplan
before writing our own clock and repair hooks. Eight threads, 15 seconds of global routing.

What we saw
-----------

The tree step's hold repair ran into its buffer limit. It inserted 9,864 hold buffers and stopped
there, and it reported 1,713 endpoints whose hold repair took setup slack that setup repair could
not win back.

The worst register path after the tree (slow corner) carried five hold buffers (BUFx2, about 28 ps
each) on a setup-critical path from the epoch counter into the fill-beat counter, from
``u_flush.epoch_count[0]`` to ``u_filldrain.fill_beats[1]``. The worst setup slack was -151.66 ps
and the total -45,450 ps.

Global routing ended with 81 overflowed tracks on 80 gcell edges (31% of the resources used),
none of them short of tracks.

Diagnosis
---------

Three causes, all in the stock flow rather than the floorplan. The flow does not read the SDC again
after the tree, so the port budgets still count from an ideal clock while the tree adds about 390 ps
of insertion delay (the worst output path, ``u_filldrain.line`` to ``mem_wr_line``, missed by 384 ps).
The tree builder puts the six SRAM clock pins on a tree of their own and the flops on another, and
hold repair with both corners loaded then buffers paths that sign-off, one corner at a time, would
not flag. The clock wires are estimated at the platform's default resistance.

Fix that followed
-----------------

The slice back end reads the SDC again after the tree (``SKIP_CTS_REPAIR_TIMING`` with our own post-tree
hook), hangs the SRAM clock pins on the register tree, sets the clock wire values to M5 and repairs
after that. The overflow of 81 tracks is small enough that the floorplan stays as it is.

============================  ==========================  ====================
Figure                        This run (stock tree)       After the fix
============================  ==========================  ====================
Worst setup slack after tree  -151.66 ps                  see run 06
Hold buffers                  9,864 (limit reached)       see run 06
Global route overflow         81 tracks                   see run 06
============================  ==========================  ====================

Not checked in this run: detailed routing, sign-off timing and the fast corner's hold.
