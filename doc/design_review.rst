Datatype flattening engine: design review
=========================================

The plan was reviewed twice before design work, each time by reviewers who had no part in
it and worked concrete cases through it. The first review found R1 to R20, the second S1 to
S6. The final revision's part of the plan, the subarray constructor, had a review of its own
with the base's specification at hand, which found F1 to F6. The DMA ports' run-count check,
which later stopped reading the handle directory, had a review of the changed RTL with the
specification, which found D1 to D3. D3 is fixed in the RTL and every other finding in the
specification. The table gives the failing case, its severity, the fix and the test or
run that covers it.

Bench runs are named by the plusargs of the top testbench (``+test=workload``,
``+test=resets``, ``+test=review``, ``+test=errors``, ``+test=cases2``, ``+test=timing``,
``+test=stress``). Results name the run of record: bench run B3 is the sign-off command's
bench check at commit e3a54e7, where all seven runs passed. Model tests are named by their place in the model's
test file, and a parametrized test with a case name runs that case of the project's type
cases. Runs of the flow are named by their record. 

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 25 7

   * - 
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - Commit a 4-run type A and keep it, then commit, use and invalidate a 100-run type over
       and over. A ring reclaimed in commit order keeps its tail on A, and after 21 rounds
       every commit fails as full with 2,044 runs free.
     - serious
     - The ring is replaced by a map of 256 chunks of 8 runs in flops. A commit starts at
       the largest free span.
     - ``+test=review`` (over 2,048 runs pass around a long-lived type with no false FULL);
       tests/test_model.py::test_long_lived_type_does_not_block_the_cache
     - passed in bench run B3 and the model tests
   * - R2
     - Commit X, Y, Z as handles 0, 1, 2, invalidate 1, and commit W, which takes handle 1
       and rewrites its link in the chain. Invalidating 0 then moves the tail past Z's live
       runs, and later commits overwrite them with no error.
     - serious
     - No chain. Chunks are freed per handle once every read issued before the invalidation
       has left the banks.
     - ``+test=review`` (invalidate a middle handle, re-commit into it, invalidate the
       oldest, read back every valid type);
       tests/test_model.py::test_reused_middle_handle_keeps_every_valid_type
     - passed in bench run B3 and the model tests
   * - R3
     - Port 0 caches handle 3 (runs 0 to 9). Handle 3 is invalidated and re-committed with
       4 runs elsewhere. Request (3, 2) reads the old run and (3, 5) passes the stale count.
     - serious
     - Commits and invalidations broadcast their handle, and the ports drop a matching
       entry. Each port checks the run start's owner.
     - ``+test=review`` (that sequence on every port);
       tests/test_model.py::test_reused_handle_serves_its_new_runs
     - passed in bench run B3 and the model tests
   * - R4
     - The APB slave raises the request to invalidate handle 37, and ``presetn`` asserts
       1 ns later and clears the data register. The core sees the request and invalidates
       handle 0. In the other direction a read returns reset values with OKAY.
     - serious
     - The command and data registers at both ends of the crossing have no reset and load
       only as the request rises.
     - ``+test=resets`` (``presetn`` in each of the first three ``clk`` cycles after the
       request rises, ``rst_n`` during the acknowledge)
     - passed in bench run B3
   * - R5
     - Port 2 holds a segment under backpressure behind a closed clock gate when ``rst_n``
       asserts. No edge reaches the register and ``seg_valid`` is still 1 after the reset.
       Lane valid bits do the same and put phantom blocks into the next commit.
     - serious
     - The clock-gate wrapper ORs the synchronized reset into its enable. The minimum reset
       length is given in cycles of a running clock.
     - ``+test=resets`` (reset in mid-traffic with outputs held by backpressure, first
       transfer after the reset checked)
     - passed in bench run B3
   * - R6
     - A 2^24-byte contiguous type stores run length 0. A column of a 65,536 x 65,536
       double matrix wraps the 32-bit running displacement at i = 32,768 and lands 32 GiB
       low. A byte stride of 2^32 truncates to 0 and folds every block onto one address.
     - serious
     - A packed size of 2^24 or more is RANGE. Accumulated values are 48 bits with
       per-lane bases. A fold needs a difference that fits a signed 32-bit stride. A 48-bit
       overflow is RANGE.
     - tests/test_model.py::test_case_folding with contiguous_block_of_2_to_the_24,
       packed_size_of_2_to_the_24, column_of_a_65536_square_double_matrix,
       byte_stride_of_2_to_the_32 and offset_beyond_48_bits;
       tests/test_model.py::test_column_reaches_beyond_4_gib_without_wrapping;
       tests/test_model.py::test_difference_of_2_to_the_31_starts_a_new_piece;
       ``+test=errors`` and ``+test=cases2`` (the same cases on the RTL)
     - passed in bench run B3 and the model tests
   * - R7
     - A struct of an int at byte 0 and a vector at byte 8 needs two children and a byte
       displacement that is no multiple of the child extent. An indexed type with its own
       length per block (a lower triangle) has nowhere to keep the lengths.
     - serious
     - Struct member entries (child, block length, byte displacement) and 64-bit list slots
       with lengths for indexed nodes.
     - tests/test_model.py::test_case_flattening with struct_int_and_vector and
       indexed_lower_triangle; ``+test=cases2``
     - passed in bench run B3 and the model tests
   * - R8
     - vector(2, 2, 4, column) over an 8 x 8 double matrix should give columns 0, 1, 4 and
       5. A single byte stride gives 0 and 4 and two columns past the matrix.
     - serious
     - Two increments in the frame (within a block, between blocks) and the dense flag for
       children that are one block.
     - tests/test_model.py::test_case_flattening with matrix_columns_0_1_4_5;
       ``+test=cases2``
     - passed in bench run B3 and the model tests
   * - R9
     - The row strip has 5,334 um2 free but only about 1,500 um2 of bank cells belong
       there, so the band carries 77 to 81% in the base and up to 89% in the final
       revision. Channels at the stock 2-um halo were full and the row had 2.7 um of slack.
     - serious
     - DMA port block at the east edge, channels sized to their contents with 1-um halos,
       run-start stacks back to back, a two-region ledger, and the band's routability shown
       at placement before RTL freeze.
     - trial placement run (ledger, congestion map and legalization displacement in its
       record)
     - run P3: band 72.6%, row strip 67.9%; the router's estimate says it will route
   * - R10
     - A port's first request for a handle misses its cached entry. With the directory read
       and a bus register in the row, the first segment came in cycle 8. A register part-way
       along the bus also merges two banks' data in one cycle.
     - serious
     - No register on the bus, the run FIFO bypassed when empty, and the first chunk of
       every handle in flops. The ports read no directory (S2), and the first segment comes
       5 cycles after every request.
     - ``+test=workload`` (``FIGURE dma_latency_cycles`` over first requests, which miss,
       and repeats, which hit)
     - passed in bench run B3: latency 5
   * - R11
     - Only M6 runs east over the macros, since M5 and M7 are vertical and M1 to M4 are
       blocked. The plan asked 890 tracks of 1,312, and about 110% with stock straps and
       routing adjustments.
     - serious
     - M6 is kept free of straps over the row, the writer's bus and the request lines run in
       the band, and the floorplan keeps a track ledger by layer.
     - trial global route (M6 usage over the row in its record)
     - run P2: at most 923 M6 nets across one row column, 1,210 free tracks
   * - R12
     - At seven lanes the plan's 50 cycles of commit overhead miss the locked vector goal
       (908 x 7 / 6000 = 1.059).
     - minor
     - At most 40 cycles from the last beat to the completion, itemized by stage.
     - ``+test=workload`` (``FIGURE vector_commit_cycles`` at the package's six lanes). Seven
       lanes are not run on the RTL, and the specification derives 1.048 for them.
     - passed in bench run B3 at two lanes (1.006 a lane-block); seven lanes not run
   * - R13
     - Four directory misses at once wait up to 3 cycles for the one directory port.
     - minor
     - The ports read no directory (S2), so no request waits for it.
     - ``+test=review`` (four ports miss at once)
     - passed in bench run B3
   * - R14
     - The kit's SRAM models OR a write into the old word and start at X, so handle reuse
       and wrap fail in simulation.
     - minor
     - The testbench uses the project's write-replace model behind each SRAM wrapper.
     - every bench run, ``+test=review`` in particular (runs rewritten after reuse)
     - passed in bench run B3
   * - R15
     - A freed slot could be rewritten while a read of it retries after losing arbitration.
     - minor
     - The owner check, and chunks freed only after the reads in flight have drained.
     - ``+test=review`` (invalidate under bank conflicts and re-commit at once)
     - passed in bench run B3
   * - R16
     - In the final revision a subarray at level 15 needs 18 frames, and expansion can pass
       512 entries.
     - minor
     - Depth and entry count are checked after expansion. F2 and F6 later replaced this:
       a subarray takes one frame, or two for three dimensions, counted as pushed, and
       writes no entries.
     - tests/test_model.py::test_three_dimensions_take_two_frames; in the base,
       tests/test_model.py::test_case_flattening with subarray_in_the_base_revision
       (FORMAT); the final bench's ``+test=subarray`` (depth pairs at frames 15 to 17)
     - passed in the model tests and in bench run B6
   * - R17
     - A 2-bit kind leaves no code with which the base can reject the subarray.
     - minor
     - A 3-bit kind. Unused codes and spare bits must be zero.
     - tests/test_model.py::test_case_flattening with kind_5, kind_5_child,
       subarray_in_the_base_revision, spare_node_bit, spare_member_bit, spare_slot_bit and
       per_block_flag_on_a_vector; ``+test=errors``
     - passed in bench run B3 and the model tests
   * - R18
     - Folding within a group makes the run list depend on ``LANES``, so a model that folds
       block by block disagrees with the RTL.
     - minor
     - The model folds by groups exactly as the RTL does, and the indexed bench type is
       defined by its run count.
     - tests/test_model.py::test_folding_follows_the_lane_groups;
       tests/test_model.py::test_case_folding (two to seven lanes); ``+test=workload``
       (``FIGURE indexed_cycles_per_run``)
     - passed in bench run B3 and the model tests
   * - R19
     - At seven lanes a group can need list elements from three entries, which one read of
       two entries cannot give.
     - minor
     - A carry register of four displacements in the list reader.
     - tests/test_model.py::test_irregular_indexed_type_gives_one_run_a_block (two to seven
       lanes); ``+test=workload`` at six lanes. Seven lanes are not run on the RTL.
     - model tests passed at two to seven lanes; bench run B3 at two lanes
   * - R20
     - Nine chains cannot balance within one flop across two clocks.
     - minor
     - Chains are balanced per clock: eight on ``clk``, one on ``pclk``.
     - scan shift simulation through every chain (planned); the floorplan and scan check in
       CI (chain lengths)
     - chain lengths held by the floorplan check in CI; the shift simulation is not written yet
   * - S1
     - Dense meant one contiguous block per instance, which a struct of a 4-byte and a
       1-byte member (extent 8) satisfies. A vector of such structs then went to the lanes
       in blocks of m*8 bytes, so the padding was packed and every position after it was
       wrong.
     - serious
     - Dense now means one block at displacement zero whose length equals the extent.
       Padded types are walked instance by instance.
     - tests/test_model.py::test_case_flattening with contiguous_padded_struct,
       vector_of_padded_struct and vector_of_dense_struct; ``+test=cases2``
     - passed in bench run B3 and the model tests
   * - S2
     - After a commit's broadcast every port misses its cached entry. Four ports that miss at
       once waited for the directory before the bank read, and the last saw up to 9 cycles
       on a request that the DMA engines count as free of conflict.
     - serious
     - The first chunk of every handle is kept in flops, so the bank read starts without the
       directory. The run count is not read: a run past it lies in a free chunk, in another
       owner's chunk or in a fill of count 0 that the run writer puts into the unused slots
       of the last chunk, and the port checks the chunk's free bit and the bank word.
     - ``+test=review`` (four ports ask for a new handle at once, and bursts of two to four);
       ``+test=workload`` (requests five and two edges before a completion, beside an
       invalidation, and a new handle on every request; ``FIGURE dma_latency_cycles``)
     - passed in bench run B7: 5 cycles on every request
   * - S3
     - A request is looked up and then stalls on bank conflicts. Its handle is invalidated
       and re-committed, and the stalled request reads the new type's run at its old index,
       whose owner matches, and returns a wrong run.
     - serious
     - The invalidation broadcast turns every accepted request for the handle that has not
       read its bank into an error segment.
     - ``+test=review`` (invalidate and re-commit while requests for the handle are held by
       bank conflicts)
     - passed in bench run B3
   * - S4
     - Two nested vectors of 2^24-1 instances over an empty child push 2^48 empty frames, so
       the commit never ends in practice.
     - serious
     - The walker marks empty nodes in a 512-bit flag array and skips their later instances
       and the rest of the frame. A limit of 2^30 steps ends any walk with RANGE.
     - tests/test_model.py::test_nested_vectors_over_an_empty_child_finish_at_once;
       tests/test_model.py::test_empty_member_does_not_hide_the_next_member;
       tests/test_model.py::test_empty_child_skips_the_rest_of_its_frame_without_reading_it;
       tests/test_model.py::test_step_limit_ends_a_walk_of_many_zero_length_groups;
       ``+test=cases2`` (the nested empty type, with its cycle count)
     - passed in bench run B3 and the model tests; the step limit itself is not simulated
   * - S5
     - The plan did not say how a commit's handle is chosen. Named by the command processor,
       it could be a handle that was still valid or still freeing its chunks, and the commit
       would overwrite that directory entry while ports read it.
     - serious
     - The engine chooses the handle: the lowest one that is not valid, once no
       invalidation is still freeing chunks. ``desc_done_handle`` reports it.
     - ``+test=review`` (reported handles against the model's, right after invalidations
       too); tests/test_model.py::test_full_when_no_handle_is_free
     - passed in bench run B3 and the model tests
   * - S6
     - The reset synchronizer's output asserted asynchronously. A reset that fell near an edge
       reached one register's reset or clock-gate enable in time and missed another's, so a
       pointer cleared while its valid bit stayed.
     - serious
     - Two more plain stages after each reset synchronizer, so that assertion also reaches
       the logic on a clock edge.
     - ``+test=resets`` (both resets at random phases and at their minimum length, from a
       random start state); the sign-off clock-domain crossing check
     - passed in bench run B3; the sign-off crossing check passed on the routed layout (run S3)
   * - F1
     - Entries are not self-typed. A base struct root whose member at entry 1 names child 4
       has 4 in bits 2:0, and a pass over the beats that took it for a subarray node would
       read a count of 0 and end with FORMAT a descriptor that the base commits. An indexed
       list (4, 9, 17, 30) does the same.
     - serious
     - A subarray is expanded only where the walker decodes a node it reached through the
       tree, with no pass over the beats and no write to the node buffer.
     - tests/test_model.py::test_entries_with_a_4_in_bits_2_to_0_are_never_nodes;
       tests/test_model.py::test_base_cases_give_the_same_runs_in_the_final_revision (every
       type case, two to seven lanes);
       tests/test_model.py::test_random_base_types_give_the_same_runs_in_the_final_revision;
       the final bench's ``+test=subarray`` (four such base descriptors commit OK with the
       base's runs), and its ``errors``, ``cases2`` and ``timing`` runs over every base type
     - passed in the model tests and in bench run B6
   * - F2
     - C order, dense doubles, sizes (2100, 900), subsizes (2100, 100). With one vector level
       of block length 1 for each dimension every row is its own frame, and the next row's
       first piece never folds into it, so the commit writes 2,100 runs and ends FULL on an
       empty cache after about 109,000 cycles. A 3-D subarray took 4 frames.
     - serious
     - The innermost dimension is the block length of a vector over the element. One or two
       dimensions take one frame and three take two.
     - tests/test_model.py::test_wide_matrix_rows_fold_to_one_run_within_the_bound (one run,
       bound of 1,114 cycles at two lanes);
       tests/test_model.py::test_three_dimensions_take_two_frames (3-D at frame 15 commits,
       at frame 16 FORMAT); the final bench's ``+test=subarray`` (one run in 1,080 cycles
       against the bound's 1,114, and three depth pairs)
     - passed in the model tests and in bench run B6
   * - F3
     - A contiguous root of 2 over a subarray of doubles, sizes (4, 4), subsizes (2, 2),
       extent field 16. MPI gives (0, 16), (32, 16), (16, 16), (48, 16), and an extent
       rewritten to 128 by the engine put the second corner at 128 and 160.
     - serious
     - The host's extent field stands and the engine never rewrites it.
     - tests/test_model.py::test_resized_subarray_keeps_its_extent (two to seven lanes);
       the final bench's ``+test=subarray`` (its segments against the four blocks above)
     - passed in the model tests and in bench run B6
   * - F4
     - A root subarray of a 2048 x 2048 double array (extent 2^25 bytes), subsizes (16, 16)
       at starts (1000, 1000), got RANGE from a check of its own extent, which nothing reads.
       A 1024^3 double array at start (1023, 0, 0) has a start offset over 2^32.
     - serious
     - The start offset is a 48-bit addition to the instance base, and an extent is checked
       only where a parent multiplies by it.
     - tests/test_model.py::test_large_root_arrays_commit (both arrays, with their runs);
       the final bench's ``+test=subarray`` (both arrays commit OK, and the 2048 x 2048
       corner gives its 16 blocks)
     - passed in the model tests and in bench run B6
   * - F5
     - Both full flows at half the threads each, with views and netlist simulations, take
       about 120 minutes on every landing, against the requirements' aim of 30.
     - serious
     - The aim stays 30 minutes. Both flows run side by side with the bench and mutants, and
       views and netlist simulations move to ``make signoff``.
     - CI's stage times for both revisions, in the README
     - measured in a CI run on a clean clone (commit 60ac7cb): 64 minutes with both
       flows side by side, over the aim of 30 and within the limit of 180; the flows, the
       early checks and the routed-layout checks under load set the time
   * - F6
     - Expansion entries appended after a descriptor of 286 entries could pass 512.
     - minor
     - No entries are written (the fix of F1).
     - tests/test_model.py::test_subarrays_fill_the_512_entries_without_expansion_entries
       (127 subarrays in a descriptor of 512 entries commit); the same type in the final
       bench's ``+test=subarray``
     - passed in the model tests and in bench run B6
   * - D1
     - A one-run type completes while a port reads another type's run on bank 5. The fill
       of the last chunk writes banks 1 to 7 in the completion cycle and takes bank 5 from
       the port, whose first segment comes after 6 cycles.
     - minor
     - The fill is a write of the run writer, which wins the bank, so the lost cycle is a
       bank conflict. The interface's shared-resource table says that the completion
       writes every bank after the last run's.
     - none: the latency cases of ``+test=workload`` are placed clear of the fill
     - not run
   * - D2
     - A request for a handle that is not valid gets its error segment after 4 cycles, where
       the text gave 5 for every request.
     - minor
     - The specification gives 5 cycles for a first segment, at most 5 for an error segment
       and 4 when the handle is not valid at the queue head.
     - none
     - not run
   * - D3
     - A request taken after an invalidation's broadcast cycle, and before the INVALIDATE
       access completes, carries no mark. Held in the queue by ``seg_ready`` until a new
       commit takes the same handle, it is looked up at the head only then and returns the
       new type's run, which the interface forbids.
     - serious
     - The pin register reads the handle's valid bit, and a request whose handle is not
       valid in the cycle after it is taken enters the queue marked for an error segment.
     - ``+test=review`` (a request taken at each clk edge of an INVALIDATE, answered after a
       new commit takes the handle)
     - passed in bench run B8 on both revisions

