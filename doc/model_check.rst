Model checks
============

The flush protocol and the slice pipeline were model-checked in Murphi before their RTL was written, and the
pipeline model was extended later to the completion queues, to two and three flushes and, for release 1.2, to
several slots and the replay choice of the in-flight table. Both models are in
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
each memory link and one fill engine. It contains the directory entry of each slot (tag, valid, dirty and dirty
epoch), the quarter macros, issue on even cycles with writes three cycles later, forwarding of the previous issue's
result on a match of line and quarter, slot ordering with parked replays ahead of the ingress head, the miss that
waits for its slot's pipeline to empty, the victim read, two write-back beats and the fill in skipped issue slots,
and the flush marker with the drain of old-epoch lines. A line is named by its slot and a tag within the slot, and
the number of slots is a constant.

The table holds its entries in place, as the RTL does. A new entry takes the lowest free one, an entry waits for
every older entry of its slot (by a serial of arrivals per slot), and an entry that has been given the engine owns
it until its fill lands. In each issue slot the replay choice picks among the eligible entries by the rule of the
specification (section Replay selection and forward progress): a hit once its older entries have left, unless it is
of the current epoch and the held queue is full, and a miss once its older entries have left, while it does not
own the engine, the engine is idle and no drain waits. The new rule takes the first eligible entry at or above
``turn`` and falls back to the lowest one, and a miss that is chosen is given the engine and moves ``turn`` past
itself. A miss at the ingress head that finds its slot without parked entries and the engine free takes the engine
at once and leaves ``turn`` alone. The constant ``RELEASED_REPLAY`` selects the released choice instead (the lowest
eligible entry).

Each issue slot has one candidate, as in the RTL: a parked replay that may go, else the ingress head, which the new
rule looks at only while the held queue has a free place. At issue an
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
  epochs. Completions of one slot must therefore leave in execution order.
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
* Fill progress: with one slot, a miss that may take the engine sees a fill land within eight cycles in which
  neither the memory side nor a stalled completion link is the cause.
* Wait: a parked miss that may take the engine (its older entries have left, it misses and it does not own the
  engine) is passed over by at most ``TABLE_DEPTH`` - 1 jobs, counting every grant of the engine to another entry,
  the ingress head's included. This is the job count that the specification's bound rests on.
* The slice can empty from every state, with the link and the release free to move, so no completion is left
  waiting. No state is stuck.

The model runs at four sizes, set by its constants. ``slice_pipeline`` has one slot, four requests, two markers and
one quarter. ``slice_pipeline_three_flushes``, which the Makefile generates from the same file, has three requests,
three markers and two quarters, which checks the quarter compare of the forwarding and a third flush. Both have a
held queue and an output queue of two places. ``slice_pipeline_two_slots`` has two slots of two lines each, an
in-flight table of three entries, an ingress queue of one entry, one output place, five requests and no flush. It is
the smallest size at which a parked miss can be passed over by more jobs than its table has other entries: the
environment may send a miss to the other slot in every cycle until the budget is spent.
``slice_pipeline_six_requests`` is the same with six requests, so that one more miss can pass a waiting one. It
leaves the liveness check to the smaller sizes (constant ``CHECK_EMPTY``), because that pass takes most of a run and
would run past the limit at this size (section Results). Slots, lines and quarters are Rumur scalarsets, so states
that differ only by naming them the other way round are explored once. With one slot only the oldest entry can
replay, so neither the place of an entry nor ``turn`` can change a choice. The one-slot sizes therefore keep the
entries in age order and ``turn`` at zero, which holds their state counts near those of release 1.1.

Left out: Swap, CAS and the operand sizes, malformed requests (they make no memory access and have no slot order),
the other two quarters, flushes with more than one slot (the drain takes the one slot that holds closed-epoch data,
and the model asserts this), the undo log (the rebuilt value is not modeled, and the index bound is an RTL
assertion), the log reads over AHB-Lite (they can delay a rebuild grant, as a full output queue does), the
completion merge, and reset. The wait is checked in jobs, not cycles. The cycle bound of the fill progress check is
kept to one slot, because a cycle count at two slots more than doubles the states and ran past the limit. The RTL's
output queue has three places and its held queue 64. With three output places the order fault below needs one more
waiting completion, and five requests are beyond a size that finishes. The model makes the issue choice from the
state of the issue cycle, where the RTL registers its candidate in the odd cycle before. The model therefore sees a
held place that a rebuild frees in the odd cycle as free at the choice, as the patched RTL does, and it cannot show
the released RTL's case in which the ingress head took that place ahead of a parked hit. With the completion queues
in place, four requests, two markers and two quarters ran past the limit (over two million states, and the liveness
pass had hardly started). With one marker that size finished in 248 s, too close to the limit to keep.

