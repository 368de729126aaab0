Datatype flattening engine: specification
=========================================

The engine takes type-commit descriptors from the adapter's command processor, walks each
type tree, and stores its flattened form as runs in an IOV cache of 2,048 runs. Four DMA
segment ports read a committed type back as 96-bit segments, one per port per cycle. It is
built in ASAP7 at 1.18 GHz (847 ps) as one flat level with 21 SRAM macros. Two revisions
share one outline: the base and the final revision, which adds the subarray constructor.
Everything here holds for both revisions except where a rule names the final revision, and
the subarray kind has a section of its own.

The package ``dtfe_pkg`` fixes the field layouts, and the tables below give them with bit
positions. Ports, transfer rules, registers and the outcome of colliding requests are in
the interface notes (Datatype flattening engine: interface).

Types and their flattening
--------------------------

A type is a tree of nodes held in the descriptor. Entry 0 is the root. A child index of 0
names the one-byte element (extent 1, dense), so the root can never be a child. A child
index may be shared by several parents.

The flattening of a type is an ordered list of blocks (offset, length) in bytes. Offsets are
48-bit two's complement values relative to the buffer origin. The packed byte position of a
block is the sum of the lengths of all blocks before it. A block of length zero is dropped,
and its offset is not checked.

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

Depth
~~~~~

Every instance of a non-dense node that the walk descends into holds one frame while its
blocks are issued, the root included. A dense node never holds a frame. A push that would
need a seventeenth frame ends the commit with FORMAT. A cycle among non-dense nodes ends the
same way, because its walk never stops descending.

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
       a walk deeper than 16 frames. The final revision adds, for a subarray: a dimension
       count of 0 or over 3, a subsize over its size, a start plus subsize over its size,
       and a spare dimension bit set
   * - RANGE
     - 2
     - a packed size of 2^24 bytes or more; a block length of 2^24 or more; an offset, base
       or byte stride outside the signed 48-bit range; the walker step limit of 2^30 steps.
       The final revision adds a subarray's start offset or byte step outside the signed
       48-bit range
   * - FULL
     - 3
     - no free handle; the runs reach an allocated chunk or the end of the cache

The kind, the spare bits and the per-block flag are checked on every node that the walker
reads, a dense child included. The child and list fields of a dense node are never followed
and are not checked.

The ingest finds the header and beat-count faults and ends the commit with FORMAT without a
walk. Every other fault is found during the walk, and the first one seen ends the commit.
Errors found in the lanes or the coalescer stop the walker at once. The lanes and the
coalescer trail the walker by several cycles, so a descriptor with faults of two different
statuses may end with either of them. A walk or fold error takes precedence over FULL.

Empty children
~~~~~~~~~~~~~~

A child instance that adds no packed bytes is empty, and every instance of the same node is
empty too, since the lengths of a node's blocks do not depend on its base. The walker
therefore marks the node empty in a 512-bit flag array, which is cleared at each commit
start, and skips every later instance of a node so marked, including the rest of the frame
that pushed it. Entries of the skipped instances are not read, so they are not checked. A
type of two nested vectors of 2^24-1 instances over an empty child then commits in a few
dozen cycles as a type with no runs.

The step limit bounds every walk. The walker counts one step for every group it issues,
including a group of zero-length blocks, and for every push and pop below the root, and it
ends the commit with RANGE when the count reaches 2^30. A type of legal size needs far fewer
steps unless it holds many large nodes of zero-length blocks (128 vectors of 2^24-1 empty
blocks at two lanes reach the limit). Such a type ends with RANGE, which we accept.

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

Subarray kind (final revision)
------------------------------

The final revision adds node kind 4, the subarray, with the semantics of the subarray
datatype constructor of "MPI: A Message-Passing Interface Standard", Version 4.0, section
5.1.3, Subarray Datatype Constructor. A subarray node describes an array of one to three
dimensions whose elements are instances of its child (extent E), and selects the block of
the given subsizes at the given starts. In C order the last dimension runs fastest, in
Fortran order the first. The blocks of one instance come in the order of the selected
elements, innermost dimension fastest. The base rejects kind 4 with FORMAT.

The node's extent field is its extent as its parent sees it. The host writes it as for every
node, normally product(size) x E, so that a vector of subarrays steps by whole arrays. A
resized subarray keeps the value that the host wrote, and the engine never rewrites it. The
dense flag keeps its meaning: the host may set it only when one instance is exactly the block
[0, extent), as for a whole array of a dense element, and the engine then hands an instance
to a lane whole and reads none of its dimension entries.

Expansion at decode
~~~~~~~~~~~~~~~~~~~

The walker expands a subarray where it decodes a node that it reached through the tree, as
the root or as a child. Entries are not self-typed, so no pass over the beats could tell a
subarray node from a member, list or dimension entry that carries a 4 in bits 2:0, and none
is made. The expansion writes nothing to the node buffer, and the 512-entry limit is the
base's.

We order the dimensions outermost first by the order flag, so dimension 0 is outermost in C
order and dimension count-1 in Fortran order. The innermost is called inner, the next one out
middle and the third outer. The subarray decoder beside the walker
(``u_walker.u_subarray``) reads the dimension entries and turns one instance at base B into
frames of the base's kinds:

* a rows frame, which is a vector over the child with count subsize[middle] (1 for one
  dimension), block length subsize[inner] and stride size[inner] child extents;
* for three dimensions, an outer frame of subsize[outer] planes at a byte step of
  size[middle] x size[inner] x E, each of which pushes a rows frame;
* the start offset O, the sum over the dimensions k of start[k] x E x the sizes of every
  dimension inside k, a 48-bit value added to B.

The rows of a dense child therefore go to the lanes whole, in groups of ``LANES`` rows that
never mix planes, and fold into runs exactly as the blocks of a base vector do. A child that
is not dense is pushed instance by instance from the rows frame, as under a base vector.

