// Walker read queue: node buffer read data held in order until the walker takes it.
module dtfe_walker_queue #(
  parameter int WIDTH = 256,
  parameter int HEAD_WIDTH = 256       // low bits of an entry that the bypassed head carries
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [HEAD_WIDTH-1:0] head,   // an empty queue passes the read data straight through
  output logic             head_valid,
  output logic [WIDTH-1:0] stored,      // the head without the bypass
  output logic             stored_valid,
  output logic [1:0]       count
);

  // Three entries cover the two cycles of read latency, so one read a cycle can be kept up.
  localparam int DEPTH = 3;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [1:0]       remaining;
  logic             empty;
  logic             passed;

  assign head = empty ? push_data[HEAD_WIDTH-1:0] : entry[0][HEAD_WIDTH-1:0];
  assign head_valid = ~empty | push;
  assign stored = entry[0];
  assign stored_valid = ~empty;
  assign passed = push & pop & empty;
  assign remaining = count - {1'b0, pop & ~empty};

  // OCCUPANCY
  // The empty flag has its own register because it selects every bit of the head.
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      count <= '0;
      empty <= 1'b1;
    end else begin
      count <= remaining + {1'b0, push & ~passed};
      empty <= (remaining + {1'b0, push & ~passed}) == 2'd0;
    end
  end

  // SHIFT TOWARDS THE HEAD
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && !passed && remaining == 2'(e)) begin
        entry[e] <= push_data;
      end else if (pop && e < DEPTH - 1) begin
        entry[e] <= entry[e + 1];
      end
    end
  end

endmodule