The released rule
-----------------

``make model-released`` builds the model with ``RELEASED_RULE`` set and runs it on one thread, so the search stays
breadth-first and prints the shortest trace, the same in every run. The target passes only when the verifier stops
on the completion order check, and it is not part of ``make model``. The trace has 31 cycles, with ``cpl_ready``
low except in cycles 26, 30 and 31. A to D are FetchAdds to one slot in arrival order, A to C on line 0 and D on
line 1. Since release 1.2 a parked miss waits for an issue slot to be given the engine, as in the RTL, so the
trace runs one cycle later from D's arrival on than it did for release 1.1.

=====  =====================================================================================================
Cycle  Events
=====  =====================================================================================================
1-9    A misses and parks. Marker 1 is taken while A waits for its fill, and the epoch becomes 1. A replays
       as a previous-epoch atomic and goes to the output queue, where it stays.
10-16  B and C hit and are held. The drain writes line 0 back, and ``drained`` rises.
16-19  D arrives, misses and parks in epoch 1. Line 0 is read out as its victim.
21     ``release_held`` of flush 1.
22-23  B is rebuilt and fills the output queue (A, B). C is still held. Marker 2 arrives and is taken at once
       (epoch 0).
24-25  D's fill lands.
26     The link takes A.
27     D replays. Its epoch 1 is no longer the current one, so it reserves the free output place.
28     C cannot be granted, because the output queue is full.
30-31  B leaves, then D, while C is still held. The completion order check fails.
=====  =====================================================================================================

With the new rule marker 2 waits at the ingress head until C has been rebuilt, D replays into the held queue
behind C, and the completions leave as A, B, C, D.

The released replay choice
--------------------------

``make model-starvation`` builds the two-slot size with ``RELEASED_REPLAY`` set and runs it on one thread, so the
trace is the shortest one. The target passes only when the verifier stops on the wait check, and it is not part of
``make model``. The trace has 33 cycles, with no flush and ``cpl_ready`` low except in cycles 18 and 30. Slot P
holds lines a and c, and slot Q lines b and d. Every request misses, because each slot starts empty and the
requests to one slot alternate between its lines.

=====  =====================================================================================================
Cycle  Events
=====  =====================================================================================================
2-3    A (P, a) arrives, parks at entry 0 and takes the free engine at once. ``turn`` stays at 0.
4-5    B (Q, b) arrives and parks at entry 1. The engine is busy, so B waits for it.
6-7    C (P, c) arrives and parks at entry 2, behind A on slot P.
8-9    A's fill lands.
11     A replays and frees entry 0. C now misses on a slot without older entries and waits for the engine.
13     The engine goes to B, the lowest eligible entry. C is passed over once.
14-15  D (Q, d) arrives and parks at entry 0, the lowest free one, behind B.
16-17  B's fill lands.
19     B replays and frees entry 1. D waits for the engine, at entry 0.
21     The engine goes to D, the lowest eligible entry. C is passed over twice.
22-25  Line b is read out as D's victim and written back.
26-27  E (Q, b) arrives and parks at entry 1, behind D.
28-29  D's fill lands.
31     D replays. E waits for the engine, at entry 1.
33     The engine goes to E, and C is passed over a third time with only two other entries in its table. The
       wait check fails.
=====  =====================================================================================================

Each job of slot Q frees an entry below C, the next request to Q refills it, and that request is the lowest
eligible entry when the engine frees again, so C would wait for as long as requests to Q kept coming. With the
new rule the engine goes to B in cycle 13 as well, but ``turn`` then moves to 2, and in cycle 21 the first eligible
entry at or above it is C, which takes the engine ahead of D.

Results
-------

