// Integrated clock gate whose enable is forced on during reset.
module dtfe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,        // synchronous core reset, keeps the gated registers clocked
  input  logic test_enable,  // scan shift passes the clock
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gated_clk),
    .ENA  (enable | reset),
    .SE   (test_enable),
    .CLK  (clk)
  );

endmodule