For example, take doubles, sizes (3, 4), subsizes (2, 2) and starts (1, 1). In C order the
rows frame is vector(2, 2, 4) and O = (1 x 4 + 1) x 8 = 40, which gives the blocks (40, 16)
and (72, 16). In Fortran order dimension 0 is inner, the rows frame is vector(2, 2, 3) and
O = (1 + 1 x 3) x 8 = 32, which gives (32, 16) and (56, 16). A contiguous root of 2 over a
subarray of doubles with sizes (4, 4), subsizes (2, 2), starts (0, 0) and an extent field of
16 gives (0, 16), (32, 16), (16, 16) and (48, 16).

Depth and errors
~~~~~~~~~~~~~~~~

A subarray of one or two dimensions holds one frame, like any node that is not dense, and a
subarray of three holds two, the outer frame and the rows frame of the plane. The depth check
counts frames as they are pushed, so a three-dimensional subarray can sit at frame 15 at the
deepest, with its rows frames at frame 16 and a dense child.

A subarray ends the commit with FORMAT for a dimension count of 0 or over 3, a subsize over
its size, a start plus subsize over its size, the per-block flag, a dimension entry with bits
127:72 not zero, or a dimension entry at or beyond the entry count. It ends the commit with
RANGE when the start offset, the byte step of the rows (size[inner] x E), the byte step of
the planes or the base B + O leaves the signed 48-bit range, and for every base cause, such
as a row of 2^24 bytes or more. The decoder makes these checks on every instance it decodes,
before it looks for a subsize of 0. When one instance has causes of both statuses, the commit
may end with either.

A subsize of 0 gives an instance with no blocks. Its frame is pushed, counted by the depth
check and popped at once, and the base's empty-node rule marks the node empty.

The subarray's own extent is read only where a parent multiplies by it, as for every node.
A root subarray of a 2048 x 2048 double array (2^25 bytes, more than the field holds) with
subsizes (16, 16) at starts (1000, 1000) commits as one run, and so does a plane of a 1024^3
double array at start (1023, 0, 0), whose start offset of 1023 x 2^23 bytes is over 2^32.

Cycle cost
~~~~~~~~~~

A descriptor in which the walk reaches no kind-4 node takes exactly the base's cycles in the
final revision. The decode of one subarray instance takes at most 24 cycles: the node read,
the dimension reads, the decoder's products, the frame setup and the pushes of the instance
frame and, for three dimensions, of the first plane. The nested-type bound (section Nested
types) gains a term for it in the final revision:

    G + P1 + 8*P8 + 2*L + 24*PS + Q + M + R + C + 10*N + 40 cycles,

where PS counts subarray decodes, a root subarray and every instance of a subarray child
included. A decoded instance is not counted again in P1 or P8, except that the indexed
element that leads to it counts in P8. A further plane of a three-dimensional subarray is a
push of one cycle in P1, and the pop of every plane and of every decoded instance below the
root counts in Q.

For example, a C-order subarray of dense doubles with sizes (2100, 900) and subsizes
(2100, 100) is one rows frame, vector(2100, 100, 900). It folds to the single run
(0, 800, 7200, 2100), and at two lanes G = 1,050 and PS = 1, so it commits in at most
1,050 + 24 + 40 = 1,114 cycles.

Data formats
------------

Bit 0 is the least significant bit of every word. Signed fields are two's complement.

Descriptor
~~~~~~~~~~

A descriptor is a header beat followed by ceil(n/2) entry beats, where n is the header's
entry count, and ``desc_last`` marks the last beat. Entry beat k (k = 1, 2, ...) carries
entry 2(k-1) in bits 127:0 and entry 2(k-1)+1 in bits 255:128. The upper half of the last
beat is ignored when n is odd. Nodes, struct members and list elements are all 128-bit
entries, and which is which follows from the tree.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - entry count, 1 to 512
   * - 255:10
     - zero

.. list-table:: Node entry
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - kind
     - 0 contiguous, 1 vector, 2 indexed, 3 struct; 4 subarray in the final revision
   * - 3
     - dense
     - one instance is the block [0, extent)
   * - 4
     - per-block
     - indexed only: the list holds slots with lengths
   * - 5
     - order
     - final revision, subarray only: 0 C order, 1 Fortran order; zero on every other kind
       and in the base
   * - 14:6
     - child
     - entry of the child node; 0 is the one-byte element
   * - 23:15
     - list
     - first entry of the list (indexed and struct) or of the dimension entries
       (subarray)
   * - 47:24
     - count
     - blocks, instances, list elements, members or dimensions (1 to 3)
   * - 71:48
     - block length
     - child elements a block (vector, indexed without per-block)
   * - 103:72
     - stride
     - signed, in child extents (vector)
   * - 127:104
     - extent
     - bytes, the node's own extent as its parent sees it

A kind ignores the fields it does not use. The struct kind uses count and list only. The
subarray kind uses child, list, count, the order flag and extent, and its per-block flag must
be 0.

.. list-table:: Struct member entry, one an entry from the list pointer on
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - child
     - member's node, 0 for bytes
   * - 15:9
     - spare
     - zero
   * - 39:16
     - block length
     - child elements
   * - 71:40
     - displacement
     - signed, bytes
   * - 127:72
     - spare
     - zero

An indexed list without lengths holds four 32-bit displacements an entry: element i sits in
entry L + i/4 (integer division), bits 32(i mod 4)+31 down to 32(i mod 4). With the
per-block flag the list holds two 64-bit slots an entry: slot i sits in entry L + i/2, bits
64(i mod 2)+63 down to 64(i mod 2). Elements past the count in the last entry are ignored.

.. list-table:: Indexed slot, 64 bits
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - displacement
     - signed, in child extents
   * - 55:32
     - length
     - child elements
   * - 63:56
     - spare
     - zero