The runs below were made on the project machine with the release 1.2 model, held-place condition included, by
``make model model-starvation`` (two threads) and ``make model-released`` (one thread), while sign-off runs kept
most of the machine's cores busy. The run times are the verifiers' own.

============================= ============ ============== ========= ===================================
Model                         States       Rules fired    Run time  Result
============================= ============ ============== ========= ===================================
flush_protocol                1,972,827    8,436,408      40 s      no error
slice_pipeline                301,281      2,461,231      75 s      no error
slice_pipeline_three_flushes  409,463      2,987,420      98 s      no error
slice_pipeline_two_slots      393,006      2,640,317      137 s     no error
slice_pipeline_six_requests   1,398,220    10,266,434     55 s      no error (no liveness pass)
slice_pipeline_released       251,289      1,992,972      16 s      completion order check fails
slice_pipeline_starvation     197,332      1,345,015      14 s      wait check fails
============================= ============ ============== ========= ===================================

Release 1.1's model took 312,613 and 390,640 states for the first two pipeline sizes and 226,770 for the released
issue rule. The counts differ because the model changed: the table keeps its entries in place, a parked miss is
given the engine in an issue slot, and the ingress head waits while the held queue is full. The two-slot sizes
run without a flush, where the held queue stays empty, so the held-place condition leaves their counts as they
were.

The liveness pass takes most of each run. A two-slot run of 1.4 million states with the liveness pass took 634 s,
which is why the six-request size leaves it out. To see that the checks can fail, the release 1.1 pipeline model
was also run with the changes below, at the size of ``slice_pipeline`` unless stated. These variants are not kept,
and they were not run again on the release 1.2 model, whose new checks fail as the last two rows show.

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
Starvation bound of four                                      starvation (now fill progress)
Released replay choice, two-slot size (release 1.2 model)     wait
Released issue rule (release 1.2 model)                       completion order
============================================================  ============================================

Findings
--------

Four faults were found, and the specification was settled to remove them. M1 and M2 were found before the RTL was
written. M3 and M4 are faults of the RTL as released, which the extended pipeline model shows. M4 is the reason
for release 1.2.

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
   * - M4
     - A parked miss passed over without limit
     - The trace of section The released replay choice. Each job of another slot frees a table entry below the
       waiting miss, the next request to that slot refills it, and the lowest eligible entry gets the engine
       again, so the waiting miss is passed over by every job of that slot.
     - The replay choice takes turns from a pointer that moves past each entry given the engine, so at most
       ``FWD_DEPTH`` - 1 jobs go ahead of a waiting miss. The specification derives a bound in cycles from that
       count.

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

For the replay choice of release 1.2 we had to decide the following:

* The wait is checked as a count of jobs, not of cycles. The model's engine takes other cycle counts than the RTL's
  (its fill and write-back beats and credits come in any cycle), so a cycle bound in the model would not carry
  over. The job count is what the rule limits, and the specification turns it into cycles from the RTL's own job.
* A job counts against a waiting miss whenever the engine goes to another entry, including a miss at the ingress
  head that takes it at once. A miss waits from the cycle in which its older entries have left and it misses, and
  it stops waiting when it gets the engine.
* The environment has a budget of requests, as in the other sizes. Five requests are the fewest with which the
  released choice fails, and six are checked without the liveness pass. The argument for any number of requests is
  the one in the specification. On the new rule no miss was passed over more than once at either size: a variant
  with the check at one job passed both, and a variant that sets ``turn`` to the chosen entry itself rather than
  the one after it passed at five requests.
* With one slot the entries are kept in age order and ``turn`` at zero, since only the oldest entry can be chosen
  there. That keeps the one-slot sizes near their release 1.1 state counts.
* Flushes are left to the one-slot sizes, because the drain scan takes the lowest slot with closed-epoch data,
  which a scalarset of slots cannot express.
* ``turn`` moves only when an entry is given the engine, as the specification states. A variant that also moved
  it on every hit replay passed both two-slot sizes, which are too small for the pattern by which such a pointer
  starves a miss (specification, section Replay selection and forward progress). A size with three slots, four
  entries and seven requests had explored ten million states after seven minutes without finishing, so that
  case rests on the specification's argument, not on the model.

Each finding and each decision above is a testbench case. The testbench checks the bound of M4 in every run.
