// Coalescer: merges and folds the lanes' blocks into runs, one piece a cycle.
module dtfe_coalescer
  import dtfe_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      test_enable,
  input  group_t    group_in,
  input  block_t    blocks [LANES],
  output logic      group_ready,
  output run_item_t run_item,
  input  logic      run_ready,
  output logic      abort
);

  localparam int COUNT_WIDTH = $clog2(LANES + 1);

  // GROUP HANDSHAKE
  // Both terms are registers, since group_ready drives every lane's clock gates and the
  // walker's stall.
  logic hold;
  logic several;

  assign group_ready = ~hold & ~several;

  // SPLIT STAGE
  logic                   split_valid;
  logic                   split_finish;
  logic [1:0]             split_status;
  logic                   split_overflow;
  logic [COUNT_WIDTH-1:0] split_count;
  logic [47:0]            split_offset [LANES];
  logic [23:0]            split_length [LANES];
  logic [31:0]            split_stride [1:LANES-1];
  logic [LANES-1:1]       split_fits;
  logic [LANES-1:1]       split_same_length;

  dtfe_coalescer_split #(.COUNT_WIDTH(COUNT_WIDTH)) u_split (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .advance           (group_ready),
    .group_in          (group_in),
    .blocks            (blocks),
    .split_valid       (split_valid),
    .split_finish      (split_finish),
    .split_status      (split_status),
    .split_overflow    (split_overflow),
    .split_count       (split_count),
    .split_offset      (split_offset),
    .split_length      (split_length),
    .split_stride      (split_stride),
    .split_fits        (split_fits),
    .split_same_length (split_same_length)
  );

  // SEQUENCER
  logic                   piece_valid;
  logic                   piece_error;
  logic                   piece_flush;
  logic                   piece_finish;
  logic [1:0]             piece_status;
  logic [47:0]            piece_base;
  logic [23:0]            piece_length;
  logic [31:0]            piece_stride;
  logic [COUNT_WIDTH-1:0] piece_count;
  logic                   piece_single;
  logic [26:0]            piece_bytes;
  logic [48:0]            piece_far;
  logic [48:0]            piece_previous;

  dtfe_coalescer_sequencer #(.COUNT_WIDTH(COUNT_WIDTH)) u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (test_enable),
    .advance           (group_ready),
    .hold              (hold),
    .split_valid       (split_valid),
    .split_finish      (split_finish),
    .split_status      (split_status),
    .split_overflow    (split_overflow),
    .split_count       (split_count),
    .split_offset      (split_offset),
    .split_length      (split_length),
    .split_stride      (split_stride),
    .split_fits        (split_fits),
    .split_same_length (split_same_length),
    .several           (several),
    .piece_valid       (piece_valid),
    .piece_error       (piece_error),
    .piece_flush       (piece_flush),
    .piece_finish      (piece_finish),
    .piece_status      (piece_status),
    .piece_base        (piece_base),
    .piece_length      (piece_length),
    .piece_stride      (piece_stride),
    .piece_count       (piece_count),
    .piece_single      (piece_single),
    .piece_bytes       (piece_bytes),
    .piece_far         (piece_far),
    .piece_previous    (piece_previous)
  );

  // CARRIED RUN
  logic size_error;
  logic finished;

  dtfe_coalescer_run #(.COUNT_WIDTH(COUNT_WIDTH)) u_run (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .piece_valid    (piece_valid),
    .piece_error    (piece_error),
    .piece_flush    (piece_flush),
    .piece_finish   (piece_finish),
    .piece_status   (piece_status),
    .piece_base     (piece_base),
    .piece_length   (piece_length),
    .piece_stride   (piece_stride),
    .piece_count    (piece_count),
    .piece_single   (piece_single),
    .piece_bytes    (piece_bytes),
    .piece_far      (piece_far),
    .piece_previous (piece_previous),
    .hold           (hold),
    .size_error     (size_error),
    .finished       (finished),
    .run_item       (run_item),
    .run_ready      (run_ready)
  );

  // ABORT
  // Raised on the first error and held until the walker's finish is taken. A size error met
  // while a finish is on its way belongs to a commit that the walker has already ended, so it
  // only sets that commit's status. At most three finishes fit between here and the run stage.
  logic       overflow_taken;
  logic       finish_taken;
  logic [1:0] finishes_ahead;

  always_comb begin
    overflow_taken = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      overflow_taken = overflow_taken | blocks[lane].overflow;
    end
    overflow_taken = overflow_taken & group_in.valid & group_ready;
  end

  assign finish_taken = group_ready & group_in.finish;

  always_ff @(posedge clk) begin
    if (reset) begin
      abort <= 1'b0;
      finishes_ahead <= '0;
    end else begin
      if (finish_taken) begin
        abort <= 1'b0;
      end else if (overflow_taken | (size_error & (finishes_ahead == '0))) begin
        abort <= 1'b1;
      end
      finishes_ahead <= finishes_ahead + 2'(finish_taken) - 2'(finished);
    end
  end

endmodule