In the final revision a subarray's list holds one dimension entry for each dimension,
dimension 0 first in both orders, from entry L on.

.. list-table:: Dimension entry, final revision
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 23:0
     - size
     - elements of the child in this dimension of the whole array
   * - 47:24
     - subsize
     - elements selected, at most size
   * - 71:48
     - start
     - first element selected, start + subsize at most size
   * - 127:72
     - spare
     - zero

Cache words and segments
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - run, 128 bits, run macro
     - 47:0, 71:48, 103:72, 127:104
     - base (signed bytes), length (bytes), stride (signed bytes), count
   * - run start, 32 bits, run-start macro
     - 23:0, 31:24
     - packed byte position, owner handle
   * - directory entry, 32 bits
     - 10:0, 22:11, 31:23
     - first run, run count (0 to 2,048), spare (zero)
   * - segment, 96 bits, DMA port
     - 47:0, 71:48, 95:72
     - byte address (signed), length, packed byte position

Units
-----

The descriptor path is ingest, node buffer, walker, lanes, coalescer and run writer. One
descriptor is held at a time. The DMA path is port, handle lookup, crossbar, bank and
back through the crossbar's read bus to the port.

Ingest
~~~~~~

The ingest (``u_ingest``) accepts beats while ``desc_ready`` is high. It checks the header,
counts the beats, and writes entry beat k to node buffer row k-1, two entries a write. Beats
past row 255 are taken but not written. A descriptor with a wrong header or beat count is
still accepted to its last beat. At the last beat the ingest either starts the commit with
the entry count or hands FORMAT to the walker, which ends the commit with no walk. ``desc_ready`` falls after the last beat and rises again in the
cycle after ``desc_done_valid``.

Node buffer
~~~~~~~~~~~

The node buffer (``u_node_buffer``) holds 512 entries of 128 bits in two banks of two
256x64 macros. Even entries sit in bank A and odd entries in bank B, so one cycle writes an
entry beat or reads any two consecutive entries (entry e in bits 127:0, e+1 in 255:128),
which is eight 32-bit displacements. The macros are enabled only on an access and held
disabled in reset and in test mode.

Walker
~~~~~~

The walker (``u_walker``) keeps the descent stack: a top-of-stack register, a next-frame
register and 16 frames in flops behind a one-hot stack pointer. In each cycle it takes one
step: it issues a group from the top frame, pushes a frame for a non-dense child instance,
or pops a finished frame. A pop loads the top from the next-frame register and refills the
next frame from the array by a 16-way AND-OR on the registered pointer, so no 16-way mux
sits behind the step decision.

A frame holds the node's fields, its 48-bit instance base, the index of its next block or
instance, and increments set up at the push. A vector frame with a dense child gives lane k
the base B + k*s*E and advances every lane by LANES*s*E a group, so no 32-bit sum can wrap.
A vector with block length over 1 and a non-dense child keeps two increments: E within a
block and (s - m + 1)*E between blocks. Frame setup uses the walker's own pipelined
multiplier, as do pushes of indexed and struct children. A push of a further instance of
the child of a vector or contiguous frame uses adders only.

The list reader fetches two entries a read and keeps a carry register of four
displacements, so a group of up to seven list elements is ready every cycle. Lists with
per-block lengths deliver four slots a read. The walker also keeps the empty-node flags,
the depth check and a 30-bit step counter, and it ends every walk with a finish marker that
carries the walk status.

Lanes
~~~~~

Each lane (``u_lane[k]``) turns one job into one block a cycle: offset = displacement (32,
signed) x extent (24) + base (48), and length = elements x extent. The lane is three stages
deep: radix-4 Booth partial products, compression over two stages with the base added as a
third row, and one carry-propagate adder. A block with length zero is marked not valid. A
block whose offset leaves the signed 48-bit range or whose length reaches 2^24 is marked
overflow. The lane control (``u_lane_control``) carries the group's valid, finish and
status bits alongside, and every stage moves only when the coalescer takes the group.

Coalescer
~~~~~~~~~

The coalescer (``u_coalescer``) takes one group a cycle, drops zero-length blocks, splits
the group into pieces, and applies one piece a cycle to the carried run. It hands at most
one run a cycle to the run writer, so a group that splits into several pieces holds the
lanes for as many cycles. It tracks the packed byte position and ends the commit with RANGE
when the position reaches 2^24 or a lane flags overflow, and then stops the walker.

The carried-run update is the critical step. The expected next base X is kept in a register
and advanced with the run, the 48-bit compare, the stride and length compares and the
extended count are computed in parallel, and the compare result only selects. Merging and
folding within the group happen in the stages before it.

IOV cache
~~~~~~~~~

Runs of one type are contiguous from the first run of their span. Run index r lies in bank
r[2:0], row r[10:3]. Each bank holds a run macro (256x128) and a run-start macro (256x32,
owner handle and packed byte position), addressed together.

The IOV cache (``u_iov``) contains these parts:

* The run writer takes one run a cycle from the coalescer. At a commit's first item (a run
  or the finish marker) it takes the lowest free handle and the largest free span, waiting
  until the span tree is current and no invalidation is still freeing chunks. It writes
  run n of the commit at the span's first run plus n, with the run start (owner = handle,
  position). A run that does not fit the span, or a commit with no free handle, ends with
  FULL.
* The allocator keeps a free map of 256 chunks of 8 runs in flops. A pipelined tree over
  the map finds the largest free span, the lowest-numbered one among equals, and is current
  5 cycles after a change. Allocation and freeing share one update port, allocation first.
* The handle table holds 256 valid bits and 256 first chunks in flops. The four ports read
  them directly, and a two-level search of 16 gives the lowest handle that is not valid.
* The directory macro (256x32) holds each handle's first run and run count. Its one port
  serves the commit's directory write and, when no write needs it, an invalidation's read.
  The DMA ports never read it.
