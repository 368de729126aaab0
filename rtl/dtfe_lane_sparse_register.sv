// Register that stores only the bits set in its mask and reads the others as zero.
module dtfe_lane_sparse_register #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] MASK = '1
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] d,       // bits outside the mask are never stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0] q
);

  function automatic int ones_below(input logic [WIDTH-1:0] bits, input int limit);
    int total;
    total = 0;
    for (int position = 0; position < limit; position++) begin
      total += int'(bits[position]);
    end
    return total;
  endfunction

  localparam int STORED = ones_below(MASK, WIDTH);

  logic [STORED-1:0] stored_d;
  logic [STORED-1:0] stored_q;

  for (genvar position = 0; position < WIDTH; position++) begin : g_bit
    if (MASK[position]) begin : g_stored
      assign stored_d[ones_below(MASK, position)] = d[position];
      assign q[position] = stored_q[ones_below(MASK, position)];
    end else begin : g_zero
      assign q[position] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stored_q <= stored_d;
  end

endmodule
