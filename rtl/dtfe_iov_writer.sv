// Run writer: places the runs of a commit in the largest free span and completes the commit.
module dtfe_iov_writer
  import dtfe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  // RUNS FROM THE COALESCER
  input  run_item_t   run_item,
  output logic        run_ready,

  // PLACEMENT
  input  logic        span_current,
  input  logic [7:0]  span_first,
  input  logic [8:0]  span_length,
  input  logic        start_hold,          // an invalidation is still releasing its handle
  input  logic        free_current,
  input  logic        free_available,
  input  logic [7:0]  free_handle,

  // BANK WRITES
  output logic        wr_valid,
  output logic [2:0]  wr_bank,
  output logic [7:0]  wr_row,
  output run_t        wr_run,
  output run_start_t  wr_start,
  output logic [7:0]  wr_fill,             // banks of wr_row that take an empty slot

  // COMPLETION
  output logic        done_valid,
  output logic [7:0]  done_handle,
  output logic [1:0]  done_status,
  output logic        commit_write,        // directory entry, valid bit, chunks and broadcast
  output logic [7:0]  commit_handle,
  output logic [7:0]  commit_first_chunk,
  output logic [11:0] commit_run_count,
  output logic [8:0]  commit_chunks,
  output logic        commit_active
);

  logic        busy;
  logic        full;
  logic [7:0]  handle;
  logic [7:0]  first_chunk;
  logic [11:0] capacity;                   // runs left in the span
  logic [10:0] next_index;
  logic [11:0] run_count;
  logic [8:0]  chunk_count;                // chunks that the runs so far reach into

  logic        present;
  logic        accept;
  logic        finish;
  logic        write;
  logic        ends_full;
  logic [1:0]  status;
  logic [7:0]  item_handle;
  logic [7:0]  item_first_chunk;
  logic [11:0] item_capacity;
  logic [10:0] item_index;
  logic [11:0] item_run_count;
  logic [8:0]  item_chunk_count;
  logic        item_full;

  // HANDSHAKE
  // A new commit starts only on a current span tree and handle search, so the span and the
  // handle that it takes are really free.
  assign present = run_item.valid | run_item.finish;
  assign run_ready = ~reset & ~done_valid & (busy | (span_current & free_current & ~start_hold));
  assign accept = present & run_ready;
  assign finish = accept & run_item.finish;

  // PLACEMENT, TAKEN AT THE FIRST ITEM
  assign item_handle = busy ? handle : free_handle;
  assign item_first_chunk = busy ? first_chunk : span_first;
  assign item_capacity = busy ? capacity : {span_length, 3'b000};
  assign item_index = busy ? next_index : {span_first, 3'b000};
  assign item_run_count = busy ? run_count : 12'd0;
  assign item_chunk_count = busy ? chunk_count : 9'd0;
  assign item_full = busy ? full : ~free_available;

  // RUN PLACEMENT
  assign write = accept & run_item.valid & ~item_full & (item_capacity != 12'd0);
  assign ends_full = item_full | (run_item.valid & (item_capacity == 12'd0));

  // An error from the walker or the coalescer takes precedence over FULL.
  assign status = (run_item.status != STATUS_OK) ? run_item.status : (ends_full ? STATUS_FULL : STATUS_OK);

  // COMMIT STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      full <= 1'b0;
    end else if (accept) begin
      busy <= ~run_item.finish;
      full <= ends_full;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      handle <= item_handle;
      first_chunk <= item_first_chunk;
      if (write) begin
        capacity <= item_capacity - 12'd1;
        next_index <= item_index + 11'd1;
        run_count <= item_run_count + 12'd1;
        chunk_count <= item_chunk_count + 9'(item_run_count[2:0] == 3'd0);
      end else begin
        capacity <= item_capacity;
        next_index <= item_index;
        run_count <= item_run_count;
        chunk_count <= item_chunk_count;
      end
    end
  end

  // LAST CHUNK FILL
  // The slots of the last chunk after the last run take a run of count 0 in the completion
  // cycle, so that a request past the run count never reads a stale run of the same owner.
  logic [2:0] fill_slot;
  logic       fill;
  logic [7:0] fill_banks;

  assign fill_slot = item_index[2:0] + 3'(write);
  assign fill = finish & (status == STATUS_OK) & (fill_slot != 3'd0);
  assign fill_banks = fill ? ~((8'd1 << fill_slot) - 8'd1) : 8'd0;

  // WRITE REGISTER
  logic write_clk;

  dtfe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write | fill),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
      wr_fill <= 8'd0;
    end else begin
      wr_valid <= write;
      wr_fill <= fill_banks;
    end
  end

  always_ff @(posedge write_clk) begin
    wr_bank <= item_index[2:0];
    wr_row <= item_index[10:3];
    wr_run <= run_item.run;
    wr_start <= {item_handle, run_item.position};
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_handle <= 8'd0;
      done_status <= STATUS_OK;
      commit_write <= 1'b0;
    end else begin
      done_valid <= finish;
      commit_write <= finish & (status == STATUS_OK);
      if (finish) begin
        done_handle <= (status == STATUS_OK) ? item_handle : 8'd0;
        done_status <= status;
      end
    end
  end

  assign commit_handle = handle;
  assign commit_first_chunk = first_chunk;
  assign commit_run_count = run_count;
  assign commit_chunks = chunk_count;
  assign commit_active = busy | done_valid;

endmodule