* The invalidator and the core registers (INVALIDATE, STATUS, ERRORS) sit at the core end
  of the APB crossing.

At the finish marker the run writer completes the commit. On OK, in the completion cycle,
the directory entry is written, the handle's first chunk and valid bit are set, ceil(runs/8)
chunks are marked allocated, the handle is broadcast to the ports, and ``desc_done_valid``
pulses with the handle and status. In the same cycle the run writer fills every slot of the
last chunk after the last run with a run of count 0 and the handle as owner, so every slot of
an allocated chunk holds its owner's run or such a fill. On an error nothing more is written and
``desc_done_handle`` is 0. A type with no runs commits with run count 0 and takes no
chunk, even when the cache is full.

Handles are chosen by the engine, so a handle is never committed twice while valid.

An invalidation through the APB checks the handle's valid bit, clears it and broadcasts the
handle to the ports, which turn every accepted request for that handle that has not yet read
its bank into an error segment. Four cycles later, when every bank read issued before the broadcast has left the
banks, the directory entry is read and the handle's chunks are freed. An invalidation of a
handle that is not valid does nothing. The APB access completes once the valid bit is
clear, and a commit that reaches the run writer while chunks are still being freed waits for
them. A core reset clears every valid bit and marks every chunk free in one cycle, so the
directory macro needs no clearing.

Crossbar
~~~~~~~~

For each bank the crossbar (``u_xbar``) grants one access a cycle: the run writer whenever it
writes that bank, otherwise one requesting port in round robin starting after the last port
granted. The granted row drives both macros of the bank in the same cycle. The bank read
register captures the macro output in the next cycle, because the macro holds read data for
one cycle only, and in the cycle after that puts it onto the granted port's 160-bit read bus
(128-bit run and 32-bit run start) through an AND-OR. The read bus runs east along the bank
row with no register on it. A port that is not granted keeps its request and is arbitrated
again in the next cycle.

DMA ports
~~~~~~~~~

A request names a handle and a run index relative to the handle's first run. The port
answers with the run's blocks as segments (address, length, packed byte position), one a
cycle, with ``seg_last`` on the last. Segment i of a run has address base + i*stride, the
run's length, and position + i*length. An invalid handle, a run index at or past the
handle's run count, a run-start owner that differs from the handle, or an invalidation of
the handle before the bank read gives one segment with ``seg_error`` and ``seg_last`` and
zero data. Each port answers its requests in order.

Each port (``u_dma_port[p]``) takes a request into its pin register and a queue of three.
In the pin register the request reads its handle's valid bit, and a request whose handle is
not valid is marked for an error segment, so that a commit that takes the handle while the
request waits in the queue cannot answer it. The head of the queue reads the handle's valid
bit and first chunk from flops and forms the absolute row. The index register asks the crossbar for the bank, and as the request leaves
it, reads the chunk's bit in the allocator's free map. The run count itself is never read. A
run at or past it lies in a free chunk, in a chunk of another handle, whose run-start owner
differs, or in a slot of the handle's last chunk that holds a fill of count 0. So the port
gives an error segment when the chunk is free, the owner differs or the count is 0, and
every check is made on flops or on the bank data that the request reads anyway. Each port keeps a
run FIFO of 5 entries, one for every read in flight, and issues a bank read only with a free
entry. The segment register loads a run from the read bus, bypassing the FIFO when it is
empty, or from the FIFO, and expands it into segments.

APB slave
~~~~~~~~~

The APB slave (``u_apb``) runs on ``pclk``. It answers ID and CONFIG itself, with no wait
state, and passes every access at 0x100 and above to the core registers through a four-phase
handshake. It sees the core reset through its own two-flop synchronizer. A core access that
starts while it sees the core in reset, or that is waiting when the core reset reaches it,
completes with ``apb_slverr``. Before raising a new request it waits for the previous
acknowledge to fall. The register map is in the interface notes.

Pipeline and cycle counts
-------------------------

Commit overhead
~~~~~~~~~~~~~~~

A one-level type costs one cycle a group plus a fixed overhead from the last beat to the
completion. We cap the overhead at 40 cycles so that the locked goal of 1.05 cycles per
lane-block holds at every ``LANES`` up to 7 (design review, R12). The budget by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - planned
     - budget
   * - ingest: last beat registered, written to the node buffer, commit start
     - 2
     - 3
   * - root node read: address, macro read, node register
     - 3
     - 4
   * - child node read, for the child's extent and dense flag
     - 3
     - 4
   * - frame setup on the walker's multiplier (byte stride, lane bases, group step)
     - 4
     - 6
   * - finish marker after the last group
     - 1
     - 2
   * - lane stages
     - 3
     - 3
   * - coalescer stages (pair compares, pieces, carried run, run register)
     - 4
     - 6
   * - run writer: last run and finish marker, bank write
     - 3
     - 5
   * - directory write, valid bit, first chunk and chunk map
     - 2
     - 4
   * - completion register (``desc_done_valid``)
     - 1
     - 3
   * - total
     - 26
     - 40

A child index of 0 needs no child read. Groups issue at one a cycle behind the frame setup,
so the 6,000-block strided vector of the requirements commits as one run in
ceil(6000/LANES) + overhead cycles: at most 1,040 at six lanes (1.040 cycles per
lane-block) and 898 at seven (1.048).

Indexed types
~~~~~~~~~~~~~

An indexed type of 32-bit displacements issues one group a cycle at every ``LANES`` up to
7, since the list reader delivers eight displacements a read and carries four. With
per-block lengths it delivers four slots a read, so a group takes ceil(LANES/4) cycles. An
irregular list writes one run a cycle out of the coalescer, and the lanes stall while a
group splits into several runs, so such a type commits in about one cycle a run plus the
overhead.

Nested types
~~~~~~~~~~~~

