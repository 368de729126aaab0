Datatype flattening engine: interface
=====================================

The engine has three interfaces on the core clock and one on its own clock. The descriptor
stream on the west edge carries type commits in and reports their completion. Four DMA
segment ports on the east edge take requests for runs of committed types and answer with
segments. The APB slave on the north edge, clocked by ``pclk``, invalidates types and reads
status. Clock, reset, scan and test pins sit on the north edge as well.

Field layouts (descriptor entries, runs, segments) and the commit's error causes are in the
specification (Datatype flattening engine: specification, sections Data formats and Commit
errors). The cycle counts behind the latencies below are in its section Pipeline and cycle
counts.

Ports
-----

A budget is the external delay of the port. An input arrives that long after the clock
edge, and an output must be valid that long before the next edge. Budgets count from the
mean clock arrival at the port registers, with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF
load. The four DMA ports are alike, with P = 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 847 ps
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - 340 ps
     - a beat is offered
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - 340 ps
     - the engine takes the beat
   * - ``desc_data``
     - in
     - 256
     - ``clk``
     - 340 ps
     - header beat or entry beat
   * - ``desc_last``
     - in
     - 1
     - ``clk``
     - 340 ps
     - last beat of the descriptor
   * - ``desc_done_valid``
     - out
     - 1
     - ``clk``
     - 340 ps
     - one-cycle completion pulse
   * - ``desc_done_handle``
     - out
     - 8
     - ``clk``
     - 340 ps
     - handle of the committed type, 0 on an error
   * - ``desc_done_status``
     - out
     - 2
     - ``clk``
     - 340 ps
     - 0 OK, 1 FORMAT, 2 RANGE, 3 FULL
   * - ``dmaP_req_valid``
     - in
     - 1
     - ``clk``
     - 425 ps
     - a request is offered
   * - ``dmaP_req_ready``
     - out
     - 1
     - ``clk``
     - 425 ps
     - the port takes the request
   * - ``dmaP_req_handle``
     - in
     - 8
     - ``clk``
     - 425 ps
     - handle of the type
   * - ``dmaP_req_run``
     - in
     - 11
     - ``clk``
     - 425 ps
     - run index, relative to the handle's first run
   * - ``dmaP_seg_valid``
     - out
     - 1
     - ``clk``
     - 425 ps
     - a segment is offered
   * - ``dmaP_seg_ready``
     - in
     - 1
     - ``clk``
     - 425 ps
     - the DMA engine takes the segment
   * - ``dmaP_seg_data``
     - out
     - 96
     - ``clk``
     - 425 ps
     - address [47:0], length [71:48], packed byte position [95:72]
   * - ``dmaP_seg_last``
     - out
     - 1
     - ``clk``
     - 425 ps
     - last segment of the answer
   * - ``dmaP_seg_error``
     - out
     - 1
     - ``clk``
     - 425 ps
     - error segment (data zero, always with last)
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - asynchronous
     -
     - APB reset, active low
   * - ``apb_sel``
     - in
     - 1
     - ``pclk``
     - 4.5 ns
     - access to this slave
   * - ``apb_enable``
     - in
     - 1
     - ``pclk``
     - 4.5 ns
     - access phase
   * - ``apb_write``
     - in
     - 1
     - ``pclk``
     - 4.5 ns
     - 1 write, 0 read
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - 4.5 ns
     - byte address
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - 4.5 ns
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - 4.5 ns
     - read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - 4.5 ns
     - high in the cycle that completes an access
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - 4.5 ns
     - error response, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     - both
     - 4.0 ns shift, 425 ps func
     - scan shift, also opens the clock gates
   * - ``test_mode``
     - in
     - 1
     - both
     - 4.0 ns shift, 425 ps func
     - test mode, holds resets released and macros disabled
   * - ``scan_in``
     - in
     - 9
     - bit 8 ``pclk``, others ``clk``
     - 4.0 ns shift
     - chain inputs
   * - ``scan_out``
     - out
     - 9
     - bit 8 ``pclk``, others ``clk``
     - 4.0 ns shift
     - chain outputs, low until the chains are stitched

