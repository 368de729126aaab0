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

  // HANDLE AND CHUNK LOOKUPS
  output logic [7:0]  pin_lookup_handle,
  input  logic        pin_lookup_valid,
  output logic [7:0]  lookup_handle,
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_first_chunk,
  output logic [7:0]  chunk_row,
  input  logic        chunk_free,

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

  dtfe_dma_port_request u_request (
    .clk               (clk),
    .reset             (reset),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_handle        (req_handle),
    .req_run           (req_run),
    .pin_lookup_handle (pin_lookup_handle),
    .pin_lookup_valid  (pin_lookup_valid),
    .invalidate        (invalidate),
    .invalidate_handle (bcast_handle),
    .pop               (head_advance),
    .head_valid        (head_valid),
    .head_handle       (head_handle),
    .head_run          (head_run),
    .head_killed       (head_killed)
  );

  assign lookup_handle = head_handle;

  // INDEX REGISTER
  logic        index_valid;
  logic [7:0]  index_handle;
  logic [2:0]  index_bank;
  logic [7:0]  index_row;
  logic        index_error;
  logic        index_leave;
  logic        tag_room;

  logic        head_kill;
  logic        head_error;

  assign head_kill = head_killed | (invalidate & (bcast_handle == head_handle));
  assign head_error = ~lookup_valid | head_kill;

  logic        index_kill;
  logic        index_error_now;

  assign index_kill = invalidate & (bcast_handle == index_handle);
  assign index_error_now = index_error | index_kill;

  // A run at or past the handle's run count lies in a free chunk, in another handle's chunk or
  // in a slot of the last chunk that the writer filled with a run of count 0. The owner and the
  // count are checked on the bank data, and the chunk's free bit here, as the request leaves.
  assign chunk_row = index_row;

  assign rd_request = index_valid & ~index_error & tag_room;
  assign rd_bank = index_bank;
  assign rd_row = index_row;
  assign index_leave = index_valid & tag_room & (index_error | rd_grant);
  assign head_advance = head_valid & (~index_valid | index_leave);

  always_ff @(posedge clk) begin
    if (reset) begin
      index_valid <= 1'b0;
      index_handle <= 8'd0;
      index_bank <= 3'd0;
      index_row <= 8'd0;
      index_error <= 1'b0;
    end else if (head_advance) begin
      index_valid <= 1'b1;
      index_handle <= head_handle;
      index_bank <= head_run[2:0];
      index_row <= lookup_first_chunk + head_run[10:3];
      index_error <= head_error;
    end else begin
      index_valid <= index_valid & ~index_leave;
      index_error <= index_error_now;
    end
  end

  // REQUESTS BETWEEN THE BANK READ AND THE SEGMENT REGISTER
  // A shifting queue, oldest in entry 0. The entry taken into the segment register leaves one
  // cycle later, so that the late bus valid and seg_ready never reach the shift selects.
  logic [TAGS-1:0] tag_valid;
  logic [7:0]      tag_handle [TAGS];
  logic [TAGS-1:0] tag_read;
  logic [TAGS-1:0] tag_error;
  logic            tag_take;
  logic            tag_consumed;          // entry 0 is already in the segment register

  logic [TAGS-1:0] next_valid;
  logic [7:0]      next_handle [TAGS];
  logic [TAGS-1:0] next_read;
  logic [TAGS-1:0] next_error;
  logic [2:0]      tag_count;

  assign tag_room = ~tag_valid[TAGS-1];

  always_comb begin
    next_valid = tag_valid;
    next_handle = tag_handle;
    next_read = tag_read;
    next_error = tag_error;

    // Drop the entry taken last cycle
    if (tag_consumed) begin
      for (int i = 0; i < TAGS - 1; i++) begin
        next_valid[i] = next_valid[i + 1];
        next_handle[i] = next_handle[i + 1];
        next_read[i] = next_read[i + 1];
        next_error[i] = next_error[i + 1];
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
        next_read[i] = ~index_error;
        next_error[i] = index_error_now | chunk_free;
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
      tag_error <= '0;
      for (int i = 0; i < TAGS; i++) begin
        tag_handle[i] <= 8'd0;
      end
    end else begin
      tag_valid <= next_valid;
      tag_handle <= next_handle;
      tag_read <= next_read;
      tag_error <= next_error;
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
  logic       oldest_error;
  logic [7:0] oldest_handle;

  assign oldest_valid = tag_consumed ? tag_valid[1] : tag_valid[0];
  assign oldest_read = tag_consumed ? tag_read[1] : tag_read[0];
  assign oldest_error = tag_consumed ? tag_error[1] : tag_error[0];
  assign oldest_handle = tag_consumed ? tag_handle[1] : tag_handle[0];

  dtfe_dma_port_segment u_segment (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .head_valid   (oldest_valid),
    .head_read    (oldest_read),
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
