// Walker multiplier: signed 34-bit by unsigned 24-bit product over two register stages.
module dtfe_walker_multiplier (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic [1:0]         start_tag,
  input  logic signed [33:0] multiplicand,
  input  logic [23:0]        multiplier,
  output logic               done,
  output logic [1:0]         done_tag,
  output logic signed [57:0] product
);

  logic               operand_valid;
  logic [1:0]         operand_tag;
  logic signed [33:0] operand_a;
  logic [23:0]        operand_b;
  logic               partial_valid;
  logic [1:0]         partial_tag;
  logic signed [40:0] partial [4];
  logic signed [40:0] partial_next [4];
  logic signed [57:0] sum;

  // CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      operand_valid <= start;
      partial_valid <= operand_valid;
      done <= partial_valid;
    end
  end

  // OPERANDS
  always_ff @(posedge clk) begin
    if (start) begin
      operand_tag <= start_tag;
      operand_a <= multiplicand;
      operand_b <= multiplier;
    end
  end

  // SIX-BIT PARTIAL PRODUCTS
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      partial_next[p] = operand_a * $signed({1'b0, operand_b[6 * p +: 6]});
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      partial_tag <= operand_tag;
      for (int p = 0; p < 4; p++) begin
        partial[p] <= partial_next[p];
      end
    end
  end

  // SUM
  always_comb begin
    sum = '0;
    for (int p = 0; p < 4; p++) begin
      sum = sum + (58'(partial[p]) <<< (6 * p));
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      done_tag <= partial_tag;
      product <= sum;
    end
  end

endmodule
