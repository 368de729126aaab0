Datatype flattening engine: specification
=========================================

The engine takes type-commit descriptors from the adapter's command processor, walks each
type tree, and stores its flattened form as runs in an IOV cache of 2,048 runs. Four DMA
segment ports read a committed type back as 96-bit segments, one per port per cycle. It is
built in ASAP7 at 1.18 GHz (847 ps) as one flat level with 21 SRAM macros. Two revisions
share one outline: the base, described here, and the final revision, which adds the subarray
constructor.

Field layouts are fixed in ``rtl/dtfe_pkg.sv``; the tables below repeat them with bit
positions. Ports and registers are in the interface notes (doc/interface.rst).

Types and their flattening
--------------------------

A type is a tree of nodes held in the descriptor. Entry 0 is the root. A child index of 0
names the one-byte element (extent 1, dense), so the root can never be a child. A child
index may be shared by several parents.

The flattening of a type is an ordered list of blocks (offset, length) in bytes. Offsets are
48-bit two's complement values relative to the buffer origin. The packed byte position of a
block is the sum of the lengths of all blocks before it. A block of length zero is dropped.

For a node with child C of extent E, the blocks of one instance at base B are, in order:

* contiguous, count n: child instances at B + i*E for i = 0 .. n-1.
* vector, count n, block length m, stride s (child extents): child instances at
  B + (i*s + j)*E for i = 0 .. n-1 and j = 0 .. m-1.
* indexed, count n, list L: for each i, m_i child instances at B + (d_i + j)*E for
  j = 0 .. m_i-1. d_i is the 32-bit displacement in child extents. m_i is the node's block
  length, or, with the per-block flag, the slot's own length.
* struct, count n, list L: member i (child C_i, block length m_i, byte displacement d_i)
  gives m_i instances of C_i at B + d_i + j*E_i.

Dense types
~~~~~~~~~~~

A node is dense when one instance is exactly one block that starts at displacement zero and
whose length equals the node's extent. The dense flag in the node states this, and the
engine relies on it without checking. The one-byte element is dense. A type with padding
(a struct of a 4-byte and a 1-byte member, extent 8) is not dense and must not carry the
flag: its 5-byte blocks are walked instance by instance.

When the child C is dense, the m instances of one block of a vector, contiguous, indexed or
struct node form one block of m*E bytes, and the walker hands that block to a lane whole.
Otherwise the walker pushes a frame for each child instance.

The root itself, when dense, flattens to one block (0, extent).

Commit errors
~~~~~~~~~~~~~

A commit ends with a status and, on success, a handle. On any error no directory entry is
written and no handle becomes valid.

.. list-table::
   :header-rows: 1

   * - status
     - code
     - cause
   * - OK
     - 0
     - committed
   * - FORMAT
     - 1
     - entry count of 0 or over 512 in the header; spare header bits not zero; a beat count
       that does not match the entry count; a node kind other than 0 to 3 (the final revision
       adds 4); a spare node bit set, or the per-block flag on a kind other than indexed;
       a spare member or slot bit set; a child or list entry at or beyond the entry count;
       a walk deeper than 16 frames
   * - RANGE
     - 2
     - a packed size of 2^24 bytes or more; a block length of 2^24 or more; an offset, base
       or byte stride outside the signed 48-bit range; the walker step limit of 2^30 steps
   * - FULL
     - 3
     - no free handle; the runs reach an allocated chunk or the end of the cache

The first error seen ends the commit. Errors found in the lanes or the coalescer stop the
walker at once.

Empty children
~~~~~~~~~~~~~~

A child instance that adds no packed bytes is empty, and every instance of the same node is
empty too. The walker therefore marks the node empty in a 512-bit flag array, which is cleared
at each commit start, and skips every later instance of a node so marked, including the rest
of the frame that pushed it. A type of two nested vectors of 2^24-1 instances over an empty
child then commits in a few dozen cycles as a type with no runs. The step limit is a second
bound: a type with packed size below 2^24 needs at most 16 * 2^24 pushes of non-empty
instances and at most 512 * 512 for empty ones, well below 2^30 steps.

Groups and folding
------------------

The walker issues blocks to the lanes in groups of up to ``LANES`` blocks, one group a cycle.
A group never mixes frames:

* a vector with a dense child gives groups of ``LANES`` consecutive blocks (i = 0 .. LANES-1,
  then LANES .. 2*LANES-1, and so on), the last group partial;
* an indexed node with a dense child gives groups of ``LANES`` consecutive list elements;
* a contiguous node with a dense child, a struct member with a dense child and a dense root
  each give a group of one block.

The coalescer folds within a group first and then against the carried run, so the run list
depends on ``LANES``. The reference model folds in exactly this way.

Pieces
~~~~~~

The blocks of a group, zero-length blocks removed, are split into pieces from left to right.
A piece starting at block s takes block s+1 when both have the same length and their offset
difference fits a signed 32-bit stride; it takes each further block t when it took block
t-1, block t has the same length, and its difference to block t-1 equals the first
difference. The next piece starts at the first block not taken. A piece of count c >= 2
whose stride equals its length becomes one block of c times the length.

Carried run
~~~~~~~~~~~

The coalescer carries one run R (base, length, stride, count) and takes one piece P a cycle.
X is the expected next base R.base + R.count * R.stride, and Y is R.base + R.length.

1. R empty: R takes P.
2. R.count = 1, P.count = 1 and P.base = Y: R.length grows by P.length (merge).
3. R.count = 1, P.length = R.length, D = P.base - R.base fits a signed 32-bit stride, and
   P.count = 1 or P.stride = D: R becomes (R.base, R.length, D, 1 + P.count).
