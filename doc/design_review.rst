=============
Design Review
=============

The plan was reviewed before any design work, from the requirements and the plan alone. Each finding
was shown with a concrete failing case, and the plan was fixed before the RTL was written. Rows R1 to
R12 are the review's findings. Rows S1 to S3 were raised after those fixes had been folded into the
specification, and all three are handled in the design. Runs named in the last column are testbench
runs, selected with ``+test=NAME``, and every one of them passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Hit A to line X (slot 17, clean) matches at cycle 3. Miss C to line Y on the same slot matches
       at cycle 5, finds the slot clean and refills it. A writes at cycle 6 and completes, and Y's fill
       then overwrites A's result.
     - high
     - Atomics are ordered per slot. A miss waits until no older atomic of its slot is in the pipeline,
       and the dirty bit is set at match.
     - ``slot``, ``random`` (two lines on one slot, hit then miss at every spacing from 1 to 6 issue
       slots), pipeline model check
   * - R2
     - A (quarter 0) and B (quarter 1) of one line follow each other, and B takes A's quarter-0 result
       as its old value. Or A misses on a cold line and B takes A's result before A's fill exists.
     - high
     - A result is forwarded only to an atomic on the same line and quarter, issued two cycles later.
       An atomic behind a parked one parks too and replays in order.
     - ``same_line`` (every quarter pair, cold and warm lines), ``random``, pipeline model check
   * - R3
     - Old-epoch A misses and a flush starts. New-epoch hits take all 16 completion entries, and A finds
       none when its fill arrives, while those entries wait for the flush that waits for A. Reporting
       drained on clean lines alone would instead acknowledge the flush before A is written.
     - high
     - Each slice counts its old-epoch atomics in flight and reports drained only when the count is
       zero and the last write-back beat is sent. Old-epoch completions are never held, and held ones
       have a queue of their own (R12).
     - ``flush`` (pending miss with a long fill latency under new-epoch traffic), protocol model check
   * - R4
     - A completes on X, then X is written back and its slot refilled. The plan treated a write accepted
       by the controller as not yet persistent, so a power loss before the next flush loses A.
     - high
     - The controllers' write queues are in the persistence domain. A written-back line is durable once
       its last beat is sent, and only then is its slot refilled. The fill may be requested before that
       beat, but its data is written into the slot only after it. A global flush has the controllers
       write their queues to the media.
     - assertion in the slice in every run that no slot is refilled before its victim's last beat,
       the bench's check of the part the ports show (every fill and later atomic returns the
       written-back data), ``flush``, ``powerfail``, protocol model check
   * - R5
     - A reads at cycle c and writes at c+3, B reads at c+2 and writes at c+5. A fill that takes c+4
       delays C by one cycle, so C reads at c+5, on top of B's write to the single-port macro.
     - high
     - A fill write or victim read takes a whole issue slot, which frees a read cycle and a write cycle
       in all four quarter macros.
     - assertion in every run that no SRAM sees two accesses in one cycle, ``same_line`` and
       ``workload`` with fills and write-backs under a same-quarter stream
   * - R6
     - A completes on X, which stays dirty in slot 17. ``rst_n`` clears the directory, and the next
       atomic on X refills the old value from DRAM. A's result is gone.
     - high
     - Core reset contract. The system stops the link and completes a global flush before it asserts
       ``rst_n``. A reset in mid-traffic loses dirty lines and atomics in flight, and the block restarts
       from what the controllers hold.
     - ``reset_core`` (memory model reverts to the controllers' content), ``powerfail``
   * - R7
     - Line L is dirty in epoch 0 and a new-epoch atomic writes it before the drain reaches it. Either
       the drain skips L and the flush is acknowledged without the old data, or a write made after the
       drain read L is marked clean and dropped.
     - high
     - A line keeps the oldest epoch of its unwritten data. A write-back leaves the line dirty, in the
       new epoch, when an atomic matches the line between the drain read and the last beat or is in the
       pipeline at the read (see M2).
     - ``flush`` (new-epoch atomics to lines being drained, at each offset around the drain read),
       pipeline model check
   * - R8
     - ``hresetn`` rises after edge H0 and the first NONSEQ is sampled at H1, while a two-flop
       synchronizer still holds the slave in reset. The data phase ends OKAY and nothing is done.
     - high
     - ``hresetn`` is used directly as a synchronous reset on ``hclk``, since AHB-Lite releases it in
       step with ``hclk``.
     - ``reset_fabric``, ``reset_core``, ``ahb`` (an access in the first cycle after each reset),
       ``reset_min``
   * - R9
     - As scan flip-flops (0.3645 um2 each), 13,600 flip-flops take about 4,960 um2. With the other
       logic and the SRAM hold buffers the cells take about 6,360 um2, so an outline of 116 by 186 um
       starts at 65% instead of 53%.
     - high
     - The outline is derived from the area after the scan swap, hold buffers included. The plan's
       estimate gave 129 by 206 um. The first placement, at the synthesized size, gives a slice of
       143.370 by 228.192 um starting at 52.97% and a die of 607.216 by 510.469 um.
     - floorplan check in CI, utilization recorded at the first placement
   * - R10
     - With one source point per bump, the top's drop alone comes to about 3.3%, above the whole 2.4%
       allowed at the workload's power.
     - high
     - Each bump is a pad fed at points spread over its footprint. The shares are set to 0.4% for the
       slice and 2.0% for the top.
     - IR analysis at both levels on the first routed grid, before the grid plan is frozen
   * - R11
     - The SRAM models already charge 2.55 mW per macro. Adding the full 3.0 mW gives 5.55 mW, which is
       about 122 mW too much over 48 macros.
     - medium
     - Only 0.45 mW is added to each 256x128 macro and nothing to the 256x64. SRAM clocks are never
       gated, which keeps the models' clock-edge energy in every cycle.
     - IR analysis at both levels (power per macro of the workload run, at least 3.0 and 1.8 mW),
       floorplan check in CI (no SRAM clock pin behind a clock gate)
   * - R12
     - A drain of up to 512 cycles, at one request every 8 cycles per slice, fills 16 full-width held
       completions by cycle 128 and stalls the link for the rest of the flush.
     - medium
     - Held completions are compact entries (tag, status, size, offset and undo-log index), 64 per
       slice, rebuilt from the undo log's old value on release.
     - ``flush`` under the workload's traffic, reporting the stall cycles during a flush against the
       bound in the specification
   * - S1
     - No sequence is given for a power failure. A system that asserts ``rst_n`` or drops power as soon
       as it detects the failure loses results whose completions were already returned.
     - high
     - Handled as a rule of the specification (interface specification, section Power-fail sequence).
       Hold-up power keeps the block, its clocks and the controllers running until a forced flush is
       acknowledged and, if wanted, the log is read out. Only then may power or ``rst_n`` fall.
     - ``powerfail`` (flush, then core reset, with no loss)
   * - S2
     - Slice 0 is stalled with old-epoch requests still queued in the top when a flush arrives. Slice 1
       reports drained before an old-epoch miss for it, queued behind slice 0's requests, has even
       reached it, and ``flush_ack`` rises before that miss is written.
     - high
     - Built into the design before the RTL. The flush marker travels in the request stream to every
       slice, behind every old-epoch request. A slice reports drained only after it has taken the marker
       and drained.
     - ``flush`` (slice 0 stalled, an old-epoch miss to slice 1 in the marker window), protocol model
       check
   * - S3
     - With ordering per line, a miss M to line X on slot s waits for its slot to be free of atomics in
       flight. Hits to line Y on slot s every two cycles keep it busy, so M never completes.
     - high
     - Built into the design before the RTL. Atomics are ordered per slot. Atomics that arrive after a
       parked atomic of their slot park behind it, the miss owns the slot's fill, and parked atomics
       replay ahead of the ingress queue.
     - ``slot`` (completion within the bound of the interface specification), pipeline model check

Release 1.1 review
==================

Release 1.1 registers the spine's signals beside each slice column (plan, section Slice pipeline).
Before its RTL was written, the changed specification was reviewed again from the requirements and
the two specifications alone, working cycle by cycle through the ready path at full rate,
backpressure from ``cpl_ready``, flush and power-fail sequences in flight, and each reset alone in
mid-transfer. Rows C1 to C8 are its findings. The cases named were first written in a second
bench and are now cases of the main testbench. ``held_rebuild`` found a fault in the slice (row C8),
which release 1.1 fixes (section Release 1.1 held-completion review).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``hresetn`` falls during an undo-log read whose slice answers slowly (14 cycles or more). The
       next access, captured after the reset, meets the late answer and returns the abandoned read's
       word with OKAY.
     - high
     - The register file already drops such an answer (it waits for it, discards it and raises no
       acknowledge) before it takes the next request. The interface specification now says so
       (section Fabric reset alone).
     - ``fabric_reset_log`` (``hresetn`` at each ``hclk`` edge of undo-log reads, then an access).
       The case does not reach the slow answer itself: every log read of the testbench was answered
       within 7 ``hclk`` edges, and planted faults in the dropping logic passed every run. The
       protection rests on the register file's code and is not shown by a run.
   * - C2
     - The two slices of a column share one readback word since release 1.1, so two reads outstanding
       in one column could meet in it, although the rule allowed one per slice.
     - medium
     - One log read outstanding in the whole block (the register file's state machine), stated in the
       interface specification, section Slice ports. The column register selects by ``log_rd_done``.
     - assertions in the column register (never two requests or two answers in one column),
       ``ahb``, ``fabric_reset_log`` (two reads never meet in the testbench, so the assertions
       guard the rule rather than a run)
   * - C3
     - "Low while ``rst_n`` is low" cannot hold at the first edges, since the registers reset
       synchronously and the slices take the reset a cycle later through their column register.
     - medium
     - The interface specification gives the first edge after ``rst_n`` falls from which each output
       is low, and that a request transferred at the first edge is lost.
     - ``reset_core``, ``reset_edges`` (each output checked from its stated edge)
   * - C4
     - The plan's verification figures were release 1.0's (hit latency 9 and 10), and its cycle count
       through the slice did not match the pipeline table.
     - medium
     - The latency figures come from the bench on the release 1.1 RTL, and the count reads six cycles,
       seven with the wait for the lookup phase.
     - ``latency``, ``workload``, ``same_line`` (figures in the plan, section Verification)
   * - C5
     - Under a reading of ``in_ready`` one cycle older than intended, the port's rule overflows the
       ingress queue. One sentence of the plan's argument was wrong.
     - low
     - The interface specification pins ``in_ready`` to the occupancy of its own cycle, and the plan
       gives the two-beat argument.
     - the column register's assertion of the slice-pin rule and the ingress queue's overflow
       assertion, in every run; both fire in the bench with the port's limit removed
   * - C6
     - The slice port table still gave ``release_held`` as a pulse "when ``flush_ack`` rises", which is
       a cycle early since release 1.1.
     - low
     - The table gives the pulse in the cycle after ``flush_ack`` rises.
     - ``flush``
   * - C7
     - At full link rate the flush marker seemed to cost a link cycle, which the figure of 0 stall
       cycles did not show.
     - low
     - Markers are per-slice flags sent beside requests, so the epoch edge costs a link cycle only when
       the requests around it go to one slice (up to two cycles). The plan says so (section Flush
       under load).
     - ``workload`` (flush under the sustained workload), ``flush_one_slice``
   * - C8
     - After a release, new atomics keep writing the undo log while up to 64 held completions wait to
       be rebuilt from it, so an entry could be overwritten before its completion is rebuilt.
     - medium
     - No log entry was overwritten, but the case found a fault of the held queue: an atomic parked
       across a later flush marker no longer counted as held-bound, reserved the output queue and
       completed ahead of older atomics of its slot still held (also on release 1.0). Release 1.1
       takes a marker only with the held queue empty (row M3 of the plan), and bounds the log writes
       between a held entry's own write and its rebuild at 63 + ``FWD_DEPTH``, which an assertion
       checks in every run.
     - ``held_rebuild`` (held queue full, traffic continuing after the release), ``held_order`` (two
       atomics to one slot across two flushes), both failing on the released slice; the
       ``held_log_kept`` assertion

Release 1.1 held-completion review
==================================

The fix of row C8 changed the held-completion rule of the slice (plan, section Held completions and
the epoch). Before its RTL was written, the changed specification was reviewed again from the
requirements and the two specifications alone, working cycle by cycle through a parked atomic
across one and two markers, the held queue full at a marker, a release while ``cpl_ready`` is low,
back-to-back flushes with same-line atomics, a power-fail sequence during a release, and each reset
alone in mid-release. The review found no case in which a completion passes an earlier one of its
slot, and ten gaps in the text, rows D1 to D10. Each was settled in the specification, and each has
a case of the testbench. The cases that the review found sound (a parked atomic across one or two
markers, both resets alone in mid-release, the log's readback after a forced flush) are covered by
``held_order``, ``reset_core``, ``reset_fabric`` and ``powerfail_held``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - "Flush pending" in the slice was not defined. Read as starting when the marker beat arrives,
       the last flush's held completions stop leaving, the waiting marker is never taken and the next
       flush never ends.
     - high
     - In the slice a flush is pending from taking the marker until ``release_held``; held
       completions keep leaving while a marker waits.
     - ``held_full`` (second flush raised as early as allowed, with full held queues and requests
       queued to every slice; watchdog on its ``flush_ack``)
   * - D2
     - The wait bound named "held" completions, which cannot be seen at the ports, and the port
       reading of it failed: the last of six queued requests behind a full held queue and eight
       replays leaves about 656 cycles after ``flush_ack``.
     - medium
     - The bound covers every new-epoch request transferred before ``flush_ack`` rises: 700 cycles
       with ``cpl_ready`` high after ``flush_ack`` or, for a miss, its line's last fill beat.
     - ``held_full`` (every slice full at ``flush_ack``, with ``cpl_ready`` high and random); the
       reference model's wait check in every run (largest 610 cycles)
   * - D3
     - What a replay does when the held queue is full, and which miss the engine serves, were not
       stated; one allowed reading deadlocks a pending flush.
     - medium
     - A replay that would need a held place is not eligible while all 64 are taken, so other
       replays and any parked miss go on; a new-epoch miss served first delays the drain by one fill.
     - ``held_replay`` (old-epoch misses on two slots, then a new-epoch miss and a full held queue)
   * - D4
     - The cost of a waiting marker was understated: at the link's full rate the backlog of held
       completions does not shrink, and every later flush stalls the link.
     - low
     - The plan gives the estimate and the measured figure (517 stall cycles for the second of two
       flushes under the workload).
     - ``workload_flush`` (figures ``flush1_req_stall_cycles`` and ``flush2_req_stall_cycles``)
   * - D5
     - The log bound of 80 writes held only at ``FWD_DEPTH`` = 8; at 32 a valid trace makes 95 and
       the assertion would fire.
     - low
     - The bound is 63 + ``FWD_DEPTH``, and the assertion takes it from the parameter.
     - ``held_log_kept`` in every run at depth 8. At depth 32 the testbench passed once on a scratch
       copy of the RTL, without that depth's worst case; not part of sign-off.
   * - D6
     - A one-bit epoch in the slice cannot give the log's eight-bit epoch number.
     - low
     - The slice counts its markers in eight bits and logs the count, or the count less one for a
       previous-epoch replay; the tables keep the parity.
     - ``log_epoch`` (a previous-epoch replay and a current atomic, also across the wrap from 255
       to 0)
   * - D7
     - The plan cited a model-check trace that the models did not show.
     - low
     - The pipeline model covers the held and output queues and two or three flushes and shows the
       trace on the released rule (finding M3).
     - ``make model``, ``make model-released``
   * - D8
     - The power-fail hold-up left out the forced marker's wait for full held queues.
     - low
     - The hold-up is max(656, 17 (*L* + 12)) + 1,024 cycles, and step 2 of the power-fail sequence
       reads "if a flush handshake is in progress".
     - ``powerfail_held`` (605 cycles from the forced ``flush_req`` to ``flush_ack``, then all 256
       log entries of a slice read back)
   * - D9
     - "Old-epoch requests are never blocked" and "old-epoch completions are never held" no longer
       held as written: a request of the next flush's closed epoch can wait behind the last flush's
       held completions.
     - low
     - The texts now speak of the epoch that the pending flush closes, and say that such requests
       queue behind the previous flush's held completions.
     - ``held_stall`` (``cpl_ready`` low for 2,000 cycles with a second flush started)
   * - D10
     - The rule table's "held queue empty" could be read as "no stored entry", under which a
       same-line atomic issued as the last entry leaves passes the one reserved before it.
     - low
     - The table uses the marker's definition: no entry, no reservation, no rebuild.
     - ``held_same_line`` (a same-line stream through twelve releases at six offsets)

Model checks
============

The flush protocol and the slice pipeline were model-checked in Murphi before their RTL was written,
at the smallest sizes at which requests collide. The models and their results are described in the
document Model checks. They found the first two faults below, and the specification was settled to
remove them before the RTL was written. The third was found by the testbench in release 1.1's first
build; the pipeline model, extended to the held queue and several flushes, then showed it on the
released rule.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - ``drained`` is still high from the previous flush. A flush starts while the marker waits behind
       old-epoch requests in slice 0's ingress queue. The sequencer sees every slice drained, the
       controllers flush, and ``flush_ack`` rises while the old requests and the marker are still
       queued.
     - high
     - ``drained`` falls in the cycle after the slice accepts the marker beat at its input. The
       sequencer counts a slice only after it has sent the marker and seen ``drained`` low, then high.
     - flush protocol model check, ``flush``
   * - M2
     - Line X is dirty in epoch 0. The drain reads X at cycle *d*, and a new-epoch FetchAdd to X matches
       at *d* + 2 and executes at *d* + 4, the cycle of the last beat. Its write lands at *d* + 5, after
       the last beat has cleared dirty, so X is clean but differs from memory and the result is lost at
       the next eviction.
     - high
     - Any match of the line from the drain read to the last beat (inclusive), and any atomic of the
       line in the pipeline at the read, keeps the line dirty in the new epoch.
     - slice pipeline model check, ``flush`` (new-epoch atomics at each offset around the drain read)
   * - M3
     - Atomic D misses and parks in flush 1's new epoch while older atomics B and C of its slot are
       held. After the release B is rebuilt, and marker 2 is taken while C is still held. D's fill
       lands, D counts as previous-epoch, takes an output place and leaves ahead of C.
     - high
     - A slice takes a marker only with its held queue empty, and held entries keep no epoch.
     - ``make model-released`` (the trace), ``make model`` (the new rule), ``held_order``,
       ``held_rebuild``, ``held_full``
   * - M4
     - Under a stream of misses to other slots, each fill frees a table entry below a waiting miss,
       the next miss refills it and is again the lowest eligible entry, so the waiting miss never
       gets the fill engine (release 1.1's replay choice).
     - high
     - Release 1.2's rotating replay choice (plan, section Replay selection and forward progress),
       with the bound of the interface specification, section Forward progress.
     - ``make model-starvation`` (the trace), ``make model`` (the new choice), ``starve_trace``,
       ``starve_stream``, the bound in every testbench run

Release 1.2 replay review
=========================

Release 1.2 changes the in-flight table's replay choice and states a forward-progress bound in port
terms (plan, section Replay selection and forward progress, and the interface specification,
section Forward progress). The changed specification was reviewed from the requirements and the two
specifications alone, working cycle by cycle through a miss stream to other slots while one entry
waits, every entry parked on one slot, a full held queue that makes hits ineligible, a flush marker
and a drain while entries wait, a power-fail sequence with parked entries, and each reset alone in
mid-replay. The review recomputed every term of the bound and found them right as written. Rows P1
to P13 are its findings. P2 is not fixed by release 1.2, and its case has not been run.
The cases that the review found sound (the miss stream, a parked hit while the engine is busy,
every entry on one slot, the marker and the drain, power failure, core reset, fabric reset and both
resets together) are the runs of the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - After a release the held queue stays full. Entries 0 to 3 hold a chain of atomics to one line,
       entry 4 a hit W, and ``turn`` is 5. In each odd cycle with a rebuild grant the lowest eligible
       chain entry wins, and in each odd cycle without one the ingress head parks the next follower
       at the lowest free entry. W never replays, with no flush pending and ``cpl_ready`` high.
     - high
     - The ingress head is a candidate only while the held queue has a free place (a place that a
       rebuild frees in the same odd cycle counts), so the table only shrinks while the queue is
       full. The bound counts cycles however many requests are outstanding and gains a term for
       waits for a held place: 2\ *D*\ :sup:`2` + 28\ *D* + 270, 622 at ``FWD_DEPTH`` = 8. The case
       starves W on release 1.2 before this fix; ``held_chain`` passes on release 1.1's RTL, and
       whether release 1.1 can starve a parked hit this way has not been settled.
     - ``held_chain`` (this case at the top's ports, with the stream going on after ``flush_ack``),
       ``held_open`` (the head takes the place a rebuild frees in its own cycle), ``starve_held``,
       with the bound checked in every run
   * - P2
     - The held-wait figure (656 cycles, checked at 700) counted fill jobs at no cycles. With a fill
       latency of 150 cycles, a hit behind eight parked misses and six queued ones completes about
       810 cycles after ``flush_ack``.
     - high
     - The figure now counts only cycles with no fill outstanding and a read and a write credit
       held, and is 810 at ``FWD_DEPTH`` = 8. The testbench's 700-cycle check is release 1.1's and is
       not changed.
     - not run
   * - P3
     - Register reads of the undo log take odd cycles in which rebuild grants would fall, so five
       reads during a wait add about ten counted cycles to it.
     - medium
     - A cycle does not count while an undo-log read of the slice is under way on the register bus.
     - ``ahb``, ``log_epoch`` and ``starve_stream`` in one run, with the bound checked
   * - P4
     - At the end of a drain the registered drain request hides a waiting miss for one odd cycle, and
       the ingress head's miss takes the engine. With controllers that acknowledge at once, about
       five cycles of that job fall after ``flush_ack`` and count.
     - medium
     - The bound gains a term of 11 cycles for the drain-end job.
     - ``flush``, ``drain_epoch``, ``random_flush``, with the bound checked
   * - P5
     - A well-formed miss A, a malformed M and a well-formed R to one slot. M completes early, and R's
       count started at M's completion, so it took in A's whole wait.
     - medium
     - A well-formed request counts from the last completion among the older well-formed requests of
       its slot. A malformed request counts from its own transfer.
     - every run (the reference model's count), ``random``
   * - P6
     - A core reset with a fill outstanding left the count undefined, and requests in flight at a
       reset were still promised completion.
     - low
     - text: the bound covers requests transferred after the last core reset, and the reset ends
       outstanding fills and clears the counts.
     - ``reset_core``, ``reset_edges``
   * - P7
     - Completions carry no slice number, and a tag may repeat, so the per-slice conditions cannot be
       measured at the ports alone.
     - low
     - text: the bound is measured with tags unique among outstanding requests, or through a reference
       model that knows each request's slice.
     - every run (the reference model assigns each completion)
   * - P8
     - "Flush pending" was defined only by the STATUS register, and the wait of an old-epoch request
       during a flush was said to be covered by a bound that starts at ``flush_ack``.
     - low
     - text: the pending interval is defined by its edges, and the wait during a flush is stated
       as not bounded by the block.
     - ``flush``
   * - P9
     - The rebuild latency that the 134-cycle term needs was not stated.
     - low
     - text: the cycles from a rebuild grant to the completion link are given (at most 131).
     - none (text)
   * - P10
     - What the ingress head does when the table is full was not stated.
     - low
     - text: a malformed request or a hit to a slot with no parked entry issues without an entry,
       anything else parks, and with the table full it waits at the head.
     - ``slot``, ``held_full``
   * - P11
     - The wording of the idle-slot term gave 72 cycles at ``FWD_DEPTH`` = 8 against its value of 58.
     - low
     - text
     - none (text)
   * - P12
     - The pointer's width and range were stated inconsistently for depths that are not powers of two.
     - low
     - text: ceil(log2 ``FWD_DEPTH``) bits, loaded with the entry's index plus one in that width.
     - none (the bench runs ``FWD_DEPTH`` = 8)
   * - P13
     - Up to ``FWD_DEPTH`` - 1 new-epoch fills can go ahead of an old-epoch miss, against "one fill".
     - low
     - text
     - ``drain_epoch``