The throughput goals cover one-level types. For a nested type the walk takes at most

    G + P1 + 8*P8 + 2*L + Q + M + R + C + 10*N + 40 cycles,

counted over the whole walk:

.. list-table::
   :header-rows: 1

   * - term
     - counts
     - cycles each
   * - G
     - groups issued, including the one group of each dense struct member, plus one for each
       piece beyond the first in a group
     - 1
   * - P1
     - pushes of a further instance of the child of a vector or contiguous frame (adders only)
     - 1
   * - P8
     - every other push (child node read, walker multiplier and the push itself), and every
       element of an indexed node over a child that is not dense, also one that pushes nothing
     - at most 8
   * - L
     - pushes of an indexed node (its first list read)
     - at most 2
   * - Q
     - pops, with a pop of an instance that packed nothing back to a struct counted twice
     - 1
   * - M
     - member setups, one for each member of each struct instance walked
     - 1
   * - R
     - member setups whose entry is not in the held member pair and is read
     - 1 more
   * - C
     - member-child reads, for a member child that is not the byte and not the held one
     - 1
   * - N
     - members over a child that is not dense, of which no instance is walked
     - at most 10

The root's own setup and finish lie within the 40 cycles. An indexed list with per-block
lengths adds its extra group cycles. A skipped empty instance costs nothing beyond N.

A commit that ends with an error completes within the bound of its walk up to the fault. A
FORMAT found by the ingest completes within 40 cycles of the last beat.

The walker keeps each frame's setup when it pops back to it, so a further instance of a
nested child pushes in one cycle, and a slow push takes 7 cycles.

A struct sets up each member in ``MEMBER_ENTRY``, then in ``MEMBER_CHILD`` when it needs the
member child's extent and dense flag. The request for the member's entry goes out in the cycle
that issues the previous member's group, pops its last instance or pushes the struct, so those
cycles are already counted. ``MEMBER_ENTRY`` takes one cycle when the entry is held and two when
it is read, because a node buffer read returns two cycles after its request. ``MEMBER_CHILD``
takes the one cycle of a read that is issued straight from the entry. The walker then goes back
to ``WALK``, where a dense member issues its group (G) and requests the next entry in the same
cycle.

Two registers save reads, and both hold whatever frame they were last loaded for:

* The member pair holds both entries that the last member read brought (entries e and e+1).
  A struct of one or two members so reads its entries in its first instance only, while a
  struct of three or more members reads ceil(count/2) pairs in every instance, and a nested
  struct read in between replaces the pair.
* The member child holds the extent and dense flag of the last member-child read. Consecutive
  members over one child read it once, and members over different children read their child
  in every instance.

A member over a child that is not dense, with a block length of 0 or a child already found
empty, costs the skip in ``WALK`` and one more ``WALK`` cycle for the next member's request.
When the held setup is not that of the member's child, the walker first builds it, in at most 8
cycles, so N is charged 10. After a pop of an instance that packed nothing, the struct also
requests its next member one cycle late, which Q counts.

As an example, a vector of 50 instances of a struct of four dense members over four different
children at two lanes: G = 200, one slow push, 49 fast pushes, Q = 50, M = 200, R = 100 (the
first and third member of every instance) and C = 200, so at most 200 + 49 + 8 + 50 + 200 + 100 +
200 + 40 = 847 cycles. Each instance takes 16 cycles: four group cycles, six
``MEMBER_ENTRY`` cycles, four ``MEMBER_CHILD`` cycles, the pop and the push.

A vector of 100 rows, each a non-dense vector of 50 doubles with stride 2, at six lanes:
G = 100 * ceil(50/6) = 900, one slow push, 99 fast pushes and 100 pops, so at most 900 + 99 + 8 +
100 + 40 = 1,147 cycles.

DMA latency
~~~~~~~~~~~

Counted in ``clk`` edges from the edge that accepts the request (edge 0), with no bank
conflict:

.. list-table::
   :header-rows: 1

   * - after edge
     - step
   * - 0
     - pin register
   * - 1
     - queue head: valid bit and first chunk from flops, absolute row formed
   * - 2
     - index register: bank request, arbitration, macro address and enable, chunk free bit
   * - 3
     - macro read data
   * - 4
     - bank read register drives the port's read bus across the row (about 525 ps at SS)
   * - 5
     - segment register: ``seg_valid`` with the first segment

The first segment is valid 5 cycles after acceptance whatever the handles of earlier
requests were and whatever commits and invalidations do, because no check waits for a
shared resource other than the bank. An error segment is valid at most 5 cycles after
acceptance, and 4 when the handle is found not valid at the queue head. A bank read that loses arbitration,
to another port or to the run writer, delays the first segment by one cycle for every cycle
lost. This keeps the DMA engines' queues within the 7 cycles that the requirements allow
without bank conflict.

With ``seg_ready`` held high, a port that requests one-segment runs from a bank of its own
takes a request and returns a segment every cycle, so four ports on four banks give four
segments a cycle while no commit writes those banks.

Clocks
------

``clk`` (847 ps) clocks everything but the APB slave, which runs on ``pclk`` (10 ns,
asynchronous to ``clk``). The targets are at SS, 0.63 V, 100 C with OCV, with 25 ps of setup
and 8 ps of hold uncertainty. In scan shift both clocks run at 10 ns.

Clock gates (ICG behind the wrapper ``dtfe_clock_gate``) sit on the stack frames, the lane
and coalescer stages, the crossbar read registers and the port registers. The wrapper ORs
the synchronized core reset into the enable, so every gated register sees clock edges
during reset, and its test enable (``scan_en``) passes the clock in shift. The macros use
their own chip enables, which are held low in reset and in test mode.