4. R.count >= 2, P.length = R.length, P.base = X, and P.count = 1 or P.stride = R.stride:
   R.count grows by P.count.
5. Otherwise R is written out and R takes P.

At the end of the commit R is written out if it holds a run. A run of count 1 has stride 0.
The run's packed byte position is that of its first byte.

IOV cache
---------

Runs of one type are contiguous from the first run of their span; run index r lies in bank
r[2:0], row r[10:3]. Each bank holds a run macro (256x128) and a run-start macro
(256x32, owner handle and packed byte position).

The allocator keeps a free map of 256 chunks of 8 runs. A tree over the map keeps the largest
free span current within a few cycles of any change, and the run writer waits until it is
current. A commit takes the lowest-numbered free handle and starts at the first chunk of the
largest free span; it ends FULL when its runs reach the end of that span. On success the
chunks it used are marked allocated, the directory entry (first run, run count) and the
handle's first chunk are written, the handle's valid bit is set, the handle is broadcast to
the ports, and ``desc_done_valid`` pulses with the handle and status OK. On an error
``desc_done_handle`` is 0.

Handles are chosen by the engine, so a handle is never committed twice while valid.

An invalidation through the APB clears the handle's valid bit at once and broadcasts the
handle to the ports, which drop a matching cached entry and turn every accepted request for
that handle that has not yet read its bank into an error segment. Four cycles later, when
every bank read issued before the broadcast has left the banks, the directory entry is read
and the handle's chunks are freed. An invalidation of a handle that is not valid does
nothing. A core reset clears every valid bit and the free map in one cycle.

The directory macro has one port. Priority: the commit's directory write, then an
invalidation's read, then port misses in round robin.

DMA ports
---------

A request names a handle and a run index relative to the handle's first run. The port
answers with the run's blocks as segments (address, length, packed byte position), one a
cycle, with ``seg_last`` on the last. An invalid handle, a run index at or past the handle's
run count, a run-start owner that differs from the handle, or an invalidation of the handle
before the bank read gives one segment with ``seg_error`` and ``seg_last`` and zero data.
Each port answers its requests in order.

Cycle by cycle after the request register: the handle's valid bit and first chunk are read
from flops and the absolute index is formed (1); bank arbitration and macro address (2); the
macro read (3); the bank read register and the port read bus into the segment register (4,
5). The first segment is valid 5 cycles after the request is accepted, for a hit or a miss
of the port's cached directory entry, since the run count is checked against the directory
in parallel with the bank read. A directory miss that waits for the directory port longer
than the bank path, or a bank read that loses arbitration, adds its wait; these are
conflicts. The run writer wins a bank in the cycle it asks.

Each port keeps a run FIFO of 5 entries, one for every read in flight, and issues a bank
read only with a free entry.

Descriptor stream
-----------------

A descriptor is a header beat followed by ceil(n/2) entry beats, where n is the header's
entry count; ``desc_last`` marks the last beat. Entry beat k (k = 1, 2, ...) carries entry
2(k-1) in bits 127:0 and entry 2(k-1)+1 in bits 255:128. Nodes, struct members and list
elements are all 128-bit entries; which is which follows from the tree.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - entry count, 1 to 512
   * - 255:10
     - zero

``desc_ready`` falls after the last beat is accepted and rises again in the cycle after
``desc_done_valid``. A descriptor whose header is wrong is still accepted to its last beat,
and then completes with FORMAT.

Clocks and resets
-----------------

``clk`` (847 ps) clocks everything but the APB slave, which runs on ``pclk`` (10 ns,
asynchronous). Each reset is asserted asynchronously at its synchronizer, released through
two synchronizing stages, and passed through two more plain stages, so that both assertion
and release reach the logic on a clock edge. Every functional register takes a synchronous
reset from that output. Ready outputs are gated by it, so no port accepts a transfer while
its logic is in reset.

* A core reset (``rst_n``) clears every handle, the free map, the walker, the lanes, the
  coalescer and the ports, and ends any commit without a completion. ``desc_ready`` and
  every ``dmaP_req_ready`` are low from the second ``clk`` edge after ``rst_n`` falls until
  the fourth edge after it rises. An APB access to a core register meanwhile completes at
  once with ``apb_slverr``.
* An APB reset (``presetn``) clears the APB slave only. The core and its types are
  untouched. An invalidation whose handshake was under way completes in the core or not at
  all.
* Minimum length: ``rst_n`` low for 8 ``clk`` cycles; ``presetn`` low for 8 ``pclk``
  cycles. Both may be asserted together.

Crossings between the clocks use a four-phase request and acknowledge handshake through
two-flop synchronizers. The command and data registers at both ends have no reset and load
only when the request rises.

APB registers
-------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ID
     - read
     - 0x44544645
   * - 0x004
     - CONFIG
     - read
     - [3:0] lanes, [7:4] DMA ports, [11:8] walker frames / 4, [31:16] handles
   * - 0x100
     - INVALIDATE
     - write
     - [7:0] handle; the access completes once the valid bit is clear
   * - 0x104
     - STATUS
     - read
     - [8:0] valid handles, [17:9] free chunks, [18] commit in progress
   * - 0x108
     - ERRORS
     - read
     - [1:0] status of the last failed commit, [15:8] failed commits (saturating),
       [31:16] completed commits (wrapping)

Addresses 0x100 and up cross into the core; such an access takes several ``pclk`` cycles.
Any other address, a write to a read-only register and any core access while the core is in
reset complete with ``apb_slverr``. A read of INVALIDATE returns 0.