Surviving mutants
-----------------

The mutant check runs in ``make bench`` on each revision. Bench run B8 is its run at commit
a80a0a8 on both revisions, with the first draw, and the check alone with the second
(``--seed 2``). Mutant numbers below are those of the draw's own table. Both draws gave the
same figures and survivors as in bench run B7 (commit 475f08e).

.. list-table::
   :header-rows: 1

   * - run
     - draw
     - all modules
     - control logic
     - survivors
   * - B8 (base)
     - first
     - 28 of 30
     - 17 of 20
     - 13, 30, 91, 107, 110
   * - B8 (base)
     - second
     - 27 of 30
     - 19 of 20
     - 4, 8, 24, 93
   * - B8 (final revision)
     - first
     - 28 of 30
     - 18 of 20
     - 13, 31, 91, 109
   * - B8 (final revision)
     - second
     - 27 of 30
     - 18 of 20
     - 4, 9, 25, 93, 109

The final revision's numbers differ from the base's because its patch adds expressions.
Survivors are matched across revisions by place and change.

Traced survivors
~~~~~~~~~~~~~~~~

We traced these by hand to a change that no port shows, or that only moves a wait the
specification leaves open:

* the reset term of one lane stage's clock gate (13): every synchronized reset is at least two
  edges long and the stage clears in the first of them;
