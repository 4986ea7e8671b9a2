=====================================
Persistent Atomic Completer Interface
=====================================

The completer has one request link and one completion link toward the CXL transaction layer, a
four-phase flush handshake, one memory link and one flush handshake per DRAM controller, and an AHB-Lite
register slave. This document gives the ports and registers of the top level ``pac_top`` and of the
slice ``pac_slice``, and what is seen at them. The design itself is explained in the specification.

Unless stated otherwise, every signal is active high and is sampled at the rising edge of its clock,
and a valid/ready transfer happens at each edge at which both are high.

Addresses
=========

Addresses are 40-bit byte addresses. Data is little-endian, with byte *k* of a line in bits
[8k+7:8k] of the line.

=======================  ==================  ==========================================================
Field                    Bits                Meaning
=======================  ==================  ==========================================================
Line                     ``addr[39:6]``      64-byte line
Quarter                  ``addr[5:4]``       128-bit quarter of the line, bytes 16q to 16q+15
Word                     ``addr[3:2]``       32-bit word within the quarter
Slice                    ``addr[8:6]``       slice that owns the line
Slice line               ``addr[39:9]``      31-bit line address within a slice and on its memory link
Slot                     ``addr[16:9]``      write-buffer slot within the slice
Tag                      ``addr[39:17]``     23-bit directory tag
=======================  ==================  ==========================================================

Top ports
=========

=========================  ====  =====  =====  ===========================================================
Port                       Dir   Width  Clock  Meaning
=========================  ====  =====  =====  ===========================================================
``clk``                    in    1             core clock, 1.111 ns
``rst_n``                  in    1             core reset, active low, asserted asynchronously
``req_valid``              in    1      clk    request valid
``req_ready``              out   1      clk    request ready, a register output
``req_data``               in    320    clk    request, see section Request link
``cpl_valid``              out   1      clk    completion valid, a register output
``cpl_ready``              in    1      clk    completion ready
``cpl_data``               out   150    clk    completion, see section Completion link
``flush_req``              in    1      clk    global persistent flush request
``flush_ack``              out   1      clk    global persistent flush acknowledge
``mem<i>_rd_valid``        out   1      clk    fill request for slice *i*
``mem<i>_rd_line``         out   31     clk    line of the fill request
``mem<i>_rd_credit``       in    1      clk    one read credit returned
``mem<i>_fill_valid``      in    1      clk    fill beat
``mem<i>_fill_data``       in    256    clk    fill beat data
``mem<i>_wr_valid``        out   1      clk    write-back beat
``mem<i>_wr_line``         out   31     clk    line of the write-back
``mem<i>_wr_data``         out   256    clk    write-back beat data
``mem<i>_wr_last``         out   1      clk    second beat of a write-back
``mem<i>_wr_credit``       in    1      clk    one write credit returned
``mem<i>_flush_req``       out   1      clk    controller flush request
``mem<i>_flush_ack``       in    1      clk    controller flush acknowledge
``hclk``                   in    1             AHB-Lite clock, 4.0 ns, asynchronous to ``clk``
``hresetn``                in    1      hclk   AHB-Lite reset, active low, synchronous
``ahb_hsel``               in    1      hclk   slave select
``ahb_haddr``              in    8      hclk   byte address
``ahb_htrans``             in    2      hclk   transfer type
``ahb_hwrite``             in    1      hclk   write
``ahb_hsize``              in    3      hclk   transfer size
``ahb_hwdata``             in    32     hclk   write data
``ahb_hready``             in    1      hclk   previous transfer done on the bus
``ahb_hreadyout``          out   1      hclk   this slave's transfer done
``ahb_hresp``              out   1      hclk   0 OKAY, 1 ERROR
``ahb_hrdata``             out   32     hclk   read data
``scan_en``                in    1             scan shift enable
``scan_in``                in    35            scan chain inputs
``scan_out``               out   35            scan chain outputs
=========================  ====  =====  =====  ===========================================================

The memory ports exist for *i* from 0 to 7. ``mem0_`` to ``mem3_`` are on the north edge and
``mem4_`` to ``mem7_`` on the south edge. Scan chain 4i+k is chain *k* of slice *i*, chains 32 and 33
are the top's on ``clk``, and chain 34 is the top's on ``hclk``.

