B3: testbench and mutants after the walker fix
==============================================

``signoff run signoff/dtfe.toml --only lock,design,bench,mutants`` at commit e3a54e7. All
seven runs pass, ``test=timing`` included, in about 12 s of simulation together::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 20 s
    PASS  bench        11 of 11 items passed, 49 s
    PASS  mutants      2 of 2 items passed, 299 s
    figures: bench_lanes=2 bench_vector_commit_cycles=3018 bench_vector_runs=1
    bench_indexed_cycles_per_run=1.02 bench_dma_latency_cycles=5 bench_dma_segments_per_cycle=4

Mutants: 27 of 30 caught over all modules (26 needed) and 19 of 20 in control logic (14
needed), against 24 and 17 in run B2. The directed checks added for the survivors of B2 are
in the commit that precedes this run. The four survivors are listed with their analysis in
the review table's notes.

Before and after the walker's setup change (cycles from the last beat to the completion):

.. list-table::
   :header-rows: 1

   * - type
     - B2
     - B3
     - specification's bound
   * - deep_vectors
     - 18,942
     - 10,761
     - 12,317
   * - deep_vectors_b
     - 10,918
     - 6,399
     - 7,283
   * - vector_of_indexed_structs
     - 346
     - 181
     - 191
   * - vector_of_padded_struct
     - 110
     - 60
     - 71

Not run: coverage, gate-level simulation and every layout check; those come with the first
routed layout.