* the run macros' enable during the first reset edge (30, 31 in the final revision): one word
  may be written to a free chunk, which the next commit rewrites or which only error segments
  can reach;
* the invalidator's exit after a handle with no runs, when a commit allocates in the same cycle
  (91): the next commit or invalidation starts one cycle later;
* the walker multiplier's reset value (4 of the second draw): one stray product-done pulse two
  cycles after reset, while the walker is idle;
* the allocator's settle bit (24 of the base's second draw, 25 of the final revision's): seen
  only when a commit reaches the run writer within a few cycles of a free, and the interface
  lets such a commit count the freed space or not;
* bit 4 of the run writer's capacity (8 of the base's second draw, 9 of the final revision's):
  the flipped capacity differs from the true one only by 0 or 16, and in a script that
  enumerated every span length from 0 to 256 chunks its "no capacity left" test fired at the
  same write. That is a short enumeration, not a proof;
* the struct test of the walker's node build where it feeds only the chained entry address (109
  of the final revision's second draw): that address reaches the node buffer only while a
  chained read is asked for, which a struct never asks. This rests on reading the RTL.

The walker's group flag (107, and 109 of the final revision's first draw) is held at 0 where a
dense struct member issues its block (``group_productive`` in ``dtfe_walker``). The flag is
read only through ``pop_productive``, and that only in a cycle that pops, where it marks the
node empty, sets the parent's productive bit and starts the parent's next read. A dense member
never pops in the cycle of its group. The same cycle sets the frame's own productive bit, which
the mutant leaves alone, so every later pop of the frame sees the same value and no status, run
or cycle count changes. No test can separate the two. This rests on reading the RTL, not on a
proof.