Request link
============

=============  ===========================================================================
Bits           Field
=============  ===========================================================================
[39:0]         ``addr``
[295:40]       ``operand[255:0]``
[297:296]      opcode: 0 FetchAdd, 1 Swap, 2 CAS, 3 reserved
[299:298]      size: 0 for 32 bits, 1 for 64 bits, 2 for 128 bits, 3 reserved
[315:300]      ``tag[15:0]``
[319:316]      reserved, not read
=============  ===========================================================================

A request is transferred at each edge at which ``req_valid`` and ``req_ready`` are both high.
``req_ready`` is a register output, and it falls only when the block's two request registers at the
port (the port register and its skid register) are full. The block
takes one request per cycle as long as each slice has room; requests that spread over the slices, as
the interleave makes them, are never held up by the spine. Toward any one slice the block passes at
most two requests (or flush markers) in three consecutive cycles, since its copy of the slice's
ready comes a cycle late and the request then takes a further cycle to reach the slice (release 1.0
passed one every cycle). A stream of requests to a single slice is bounded by the slice's own issue
rate of one every two cycles in any case. ``req_valid`` may fall before its request is transferred.

With *S* the operand size in bits, the atomic works on the following part of the quarter: word
*w* = ``addr[3:2]`` (bits [32w+31:32w]) for 32 bits, half *h* = ``addr[3]`` (bits [64h+63:64h]) for
64 bits, and the whole quarter for 128 bits. The old value *old* is that part before the atomic.

=========  ===========  ===================================================================
Opcode     Sizes        New value
=========  ===========  ===================================================================
FetchAdd   32, 64       *old* + ``operand[S-1:0]``, modulo 2\ :sup:`S`
Swap       32, 64       ``operand[S-1:0]``
CAS        32, 64, 128  ``operand[128+S-1:128]`` if *old* equals ``operand[S-1:0]``, else *old*
=========  ===========  ===================================================================

Every atomic returns *old*, including a CAS that fails its compare.

A request is malformed when its opcode is 3, its size is 3, it is a 128-bit FetchAdd or Swap, or its
address is not aligned to its size (``addr[1:0]``, ``addr[2:0]`` or ``addr[3:0]`` not zero for 32, 64
or 128 bits). A malformed request does not access memory and writes no log entry. Its completion has
status UR, data 0, ``cas_match`` 0, and the tag and size field as received. It goes to the slice
that its address bits 8 to 6 select and takes an issue slot there, and it is held during a flush like
an atomic of its epoch. It does not wait for parked atomics of its slot, so the slot order below
covers well-formed atomics only.

Completion link
===============

=============  ===========================================================================
Bits           Field
=============  ===========================================================================
[127:0]        data: *old*, zero-extended from *S* bits
[143:128]      tag
[146:144]      status: 3'b000 SC (success), 3'b001 UR (malformed), no other value is sent
[148:147]      size field as requested
[149]          ``cas_match``: 1 when a CAS found *old* equal to the compare value
=============  ===========================================================================

Completions of different slices may come in any order. Within a slice, a completion leaves after every
completion of its slot that executed before it, whatever the epochs of the two atomics and however many
flushes lie between them. Atomics to one slot (and therefore to one line or one quarter) execute in
arrival order, so the well-formed atomics of one slot complete in the order in which they were
transferred on the request link. The slot is given by address bits 16 to 9 within the slice. The order
across slots is free, and during a flush an old-epoch completion passes held completions of other
slots. The block does not interpret tags. A tag that is reused gets one completion per request.

``cpl_valid`` and ``cpl_data`` stay unchanged until the completion is transferred.

