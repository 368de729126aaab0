// DMA segment port: looks up a request, reads its run from the banks and expands it into segments.
module dtfe_dma_port
  import dtfe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // REQUESTS
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [7:0]  req_handle,
  input  logic [10:0] req_run,

  // SEGMENTS
  output logic        seg_valid,
  input  logic        seg_ready,
  output segment_t    seg_data,
  output logic        seg_last,
  output logic        seg_error,

  // HANDLE LOOKUP
  output logic [7:0]  lookup_handle,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_first_chunk,

  // DIRECTORY
  output logic        dir_request,
  output logic [7:0]  dir_handle,
  input  logic        dir_grant,
  input  logic        dir_return,
  /* verilator lint_off UNUSEDSIGNAL */
  input  directory_t  dir_data,          // run count only
  /* verilator lint_on UNUSEDSIGNAL */

  // BANK READS
  output logic        rd_request,
  output logic [2:0]  rd_bank,
  output logic [7:0]  rd_row,
  input  logic        rd_grant,
  input  logic        bus_valid,
  input  run_t        bus_run,
  input  run_start_t  bus_start,

  // BROADCASTS
  input  logic        bcast_valid,
  input  logic [7:0]  bcast_handle,
  input  logic        bcast_invalidate
);

  localparam int TAGS = RUN_FIFO_DEPTH;

  logic invalidate;

  assign invalidate = bcast_valid & bcast_invalidate;

  // REQUEST REGISTER
  logic        head_valid;
  logic [7:0]  head_handle;
  logic [10:0] head_run;
  logic        head_killed;
  logic        head_advance;
  logic        pin_valid;
  logic [7:0]  pin_handle;

  dtfe_dma_port_request u_request (
    .clk               (clk),
    .reset             (reset),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_handle        (req_handle),
    .req_run           (req_run),
    .invalidate        (invalidate),
    .invalidate_handle (bcast_handle),
    .pop               (head_advance),
    .head_valid        (head_valid),
    .head_handle       (head_handle),
    .head_run          (head_run),
    .head_killed       (head_killed),
    .pin_valid         (pin_valid),
    .pin_handle        (pin_handle)
  );

  assign lookup_handle = head_handle;

  // CACHED DIRECTORY ENTRY AND DIRECTORY TRANSACTION
  logic        cache_valid;
  logic [7:0]  cache_handle;
  logic [11:0] cache_count;
  logic        transaction_wait;     // granted last cycle, data returns now
  logic        transaction_blocked;  // a broadcast of its handle came with the grant
  logic [7:0]  transaction_handle;
  logic        transaction_fill;

  assign transaction_fill = transaction_wait & dir_return & ~transaction_blocked
                          & ~(bcast_valid & (bcast_handle == transaction_handle));

  // Resolves the run count check of one entry from the cache or the returning entry.
  function automatic logic [1:0] check(input logic [7:0] handle, input logic [10:0] run);
    logic        cache_hit;
    logic        return_hit;
    logic [11:0] count;
    cache_hit = cache_valid & (cache_handle == handle);
    return_hit = transaction_fill & (transaction_handle == handle);
    count = return_hit ? dir_data.run_count : cache_count;
    // resolved, run past the count
    return {cache_hit | return_hit, {1'b0, run} >= count};
  endfunction

  // An entry still needs a directory read when neither the cache nor a read under way covers it.
  function automatic logic uncovered(input logic [7:0] handle);
    logic cache_hit;
    logic returning;
    logic asking;
    cache_hit = cache_valid & (cache_handle == handle);
    returning = transaction_wait & ~transaction_blocked & (transaction_handle == handle);
    asking = dir_request & (dir_handle == handle);
    return ~cache_hit & ~returning & ~asking;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      cache_valid <= 1'b0;
      cache_handle <= 8'd0;
      cache_count <= 12'd0;
    end else if (transaction_fill) begin
      cache_valid <= 1'b1;
      cache_handle <= transaction_handle;
      cache_count <= dir_data.run_count;
    end else if (bcast_valid && bcast_handle == cache_handle) begin
      cache_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      transaction_wait <= 1'b0;
      transaction_blocked <= 1'b0;
      transaction_handle <= 8'd0;
    end else begin
      transaction_wait <= dir_request & dir_grant;
      transaction_blocked <= bcast_valid & (bcast_handle == dir_handle);
      if (dir_request && dir_grant) begin
        transaction_handle <= dir_handle;
      end
    end
  end

  // INDEX REGISTER
  logic        index_valid;
  logic [7:0]  index_handle;
  logic [10:0] index_run;
  logic [2:0]  index_bank;
  logic [7:0]  index_row;
  logic        index_error;
  logic        index_pending;
  logic        index_leave;
  logic        tag_room;

  logic [1:0]  head_check;
  logic        head_kill;
  logic        head_error;
  logic        head_pending;

  always_comb begin
    head_check = check(head_handle, head_run);
  end

  assign head_kill = head_killed | (invalidate & (bcast_handle == head_handle));
  assign head_error = ~lookup_valid | head_kill | (head_check[1] & head_check[0]);
  assign head_pending = ~head_error & ~head_check[1];

  logic [1:0]  index_check;
  logic        index_kill;
  logic        index_error_now;
  logic        index_pending_now;

  always_comb begin
    index_check = check(index_handle, index_run);
  end

  assign index_kill = invalidate & (bcast_handle == index_handle);
  assign index_error_now = index_error | index_kill | (index_pending & index_check[1] & index_check[0]);
  assign index_pending_now = index_pending & ~index_kill & ~index_check[1];

  assign rd_request = index_valid & ~index_error & tag_room;
  assign rd_bank = index_bank;
  assign rd_row = index_row;
  assign index_leave = index_valid & tag_room & (index_error | rd_grant);
  assign head_advance = head_valid & (~index_valid | index_leave);

  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b0;
      index_handle <= 8'd0;
      index_run <= 11'd0;
      index_bank <= 3'd0;
      index_row <= 8'd0;
      index_error <= 1'b0;
      index_pending <= 1'b0;
    end else if (head_advance) begin
      index_valid <= 1'b1;
      index_handle <= head_handle;
      index_run <= head_run;
      index_bank <= head_run[2:0];
      index_row <= lookup_first_chunk + head_run[10:3];
      index_error <= head_error;
      index_pending <= head_pending;
    end else begin
      index_valid <= index_valid & ~index_leave;
      index_error <= index_error_now;
      index_pending <= index_pending_now;
    end
  end

  // REQUESTS BETWEEN THE BANK READ AND THE SEGMENT REGISTER
  // A shifting queue, oldest in entry 0. An invalidation still marks an entry whose count
  // check waits for the directory, because the directory may by then hold the next commit.
  // The entry taken into the segment register leaves one cycle later, so that the late
  // bus valid and seg_ready never reach the shift selects.
  logic [TAGS-1:0] tag_valid;
  logic [7:0]      tag_handle [TAGS];
  logic [10:0]     tag_run [TAGS];
  logic [TAGS-1:0] tag_read;
  logic [TAGS-1:0] tag_pending;
  logic [TAGS-1:0] tag_error;
  logic            tag_take;
  logic            tag_consumed;          // entry 0 is already in the segment register

  logic [TAGS-1:0] tag_needs_read;
  logic [TAGS-1:0] next_valid;
  logic [7:0]      next_handle [TAGS];
  logic [10:0]     next_run [TAGS];
  logic [TAGS-1:0] next_read;
  logic [TAGS-1:0] next_pending;
  logic [TAGS-1:0] next_error;
  logic [2:0]      tag_count;

  assign tag_room = ~tag_valid[TAGS-1];

  always_comb begin
    // Resolve and mark
    for (int i = 0; i < TAGS; i++) begin
      logic [1:0] tag_check;
      logic       tag_kill;
      tag_check = check(tag_handle[i], tag_run[i]);
      tag_kill = tag_pending[i] & invalidate & (bcast_handle == tag_handle[i]);
      next_valid[i] = tag_valid[i];
      next_handle[i] = tag_handle[i];
      next_run[i] = tag_run[i];
      next_read[i] = tag_read[i];
      next_error[i] = tag_error[i] | tag_kill | (tag_pending[i] & tag_check[1] & tag_check[0]);
      next_pending[i] = tag_pending[i] & ~tag_kill & ~tag_check[1];
      tag_needs_read[i] = tag_valid[i] & tag_pending[i] & uncovered(tag_handle[i]);
    end

    // Drop the entry taken last cycle
    if (tag_consumed) begin
      for (int i = 0; i < TAGS - 1; i++) begin
        next_valid[i] = next_valid[i + 1];
        next_handle[i] = next_handle[i + 1];
        next_run[i] = next_run[i + 1];
        next_read[i] = next_read[i + 1];
        next_error[i] = next_error[i + 1];
        next_pending[i] = next_pending[i + 1];
      end
      next_valid[TAGS - 1] = 1'b0;
    end

    // Append the request leaving the index register
    tag_count = 3'd0;
    for (int i = 0; i < TAGS; i++) begin
      tag_count = tag_count + 3'(next_valid[i]);
    end
    for (int i = 0; i < TAGS; i++) begin
      if (index_leave && 3'(i) == tag_count) begin
        next_valid[i] = 1'b1;
        next_handle[i] = index_handle;
        next_run[i] = index_run;
        next_read[i] = ~index_error;
        next_error[i] = index_error_now;
        next_pending[i] = index_pending_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_consumed <= 1'b0;
    end else begin
      tag_consumed <= tag_take;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
      tag_read <= '0;
      tag_pending <= '0;
      tag_error <= '0;
      for (int i = 0; i < TAGS; i++) begin
        tag_handle[i] <= 8'd0;
        tag_run[i] <= 11'd0;
      end
    end else begin
      tag_valid <= next_valid;
      tag_handle <= next_handle;
      tag_run <= next_run;
      tag_read <= next_read;
      tag_pending <= next_pending;
      tag_error <= next_error;
    end
  end

  // DIRECTORY REQUEST
  // Registered, and held until granted. The oldest entry that still needs a read goes
  // first, down to the pin register, so that a miss is answered before its bank data.
  logic       index_needs_read;
  logic       head_needs_read;
  logic       pin_needs_read;
  logic       next_request;
  logic [7:0] next_handle_request;

  always_comb begin
    index_needs_read = index_valid & index_pending & uncovered(index_handle);
    head_needs_read = head_valid & ~head_killed & uncovered(head_handle);
    pin_needs_read = pin_valid & uncovered(pin_handle);
  end

  always_comb begin
    next_request = 1'b0;
    next_handle_request = pin_handle;
    if (pin_needs_read) begin
      next_request = 1'b1;
    end
    if (head_needs_read) begin
      next_request = 1'b1;
      next_handle_request = head_handle;
    end
    if (index_needs_read) begin
      next_request = 1'b1;
      next_handle_request = index_handle;
    end
    for (int i = TAGS - 1; i >= 0; i--) begin
      if (tag_needs_read[i]) begin
        next_request = 1'b1;
        next_handle_request = tag_handle[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dir_request <= 1'b0;
      dir_handle <= 8'd0;
    end else if (!dir_request || dir_grant) begin
      dir_request <= next_request;
      dir_handle <= next_handle_request;
    end
  end

  // RUN FIFO
  logic [2:0]  reads_in_flight;
  logic        fifo_empty;
  run_t        fifo_run;
  run_start_t  fifo_start;
  logic        fifo_pop;
  logic        bus_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      reads_in_flight <= 3'd0;
    end else begin
      reads_in_flight <= reads_in_flight + 3'(rd_request & rd_grant) - 3'(bus_valid);
    end
  end

  dtfe_dma_port_fifo u_fifo (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .expect_data (reads_in_flight != 3'd0),
    .push        (bus_valid & ~bus_take),
    .push_run    (bus_run),
    .push_start  (bus_start),
    .pop         (fifo_pop),
    .empty       (fifo_empty),
    .head_run    (fifo_run),
    .head_start  (fifo_start)
  );

  // SEGMENT REGISTER
  logic       oldest_valid;
  logic       oldest_read;
  logic       oldest_pending;
  logic       oldest_error;
  logic [7:0] oldest_handle;

  assign oldest_valid = tag_consumed ? tag_valid[1] : tag_valid[0];
  assign oldest_read = tag_consumed ? tag_read[1] : tag_read[0];
  assign oldest_pending = tag_consumed ? tag_pending[1] : tag_pending[0];
  assign oldest_error = tag_consumed ? tag_error[1] : tag_error[0];
  assign oldest_handle = tag_consumed ? tag_handle[1] : tag_handle[0];

  dtfe_dma_port_segment u_segment (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .head_valid   (oldest_valid),
    .head_read    (oldest_read),
    .head_pending (oldest_pending),
    .head_error   (oldest_error),
    .head_handle  (oldest_handle),
    .head_take    (tag_take),
    .fifo_empty   (fifo_empty),
    .fifo_run     (fifo_run),
    .fifo_start   (fifo_start),
    .fifo_pop     (fifo_pop),
    .bus_valid    (bus_valid),
    .bus_run      (bus_run),
    .bus_start    (bus_start),
    .bus_take     (bus_take),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_data     (seg_data),
    .seg_last     (seg_last),
    .seg_error    (seg_error)
  );

endmodule
