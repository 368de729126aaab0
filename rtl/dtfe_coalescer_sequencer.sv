// Second coalescer stage: splits a group into pieces and hands them on one a cycle.
module dtfe_coalescer_sequencer
  import dtfe_pkg::*;
#(
  parameter int COUNT_WIDTH = $clog2(LANES + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   advance,          // take the next group
  input  logic                   hold,             // the carried-run stage is full
  input  logic                   split_valid,
  input  logic                   split_finish,
  input  logic [1:0]             split_status,
  input  logic                   split_overflow,
  input  logic [COUNT_WIDTH-1:0] split_count,
  input  logic [47:0]            split_offset [LANES],
  input  logic [23:0]            split_length [LANES],
  input  logic [31:0]            split_stride [1:LANES-1],
  input  logic [LANES-1:1]       split_fits,
  input  logic [LANES-1:1]       split_same_length,
  output logic                   several,          // more than one operation left in the group
  output logic                   piece_valid,
  output logic                   piece_error,      // a block of the group overflowed
  output logic                   piece_flush,      // write out the carried run
  output logic                   piece_finish,
  output logic [1:0]             piece_status,
  output logic [47:0]            piece_base,
  output logic [23:0]            piece_length,
  output logic [31:0]            piece_stride,
  output logic [COUNT_WIDTH-1:0] piece_count,
  output logic                   piece_single,
  output logic [26:0]            piece_bytes,
  output logic [48:0]            piece_far,        // end of a single block, else the next base
  output logic [48:0]            piece_previous    // base minus stride
);

  // One bit for each operation: a piece at every start, then error, flush and finish.
  localparam int OPERATIONS = LANES + 3;
  localparam int ERROR_BIT = LANES;
  localparam int FLUSH_BIT = LANES + 1;
  localparam int FINISH_BIT = LANES + 2;

  function automatic logic at_least(input logic [OPERATIONS-1:0] bits, input int minimum);
    int total;
    total = 0;
    for (int position = 0; position < OPERATIONS; position++) begin
      total += int'(bits[position]);
    end
    return total >= minimum;
  endfunction

  // PIECE STARTS
  // A block joins the piece of the block before it when the lengths match and the difference
  // fits a stride after a start, or repeats the last difference inside a piece.
  logic [LANES-1:0]       starts;
  logic [COUNT_WIDTH-1:0] counts [LANES];

  always_comb begin
    logic occupied;
    logic same_stride;
    logic still_taken;
    logic [LANES-1:0] chain;        // block taken by the piece before it
    chain = '0;
    starts[0] = split_count != '0;
    for (int slot = 1; slot < LANES; slot++) begin
      occupied = COUNT_WIDTH'(slot) < split_count;
      same_stride = 1'b0;
      if (slot >= 2) begin
        same_stride = split_fits[slot] & (split_stride[slot] == split_stride[slot-1]);
      end
      chain[slot] = occupied & split_same_length[slot] & (chain[slot-1] ? same_stride : split_fits[slot]);
      starts[slot] = occupied & ~chain[slot];
    end
    for (int slot = 0; slot < LANES; slot++) begin
      counts[slot] = COUNT_WIDTH'(1);
      still_taken = 1'b1;
      for (int later = slot + 1; later < LANES; later++) begin
        still_taken = still_taken & chain[later];
        counts[slot] = counts[slot] + COUNT_WIDTH'(still_taken);
      end
    end
  end

  logic [OPERATIONS-1:0] group_operations;

  always_comb begin
    group_operations = '0;
    if (split_overflow) begin
      group_operations[ERROR_BIT] = 1'b1;
    end else if (split_finish) begin
      group_operations[FLUSH_BIT] = 1'b1;
      group_operations[FINISH_BIT] = 1'b1;
    end else if (split_valid) begin
      group_operations[LANES-1:0] = starts;
    end
  end

  // GROUP REGISTERS
  logic [OPERATIONS-1:0]  pending;
  logic [1:0]             group_status;
  logic [47:0]            group_offset [LANES];
  logic [23:0]            group_length [LANES];
  logic [31:0]            group_stride [1:LANES-1];
  logic [COUNT_WIDTH-1:0] group_counts [LANES];
  logic [OPERATIONS-1:0]  first;

  assign first = pending & (~pending + OPERATIONS'(1));

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      several <= 1'b0;
      group_status <= STATUS_OK;
    end else if (advance) begin
      pending <= group_operations;
      several <= at_least(group_operations, 2);
      group_status <= split_status;
    end else if (!hold) begin
      pending <= pending & ~first;
      several <= at_least(pending, 3);
    end
  end

  logic group_clk;

  dtfe_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (advance & split_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_offset <= split_offset;
    group_length <= split_length;
    group_stride <= split_stride;
    group_counts <= counts;
  end

  // PIECE SELECT
  logic [47:0]            base;
  logic [23:0]            length;
  logic [31:0]            stride;
  logic [COUNT_WIDTH-1:0] count;

  always_comb begin
    base = '0;
    length = '0;
    stride = '0;
    count = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      base = base | ({48{first[slot]}} & group_offset[slot]);
      length = length | ({24{first[slot]}} & group_length[slot]);
      count = count | ({COUNT_WIDTH{first[slot]}} & group_counts[slot]);
      if (slot + 1 < LANES) begin
        stride = stride | ({32{first[slot]}} & group_stride[slot+1]);
      end
    end
  end

  // PIECE PREPARATION
  // A piece of equal stride and length is one block. The far sum serves as the end of a
  // single block and as the next expected base of a strided piece.
  logic        single;
  logic        joined;
  logic [48:0] base_wide;
  logic [48:0] stride_wide;
  logic [26:0] bytes_sum;
  logic [26:0] bytes_carry;
  logic [26:0] bytes;
  logic [48:0] far_sum;
  logic [48:0] far_carry;
  logic [48:0] far;
  logic [48:0] previous;

  assign single = count == COUNT_WIDTH'(1);
  assign joined = ~single & (stride == {8'b0, length});
  assign base_wide = {base[47], base};
  assign stride_wide = {{17{stride[31]}}, stride};
  assign previous = base_wide - stride_wide;

  always_comb begin
    logic [26:0] bytes_row;
    logic [26:0] bytes_next;
    logic [48:0] far_row;
    logic [48:0] far_next;
    bytes_sum = '0;
    bytes_carry = '0;
    far_sum = base_wide;
    far_carry = '0;
    for (int position = 0; position < COUNT_WIDTH; position++) begin
      bytes_row = count[position] ? (27'(length) << position) : '0;
      bytes_next = bytes_sum ^ bytes_carry ^ bytes_row;
      bytes_carry = ((bytes_sum & bytes_carry) | (bytes_sum & bytes_row) | (bytes_carry & bytes_row)) << 1;
      bytes_sum = bytes_next;
      if (position == 0 && single) begin
        far_row = 49'(length);
      end else begin
        far_row = count[position] ? (stride_wide << position) : '0;
      end
      far_next = far_sum ^ far_carry ^ far_row;
      far_carry = ((far_sum & far_carry) | (far_sum & far_row) | (far_carry & far_row)) << 1;
      far_sum = far_next;
    end
  end

  assign bytes = bytes_sum + bytes_carry;
  assign far = far_sum + far_carry;

  // PIECE REGISTER
  logic issue;

  assign issue = ~hold & (|first[LANES-1:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      piece_valid <= 1'b0;
      piece_error <= 1'b0;
      piece_flush <= 1'b0;
      piece_finish <= 1'b0;
      piece_status <= STATUS_OK;
    end else if (!hold) begin
      piece_valid <= |first[LANES-1:0];
      piece_error <= first[ERROR_BIT];
      piece_flush <= first[FLUSH_BIT];
      piece_finish <= first[FINISH_BIT];
      piece_status <= group_status;
    end
  end

  logic piece_clk;

  dtfe_clock_gate u_piece_gate (
    .clk         (clk),
    .enable      (issue),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (piece_clk)
  );

  always_ff @(posedge piece_clk) begin
    piece_base <= base;
    piece_length <= joined ? bytes[23:0] : length;
    piece_stride <= (single | joined) ? '0 : stride;
    piece_count <= joined ? COUNT_WIDTH'(1) : count;
    piece_single <= single | joined;
    piece_bytes <= bytes;
    piece_far <= far;
    piece_previous <= previous;
  end

endmodule
