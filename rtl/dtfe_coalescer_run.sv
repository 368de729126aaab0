// Carried-run stage of the coalescer: folds one piece a cycle into the run it carries.
module dtfe_coalescer_run
  import dtfe_pkg::*;
#(
  parameter int COUNT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   piece_valid,
  input  logic                   piece_error,
  input  logic                   piece_flush,
  input  logic                   piece_finish,
  input  logic [1:0]             piece_status,
  input  logic [47:0]            piece_base,
  input  logic [23:0]            piece_length,
  input  logic [31:0]            piece_stride,
  input  logic [COUNT_WIDTH-1:0] piece_count,
  input  logic                   piece_single,
  input  logic [26:0]            piece_bytes,
  input  logic [48:0]            piece_far,
  input  logic [48:0]            piece_previous,
  output logic                   hold,            // registered: the output buffer is full
  output logic                   size_error,      // the packed size reaches 2^24 this cycle
  output logic                   finished,        // the finish leaves this cycle
  output run_item_t              run_item,
  input  logic                   run_ready
);

  // CARRIED RUN
  // The next register holds the end of the run while its count is 1 and the expected next
  // base after that, so one compare serves both the merge and the extension. It has a 49th
  // bit because that address can lie just outside the 48-bit range, where a wrapped value
  // would match a real block.
  logic        carried;          // a run is held
  logic        error;            // latched until the finish
  logic [23:0] size;             // packed bytes so far in the commit
  logic        run_single;       // count is 1
  logic [47:0] run_base;
  logic [23:0] run_length;
  logic [31:0] run_stride;
  logic [23:0] run_count;
  logic [23:0] run_position;
  logic [48:0] run_next;

  // COMPARES
  logic        act;
  logic        take;
  logic [48:0] base_wide;
  logic [48:0] run_base_wide;
  logic        same_next;
  logic        same_length;
  logic        same_stride;
  logic        same_previous;
  logic [48:0] difference;
  logic        difference_fits;
  logic [27:0] total;
  logic        too_large;
  logic        merge;
  logic        fold;
  logic        extend;

  assign act = ~hold;
  assign take = act & piece_valid & ~error;
  assign base_wide = {piece_base[47], piece_base};
  assign run_base_wide = {run_base[47], run_base};

  assign same_next = base_wide == run_next;
  assign same_length = piece_length == run_length;
  assign same_stride = piece_stride == run_stride;
  assign same_previous = piece_previous == run_base_wide;
  assign difference = base_wide - run_base_wide;
  assign difference_fits = (&difference[48:31]) | ~(|difference[48:31]);
  assign total = {4'b0, size} + {1'b0, piece_bytes};
  assign too_large = |total[27:24];

  assign merge = carried & run_single & piece_single & same_next;
  assign fold = carried & run_single & same_length & (piece_single ? difference_fits : same_previous);
  assign extend = carried & ~run_single & same_length & same_next & (piece_single | same_stride);

  // NEXT VALUES
  logic [23:0] merged_length;
  logic [23:0] folded_count;
  logic [23:0] extended_count;
  logic [48:0] folded_next;
  logic [48:0] extended_next;

  assign merged_length = run_length + piece_length;
  assign folded_count = 24'(piece_count) + 24'd1;
  assign extended_count = run_count + 24'(piece_count);

  // Next bases after a single block, equal to base + difference and base + stride
  assign folded_next = (base_wide << 1) - run_base_wide;
  assign extended_next = base_wide + {{17{run_stride[31]}}, run_stride};

  logic run_clk;

  dtfe_clock_gate u_run_gate (
    .clk         (clk),
    .enable      (take & ~too_large),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (merge) begin
      run_length <= merged_length;
      run_next <= piece_far;
    end else if (fold) begin
      run_single <= 1'b0;
      run_stride <= piece_single ? difference[31:0] : piece_stride;
      run_count <= folded_count;
      run_next <= piece_single ? folded_next : piece_far;
    end else if (extend) begin
      run_count <= extended_count;
      run_next <= piece_single ? extended_next : piece_far;
    end else begin
      run_single <= piece_single;
      run_base <= piece_base;
      run_length <= piece_length;
      run_stride <= piece_stride;
      run_count <= 24'(piece_count);
      run_position <= size;
      run_next <= piece_far;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      carried <= 1'b0;
      error <= 1'b0;
      size <= '0;
    end else if (act) begin
      if (piece_finish) begin
        carried <= 1'b0;
        error <= 1'b0;
        size <= '0;
      end else if (piece_flush) begin
        carried <= 1'b0;
      end else if (piece_error) begin
        carried <= 1'b0;
        error <= 1'b1;
      end else if (take) begin
        if (too_large) begin
          carried <= 1'b0;
          error <= 1'b1;
        end else begin
          carried <= 1'b1;
          size <= total[23:0];
        end
      end
    end
  end

  assign size_error = take & too_large;
  assign finished = act & piece_finish;

  // OUTPUT ITEM
  logic      write_run;
  run_item_t item;

  assign write_run = (take & ~too_large & carried & ~merge & ~fold & ~extend) | (act & piece_flush & carried);

  always_comb begin
    item = '0;
    if (piece_finish) begin
      item.finish = 1'b1;
      if (piece_status != STATUS_OK) begin
        item.status = piece_status;
      end else if (error) begin
        item.status = STATUS_RANGE;
      end
    end else begin
      item.valid = 1'b1;
      item.run.count = run_count;
      item.run.stride = run_stride;
      item.run.length = run_length;
      item.run.base = run_base;
      item.position = run_position;
    end
  end

  // OUTPUT BUFFER
  // A second entry takes the item that meets a stalled output, so hold comes from a register
  // and never from run_ready.
  logic        output_valid;
  logic        output_finish;
  logic [1:0]  output_status;
  run_t        output_run;
  logic [23:0] output_position;
  logic        spare_valid;
  logic        spare_finish;
  logic [1:0]  spare_status;
  run_t        spare_run;
  logic [23:0] spare_position;
  logic        new_item;
  logic        spare_present;
  logic        drain;

  assign new_item = write_run | finished;
  assign spare_present = spare_valid | spare_finish;
  assign drain = ~(output_valid | output_finish) | run_ready;
  assign hold = spare_present;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      output_finish <= 1'b0;
      spare_valid <= 1'b0;
      spare_finish <= 1'b0;
    end else if (drain) begin
      output_valid <= spare_present ? spare_valid : (new_item & item.valid);
      output_finish <= spare_present ? spare_finish : (new_item & item.finish);
      spare_valid <= 1'b0;
      spare_finish <= 1'b0;
    end else if (new_item) begin
      spare_valid <= item.valid;
      spare_finish <= item.finish;
    end
  end

  logic output_clk;
  logic spare_clk;

  dtfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (drain & (spare_present | new_item)),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  dtfe_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (~drain & new_item),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge output_clk) begin
    output_status <= spare_present ? spare_status : item.status;
    output_run <= spare_present ? spare_run : item.run;
    output_position <= spare_present ? spare_position : item.position;
  end

  always_ff @(posedge spare_clk) begin
    spare_status <= item.status;
    spare_run <= item.run;
    spare_position <= item.position;
  end

  assign run_item.valid = output_valid;
  assign run_item.finish = output_finish;
  assign run_item.status = output_status;
  assign run_item.run = output_run;
  assign run_item.position = output_position;

endmodule
