// Reset synchronizer: asynchronous assertion, synchronous release, clocked assertion at the output.
module dtfe_reset_sync (
  input  logic clk,
  input  logic reset_n,      // asynchronous, active low
  input  logic test_mode,    // holds the reset released
  output logic reset         // synchronous, active high
);

  logic sync1_n;
  logic sync2_n;
  logic hold1;
  logic hold2;

  // ASYNCHRONOUS STAGES
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sync1_n <= 1'b0;
      sync2_n <= 1'b0;
    end else begin
      sync1_n <= 1'b1;
      sync2_n <= sync1_n;
    end
  end

  // Two plain stages so that assertion also reaches the logic on a clock edge. Without them
  // an assertion near an edge could reach one register's enable and miss another's.
  always_ff @(posedge clk) begin
    hold1 <= ~sync2_n;
    hold2 <= hold1;
  end

  assign reset = hold2 & ~test_mode;

endmodule
