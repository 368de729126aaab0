// Run FIFO of a DMA port, one entry for every bank read in flight.
module dtfe_dma_port_fifo
  import dtfe_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,
  input  logic       expect_data,        // a bank read is in flight
  input  logic       push,
  input  run_t       push_run,
  input  run_start_t push_start,
  input  logic       pop,
  output logic       empty,
  output run_t       head_run,
  output run_start_t head_start
);

  localparam int DEPTH = RUN_FIFO_DEPTH;

  logic [DEPTH-1:0] write_select;        // one-hot
  logic [DEPTH-1:0] read_select;         // one-hot
  logic [2:0]       count;
  run_t             entry_run [DEPTH];
  run_start_t       entry_start [DEPTH];

  // ENTRIES
  // The entry under the write pointer is clocked whenever a read is in flight, not only on
  // push, so that the late bus valid stays off the clock-gate enables. That entry is free
  // whenever a read is in flight, because reads are only issued with a free entry.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       entry_clk;
    run_t       stored_run;
    run_start_t stored_start;

    dtfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (expect_data & write_select[entry]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_run <= push_run;
      stored_start <= push_start;
    end

    assign entry_run[entry] = stored_run;
    assign entry_start[entry] = stored_start;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= 3'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // HEAD
  always_comb begin
    head_run = '0;
    head_start = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_run = head_run | (entry_run[i] & {$bits(run_t){read_select[i]}});
      head_start = head_start | (entry_start[i] & {$bits(run_start_t){read_select[i]}});
    end
  end

  assign empty = count == 3'd0;

endmodule
