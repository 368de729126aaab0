// Segment register of a DMA port: loads a run and expands it into segments.
module dtfe_dma_port_segment
  import dtfe_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       test_enable,

  // OLDEST REQUEST NOT YET IN THE SEGMENT REGISTER
  input  logic       head_valid,
  input  logic       head_read,          // a bank read was issued for it
  input  logic       head_error,
  input  logic [7:0] head_handle,
  output logic       head_take,

  // RUN FIFO
  input  logic       fifo_empty,
  input  run_t       fifo_run,
  input  run_start_t fifo_start,
  output logic       fifo_pop,

  // PORT READ BUS
  input  logic       bus_valid,
  input  run_t       bus_run,
  input  run_start_t bus_start,
  output logic       bus_take,

  // PINS
  output logic       seg_valid,
  input  logic       seg_ready,
  output segment_t   seg_data,
  output logic       seg_last,
  output logic       seg_error
);

  logic        free;
  logic        advance;
  logic        head_loadable;
  logic        from_fifo;
  logic        from_bus;
  logic        without_data;

  logic [31:0] stride;
  logic [23:0] remaining;

  // LOAD DECISION
  // Every select here comes from registers or seg_ready, and the bus feeds only data and valid.
  assign free = ~seg_valid | (seg_ready & seg_last);
  assign advance = seg_valid & seg_ready & ~seg_last;
  assign head_loadable = free & head_valid;
  assign without_data = head_loadable & ~head_read;
  assign from_fifo = head_loadable & head_read & ~fifo_empty;
  assign from_bus = head_loadable & head_read & fifo_empty;

  assign bus_take = from_bus & bus_valid;
  assign fifo_pop = from_fifo;
  assign head_take = without_data | from_fifo | bus_take;

  // BUS PATH
  // A run of count 0 fills an unused slot of a handle's last chunk.
  logic       bus_error;
  segment_t   bus_segment;
  logic       bus_single;

  assign bus_error = head_error | (bus_start.owner != head_handle) | (bus_run.count == 24'd0);
  assign bus_single = bus_run.count[23:1] == 23'd0;
  assign bus_segment = bus_error ? '0 : {bus_start.position, bus_run.length, bus_run.base};

  // FIFO AND ERROR PATH
  // With no request at the head this loads zeros, so the register clears during reset.
  logic       stored_error;
  segment_t   stored_segment;
  logic       stored_single;

  assign stored_error = ~head_valid | ~head_read | head_error | (fifo_start.owner != head_handle)
                      | (fifo_run.count == 24'd0);
  assign stored_single = fifo_run.count[23:1] == 23'd0;
  assign stored_segment = stored_error ? '0 : {fifo_start.position, fifo_run.length, fifo_run.base};

  // EXPANSION
  segment_t   next_segment;

  assign next_segment.address = seg_data.address + {{16{stride[31]}}, stride};
  assign next_segment.length = seg_data.length;
  assign next_segment.position = seg_data.position + seg_data.length;

  // SEGMENT REGISTER
  // The gate opens for any held or waiting segment and seg_ready only selects the hold. The gate's clock pin
  // sits early in the tree, so a port input on its enable would lose that skew from its budget.
  logic segment_clk;

  dtfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (seg_valid | head_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (from_bus) begin
      seg_data <= bus_segment;
      stride <= bus_run.stride;
      remaining <= bus_run.count;
    end else if (free) begin
      seg_data <= stored_segment;
      stride <= fifo_run.stride;
      remaining <= fifo_run.count;
    end else if (advance) begin
      seg_data <= next_segment;
      remaining <= remaining - 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      seg_valid <= 1'b0;
      seg_last <= 1'b0;
      seg_error <= 1'b0;
    end else if (from_bus) begin
      seg_valid <= bus_valid;
      seg_last <= bus_error | bus_single;
      seg_error <= bus_error;
    end else if (free) begin
      seg_valid <= without_data | from_fifo;
      seg_last <= stored_error | stored_single;
      seg_error <= stored_error;
    end else if (advance) begin
      seg_last <= remaining == 24'd2;
    end
  end

endmodule