In functional use ``scan_en`` and ``test_mode`` are 0.

Transfers
---------

The descriptor stream and the DMA requests and segments are valid/ready streams. A transfer
takes place at a rising ``clk`` edge where valid and ready are both high. A source raises
valid without waiting for ready, and once valid is high it holds valid and the data until
the transfer. Ready may change in any cycle. The engine keeps the same rule for
``dmaP_seg_valid`` and its data.

Descriptor stream
-----------------

A descriptor is a header beat and its entry beats, the last one marked by ``desc_last``.
The engine takes beats while ``desc_ready`` is high. After the transfer of the last beat
``desc_ready`` is low until the cycle after ``desc_done_valid``, so one descriptor is held
at a time. A descriptor with a wrong header or beat count is taken to its last beat and
then completes with FORMAT.

Every descriptor completes exactly once, with a one-cycle ``desc_done_valid`` that carries
the handle and the status, unless a core reset cuts it short. Completions come in the order
of the descriptors. On OK the handle is the one the engine chose, and on any error it is 0.

The engine chooses the handle. It is the lowest handle that is not valid when the commit
reaches the run writer, which is after every invalidation whose APB access completed before
the last beat was taken. An invalidation that completes later may or may not be counted,
both for the handle and for the free space. The run count and FULL follow from the
reference model with the same view of the valid handles and the free map.

A type becomes visible at its completion. A DMA request taken at or after the clock edge
that samples ``desc_done_valid`` high sees the new type. A request for its handle taken
earlier, while the handle is not valid, gets an error segment.

