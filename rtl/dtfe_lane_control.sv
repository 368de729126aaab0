// Lane control: the group control word, delayed through the three lane stages.
module dtfe_lane_control
  import dtfe_pkg::*;
(
  input  logic   clk,
  input  logic   reset,
  input  logic   test_enable,
  input  logic   advance,
  input  group_t group_in,
  output group_t group_out
);

  group_t stage1;
  group_t stage2;
  logic   gated_clk;

  dtfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage1 <= '0;
      stage2 <= '0;
      group_out <= '0;
    end else begin
      stage1 <= group_in;
      stage2 <= stage1;
      group_out <= stage2;
    end
  end

endmodule