The crossings between the two clocks are listed below. Every synchronizer is a two-flop
``dtfe_sync``. The command and data registers at both ends have no reset. Each loads once
a transfer, before the level that tells the other side to sample it (the request or the
acknowledge) rises, and holds until that level falls.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - kind
   * - ``core_request``
     - ``pclk`` to ``clk``
     - four-phase request level
   * - ``core_write``, ``core_address``, ``core_write_data``
     - ``pclk`` to ``clk``
     - held by the handshake
   * - ``core_acknowledge``
     - ``clk`` to ``pclk``
     - four-phase acknowledge level
   * - ``core_read_data``, ``core_error``
     - ``clk`` to ``pclk``
     - held by the handshake
   * - ``core_in_reset``
     - ``clk`` to ``pclk``
     - level, the core's synchronized reset
   * - ``rst_n``, ``presetn``
     - pins to each domain
     - asynchronous assertion, synchronized release

Resets
------

Each reset is asserted asynchronously at its synchronizer (``dtfe_reset_sync``), released
through two synchronizing stages, and passed through two more plain stages, so that both
assertion and release reach the logic on a clock edge. Without those stages an assertion
near an edge could reach the enable of one register and miss another's. The synchronizer's
first two flops are the only ones with an asynchronous reset, because ASAP7's scan flops
have none. Every control register takes a synchronous reset from the output, while
registers that only hold data behind a valid bit need none. The ready outputs are gated by
the output, so no port accepts a transfer while its logic is in reset.
In test mode the output is held released.

Counted in edges of the domain's clock, the output asserts after the second edge that
follows the falling reset pin, and registers clear at the third. After the pin rises, the
output releases after the fourth edge (the fifth if the release meets the first edge too
closely), so the fifth edge is the first functional one.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset (``rst_n``) clears every handle valid bit, the free map, the walker, the
lanes, the coalescer, the run writer, the crossbar and the ports, and ends any commit
without a completion. A partly received descriptor is dropped, and the next beat after the
reset is taken as a header. Requests in flight are dropped without segments. The macros
keep their contents, which nothing reads until a new commit rewrites them, because every
valid bit is clear. The APB slave completes a core access that meets the reset with
``apb_slverr``, and an invalidation cut short by it needs no repeat, since every handle is
invalid afterwards. The counters in ERRORS restart from zero, and STATUS shows no valid
handle and 256 free chunks.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset (``presetn``) clears the APB slave only. The core, its types and its counters
are untouched. An invalidation whose request had risen before the reset reached the slave
is carried out in the core, because the request stays high for at least one ``pclk`` cycle,
long enough for the core to see it and load its command registers. One whose request had
not risen is not carried out. After the reset the slave waits for the core's acknowledge to
fall before it raises a new request.

Minimum length
~~~~~~~~~~~~~~

Both clocks must run during either reset. The minimum lengths, in cycles of a running
clock, are:

* ``presetn`` low for at least 8 ``pclk`` cycles. The slave's request falls at the third
  edge after the pin falls. The core sees the fall within 3 ``clk`` cycles and drops its
  acknowledge a cycle later, and the slave's synchronizer shows that within 3 more
  ``pclk`` edges. The handshake is therefore idle about 7 ``pclk`` cycles after the pin
  falls, and the slave is released 4 edges after the pin rises, so 8 cycles leave a margin
  of 5.
* ``rst_n`` low for at least 8 ``clk`` cycles and at least 5 ``pclk`` cycles, which is 60
  ``clk`` cycles at the nominal clocks. The core needs 2 ``clk`` edges to assert. The slave
  then needs up to 3 ``pclk`` edges to see the reset and one more to end its waiting
  access and drop its request, and the core must see that request fall (3 ``clk`` cycles)
  before it leaves reset. Over the same time every core register has been cleared many
  times.

The two resets may be asserted together, in any order and overlap. After power-up both
must be asserted, because the crossing's synchronizers and command registers have no reset.

Floorplan
---------

Size and lane count
~~~~~~~~~~~~~~~~~~~

The first synthesis at the planned six lanes gave 107,636 cells, and placement 120,582
(run P1). Most of the flops sit in units that do not scale with ``LANES``: the walker's 16
frames, the DMA ports' run FIFOs and the first chunk of every handle. Each lane with its
share of the coalescer costs about 6,000 placed cells, so we set ``LANES`` to 2, which
comes nearest the planned 80,000: 81,343 synthesized and 91,482 placed cells (run P2).
We correct the planned size to about 91,500 placed cells. The throughput goals are per
lane-block and hold at two lanes (3,020 cycles for the 6,000-block vector, 1.007 a
lane-block).

Outline
~~~~~~~

The outline is 1.6 wide by 1 high and never grows. Its area follows from the cell area at
61% standard-cell utilization (cell area over core area less macro area):

    A_core = A_macros + A_cells / 0.61

The 21 macros cover 17,205 um2. The planning estimate of 80,000 cells at 0.12 um2 gave
A_cells = 9,600 um2 and a planned core of 230 x 144 um. Synthesis alone does not give the
cell area that counts, because scan, clock tree, port buffers and timing repair add about 16%
between the synthesized netlist and the routed layout. We therefore fix the outline at RTL
freeze from the routed cell area of the base. The first route of the current RTL (run R2)
carried 16,144 um2 of standard cells and taps, fill and decap left out, so

    A_core = 17,205 + 16,144 / 0.61 = 43,671 um2

With a margin of 2.16 um (eight rows) on every side and the die at 1.6:1, the nearest core on
the site and row grid is 265.248 x 164.160 um (608 rows, 43,543 um2), in a die of
269.568 x 168.480 um (45,417 um2). Both revisions use this outline, with the same pins, macro
places and grid. The base's routed layout (run R4) stands at 61.7% (16,261 um2 of cells and
taps over 26,338 um2). The final revision's logic is about 8% more, nearly all in the
walker's subarray decoder, which gives about 66.7% for the same outline. The region ledger
below shows where that logic lands.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
     - instances
     - place
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,236
     - runs, ``u_iov/u_run_bank0`` to ``7``
     - bank row, south edge, pairs facing a channel
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 8
     - 2,809
     - run starts, ``u_iov/u_start_bank0`` to ``7``
     - bank row, stacks of two, facing a shared channel
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - 351
     - handle directory, ``u_iov/u_directory``
     - band, north edge, next to the port block
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4
     - 2,809
     - node buffer
     - band, north edge, in a row near the ingest
   * - total
     -
     - 21
     - 17,205
     -
     -