Subarray descriptors (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision also takes subarray nodes (kind 4). The descriptor encoding of the
subarray is not yet approved in the host driver interface, so both revisions are delivered
with the same ports. The base answers a descriptor whose walk reaches a kind-4 node with
FORMAT, as it does for any unused kind. Descriptors without a subarray commit with the same
status, runs and cycles in both revisions, including those whose member, list or slot
entries carry a 4 in bits 2:0, because only nodes reached through the tree are decoded as
nodes.

A subarray node uses two encodings that the base does not have:

* node bit 5 is the order flag of a subarray, 0 for C order (last dimension fastest) and 1
  for Fortran order (first dimension fastest). It stays a spare bit, which must be zero, on
  every other kind;
* the node's list pointer names the first of count dimension entries (1 to 3), dimension 0
  first in both orders. Each holds size, subsize and start in elements of the child, with
  bits 127:72 zero.

Bit positions are in the specification's tables Node entry and Dimension entry. In the
final revision the commit ends with FORMAT, on top of the base's causes, for a dimension
count of 0 or over 3, a subsize over its size, a start plus subsize over its size, the
per-block flag on a subarray, a spare dimension bit set, or a dimension entry at or beyond
the entry count. It ends with RANGE, on top of the base's causes, when a subarray's start
offset or byte step (of its rows, or of its planes in three dimensions) leaves the signed
48-bit range. The status codes are unchanged.

DMA ports
---------

A request names a handle and a run index. The port answers with the run's count segments
in order, segment i carrying address base + i*stride, the run's length, and packed byte
position start + i*length, with ``dmaP_seg_last`` on the last. While ``dmaP_seg_ready`` is
high the segments of one run come on consecutive cycles.

The port answers with one error segment instead (``dmaP_seg_error`` and ``dmaP_seg_last``
high, data zero) when any of these holds:

* the handle is not valid in the cycle after the request is taken;
* the run index is at or past the handle's run count;
* the run-start word's owner differs from the handle;
* an invalidation of the handle reaches the port before the request has read its bank.

Each port answers its own requests in the order it took them, error segments included.
The ports are independent of each other, and no order holds between them. Every request
taken is answered.

With no bank conflict the first segment is valid 5 cycles after the request is taken,
whatever the handles of the port's earlier requests and whatever commits and invalidations
do at the time, and an error segment at most 5 cycles after. A bank read that loses arbitration, to another port or to
the run writer, adds one cycle for each cycle it loses. The handle directory is not read by
the ports.

A port keeps ``dmaP_req_ready`` high while fewer than four of its requests are unanswered,
and takes up to ten while its segments are held back. With ``dmaP_seg_ready`` high,
one-segment runs and no bank conflict, it takes a request and gives a segment every cycle,
so four ports reading four different banks give four segments a cycle.

Shared resources
----------------

Requests meet on a bank and on a handle. The outcome, or the freedom of order, in each case:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - several ports read one bank in the same cycle, same row or not
     - One port is granted, in round robin starting after the last port granted on that
       bank, and the others retry each cycle. Every port gets its own run. The order between
       ports is free, and each port keeps its own order.
   * - the run writer and a port on one bank in the same cycle
     - The writer wins and the port retries in the next cycle. Consecutive runs of a commit
       go to consecutive banks, and in the completion cycle the fill of the last chunk
       writes every bank after the last run's.
   * - a commit writes a bank that a port reads
     - A commit writes only free chunks, which no valid request reads. A request past its
       handle's run count may read a run being written, and gets an error segment either
       way, because the chunk is still free. A request never returns a run of another
       handle, because the owner is checked.
   * - an invalidation meets requests in flight for its handle
     - A request taken after the INVALIDATE access completes, and before a new commit of the
       handle completes, gets an error segment, however long it waits in the port. A request
       taken before gets either its whole run or one error segment, never part of a run and
       never another type's runs. Segments of a run already read may still leave
       the port after the access completes, and they are correct.
   * - an invalidation meets a commit
     - An invalidation of another handle goes ahead. The handle that the commit takes is not
       valid until the completion, so an INVALIDATE of it that completes before then does
       nothing. One whose access overlaps the completion may do nothing or invalidate the new
       type. A commit that reaches the run writer while chunks are being freed waits for them.
   * - re-commit of a handle
     - After an invalidation completes, the next commit may take the same handle. Requests
       for it taken before that commit completes get error segments and later ones its runs,
       never the old type's runs, because the old chunks are free or hold the new owner's
       runs and fills.
   * - STATUS or ERRORS read during a commit
     - The value is taken in the core when the access reaches it and may or may not include
       a completion that happens during the access. It includes the whole completion or
       none of it: the new valid handle and its chunks, bit 18 and the commit counts change
       at the same edge.
   * - APB access to a core register during a core reset
     - Completes with ``apb_slverr`` (see Resets). ID and CONFIG are not affected.

APB
---

The slave follows APB with ``apb_ready`` and ``apb_slverr``: a setup cycle with ``apb_sel``
high and ``apb_enable`` low, then access cycles with both high until ``apb_ready``. ID,
CONFIG and every address below 0x100 are answered in the first access cycle. An access at
0x100 or above crosses into the core and inserts wait states, about five ``pclk`` cycles
with the core idle and never more than 16 while the core runs. ``apb_rdata`` is 0 for
writes and for error responses.

An access completes with ``apb_slverr``, and changes nothing, when:

* the address is not in the map below (all 12 bits are decoded);
* it writes ID, CONFIG, STATUS or ERRORS;
* it is a core access while the slave sees the core in reset.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - contents
   * - 0x000
     - ID
     - read
     - 0x44544645
     - constant
   * - 0x004
     - CONFIG
     - read
     - 0x01000442
     - [3:0] lanes (2, from ``LANES``), [7:4] DMA ports (4), [11:8] walker frames / 4 (4), [15:12] zero,
       [31:16] handles (256)
   * - 0x100
     - INVALIDATE
     - write
     - 0
     - [7:0] handle, [31:8] ignored; reads return 0
   * - 0x104
     - STATUS
     - read
     - 0x00020000
     - [8:0] valid handles, [17:9] free chunks, [18] commit in progress, [31:19] zero
   * - 0x108
     - ERRORS
     - read
     - 0
     - [1:0] status of the last failed commit, [7:2] zero, [15:8] failed commits (stops at
       255), [31:16] commits completed with OK (wraps)

A write to INVALIDATE completes once the handle's valid bit is clear. From then on every new
request for the handle gets an error segment until a commit that takes the handle again
completes, and its chunks are free within a few cycles.
A write for a handle that is not valid completes with OKAY and does nothing, so a repeated
invalidation is harmless. STATUS bit 18 is 1 from the write of a commit's first run to its
completion, and 0 at all other times, also while the descriptor's beats are received. A first
run refused as FULL sets it as a written one does, and a commit with no runs sets it in the
completion cycle only. The reset values of STATUS and ERRORS are those after a core reset,
and of ID and CONFIG at any time.

Resets
------

Each reset pin is asserted asynchronously and released through the domain's synchronizer,
so its effect starts and ends on clock edges. Edges below are rising edges of the domain's
own clock counted from the pin's change. When the release meets the first edge too closely
it may take one edge more.

.. list-table::
   :header-rows: 1

   * - 
     - core reset, ``rst_n``
     - APB reset, ``presetn``
   * - clears
     - handles, free map, walker, lanes, coalescer, run writer, crossbar, ports, STATUS
       and ERRORS
     - the APB slave only
   * - keeps
     - macro contents (unreadable, since no handle is valid)
     - every type, counter and transfer in the core
   * - ready outputs
     - ``desc_ready`` and every ``dmaP_req_ready`` low from edge 2 after the fall to edge 4
       after the rise
     - ``apb_ready`` low from edge 2 after the fall to edge 4 after the rise
   * - valid outputs
     - ``desc_done_valid`` and every ``dmaP_seg_valid`` low from edge 3 after the fall,
       ``desc_done_handle`` and ``desc_done_status`` 0
     - ``apb_slverr`` and ``apb_rdata`` 0 from edge 3 after the fall
   * - transfers cut short
     - the descriptor in progress (no completion), every request in flight (no segments)
     - the access in progress (no response)
   * - first transfer after
     - a beat or request offered after edge 4 after the rise is taken at edge 5; the
       stream restarts with a header beat
     - an access whose setup cycle follows edge 4 after the rise completes normally
   * - minimum length
     - 8 ``clk`` cycles and 5 ``pclk`` cycles, with both clocks running
     - 8 ``pclk`` cycles, with both clocks running

The APB slave sees the core reset through its own synchronizer, up to 3 ``pclk`` edges
late at both ends. A core access that starts while it sees the reset completes in its first
access cycle with ``apb_slverr``. One already waiting when the reset reaches it completes
with ``apb_slverr`` then, unless the core answered first. A core access may get
``apb_slverr`` until 4 ``pclk`` edges after the core's release (edge 4 of ``clk`` after
``rst_n`` rises), and from then on is served normally.

An INVALIDATE that meets an APB reset is carried out in the core if its crossing request
had risen before the reset reached the slave, and is not carried out otherwise. The access
itself gets no response. An INVALIDATE that meets a core reset does not matter, because the
core reset leaves every handle invalid.

The two resets may be asserted alone or together, in any order and overlap. After power-up
both must be asserted. In test mode both synchronized resets are held released.

Hand-off views
--------------

Chip integration takes the block as the views that ``make views`` writes from the routed
database of the last flow stage: GDS, abstract, routed netlist and DEF, parasitics, timing
models at SS, TT and FF, and the constraints of each mode and corner with plain port delays.
Their contents, the derates in the models, what the models leave out and the checks that
end ``make views`` are in the integration notes (Datatype flattening engine: integration
notes, sections Timing models, Constraints and Files).
