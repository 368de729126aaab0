// Walker frame stack: next-frame register and frame array behind a one-hot depth pointer.
module dtfe_walker_stack #(
  parameter int WIDTH = 256,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             clear,
  input  logic             push,
  input  logic             pop,
  input  logic [WIDTH-1:0] push_frame,   // the top frame as it resumes after its child
  output logic [WIDTH-1:0] next_frame,
  output logic [DEPTH-1:0] level         // bit d set at depth d + 1, zero when empty
);

  // The top of stack lives in the walker and the frame below it in next_frame, so the array
  // holds the remaining DEPTH - 2 frames. Slot s holds the frame at depth s + 1.
  localparam int SLOTS = DEPTH - 2;

  logic [WIDTH-1:0] selected [SLOTS];
  logic [WIDTH-1:0] refill;
  logic             next_clk;

  // DEPTH POINTER
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      level <= '0;
    end else if (push) begin
      level <= {level[DEPTH-2:0], ~|level};
    end else if (pop) begin
      level <= level >> 1;
    end
  end

  // REFILL
  // The AND-OR is selected by the registered pointer alone, so it settles before the walker
  // decides to pop.
  always_comb begin
    refill = '0;
    for (int s = 0; s < SLOTS; s++) begin
      refill = refill | selected[s];
    end
  end

  // NEXT FRAME
  dtfe_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (push | pop),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (push) begin
      next_frame <= push_frame;
    end else begin
      next_frame <= refill;
    end
  end

  // FRAME ARRAY
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [WIDTH-1:0] frame;
    logic             slot_clk;

    dtfe_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push & level[s + 1]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      frame <= next_frame;
    end

    assign selected[s] = frame & {WIDTH{level[s + 2]}};
  end

endmodule
