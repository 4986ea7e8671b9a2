Model checks
============

The flush protocol and the slice pipeline were model-checked in Murphi before their RTL was written, and the
pipeline model was extended later to the completion queues and to two and three flushes. Both models are in
``model/`` and are checked with Rumur (Debian package ``rumur``, version 2025.02.02-1). ``make model`` generates
each verifier with ``--deadlock-detection stuck``, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it on four
threads with a five-minute limit. A run that finds an error or reaches the limit fails. The checks run outside CI.
Fields that carry no information in a state (an empty queue entry, the tag of an invalid slot, the drain buffer of
an idle engine) are undefined, so that they do not multiply the states.

Deadlock is checked with the Rumur ``liveness`` property, which asks that a given state can be reached from every
reachable state. The flush protocol model asks for a finished run (budgets spent, every queue empty). The pipeline
model asks for an empty slice (no beat queued, nothing parked, in the pipeline, held or in the output queue, and no
flush pending). An empty slice can always take the next request or marker, so a slice that can empty from every
state can also finish every run, and the empty states are common enough to keep the liveness pass short.

Flush protocol
--------------

``model/flush_protocol.m`` holds the host, the request port with the in-band flush marker, the flush sequencer,
two slices and their two controllers. Each slice has its ingress queue, the in-flight table, one write-buffer slot
that two lines share, the fill and write-back engine, the held-completion queue and the credited read and write
links with one credit each. A slice takes a marker only when its held queue is empty. Every transfer is a message
that its receiver takes in a rule of its own, and a message that arrives in a state that does not expect it (a
fill without a request, a marker while a flush is pending, a release without a pending flush, a second credit) is
an error.

The top stamps each request with its epoch for the checks only. The checks are:

* A request reaches its slice in the slice's own epoch, so the marker keeps its place in every slice's stream.
* When ``flush_ack`` rises, no old-epoch request is at the port or in an ingress queue, none is in an in-flight
  table, no line holds old-epoch data that has not reached a controller, and every controller has written its queue
  through.
* A held completion leaves only after ``flush_ack`` has risen, and no old-epoch completion is ever held.
* One flush at a time: a flush starts only when no slice is pending and no marker is on its way.
* No credit counter overflows and no beat is sent over a busy link.
* Every run can finish (no deadlock), and no state is stuck.

Left out: the eight-to-one completion merge (the host takes each slice's completions directly), data values (only
the epochs of unwritten data are tracked), the latency of the credit wires (a controller returns a credit when it
takes the beat), reset, and a second slot per slice. The budget is three requests and two flushes per run, with an
ingress queue and an in-flight table of two entries and a held queue of one. The order in which one slice's
completions leave is kept by construction and is not checked here: a run of four requests with that check and with
credit-wire latency passed 200 million states in 30 minutes without finishing. The order is checked in the pipeline
model.

Slice pipeline
--------------

``model/slice_pipeline.m`` steps the slice one clock cycle per rule, at the smallest size at which requests
collide: two lines on one write-buffer slot, an ingress queue and an in-flight table of two entries, one credit on
each memory link and one fill engine. It contains the directory entry (tag, valid, dirty and dirty epoch), the
quarter macros, issue on even cycles with writes three cycles later, forwarding of the previous issue's result on a
match of line and quarter, slot ordering with parked replays ahead of the ingress head, the miss that waits for the
slot's pipeline to empty, the victim read, two write-back beats and the fill in skipped issue slots, and the flush
marker with the drain of old-epoch lines.

Each issue slot has one candidate, as in the RTL: a parked replay that may go, else the ingress head. At issue an
atomic reserves a place for its completion by the rule of the specification. It takes the held queue when its epoch
is the current one and a flush is pending or the held queue is busy (an entry, a reservation or a rebuild), and the
output queue otherwise. The completion enters that queue in the write cycle. The held head is loaded in even cycles
and granted in odd cycles when no flush is pending and the registered count of the output queue shows a free
place, and the rebuilt completion enters the output queue in the next cycle. The output queue sends its head
whenever the link is ready. A marker is taken only when the held queue is not busy, and ``release_held`` ends the
flush.

