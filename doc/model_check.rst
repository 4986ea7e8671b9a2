Model checks
============

The flush protocol and the slice pipeline were model-checked in Murphi before their RTL was written. Both models
are in ``model/`` and are checked with Rumur (Debian package ``rumur``, version 2025.02.02-1). ``make model``
generates each verifier with ``--deadlock-detection stuck``, compiles it with ``cc -std=c11 -O2 -mcx16`` and runs
it on four threads with a five-minute limit. A run that finds an error or reaches the limit fails. The checks run
outside CI. Fields that carry no information in a state (an empty queue entry, the tag of an invalid slot, the
drain buffer of an idle engine) are undefined, so that they do not multiply the states.

Both models count a run as finished when the request budget is spent and every queue is empty. The Rumur
``liveness`` property asks that such a state can be reached from every reachable state, which is how deadlock is
checked, since the finished state itself has no successor.

Flush protocol
--------------

``model/flush_protocol.m`` holds the host, the request port with the in-band flush marker, the flush sequencer,
two slices and their two controllers. Each slice has its ingress queue, the in-flight table, one write-buffer slot
that two lines share, the fill and write-back engine, the held-completion queue and the credited read and write
links with one credit each. Every transfer is a message that its receiver takes in a rule of its own, and a message
that arrives in a state that does not expect it (a fill without a request, a marker while a flush is pending, a
release without a pending flush, a second credit) is an error.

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
credit-wire latency passed 200 million states in 30 minutes without finishing. The same-quarter order is checked in
the pipeline model.

Slice pipeline
--------------

``model/slice_pipeline.m`` steps the slice one clock cycle per rule, at the smallest size at which requests
collide: two lines on one write-buffer slot, two quarters, an ingress queue and an in-flight table of two entries,
one credit on each memory link and one fill engine. It contains the directory entry (tag, valid, dirty and dirty
epoch), the quarter macros, issue on even cycles with writes three cycles later, forwarding of the previous issue's
result on a match of line and quarter, slot ordering with parked replays ahead of the ingress head, the miss that
waits for the slot's pipeline to empty, the victim read, two write-back beats and the fill in skipped issue slots,
and the flush marker with the drain of old-epoch lines. Every input (a request, the marker, a credit, a fill beat)
may arrive in any cycle in which the specification allows it.

Every atomic is a FetchAdd of one, so a quarter's value counts the atomics that changed it. Each arrival is given
the value that a sequential reference expects it to read. The checks are:

* Data: every atomic reads the value that its predecessors on that quarter left, in arrival order.
* Order: atomics of one slot execute in arrival order.
* Ownership: an atomic writes only a slot that holds its line, a victim is read and a fill is written only while
  no atomic of the slot is in the pipeline, and a slot is refilled only after the victim's last beat.
* Memory: a victim's write-back leaves memory equal to the latest result of its line, a fill never brings a stale
  line, and a clean line equals memory.
* Flush: ``drained`` rises only when memory holds every old-epoch result.
* Single port: the quarter macros are written on odd cycles only, and the engine takes its access only in a
  skipped issue slot.
* Starvation: a miss that owns the slot waits at most eight cycles in which the memory side is not the cause, even
  under a stream of hits to the other line of its slot.
* Every run can finish.

Left out: Swap, CAS and the operand sizes, the other two quarters, a second slot, the undo log (written at execute,
with no state of its own here), the completion queue with held completions and output back-pressure, a second
flush, and reset. The budget is four requests and one marker per run.

Results
-------

Both runs used four threads on the project machine.

============== ============ ============== ========= ========
Model          States       Rules fired    Run time  Result
============== ============ ============== ========= ========
flush_protocol 2,162,387    9,310,188      66-76 s   no error
slice_pipeline 730,466      3,885,410      95-103 s  no error
============== ============ ============== ========= ========

The liveness pass takes most of each run. To see that the checks can fail, the pipeline model was also run with
forwarding removed (the data check failed), with the miss not waiting for the slot's pipeline to empty (the victim
read check failed), with parked replays disabled (liveness failed) and with a starvation bound of four (the bound
failed). These variants are not kept.

Findings
--------

Two faults were found, and the specification was settled to remove them.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Case
     - Trace
     - Decision
   * - ``drained`` still high from the last flush
     - ``drained`` is high after reset or after a flush. A flush starts and the marker reaches slice 0's ingress
       queue behind old-epoch requests. The sequencer sees every slice drained, the controllers flush, and
       ``flush_ack`` rises while the old requests and the marker are still queued.
     - ``drained`` falls when the slice accepts the marker beat. The sequencer compares ``drained`` only after it
       has sent the marker to every slice.
   * - A drain write-back clears dirty under a new-epoch write
     - Line X is dirty in epoch 0. The marker is taken and the drain reads X at cycle d. A new-epoch FetchAdd to X
       matches at d+2 and executes at d+4, the cycle in which the last beat is sent. Its write lands at d+5. A flag
       set by the write stage is still clear at the last beat, so dirty is cleared and the line is clean but differs
       from memory. Its result is lost at the next eviction.
     - Any match of the line from the drain read to the last beat, and any atomic of the line in the pipeline at the
       read, keeps the line dirty (now in the new epoch).

The models also rest on these decisions and assumptions, which the specification states:

* An issue waits until its completion has a place, in the held queue for a new-epoch atomic during a flush and in
  the output buffer otherwise. After a release, newer completions wait until the released ones have left, so that
  two atomics to one quarter still complete in arrival order.
* A new-epoch atomic that completes between the rise of ``flush_ack`` and the arrival of ``release`` at its slice
  is held and leaves with that release.
* ``release`` reaches every slice before the host can finish the four-phase handshake and raise ``flush_req``
  again.
* ``drained`` also waits for a victim write-back that is under way.
* A drain write-back takes the engine ahead of a waiting miss, so misses cannot hold off a flush.
* A controller's flush covers every write beat that was sent before its ``mem<i>_flush_req`` rose, and a read
  returns the data of every write beat of that line sent before the read request.

Each finding and each decision above is a testbench case.
