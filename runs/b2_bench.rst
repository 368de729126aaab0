B2: testbench at two lanes
==========================

``signoff run signoff/dtfe.toml --only lock,design,bench`` at commit 2d35be3. Seven runs; six
passed. The workload's figures::

    figures: bench_lanes=2 bench_vector_commit_cycles=3020 bench_vector_runs=1
    bench_indexed_cycles_per_run=1.02 bench_dma_latency_cycles=5 bench_dma_segments_per_cycle=4

``test=timing`` checks each type's commit cycles against the specification's bound for
nested types and failed on six types (measured against bound): deep_vectors 18,942 > 12,317,
deep_vectors_b 10,918 > 7,283, vector_of_indexed_structs 346 > 191,
indexed_of_padded_struct 162 > 128, vector_of_padded_struct 110 > 71,
contiguous_padded_struct 64 > 59. Cause: the walker keeps only the last child setup, so a
further instance of a child that has itself pushed a frame is set up again, about 14 cycles
where the specification allows one. The run stays in and is listed in ``signoff/pending``.

Mutants, with ``test=timing`` left out of a private copy of the configuration: 24 of 30
caught (26 needed) and 17 of 20 in control logic (14 needed). Survivors: the DMA port's
directory re-ask logic, a walker stack bit, a lane multiplier bit, a clock-gate reset OR,
and the macro enable during reset.
