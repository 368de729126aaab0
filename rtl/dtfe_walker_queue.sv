// Walker read queue: node buffer read data held in order until the walker takes it.
module dtfe_walker_queue #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic [1:0]       count
);

  // Three entries cover the two cycles of read latency, so one read a cycle can be kept up.
  localparam int DEPTH = 3;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       remaining;

  assign head = entry[0];
  assign head_valid = count != 2'd0;
  assign remaining = count - {1'b0, pop & head_valid};

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
    end else begin
      count <= remaining + {1'b0, push};
    end
  end

  // SHIFT TOWARDS THE HEAD
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && remaining == 2'(e)) begin
        entry[e] <= push_data;
      end else if (pop && e < DEPTH - 1) begin
        entry[e] <= entry[e + 1];
      end
    end
  end

endmodule