Every input may arrive in any cycle in which the specification allows it: a request, the marker (only while no
flush is open, since the host starts a flush only after the release of the last), a credit, a fill beat,
``cpl_ready`` (the slice's ``out_ready``) whenever a completion is waiting, and the release once the slice has
drained. The constant ``RELEASED_RULE`` selects the issue rule as released instead (a marker is taken at once, and
each held entry keeps the epoch bit of its atomic and waits while that bit is the current one during a flush).

Every atomic is a FetchAdd of one, so a quarter's value counts the atomics that changed it. Each arrival is given
the value that a sequential reference expects it to read. The checks are:

* Data: every atomic reads the value that its predecessors on that quarter left, in arrival order.
* Execution order: atomics of one slot execute in arrival order.
* Completion order: a completion leaves after every completion of its slot that executed before it, whatever the
  epochs. All atomics here are on one slot, so completions must leave in execution order.
* Hold: no completion of the epoch that a pending flush opened enters the output queue before the release.
* Later flush: a held completion that waits because a flush is pending waits only for the flush that held it.
* Places: no completion enters a queue beyond the places reserved in it, and no count passes its depth.
* Ownership: an atomic writes only a slot that holds its line, a victim is read and a fill is written only while
  no atomic of the slot is in the pipeline, and a slot is refilled only after the victim's last beat.
* Memory: a victim's write-back leaves memory equal to the latest result of its line, a fill never brings a stale
  line, and a clean line equals memory.
* Flush: ``drained`` rises only when memory holds every result of the closed epoch.
* Single port: the quarter macros are written on odd cycles only, and the engine takes its access only in a
  skipped issue slot.
* Starvation: a miss that owns the slot waits at most eight cycles in which the memory side is not the cause.
* The slice can empty from every state, with the link and the release free to move, so no completion is left
  waiting. No state is stuck.

The model runs at two sizes, set by its constants. ``slice_pipeline`` has four requests, two markers and one
quarter. ``slice_pipeline_three_flushes``, which the Makefile generates from the same file, has three requests,
three markers and two quarters, which checks the quarter compare of the forwarding and a third flush. Both have a
held queue and an output queue of two places. Lines and quarters are Rumur scalarsets, so states that differ only by
naming the two lines or the two quarters the other way round are explored once.

Left out: Swap, CAS and the operand sizes, malformed requests (they make no memory access and have no slot order),
the other two quarters, a second slot, the undo log (the rebuilt value is not modeled, and the index bound is an RTL
assertion), the log reads over AHB-Lite (they can delay a rebuild grant, as a full output queue does), the
completion merge, and reset. The RTL's output queue has three places and its held queue 64. With three output
places the order fault below needs one more waiting completion, and five requests are beyond a size that finishes.
The model makes the issue choice from the state of the issue cycle, where the RTL registers its candidate in the
odd cycle before. With the completion queues in place, four requests, two markers and two quarters ran past the
limit (over two million states, and the liveness pass had hardly started). With one marker that size finished in
248 s, too close to the limit to keep.

The released rule
-----------------

``make model-released`` builds the model with ``RELEASED_RULE`` set and runs it on one thread, so the search stays
breadth-first and prints the shortest trace, the same in every run. The target passes only when the verifier stops
on the completion order check, and it is not part of ``make model``. The trace has 31 cycles, with ``cpl_ready``
low except in cycles 25, 29 and 30. A to D are FetchAdds to one slot in arrival order, A to C on line 0 and D on
line 1.

=====  =====================================================================================================
Cycle  Events
=====  =====================================================================================================
1-8    A misses and parks. Marker 1 is taken while A waits for its fill, and the epoch becomes 1. A replays
       as a previous-epoch atomic and goes to the output queue, where it stays.
9-15   B and C hit and are held. The drain writes line 0 back, and ``drained`` rises.
15-18  D arrives, misses and parks in epoch 1. Line 0 is read out as its victim.
20     ``release_held`` of flush 1.
21-22  B is rebuilt and fills the output queue (A, B). C is still held. Marker 2 arrives and is taken at once
       (epoch 0).
23-24  D's fill lands.
25     The link takes A.
26     D replays. Its epoch 1 is no longer the current one, so it reserves the free output place.
27     C cannot be granted, because the output queue is full.
29-30  B leaves, then D, while C is still held. The completion order check fails.
=====  =====================================================================================================

With the new rule marker 2 waits at the ingress head until C has been rebuilt, D replays into the held queue
behind C, and the completions leave as A, B, C, D.

Results
-------

The runs below are those of 24 December 2026 on the project machine, by ``make model`` (four threads) and
``make model-released`` (one thread). Other jobs kept the machine's load between 7 and 12 during the runs, and an
earlier run of ``make model`` on the same day took 61, 86 and 112 s for the three models.

============================= ============ ============== ========= ===================================
Model                         States       Rules fired    Run time  Result
============================= ============ ============== ========= ===================================
flush_protocol                1,972,827    8,436,408      58 s      no error
slice_pipeline                312,613      2,810,483      88 s      no error
slice_pipeline_three_flushes  390,640      3,064,731      109 s     no error
slice_pipeline_released       226,770      1,933,315      17 s      completion order check fails
============================= ============ ============== ========= ===================================

The liveness pass takes most of each run. To see that the checks can fail, the pipeline model was also run with
the changes below, at the size of ``slice_pipeline`` unless stated. These variants are not kept.

============================================================  ============================================
Change                                                        Failing check
============================================================  ============================================
Released issue rule                                           completion order
Marker taken at once, held entries without an epoch           later flush
Held entries rebuilt while a flush is pending                 hold
Held queue chosen only while a flush is pending               completion order
Issue without a place in the output queue                     places (count out of range)
Forwarding removed                                            data
Forwarding on a line match alone, three-flush size            data (no error at the one-quarter size)
Released rule without the order check, three-flush size       later flush
Miss not waiting for the slot's pipeline to empty             ownership (victim read)
Parked replays disabled                                       liveness
Starvation bound of four                                      starvation
============================================================  ============================================

Findings
--------

Three faults were found, and the specification was settled to remove them. M1 and M2 were found before the RTL was
written. M3 is a fault of the RTL as released, which the extended pipeline model shows.

.. list-table::
   :header-rows: 1
   :widths: 5 18 47 30

   * - ID
     - Case
     - Trace
     - Decision
   * - M1
     - ``drained`` still high from the last flush
     - ``drained`` is high after reset or after a flush. A flush starts and the marker reaches slice 0's ingress
       queue behind old-epoch requests. The sequencer sees every slice drained, the controllers flush, and
       ``flush_ack`` rises while the old requests and the marker are still queued.
     - ``drained`` falls when the slice accepts the marker beat. The sequencer compares ``drained`` only after it
       has sent the marker to every slice.
   * - M2
     - A drain write-back clears dirty under a new-epoch write
     - Line X is dirty in epoch 0. The marker is taken and the drain reads X at cycle d. A new-epoch FetchAdd to X
       matches at d+2 and executes at d+4, the cycle in which the last beat is sent. Its write lands at d+5. A flag
       set by the write stage is still clear at the last beat, so dirty is cleared and the line is clean but differs
       from memory. Its result is lost at the next eviction.
     - Any match of the line from the drain read to the last beat, and any atomic of the line in the pipeline at the
       read, keeps the line dirty (now in the new epoch).
   * - M3
     - A replay across the next marker passes a held completion
     - The trace of section The released rule. An atomic parked in flush 1's new epoch replays after marker 2,
       counts as previous-epoch, takes the output queue and leaves ahead of an older completion of its slot that
       flush 1 still holds. With three flushes the one-bit epoch of a held entry also reads as current again and
       makes the entry wait for the third flush.
     - A marker is taken only when the held queue is empty (no entry, no reservation, no rebuild). Every held entry
       then belongs to the current epoch, keeps no epoch of its own and is rebuilt whenever no flush is pending.

The models also rest on these decisions and assumptions, which the specification states:

* An issue waits until its completion has a place. An atomic of the current epoch takes the held queue while a
  flush is pending or the held queue is busy, and every other atomic takes the output queue, so that two atomics
  of one slot still complete in execution order after a release.
* A new-epoch atomic that completes between the rise of ``flush_ack`` and the arrival of ``release`` at its slice
  is held and leaves with that release.
* ``release`` reaches every slice before the host can finish the four-phase handshake and raise ``flush_req``
  again.
* ``drained`` also waits for a victim write-back that is under way.
* A drain write-back takes the engine ahead of a waiting miss, so misses cannot hold off a flush.
* A controller's flush covers every write beat that was sent before its ``mem<i>_flush_req`` rose, and a read
  returns the data of every write beat of that line sent before the read request.

Each finding and each decision above is a testbench case.