The macros block M1 to M4 and carry their power pins on M4.

Regions
~~~~~~~

We keep a ledger of two regions. The row strip runs along the south edge from the west end
to the DMA port block and is 85 um high (the 84-um run macros and a 1-um halo). The band
holds everything north of it, and the DMA port block takes the full height of the east
edge. The port block is 22 um wide, which leaves the band at the design review's 73% and
gives the row's channels room under 70%.

From the west, the row holds four bank pairs. In a pair the two run macros face a shared
channel, one of them mirrored, and the channel holds both banks' read registers, the AND-OR
onto the read buses, the write muxes and the hold buffers on the macro inputs. The eight
run-start macros stand in four stacks of two. In two places along the row two stacks face
each other across a channel, which holds the run-start read registers of four banks, and
each of these stacks has its back to the back of a run macro. That makes six channels with
1-um halos on their twelve faces, and 1 um at the port block. Macro backs abut.

.. list-table:: Region ledger, base revision (cell areas are the design review's estimates)
   :header-rows: 1

   * - region
     - size (um)
     - area
     - macros
     - halos
     - free
     - cells
     - utilization
   * - row strip
     - 208 x 85
     - 17,680
     - 14,045
     - 1,300
     - 2,335
     - 1,500
     - 64%
   * - band
     - 208 x 59
     - 12,272
     - 3,160
     - 243
     - 8,869
     - 6,450
     - 73%
   * - port block
     - 22 x 144
     - 3,168
     - 0
     - 0
     - 3,168
     - 1,850
     - 58%
   * - core
     - 230 x 144
     - 33,120
     - 17,205
     - 1,543
     - 14,372
     - 9,800
     - 62% (68% of free)

The design review's cell estimates add up to 9,800 um2, a little above the 9,600 um2 of the
outline's estimate, and the core's 62% is reckoned as for the outline (cells over core less
macros).

The row's free width is 208 - 167.2 (macro widths) - 13 (halos) = 27.8 um, or 2,335 um2 of
channel. At 70% the channels need 2,143 um2, which leaves 2.3 um of row width in hand at
the estimate. In the final revision the band takes about 770 um2 more by the ingest and
reaches about 81%, and the core about 66%. The trial placement's congestion map and
legalization displacement decide whether the band holds that. If it cannot hold the final
revision at 61% overall, the team shows that with placement evidence before RTL freeze.
The placed figures replace the estimates in the run record of the trial placement.

At RTL freeze the ledger reads as follows in the fixed outline (run R4, placed, cell area
without fill, taps left out of the cells and out of the free area). The estimate for the final
revision adds 8% of the base's routed cell area (1,300 um2) to the band. The last column is
the final revision's own placement (run F1).

.. list-table:: Region ledger at RTL freeze (run R4, placed)
   :header-rows: 1

   * - region
     - free (um2)
     - cells, base (um2)
     - density, base
     - density, final revision, estimate
     - cells, final revision (um2)
     - density, final revision
   * - row strip
     - 4,629
     - 2,667
     - 57.6%
     - 57.6%
     - 3,036
     - 65.6%
   * - band and port block
     - 19,157
     - 12,021
     - 62.8%
     - 69.5%
     - 12,805
     - 66.8%
   * - both
     - 23,786
     - 14,688
     - 61.8%
     - 67.2%
     - 15,841
     - 66.6%

The band at the final revision's 69.5% stays below the 72.6% at which the base's band was
placed in the smaller trial outline (run P3). That placement routed with no overflow and no
router violation at the same layer adjustments (run R2), so we take the band as routable at
the final revision's density. The final revision's own route remains the real test.

The final revision's placement (run F1) spread its growth over both regions rather than
packing the band. The band took 784 um2 more and the row strip 369 um2 more, of which 120 um2
is walker logic and 98 um2 lanes, drawn down from the band into the channels. Overall the
two regions hold 66.6% against the estimate of 67.2% (and the specification's 66.7% for the
whole core). The route had no router violation, and the routed layout stands at 65.7% of
the core less macros without taps and 66.7% with them, against the specification's 66%.

The band is arranged in data-flow order from west to east: the ingest by the west-edge
pins, the node buffer macros in a row against the north edge, the walker, the lanes side by
side, the coalescer and run writer over the middle of the row, and the directory macro
against the north edge next to the port block. The final revision's subarray decoder
sits with the walker, and the band's spare room takes it, since pins and macros never move.

Tracks
~~~~~~

The macros block M1 to M4, so over the row only M5 and M7 run north-south and only M6 runs
east-west. M6 therefore carries the four read buses and has no power strap over the row.
The run writer's bus and the request and grant lines run in the band and drop into the
channels on M5 and M7.

.. list-table:: Track ledger over the row strip (84 um high, 208 um long)
   :header-rows: 1

   * - layer
     - direction
     - pitch (nm)
     - tracks
     - use over the row
   * - M1 to M4
     - alternating
     - 36 to 48
     - blocked
     - channels only
   * - M5
     - north-south
     - 48
     - 4,333
     - power straps (about 170 tracks), drops into the channels
   * - M6
     - east-west
     - 64
     - 1,312
     - four read buses, 640 tracks (49%), clock and channel-to-channel
   * - M7
     - north-south
     - 64
     - 3,250
     - drops into the channels, power via stacks
   * - M8
     - east-west
     - 80
     - 1,050
     - power only
   * - M9
     - north-south
     - 80
     - 2,600
     - power only

Over the band (59 um high) the east-west layers offer M2 (1,639 tracks, mostly pin
access), M4 (1,229) and M6 (921, less the straps). The widest east-west flows there are the
lane jobs (129 bits a lane, 774 at six lanes), the node buffer's 256-bit read data and the
run writer's 172-bit bus. The trial global route's M6 usage over the row goes into its run
record.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins
     - layers
   * - descriptor stream
     - west, band part (59 um)
     - 270
     - M4 and M6
   * - DMA ports 0 to 3
     - east, full height
     - 484
     - M4 and M6
   * - APB, scan, ``test_mode``
     - north
     - 103
     - M5 and M7
   * - ``clk``, ``rst_n``
     - north, near the centre
     - 2
     - M5 or M7

Power grid
----------

The grid is designed from the current at SS. The macros draw 41.1 mW (8 x 3.0 + 4 x 1.8 +
9 x 1.1 mW) and the logic is expected at 30 to 50 mW, so the block draws 113 to 145 mA at
0.63 V. The limit is 3% of the supply on each rail, 18.9 mV. The block is one flat level,
so the whole 3% is spent inside it, measured from its M9 pins, and the chip's drop to those
pins is the chip's own share.

We design for 50 mW of logic. Over 9,800 um2 of cells that is 8.1 uA per um2 of cell, and
6.6 uA/um2 of area in the band at the final revision's 81%, which we use everywhere (J).
The macros draw less per area (3.4 to 5.0 uA/um2).

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - width (um)
     - pitch per net (um)
     - where
   * - M1 and M2
     - 0.018
     - 0.54
     - every row, followpin rails
   * - M5
     - 0.12
     - 10.8
     - whole core, and at least two straps per net over each macro's M4 pins
   * - M6
     - 0.288
     - 10.8, between the M8 straps
     - band and port block only
   * - M8
     - 1.0
     - 10.8
     - whole core
   * - M9
     - 1.0
     - 21.6
     - whole core, the block's power pins

The drop on each level follows from a line of resistance r per um that carries i per um and
is fed at both ends a distance P apart, which drops r*i*P^2/8 at its middle. The layer
resistances are the platform's correlated values for M1 to M7 and its extraction rules for
M8 and M9. Via stacks are taken at two cuts a level under the M5 straps and eight cuts a
level above them. In the band the M6 straps lie midway between the M8 straps and reach M9
through via stacks where it crosses them, so an M5 strap there is fed every 5.4 um. The chip
feeds the M9 straps along their length from above, so M9 adds little and is left out.

.. list-table:: Static drop estimate, worst path (row channels)
   :header-rows: 1

   * - level
     - r (ohm/um)
     - i
     - span (um)
     - drop (mV)
   * - M1 and M2 rails in parallel
     - 27.9
     - J x 0.54 um = 3.6 uA/um
     - 10.8
     - 1.5
   * - rail to M5 vias (V2 to V4)
     - 
     - 38 uA a crossing
     - 
     - 0.9
   * - M5 strap
     - 3.9
     - J x 10.8 um = 71 uA/um
     - 10.8 (5.4 in the band)
     - 4.0 (1.0)
   * - M5 to M8 vias (V5 to V7)
     - 
     - 0.77 mA a crossing
     - 
     - 2.7
   * - M8 strap
     - 0.34
     - J x 10.8 um = 71 uA/um
     - 21.6
     - 1.4
   * - M8 to M9 vias (V8)
     - 
     - 1.5 mA a crossing
     - 
     - 1.2
   * - total
     -
     -
     -
     - 11.7 (8.7 in the band)

That leaves about 7 mV of the 18.9 mV limit. These figures are estimates and rest on the
macros' abstract power figures. The static IR analysis of the routed layout gives the
measured drop in its run record.

Scan
----

The design has full scan with nine chains: chains 0 to 7 on ``clk`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and chain 8 on ``pclk`` (``scan_in[8]`` to ``scan_out[8]``). The ``clk``
chains are balanced to within one flop of each other, ceil(N/8) or floor(N/8) flops for N
scan flops on ``clk``, which the synthesis run record gives. Chains are ordered by
placement. Balancing is per clock, because nine chains cannot balance within one flop
across two clocks of very different flop counts.

The flops of every ``dtfe_reset_sync`` and ``dtfe_sync`` stay out of the chains, and no
chain starts or ends on one. ASAP7's scan flop has only an inverted output, so a chain of L
flops inverts the shifted data when L is odd, and the shift simulation allows for it.
``scan_en`` gets its own buffer tree. Every ``scan_in`` and ``scan_out`` passes an AND gate
with ``test_mode``, so that in functional mode no chain end is a port register and every
``scan_out`` stays low, as the RTL ties it.

In shift, ``test_mode`` and ``scan_en`` are 1, both clocks run at 10 ns, the clock gates
pass the clock, the synchronized resets are held released, and the macros' chip enables
are held low. In functional mode both are 0.

Revisions
---------

The base RTL is frozen at RTL freeze, declared at commit 8b4f55c (the last RTL change is
eb5ab8c, which took seg_ready off the DMA segment register's clock gate). After freeze an RTL
change needs a reason from a report, a review or a failing test, written in its commit
message. The final revision adds the subarray kind (4), which
the base rejects with FORMAT (section Subarray kind). A subarray expands where the walker
decodes it, into one frame for one or two dimensions and two frames for three, plus a start
offset, and writes no entries, so the depth check counts frames as pushed and the entry
limit stays at 512. The subarray's descriptor encoding is not yet approved in the host
driver interface, so both revisions are delivered. The reference model takes the revision
as an argument, and its default is the base. The final revision reads the base's floorplan
(outline, pins, macros and grid) and must place its macros and pins exactly where the base
has them.