The node buffer's access term held at 1 (110) enables the four macros in every cycle outside
test mode. Two things change:

* In cycles with no read or write, the macros read the row of the walker's idle address. The
  walker takes node buffer data only while its read queue is valid, and the queue takes the
  macro output only in the cycle after a read that the walker asked for, when both designs give
  the same data.
* In the first edge of a core reset, a write that the ingest had already registered is carried
  out, into a row of the interrupted commit. The next commit writes its own rows before its
  walk starts, and a row past its beats holds older data in any case, which the walker never
  uses.

The bench's reset runs, which reset in mid-commit, pass with this mutant. The trace rests on
reading the RTL and on those runs, not on a proof.

The fill condition of the run writer with its status test held at 1 (93 of the second draw on
both revisions) also fills the last chunk after a failed commit. Those slots lie in chunks that
the failed commit leaves free, where a request gets an error segment from the free bit, and the
next commit that takes the chunk writes them again. The extra writes take banks from the ports
for one cycle, which is a bank conflict. This rests on reading the RTL only.

Survivors answered by tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These bench checks were added for survivors that a port could show, and stay in the bench:

* The bank-5 round-robin pointer is caught by a fairness check on all eight banks.
* The allocator's span tree node is caught by the fragmentation run (``+test=fragment``). It
  fills the cache, frees every other type, refills against the bench's own free-span model
  and sweeps a one-chunk hole across every chunk.
* The invalidate flag of the port broadcast held at 0 turns no stalled request into an error
  segment. ``+test=review`` invalidates a handle under stalled requests and commits it again
  with a 16-run type, so the stalled requests would return the new type's runs.
* The struct test of the walker's node build held at 0 makes a struct read the entry named
  by its child field as a node, although a struct ignores that field. The type case
  ``struct_with_an_unused_child_field``, whose child field names its second member, must
  commit with OK in ``+test=cases2`` and ``+test=timing``.
* The entry test of the walker's read after a pop held at 1 (108 of the second draw) lets a
  struct read its next member from past the entry count and walk on with whatever the row
  holds. The type case ``member_list_past_the_entries_after_a_pop`` ends its member list
  with a member over a vector of bytes, so the pop asks for that entry, and
  ``+test=errors`` expects FORMAT. The mutant commits it with OK. Without this case the base's
  second draw read 18 of 20.

Two traces of earlier draws concerned the directory entry that each DMA port cached (the
directory fill condition of a port's cached handle, and the returning-entry hit in the queue
head's count check). The ports no longer read the directory, so both are gone. The check in
``+test=review`` that every port asks once for a valid handle and seven times for the handle
that a commit is about to take, with the completion shifted over eight cycles, stays.