The latency of a request is counted in ``clk`` edges, from the edge at which it is transferred on the
request link to the first edge at which ``cpl_valid`` is high with its completion. An isolated hit, with
``cpl_ready`` high, has a latency of 10 or 11 cycles, depending on the issue phase, and never more
than 12. (Release 1.0 took 9 or 10; release 1.1 registers each request beside its slice's column.)

Flush handshake
===============

``flush_req`` and ``flush_ack`` form a four-phase handshake. The host raises ``flush_req``, the block
raises ``flush_ack``, the host lowers ``flush_req`` and the block lowers ``flush_ack``. The host must
not raise ``flush_req`` again until ``flush_ack`` is low, so only one flush is pending at a time.

The epoch advances at the first edge at which the block samples ``flush_req`` high while
``flush_ack`` is low and no flush is pending. A request transferred at that edge or earlier belongs
to the old epoch, and one transferred
later belongs to the new epoch. The epoch number counts these advances from the core reset, modulo 256.
A flush is pending in every cycle that starts at or after the edge at which the epoch advances and ends
before the first edge at which ``flush_ack`` is high. The cycle in which ``flush_ack`` is first high is
not pending.

``flush_ack`` rises only when all of the following hold:

* every old-epoch atomic has been executed and written,
* every line that holds old-epoch data has been written back to its controller (last beat sent),
* all eight controllers have acknowledged their own flush.

No completion of a new-epoch request, malformed ones included, appears on ``cpl_valid`` before
``flush_ack`` has risen. A flush never holds back a completion of the epoch it closes, though such a
completion still queues behind the previous flush's held completions. Whether the last of them leaves
before or after ``flush_ack`` rises is free. A flush needs the completion link to drain, so a host that holds
``cpl_ready`` low can stall it.

A new-epoch request transferred before ``flush_ack`` rises completes within 810 cycles after
``flush_ack`` rises or, for a miss, after the last fill beat of its line, whichever is later (at
``FWD_DEPTH`` = 8). Only cycles in which ``cpl_ready`` is high and the memory link of the request's
slice meets the condition of section Forward progress (no fill outstanding, credits held), and the
request is not waiting at the port (section Forward progress), count. Cycles count however many
requests to the slice are outstanding, its held queue full included. No completion waits for a flush
that was not requested. A new flush may start while the previous flush's held completions are still
leaving. Its new-epoch requests then wait until those have left, so ``req_ready`` can fall for up to
about 700 cycles, and longer by the time the new flush stays pending after its slice's 64 held places
are taken.

The block passes each slice its flush marker through the slice's column register and reads each
slice's ``drained`` through one as well, so a flush takes two ``clk`` cycles longer in the block than
in release 1.0 before the controllers' flush starts. Nothing else of the handshake changes.

The controller flush uses ``mem<i>_flush_req`` and ``mem<i>_flush_ack`` with the same four phases. Once
all eight slices have drained, the block raises all eight requests together. A controller raises its
acknowledge once every write beat it received before its request rose is in the media. When all eight
acknowledges are high, the block raises ``flush_ack`` and lowers the eight requests in the same cycle.
It lowers ``flush_ack`` only when ``flush_req`` and all eight acknowledges are low.

Memory links
============

Each slice has its own link to its DRAM controller. The byte address of a line on link *i* is
{``line``, *i* [2:0], 6'b0}, where ``line`` is the 31-bit slice line.

===================  ====  =====  =========================================================================
Port (slice name)    Dir   Width  Meaning
===================  ====  =====  =========================================================================
``mem_rd_valid``     out   1      one-cycle fill request for ``mem_rd_line``, costs one read credit
``mem_rd_line``      out   31     slice line
``mem_rd_credit``    in    1      one read credit returned in each cycle it is high
``mem_fill_valid``   in    1      fill beat, never back-pressured
``mem_fill_data``    in    256    beat 0 holds bytes 0 to 31 (quarters 0 and 1), beat 1 bytes 32 to 63
``mem_wr_valid``     out   1      write-back beat, costs one write credit
``mem_wr_line``      out   31     slice line, the same on both beats
``mem_wr_data``      out   256    beat 0 holds quarters 0 and 1, beat 1 quarters 2 and 3
``mem_wr_last``      out   1      high on beat 1
``mem_wr_credit``    in    1      one write credit returned in each cycle it is high
===================  ====  =====  =========================================================================

Both credit counters are 4 bits wide and are cleared by the core reset. A controller's buffer depth
is therefore at most 15. After the reset the controller returns its buffer depth as credit pulses. It
must not return a credit earlier than 8 ``clk`` cycles after ``rst_n`` rises, since an earlier one can
be lost while the slices are still in reset. The slice spends one read credit per fill request and one write
credit per write beat. A controller may return a credit in any cycle after the request or beat that
spent it, a read credit also before its fill.

A fill is two beats in request order, beat 0 first. The slice has at most one fill outstanding and asks
only when its fill buffer is free. A write-back is two beats, beat 0 first, and no beat of another line
comes between them. Idle cycles may separate the beats of a fill or of a write-back.

A clean victim is never written back. A miss writes back its victim only when the line is dirty,
that is when an atomic (a CAS that fails its compare included) has written it since the read of its
last write-back, and the flush drain writes back only lines that hold data of the closed epoch. A line
that the drain has written back stays valid and clean, and a later miss on its slot replaces it
without a write-back.

A written-back line is durable in its controller once its last beat has been sent. The controller must
answer a fill request with data that includes every write beat to that line sent in an earlier cycle.

Forward progress
================

Every request transferred after the last core reset completes within a bound that depends only on
``FWD_DEPTH`` (*D*), whatever the traffic to other slots and other slices: 2\ *D*\ :sup:`2` + 28\ *D* + 270
counted cycles, which is 622 at *D* = 8 and 3,214 at *D* = 32. The count of a well-formed request starts
after the edge at which it is transferred on the request link or, if that is later, after the edge at
which the last completion among the older well-formed requests to its slot of the same slice is
transferred. A malformed request counts from its own transfer. The count ends with the edge at which the
request's own completion is transferred. A cycle counts for a request to slice *i* when all of the
following hold:

* ``cpl_ready`` is high and no flush is pending (section Flush handshake).
* ``cpl_valid`` does not carry a completion of another slice.
* No fill of slice *i* is outstanding, that is, it is not a cycle after a ``mem<i>_rd_valid`` up to and
  including the cycle of that fill's second beat. Slice *i* also holds at least one read credit and one
  write credit (credits returned less credits spent).
* No undo-log read of slice *i* is in progress, that is, no AHB-Lite access to a LOG_WORD register with
  slice *i* selected in LOG_SEL, from the ``hclk`` edge that samples its address phase to the ``hclk``
  edge that ends its data phase.
* The request is not waiting at the port. With ``req_ready`` low, the two requests transferred last are
  still in the block's request registers, where a request to another slice can hold them, so those
  cycles do not count for them.

The count leaves out what the slice does not control: the controller's response time, the share of the
completion link that other slices take, a request port held up by another slice and the undo-log
register reads, which take the log's read port ahead of the rebuild of held completions. Cycles count
however many requests to the slice are outstanding, its held queue full included. How long a request
waits while a flush is pending depends on the drain and on the controllers' flush, and the block does not
bound it.
After ``flush_ack``, a new-epoch request transferred before it also has the bound of section Flush
handshake.

``rst_n`` ends every outstanding fill and clears the credit balances that the count uses. Requests in
flight at a core reset are lost (section Core reset alone) and have no bound.

``cpl_data`` carries no slice number, and a tag may be reused, so the second condition can be measured
at the ports only while tags are unique among outstanding requests. Otherwise the testbench attributes each completion to a slice by its reference model.

The bound is derived in the specification (section Replay selection and forward progress) and is checked
in every run of the testbench.

Release 1.1 has no such bound. Its in-flight table gave the fill engine to the lowest eligible entry, so
a parked miss could be passed over by the misses of other slots for as long as they kept arriving.

AHB-Lite registers
==================

The slave follows AHB-Lite with these limits. A transfer starts when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. SEQ is handled like NONSEQ, and IDLE and BUSY get a zero-wait OKAY. Every
register is a 32-bit word at ``ahb_haddr[7:2]``. Each access crosses into the core domain and back, so
its number of wait states is not fixed. A read returns the register's value at one ``clk`` edge
between the ``hclk`` edge that samples its address phase and the end of its data phase. ``hclk`` may
stop while no access is in progress and neither reset is asserted.

The response is a two-cycle ERROR, with no effect, for any of these:

* ``ahb_hsize`` other than 3'b010, or ``ahb_haddr[1:0]`` not zero,
* an address that holds no register,
* a write to a read-only register,
* an access while the core is in reset (section Resets).

=======  ============  ====  ==============================================================================
Offset   Name          Type  Content
=======  ============  ====  ==============================================================================
0x00     ID            RO    32'h50AC_0100
0x04     STATUS        RO    [0] flush pending, [15:8] ``drained`` of slices 0 to 7, [23:16] epoch number
0x08     FLUSH_COUNT   RO    flushes completed, incremented when ``flush_ack`` rises
0x0C     CPL_COUNT     RO    completions transferred on the completion link
0x10     LOG_SEL       RW    [7:0] log entry, [10:8] slice
0x20     LOG_WORD0     RO    old value bits [31:0] of the selected entry
0x24     LOG_WORD1     RO    old value bits [63:32]
0x28     LOG_WORD2     RO    old value bits [95:64]
0x2C     LOG_WORD3     RO    old value bits [127:96]
0x30     LOG_WORD4     RO    ``addr[35:4]``, with the slice index (``addr[8:6]``) in bits [4:2]
0x34     LOG_WORD5     RO    [3:0] ``addr[39:36]``, [11:4] epoch, [27:12] tag, [29:28] size,
                             [30] ``cas_match``, [31] valid
0x38     LOG_WORD6     RO    [15:0] tag, [17:16] size, [18] ``cas_match``, [31] valid
0x3C     LOG_WORD7     RO    [7:0] log head of the selected slice (the next entry to be written)
=======  ============  ====  ==============================================================================

Unused bits read 0, and writes to them are ignored. The core reset clears LOG_SEL, the counters and
the epoch number. Flush pending is high from the epoch advance until ``flush_ack`` rises. FLUSH_COUNT
and CPL_COUNT wrap at 2\ :sup:`32`.

An entry records the atomic's old quarter (the whole 128 bits), its address, the epoch number at which
it was accepted, its tag, size and CAS result. A slice does not know its own index, so it stores
zero in the slice bits of the address (bits [4:2] of word 4), and the register file fills them in
from the slice field of LOG_SEL. Log entries are not cleared by a reset, so an entry that
was not written since the last core reset has no defined content. Software reads the head first. Each
LOG_WORD read fetches the entry afresh, so words read while the link is running can come from two
different atomics when the entry is overwritten in between. The log is stable once the link is stopped
and no flush is pending.

Slice ports
===========

The slice's memory ports are those of section Memory links, on its north edge. The other ports are on
its south (spine) edge. All of them are on ``clk``.

==================  ====  =====  ============================================================================
Port                Dir   Width  Meaning
==================  ====  =====  ============================================================================
``clk``             in    1      core clock
``rst_n``           in    1      synchronous reset, active low, synchronized and registered by the top
``in_valid``        in    1      request or marker beat from the top
``in_ready``        out   1      register output, high only while the ingress queue has room for two beats
``in_mark``         in    1      this beat is the flush marker, the other fields are ignored
``in_line``         in    31     ``addr[39:9]``
``in_word``         in    4      ``addr[5:2]``
``in_opcode``       in    2      opcode
``in_size``         in    2      size
``in_tag``          in    16     tag
``in_operand``      in    256    operand
``in_bad``          in    1      the top found the request malformed
``out_valid``       out   1      completion valid, a register output
``out_ready``       in    1      completion ready, a top register output
``out_data``        out   150    completion, in the layout of ``cpl_data``
``drained``         out   1      the epoch closed by the last marker is drained
``release_held``    in    1      one-cycle pulse in the cycle after ``flush_ack`` rises, held completions
                                   may leave
``log_rd_valid``    in    1      one-cycle log read request
``log_rd_index``    in    8      log entry
``log_rd_word``     in    3      word 0 to 7, as LOG_WORD0 to LOG_WORD7
``log_rd_done``     out   1      one-cycle pulse with the read data
``log_rd_data``     out   32     read data
``scan_en``         in    1      scan shift enable
``scan_in``         in    4      scan chain inputs
``scan_out``        out   4      scan chain outputs
==================  ====  =====  ============================================================================

The slice registers ``rst_n`` once more at its input and resets its logic from that register, so it
leaves reset one cycle after the top's column register releases it. Its port flip-flops
(``in_ready``, ``out_valid``, ``mem_rd_valid``, ``mem_wr_valid``, ``mem_wr_last``, ``log_rd_done`` and
``drained``) are held low by the pin and by the internal reset alike, so the ports stay quiet through
that extra cycle.

A beat is transferred in every cycle in which ``in_valid`` is high. ``in_ready`` is high in cycle *t*
only if the ingress queue holds at most two entries in cycle *t*, counting the entry written at the
edge that starts *t*. The slice counts on the top to keep the following rule at
its pins: ``in_valid`` is high in cycle *t* + 1 only if ``in_ready`` was high in cycle *t* - 1 and
``in_valid`` was not high in both cycles *t* - 1 and *t*. The queue then holds at most three entries
when a beat arrives, and never overflows. The top's request port sends on a registered copy of
``in_ready``, and its column register beside the slice adds one more cycle, so ``in_valid`` can be
high in the two cycles after ``in_ready`` fell; the port's limit of two beats to a slice in three
cycles covers the second one. (Release 1.0 had no column register, and its rule was the shorter one
that ``in_valid`` in cycle *t* needs ``in_ready`` in cycle *t* - 1.) The top checks this rule by an
assertion at every slice's pins.

``drained`` is low after reset. It falls in the cycle after the slice accepts a marker beat at its input
(``in_valid`` and ``in_mark`` high), not when the marker leaves the ingress queue. It rises when the
epoch closed by that marker is drained and stays high until the next marker beat. ``drained`` can
therefore still be high from the previous flush when a new flush starts. The top counts a slice as
drained only after it has sent the slice its marker and seen ``drained`` low after it, then high.

The top keeps at most one ``log_rd_valid`` outstanding in the whole block, since the two slices
of a column return their read data through one column register. The slice answers each with one
``log_rd_done`` pulse after a number of cycles that is not fixed. The top passes ``log_rd_valid``, ``log_rd_index``
and ``log_rd_word`` to the slice through its column register, and takes ``log_rd_done`` and
``log_rd_data`` back through it, which adds two ``clk`` cycles to an undo-log register read.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Situation
     - Outcome
   * - Two atomics to one quarter
     - They execute in arrival order. The later one's *old* includes the earlier one's result, even
       when the words differ or overlap. Their completions leave in arrival order. Back to back, they
       complete one every two cycles.
   * - Two atomics to one line, different quarters
     - They execute and complete in arrival order, and each sees only its own quarter.
   * - Two atomics to one slot, different lines
     - They execute and complete in arrival order. Each one that finds the other line in the slot
       misses, so the two lines can take turns in the slot, and every atomic completes.
   * - Miss against a later hit, same slot
     - The hit waits behind the miss. After the fill it may miss itself, because its line has been
       evicted.
   * - Hit against a later miss, same slot
     - The miss waits until the hit has written the write buffer. The hit's result is in the victim's
       write-back.
   * - Miss against a hit, different slots
     - The hit does not wait. Their completion order is free.
   * - A miss amid hits to another line of its slot
     - The hits that arrive after the miss wait behind it. The miss completes within *L* + 32 cycles of
       its request's transfer, where *L* is the controller's fill latency (from ``mem_rd_valid`` to the
       second fill beat), when no older atomic of its slot waits, credits are available, ``cpl_ready``
       is high and its request is not waiting at the port (section Forward progress), whose cycles do
       not count.
   * - Misses to different slots of one slice
     - The slice has one fill engine, and parked misses take it in turns (specification, section Replay
       selection and forward progress). Their order is free, and each completes within the bound of
       section Forward progress.
   * - Fill against atomics
     - Fill beats are taken in every cycle. The fill is written into the write buffer in one issue slot
       in which no atomic issues. No atomic sees a partly filled line, because the atomics of that slot
       wait for the fill.
   * - Fill request against the victim's write-back
     - The fill request of a miss may be sent before the last write-back beat of its victim, since the
       two lines differ. The fill data is written into the slot only after that last beat has been
       sent, so the victim's data is never lost from both the slot and the controller.
   * - Write-back against a later write to the line
     - The controller receives the line as it was when the write-back read it, never a part of an
       atomic. A write after that read keeps the line dirty, and its result goes out in a later
       write-back. A later fill of the same line returns the written-back data (section Memory links).
   * - Flush against atomics in flight
     - Old-epoch atomics complete as usual and ``flush_ack`` waits until their results are written
       back. New-epoch atomics execute during the flush, and their completions are held until
       ``flush_ack`` rises.
   * - Flush against a pending miss
     - An old-epoch miss delays ``flush_ack`` until its fill, its execution and the write-back of its
       line. The flush does not wait for a new-epoch miss, but an old-epoch victim that such a miss
       writes back counts toward the drain. The misses of a slice take its fill engine in turns, so up
       to ``FWD_DEPTH`` - 1 new-epoch fills can go ahead of each old-epoch miss and delay
       ``flush_ack`` by that much.
   * - Flush against requests queued in the top for a stalled slice
     - The marker reaches every slice behind all of its old-epoch requests, so the flush waits for them.
   * - Held completion against a full held queue
     - Each slice holds up to 64 completions. The next new-epoch request to that slice waits at its
       ingress head, and ``req_ready`` falls when the top can no longer pass requests on. The request
       link is in order, so requests to other slices wait too. Requests of the epoch that the
       pending flush closes are never blocked. Between a release and the next flush, requests also
       wait for a held place while the last flush's held completions are still being rebuilt. A
       request that would park (a miss, or an atomic behind a parked one of its slot) waits there
       too, so the in-flight table does not grow while the queue is full, and its parked hits take
       the places that rebuilds free within the bound of section Forward progress.
   * - Flush while the last flush's held completions are still leaving
     - The slice takes the new marker only once all of them have been rebuilt into its output queue,
       so none of them is passed by a later completion of its slot. Requests behind the marker wait
       in the meantime, in the slice and in the port, so requests to other slices can wait too.
   * - Completions against a full output
     - While ``cpl_ready`` is low the slices stop issuing once their buffers fill, and ``req_ready``
       falls in turn. No completion is dropped.
   * - Completions of several slices
     - They are merged round-robin, first per column and then across the four columns, so no slice is
       starved. Their order is free.
   * - Log readback against log writes
     - Free, as described in section AHB-Lite registers.
   * - AHB-Lite access against a core reset
     - See section Resets.

Resets
======

Both resets are active low. A shorter reset than the minimum below is outside this specification.

===========  ======================================  ===========  =================================================
Reset        Minimum length, both clocks running     At 1.111 ns  Reason
                                                     and 4.0 ns
===========  ======================================  ===========  =================================================
``rst_n``    16 ``clk`` and 4 ``hclk`` cycles        17.8 ns      passes the synchronizer, the column register and
                                                                  the slice's own reset register to every slice,
                                                                  and is seen on the fabric side
``hresetn``  4 ``hclk`` and 8 ``clk`` cycles         16.0 ns      lets the core side see the request fall and drop
                                                                  its acknowledge, and the fabric side see that
===========  ======================================  ===========  =================================================

Core reset alone
----------------

``rst_n`` resets the whole core domain. Its assertion reaches the core's registers at once, and they
take it at the next ``clk`` edge, since they reset synchronously. ``req_ready``, ``cpl_valid``,
``flush_ack`` and every ``mem<i>_flush_req`` are low from the first ``clk`` edge after ``rst_n`` falls,
and every ``mem<i>_rd_valid``, ``mem<i>_wr_valid`` and ``mem<i>_wr_last`` from the second, because the
slices take the reset through their column register. They stay low while ``rst_n`` is low. A request
transferred at the first edge is lost with the rest of the block's state, and a write-back can end
after beat 0. Fill beats, credits and ``flush_req`` that arrive while ``rst_n`` is low are
ignored, since the state that would count them is cleared. The directory and the log head are cleared, which discards
the write buffer's content, and atomics in flight, held completions and the registers are lost.
The DRAM controllers are reset with the core.

The fabric side keeps running. An access whose address phase is sampled after ``rst_n`` falls ends
with ERROR and has no effect. An access that is in progress when ``rst_n`` falls
ends with OKAY or ERROR, and a write may or may not take effect before the reset clears it.

After ``rst_n`` rises:

* ``req_ready`` rises within 8 ``clk`` cycles. A request offered in the first cycle is transferred once
  ``req_ready`` rises, and none is lost.
* The block first samples ``flush_req`` at the edge at which ``req_ready`` rises, so a ``flush_req``
  that is high then advances the epoch before any request is taken.
* AHB-Lite accesses end with ERROR until the fabric side sees the core out of reset. The core side
  reports that three ``clk`` cycles after ``rst_n`` rises (the synchronizer's two stages and one
  register), and the fabric side sees it through a two-flop synchronizer on ``hclk``, about three
  ``hclk`` cycles in all and never more than about 11.3 ns (3 x 1.111 ns plus 2 x 4.0 ns). An access
  whose address phase is sampled at the first or second ``hclk`` edge after ``rst_n`` rises ends with
  ERROR. At the third edge it may end with either ERROR or its normal response, and from the fourth
  edge on it is served.

Fabric reset alone
------------------

``hresetn`` returns the AHB-Lite slave to idle. An access in progress is abandoned, and a write may or
may not take effect. The core domain keeps running and its registers keep their values. Traffic and
flushes are not disturbed. An access whose address phase is sampled at the first ``hclk`` edge after
``hresetn`` rises is captured and completes, possibly after extra wait states while the core side ends
the previous handshake. If the abandoned access was an undo-log read whose slice has not answered,
the core side waits for that answer, discards it and raises no acknowledge for it, and only then
takes the next request. A read of the undo log therefore never returns another read's data, however
long its slice takes to answer.

Both resets together act as the core reset, with the fabric side also returned to idle.

Core reset contract
-------------------

A core reset discards the write buffer, which can hold completed results that are not yet in the
controllers. Before it asserts ``rst_n``, the system must therefore stop the request link, wait for
every completion and complete a global persistent flush. Nothing is lost then. A core reset in
mid-traffic loses the dirty lines and the atomics in flight, and the block restarts from what the
controllers hold. A line whose last write-back beat was not sent before the reset may or may not be in
the controller.

Power-fail sequence
-------------------

On a power failure, hold-up power must keep the block, both clocks and the controllers running through
the following steps:

#. The host stops offering requests and keeps ``cpl_ready`` high.
#. If a flush handshake is in progress (``flush_req`` or ``flush_ack`` high), the host completes it.
#. The host raises ``flush_req``, waits for ``flush_ack``, lowers ``flush_req`` and waits for
   ``flush_ack`` to fall. Every atomic that was accepted is now in the media.
#. If wanted, the host reads the undo log through the AHB-Lite registers.
#. Only then may ``rst_n`` be asserted or power be removed.

The hold-up time that this needs is derived in the specification, section Power-fail hold-up.

Scan
====

In test, ``rst_n`` and ``hresetn`` are held high and both clocks are driven by the tester. The chains
(section Top ports) shift at each rising edge while ``scan_en`` is high, at 100 MHz (10 ns). While
``scan_en`` is high the clock gates are open and the reset synchronizer is held inactive. A rising
edge with ``scan_en`` low is a capture edge, at which every flip-flop takes its functional input.

``scan_en`` must be stable for at least nine core periods (9 x 1.111 ns, 10.0 ns) before the capture
edge, and must not change until the capture edge has passed. The same 10.0 ns applies from the rise
of ``scan_en`` after the capture to the first shift edge, and to edges of ``hclk`` as well as ``clk``.
The layout constraints time the paths from ``scan_en`` over nine core cycles on this rule, and
sign-off, which holds ``scan_en`` constant in each mode, does not time them.

At the 10 ns shift period a change made after one edge is less than 10 ns ahead of the next, so the
tester holds the clocks low around each change. For example, ``scan_en`` falls at the falling edge
after the last shift edge, the capture edge follows 15 ns later, and ``scan_en`` rises at the next
falling edge, 15 ns before the first shift edge.
